set source_odb build/flow/6_final.odb
set fault_dir build/faults/scan_chain_open

read_db $source_odb
set block [ord::get_db_block]

# OPEN END OF CHAIN 5
set net [[$block findBTerm {scan_out[5]}] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        puts "chain 5: [[$iterm getInst] getName] no longer drives scan_out\[5\]"
        $iterm disconnect
    }
}

file delete -force $fault_dir
file mkdir $fault_dir
file copy build/flow/scan $fault_dir/scan
write_db $fault_dir/6_final.odb
