source flow/load.tcl
source flow/corners.tcl
source flow/hold_classes.tcl

load_corners $flow_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints flow/func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# SCAN ENABLE
# Buffered at placement. A net of thousands of pins here would stop the
# global router (GRT-0229).
puts "scan_en drives [[[ord::get_db_block] findNet scan_en] getITermCount] pins"

# LAYERS
# Signals stay on M2 to M7 and the tree on M4 to M7. The M7 stripes are
# obstructions, so the router already takes their tracks out of its capacity.
set_routing_layers -signal M2-M7 -clock M4-M7
# Part of each layer's tracks is kept back from global routing, so that
# detailed routing has room for pin access and vias: most on M2 and M3, which
# carry the pin connections, less above. At a flat 0.25 (route_2) global
# route had no overflow, but the first pass of detailed routing left 21,471
# markers, most of them on M2 and M3. A flat 0.5, the flow's default, still
# overflowed after 50 extra iterations on the placement of route_3. These
# values routed that placement without overflow, with M2 at 43% and M3 at 46%
# of their reduced capacity (trial in the route_3 record).
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "Global route"
report_port_paths "Global route"

# TIMING REPAIR
# Only when global-route parasitics show a miss. Moved cells are routed
# again incrementally. Hold buffers and the legalization after them can take
# the setup margin back (the window read path went from +5.6 to -27.6 ps in
# one trial), so a second round follows when setup ends below 5 ps.
proc setup_and_hold {} {
    refer_port_budgets slow
    set setup [lindex [slack_summary max slow] 0]
    refer_port_budgets fast
    set hold [expr {min([lindex [slack_summary min fast] 0], [lindex [slack_summary min slow] 0])}]
    return [list $setup $hold]
}

lassign [setup_and_hold] setup hold
for {set round 1} {$round <= 2 && ($setup < ($round == 1 ? 0 : 5) || $hold < 0)} {incr round} {
    global_route -start_incremental
    # As in the placement stage (place_detail.tcl).
    set_max_fanout 64 [current_design]
    repair_design -slew_margin 20
    refer_port_budgets slow
    repair_timing -setup -repair_tns 100 -setup_margin 10
    refer_port_budgets fast
    set hold_ends [hold_classes 10]
    set names_before [hold_instance_names]
    repair_hold
    puts "Round $round: hold endpoints below 10 ps before repair, and hold buffers added, by class:"
    report_hold_classes $hold_ends [hold_buffer_classes $hold_ends $names_before]
    legalize
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repaired.rpt -verbose
    estimate_parasitics -global_routing
    report_corners "Repaired, round $round"
    report_port_paths "Repaired, round $round"
    lassign [setup_and_hold] setup hold
}

save_stage 5_1_grt
