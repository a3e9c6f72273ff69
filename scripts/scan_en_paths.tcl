source flow/load.tcl
source flow/corners.tcl

# SESSION
# One corner a session, as sign-off times it. Without SPEF the wires are
# estimated from placement.
set corner $::env(CORNER)
set tags {slow SS fast FF}
load_corners $::env(ODB) [list $corner [dict get $tags $corner]]
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    read_constraints $::env(SDC)
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    read_constraints $::env(SDC)
    estimate_parasitics -placement
}

# PATHS FROM SCAN_EN
# Endpoints counted by the master and pin that they end on.
foreach check {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check \
        -group_path_count 1000000 -endpoint_path_count 1]
    set kinds {}
    set worst {}
    foreach path $paths {
        set pin [$path pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        regsub {_ASAP7_75t_[A-Z]+$} $master {} master
        set kind $master/[get_property $pin lib_pin_name]
        dict incr kinds $kind
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack [get_full_name $pin]]
        }
    }
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    puts "scan_en $label [dict get $tags $corner]: [llength $paths] endpoints"
    dict for {kind count} $kinds {
        lassign [dict get $worst $kind] slack pin
        puts [format "  %-12s %5d endpoints, worst %+.1f ps at %s" $kind $count $slack $pin]
    }
    report_checks -from [get_ports scan_en] -path_delay $check -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
