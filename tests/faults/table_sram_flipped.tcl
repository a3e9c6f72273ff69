set source_odb build/flow/3_3_place_detail.odb
set fault_dir build/faults/table_sram_flipped

read_db $source_odb
set block [ord::get_db_block]

# LANE 2 TABLE SRAM
# Lane 2 stands MY, facing lane 3 across their pin channel. It is turned to
# R0 on the same corner. The macro is locked, so it is unlocked for the turn
# and locked again.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {g_lane\\?\[2\\?\]\.u_tower_lane} [$inst getName]]} {
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin]]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$corner
        $inst setPlacementStatus $status
        puts "[$inst getName]: [$inst getOrient] at $corner (database units)"
    }
}

file delete -force $fault_dir
file mkdir $fault_dir
file copy build/flow/scan $fault_dir/scan
write_db $fault_dir/3_3_place_detail.odb
