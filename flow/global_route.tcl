source flow/load.tcl
source flow/corners.tcl

load_corners $flow_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# SCAN ENABLE
# The func SDC holds scan_en at 0, so no repair before this stage buffered it,
# and its 7,173 pins on one net stopped the global router (GRT-0229). It is
# repaired with the case analysis lifted and legalized before routing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
puts "scan_en drives [[[ord::get_db_block] findNet scan_en] getITermCount] pins"

# LAYERS
# Signals stay on M2 to M7 and the tree on M4 to M7. The M7 stripes are
# obstructions, so the router already takes their tracks out of its capacity.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "Global route"

# TIMING REPAIR
# Only when global-route parasitics show a miss. Moved cells are routed
# again incrementally.
set setup [lindex [slack_summary max slow] 0]
set hold [expr {min([lindex [slack_summary min fast] 0], [lindex [slack_summary min slow] 0])}]
if {$setup < 0 || $hold < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -repair_tns 100 -setup_margin 5
    repair_timing -hold -hold_margin 10
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repaired.rpt -verbose
    estimate_parasitics -global_routing
    report_corners "Repaired"
}

save_stage 5_1_grt
