# ECO 2: zero-energy hits leave the accumulator, wired from spare cells
source [file join [file dirname [info script]] .. flow common.tcl]

load_checkpoint $::env(ECO2_BASE_ODB)
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
# The changed nets' global routes stay on ECO2_TOP_LAYER and below, since the
# incremental global route offers the layers above unless their capacity is
# taken away. The detailed router can still leave a guide's layers where the
# lower layers are full, so the layers that the change touches are reported
# after the route and listed in the frozen table.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set top_level [[[ord::get_db_tech] findLayer $::env(ECO2_TOP_LAYER)] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level &&
        [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        set_global_routing_layer_adjustment [$layer getName] 1.0
    }
}
set block [ord::get_db_block]
set report [open $report_dir/eco2_edit.rpt w]

proc note {text} {
    puts "eco2: $text"
    puts $::report $text
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns_text {point} {
    return [format "%.2f %.2f" [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

# Registers of the change
# valid_26 takes the stage-25 valid through one gate and the reset. Its D net
# must have no other load, since the edit moves the register's D pin off it.
set valid_reg [find_inst u_accumulator.valid_26_reg]
set valid_d [pin_net $valid_reg D]
if {[llength [$valid_d getITerms]] != 2} { error "eco2: [$valid_d getName] at valid_26/D has other loads" }
set valid_driver {}
foreach iterm [$valid_d getITerms] {
    if {[$iterm isOutputSignal]} { set valid_driver [$iterm getInst] }
}
note "valid_26: D on [$valid_d getName], driven by [$valid_driver getName] ([[$valid_driver getMaster] getName])"

# energy_25 bits
# Most bits are taken at the registers' QN pins, which carry the inverted
# bit. The QN net of bit 6 has wires on M5, which its new branch would route
# again, so bits 6 and 8 are taken true at the outputs of their inverters,
# whose nets stay on M4 and below, and one NOR2 gives their zero flag.
set true_bits {6 8}
set bits {}
set true_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [find_inst "u_accumulator.energy_25\\\[$bit\\\]_reg"]
    set inverted [pin_net $flop QN]
    if {$bit in $true_bits} {
        set net [$block findNet "u_accumulator.energy_25\\\[$bit\\\]"]
        if {$net eq "NULL"} { error "eco2: no net for energy_25\[$bit\]" }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {![string match INV* [[$driver getMaster] getName]]} { error "eco2: [$net getName] has no inverter" }
        set source [pin_net $driver A]
        while {$source ne $inverted} {
            set buffer [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                error "eco2: [$net getName] is not the inverse of the QN net of energy_25\[$bit\]"
            }
            set source [pin_net $buffer A]
        }
        lappend true_nets $net $flop
    } else {
        lappend bits [list $bit $flop $inverted]
    }
}

# Zero detector
# nonzero = NAND of the fourteen QN nets and NOR of the two true bits. The
# first level takes the QN bits in groups along the register column (NAND3,
# NAND2, and OAI21 with A2 left on the tie cell, which acts as a NAND2). NOR2
# gates make the zero flag of each pair of groups, and two AND2 join them.
# The AOI21 at the register gives valid_25 && nonzero as NOT(zero OR NOT
# valid), with the old D net inverted by a spare inverter.
set first_level {
    any_0 NAND3x1 {A B C}
    any_1 NAND3x1 {A B C}
    any_2 NAND2x1 {A B}
    any_3 NAND2x1 {A B}
    any_4 OAI21x1 {A1 B}
    any_5 OAI21x1 {A1 B}
}
set other_levels {
    none_0     NOR2x1  {A any_0 B any_1}
    none_1     NOR2x1  {A any_2 B any_3}
    none_2     NOR2x1  {A any_4 B any_5}
    zero_low   AND2x2  {A none_0 B none_1}
    zero_high  AND2x2  {A none_2 B none_3}
}
set by_position [lsort -real -index 2 [lmap entry $bits {
    lassign $entry bit flop net
    list $net $flop [lindex [center $flop] 1]
}]]

# Each gate: kind, pins with their signals, and the cells of the database
# that it joins, whose mean position is where its spare is sought
set gates {}
set net_of [dict create]
set anchors [dict create]
set next 0
foreach {name kind pins} $first_level {
    set connections {}
    set joined {}
    foreach pin $pins {
        lassign [lindex $by_position $next] net flop
        incr next
        lappend connections $pin $net
        lappend joined $flop
    }
    lappend gates [list $name $kind $connections]
    dict set anchors $name $joined
}
if {$next != [llength $bits]} { error "eco2: the first level takes $next of [llength $bits] bits" }
lassign $true_nets first first_flop second second_flop
lappend gates [list none_3 NOR2x1 [list A $first B $second]]
dict set anchors none_3 [list $first_flop $second_flop]
foreach {name kind pins} $other_levels {
    lappend gates [list $name $kind $pins]
}
lappend gates [list valid_n INVx1 [list A $valid_d]]
dict set anchors valid_n [list $valid_driver $valid_reg]
lappend gates [list valid_nonzero AOI21x1 [list A1 zero_low A2 zero_high B valid_n]]
dict set anchors valid_nonzero [list $valid_reg]

# Spare choice
# The two gates at valid_26 are chosen first, at the register, and then the
# detector from its registers towards them. A gate's spare is the nearest
# free one of its kind to the mean of the cells that it joins: its registers,
# and the spares already chosen for its inputs and loads.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([A-Za-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
    dict lappend free $kind $inst
}
set order [concat [lrange $gates end-1 end] [lrange $gates 0 end-2]]
set chosen [dict create]
foreach gate $order {
    lassign $gate name kind connections
    set joined [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach {pin signal} $connections {
        if {[dict exists $chosen $signal]} { lappend joined [dict get $chosen $signal] }
    }
    foreach other $gates {
        if {[lsearch -exact [lindex $other 2] $name] >= 0 && [dict exists $chosen [lindex $other 0]]} {
            lappend joined [dict get $chosen [lindex $other 0]]
        }
    }
    set xs [lmap inst $joined {lindex [center $inst] 0}]
    set ys [lmap inst $joined {lindex [center $inst] 1}]
    set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best {}
    foreach spare [dict get $free $kind] {
        lassign [center $spare] x y
        set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $spare] }
    }
    if {![llength $best]} { error "eco2: no free spare $kind for $name" }
    lassign $best distance spare
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
    dict set chosen $name $spare
    dict set anchors $name $joined
    dict set distances $name [list $anchor $distance]
}

# Nets before the edit
set watched [concat [lmap entry $bits {lindex $entry 2}] [lmap {net flop} $true_nets {set net}] [list $valid_d]]
set tie_nets {}
dict for {name spare} $chosen {
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    set tie [$block findNet spare_${cluster}_tie_lo]
    if {$tie eq "NULL"} { error "eco2: no tie net for [$spare getName]" }
    if {$tie ni $tie_nets} { lappend tie_nets $tie }
}
set watched [concat $watched $tie_nets]
set pins_before [dict create]
foreach net $watched { dict set pins_before [$net getName] [pin_list $net] }
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

# Wiring
# The spares and their tie nets are do-not-touch, and OpenROAD refuses to
# disconnect a pin from such a net, so the marks are cleared for the edit
# and set again after it.
global_route -start_incremental
foreach tie $tie_nets { $tie setDoNotTouch 0 }
set new_nets {}
foreach gate $gates {
    lassign $gate name kind connections
    set spare [dict get $chosen $name]
    $spare setDoNotTouch 0
    set output [odb::dbNet_create $block eco2_$name]
    lappend new_nets $output
    dict set net_of $name $output
}
foreach gate $gates {
    lassign $gate name kind connections
    set spare [dict get $chosen $name]
    foreach {pin signal} $connections {
        set net [expr {[dict exists $net_of $signal] ? [dict get $net_of $signal] : $signal}]
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    [$spare findITerm Y] connect [dict get $net_of $name]
}
set valid_pin [$valid_reg findITerm D]
$valid_pin disconnect
$valid_pin connect [dict get $net_of valid_nonzero]
foreach gate $gates { [dict get $chosen [lindex $gate 0]] setDoNotTouch 1 }
foreach tie $tie_nets { $tie setDoNotTouch 1 }

# Spares used
set used [open $report_dir/eco2_spares_used.txt w]
foreach gate $gates {
    lassign $gate name kind connections
    set spare [dict get $chosen $name]
    lassign [dict get $distances $name] anchor distance
    puts $used [$spare getName]
    note [format "%-14s %-8s %-22s at %s um, %5.2f um (x plus y) from the mean of %d joined cells at %s" \
        eco2_$name $kind [$spare getName] [microns_text [center $spare]] [microns $distance] \
        [llength [dict get $anchors $name]] [microns_text $anchor]]
}
close $used

# Nothing may move or change its size
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} { error "eco2: $name is a new cell" }
    lassign [dict get $places $name] location master
    if {$location ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
}
if {$moved || $resized || [dict size $places] != [llength [$block getInsts]]} {
    error "eco2: $moved cells moved, $resized resized, [expr {[llength [$block getInsts]] - [dict size $places]}] added"
}
note "cells added 0, moved 0, resized 0"

# Nets to route
# A net whose pins changed loses its wires and is routed again, the tie nets
# of the used clusters too, since a via left on a pin that now carries a
# signal would short it to the tie cell.
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt
set rerouted {}
foreach net $watched {
    if {[pin_list $net] ne [dict get $pins_before [$net getName]]} { lappend rerouted $net }
}
if {[llength $rerouted] != [llength $watched]} {
    error "eco2: [expr {[llength $watched] - [llength $rerouted]}] watched nets kept their pins"
}
set rerouted [concat $rerouted $new_nets]
set high_guides {}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} { lappend high_guides [$net getName]; break }
    }
}
if {[llength $high_guides]} { error "eco2: guides above $::env(ECO2_TOP_LAYER) on [join $high_guides {, }]" }
note "nets to route: [llength $rerouted] ([llength $watched] with changed pins, [llength $new_nets] new): [join [lmap net $rerouted {$net getName}] {, }]"
close $report

write_checkpoint $::env(ECO2_EDIT_ODB)
