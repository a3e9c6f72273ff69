source flow/load.tcl
source flow/corners.tcl

# ECO ON THE ROUTED DATABASE
# Times the routed design with parasitics extracted from its wires at SS and
# FF. Where setup or hold misses, one round of repair follows: resize and
# buffer on the extracted parasitics, legalize the changed cells only, destroy
# the wires of every net whose pins changed or moved, route those nets again
# and time the result once more. With no miss the database passes unchanged.

load_corners $flow_dir/5_2_drt.odb
set ::clock_tree_built 1
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Layers and track reserve as in global route, which the incremental route
# of the repaired nets uses.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

proc extract_routed {spef} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    file delete goldsinny_nnc.totCap
    # ASAP7 has one set of extraction rules, so both corners read one SPEF.
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

extract_routed $flow_dir/5_3_eco_before.spef
report_corners "Routed"
set setup [lindex [slack_summary max slow] 0]
set hold [expr {min([lindex [slack_summary min fast] 0], [lindex [slack_summary min slow] 0])}]
puts [format "Routed before ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps" $setup $hold]

if {$setup < 0 || $hold < 0} {
    # Placement and masters before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }

    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -setup_margin 2
    repair_hold

    # Only new and changed cells move in legalization.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            if {![$inst isFixed]} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    legalize
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires and are routed again.
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq \
                [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
    global_route -end_incremental
    set iteration_limit {}
    if {[info exists ::env(DRT_ITERATIONS)] && $::env(DRT_ITERATIONS) ne ""} {
        set iteration_limit [list -droute_end_iter $::env(DRT_ITERATIONS)]
    }
    detailed_route -output_drc $flow_dir/reports/5_3_eco_drt.rpt -verbose 1 {*}$iteration_limit
    puts "Detailed route violations after ECO: [detailed_route_num_drvs]"

    extract_routed $flow_dir/5_3_eco_after.spef
    report_corners "After ECO"
}

save_stage 5_3_eco
