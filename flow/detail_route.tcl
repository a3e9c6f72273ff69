source flow/load.tcl

read_db $flow_dir/5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/5_2_drt.rpt -save_guide_updates -verbose 1

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

save_stage 5_2_drt
if {$violations > 0} {
    error "detailed route left $violations violations"
}
