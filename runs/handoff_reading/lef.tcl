set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The cell LEF is read for its site only.
foreach file [list $platform_dir/lef/asap7_tech_1x_201209.lef \
        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $handoff_dir/goldsinny_nnc.lef] {
    if {![file isfile $file]} {
        error "missing $file"
    }
    read_lef $file
}
puts "read $handoff_dir/goldsinny_nnc.lef"

set master [[ord::get_db] findMaster goldsinny_nnc]
if {$master eq "NULL"} {
    error "$handoff_dir/goldsinny_nnc.lef has no macro goldsinny_nnc"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# MACRO SIZE
set width [$master getWidth]
set height [$master getHeight]
puts "macro goldsinny_nnc: class [$master getType], size [microns $width] x [microns $height] um,\
    area [format %.2f [expr {double($width) * $height / $dbu / $dbu}]] um2"

# PINS BY EDGE
# A pin belongs to the edge that its shape touches. The span is the range of
# the bus along that edge.
set edges {west east south north inside}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $mterm
        continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
        set edge west
        set position [$box yMin]
    } elseif {[$box xMax] == $width} {
        set edge east
        set position [$box yMin]
    } elseif {[$box yMin] == 0} {
        set edge south
        set position [$box xMin]
    } elseif {[$box yMax] == $height} {
        set edge north
        set position [$box xMin]
    } else {
        set edge inside
        set position [$box xMin]
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set bus [regsub {\[[0-9]+\]$} [$mterm getName] {}]
    dict lappend pins $edge [list $bus $position [lsort -unique $layers] [$mterm getIoType]]
}

set signal_count 0
foreach edge $edges {
    if {![dict exists $pins $edge]} {
        puts "pins $edge: 0"
        continue
    }
    set edge_pins [dict get $pins $edge]
    incr signal_count [llength $edge_pins]
    set layers {}
    set buses {}
    foreach pin $edge_pins {
        lassign $pin bus position pin_layers direction
        lappend layers {*}$pin_layers
        dict lappend buses $bus [list $position $direction]
    }
    puts "pins $edge: [llength $edge_pins] on [join [lsort -unique $layers] {, }]"
    foreach bus [lsort [dict keys $buses]] {
        set positions [lsort -integer -index 0 [dict get $buses $bus]]
        set directions [lsort -unique [lmap pin $positions {lindex $pin 1}]]
        puts [format "  %-16s %3d %-6s from %8s to %8s um" $bus [llength $positions] [join $directions /] \
            [microns [lindex $positions 0 0]] [microns [lindex $positions end 0]]]
    }
}
puts "signal pins: $signal_count"

# SUPPLY PINS
foreach mterm $supplies {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
    }
    set boxes [lsort -integer -index 1 $boxes]
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    set widths [lsort -unique [lmap box $boxes {microns [expr {[lindex $box 2] - [lindex $box 1]}]}]]
    set lows [lsort -unique [lmap box $boxes {microns [lindex $box 3]}]]
    set highs [lsort -unique [lmap box $boxes {microns [lindex $box 4]}]]
    puts "supply [$mterm getName] ([$mterm getSigType]): [llength $boxes] straps on [join $layers {, }],\
        width $widths um, y from $lows to $highs um"
    puts "  x left edges: [lmap box $boxes {microns [lindex $box 1]}]"
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set whole_outline {}
foreach layer [dict keys $obstructions] {
    set boxes [dict get $obstructions $layer]
    if {[llength $boxes] == 1 && [lindex $boxes 0] eq [list 0 0 $width $height]} {
        lappend whole_outline $layer
    }
}
puts "obstructions over the whole outline: [join $whole_outline {, }]"

# M7 OPENINGS
# The openings are the x ranges left between the M7 obstructions, measured
# from the block origin. Each obstruction must run the full height.
set m7_boxes [lsort -integer -index 0 [dict get $obstructions M7]]
set pitch [[$tech findLayer M7] getPitch]
set left 0
set openings {}
foreach box $m7_boxes {
    lassign $box x_low y_low x_high y_high
    puts "M7 obstruction x [microns $x_low] to [microns $x_high], y [microns $y_low] to [microns $y_high]"
    if {$y_low != 0 || $y_high != $height} {
        error "M7 obstruction at x [microns $x_low] does not run the full height"
    }
    if {$x_low > $left} {
        lappend openings [list $left $x_low]
    }
    set left [expr {max($left, $x_high)}]
}
if {$left < $width} {
    lappend openings [list $left $width]
}
set open 0
foreach opening $openings {
    lassign $opening x_low x_high
    set open [expr {$open + $x_high - $x_low}]
    puts [format "M7 opening x %8s to %8s um, %s um wide, %d tracks at %s um pitch" [microns $x_low] [microns $x_high] \
        [microns [expr {$x_high - $x_low}]] [expr {($x_high - $x_low) / $pitch}] [microns $pitch]]
}
puts [format "M7 openings: %d, %s um of %s um open (%.1f%% of the width)" [llength $openings] [microns $open] \
    [microns $width] [expr {100.0 * $open / $width}]]

# FLOORPLAN WITH TWO INSTANCES
read_verilog [file dirname [info script]]/two_blocks.v
link_design two_blocks

set gap 20.0
set block_width [expr {double($width) / $dbu}]
set block_height [expr {double($height) / $dbu}]
set die_width [expr {2 * $block_width + $gap}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $block_height] \
    -core_area [list 0 0 $die_width $block_height]
place_inst -name west_block -origin {0 0} -orientation R0 -status FIRM
place_inst -name east_block -origin [list [expr {$block_width + $gap}] 0] -orientation R0 -status FIRM

set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] um"
set placed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts "instance [$inst getName] ([[$inst getMaster] getName]): [$inst getOrient] [$inst getPlacementStatus],\
        x [microns [$box xMin]] to [microns [$box xMax]], y [microns [$box yMin]] to [microns [$box yMax]] um"
    lappend placed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OVERLAP
set overlaps 0
foreach first $placed {
    foreach second $placed {
        if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} continue
        lassign $first first_name x1 y1 x2 y2
        lassign $second second_name u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            puts "overlap: $first_name and $second_name"
            incr overlaps
        } else {
            puts "no overlap: $first_name and $second_name, [microns [expr {max($u1 - $x2, $x1 - $u2)}]] um apart in x"
        }
    }
}
if {$overlaps} {
    error "$overlaps overlapping pairs"
}

# check_placement stops the script on any violation.
check_placement -verbose
puts "check_placement: no violations"
puts "LEF READING DONE"
