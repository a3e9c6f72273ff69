# Reads a stage's database with the slow (SS) and fast (FF) Liberty of every
# Vt that it has LEF masters for. The fakeram macros have a typical view only,
# which serves both corners and is derated in the SDC.
proc load_corners {odb {corners {slow SS fast FF}}} {
    read_db $odb
    define_corners {*}[dict keys $corners]
    set lib_dir $::platform_dir/lib/NLDM
    dict for {corner tag} $corners {
        foreach {vt suffix} {LVT L RVT R SLVT SL} {
            if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
            foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
                lassign [split $group _] name date
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_$date.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
        read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    }
}

# Worst slack, total negative slack and failing endpoints of one check at one
# corner, in ps.
proc slack_summary {check corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack] * 1e12}]
        incr failing
    }
    return [list $worst $total $failing]
}

proc report_corners {label} {
    foreach {check corner} {max slow min fast min slow} {
        lassign [slack_summary $check $corner] worst total failing
        puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
            $label [expr {$check eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
    }
}

# Hold repair with the kit's hold buffers. HB1xp67 to HB4xp67 are barred with
# the other *xp* cells for synthesis and setup repair, and are freed for hold
# repair only: HB4xp67 gives about 30 ps at FF in 0.10 um2 where BUFx2 gives
# 11 ps in 0.07 um2. With BUFx2 alone, hold repair after the tree added 7,938
# buffers (cts_3), most of them in the band west of the weight SRAMs and on
# their pin faces.
proc repair_hold {} {
    set hold_buffers {}
    foreach name {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
        # One Liberty cell for each corner that the session has loaded
        set cells [get_lib_cells */$name]
        if {[llength $cells] == 0} {
            error "hold buffer $name not found"
        }
        lappend hold_buffers {*}$cells
    }
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin 10
    set_dont_use $hold_buffers
}
