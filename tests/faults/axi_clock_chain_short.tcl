set source_odb build/flow/6_final.odb
set fault_dir build/faults/axi_clock_chain_short

read_db $source_odb
set block [ord::get_db_block]

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# STAGES NEXT TO THE PORT
# The chain buffers follow each other on single-load nets from the axi_clk
# port. The next stage is joined to the port net, whose old wire is dropped,
# so that the check times it on pin loads. A stage is worth about 25 ps at
# SS and the clean tree sits 33 ps behind clk, so one stage stays inside the
# 46 ps balance limit, and four of the fifteen are the fewest that break it.
set removed_stages 4
set port_net [[$block findBTerm axi_clk] getNet]
for {set stage 0} {$stage < $removed_stages} {incr stage} {
    set loads [input_pins $port_net]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match axi_clk_delay_* [$buffer getName]]} {
        error "stage $stage: the axi_clk port net does not drive one delay buffer"
    }
    set output_net [[$buffer findITerm Y] getNet]
    set next_loads [input_pins $output_net]
    puts "removed [$buffer getName] ([[$buffer getMaster] getName])"
    odb::dbInst_destroy $buffer
    foreach iterm $next_loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $output_net
}
if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
}

file delete -force $fault_dir
file mkdir $fault_dir
write_db $fault_dir/6_final.odb
