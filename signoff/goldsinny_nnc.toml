include = "signoff/goldsinny_nnc.limits.toml"
design = "design.json"

# A flat block of about 62,000 placed cells: every tool gets twice its
# time-out.
patience = 2

# Release 1.1 with the scan enable hold ECO (eco/scan_en_hold.tcl) on its
# final database.
[files]
synth = "build/flow/1_synth.v"
odb = "build/scan_en/6_final.odb"
gds = "build/scan_en/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

# PORTS
# Budgets of the ports that the locked limits leave open, and the drivers and
# loads of the specification (doc/specification.rst, Port drivers and loads).
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.462]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.924]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.462]
output_ns = [0.0, 0.462]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored (interface note, Registers)"

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches where a chain passes from one clock branch to the next; they feed scan inputs only and hold each bit for half a period (specification, Scan and cell mix)"

# SRAMS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; scan_out is tied low in the RTL"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# Release 1.1's final database. The ECO adds hold buffers on the scan enable
# tree and keeps every port, pin, placed cell and the clock tree.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "scan_en is timed in mode shift, and the scan enables next to its input buffer need hold buffers (specification, Port budgets, drivers and loads); no cell is moved or removed"

# FAULTS
# The project's own checks, each failed once. A fault's build writes a damaged
# copy under build/faults/, and its patch points the check's make target at
# that copy, so the command is the plain target and passes without the fault.
[[fault]]
patch = "tests/faults/scan_link_skips_flop.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_link_skips_flop.tcl"
command = "make scan-shift"
says = "fail: chain 3 expected"
needs = ["build/flow/6_final.odb"]

[[fault]]
patch = "tests/faults/scan_chain_open.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_chain_open.tcl"
command = "make scan-shift"
says = "fail: chain 5 expected"
needs = ["build/flow/6_final.odb"]

[[fault]]
patch = "tests/faults/run_bit_without_reset.patch"
build = "python3 tests/faults/run_bit_without_reset.py"
command = "make reset-xcheck"
says = "netlist: unknown: cycle 0 after release, run"
needs = ["build/flow/1_synth.v"]

[[fault]]
patch = "tests/faults/slvt_product_cells.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/slvt_product_cells.tcl"
command = "make vt-share"
says = "fail: SLVT share"
needs = ["build/flow/6_final.odb"]

[[fault]]
patch = "tests/faults/m7_wire_on_stripe.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/m7_wire_on_stripe.tcl"
command = "make check-m7"
says = "touches a stripe"
needs = ["build/flow/6_final.odb"]

[[fault]]
patch = "tests/faults/m7_stripe_closed_in_lef.patch"
build = "python3 tests/faults/m7_stripe_closed_in_lef.py"
command = "make check-m7"
says = "fail: LEF obstructs M7 inside a stripe"
needs = ["build/flow/6_final.odb"]

[[fault]]
patch = "tests/faults/axi_clock_chain_short.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/axi_clock_chain_short.tcl"
command = "make clock-report"
says = "fail: ss: axi_clk mean insertion is"
needs = ["build/flow/6_final.odb"]

[[fault]]
patch = "tests/faults/table_sram_flipped.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/table_sram_flipped.tcl"
command = "make check-floorplan"
says = "lane 2 is R0, not MY"
needs = ["build/flow/2_3_scan_swap.odb", "build/flow/3_3_place_detail.odb"]

[[fault]]
patch = "tests/faults/scan_branches_interleaved.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_branches_interleaved.tcl"
command = "make check-floorplan"
says = "in 2 runs"
needs = ["build/flow/2_3_scan_swap.odb", "build/flow/3_3_place_detail.odb"]

[[fault]]
patch = "tests/faults/tower_pin_off_west.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/tower_pin_off_west.tcl"
command = "make check-floorplan"
says = "tower_code[12] on south"
needs = ["build/flow/2_3_scan_swap.odb", "build/flow/3_3_place_detail.odb"]
