# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip delivers clk and axi_clk to their ports up to 25 ps apart, and the
# trees inside the block cannot see that offset. Paths between the two clocks
# therefore carry it on top of the normal margin, in both directions.
set_clock_uncertainty -from clk -to axi_clk -setup 53
set_clock_uncertainty -from clk -to axi_clk -hold 33
set_clock_uncertainty -from axi_clk -to clk -setup 53
set_clock_uncertainty -from axi_clk -to clk -hold 33

# MODE
# scan_en is left free, so that it is timed with its 5 ns budget to the SE
# pin of every flop and the test enable of every clock gate. Held at 1 it
# would be a constant with no timed path. SI and D are then both timed.

# DRIVERS AND LOADS
# Every input, the clocks included, sees a BUFx4 as the chip's driver. The
# tower deserializers sit next to the west edge, and the clock, reset, AXI
# and test sources are buffered near the block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The decision runs to the global merger across the die, so its first
# repeater and about 100 um of wire load each bit. AXI and scan outputs go to
# logic near the block.
set_load 20 [get_ports dec_*]
set_load 10 [get_ports s_axi_* -filter "direction == output"]
set_load 10 [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram Liberty is a typical view only, so the SRAMs get twice the
# margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Each budget counts from the register nearest its clock's mean arrival.
# Sign-off picks that register in a session of each corner. A flow session
# with both corners loaded defines port_reference to pick it at the corner
# that it times (flow/corners.tcl).
if {[info procs port_reference] eq ""} {
    proc port_reference {clock} {
        return [at_mean_arrival $clock]
    }
}
set core_clock [port_reference clk]
set axi_clock [port_reference axi_clk]

# Functional ports keep their functional budgets.

# Tower lanes
set_input_delay {*}$core_clock -max 425 [get_ports tower_*]
set_input_delay {*}$core_clock -min 0 [get_ports tower_*]

# Decision
set_output_delay {*}$core_clock -max 470 [get_ports dec_*]
set_output_delay {*}$core_clock -min 0 [get_ports dec_*]

# AXI4-Lite
set_input_delay {*}$axi_clock -max 850 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_clock -max 850 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_clock -min 0 [get_ports s_axi_* -filter "direction == output"]

# Resets take half of their clock's functional period outside the block.
# rst_n is also sampled on axi_clk, which is timed as the related path from clk.
set_input_delay {*}$core_clock -max 462 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 924 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# Scan ports take half of the 10 ns shift period outside the block.
set_input_delay {*}$core_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$axi_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$axi_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]
