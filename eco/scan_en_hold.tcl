source flow/load.tcl
source flow/corners.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports $eco_dir/scan

# BASE DATABASE
# Release 1.1's final database, timed in mode shift, which leaves scan_en
# free, with the parasitics of its final stage.
load_corners $flow_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/6_final.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_constraints flow/shift.sdc
read_parasitics
report_corners "Shift before"

# Worst slack of one check at one corner, in ps, with that corner's port
# reference registers, as sign-off times it.
proc worst {check corner args} {
    refer_port_budgets $corner
    set slack 1e9
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 {*}$args] {
        set slack [expr {min($slack, [$path slack] * 1e12)}]
    }
    return $slack
}

proc worst_hold {args} {
    return [expr {min([worst min fast {*}$args], [worst min slow {*}$args])}]
}

set setup_before [worst max slow]
set hold_before [worst_hold]
puts [format "Shift before: setup %.1f ps at SS, hold %.1f ps, from scan_en %.1f ps" \
    $setup_before $hold_before [worst_hold -from [get_ports scan_en]]]

# FILLERS AND INCREMENTAL ROUTE
# As in the region mask ECO: the fillers go before any edit and come back in
# the fill stage, and the global router is opened before the edits so that
# it takes every net whose pins change.
set fillers 0
foreach cell [$block getInsts] {
    if {[string match FILLER* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
        incr fillers
    }
}
puts "ECO: $fillers fillers removed"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# SCAN ENABLE HOLD
# scan_en may change at the mean clock arrival (minimum input delay 0). The
# input buffer beside the north pins drives the scan enables of a few flops
# straight, and some of them are clocked up to about 50 ps after that mean.
# Each net of the scan enable tree whose loads fall below the target gets one
# hold buffer in front of those loads: the smallest delay cell that lifts all
# of them to the target, else the largest, and a second one in the same way
# where one is not enough. The new net has no parasitics yet, so hold reads
# a little low and the target leaves room for that. Setup from scan_en has
# over 4 ns to spare, and in mode func scan_en is a constant.
set hold_target 15.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set added {}
set touched {}

# Scan enable pins below a slack at either corner, by the net that drives
# them.
proc low_scan_enables {limit} {
    set nets {}
    foreach corner {fast slow} {
        refer_port_budgets $corner
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
            set pin [get_full_name [get_property $path endpoint]]
            set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] getName]
            if {![dict exists $nets $net] || $pin ni [dict get $nets $net]} {
                dict lappend nets $net $pin
            }
        }
    }
    return $nets
}

proc pins_hold {pins} {
    set slack 1e9
    foreach pin $pins {
        set slack [expr {min($slack, [worst_hold -to [get_pins $pin]])}]
    }
    return $slack
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set cell [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    return [list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]]
}

proc undo_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $buffer} continue
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc add_hold_buffer {cell pins index} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $pins] \
        -location [centroid $pins] -buffer_name "scan_en_hold_$index" -net_name "scan_en_hold_$index"
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "no driver on [$net getName] after the hold buffer"
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
dict for {net pins} [low_scan_enables $hold_target] {
    for {set round 0} {$round < 2} {incr round} {
        set hold [pins_hold $pins]
        if {$hold >= $hold_target} break
        set source [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
        set chosen ""
        foreach cell $hold_cells {
            set buffer [add_hold_buffer $cell $pins [llength $added]]
            set reached [expr {[pins_hold $pins] >= $hold_target}]
            undo_buffer $buffer
            set chosen $cell
            if {$reached} break
        }
        set buffer [add_hold_buffer $chosen $pins [llength $added]]
        lappend added [$buffer getName]
        dict set touched [$source getName] 1
        dict set touched [[[$buffer findITerm Y] getNet] getName] 1
        puts [format "ECO: %d scan enables on %s, hold %.1f ps, %s %s added" [llength $pins] $net $hold \
            [$buffer getName] $chosen]
    }
    puts [format "ECO: %s loads %s, hold %.1f ps" $net [join $pins " "] [pins_hold $pins]]
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# PLACEMENT
# Every other cell is locked while the new ones are legalized, so that none
# of them moves.
set locked {}
foreach cell [$block getInsts] {
    if {[$cell getName] in $added} continue
    if {[$cell getPlacementStatus] eq "PLACED"} {
        $cell setPlacementStatus LOCKED
        lappend locked $cell
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach cell $locked {
    $cell setPlacementStatus PLACED
}
check_placement -verbose
foreach name $added {
    set cell [$block findInst $name]
    lassign [$cell getLocation] x y
    puts [format "ECO: placed %s (%s) at %.3f %.3f" $name [[$cell getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

puts [format "Shift placed: setup %.1f ps at SS, hold %.1f ps, from scan_en %.1f ps" \
    [worst max slow] [worst_hold] [worst_hold -from [get_ports scan_en]]]
report_corners "Shift placed"
refer_port_budgets fast
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -group_path_count 3 \
    -format full_clock_expanded -digits 1 > $eco_dir/reports/scan_en_hold_fast.rpt
refer_port_budgets slow
report_checks -from [get_ports scan_en] -path_delay min -scenes slow -group_path_count 3 \
    -format full_clock_expanded -digits 1 > $eco_dir/reports/scan_en_hold_slow.rpt

# SCAN ORDER
# The chains are unchanged.
foreach file [glob $flow_dir/scan/*] {
    file copy -force $file $eco_dir/scan/
}

# GLOBAL ROUTE
set rerouted 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt -verbose

# RECORD
set handle [open $eco_dir/eco_changes.tsv w]
puts $handle "# Generated by eco/scan_en_hold.tcl: cells added and nets whose pins changed"
foreach name $added {
    puts $handle "added\t$name\t[[[$block findInst $name] getMaster] getName]"
}
dict for {name _} $touched {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle "net\t$name"
    }
}
close $handle
puts "ECO: [llength $added] cells added, [dict size $touched] nets with changed pins, $fillers fillers removed"
report_stage_area
write_db $eco_dir/5_1_grt.odb
