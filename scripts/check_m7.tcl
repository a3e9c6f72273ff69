set odb_file [expr {[info exists ::env(M7_ODB)] ? $::env(M7_ODB) : "build/flow/6_final.odb"}]
set lef_file [expr {[info exists ::env(M7_LEF)] ? $::env(M7_LEF) : ""}]
set problems {}

proc finish {} {
    foreach problem [lrange $::problems 0 19] {
        puts "fail: $problem"
    }
    if {[llength $::problems] > 20} {
        puts "fail: [expr {[llength $::problems] - 20}] more"
    }
    if {[llength $::problems]} {
        puts "M7 CHECK FAIL ([llength $::problems] problems)"
        exit 1
    }
    puts "M7 CHECK PASS"
    exit 0
}

# A check that can't run fails.
proc stop {message} {
    puts "error: $message"
    puts "M7 CHECK FAIL (could not be checked)"
    exit 1
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

if {![file isfile $odb_file]} {
    stop "no database $odb_file"
}
if {[catch {read_db $odb_file} message]} {
    stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
puts "database $odb_file"

# STRIPES
# The floorplan draws the reserved tracks as M7 routing blockages.
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        lappend problems "M7 blockage at x [microns [$box xMin]] to [microns [$box xMax]] does not cross the block"
        continue
    }
    lappend stripes [list [$box xMin] [$box xMax]]
}
set stripes [lsort -integer -index 0 $stripes]
if {![llength $stripes]} {
    stop "no M7 blockages in $odb_file"
}
set widths {}
foreach stripe $stripes {
    lappend widths [microns [expr {[lindex $stripe 1] - [lindex $stripe 0]}]]
}
puts "M7 stripes: [llength $stripes], x from [microns [lindex $stripes 0 0]] to [microns [lindex $stripes end 1]] um, widths [lsort -unique $widths] um"

# TRACK SHARE
# Each stripe is whole tracks, so the share may miss a third by up to one
# track per stripe.
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked 0
foreach track $tracks {
    foreach stripe $stripes {
        if {$track > [lindex $stripe 0] && $track < [lindex $stripe 1]} {
            incr blocked
            break
        }
    }
}
set third [expr {[llength $tracks] / 3.0}]
puts [format "M7 tracks: %d of %d reserved (%.2f%%), a third is %.1f" $blocked [llength $tracks] \
    [expr {100.0 * $blocked / [llength $tracks]}] $third]
if {abs($blocked - $third) > [llength $stripes]} {
    lappend problems [format "%d of %d M7 tracks reserved, not a third" $blocked [llength $tracks]]
}

# WIRES AND VIAS ON THE STRIPES
proc on_stripe {x1 x2} {
    foreach stripe $::stripes {
        if {$x2 >= [lindex $stripe 0] && $x1 <= [lindex $stripe 1]} {
            return 1
        }
    }
    return 0
}

# M7 boxes of a via placed at x, as {x1 x2} pairs.
proc via_m7_boxes {via x} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $boxes
}

proc touch {kind name x1 x2} {
    dict incr ::shapes $kind
    if {[on_stripe $x1 $x2]} {
        lappend ::problems "$kind of $name at x [microns $x1] to [microns $x2] touches a stripe"
    }
}

set shapes {}
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set kind [expr {$supply ? "power" : "signal"}]

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach pair [via_m7_boxes $via [lindex [$box getViaXY] 0]] {
                    touch "$kind via" [$net getName] {*}$pair
                }
            } elseif {[$box getTechLayer] eq $m7} {
                touch "$kind wire" [$net getName] [$box xMin] [$box xMax]
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                foreach pair [via_m7_boxes $via $origin] {
                    touch "$kind via" [$net getName] {*}$pair
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                touch "$kind wire" [$net getName] [$shape xMin] [$shape xMax]
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                touch "pin" [$bterm getName] [$box xMin] [$box xMax]
            }
        }
    }
}

set counts {}
foreach kind {"signal wire" "signal via" "power wire" "power via" "pin"} {
    lappend counts "[expr {[dict exists $shapes $kind] ? [dict get $shapes $kind] : 0}] ${kind}s"
}
puts "M7 shapes checked: [join $counts {, }]"
puts "routed signal nets: $routed"

# HAND-OFF LEF
# The abstract's M7 obstruction must leave exactly the stripes open, over the
# full height of the block.
if {$lef_file ne ""} {
    if {![file isfile $lef_file]} {
        stop "no LEF $lef_file"
    }
    set libraries [llength [[ord::get_db] getLibs]]
    if {[catch {read_lef $lef_file} message]} {
        stop "cannot read $lef_file: $message"
    }
    set master NULL
    foreach lib [lrange [[ord::get_db] getLibs] $libraries end] {
        set master [$lib findMaster [$block getName]]
        if {$master ne "NULL"} break
    }
    if {$master eq "NULL"} {
        stop "$lef_file has no macro [$block getName]"
    }

    # The abstract's origin is the lower left corner of the die.
    set obstructions {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m7} {
            lappend obstructions [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
                [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m7 && [on_stripe [$box xMin] [$box xMax]]} {
                    lappend problems "LEF pin [$mterm getName] lies on a stripe"
                }
            }
        }
    }
    puts "LEF $lef_file: [llength $obstructions] M7 obstruction rectangles"

    # Each slab between two x edges is either inside a stripe, where no
    # obstruction may reach, or outside all stripes, where the obstructions
    # must cover the full height.
    set edges [list [$die xMin] [$die xMax]]
    foreach box $obstructions {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    foreach stripe $stripes {
        lappend edges {*}$stripe
    }
    set edges [lsort -integer -unique $edges]
    set covered_stripes 0
    set open_elsewhere 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$left < [$die xMin] || $right > [$die xMax]} continue
        set middle [expr {($left + $right) / 2.0}]
        set spans {}
        foreach box $obstructions {
            if {[lindex $box 0] < $middle && [lindex $box 2] > $middle} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set inside [on_stripe $middle $middle]
        if {$inside} {
            if {[llength $spans]} {
                incr covered_stripes
                lappend problems "LEF obstructs M7 inside a stripe at x [microns $left] to [microns $right]"
            }
            continue
        }
        set reach [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < [$die yMax]} {
            incr open_elsewhere
            lappend problems "LEF leaves M7 open outside the stripes at x [microns $left] to [microns $right], y from [microns $reach]"
        }
    }
    puts "LEF openings: $covered_stripes slabs of stripes obstructed, $open_elsewhere slabs open outside the stripes"
} else {
    puts "note: no LEF given (M7_LEF), so no abstract was checked"
}

finish
