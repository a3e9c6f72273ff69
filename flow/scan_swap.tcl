source flow/load.tcl

read_db $flow_dir/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP TO SCAN FLOPS
# The flow maps every flop to DFFHQN, none with an asynchronous reset. Each
# becomes the SDFH of the same drive and Vt, with SE on scan_en. SI stays open
# until the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $name"
    }

    # swapMaster needs equal pin lists, so the flop is rebuilt in place.
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"

# Every sequential cell left must be a scan flop or a clock gate.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
        error "[$inst getName] is a $name, which has no place in a scan chain"
    }
}

global_connect
save_stage 2_3_scan_swap
