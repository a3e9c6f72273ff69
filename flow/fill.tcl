source flow/load.tcl

read_db $flow_dir/5_3_eco.odb

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires, and the taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

save_stage 6_1_fill
