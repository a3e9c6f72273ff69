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
# One site of padding on each side of every cell leaves room for pin access
# on M1 and M2, and the target density spreads the logic over the whole core
# instead of a central band. At 0.60 without padding (route_2) the band west
# of the weight SRAMs reached 65 to 89% of its free area after the tree and
# hold repair, the north-east and south-east corners stayed empty, and the
# first pass of detailed routing left 21,471 markers, most of them M2 and M3
# shorts and end-of-line keep-outs in that band.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_global
