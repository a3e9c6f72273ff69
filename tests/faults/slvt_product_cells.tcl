set source_odb build/flow/6_final.odb
set fault_dir build/faults/slvt_product_cells

read_db $source_odb
set db [ord::get_db]

# PARTIAL PRODUCTS AND ADDERS TO SLVT
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(AND2x2|XNOR2x2|XOR2x2|MAJx2)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} continue
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
}
puts "$swapped cells swapped to SLVT"

file delete -force $fault_dir
file mkdir $fault_dir
write_db $fault_dir/6_final.odb
