source flow/load.tcl

read_db $flow_dir/5_1_grt.odb

# DETAILED ROUTE
# DRT_ITERATIONS, when set, is the router's last iteration (0 is its first
# pass, 1 the first repair pass), so that a bounded run reaches fill, GDS and
# sign-off with the markers it has left. Unset, the router runs until it is
# clean or gives up.
set_routing_layers -signal M2-M7 -clock M4-M7
set iteration_limit {}
if {[info exists ::env(DRT_ITERATIONS)] && $::env(DRT_ITERATIONS) ne ""} {
    set iteration_limit [list -droute_end_iter $::env(DRT_ITERATIONS)]
    puts "Detailed route ends after iteration $::env(DRT_ITERATIONS)"
}
detailed_route -output_drc $flow_dir/reports/5_2_drt.rpt -save_guide_updates -verbose 1 {*}$iteration_limit

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# A route with violations goes on to the ECO, fill and GDS, and sign-off
# judges it. The count is in the log and the markers in the report.
save_stage 5_2_drt
