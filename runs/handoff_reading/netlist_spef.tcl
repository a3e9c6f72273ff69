set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc require {file} {
    if {![file isfile $file]} {
        error "missing $file"
    }
    return $file
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] name date
        read_liberty [require $lib_dir/asap7sc7p5t_${name}_${vt}_SS_nldm_$date.lib.gz]
    }
    read_liberty [require $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [require $lib_dir/fakeram7_256x32.lib]
read_liberty [require $lib_dir/fakeram7_64x256.lib]

# NETLIST
read_verilog [require $handoff_dir/goldsinny_nnc.v]
link_design goldsinny_nnc
set instances [get_cells *]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
puts "netlist $handoff_dir/goldsinny_nnc.v: [llength $instances] instances, [llength $macros] SRAM macros,\
    [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# BLACK BOXES
# Fillers and taps have no Liberty view and link as black boxes. Any other
# cell without one stops the reading.
set references {}
foreach instance $instances {
    dict incr references [get_property $instance ref_name]
}
set physical_only {}
foreach reference [lsort [dict keys $references]] {
    if {[llength [get_lib_cells -quiet */$reference]]} continue
    if {![string match FILLER* $reference] && ![string match TAPCELL* $reference]} {
        error "no Liberty cell for $reference"
    }
    lappend physical_only "$reference [dict get $references $reference]"
}
puts "cells without a Liberty view: [join $physical_only {, }]"

# PARASITICS
# Both corners' SPEF are read, each under its own name. The annotated nets
# are the SPEF's D_NET records, every one of which read_spef found in the
# netlist.
proc spef_net_count {spef} {
    set count 0
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr count
        }
    }
    close $file
    return $count
}

foreach corner {ss ff} {
    set spef [require $handoff_dir/goldsinny_nnc_$corner.spef]
    read_spef -name $corner $spef
    puts "\nread $spef: [spef_net_count $spef] nets annotated of [llength [get_nets *]]"
    report_parasitic_annotation -name $corner
}

puts "\nunannotated nets in the SS parasitics"
report_parasitic_annotation -name ss -report_unannotated
puts "NETLIST AND SPEF READING DONE"
