source flow/load.tcl

read_db $flow_dir/3_1_place_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through buffers and clock gates. Gives the clock
# port at the root and the clock gate nearest the pin, or the port again for
# a flop on the ungated tree.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$gate eq "" ? [$bterm getName] : $gate}]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && $gate eq ""} {
            set gate [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" ""]
}

# FLOPS BY CLOCK BRANCH
set branches {}
set branch_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_branch [$inst findITerm CLK]] root branch
    if {$root ni {clk axi_clk}} {
        error "[$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend branches $branch [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict set branch_clock $branch $root
}

proc centroid {flops} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Orders the flops of one branch in bands that alternate direction. The band
# count grows with the square root of the flops, so that a band is about as
# long as the hop between bands. The walk starts at the band and end nearest
# the given point, the end of the previous branch.
proc snake {flops from_x from_y} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set y_min [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_min)}]
    set count [expr {max(1, round(sqrt([llength $flops] * $height / $width)))}]
    set band_height [expr {$height / $count + 1e-6}]

    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(([lindex $flop 2] - $y_min) / $band_height)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {abs($from_y - $y_min - $height) < abs($from_y - $y_min)} {
        set keys [lreverse $keys]
    }
    set eastward [expr {abs($from_x - $x_min) < abs($from_x - $x_min - $width)}]
    set order {}
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        set eastward [expr {!$eastward}]
        lappend order {*}$row
    }
    return [untangle $order]
}

# Two-opt on the open walk, first flop fixed: a stretch is reversed wherever
# that shortens the wire.
proc untangle {order} {
    set count [llength $order]
    set xs {}
    set ys {}
    foreach flop $order {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs $i+1]
            set by [lindex $ys $i+1]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
                if {$j + 1 < $count} {
                    set dx [lindex $xs $j+1]
                    set dy [lindex $ys $j+1]
                    set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
                }
                if {$gain > 1e-3} {
                    set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs $i+1 $j]] [lrange $xs $j+1 end]]
                    set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys $i+1 $j]] [lrange $ys $j+1 end]]
                    set order [concat [lrange $order 0 $i] [lreverse [lrange $order $i+1 $j]] [lrange $order $j+1 end]]
                    set bx [lindex $xs $i+1]
                    set by [lindex $ys $i+1]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $order
}

# CHAINS
# The clk branches are taken from west to east by centroid, and the run of
# their flops is cut into seven chains of equal length. A branch is split
# only where a chain ends, its western flops going to the western chain.
set clk_branches {}
dict for {branch flops} $branches {
    if {[dict get $branch_clock $branch] ne "clk"} continue
    lappend clk_branches [list $branch {*}[centroid $flops]]
}
set run {}
foreach entry [lsort -real -index 1 $clk_branches] {
    set branch [lindex $entry 0]
    foreach flop [lsort -real -index 1 [dict get $branches $branch]] {
        lappend run [list $branch $flop]
    }
}
set count [llength $run]
set columns {}
for {set i 0} {$i < 7} {incr i} {
    set pieces {}
    foreach entry [lrange $run [expr {$i * $count / 7}] [expr {($i + 1) * $count / 7 - 1}]] {
        dict lappend pieces [lindex $entry 0] [lindex $entry 1]
    }
    lappend columns $pieces
}

# Within a chain the branches go down the western half by centroid and back
# up the eastern half, so that the chain starts and ends near the north edge
# where its scan ports are.
proc chain_order {pieces start_x start_y} {
    set entries {}
    dict for {branch flops} $pieces {
        lappend entries [list $branch {*}[centroid $flops]]
    }
    set entries [lsort -real -index 1 $entries]
    set half [expr {([llength $entries] + 1) / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
    set east [lsort -real -index 2 [lrange $entries $half end]]
    set x $start_x
    set y $start_y
    set order {}
    foreach entry [concat $west $east] {
        set branch [lindex $entry 0]
        set flops [snake [dict get $pieces $branch] $x $y]
        lappend order [list $branch $flops]
        lassign [lrange [lindex $flops end] 1 2] x y
    }
    return $order
}

# Chains 0 to 6 take the columns in the west-to-east order of their scan_in
# pins, so that no chain crosses another to reach its port.
set ports {}
for {set i 0} {$i < 7} {incr i} {
    set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
    lappend ports [list $i [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set chains {}
foreach port [lsort -real -index 1 $ports] pieces $columns {
    lassign $port chain x y
    dict set chains $chain [chain_order $pieces $x $y]
}
set box [[$block findBTerm "scan_in\[7\]"] getBBox]
set axi_pieces {}
dict for {branch flops} $branches {
    if {[dict get $branch_clock $branch] eq "axi_clk"} {
        dict set axi_pieces $branch $flops
    }
}
dict set chains 7 [chain_order $axi_pieces [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# STITCH
# SDFH has only QN, so every flop inverts the shift data. Where a chain
# passes from one clock branch to another, a lock-up latch clocked by the
# launching branch and open while its clock is low holds the bit for half a
# period, so the next branch captures it whatever the skew between them.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
file mkdir $flow_dir/scan
set plan [open $flow_dir/scan/plan.tsv w]
puts $plan "# Generated by flow/scan_stitch.tcl: each chain's runs of one clock branch, and the lock-up latch ahead of each run after the first"
puts $plan "chain\tfirst\tflops\tbranch\tlatch"
set latches 0
foreach chain [lsort -integer [dict keys $chains]] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set file [open $flow_dir/scan/chain_$chain.txt w]
    puts $file "# Generated by flow/scan_stitch.tcl: chain $chain, scan_in\[$chain\] to scan_out\[$chain\], every flop inverts"
    set position 0
    set previous ""
    foreach piece [dict get $chains $chain] {
        lassign $piece branch flops
        set latch_name -
        if {$previous ne ""} {
            set latch_name scan_lockup_${chain}_[incr latches]
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
        }
        puts $plan [join [list $chain $position [llength $flops] [string map {\\ {}} $branch] $latch_name] \t]
        foreach flop $flops {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getId]"]
                $output connect $net
            }
            puts $file [string map {\\ {}} [$inst getName]]
            set previous $inst
            incr position
        }
    }
    close $file

    $scan_out disconnect
    $scan_out connect $net
    puts [format "Chain %d: %d flops on %s in %d clock branches" $chain $position \
        [expr {$chain == 7 ? "axi_clk" : "clk"}] [llength [dict get $chains $chain]]]
}
close $plan
puts "Lock-up latches: $latches"

# The RTL ties scan_out low, and the tie and its buffers now drive nothing.
puts "Cells that drive nothing, removed: [join [remove_unloaded_cells] {, }]"

save_stage 3_2_scan_stitch
