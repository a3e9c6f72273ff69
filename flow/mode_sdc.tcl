source flow/load.tcl
source flow/corners.tcl

# The SDC of one mode as the routed block reads it, with each port budget
# tied to the register nearest the mean clock arrival.
set mode $::env(MODE)
load_corners $flow_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints flow/$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/goldsinny_nnc_$mode.sdc
