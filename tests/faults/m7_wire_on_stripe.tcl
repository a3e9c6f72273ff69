set source_odb build/flow/6_final.odb
set fault_dir build/faults/m7_wire_on_stripe

read_db $source_odb
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}

# FIRST ROUTED M7 SEGMENT OF A SIGNAL NET
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segment ""
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {$segment eq "" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
                set segment $shape
                break
            }
        }
    }
    if {$segment ne ""} break
}

# WRONG-WAY JOG INTO THE NEAREST STRIPE
# The jog runs from the segment's centre line to the middle of the stripe.
set x [expr {([$segment xMin] + [$segment xMax]) / 2}]
set y [expr {([$segment yMin] + [$segment yMax]) / 2}]
set target ""
foreach stripe $stripes {
    set middle [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2}]
    if {$target eq "" || abs($middle - $x) < abs($target - $x)} {
        set target $middle
    }
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $target $y
$encoder end
puts "net [$net getName]: M7 jog from x $x to $target at y $y (database units)"

file delete -force $fault_dir
file mkdir $fault_dir
write_db $fault_dir/6_final.odb
