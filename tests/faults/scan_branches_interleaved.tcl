set source_odb build/flow/3_3_place_detail.odb
set fault_dir build/faults/scan_branches_interleaved

read_db $source_odb
set block [ord::get_db_block]

# The net that a flop's SI listens to, and the next flop or lock-up latch
# that a net reaches across repair buffers.
proc scan_input {inst} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [[$inst findITerm SI] getNet]
    }
    return [[$inst findITerm D] getNet]
}

proc next_stage {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set stage [next_stage [[$inst findITerm Y] getNet]]
            if {$stage ne ""} {
                return $stage
            }
        }
    }
    return ""
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Q]
    }
    return [$pin getNet]
}

# CHAIN 2
set stages {}
set stage [next_stage [[$block findBTerm {scan_in[2]}] getNet]]
while {$stage ne ""} {
    lappend stages $stage
    set stage [next_stage [output_net $stage]]
}

# FIRST RUN OF FOUR FLOPS OR MORE AHEAD OF A LOCK-UP LATCH
# The run after the latch has two flops or more.
set run_start 0
for {set index 0} {$index < [llength $stages]} {incr index} {
    set inst [lindex $stages $index]
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    if {$index - $run_start >= 4 && [string match SDFH* [[[lindex $stages $index+2] getMaster] getName]]} break
    set run_start [expr {$index + 1}]
}
set latch [lindex $stages $index]
set middle [lindex $stages [expr {($run_start + $index) / 2}]]
set after_middle [lindex $stages [expr {($run_start + $index) / 2 + 1}]]
set first [lindex $stages [expr {$index + 1}]]
set second [lindex $stages [expr {$index + 2}]]

# FIRST FLOP OF THE NEXT BRANCH INTO THE MIDDLE OF THIS ONE
set middle_net [scan_input $after_middle]
set first_net [scan_input $first]
set second_net [scan_input $second]
foreach {inst net} [list $first $middle_net $after_middle $second_net $second $first_net] {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
}
puts "chain 2: [$first getName] moves between [$middle getName] and [$after_middle getName], ahead of [$latch getName]"

# CHAIN FILE IN THE NEW ORDER
file delete -force $fault_dir
file mkdir $fault_dir
file copy build/flow/scan $fault_dir/scan
set names {}
set stage [next_stage [[$block findBTerm {scan_in[2]}] getNet]]
while {$stage ne ""} {
    if {[string match SDFH* [[$stage getMaster] getName]]} {
        lappend names [string map {\\ {}} [$stage getName]]
    }
    set stage [next_stage [output_net $stage]]
}
set file [open $fault_dir/scan/chain_2.txt w]
puts $file "# chain 2 with two clock branches interleaved"
puts $file [join $names \n]
close $file
write_db $fault_dir/3_3_place_detail.odb
