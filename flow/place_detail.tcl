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
repair_design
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
