source flow/load.tcl

load_design $flow_dir/1_synth.odb
read_constraints flow/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CELLS THAT DRIVE NOTHING
# Synthesis leaves a tie with two buffers on the request address bits 1:0 of
# the AXI slave, which the register file never reads.
puts "Cells that drive nothing, removed: [join [remove_unloaded_cells] {, }]"

# AREA BUDGET
# Flops are swapped to SDFH of the same drive after the power grid, so the
# outline already counts the scan flops.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
        incr flops
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin [expr {4 * $row_height}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set macro_halo 2.0

# M9 supply pair in each stripe gap, as the power grid stage draws it
set m9_width 1.2
set supply_spacing 2.4

# OUTLINE
# The outline is frozen with the RTL. It was sized once for 52% utilization
# after the scan swap (cells, scan growth, taps and macros over the core area)
# at an aspect ratio of 1.5, on whole rows and sites: core 197.532 x 131.760
# um inside a margin of four rows, die 199.692 x 133.920 um (26,742.75 um2).
# The stage stops if the netlist no longer fits the rule, 52% +- 1 point.
set frozen_core_width 197.532
set frozen_core_height 131.760
set utilization_bounds {0.51 0.53}

# The tap area is not known before the rows exist, so the floorplan is built
# twice: first with an estimate, then with the taps that tapcell inserted.
set tap_area 170.0
for {set pass 1} {$pass <= 2} {incr pass} {
    set core_width $frozen_core_width
    set core_height $frozen_core_height
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]

    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl

    set core_left $margin
    set core_bottom $margin
    set core_top [expr {$margin + $core_height}]

    # SRAM pins are on M4 at 0.060 um plus multiples of 0.048 um from the
    # macro origin, so origins on the 0.048 um grid put every pin on a track.
    set pin_grid 0.048
    set south_y [expr {ceil(($core_bottom - 0.001) / $pin_grid) * $pin_grid}]

    # M7 STRIPES
    # The top routes its trigger buses north to south over a third of the M7
    # tracks. The stripes repeat at the pitch of the M9 supply pairs, at most
    # 30 um, and the first one starts at the west edge of the die.
    set m7 [[$db getTech] findLayer M7]
    set m7_tracks [[$block findTrackGrid $m7] getGridX]
    set track_count [llength $m7_tracks]
    set stripe_count [expr {int(ceil($die_width / 30.0))}]
    set stripe_pitch [expr {$die_width / $stripe_count}]
    set stripe_tracks [expr {round($track_count / 3.0 / $stripe_count)}]
    set stripes {}
    for {set i 0} {$i < $stripe_count} {incr i} {
        set first [expr {round($i * double($track_count) / $stripe_count)}]
        set last [expr {$first + $stripe_tracks - 1}]
        set half_wire [expr {[$m7 getWidth] / 2}]
        lappend stripes [list [expr {[lindex $m7_tracks $first] - $half_wire}] [expr {[lindex $m7_tracks $last] + $half_wire}]]
    }
    set stripe_centres {}
    foreach stripe $stripes {
        lappend stripe_centres [expr {[microns [tcl::mathop::+ {*}$stripe]] / 2}]
    }

    # TABLE SRAMS
    # Lanes 0 to 3 along the north edge and 4 to 7 along the south edge, in
    # pairs. The MY macro of a pair has its pins on its east side and the R0
    # macro on its west side, so both face one channel for the hold buffers.
    # A pair spans one stripe pitch between two stripe centres. Each macro
    # then keeps free M7 tracks for its own supply vias, and the channel lies
    # in the gap between stripes, under one M9 supply pair.
    set table_width 8.36
    set table_height 42.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_tower_lane} [$inst getName] -> lane]} {
            error "no lane index in [$inst getName]"
        }
        # Both macros of a pair move inward onto the site grid, so that two
        # pairs meeting at a stripe centre never overlap.
        set pair [expr {($lane % 4) / 2}]
        if {$lane % 2 == 0} {
            set x [lindex $stripe_centres $pair]
            set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
            set orientation MY
        } else {
            set x [expr {[lindex $stripe_centres [expr {$pair + 1}]] - $table_width}]
            set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
            set orientation R0
        }
        if {$lane < 4} {
            set y [expr {floor(($core_top - $table_height + 0.001) / $pin_grid) * $pin_grid}]
        } else {
            set y $south_y
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    }
    set table_channel [expr {$stripe_pitch - 2 * $table_width}]
    if {$table_channel - 2 * $macro_halo < 2 * $m9_width + $supply_spacing + 1.0} {
        error [format "the %.2f um SRAM channel has no room for its M9 supply pair" $table_channel]
    }

    # WEIGHT SRAMS
    # Centre of the block, SRAM 0 on the north edge and SRAM 1 on the south
    # edge, mirrored so that the pins face the MAC array to the east.
    set weight_width 33.25
    set weight_height 46.8
    set weight_srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *u_mac_array* [$inst getName]]} {
            lappend weight_srams [$inst getName]
        }
    }
    set weight_srams [lsort -dictionary $weight_srams]
    if {[llength $weight_srams] != 2} {
        error "expected two weight SRAMs in u_mac_array, found [llength $weight_srams]"
    }
    # The rows west of the SRAMs must reach past the supply pair in their gap,
    # so the pair can join them.
    set x [expr {$core_left + ($core_width - $weight_width) / 2}]
    foreach centre $stripe_centres {
        set pair_east [expr {$centre + $stripe_pitch / 2 + $supply_spacing / 2 + $m9_width}]
        if {$pair_east < $x && $pair_east + $macro_halo + 0.5 > $x} {
            set x [expr {$pair_east + $macro_halo + 0.5}]
        }
    }
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {floor(($core_top - $weight_height + 0.001) / $pin_grid) * $pin_grid}]
    place_macro -macro_name [lindex $weight_srams 0] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [lindex $weight_srams 1] -location [list $x $south_y] -orientation MY -exact

    # TAPS
    # Rows are cut 2 um around every macro, which keeps cells off the pin
    # edges and leaves the channel rows long enough for their own taps.
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_L \
        -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

    # The first stripe sets the west table SRAMs a few microns off the core
    # edge. The row stubs west of them are too short to use and are removed
    # with their taps.
    set west_edge [expr {$core_left + 10}]
    set taps {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            lappend taps $inst
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box xMax]] > $west_edge} continue
        foreach inst $taps {
            lassign [$inst getLocation] x y
            if {$y == [$box yMin] && $x < [$box xMax]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
    }

    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            set tap_area [expr {$tap_area + [master_area $tap_master]}]
        }
    }
    set utilization [expr {($cell_area + $scan_growth + $tap_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "Outline pass %d: core %.3f x %.3f um, die %.3f x %.3f um, taps %.1f um2, utilization after scan swap %.2f%%" \
        $pass $core_width $core_height $die_width $die_height $tap_area [expr {100 * $utilization}]]
}

puts [format "Area budget: cells %.1f um2, scan growth %.1f um2 (%d flops), taps %.1f um2, macros %.1f um2" \
    $cell_area $scan_growth $flops $tap_area $macro_area]
lassign $utilization_bounds low high
if {$utilization < $low || $utilization > $high} {
    error [format "utilization %.2f%% lies outside %.0f%% to %.0f%% on the frozen outline" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "Frozen outline: die %.3f x %.3f um, %.2f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# M7 STRIPES
foreach stripe $stripes {
    odb::dbObstruction_create $block $m7 [lindex $stripe 0] 0 [lindex $stripe 1] [[$block getDieArea] yMax]
}
puts [format "M7 stripes: %d at %.3f um pitch, %d of %d tracks blocked (%.1f%%), SRAM channel %.2f um" \
    $stripe_count $stripe_pitch [expr {$stripe_count * $stripe_tracks}] $track_count \
    [expr {100.0 * $stripe_count * $stripe_tracks / $track_count}] $table_channel]

# PINS
set tower_upper {tower_frame}
set tower_lower {}
set north_pins {}
set south_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        tower_frame {}
        tower_code* - tower_sel* - tower_valid* {
            regexp {\[(\d+)\]} $name -> bit
            switch -glob -- $name {
                tower_code* { set lane [expr {$bit / 8}] }
                tower_sel* { set lane [expr {$bit / 2}] }
                default { set lane $bit }
            }
            if {$lane < 4} { lappend tower_upper $name } else { lappend tower_lower $name }
        }
        dec_* { lappend east_pins $name }
        s_axi_* - axi_clk - axi_rst_n { lappend south_pins $name }
        clk {}
        rst_n - scan_* { lappend north_pins $name }
        default { error "port $name has no edge" }
    }
}

# Tower pins sit on the west edge between the two rows of table SRAMs.
set middle [expr {$die_height / 2}]
set west_top [expr {$core_top - $table_height - 3}]
set west_bottom [expr {$core_bottom + $table_height + 3}]
set_io_pin_constraint -pin_names $tower_upper -region left:$middle-$west_top
set_io_pin_constraint -pin_names $tower_lower -region left:$west_bottom-$middle
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*

# Pins stay clear of the macros that stand against an edge, except clk,
# which enters at the north edge centre above SRAM 0 on M5.
set exclusions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[microns [$box xMin]] - 2}]
    set x2 [expr {[microns [$box xMax]] + 2}]
    if {[microns [$box yMax]] > $core_top - 1} { lappend exclusions -exclude top:$x1-$x2 }
    if {[microns [$box yMin]] < $core_bottom + 1} { lappend exclusions -exclude bottom:$x1-$x2 }
}

set clk_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_height] -pin_size {0.024 0.5} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks {*}$exclusions

# MACRO LEGALITY
# Cells are not placed yet, so the macros are checked here and the whole
# placement after legalization.
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

save_stage 2_1_floorplan
