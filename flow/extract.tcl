source flow/load.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the detailed router's patches from the database
# that it reads, so a stage that goes on to write its database has the SPEF
# written here, from EXTRACT_ODB into EXTRACT_SPEF. Without the patches the
# GDS of the first sign-off (run route_4) broke V1.M2.EN.2 14,661 times.
# Liberty sets the command units that set_layer_rc needs.
load_design $::env(EXTRACT_ODB)

# The platform leaves M8 and M9 without resistance. The values are the
# extraction rules' sheet resistance.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
file delete goldsinny_nnc.totCap
