source flow/load.tcl
source flow/corners.tcl

set eco_dir $::env(ECO_DIR)
set parasitics_dir $::env(BASE_PARASITICS)
file mkdir $eco_dir/reports $eco_dir/scan

# BASE DATABASE
# Release 1.1 with the scan enable hold ECO, as signed off, timed with the
# parasitics that sign-off extracted from it.
load_corners $flow_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {} {
    read_spef -corner slow $::parasitics_dir/SS.spef
    read_spef -corner fast $::parasitics_dir/FF.spef
}
read_parasitics
set ::clock_tree_built 1
read_constraints flow/func.sdc
read_parasitics
report_corners "Base"

# FILLERS AND INCREMENTAL ROUTE
# The fillers go before any edit and come back in the fill stage. The global
# router is opened on the routed design before the edits, so that it takes
# every net whose pins change.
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
# LOOKUP
# The database keeps the brackets of flattened names escaped.
proc odb_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc inst {name} {
    set found [$::block findInst [odb_name $name]]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin_net {inst_name pin} {
    set net [[[inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# EDITS
# Every change goes through these procs, so that the record lists each added
# cell, each net whose pins changed and each pin that was moved.
set added {}
set touched {}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc add_cell {master name} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set name [odb_name $name]
    set cell [odb::dbInst_create $::block $lib_master $name]
    if {$cell eq "NULL"} {
        error "cannot create $name"
    }
    lappend ::added $name
    return $cell
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

proc hook {cell pin net} {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$cell getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Builds a gate from {pin net ...} and gives its output net.
proc gate {master name inputs output_pin output_net} {
    set cell [add_cell $master $name]
    foreach {pin net} $inputs {
        hook $cell $pin $net
    }
    hook $cell $output_pin $output_net
    return $cell
}

# NETS OF RELEASE 1.1
# The mask register takes the run bit's write enable and reset, found from
# the run flop's next-state gates: AO21 (load_data[0] & enable) | hold, with
# hold = NOR3 (run_n, reset, enable).
set run_flop {u_config_regs/run$_SDFFE_PP0P_}
set run_next [driver_of [pin_net $run_flop D]]
if {![string match AO21* [master_of $run_next]]} {
    error "run flop is fed by [master_of $run_next], not an AO21"
}
set control_write [[$run_next findITerm A2] getNet]
set run_hold [driver_of [[$run_next findITerm B] getNet]]
if {![string match NOR3* [master_of $run_hold]]} {
    error "run hold term is [master_of $run_hold], not a NOR3"
}
set run_n [pin_net $run_flop QN]
set core_reset ""
foreach pin {A B C} {
    set net [[$run_hold findITerm $pin] getNet]
    if {$net ne $run_n && $net ne $control_write} {
        set core_reset $net
    }
}
if {$core_reset eq ""} {
    error "no reset input on [$run_hold getName]"
}

# load_data[3]: write data bit 3 with the reset folded in, a NOR2 of the
# data register's QN and the reset.
set data_n [pin_net {u_config_regs/table_wdata[3]$_DFF_P_} QN]
set load_data ""
foreach pin [$data_n getITerms] {
    if {[$pin isInputSignal] && [string match NOR2* [master_of [$pin getInst]]]} {
        set load_data [[[$pin getInst] findITerm Y] getNet]
    }
}
if {$load_data eq ""} {
    error "no load_data NOR2 on [$data_n getName]"
}
puts "ECO: CONTROL write enable [$control_write getName], reset [$core_reset getName], load_data\[3\] [$load_data getName]"

# CLOCK BRANCHES
# The flops behind one clock gate, or on the ungated tree of a clock, across
# the tree's buffers.
proc branch_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set cell [$pin getInst]
            set master [master_of $cell]
            if {[string match SDFH* $master]} {
                lappend flops $cell
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return $flops
}

proc location {cell} {
    set box [$cell getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {cells} {
    set x 0
    set y 0
    foreach cell $cells {
        lassign [location $cell] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# The branch's flop nearest a point whose QN feeds the next scan element
# straight, so that the new flop can follow it in the chain.
proc chain_neighbour {flops point} {
    set ranked {}
    foreach flop $flops {
        lappend ranked [list [distance [location $flop] $point] $flop]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
        set flop [lindex $entry 1]
        set next [scan_next $flop]
        if {$next ne ""} {
            return [list $flop $next]
        }
    }
    error "no flop of the branch links straight to its scan successor"
}

# The SI pin of a scan flop or the D pin of a lock-up latch that the QN net
# of a flop feeds directly, or "".
proc scan_next {flop} {
    set found ""
    foreach pin [[[$flop findITerm QN] getNet] getITerms] {
        set master [master_of [$pin getInst]]
        set mterm [[$pin getMTerm] getName]
        if {([string match SDFH* $master] && $mterm eq "SI") || ([string match DLL* $master] && $mterm eq "D")} {
            set found $pin
        }
    }
    return $found
}

# NEW FLOPS
# Each new flop is an SDFHx1 with the register name of the resynthesized
# netlist. It takes the leaf clock net and the scan enable net of its chain
# neighbour, and follows that neighbour in the chain.
set flop_master SDFHx1_ASAP7_75t_L
set inserted_links {}

proc add_flop {name branch_net near} {
    set flops [branch_flops $branch_net]
    lassign [chain_neighbour $flops $near] neighbour next_pin
    set flop [add_cell $::flop_master $name]
    hook $flop CLK [[$neighbour findITerm CLK] getNet]
    hook $flop SE [[$neighbour findITerm SE] getNet]

    set qn [add_net "[string map {$ _ [ _ ] _ . _} $name]_qn"]
    hook $flop SI [[$neighbour findITerm QN] getNet]
    touch [$next_pin getNet]
    $next_pin disconnect
    $next_pin connect $qn
    hook $flop QN $qn
    lappend ::inserted_links [list $name [$neighbour getName] [[$next_pin getInst] getName]]
    dict set ::anchor $name [location $neighbour]
    puts "ECO: $name on [$branch_net getName] ([llength $flops] flops), after [$neighbour getName] in its chain"
    return $flop
}

proc gate_clock_net {gate_name} {
    return [pin_net $gate_name GCLK]
}

# Register file: the mask beside the run bit on the ungated tree
set mask_flop [add_flop {u_config_regs/mask$_SDFFE_PP0P_} [pin_net $run_flop CLK] [location [inst $run_flop]]]
set mask_n [[$mask_flop findITerm QN] getNet]

# Frame contexts, one per store buffer
set window_near [centroid [branch_flops [gate_clock_net u_nnc_control/u_window_gate/u_icg]]]
set context_flops {}
foreach buffer {0 1} {
    set gate_net [gate_clock_net u_nnc_control/g_context\[$buffer\].u_context_gate/u_icg]
    lappend context_flops [add_flop "u_nnc_control/g_context\[$buffer\].context_mask\$_DFF_P_" $gate_net \
        [centroid [branch_flops $gate_net]]]
}

# Window context
set out_mask_flop [add_flop {u_nnc_control/out_mask$_DFF_P_} [gate_clock_net u_nnc_control/u_window_gate/u_icg] $window_near]

# MASK REGISTER NEXT STATE
# mask <= reset ? 0 : (CONTROL write ? wdata[3] : mask), in the form of the
# run bit's gates.
set mask_next [add_net u_config_regs/eco_mask_next]
set mask_hold [add_net u_config_regs/eco_mask_hold]
set mask [add_net u_config_regs/eco_mask]
gate NOR3x1_ASAP7_75t_L u_config_regs/eco_mask_hold_gate [list A $mask_n B $core_reset C $control_write] Y $mask_hold
gate AO21x1_ASAP7_75t_L u_config_regs/eco_mask_next_gate [list A1 $load_data A2 $control_write B $mask_hold] Y $mask_next
hook $mask_flop D $mask_next
gate INVx1_ASAP7_75t_L u_config_regs/eco_mask_gate [list A $mask_n] Y $mask
foreach flop $context_flops {
    hook $flop D $mask
}

# CONTROL READ OF BIT 3
# ack_rdata[3] <= memory_read ? SRAM word : register word. Bit 3 of every
# register but CONTROL stays as it was, so the new term is ORed in:
# CONTROL decoded from the address register, no SRAM read, and the mask.
set address_n {}
for {set bit 2} {$bit <= 15} {incr bit} {
    lappend address_n [pin_net "u_config_regs/command_addr\[$bit\]\$_DFF_P_" QN]
}
set decode_low [add_net u_config_regs/eco_control_low]
set decode_mid [add_net u_config_regs/eco_control_mid]
set decode_high [add_net u_config_regs/eco_control_high]
gate AND5x1_ASAP7_75t_L u_config_regs/eco_control_low_gate \
    [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] D [lindex $address_n 3] E [lindex $address_n 4]] Y $decode_low
gate AND5x1_ASAP7_75t_L u_config_regs/eco_control_mid_gate \
    [list A [lindex $address_n 5] B [lindex $address_n 6] C [lindex $address_n 7] D [lindex $address_n 8] E [lindex $address_n 9]] Y $decode_mid
gate AND4x1_ASAP7_75t_L u_config_regs/eco_control_high_gate \
    [list A [lindex $address_n 10] B [lindex $address_n 11] C [lindex $address_n 12] D [lindex $address_n 13]] Y $decode_high
set read_flop {u_config_regs/ack_rdata[3]$_DFF_P_}
set memory_read_n [pin_net {u_config_regs/memory_read$_SDFF_PP0_} QN]
set control_read [add_net u_config_regs/eco_control_read]
gate AND5x1_ASAP7_75t_L u_config_regs/eco_control_read_gate \
    [list A $decode_low B $decode_mid C $decode_high D $memory_read_n E $mask] Y $control_read
set read_old [pin_net $read_flop D]
set read_new [add_net u_config_regs/eco_rdata_3]
gate OR2x2_ASAP7_75t_L u_config_regs/eco_rdata_3_gate [list A $read_old B $control_read] Y $read_new
hook [inst $read_flop] D $read_new

# WINDOW CONTEXT
# out_mask <= frame_mask[region_buffer]. The region buffer's flop is
# read_buffer after synthesis merged the two. Its QN and the inverter after it
# start the window read's select, the block's worst setup path, so both
# senses are taken from the buffer on the other branch of the QN net, which
# selects the window context.
set region_root [pin_net {u_nnc_control/read_buffer$_SDFFE_PP0P_} QN]
set region_n ""
foreach pin [$region_root getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [master_of [$pin getInst]]]} {
        set region_n [[[$pin getInst] findITerm Y] getNet]
    }
}
if {$region_n eq ""} {
    error "no buffer on the QN net of the region buffer"
}
set region [add_net u_nnc_control/eco_region]
gate INVx1_ASAP7_75t_L u_nnc_control/eco_region_gate [list A $region_n] Y $region
puts "ECO: region buffer select from [$region_n getName]"
set window_next [add_net u_nnc_control/eco_out_mask_next]
gate AOI22x1_ASAP7_75t_L u_nnc_control/eco_out_mask_gate \
    [list A1 $region A2 [[[lindex $context_flops 1] findITerm QN] getNet] \
          B1 $region_n B2 [[[lindex $context_flops 0] findITerm QN] getNet]] Y $window_next
hook $out_mask_flop D $window_next

# PASS
# result[46] <= !mask && found && score > threshold: the old next state
# ANDed with out_mask's QN.
set pass_flop {u_output_layer/result[46]$_DFF_P_}
set pass_old [pin_net $pass_flop D]
set pass_new [add_net u_output_layer/eco_pass]
gate AND2x2_ASAP7_75t_L u_output_layer/eco_pass_gate [list A $pass_old B [[$out_mask_flop findITerm QN] getNet]] Y $pass_new
hook [inst $pass_flop] D $pass_new

# DEAD GATES
# The change leaves every old gate with a load. The sweep is run to show it.
set swept [remove_unloaded_cells]
puts "ECO: [llength $swept] dead cells swept[expr {[llength $swept] ? ": [join $swept {, }]" : ""}]"
puts "ECO: [llength $added] cells added, [dict size $touched] nets with changed pins"

# PLACEMENT
# Each flop starts at its chain neighbour, each gate at the mean of the cells
# that it connects to, clock and scan enable nets aside. Every other cell is
# locked while the new ones are legalized, so that none of them moves.
proc connected_cells {cell} {
    set cells {}
    foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set mterm [[$pin getMTerm] getName]
        if {$mterm in {CLK SE}} continue
        foreach other [$net getITerms] {
            set other_cell [$other getInst]
            if {$other_cell ne $cell && [$other_cell getPlacementStatus] ne "NONE"} {
                lappend cells $other_cell
            }
        }
    }
    return $cells
}

proc place_new {names} {
    foreach name $names {
        set cell [inst $name]
        if {[dict exists $::anchor $name]} {
            lassign [dict get $::anchor $name] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach name $names {
            if {[dict exists $::anchor $name]} continue
            set cell [inst $name]
            set others [connected_cells $cell]
            if {![llength $others]} continue
            lassign [centroid $others] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }

    set locked {}
    foreach cell [$::block getInsts] {
        if {[$cell getName] in $names} continue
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
    foreach name $names {
        lassign [location [inst $name]] x y
        puts [format "ECO: placed %s (%s) at %.3f %.3f" $name [master_of [inst $name]] \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
}

place_new $added
check_placement -verbose

# TIMING OF THE NEW PATHS
# The new nets have no parasitics yet, so their wire delay is left out: hold
# reads low on them, which errs on the safe side, and setup reads high by a
# few picoseconds. Hold targets 15 ps to leave room for that and for the
# routed wires of the clock leaf nets, which gain a pin.
set hold_target 15.0
set endpoints {}
foreach flop [list $mask_flop {*}$context_flops $out_mask_flop] {
    lappend endpoints "[$flop getName]/D" "[$flop getName]/SI"
}
foreach link $inserted_links {
    lappend endpoints "[lindex $link 2]/[expr {[string match *scan_lockup* [lindex $link 2]] ? "D" : "SI"}]"
}
lappend endpoints "$read_flop/D" "$pass_flop/D"

# None of these endpoints is on a port path, so the port budgets keep one
# reference register (FF's) throughout.
refer_port_budgets fast
proc endpoint_slack {check pin} {
    set slack 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay $check -scenes $corner -to [get_pins $pin] -group_path_count 1] {
            set slack [expr {min($slack, [$path slack] * 1e12)}]
        }
    }
    return $slack
}

proc report_endpoints {label} {
    foreach pin $::endpoints {
        puts [format "%s %-60s setup %8.1f ps, hold %7.1f ps" $label $pin \
            [endpoint_slack max $pin] [endpoint_slack min $pin]]
    }
}
report_endpoints "ECO placed:"

# HOLD BUFFERS
# Takes a buffer out again and joins its loads to its input net.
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

proc add_hold_buffer {cell pin x y index} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name "eco_hold_$index" -net_name "eco_hold_$index"
    return [driver_of [[[inst [file dirname $pin]] findITerm [file tail $pin]] getNet]]
}

# One hold buffer at a time in front of each new endpoint below the target:
# the smallest delay cell that reaches the target and keeps setup at 30 ps
# or more, else the largest that keeps setup.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set pads {}
foreach pin $endpoints {
    set cell_name [file dirname $pin]
    set pin_name [file tail $pin]
    for {set round 0} {$round < 4} {incr round} {
        set hold [endpoint_slack min $pin]
        if {$hold >= $hold_target} break
        set net [[[inst $cell_name] findITerm $pin_name] getNet]
        lassign [location [inst $cell_name]] x y
        set chosen ""
        foreach cell $hold_cells {
            set buffer [add_hold_buffer $cell $pin $x $y [llength $pads]]
            set setup_kept [expr {[endpoint_slack max $pin] >= 30.0}]
            set reached [expr {[endpoint_slack min $pin] >= $hold_target}]
            undo_buffer $buffer
            if {!$setup_kept} break
            set chosen $cell
            if {$reached} break
        }
        if {$chosen eq ""} {
            puts "ECO: $pin hold $hold ps, no hold buffer keeps setup"
            break
        }
        set buffer [add_hold_buffer $chosen $pin $x $y [llength $pads]]
        lappend added [$buffer getName]
        lappend pads [$buffer getName]
        touch $net
        touch [[$buffer findITerm Y] getNet]
        puts [format "ECO: %s hold %.1f ps, %s %s added" $pin $hold [$buffer getName] [master_of $buffer]]
    }
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
if {[llength $pads]} {
    place_new $pads
    check_placement -verbose
}
report_endpoints "ECO padded:"
report_corners "ECO placed"

# WORST SETUP PATHS
# The new loads sit on existing nets, so the worst paths of the design are
# reported after the change, not only the new ones.
refer_port_budgets slow
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $eco_dir/reports/eco_placed_setup.rpt
refer_port_budgets fast
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $eco_dir/reports/eco_placed_hold.rpt

# SCAN ORDER
# The chain files and the plan gain each new flop after its neighbour, so
# that the scan checks trace the changed chains.
proc read_lines {file} {
    set handle [open $file]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    return $lines
}

proc write_lines {file lines} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
}

set base_scan [file join $flow_dir scan]
set plan [read_lines $base_scan/plan.tsv]
set plan [lreplace $plan 0 0 "[lindex $plan 0]; flops added by the region mask ECO (eco/region_mask.tcl) follow their neighbour"]
for {set chain 0} {$chain < 8} {incr chain} {
    set lines [read_lines $base_scan/chain_$chain.txt]
    set lines [lreplace $lines 0 0 "[lindex $lines 0]; flops added by the region mask ECO (eco/region_mask.tcl) follow their neighbour"]
    foreach link $inserted_links {
        lassign [string map {\\ {}} $link] name neighbour
        set index [lsearch -exact $lines $neighbour]
        if {$index < 0} continue
        set lines [linsert $lines [expr {$index + 1}] $name]
        puts "ECO: chain $chain gains $name after line $index"
        # The run that holds the neighbour grows by one, later runs start one later.
        set position [expr {$index - 1}]
        set rows {}
        foreach row $plan {
            set fields [split $row \t]
            if {[lindex $fields 0] eq $chain && [string is integer [lindex $fields 1]]} {
                lassign $fields row_chain first count
                if {$first <= $position && $position < $first + $count} {
                    lset fields 2 [expr {$count + 1}]
                } elseif {$first > $position} {
                    lset fields 1 [expr {$first + 1}]
                }
                set row [join $fields \t]
            }
            lappend rows $row
        }
        set plan $rows
    }
    write_lines $eco_dir/scan/chain_$chain.txt $lines
}
write_lines $eco_dir/scan/plan.tsv $plan

# GLOBAL ROUTE
# Every net whose pins changed loses its wires, and the global router routes
# those nets again within the routed design.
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
puts $handle "# Generated by eco/region_mask.tcl: cells added and nets whose pins changed"
foreach name $added {
    puts $handle "added\t$name\t[master_of [inst $name]]"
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
