# Reads a stage's database with the slow (SS) and fast (FF) Liberty of every
# Vt that it has LEF masters for. The fakeram macros have a typical view only,
# which serves both corners and is derated in the SDC.
proc load_corners {odb {corners {slow SS fast FF}}} {
    read_db $odb
    define_corners {*}[dict keys $corners]
    set lib_dir $::platform_dir/lib/NLDM
    dict for {corner tag} $corners {
        foreach {vt suffix} {LVT L RVT R SLVT SL} {
            if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
            foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
                lassign [split $group _] name date
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_$date.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
        read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    }
}

# Worst slack, total negative slack and failing endpoints of one check at one
# corner, in ps.
proc slack_summary {check corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack] * 1e12}]
        incr failing
    }
    return [list $worst $total $failing]
}

proc report_corners {label} {
    foreach {check corner} {max slow min fast min slow} {
        if {[info exists ::clock_tree_built]} {
            refer_port_budgets $corner
        }
        lassign [slack_summary $check $corner] worst total failing
        puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
            $label [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
    }
}

# Hold repair with the kit's hold buffers. HB1xp67 to HB4xp67 are barred with
# the other *xp* cells for synthesis and setup repair, and are freed for hold
# repair only: HB4xp67 gives about 30 ps at FF in 0.10 um2 where BUFx2 gives
# 11 ps in 0.07 um2. With BUFx2 alone, hold repair after the tree added 7,938
# buffers (cts_3), most of them in the band west of the weight SRAMs and on
# their pin faces.
proc repair_hold {} {
    set hold_buffers {}
    foreach name {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
        # One Liberty cell for each corner that the session has loaded
        set cells [get_lib_cells */$name]
        if {[llength $cells] == 0} {
            error "hold buffer $name not found"
        }
        lappend hold_buffers {*}$cells
    }
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin 10
    set_dont_use $hold_buffers
}

# PORT BUDGET REFERENCE
# Sign-off times each corner in a session of its own, where at_mean_arrival
# ties the port budgets to the register nearest that corner's mean clock
# arrival. With both corners loaded it picks one register for the two, a few
# ps off each corner's mean, and OpenSTA keeps one reference pin for each
# port and clock, so late and early budgets can't refer to two registers.
# refer_port_budgets evaluates the SDC's port budgets again with the register
# of one corner: SS while setup is timed or repaired, FF for hold.
proc port_reference {clock} {
    if {![info exists ::port_reference_corner]} {
        return [at_mean_arrival $clock]
    }
    set corner $::port_reference_corner
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        return [at_mean_arrival $clock]
    }
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "port_reference: $name reaches no register upright at $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    dict set ::port_reference_pins $corner $name $label
    return [list -clock $name -reference_pin $pin]
}

# The SDC's PORT BUDGETS section, from its heading to the end, evaluated with
# one corner's reference registers. It stops on any SDC warning, as
# read_constraints does.
proc refer_port_budgets {corner} {
    if {![info exists ::clock_tree_built] || ![info exists ::constraints_file]} {
        error "refer_port_budgets: read the SDC with the tree built first"
    }
    set file [open $::constraints_file]
    set text [read $file]
    close $file
    set start [string first "\n# PORT BUDGETS\n" $text]
    if {$start < 0} {
        error "$::constraints_file has no PORT BUDGETS section"
    }
    set ::port_reference_corner $corner
    utl::teeStringBegin
    set failed [catch {uplevel #0 [string range $text $start end]} message]
    set log [utl::teeStringEnd]
    unset ::port_reference_corner
    if {$failed} {
        error "$::constraints_file, port budgets at $corner: $message"
    }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log line]} {
        error "$::constraints_file, port budgets at $corner: $line"
    }
}

# Worst setup at SS and hold at FF on paths from input ports and to output
# ports, each with its own corner's reference registers.
proc report_port_paths {label} {
    foreach {check corner} {max slow min fast} {
        refer_port_budgets $corner
        set worst 1e9
        set where ""
        foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
            foreach path [find_timing_paths -path_delay $check -scenes $corner {*}$ends -group_path_count 1] {
                set slack [expr {[$path slack] * 1e12}]
                if {$slack < $worst} {
                    set worst $slack
                    set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
                }
            }
        }
        set clocks {}
        dict for {clock pin} [dict get $::port_reference_pins $corner] {
            lappend clocks "$clock $pin"
        }
        puts [format "%s port paths %s %s: WNS %.2f ps, %s (reference %s)" $label \
            [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $where [join $clocks ", "]]
    }
}
