source flow/load.tcl
source flow/corners.tcl

# One corner a session. With both loaded, the fast view would carry the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set mode $::env(MODE)
set tags {slow SS fast FF}
load_corners $flow_dir/6_final.odb [list $corner [dict get $tags $corner]]
set handoff_dir $::env(HANDOFF_DIR)

# CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc, so the
# view is written from a copy of the SDC whose driving cell leaves the clock
# ports out.
set sdc [read [open flow/$mode.sdc]]
set count [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $sdc {\1[all_inputs -no_clocks]} sdc]
if {$count != 1} {
    error "flow/$mode.sdc: expected one set_driving_cell on all inputs, found $count"
}
set view_sdc $flow_dir/goldsinny_nnc_views_$mode.sdc
set file [open $view_sdc w]
puts -nonewline $file $sdc
close $file

read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef $flow_dir/6_final.spef

# LIBERTY
# The functional views keep their release names. The shift views carry the
# scan ports' arcs, scan_en's included.
set tag [string tolower [dict get $tags $corner]]
if {$mode ne "func"} {
    set tag ${mode}_$tag
}
write_timing_model -library_name goldsinny_nnc_$tag -cell_name goldsinny_nnc \
    $handoff_dir/goldsinny_nnc_$tag.lib
puts "Liberty view of $mode at [dict get $tags $corner]: $handoff_dir/goldsinny_nnc_$tag.lib"
