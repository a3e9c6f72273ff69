set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ONE CORNER
# A session holds one corner. With both views in one session, the fast
# corner's checks took the clock tree delay of the slow view.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set checks {ss max ff min}
if {![dict exists $checks $corner]} {
    error "CORNER must be ss or ff, not $corner"
}
set check [dict get $checks $corner]
set tag [string toupper $corner]

# LIBRARIES
# The kit's RVT buffers of the same corner give the driving cell.
foreach file [list $handoff_dir/goldsinny_nnc_$corner.lib $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz] {
    if {![file isfile $file]} {
        error "missing $file"
    }
    read_liberty $file
}
puts "read $handoff_dir/goldsinny_nnc_$corner.lib"

read_verilog [file dirname [info script]]/one_block.v
link_design one_block

# CLOCKS
create_clock -name clk -period 924 [get_ports clk]
create_clock -name axi_clk -period 1848 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
# The clock ports get no driving cell, as when the views were written, since
# the top drives them from its own trees.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 20 [get_ports dec_*]
set_load 10 [get_ports s_axi_* -filter "direction == output"]
set_load 10 [get_ports scan_out*]

# PORT BUDGETS
set tower_inputs [get_ports tower_*]
set decision_outputs [get_ports dec_*]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set_input_delay -clock clk -max 425 $tower_inputs
set_input_delay -clock clk -min 0 $tower_inputs
set_output_delay -clock clk -max 470 $decision_outputs
set_output_delay -clock clk -min 0 $decision_outputs
set_input_delay -clock axi_clk -max 850 $axi_inputs
set_input_delay -clock axi_clk -min 0 $axi_inputs
set_output_delay -clock axi_clk -max 850 $axi_outputs
set_output_delay -clock axi_clk -min 0 $axi_outputs

# CLOCK INSERTION IN THE VIEW
report_clock_latency -include_internal_latency

# PATHS BY INTERFACE
set interfaces [list \
    "tower lanes input" -from $tower_inputs \
    "decision output" -to $decision_outputs \
    "AXI4-Lite input" -from $axi_inputs \
    "AXI4-Lite output" -to $axi_outputs]
set summary {}
foreach {interface direction ports} $interfaces {
    set label "$interface, [expr {$check eq "max" ? "setup" : "hold"}] at $tag"
    puts "\n$label"
    report_checks $direction $ports -path_delay $check -format full_clock_expanded \
        -fields {slew capacitance} -digits 1
    set paths [find_timing_paths $direction $ports -path_delay $check]
    if {![llength $paths]} {
        error "$label: no constrained path"
    }
    set path [lindex $paths 0]
    lappend summary [format "%-34s %7.1f ps  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# SUMMARY
puts "\nworst slack by interface at $tag"
foreach line $summary {
    puts $line
}
puts "LIBERTY READING DONE"
