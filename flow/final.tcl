source flow/load.tcl
source flow/corners.tcl

load_corners $flow_dir/6_1_fill.odb
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# EXTRACTION
# The platform leaves M8 and M9 without resistance. The values are the
# extraction rules' sheet resistance.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
file delete goldsinny_nnc.totCap

# ROUTED TIMING
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# It is read again after the SDC, whose port loads are otherwise timed
# without it.
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/6_final.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_constraints flow/func.sdc
read_parasitics
report_corners "Routed"
report_port_paths "Routed"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
foreach corner {slow fast} {
    puts [format "Insertion delay at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
refer_port_budgets slow
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $flow_dir/reports/final_setup.rpt
refer_port_budgets fast
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $flow_dir/reports/final_hold.rpt
