set source_odb build/flow/6_final.odb
set fault_dir build/faults/scan_link_skips_flop

read_db $source_odb
set block [ord::get_db_block]

# The next scan flop whose SI a net reaches, across repair and hold buffers
# and lock-up latches.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        set output ""
        if {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
        } elseif {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
            set output [$inst findITerm Q]
        }
        if {$output ne ""} {
            set flop [next_flop [$output getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

# CHAIN 3 UP TO ITS FLOP 500
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set position 0} {$position < 500} {incr position} {
    set net [[[next_flop $net] findITerm QN] getNet]
}
set skipped [next_flop $net]
set successor [next_flop [[$skipped findITerm QN] getNet]]

# LINK PAST ONE FLOP
set scan_input [$successor findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "chain 3: [$successor getName] shifts from the SI net of [$skipped getName], which drops out of the chain"

file delete -force $fault_dir
file mkdir $fault_dir
file copy build/flow/scan $fault_dir/scan
write_db $fault_dir/6_final.odb
