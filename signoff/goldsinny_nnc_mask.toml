include = "signoff/goldsinny_nnc_mask.limits.toml"
design = "build/eco/src/design.json"

# A flat block of about 62,000 placed cells: every tool gets twice its
# time-out.
patience = 2

# Release 1.2: the region mask, added by ECO (eco/region_mask.tcl) to the
# final database of release 1.1 with the scan enable hold ECO. The sources
# are the patched copy that make builds from eco/region_mask.patch.
[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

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
model = ["build/eco/src/tb/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; scan_out is tied low in the RTL"

# POWER
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# Release 1.1 with the scan enable hold ECO, as signed off. The ECO keeps its
# ports, pins and their order, the outline, every placed cell and the clock
# tree. The new flops are new sinks of the tree.
[frozen]
start = "build/scan_en/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config_regs/mask$_SDFFE_PP0P_",
  "u_nnc_control/g_context[0].context_mask$_DFF_P_",
  "u_nnc_control/g_context[1].context_mask$_DFF_P_",
  "u_nnc_control/out_mask$_DFF_P_",
]
reason = "the region mask's four flops: CONTROL bit 3 on the ungated clk tree beside the run bit, one frame context flop per store buffer on its context gate, and the window context flop on the window gate (specification, Region mask); no cell is removed"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 560

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# FAULTS
# The own checks on the ECO's database and netlist, each failed once. The
# checks of release 1.1's database have their faults in goldsinny_nnc.toml.
[[fault]]
patch = "tests/faults/eco_flop_off_chain.patch"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/eco_flop_off_chain.tcl"
command = "make eco-scan-shift"
says = "expected after"
needs = ["build/eco/6_final.odb"]

[[fault]]
patch = "tests/faults/mask_without_reset.patch"
build = "python3 tests/faults/mask_without_reset.py"
command = "make eco-reset-xcheck"
says = "unknown: cycle 0 after release, mask"
needs = ["build/eco/1_synth.v"]
