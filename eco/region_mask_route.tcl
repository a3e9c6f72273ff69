source flow/load.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/5_1_grt.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# The router starts from the routed design with the new guides of the nets
# that the global route stage routed again, with the settings of the release
# flow. On a routed database it can stop with DRT-1231 on a pin of a net that
# the ECO did not touch but a repair pass tore up (first run of release 1.2,
# in its third pass). Such a net loses its wires too, and the route starts
# again, up to three times. Each such net counts as rerouted.
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK NON-DEFAULT RULES
# Read back from the database, the tree's nets with a non-default rule break
# that rule's spacing, mostly to the supply rails near their pins: the first
# pass of a trial on release 1.1's database gave 796 markers on clock nets
# (768 of them metal spacing) of its 1,057, all over the die and away from
# every net that the ECO changed,
# where the release flow's router had finished clean and sign-off's routing
# and DRC checks had passed. Repairing them tore up untouched nets for hours
# and stopped on DRT-1231. The rules are taken off the nets for the route and
# put back afterwards. No net that the ECO reroutes has one.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "ECO: non-default rule taken off [expr {[llength $ruled_nets] / 2}] nets for the route"
set rerouted_names {}
set handle [open $eco_dir/eco_changes.tsv]
foreach line [split [read -nonewline $handle] "\n"] {
    lassign [split $line \t] kind name
    if {$kind eq "net"} {
        lappend rerouted_names $name
    }
}
close $handle
foreach {net rule} $ruled_nets {
    if {[$net getName] in $rerouted_names} {
        error "net [$net getName] is rerouted by the ECO and has the non-default rule [$rule getName]"
    }
}

set extra_nets {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $eco_dir/reports/5_2_drt.rpt -save_guide_updates -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
        error "detailed route, attempt $attempt: $message"
    }
    foreach {_ name} $pins {
        set split [string last / $name]
        set cell [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$cell eq "NULL"} {
            error "DRT-1231 names $name, whose instance the database does not hold"
        }
        set net [[$cell findITerm [string range $name [expr {$split + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend extra_nets [$net getName]
        puts "ECO: DRT-1231 on $name, wires of [$net getName] destroyed"
    }
}
puts "ECO: detailed route in $attempt attempts, [llength $extra_nets] more nets rerouted"
foreach {net rule} $ruled_nets {
    $net setNonDefaultRule $rule
}
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

report_stage_area
write_db $eco_dir/5_2_drt.odb
