source flow/load.tcl

read_db $flow_dir/6_final.odb
set handoff_dir $::env(HANDOFF_DIR)

# ABSTRACT
# The stock abstract covers all of M7. The reserved stripes are cut out of
# its obstruction afterwards, from the final DEF's blockages.
write_abstract_lef -bloat_occupied_layers $flow_dir/goldsinny_nnc_abstract.lef
exec python3 flow/cut_lef_stripes.py $flow_dir/6_final.def $flow_dir/goldsinny_nnc_abstract.lef \
    $handoff_dir/goldsinny_nnc.lef >@ stdout

# NETLIST
write_verilog $handoff_dir/goldsinny_nnc.v
