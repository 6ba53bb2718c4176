# ECO 2: a faulty copy of the routed ECO database, for the timing stage
# Gates of the zero detector (ECO2_FAULT_NETS) are moved, by their
# connections only, onto far free spares of their kinds, and each old spare
# takes its new one's tie connections. The changed nets' global routes are
# rebuilt and their wires removed, for the ECO's route stage. The timing
# stage must fail on the routed result.
source [file join [file dirname [info script]] .. flow common.tcl]

load_checkpoint $::env(ECO2_ROUTE_ODB)
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set used {}
set channel [open $::env(ECO2_SPARES_USED)]
foreach line [split [read $channel] \n] { if {[string trim $line] ne ""} { lappend used [string trim $line] } }
close $channel

# The gates to move, named by their output nets, in order. The first goes to
# the free spare of its kind farthest from it, each next one to the free spare
# of its kind farthest from where the one before went, so that a path
# through them in series crosses the die once for each.
global_route -start_incremental
set changed {}
set moves {}
set from_point {}
foreach output $::env(ECO2_FAULT_NETS) {
    set net [$block findNet $output]
    if {$net eq "NULL"} { error "eco2 fault: no net $output" }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver getName] ni $used} { error "eco2 fault: $output is not driven by a used spare" }
    set master [$driver getMaster]
    if {$from_point eq ""} { set from_point [center $driver] }
    lassign $from_point x0 y0
    set far {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || ![string match spare_* [$inst getName]]} continue
        if {[$inst getName] in $used || [[$inst findITerm Y] getNet] ne "NULL"} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {![llength $far] || $distance > [lindex $far 0]} { set far [list $distance $inst] }
    }
    if {![llength $far]} { error "eco2 fault: no free spare [$master getName]" }
    lassign $far distance spare
    lappend used [$spare getName]
    foreach inst [list $driver $spare] { $inst setDoNotTouch 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set from [$driver findITerm $pin]
        set to [$spare findITerm $pin]
        set from_net [$from getNet]
        set to_net [$to getNet]
        foreach other [list $from_net $to_net] {
            if {$other ne "NULL"} {
                $other setDoNotTouch 0
                if {$other ni $changed} { lappend changed $other }
            }
        }
        $from disconnect
        $to disconnect
        if {$from_net ne "NULL"} { $to connect $from_net }
        if {$to_net ne "NULL"} { $from connect $to_net }
    }
    foreach inst [list $driver $spare] { $inst setDoNotTouch 1 }
    lappend moves [format "%s from %s at %s to %s at %s um, %.2f um (x plus y) from %s" $output [$driver getName] \
        [join [lmap v [center $driver] {format %.2f [microns $v]}]] [$spare getName] \
        [join [lmap v [center $spare] {format %.2f [microns $v]}]] [microns $distance] \
        [join [lmap v $from_point {format %.2f [microns $v]}]]]
    set from_point [center $spare]
}
foreach net $changed { if {[string match *_tie_lo [$net getName]]} { $net setDoNotTouch 1 } }
global_route -end_incremental
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach move $moves { puts "eco2 fault: moved $move" }
puts "eco2 fault: nets to route: [join [lmap net $changed {$net getName}] {, }]"
write_checkpoint $::env(ECO2_FAULT_EDIT_ODB)
