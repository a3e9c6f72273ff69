source flow/load.tcl

load_design $flow_dir/3_3_place_detail.odb
read_constraints flow/func.sdc
set_wire_parasitics
estimate_parasitics -placement

set path $flow_dir/reports/placed_func.rpt
set report [open $path w]
puts $report "Placed timing of mode func at the slow corner (SS), ideal clocks, placement parasitics"
puts $report ""

# SLACK BY CLOCK
puts $report [format "%-8s %9s %10s %9s" clock "WNS ps" "TNS ps" failing]
foreach clock {clk axi_clk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$failing == 0} {
        set worst [expr {[[lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack] * 1e12}]
    }
    puts $report [format "%-8s %9.1f %10.1f %9d" $clock $worst $total $failing]
}
puts $report ""

# WORST PATHS
# Depth counts the cells between launch and capture, buffers included.
proc list_paths {report title ends} {
    puts $report $title
    puts $report [format "%8s %-8s %5s  %s" "slack ps" clock depth "startpoint -> endpoint"]
    foreach end $ends {
        set start [get_property $end startpoint]
        set depth 0
        foreach point [lrange [get_property $end points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr depth
            }
        }
        puts $report [format "%8.1f %-8s %5d  %s -> %s" [expr {[$end slack] * 1e12}] \
            [get_name [$end target_clk]] $depth [get_full_name $start] [get_full_name [$end pin]]]
    }
    puts $report ""
}

list_paths $report "Worst paths" \
    [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
list_paths $report "Worst register paths on clk" \
    [find_timing_paths -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
        -from [all_registers -clock_pins] -to [all_registers -data_pins]]
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $path
