source flow/load.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/5_1_grt.odb

# DETAILED ROUTE
# The router starts from the routed design with the new guides of the nets
# that the global route stage routed again, with the settings of the release
# flow.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $eco_dir/reports/5_2_drt.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

report_stage_area
write_db $eco_dir/5_2_drt.odb
