# ECO 2: detailed route of the changed nets over the kept wiring
source [file join [file dirname [info script]] .. flow common.tcl]

load_checkpoint $::env(ECO2_ROUTE_IN_ODB)
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "eco2 route: [llength $unrouted] nets without wires: [join $unrouted {, }]"

# Routing
# The router can stop with DRT-1231 on a pin of a net that the edit did not
# touch, when the kept wiring leaves the pin no access point. The net's wires
# are then removed and the database is written for a new attempt in a fresh
# session, since a retry in the same session starts from the stopped pass.
set drc_report $report_dir/eco2_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1} message]} {
    puts "eco2 route: router stopped: $message"
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} { error "eco2 route: $message" }
    set pin [string map {"\\" ""} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco2 route: no instance for $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "eco2 route: wires removed from [$net getName] for the next attempt"
    write_checkpoint $::env(ECO2_ROUTE_RETRY_ODB)
    exit 3
}

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "*violation type*" $line]} { incr violations }
    }
    close $channel
}
puts "eco2 route: $violations violations"
if {$violations} { error "eco2 route: $violations violations left, see $drc_report" }
connect_supplies
check_supply_pins
write_checkpoint $::env(ECO2_ROUTE_ODB)
write_def $::env(ECO2_ROUTE_DEF)
