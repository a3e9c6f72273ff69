source flow/load.tcl
source flow/corners.tcl

# ECO ON THE ROUTED DATABASE
# Times the routed design with parasitics extracted from its wires at SS and
# FF. Where setup misses or hold is below a small margin, cells on the
# failing paths change threshold voltage: to RVT, which is slower, for hold,
# and to SLVT, which is faster, for setup. ASAP7 draws the three flavours of
# a cell with one outline and the same pins, so the wires stay as they are
# and no cell moves; the swap is timed on the same parasitics. With no miss
# the database passes unchanged.

load_corners $flow_dir/5_2_drt.odb

# The database holds LVT and RVT cells. The SLVT masters and their Liberty
# at both corners join it here for the swaps that need a stronger cell; the
# database that this stage writes carries them on.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach {corner tag} {slow SS fast FF} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name date
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${name}_SLVT_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
    }
}
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The SPEF comes from a session of its own (flow/extract.tcl), since
# extraction here would drop the router's patches from the database that
# this stage writes. ASAP7 has one set of extraction rules, so both corners
# read one SPEF.
set spef $flow_dir/5_3_eco_before.spef
exec env EXTRACT_ODB=$flow_dir/5_2_drt.odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
}

# The SDC is read with the SPEF in place, as in the final stage: its port
# budgets take as reference the register nearest the mean clock arrival,
# and picked on wires estimated from placement that register differs. In
# run route_6 the SDC was read first: the ECO saw every hold path at FF at
# +6.1 ps or more and left the rst_n input to u_axi_slave/write_orphan, which
# the final stage read at +4.9 ps and sign-off at +5.0 ps (+12.4 ps with the
# SDC read before the SPEF on the final database). The SPEF is read again
# after the SDC, whose port loads are otherwise timed without it.
read_parasitics
set ::clock_tree_built 1
read_constraints flow/func.sdc
read_parasitics
report_corners "Routed"
report_port_paths "Routed"
refer_port_budgets slow
set setup [lindex [slack_summary max slow] 0]
refer_port_budgets fast
set hold [expr {min([lindex [slack_summary min fast] 0], [lindex [slack_summary min slow] 0])}]
puts [format "Routed before ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps" $setup $hold]

# An ECO that inserted cells and routed their nets again failed twice: with
# DRT-1231 on a pin beside a moved cell (run route_3), and, with those nets'
# wires destroyed too, with 811,240 markers at 30% of the router's first pass
# in 21 minutes (trial on the route_3 database). The swap needs no router.
#
# Margins: the block leaves 6 ps of hold at SS and FF for the top. The sign-off
# tool's notes on closing ('signoff help closing', ASAP7 at size) report flat
# timing at a top reading hold inside a block 4 to 6 ps worse than the block
# alone, so a block at +3 ps (run route_5, +3.2 ps at FF) may miss there. A
# swap for hold keeps setup at or above the smaller of its routed figure and
# the setup margin.
# Setup swaps run wherever setup is below 10 ps and aim at 10 ps. The first
# routed database of release 1.1 came out 13.7 ps below its global-route
# figure (+11.3 to -2.4 ps), and swaps that aimed at 5 ps left +6.9 ps.
set hold_margin 6.0
set setup_margin 10.0

# Worst slack of one check at one corner, in ps, to one pin or over the design.
proc worst {check corner {pin {}}} {
    set to {}
    if {$pin ne ""} {
        set to [list -to [endpoint $pin]]
    }
    set slack 1e9
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 {*}$to] {
        set slack [expr {min($slack, [$path slack] * 1e12)}]
    }
    return $slack
}

proc worst_hold {{pin {}}} {
    return [expr {min([worst min fast $pin], [worst min slow $pin])}]
}

# Endpoint pins below a slack in ps (the SDC's unit), worst first, of one
# check.
proc failing_endpoints {check corners limit} {
    set ends {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $limit] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [expr {[$path slack] * 1e12}]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return [lsort -stride 2 -index 1 -real $ends]
}

# A pin name as the timer's object: a cell pin or a port.
proc endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

# Instances that drive the worst path to a pin, nearest the endpoint first.
proc path_drivers {check corner pin} {
    set insts {}
    foreach path [find_timing_paths -path_delay $check -scenes $corner -to [endpoint $pin] -group_path_count 1] {
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output"} continue
            # A port has no instance.
            if {[catch {get_cells -of_objects $point_pin} inst] || $inst eq ""} continue
            set name [get_full_name $inst]
            if {$name ni $insts} {
                set insts [linsert $insts 0 $name]
            }
        }
    }
    return $insts
}

# The same cell in another flavour (suffix L, R or SL), or "" where the kit
# has none.
proc flavour {master to} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base from]} {
        return ""
    }
    if {$from eq $to} {
        return ""
    }
    set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$to] 0]
    if {$cell eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_$to] eq "NULL"} {
        return ""
    }
    return $cell
}

# Swaps the drivers of each failing endpoint's path, nearest first, one at a
# time, and keeps a swap only where the other check's worst slack stays above
# its floor. Returns the list of swaps kept.
proc swap_paths {check corners margin to other_floor} {
    set kept {}
    foreach {pin slack} [failing_endpoints $check $corners $margin] {
        set fixed 0
        foreach corner $corners {
            if {$fixed} break
            foreach name [path_drivers $check $corner $pin] {
                set inst [get_cells $name]
                set master [get_property $inst ref_name]
                set db_master [[ord::get_db] findMaster $master]
                if {$db_master eq "NULL" || [$db_master getType] ne "CORE"} continue
                set cell [flavour $master $to]
                if {$cell eq ""} continue
                set old [lindex [get_lib_cells */$master] 0]
                replace_cell $inst $cell
                if {$check eq "min"} {
                    set other [worst max slow]
                    set now [worst_hold $pin]
                } else {
                    set other [worst_hold]
                    set now [worst max slow $pin]
                }
                if {$other < $other_floor} {
                    replace_cell $inst $old
                    continue
                }
                lappend kept [list $name [get_property $inst ref_name]]
                if {$now >= $margin} {
                    set fixed 1
                    break
                }
            }
        }
        puts [format "ECO: %s %s %.1f ps -> %.1f ps" [expr {$check eq "min" ? "hold" : "setup"}] $pin $slack \
            [expr {$check eq "min" ? [worst_hold $pin] : [worst max slow $pin]}]]
    }
    return $kept
}

# Setup swaps time port paths with the SS reference registers and hold
# swaps with the FF ones, as sign-off times those corners.
set swaps {}
if {$setup < $setup_margin} {
    refer_port_budgets slow
    lappend swaps {*}[swap_paths max {slow} $setup_margin SL [expr {min($hold, $hold_margin)}]]
    set setup [worst max slow]
}
refer_port_budgets fast
# A swapped flop loads its clock net differently, which moves its
# neighbours' clock arrival by a little: up to three rounds.
for {set round 1} {$round <= 3 && $hold < $hold_margin} {incr round} {
    lappend swaps {*}[swap_paths min {fast slow} $hold_margin R [expr {min($setup, $setup_margin)}]]
    set hold [worst_hold]
}

# SLEW
# The driver of each net with a pin over its maximum transition, at SS or
# FF, swaps to SLVT, which drives harder. In the first sign-off of the full
# route (run route_4) one BUFx10 of the configuration registers drove 119
# pins at up to 331.6 ps at SS against 320.
proc slew_violators {} {
    set pins {}
    foreach corner {slow fast} {
        tee -quiet -variable report [list report_check_types -max_slew -violators -scenes $corner]
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
                dict set pins $pin 1
            }
        }
    }
    return [dict keys $pins]
}

set violators [slew_violators]
set drivers {}
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set setup [worst max slow]
set hold [worst_hold]
dict for {name _} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set cell [flavour $master SL]
    if {$cell eq ""} {
        puts "ECO: slew driver $name ($master) has no SLVT flavour"
        continue
    }
    set old [lindex [get_lib_cells */$master] 0]
    replace_cell $inst $cell
    if {[worst max slow] < min($setup, $setup_margin) || [worst_hold] < min($hold, $hold_margin)} {
        replace_cell $inst $old
        puts "ECO: slew driver $name kept as $master, timing would fall below its floor"
        continue
    }
    lappend swaps [list $name [get_property $inst ref_name]]
}
puts "ECO: [llength $violators] pins over their maximum transition before, [llength [slew_violators]] after,\
    [dict size $drivers] drivers"

# PORT REGISTERS
# Sign-off holds each register on a port path to within 5% of its clock's
# period of the mean clock arrival, at every corner. A port register whose
# clock comes early or late by more than that less a margin gets its clock
# driver swapped: to RVT when early, to SLVT when late. The driver feeds
# other registers too, so a swap is kept only where timing stays above its
# floors and the register comes nearer the mean. In the first sign-off of
# this outline (run route_4) one leaf buffer, BUFx8 with nine registers,
# clocked u_nnc_control/reset_stage 49.4 ps before the mean at SS.
set port_skew_margin 6.0

# {register {clock {corner ps}}} for the registers on port paths, from the
# sign-off SDC helper's register latencies.
proc port_register_latencies {} {
    set names {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set names [get_full_name $cell] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set names [get_full_name $cell] 1
        }
    }
    set found {}
    set means {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set sums {}
        dict for {pin corners} $pins {
            set name [sta::get_full_name [$pin instance]]
            dict for {corner time} $corners {
                dict lappend sums $corner [expr {$time * 1e12}]
                if {[dict exists $names $name]} {
                    dict set found $name $clock $corner [expr {$time * 1e12}]
                }
            }
        }
        dict for {corner values} $sums {
            dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return [list $found $means]
}

# Worst deviation from the mean over the corners, in ps, signed.
proc deviation {latencies means name} {
    set worst 0.0
    dict for {clock corners} [dict get $latencies $name] {
        dict for {corner time} $corners {
            set off [expr {$time - [dict get $means $clock $corner]}]
            if {abs($off) > abs($worst)} {
                set worst $off
            }
        }
    }
    return $worst
}

proc clock_of {latencies name} {
    return [lindex [dict keys [dict get $latencies $name]] 0]
}

lassign [port_register_latencies] latencies means
set setup [worst max slow]
set hold [worst_hold]
set skew_swaps 0
dict for {name clocks} $latencies {
    set clock [clock_of $latencies $name]
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set off [deviation $latencies $means $name]
    if {abs($off) <= $limit - $port_skew_margin} continue
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    set cell [flavour $master [expr {$off < 0 ? "R" : "SL"}]]
    if {$cell eq ""} {
        puts [format "ECO: port register %s clocked %+.1f ps from the mean, driver %s has no other flavour" $name $off $master]
        continue
    }
    set old [lindex [get_lib_cells */$master] 0]
    replace_cell $driver_cell $cell
    lassign [port_register_latencies] new_latencies new_means
    set new_off [deviation $new_latencies $new_means $name]
    if {[worst max slow] < min($setup, $setup_margin) || [worst_hold] < min($hold, $hold_margin) \
            || abs($new_off) >= abs($off)} {
        replace_cell $driver_cell $old
        puts [format "ECO: port register %s clocked %+.1f ps from the mean; swap of %s to %s undone" \
            $name $off [get_full_name $driver_cell] [get_full_name $cell]]
        continue
    }
    puts [format "ECO: port register %s clocked %+.1f ps -> %+.1f ps from the mean" $name $off $new_off]
    lappend swaps [list [get_full_name $driver_cell] [get_property $driver_cell ref_name]]
    set latencies $new_latencies
    set means $new_means
}

# CLOCK BALANCE
# The axi_clk delay chain (axi_clk_delay_*) was sized at the tree against the
# clk tree's insertion on estimated wires. Routed and extracted, the clk tree
# came out faster and axi_clk 50.5 ps later than clk at SS in the first
# sign-off of the full route (run route_4), over the 5% of the clk period
# that the two trees may differ by. Chain stages swap to SLVT, one at a
# time, until the difference at SS and FF lies within that less a margin.
set balance_margin 10.0
set balance_limit [expr {0.05 * [get_property [get_clocks clk] period] - $balance_margin}]
proc balance {means} {
    set worst 0.0
    foreach corner {slow fast} {
        set off [expr {[dict get $means axi_clk $corner] - [dict get $means clk $corner]}]
        if {abs($off) > abs($worst)} {
            set worst $off
        }
    }
    return $worst
}
set off [balance $means]
puts [format "ECO: axi_clk - clk mean arrival %+.1f ps (worst corner)" $off]
set setup [worst max slow]
set hold [worst_hold]
set stages {}
foreach inst [get_cells -quiet axi_clk_delay_*] {
    lappend stages [get_full_name $inst]
}
foreach stage [lsort -dictionary $stages] {
    if {$off <= $balance_limit} break
    set inst [get_cells $stage]
    set master [get_property $inst ref_name]
    set cell [flavour $master SL]
    if {$cell eq ""} continue
    set old [lindex [get_lib_cells */$master] 0]
    replace_cell $inst $cell
    lassign [port_register_latencies] new_latencies new_means
    set new_off [balance $new_means]
    if {[worst max slow] < min($setup, $setup_margin) || [worst_hold] < min($hold, $hold_margin) \
            || abs($new_off) >= abs($off)} {
        replace_cell $inst $old
        puts "ECO: chain stage $stage kept as $master"
        break
    }
    lappend swaps [list $stage [get_property $inst ref_name]]
    set off $new_off
    set means $new_means
}
puts [format "ECO: axi_clk - clk mean arrival %+.1f ps after the chain swaps (limit %.1f with the margin)" $off $balance_limit]

foreach swap $swaps {
    puts "ECO swap: [lindex $swap 0] -> [lindex $swap 1]"
}
puts "ECO: [llength $swaps] cells changed flavour"
report_corners "After ECO"
report_port_paths "After ECO"

save_stage 5_3_eco
