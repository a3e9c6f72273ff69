set source_odb build/flow/3_3_place_detail.odb
set fault_dir build/faults/tower_pin_off_west

read_db $source_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TOWER PIN ON THE SOUTH EDGE
# Bit 4 of lane 1's code goes to the south edge, 20 um from the west corner,
# in the shape of an AXI pin.
set template [[lindex [[$block findBTerm {s_axi_wdata[0]}] getBPins] 0] getBoxes]
set layer [[lindex $template 0] getTechLayer]
set width [expr {double([[lindex $template 0] getDX]) / $dbu}]
set height [expr {double([[lindex $template 0] getDY]) / $dbu}]
place_pin -pin_name {tower_code[12]} -layer [$layer getName] -location [list 20.0 [expr {$height / 2}]] \
    -pin_size [list $width $height]

file delete -force $fault_dir
file mkdir $fault_dir
file copy build/flow/scan $fault_dir/scan
write_db $fault_dir/3_3_place_detail.odb
