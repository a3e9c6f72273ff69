source flow/load.tcl

load_design $flow_dir/3_2_scan_stitch.odb
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# With the chains stitched, every endpoint must be constrained.
check_constraints

# ELECTRICAL REPAIR
# Buffers the broadcast nets (ET, weights, scan_en) and fixes slew and
# capacitance at the slow corner before legalization. The func SDC holds
# scan_en at 0, under which repair_design leaves its net of over 7,000 pins
# alone, so the case analysis is lifted for this repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# PORT BUFFERS
# Every data port gets one buffer of its own next to its pin, so that the
# chip sees one known load and driver at each pin. The clock ports get theirs
# with the trees.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# The fanout limit and the slew margin cover what routing adds to the
# placement estimate. Without them one BUFx10 of the configuration registers
# drove 119 pins on one net, estimated at 152 ps here and routed to 331.6 ps
# at SS and 342.0 ps at FF against 320 ps (run route_4): the routed wire of a
# wide net is far from its estimate. At 64 the limit splits 8 nets and
# leaves the timing at placement as it was (+16 ps against +22 ps); at 40 it
# split many more with small buffers and left -96 ps for timing repair
# (trials on this stage's input). The limit holds for this repair only; the
# sign-off SDC sets none.
set_max_fanout 64 [current_design]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
puts "scan_en drives [[[ord::get_db_block] findNet scan_en] getITermCount] pins"

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_place_detail
