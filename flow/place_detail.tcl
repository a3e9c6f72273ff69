source flow/load.tcl

load_design $flow_dir/3_2_scan_stitch.odb
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# With the chains stitched, every endpoint must be constrained.
check_constraints

# ELECTRICAL REPAIR
# Buffers the broadcast nets (ET, weights, scan_en) and fixes slew and
# capacitance at the slow corner before legalization.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_place_detail
