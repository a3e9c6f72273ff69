read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS BY HIERARCHY
set units {
    lanes   {g_lane*}
    store   {u_tower_store/*}
    cluster {u_cluster_finder/*}
    mac     {u_mac_array/*}
    output  {u_output_layer/*}
    control {u_axi_slave/* u_config_regs/* u_nnc_control/*}
}
set estimates {lanes 2000 store 13000 cluster 3000 mac 30000 output 2000 control 2000}

foreach {unit patterns} $units {
    dict set cells $unit 0
    dict set flops $unit 0
    dict set area $unit 0.0
}
dict set cells top 0
dict set flops top 0
dict set area top 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set found top
    foreach {unit patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set found $unit
            }
        }
    }
    dict incr cells $found
    if {[string match DFF* [$master getName]]} {
        dict incr flops $found
    }
    dict set area $found [expr {[dict get $area $found] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "%-8s %8s %8s %10s %9s" unit cells flops "area um2" estimate]
set total 0
set total_area 0.0
foreach unit {lanes store cluster mac output control top} {
    set estimate [expr {[dict exists $estimates $unit] ? [dict get $estimates $unit] : "-"}]
    puts [format "%-8s %8d %8d %10.1f %9s" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit] $estimate]
    incr total [dict get $cells $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-8s %8d %8s %10.1f %9d" total $total "" $total_area 52000]
