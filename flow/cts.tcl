source flow/load.tcl
source flow/corners.tcl
source flow/hold_classes.tcl

load_corners $flow_dir/3_3_place_detail.odb
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. They come off clk here and join the register tree after.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "[$inst getName]/clk is not on clk"
    }
    $pin disconnect
    lappend sram_pins $pin
}
puts "SRAM clock pins taken off clk: [llength $sram_pins]"

# CLOCK TREES
# BUFx12 trees with clock wire on M5 keep the insertion near 300 ps in LVT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# BUILDER DELAY BUFFERS
# The builder pads each gate tree and the register tree up to the latest of
# them, five BUFx12 ahead of the register tree alone (from the centre to the
# top edge and back), and the balance below then padded the gated branches
# to that again: 427 ps of insertion at SS in run release_1_0. The builder's
# buffers come out here, and the balance below sets one lower target for
# every branch.
set builder_buffers {}
foreach inst [$block getInsts] {
    if {[string match *delaybuf_* [$inst getName]]} {
        lappend builder_buffers $inst
    }
}
foreach inst $builder_buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "Builder delay buffers removed: [llength $builder_buffers]"

# REGISTERS ON UPPER TREE NETS
# The builder can leave a register on a net that also drives leaf buffers,
# far from that net's driver. One flop of the operand gate of half 1 sat
# 94 um from its BUFx12 and its clock pin reached 104.6 ps of slew at TT
# against the 60 ps limit (first sign-off of release 1.1). Such a register
# moves to a leaf buffer on the same net within 10 um of it, which keeps its
# branch. With no leaf that near, it stays.
set dbu [$block getDbUnitsPerMicron]
set moved_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaves {}
    set registers {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set master [[[$pin getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            lappend leaves [$pin getInst]
        } elseif {[[[$pin getInst] getMaster] isSequential]} {
            lappend registers $pin
        }
    }
    if {![llength $leaves]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach pin $registers {
        lassign [$pin getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $dbu} continue
        set nearest ""
        set nearest_distance 1e18
        foreach leaf $leaves {
            lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        if {$nearest_distance > 10 * $dbu} continue
        $pin disconnect
        $pin connect [[$nearest findITerm Y] getNet]
        incr moved_registers
        puts [format "%s moves from %s to %s, %.1f um away" [[$pin getInst] getName] [$net getName] \
            [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    }
}
puts "Registers moved off upper tree nets: $moved_registers"

# CLOCK PORT BUFFER
# The clk port drives the root buffers of the gate tree and of the register
# tree. One buffer at the pin drives both, so that the port sees a single
# load, as the data ports do.
# It stands inside the core next to the port, so that it drives the 60 um
# down to the roots instead of the chip's BUFx4. Legalization moves it up to
# 20 um along the edge.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set clk_buffer_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2.0, [$core xMin]), [$core xMax]) / $dbu}]
set clk_buffer_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2.0, [$core yMin] + 2.0 * $dbu), [$core yMax] - 2.0 * $dbu) / $dbu}]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_L -location [list $clk_buffer_x $clk_buffer_y] \
    -buffer_name clk_port_buffer -net_name clk_port
puts "clk port drives [[[$block findBTerm clk] getNet] getITermCount] pin"
estimate_parasitics -placement

# Register tree leaves: nets below clk, reached through buffers only, that
# clock flops directly.
proc ungated_leaves {net} {
    set leaves {}
    set flops 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set out [[$pin getInst] findITerm Y]
            lappend leaves {*}[ungated_leaves [$out getNet]]
        } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            set flops 1
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}
set leaves [ungated_leaves [$block findNet clk]]
puts "Ungated register tree leaves: [llength $leaves]"

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer. Its 25 fF pin on a shared leaf broke the
# clock slew limit and came 60 ps after the flops. The buffer is a BUFx12:
# a BUFx8 there took 59 ps at SS against 30 ps for a tree stage, and left the
# SRAM clocks up to 56 ps after the register mean, so that every input pin of
# the late SRAMs needed hold buffers against the macro's 50 ps hold time.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e18
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest [$driver getInst]
            set nearest_distance $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]

    set sram [$pin getInst]
    set name clkbuf_sram_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set sram_box [$sram getBBox]
    set offset [expr {2 * [$block getDbUnitsPerMicron]}]
    if {$x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set buffer_x [expr {$x - $offset - [$sram_buffer getWidth]}]
    } else {
        set buffer_x [expr {$x + $offset}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk on %s, fed from %s" [$sram getName] $name [$parent getName]]
}
global_connect
estimate_parasitics -placement

# GATED BRANCH BALANCE
# Without the builder's delay buffers the ungated registers, which hold
# every port register, come out near 250 ps at SS, 60 ps ahead of the mean
# of the gated registers. All branches meet at that mean: late gates move up
# the tree, early gates and the register tree get delay buffers, so the port
# registers sit near the mean arrival.
proc clock_gate_of {pin} {
    set net [$pin getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc branch_latencies {} {
    set branches {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
        dict lappend branches $gate [expr {[dict get $corners slow] * 1e12}]
    }
    return $branches
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Delay chain of count buffers ahead of an input pin, beside its instance
proc add_delay_chain {pin count cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$pin getNet]
    lassign [[$pin getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_[incr ::delay_buffers($prefix)]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set output [odb::dbNet_create $block ${name}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - ($index + 1) * $dbu}] $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $pin disconnect
    $pin connect $net
}

proc gated_mean {branches} {
    set latencies {}
    dict for {gate values} $branches {
        if {$gate ne ""} {
            lappend latencies {*}$values
        }
    }
    return [mean $latencies]
}

# Late branches
# A gate more than one stage after the mean of the gated registers moves up
# to the input net of the tree buffer that drives it, at most two levels.
proc move_late_gates {stage} {
    set branches [branch_latencies]
    set target [gated_mean $branches]
    set moved 0
    dict for {gate latencies} $branches {
        if {$gate eq "" || [mean $latencies] - $target < $stage} continue
        set clock_pin [$gate findITerm CLK]
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set net [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
    }
    global_connect
    estimate_parasitics -placement
    return $moved
}
set moved [move_late_gates 30.0]
incr moved [move_late_gates 30.0]

# Early branches and register tree
# Gated branches below the mean of the gated registers get BUFx4 stages
# ahead of their gate, 27 ps each at SS in the release tree. The register
# tree, which holds every port register, gets a chain ahead of its root.
set gate_cell BUFx4_ASAP7_75t_L
set branches [branch_latencies]
set target [gated_mean $branches]
set ::delay_buffers(clkbuf_gate) 0
dict for {gate latencies} $branches {
    if {$gate eq ""} continue
    set count [expr {round(($target - [mean $latencies]) / 27.0)}]
    if {$count >= 1} {
        add_delay_chain [$gate findITerm CLK] $count $gate_cell clkbuf_gate
    }
}
global_connect
estimate_parasitics -placement

# A stage drives its neighbour or the gate at 24 to 34 ps, so branches
# still more than half a stage early get one more.
dict for {gate latencies} [branch_latencies] {
    if {$gate ne "" && $target - [mean $latencies] > 13.5} {
        add_delay_chain [$gate findITerm CLK] 1 $gate_cell clkbuf_gate
    }
}
set ungated_before [mean [dict get $branches ""]]
set register_root [[$block findInst clkbuf_regs_0_clk] findITerm A]
set ::delay_buffers(clkbuf_regs_delay) 0
if {$target - $ungated_before > 13.5} {
    add_delay_chain $register_root 1 $gate_cell clkbuf_regs_delay
    global_connect
    estimate_parasitics -placement
    set ungated [mean [dict get [branch_latencies] ""]]
    set count [expr {round(($target - $ungated) / ($ungated - $ungated_before))}]
    if {$count >= 1} {
        add_delay_chain $register_root $count $gate_cell clkbuf_regs_delay
    }
}
global_connect
estimate_parasitics -placement

set branches [branch_latencies]
set spread {}
dict for {gate latencies} $branches {
    if {$gate ne ""} {
        lappend spread [mean $latencies]
    }
}
puts [format "Gated branches: %d moved up, %d delay buffers, target %.1f ps (SS), branch means %.1f to %.1f ps" \
    $moved $::delay_buffers(clkbuf_gate) $target [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
puts [format "Register tree: %d delay buffers, ungated mean %.1f ps before, %.1f ps after (SS)" \
    $::delay_buffers(clkbuf_regs_delay) $ungated_before [mean [dict get $branches ""]]]

# AXI TREE BALANCE
# A delay chain at the axi_clk port brings its tree to the insertion of the
# clk tree, so that paths between the clocks need little hold padding.
set chain_cell BUFx4_ASAP7_75t_L
set axi_port [$block findBTerm axi_clk]
set port_box [$axi_port getBBox]
set dbu [$block getDbUnitsPerMicron]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set chain_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
proc insertion_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}
}
puts [format "Insertion delay at SS before balancing: clk %.1f ps, axi_clk %.1f ps" \
    [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]

# The first stage gives the delay of one, and the chain length follows.
proc add_chain_stage {index} {
    set location [list [expr {$::chain_x + 1.08 * $index}] $::chain_y]
    insert_buffer -net axi_clk -buffer_cell $::chain_cell -location $location \
        -buffer_name axi_clk_delay_$index -net_name axi_clk_delay
    estimate_parasitics -placement
}
set gap [insertion_gap]
set chain_length 0
if {$gap > 0} {
    add_chain_stage 0
    set stage_delay [expr {$gap - [insertion_gap]}]
    set chain_length [expr {max(1, round($gap / $stage_delay))}]
    for {set index 1} {$index < $chain_length} {incr index} {
        add_chain_stage $index
    }
    puts [format "Delay chain: %d x %s at %.1f ps each" $chain_length $chain_cell $stage_delay]
}
foreach corner {slow fast} {
    puts [format "Insertion delay at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

# HOLD BETWEEN THE CLOCKS
proc crossing_hold {} {
    set count 0
    set worst 0.0
    foreach {from to} {clk axi_clk axi_clk clk} {
        foreach path [find_timing_paths -path_delay min -scenes fast -from [get_clocks $from] \
                -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            incr count
            set worst [expr {min($worst, [$path slack] * 1e12)}]
        }
    }
    return [list $count $worst]
}

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_constraints flow/func.sdc
estimate_parasitics -placement
report_corners "Built tree"
lassign [crossing_hold] count worst
puts [format "Hold between clk and axi_clk at FF before repair: %d endpoints, worst %.1f ps" $count $worst]

set cells_before [llength [$block getInsts]]
refer_port_budgets slow
repair_timing -setup -repair_tns 100 -setup_margin 5
set cells_setup [llength [$block getInsts]]

# Hold endpoints below the repair margin at SS or FF, by class, and the
# buffers that the repair adds to each class.
refer_port_budgets fast
set hold_ends [hold_classes 10]
set names_before [hold_instance_names]
repair_hold
set cells_hold [llength [$block getInsts]]
puts "Hold endpoints below 10 ps before repair, and hold buffers added, by class:"
report_hold_classes $hold_ends [hold_buffer_classes $hold_ends $names_before]
puts "Repair added [expr {$cells_setup - $cells_before}] cells for setup and [expr {$cells_hold - $cells_setup}] for hold"
lassign [crossing_hold] count worst
puts [format "Hold between clk and axi_clk at FF after repair: %d endpoints, worst %.1f ps" $count $worst]

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners "Repaired"
report_port_paths "Repaired"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
foreach corner {slow fast} {
    puts [format "Insertion delay at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

save_stage 4_1_cts
