source flow/load.tcl

read_db $flow_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRIPES FROM THE FLOORPLAN
set m7 [[$db getTech] findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] < 2} {
    error "the floorplan has no M7 stripes"
}
set stripe_pitch [expr {[lindex $stripes 1 0] - [lindex $stripes 0 0]}]

# CORE GRID
# The rails join the M9 straps by via stacks. A stack never lands on an M7
# stripe, because pdngen treats the stripes as obstructions, so each M9
# supply pair runs down the middle of a gap between stripes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The parts of the span x1..x2 (um) that no M7 stripe covers.
proc free_pieces {x1 x2} {
    set free [list [list $x1 $x2]]
    foreach stripe $::stripes {
        set pieces {}
        foreach piece $free {
            lassign $piece a b
            lassign $stripe s1 s2
            if {$s2 <= $a || $s1 >= $b} {
                lappend pieces $piece
                continue
            }
            if {$s1 > $a} { lappend pieces [list $a $s1] }
            if {$s2 < $b} { lappend pieces [list $s2 $b] }
        }
        set free $pieces
    }
    return $free
}

# The pair must fit the rows of the SRAM pin channels. With the straps 2.0 um
# apart pdngen drops the second one, so they stand 2.4 um apart.
set m9_width 1.2
set supply_spacing 2.4
set pair_centres {}
proc supply_pair {centre} {
    set offset [expr {$centre - $::core_left}]
    set half [expr {($::supply_spacing + $::m9_width) / 2}]
    add_pdn_stripe -grid core -layer M9 -nets VDD -starts_with POWER -width $::m9_width -pitch $::stripe_pitch -number_of_straps 1 \
        -offset [expr {$offset - $half}]
    add_pdn_stripe -grid core -layer M9 -nets VSS -starts_with GROUND -width $::m9_width -pitch $::stripe_pitch -number_of_straps 1 \
        -offset [expr {$offset + $half}]
    lappend ::pair_centres $centre
}
foreach stripe $stripes {
    supply_pair [expr {[lindex $stripe 0] + ([lindex $stripe 1] - [lindex $stripe 0] + $stripe_pitch) / 2}]
}

# A pair of M9 straps crosses every macro. The table SRAMs lie between the
# gap pairs, half under a stripe, and took their whole current through 4 to
# 12 um of 0.12 um M8 strap from the nearest pair: 6.35% static drop in the
# first routed pass (run route_4). Such a macro gets a pair of its own over
# the widest part of it that no stripe covers, where its M5 straps are, so
# that the M8 path to them is short. The estimate on the routed database of
# run route_4 went from 6.35% to 2.84% (VDD) and 6.14% to 2.79% (VSS).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set crossed 0
    foreach centre $pair_centres {
        set half [expr {($supply_spacing + $m9_width) / 2}]
        if {$centre - $half > $x1 && $centre + $half < $x2} {
            set crossed 1
        }
    }
    if {$crossed} continue
    set widest {}
    foreach piece [free_pieces $x1 $x2] {
        if {$widest eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $piece
        }
    }
    if {$widest eq ""} {
        error "macro [$inst getName] lies wholly under M7 stripes"
    }
    supply_pair [expr {([lindex $widest 0] + [lindex $widest 1]) / 2}]
}
puts "M9 supply pairs: [llength $pair_centres]"

# The M8 straps are narrow enough to lie between two rails. A wider strap
# would cover the rails below it and block their via stacks to M9.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.135

add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts a stack: a stack as wide as its M9 strap (1.2 um) took
# every M3 track beneath the strap, and half of the first routed pass's
# markers lay there (run route_3). Two columns make it 0.154 um wide.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each SRAM gets M5 straps over its own area, only where no stripe lies
# above it, and joins the M8 straps by via stacks. A table SRAM has room for
# two straps of each net, so the M5-M8 stacks carry its whole current. At
# 0.216 um a strap takes two cuts on each via layer of its stacks instead of
# one: the static drop estimated on the routed database of run route_4 went
# from 2.84% to 1.69% on VDD and from 2.79% to 2.20% on VSS, with the
# macro pairs above already in place.
set grid_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]

    set free [free_pieces $x1 $x2]

    set pattern "^[regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&}]\$"
    set grid macro_$grid_index
    incr grid_index
    define_pdn_grid -name $grid -macro -instances [list $pattern] -halo {2 2 2 2} -voltage_domains CORE
    set straps 0
    foreach piece $free {
        lassign $piece a b
        set count [expr {int(floor(($b - $a - 0.6) / 1.2))}]
        if {$count < 1} continue
        set offset [expr {$a - $x1 + 0.36}]
        add_pdn_stripe -grid $grid -layer M5 -nets VDD -starts_with POWER -width 0.216 -pitch 1.2 -number_of_straps $count -offset $offset
        add_pdn_stripe -grid $grid -layer M5 -nets VSS -starts_with GROUND -width 0.216 -pitch 1.2 -number_of_straps $count -offset [expr {$offset + 0.6}]
        incr straps $count
    }
    if {$straps == 0} {
        error "macro [$inst getName] has no room for supply straps outside the M7 stripes"
    }
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.114
}

# A rail segment that pdngen cannot join is left to check_power_grid below,
# which names it, instead of stopping here without a report.
pdn::allow_repair_channels 1
pdngen -failed_via_report $flow_dir/reports/pdn_failed_vias.rpt

# CHECKS
check_power_grid -net VDD -error_file $flow_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $flow_dir/reports/pdn_vss.rpt

# No supply shape or via may touch M7 inside a stripe.
set blocked 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
            } elseif {[$shape getTechLayer] ne $m7} {
                continue
            }
            set a [expr {double([$shape xMin]) / $dbu}]
            set b [expr {double([$shape xMax]) / $dbu}]
            foreach stripe $stripes {
                if {$a < [lindex $stripe 1] && $b > [lindex $stripe 0]} {
                    incr blocked
                }
            }
        }
    }
}
if {$blocked} {
    error "$blocked supply shapes lie on M7 stripes"
}

save_stage 2_2_pdn
