set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set start_odb [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "$flow_dir/2_3_scan_swap.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$flow_dir/3_3_place_detail.odb"}]
set failures 0

proc item {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

# Runs one check. A check that can't run fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name 0 "could not be checked: $message"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# UTILIZATION AT PLACEMENT START
# Cells after the scan swap, taps and macros over the core, 52% +- 1.
check utilization {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_odb
    set block [[$start_db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    item utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.2f%% in %s" $utilization [file tail $start_odb]]
    odb::dbDatabase_destroy $start_db
}

read_db $placed_odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# OUTLINE
check outline {
    set ratio [expr {double([$core dx]) / [$core dy]}]
    item outline [expr {abs($ratio - 1.5) < 0.01}] [format "core %.3f x %.3f um, width:height %.3f" \
        [microns [$core dx]] [microns [$core dy]] $ratio]
}

# MACROS
set table_srams {}
set weight_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32" && [regexp {g_lane\\?\[(\d+)\\?\]\.u_tower_lane} [$inst getName] -> lane]} {
        dict set table_srams $lane $inst
    } elseif {$master eq "fakeram7_64x256" && [string match *u_mac_array* [$inst getName]]} {
        lappend weight_srams $inst
    }
}

check table_srams {
    set problems {}
    if {[dict size $table_srams] != 8} {
        lappend problems "[dict size $table_srams] table SRAMs"
    }
    dict for {lane inst} $table_srams {
        set box [$inst getBBox]
        set edge [expr {$lane < 4 ? "north" : "south"}]
        set gap [expr {$lane < 4 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {$gap < 0 || [microns $gap] > 0.3} {
            lappend problems "lane $lane is not on the $edge edge"
        }
        if {[microns [$box xMax]] > [microns [$core xMin]] + [microns [$core dx]] / 3} {
            lappend problems "lane $lane is outside the western third"
        }
        set expected [expr {$lane % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            lappend problems "lane $lane is [$inst getOrient], not $expected"
        }
    }
    # The two macros of a pair face one pin channel.
    foreach {left right} {0 1 2 3 4 5 6 7} {
        if {![dict exists $table_srams $left] || ![dict exists $table_srams $right]} continue
        set right_edge [[[dict get $table_srams $right] getBBox] xMin]
        set left_edge [[[dict get $table_srams $left] getBBox] xMax]
        set channel [microns [expr {$right_edge - $left_edge}]]
        if {$channel < 8.0} {
            lappend problems [format "lanes %d and %d share a %.2f um channel" $left $right $channel]
        }
    }
    item table_srams [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "8 on the north and south edges, pairs MY/R0 facing their channels"}]
}

check weight_srams {
    set problems {}
    set names {}
    foreach inst $weight_srams {
        dict set names [$inst getName] $inst
    }
    set weight_srams {}
    foreach name [lsort -dictionary [dict keys $names]] {
        lappend weight_srams [dict get $names $name]
    }
    if {[llength $weight_srams] != 2} {
        lappend problems "[llength $weight_srams] weight SRAMs"
    }
    foreach inst $weight_srams index {0 1} {
        if {$inst eq ""} continue
        set box [$inst getBBox]
        set gap [expr {$index == 0 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {$gap < 0 || [microns $gap] > 0.3} {
            lappend problems "SRAM $index is not on the [expr {$index == 0 ? "north" : "south"} ] edge"
        }
        set centre [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2 - [microns [$core xMin]]}]
        if {abs($centre / [microns [$core dx]] - 0.5) > 0.1} {
            lappend problems "SRAM $index is not in the centre"
        }
        if {[$inst getOrient] ne "MY"} {
            lappend problems "SRAM $index is [$inst getOrient], pins not facing east"
        }
    }
    item weight_srams [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "SRAM 0 north, SRAM 1 south, centre, pins east"}]
}

# KEEP-OUTS
# No cell within 2 um of a macro, and no row under one.
check keep_outs {
    set halo [expr {round(2.0 * $dbu) - 1}]
    set boxes {}
    foreach inst [concat [dict values $table_srams] $weight_srams] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach keep_out $boxes {
            lassign $keep_out x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                incr intruders
                break
            }
        }
    }
    item keep_outs [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"
}

# PIN SIDES
check pin_sides {
    set problems {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set side [expr {$x < 0.5 ? "west" : ($x > $die_width - 0.5 ? "east" : ($y < 0.5 ? "south" : ($y > $die_height - 0.5 ? "north" : "inside")))}]
        set expected ""
        switch -glob -- $name {
            tower_* { set expected west }
            dec_* { set expected east }
            s_axi_* - axi_clk - axi_rst_n { set expected south }
            clk - rst_n - scan_* { set expected north }
        }
        if {$side ne $expected} {
            lappend problems "$name on $side"
            continue
        }
        if {[regexp {^tower_(code|sel|valid)\[(\d+)\]} $name -> field bit]} {
            set lane [expr {$field eq "code" ? $bit / 8 : ($field eq "sel" ? $bit / 2 : $bit)}]
            if {($lane < 4) != ($y > $die_height / 2)} {
                lappend problems "$name of lane $lane in the wrong half"
            }
        }
        if {$name eq "clk" && abs($x - $die_width / 2) > 2.0} {
            lappend problems [format "clk at %.1f um, not the north centre" $x]
        }
    }
    item pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "tower west by lane half, dec east, AXI south, clk at north centre"}]
}

# ROUTING LAYERS
# Signals up to M7 and supplies on M8 and M9. The platform's M7 adjustment
# stays as it is, since the global router already removes blocked tracks.
check routing_layers {
    set problems {}
    set top_signal [[$db getTech] findLayer M7]
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ne "M9"} {
                        lappend problems "supply pin [$bterm getName] on [$layer getName]"
                    }
                } elseif {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                    lappend problems "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 9} {
                        lappend problems "[$net getName] on [[$shape getTechLayer] getName]"
                    }
                }
            }
        } elseif {[llength [$net getSWires]]} {
            lappend problems "special wire on signal [$net getName]"
        }
    }
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
                    dict incr straps [[$shape getTechLayer] getName]
                }
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $straps $layer]} {
            lappend problems "no supply straps on $layer"
        }
    }

    # Layer settings of the flow and the platform. No signal or clock range
    # may end above M7, and no adjustment may cut M7 beyond the platform's.
    set tech [$db getTech]
    set top_level [$top_signal getRoutingLevel]
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    regexp {set_global_routing_layer_adjustment\s+\S+\s+([0-9.]+)} [read [open $platform_dir/fastroute.tcl]] -> platform_cut
    foreach file [concat $platform_dir/config.mk [glob flow/*.tcl flow/*.mk] Makefile] {
        set text [read [open $file]]
        foreach {match top} [regexp -all -inline {MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $text] {
            if {$top ne "M7"} {
                lappend problems "$file sets the top routing layer to $top"
            }
        }
        foreach {match kind low high} [regexp -all -inline {(-signal|-clock)\s+(M\d)-(M\d)} $text] {
            if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
                lappend problems "$file routes $kind up to $high"
            }
        }
        foreach {match low high cut} [regexp -all -inline {set_global_routing_layer_adjustment\s+(M\d)(?:-(M\d))?\s+([0-9.]+)} $text] {
            if {$high eq ""} { set high $low }
            set covers [expr {[[$tech findLayer $low] getRoutingLevel] <= $top_level && [[$tech findLayer $high] getRoutingLevel] >= $top_level}]
            if {$covers && $cut > $platform_cut} {
                lappend problems "$file cuts M7 by $cut beyond the platform's $platform_cut"
            }
        }
    }
    item routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "signal pins M4/M5, supply pins and straps M8/M9, signals to M7 with the platform's M7 adjustment"}]
}

# M7 STRIPES
# Evenly spaced, full height, a third of the M7 tracks, at most 30 um apart,
# and no supply shape on them.
check m7_stripes {
    set m7 [[$db getTech] findLayer M7]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set stripes [lsort -integer -index 0 $stripes]
    set problems {}
    set blocked 0
    foreach track $tracks {
        foreach stripe $stripes {
            if {$track > [lindex $stripe 0] && $track < [lindex $stripe 1]} {
                incr blocked
                break
            }
        }
    }
    set share [expr {100.0 * $blocked / [llength $tracks]}]
    if {abs($share - 100.0 / 3) > 0.5} {
        lappend problems [format "%.1f%% of tracks blocked" $share]
    }
    set pitches {}
    foreach first [lrange $stripes 0 end-1] second [lrange $stripes 1 end] {
        lappend pitches [microns [expr {[lindex $second 0] - [lindex $first 0]}]]
    }
    if {[llength $pitches] && ([tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > 0.2
        || [tcl::mathfunc::max {*}$pitches] > 30.0)} {
        lappend problems "stripe pitches $pitches"
    }
    foreach stripe $stripes {
        if {[lindex $stripe 2] > [$die yMin] || [lindex $stripe 3] < [$die yMax]} {
            lappend problems "a stripe does not cross the block"
            break
        }
    }
    set on_stripes 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} { set via [$shape getTechVia] }
                    if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                } elseif {[$shape getTechLayer] ne $m7} {
                    continue
                }
                foreach stripe $stripes {
                    if {[$shape xMin] < [lindex $stripe 1] && [$shape xMax] > [lindex $stripe 0]} {
                        incr on_stripes
                    }
                }
            }
        }
    }
    if {$on_stripes} {
        lappend problems "$on_stripes supply shapes on the stripes"
    }
    if {![llength $stripes]} {
        lappend problems "no stripes"
    }
    item m7_stripes [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : [format "%d stripes, %d of %d tracks (%.1f%%)" [llength $stripes] $blocked [llength $tracks] $share]}]
}

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN, across buffers and
# lock-up latches, to scan_out. Seven run on clk and one on axi_clk, and
# every flop is in exactly one of them, in the order of its chain file. A
# chain holds each clock branch in one run, passes between runs where the
# plan does, and has a lock-up latch clocked by the launching branch at each
# such crossing.
set scan_dir [file join [file dirname $placed_odb] scan]

# The clock port at the root of a clock pin, and the clock gate nearest the
# pin or the port again for the ungated tree.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$gate eq "" ? [$bterm getName] : $gate}]]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && $gate eq ""} {
            set gate [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" ""]
}

# The scan flops, ports and lock-up latches that a net reaches, across
# repair buffers.
proc scan_loads {net} {
    set flops {}
    set ports {}
    set latches {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        lappend ports {*}[$net getBTerms]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set mterm [[$pin getMTerm] getName]
            if {[string match SDFH* $master] && $mterm eq "SI"} {
                lappend flops $inst
            } elseif {[string match DLL* $master] && $mterm eq "D"} {
                lappend latches $inst
                lappend nets [[$inst findITerm Q] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $ports $latches]
}

proc read_list {file} {
    set lines {}
    foreach line [split [read -nonewline [open $file]] "\n"] {
        if {![string match "#*" $line]} { lappend lines $line }
    }
    return $lines
}

check scan_chains {
    set problems {}
    set seen {}
    set lengths {}
    set planned_runs {}
    foreach row [lrange [read_list $scan_dir/plan.tsv] 1 end] {
        dict incr planned_runs [lindex [split $row \t] 0]
    }
    set crossings {}
    set latch_count 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set expected [expr {$chain == 7 ? "axi_clk" : "clk"}]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set order {}
        set runs {}
        set branch ""
        set launch ""
        while 1 {
            lassign [scan_loads $net] flops ports latches
            if {[llength $flops] > 1 || [llength $latches] > 1} {
                lappend problems "chain $chain forks"
                break
            }
            if {[llength $flops] == 0} {
                if {$scan_out ni $ports} {
                    lappend problems "chain $chain does not reach scan_out\[$chain\]"
                }
                break
            }
            set inst [lindex $flops 0]
            if {[dict exists $seen $inst]} {
                lappend problems "[$inst getName] twice"
                break
            }
            dict set seen $inst $chain
            lappend order $inst
            lassign [clock_branch [$inst findITerm CLK]] root next_branch
            if {$root ne $expected} {
                lappend problems "chain $chain holds [$inst getName] of another clock"
            }
            set latch [lindex $latches 0]
            if {$branch ne "" && $next_branch ne $branch} {
                if {$latch eq ""} {
                    lappend problems "chain $chain passes from $branch to $next_branch at [$inst getName] without a lock-up latch"
                } elseif {[lindex [clock_branch [$latch findITerm CLK]] 1] ne $branch} {
                    lappend problems "chain $chain: lock-up latch [$latch getName] is not clocked by $branch"
                }
            } elseif {$latch ne ""} {
                lappend problems "chain $chain: lock-up latch [$latch getName] inside one clock branch"
            }
            if {$latch ne ""} {
                incr latch_count
            }
            if {$next_branch ne $branch} {
                lappend runs $next_branch
                set branch $next_branch
            }
            set net [[$inst findITerm QN] getNet]
        }

        # One run per branch, and the crossings of the plan
        foreach name [lsort -unique $runs] {
            set count [llength [lsearch -all -exact $runs $name]]
            if {$count > 1} {
                lappend problems "chain $chain holds branch [string map {\\ {}} $name] in $count runs"
            }
        }
        set planned [expr {[dict exists $planned_runs $chain] ? [dict get $planned_runs $chain] - 1 : "no"}]
        if {[llength $runs] - 1 != $planned} {
            lappend problems "chain $chain crosses between branches [expr {[llength $runs] - 1}] times, the plan $planned"
        }
        lappend crossings [expr {[llength $runs] - 1}]

        set file $scan_dir/chain_$chain.txt
        set traced {}
        foreach inst $order { lappend traced [string map {\\ {}} [$inst getName]] }
        if {[read_list $file] ne $traced} {
            lappend problems "chain $chain differs from [file tail $file]"
        }
        lappend lengths [llength $order]
    }

    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {[dict size $seen] != $flops} {
        lappend problems "[dict size $seen] of $flops scan flops in chains"
    }
    # The stitch cuts the clk chains within one flop of each other. Flops that
    # an ECO adds join the chain of their own branch and may widen that spread
    # by their number, SCAN_ADDED_FLOPS.
    set added_flops [expr {[info exists ::env(SCAN_ADDED_FLOPS)] ? $::env(SCAN_ADDED_FLOPS) : 0}]
    set clk_lengths [lrange $lengths 0 6]
    if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1 + $added_flops} {
        lappend problems "clk chains of $clk_lengths flops"
    }
    item scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "lengths $lengths, $flops flops each once, branch crossings $crossings as planned, $latch_count lock-up latches"}]
}

puts ""
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
