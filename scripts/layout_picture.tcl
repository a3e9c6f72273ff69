read_db $::env(PICTURE_ODB)

set picture_view floorplan
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) ne ""} {
    set picture_view $::env(PICTURE_VIEW)
}
if {$picture_view ni {floorplan routed}} {
    error "PICTURE_VIEW is floorplan or routed, not $picture_view"
}

# ROUTED VIEW
proc routed_view {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::fit
    save_image -resolution 0.3 $::env(PICTURE_PNG)
}

# FLOORPLAN VIEW
proc floorplan_view {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]

    # Instances without taps and fill, no wires
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false

    # Reserved M7 stripes
    # The stripes are the block's M7 routing obstructions. A translucent
    # colour lets the cells below them show through.
    set stripe_colour "#2080ff"
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/M7" color ${stripe_colour}90
    gui::set_display_controls "Blockages/Routing" visible true

    # Signal pins
    # The pin markers are drawn with their nets, so the nets stay on while
    # every wire and via is hidden.
    foreach layer {M4 M5} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color white
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Pin Names" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Rulers" visible true

    # Macros
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        gui::highlight_inst [$inst getName] 1
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {[regexp {g_lane\\?\[(\d+)} [$inst getName] -> lane]} {
            gui::add_label $x $y "T$lane" center white 10
        } elseif {[regexp {g_half\\?\[(\d+)} [$inst getName] -> half]} {
            gui::add_label $x $y "weights $half" center white 12
        }
    }

    # Edges
    gui::add_label -6 [expr {$height / 2}] "tower lanes" "right center" white 12
    gui::add_label [expr {$width + 6}] [expr {$height / 2}] "decision" "left center" white 12
    gui::add_label [expr {$width / 2}] -3 "AXI4-Lite" "top center" white 12
    gui::add_label [expr {$width / 2}] [expr {$height + 7}] "clk, rst_n, scan" "bottom center" white 12

    # Scale and legend
    gui::add_ruler 0 -10 50 -10 "" scale 0
    gui::add_label 52 -10 "um" "left center" white 12
    gui::add_label $width -8 "M7 reserved for the chip" "top right" $stripe_colour 12

    # Standard cells are drawn only down to about one pixel a row, so the
    # resolution stays at 0.25 um or finer.
    save_image -area [list -40 -16 [expr {$width + 40}] [expr {$height + 16}]] -resolution 0.25 $::env(PICTURE_PNG)
}

proc save_view {} {
    ${::picture_view}_view
}

gui::show "save_view" false
