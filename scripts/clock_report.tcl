set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/6_final.odb"}]
set clocks {clk axi_clk}
set corners {ss ff}

# The axi_clk tree is balanced to the clk tree when their mean insertion
# delays lie within 5% of the clk period, the margin that the port registers
# get around the mean arrival. The skew of those port registers is left out
# here because the sign-off run checks it at every corner.
set balance_pct 5.0

proc stop {message} {
    puts "error: $message"
    puts "CLOCK REPORT FAIL (could not be measured)"
    exit 1
}

# ONE CORNER
# A session holds one corner, so that no arrival mixes the slow and fast
# views. The report runs this script once for each corner.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
    if {![file isfile $odb_file]} {
        stop "no database $odb_file"
    }
    read_db $odb_file
    set db [ord::get_db]
    set block [ord::get_db_block]

    # A built tree drives every register and clock gate from buffers. On a
    # database without one, they still hang on the port's net.
    foreach clock $clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            stop "no clock port $clock"
        }
        set sinks 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            stop "no clock tree in $odb_file: $sinks clock pins hang on the net of port $clock"
        }
    }

    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {ss SS ff FF} $corner]
    foreach {vt suffix} {LVT L RVT R SLVT SL} {
        if {[$db findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty $lib_dir/fakeram7_64x256.lib

    set ::clock_tree_built 1
    read_sdc [file dirname [info script]]/../flow/func.sdc
    set_propagated_clock [all_clocks]

    # Insertion delay is compared on nominal delays, without the OCV derates.
    unset_timing_derate

    # Extracted wires once the design is routed, the flow's estimate before.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        # The timer takes the extracted parasitics from a SPEF. Without
        # write_spef and read_spef it timed the routed clk tree on pin loads
        # alone, 95 ps faster than the flow and sign-off (run route_4).
        set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid]_$corner.spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
        file delete goldsinny_nnc.totCap
        puts "PARASITICS extracted"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "PARASITICS estimated from placement"
    }

    puts "PERIOD clk [get_property [get_clocks clk] period]"
    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} {
            stop "no registers on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "ARRIVAL %s %s %d %.1f %.1f %.1f" $clock $corner [llength $arrivals] $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    exit 0
}

# REPORT
puts "database $odb_file"
set figures {}
foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set failed [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]
    unset ::env(CLOCK_CORNER)
    set error_line [lsearch -inline -regexp [split $output "\n"] {^error: }]
    if {$error_line ne ""} {
        stop "$corner: [string range $error_line 7 end]"
    }
    if {$failed} {
        stop "$corner session failed: [lrange [split $output "\n"] end-4 end]"
    }
    foreach line [split $output "\n"] {
        if {[regexp {^ARRIVAL (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock at count mean minimum maximum]} {
            dict set figures $corner $clock [list $count $mean $minimum $maximum]
        } elseif {[regexp {^PERIOD clk (\S+)$} $line -> period]} {
            set clk_period $period
        } elseif {[regexp {^PARASITICS (.*)$} $line -> source]} {
            set parasitics $source
        }
    }
    foreach clock $clocks {
        if {![dict exists $figures $corner $clock]} {
            stop "$corner session gave no arrivals for $clock"
        }
    }
}

set limit [expr {$clk_period * $balance_pct / 100}]
puts "parasitics $parasitics, propagated clocks, no derates, late arrival of the rising edge at register clock pins (ps)"
puts [format "%-6s %-8s %9s %8s %8s %8s" corner clock registers mean min max]
set problems {}
foreach corner $corners {
    foreach clock $clocks {
        lassign [dict get $figures $corner $clock] count mean minimum maximum
        puts [format "%-6s %-8s %9d %8.1f %8.1f %8.1f" $corner $clock $count $mean $minimum $maximum]
    }
    set difference [expr {[lindex [dict get $figures $corner axi_clk] 1] - [lindex [dict get $figures $corner clk] 1]}]
    puts [format "%-6s axi_clk - clk     %+8.1f  (limit %.1f)" $corner $difference $limit]
    if {abs($difference) > $limit} {
        lappend problems [format "%s: axi_clk mean insertion is %+.1f ps from clk, beyond %.1f ps" $corner $difference $limit]
    }
}

foreach problem $problems {
    puts "fail: $problem"
}
if {[llength $problems]} {
    puts "CLOCK REPORT FAIL"
    exit 1
}
puts "CLOCK REPORT PASS"
