source flow/load.tcl

read_db $flow_dir/5_3_eco.odb

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires, and the taps stay where the floorplan put them. Each threshold
# voltage in the design needs its own fillers: the placer fills beside a cell
# only with a filler of the same implant (DPL-0050 on the RVT clock gates and
# ECO swaps with LVT fillers alone).
set fillers {}
foreach tag {L R SL} {
    foreach name [list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag] {
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend fillers $name
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 6_1_fill
