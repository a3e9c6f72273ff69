source flow/load.tcl

read_db $flow_dir/5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/5_2_drt.rpt -save_guide_updates -verbose 1

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# A route with violations goes on to the ECO, fill and GDS, and sign-off
# judges it. The count is in the log and the markers in the report.
save_stage 5_2_drt
