set source_odb build/eco/6_final.odb
set fault_dir build/faults/eco_flop_off_chain

read_db $source_odb
set block [ord::get_db_block]

# THE MASK FLOP AND ITS SCAN SUCCESSOR
# The ECO links the mask flop straight to the SI of the flop that it follows
# in the chain, with or without hold buffers in between.
set mask [$block findInst {u_config_regs/mask$_SDFFE_PP0P_}]
if {$mask eq "NULL"} {
    error "no mask flop in $source_odb"
}
proc scan_input_after {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set found [scan_input_after [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set successor [scan_input_after [[$mask findITerm QN] getNet]]
if {$successor eq ""} {
    error "the mask flop feeds no scan input"
}

# LINK PAST THE MASK FLOP
$successor disconnect
$successor connect [[$mask findITerm SI] getNet]
puts "[[$successor getInst] getName] shifts from the SI net of [$mask getName], which drops out of its chain"

file delete -force $fault_dir
file mkdir $fault_dir
file copy build/eco/scan $fault_dir/scan
write_db $fault_dir/6_final.odb
