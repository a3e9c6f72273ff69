# HOLD ENDPOINTS BY CLASS
# Sorts the endpoints below a hold slack into classes, and after the repair
# gives each class the hold buffers that it added. Sourced by the stages that
# repair hold, after flow/corners.tcl and with the tree built.

# The clock gate that drives a clock pin through buffers, or "" for a pin on
# the ungated tree.
proc hold_class_gate {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The database pin that clocks the register of a timer pin.
proc hold_class_clock_pin {pin} {
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] 0]
    if {$clock_pin eq ""} {
        error "hold classes: no clock pin on the register of [get_full_name $pin]"
    }
    return [sta::sta_to_db_pin $clock_pin]
}

proc hold_class_instance {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return ""
    }
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return ""
    }
    return [get_full_name $cell]
}

# {endpoint {class slack skew data corner}} for every endpoint whose hold
# slack at SS or FF lies below limit (ps), at its worse corner. The slack
# is data less skew less the hold time: data runs from the launch clock pin
# (or the port) to the endpoint, and skew is the capture clock's arrival
# less the launch clock's, with the uncertainty and less the common path
# credit, as the check times them.
proc hold_classes {limit} {
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $limit] {
            set slack [expr {[$path slack] * 1e12}]
            set end_pin [get_property $path endpoint]
            set end [get_full_name $end_pin]
            if {[dict exists $ends $end] && [lindex [dict get $ends $end] 1] <= $slack} continue

            set start_pin [get_property $path startpoint]
            set launch [hold_class_instance $start_pin]
            set capture [hold_class_instance $end_pin]
            if {$launch eq ""} {
                set class port
            } elseif {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]} {
                set class crossing
            } elseif {[get_property $end_pin lib_pin_name] eq "SI" || [string match scan_lockup_* $capture]} {
                set launch_gate [hold_class_gate [hold_class_clock_pin $start_pin]]
                set capture_gate [hold_class_gate [hold_class_clock_pin $end_pin]]
                set class [expr {$launch_gate eq $capture_gate ? "scan_branch" : "scan_across"}]
            } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $end_pin]] getMaster] isBlock]} {
                set class macro
            } else {
                set class functional
            }
            # Launch at the register's clock pin, early, or at the port
            if {$launch eq ""} {
                set launch_time [get_property [lindex [get_property $path points] 0] arrival]
            } else {
                set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_clock == 1"] 0]
                set key [list [get_full_name [get_property $path startpoint_clock]] $corner rise]
                set times [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise min]
                if {![dict exists $times $key]} {
                    error "hold classes: no $key arrival at [get_full_name $clock_pin]"
                }
                set launch_time [expr {[dict get $times $key] * 1e12}]
            }
            set margin [expr {[$path margin] * 1e12}]
            set skew [expr {[$path data_required_time] * 1e12 - $margin - $launch_time}]
            set data [expr {[$path data_arrival_time] * 1e12 - $launch_time}]
            dict set ends $end [list $class $slack $skew $data $corner]
        }
    }
    return $ends
}

# The class of each buffer that the repair added: that of the endpoints that
# it reaches through other new buffers and logic, nearest first.
proc hold_buffer_classes {ends before} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} continue
        set master [[$inst getMaster] getName]
        if {![string match HB* $master] && ![string match BUF* $master]} continue
        set class unreached
        set queue [list [[$inst findITerm Y] getNet]]
        set seen {}
        for {set index 0} {$index < [llength $queue] && $index < 200} {incr index} {
            set net [lindex $queue $index]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set pin_name [string map {\\ ""} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
                if {[dict exists $ends $pin_name]} {
                    set class [lindex [dict get $ends $pin_name] 0]
                    break
                }
                set output [[$pin getInst] getFirstOutput]
                set master [[$pin getInst] getMaster]
                if {$output ne "NULL" && ![$master isSequential] && ![$master isBlock]} {
                    lappend queue [$output getNet]
                }
            }
            if {$class ne "unreached"} break
        }
        foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
            set class port
        }
        dict incr found $class
    }
    return $found
}

proc hold_instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

set hold_class_labels {
    scan_branch "scan SI, within one clock branch"
    scan_across "scan SI, across clock branches"
    functional "functional D"
    macro "SRAM data, address and enable pins"
    crossing "between clk and axi_clk"
    port "port and reset paths"
    unreached "not traced to an endpoint"
}

# Endpoints below 0 and below the repair margin, their total negative slack
# and mean clock skew, with the buffers added by class when given.
proc report_hold_classes {ends {buffers {}}} {
    puts [format "%-34s %8s %10s %8s %8s %8s %8s" class failing "TNS (ps)" "skew" "data" "< margin" buffers]
    dict for {class label} $::hold_class_labels {
        set failing 0
        set total 0.0
        set skew 0.0
        set data 0.0
        set under 0
        dict for {end values} $ends {
            lassign $values end_class slack end_skew end_data
            if {$end_class ne $class} continue
            incr under
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
                set skew [expr {$skew + $end_skew}]
                set data [expr {$data + $end_data}]
            }
        }
        set added [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
        if {$under == 0 && $added == 0} continue
        if {$failing} {
            set skew [format %.1f [expr {$skew / $failing}]]
            set data [format %.1f [expr {$data / $failing}]]
        } else {
            set skew -
            set data -
        }
        puts [format "%-34s %8d %10.1f %8s %8s %8d %8d" $label $failing $total $skew $data $under $added]
    }
    puts "skew and data: means over the failing endpoints, ps"
}
