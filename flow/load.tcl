set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Cells that repairs may not use, as in synthesis. RVT is there for the
# ICGx1 clock gates only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Reads a stage's database and the slow corner Liberty of every Vt that it
# has LEF masters for.
proc load_design {odb} {
    read_db $odb
    set lib_dir $::platform_dir/lib/NLDM
    foreach {vt tag} {LVT L RVT R SLVT SL} {
        if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$tag] eq "NULL"} continue
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    }

    # The fakeram Liberty is a typical view only. The SDC derates it.
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
}

# Stops on any SDC warning, so that a constraint that matches nothing fails
# the stage instead of leaving a path untimed.
proc read_constraints {sdc} {
    set ::constraints_file $sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$sdc: $message"
    }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log line]} {
        error "$sdc: $line"
    }
}

# Stops on unconstrained endpoints, unclocked registers, loops and any other
# finding of check_setup. Before the chains are stitched, the open SI pins of
# the scan flops are the only endpoints allowed without a constraint.
proc check_constraints {{open_scan_inputs 0}} {
    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        error "check_setup is not clean"
    }

    set open_pins 0
    if {$open_scan_inputs} {
        foreach inst [[ord::get_db_block] getInsts] {
            set pin [$inst findITerm SI]
            if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
                incr open_pins
            }
        }
    }

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [string trim [utl::teeStringEnd]]
    set unconstrained [lrange [split $log "\n"] 1 end]
    foreach line $unconstrained {
        if {!$open_pins || ![string match */SI [string trim $line]]} {
            error "unconstrained endpoint [string trim $line]"
        }
    }
    if {[llength $unconstrained] != $open_pins} {
        error "[llength $unconstrained] unconstrained endpoints for $open_pins open SI pins"
    }
}

# Wire RC of the platform, with the clock on M5 as the tree will route it.
proc set_wire_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc report_stage_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "Stage area: %d cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
        $count $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc save_stage {name} {
    report_stage_area
    write_db $::flow_dir/$name.odb
}

# Legalization with the padding of global placement: one site each side of
# every cell, for pin access on M1 and M2. The padding is a setting of the
# session, not of the database, so every stage that legalizes sets it again.
proc legalize {} {
    set_placement_padding -global -left 1 -right 1
    detailed_placement
}

# Removes the cells whose outputs reach no pin or port, until none is left,
# since removing a buffer can leave its driver without a load. Gives their
# names and masters.
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set removed {}
    while 1 {
        set unloaded {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set outputs 0
            set loads 0
            foreach pin [$inst getITerms] {
                if {![$pin isOutputSignal]} continue
                incr outputs
                set net [$pin getNet]
                if {$net eq "NULL"} continue
                incr loads [$net getBTermCount]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$outputs && !$loads} {
                lappend unloaded $inst
            }
        }
        if {![llength $unloaded]} {
            return $removed
        }
        foreach inst $unloaded {
            lappend removed "[$inst getName] ([[$inst getMaster] getName])"
            set nets {}
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}
