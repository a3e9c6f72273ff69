source flow/load.tcl

load_design $flow_dir/2_3_scan_swap.odb
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# CONSTRAINT CHECK
# Every endpoint must be constrained before the placer times the design. The
# SI pins stay open until the chains are stitched and are the one exception.
check_constraints 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_global
