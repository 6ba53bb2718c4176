# ECO 1: link-error clear, gates added to the signed-off routed database
source [file join [file dirname [info script]] .. flow common.tcl]

load_checkpoint $::env(ECO1_BASE_ODB)
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set report [open $report_dir/eco1_edit.rpt w]

proc note {text} {
    puts "eco1: $text"
    puts $::report $text
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc master_function {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[regexp {^INV} $name]} { return inverter }
    return other
}

# Register state behind a net
# Follows buffers and inverters back to a flip-flop's QN and returns the
# register's name and whether the net carries the state (1) or its inverse (0).
proc net_source {net} {
    set polarity 1
    for {set step 0} {$step < 8} {incr step} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {$pin eq "QN"} { return [list [$inst getName] [expr {!$polarity}]] }
        switch [master_function $inst] {
            buffer { set net [pin_net $inst A] }
            inverter { set net [pin_net $inst A]; set polarity [expr {!$polarity}] }
            default { return {} }
        }
    }
    return {}
}

# Input pin of the next-state logic that reads the register's own state
# The cone of the D pin is searched through at most four levels of logic. A
# register whose state reaches its D cone on more or fewer than one pin stops
# the ECO, since the edit below would then not follow the RTL change.
proc feedback_pin {register} {
    set flop [find_inst $register]
    set found {}
    set frontier [list [pin_net $flop D]]
    set seen [dict create]
    for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} continue
            set gate [$driver getInst]
            if {[dict exists $seen [$gate getName]]} continue
            dict set seen [$gate getName] 1
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set source [net_source [$iterm getNet]]
                if {[lindex $source 0] eq $register} {
                    lappend found [list $iterm [lindex $source 1]]
                } elseif {![llength $source]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} { error "eco1: $register reads its state on [llength $found] pins of its D cone" }
    return [lindex $found 0]
}

proc add_gate {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        $iterm connect $net
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# True state of a register: the output of an inverter on its QN net
proc state_net {register} {
    set state_n [pin_net [find_inst $register] QN]
    foreach iterm [$state_n getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [master_function $inst] eq "inverter"} { return [pin_net $inst Y] }
    }
    error "eco1: no inverter on the QN net of $register"
}

# Nets the edit joins
# rx_accept enables the stage-1 word gate, so its net is the ENA net of that
# clock gate. The word type and the high target bit are read at the port
# registers' QN pins, and the low target bit behind its inverter.
set accept_net [pin_net [find_inst u_link_rx.u_word_gate.u_icg] ENA]
set type0_reg   {u_link_rx.rx_type\[0\]_reg}
set type1_reg   {u_link_rx.rx_type\[1\]_reg}
set target0_reg {u_link_rx.rx_data\[41\]_reg}
set target1_reg {u_link_rx.rx_data\[42\]_reg}
set type0_n   [pin_net [find_inst $type0_reg] QN]
set type1_n   [pin_net [find_inst $type1_reg] QN]
set target1_n [pin_net [find_inst $target1_reg] QN]
set target0   [state_net $target0_reg]
foreach clone [list u_link_rx.u_word_gate.u_icg_clone1 u_link_rx.u_word_gate.u_icg_clone4] {
    if {[pin_net [find_inst $clone] ENA] ne $accept_net} { error "eco1: $clone has another enable than u_word_gate" }
}
note "rx_accept: net [$accept_net getName]"
note "rx_type\[0\], rx_type\[1\] and rx_data\[42\] at QN: [$type0_n getName] [$type1_n getName] [$target1_n getName]"
note "rx_data\[41\] behind its inverter: [$target0 getName]"

set drop_feedback [feedback_pin u_link_rx.drop_seen_reg]
set cut_feedback  [feedback_pin u_cluster_stream.cut_error_reg]
foreach {label feedback} [list drop_seen $drop_feedback cut_error $cut_feedback] {
    lassign $feedback iterm polarity
    note "$label feedback: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName], [expr {$polarity ? {state} : {inverted state}}]"
}

# State before the edit
set touched_before [dict create]
foreach net [list $accept_net $type0_n $type1_n $target1_n $target0 \
                  [[lindex $drop_feedback 0] getNet] [[lindex $cut_feedback 0] getNet]] {
    dict set touched_before [$net getName] [pin_list $net]
}
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }

# Clear decode
# link_error_clear = rx_accept & rx_type == 2 & rx_data[42:41] == 3. The
# first two gates sit at the port registers, so that their QN nets, one of
# which starts a path of 58 ps at SS, gain only a short stub.
global_route -start_incremental
set added {}
set new_nets {}
set anchors [dict create]
set high_bits [new_net eco1_type_target_high]
set type2_target_high [new_net eco1_type2_target_high]
set clear_n [new_net eco1_link_error_clear_n]
set clear   [new_net eco1_link_error_clear]
add_gate eco1_type_target_high_nor NOR2x1_ASAP7_75t_L [list A $type1_n B $target1_n Y $high_bits]
dict set anchors eco1_type_target_high_nor [list [find_inst $type1_reg] [find_inst $target1_reg]]
add_gate eco1_type2_target_high_and AND2x2_ASAP7_75t_L [list A $high_bits B $type0_n Y $type2_target_high]
dict set anchors eco1_type2_target_high_and [list [find_inst $type0_reg]]
add_gate eco1_link_error_clear_nand NAND3x1_ASAP7_75t_L [list A $accept_net B $type2_target_high C $target0 Y $clear_n]
dict set anchors eco1_link_error_clear_nand [list [[driver_iterm $target0] getInst]]
add_gate eco1_link_error_clear_inv INVx2_ASAP7_75t_L [list A $clear_n Y $clear]
dict set anchors eco1_link_error_clear_inv [list [[lindex $drop_feedback 0] getInst]]

# Kept state of each flag
# The pin that read the state reads the state masked by the clear: the state
# AND NOT clear, or for an inverted state, its inverse OR clear. Each mask
# sits at the gate that it feeds.
foreach {label feedback} [list drop_seen $drop_feedback cut_error $cut_feedback] {
    lassign $feedback iterm polarity
    set state_net [$iterm getNet]
    set kept [new_net eco1_${label}_kept]
    if {$polarity} {
        set gate eco1_${label}_kept_and
        add_gate $gate AND2x2_ASAP7_75t_L [list A $state_net B $clear_n Y $kept]
    } else {
        set gate eco1_${label}_kept_or
        add_gate $gate OR2x2_ASAP7_75t_L [list A $state_net B $clear Y $kept]
    }
    dict set anchors $gate [list [$iterm getInst]]
    $iterm disconnect
    $iterm connect $kept
}

# Start points of the new gates
# Each gate starts at the mean of its anchor cells.
set targets [dict create]
foreach inst $added {
    set cells [dict get $anchors [$inst getName]]
    set x [expr {int([tcl::mathop::+ {*}[lmap cell $cells {lindex [$cell getLocation] 0}]] / [llength $cells])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap cell $cells {lindex [$cell getLocation] 1}]] / [llength $cells])}]
    dict set targets [$inst getName] [list $x $y]
}

# Free sites
# A gate goes to the nearest row position whose sites hold only fillers.
# Those fillers are taken out, and the fill stage closes any gap left beside
# the gate. No other cell moves.
proc free_position {inst x y window} {
    set block $::block
    set width [[$inst getMaster] getWidth]
    set blocked [dict create]
    foreach other [$block getInsts] {
        if {$other eq $inst || [string match FILLER* [[$other getMaster] getName]]} continue
        if {[$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        if {[$box xMax] <= $x - $window || [$box xMin] >= $x + $window ||
            [$box yMax] <= $y - $window || [$box yMin] >= $y + $window} continue
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {$row_y < $y - $window || $row_y > $y + $window} continue
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set first [expr {max(0, ($x - $window - $origin_x) / $site_width)}]
        set last [expr {min([$row getSiteCount] - $width / $site_width, ($x + $window - $origin_x) / $site_width)}]
        for {set site $first} {$site <= $last} {incr site} {
            set left [expr {$origin_x + $site * $site_width}]
            set right [expr {$left + $width}]
            set cost [expr {abs($left - $x) + abs($row_y - $y)}]
            if {[llength $best] && $cost >= [lindex $best 0]} continue
            set free 1
            foreach {bottom intervals} $blocked {
                foreach interval $intervals {
                    lassign $interval xmin xmax ymax
                    if {$bottom < [$box yMax] && $ymax > $row_y && $xmin < $right && $xmax > $left} { set free 0; break }
                }
                if {!$free} break
            }
            if {$free} { set best [list $cost $left $row_y [$row getOrient]] }
        }
    }
    return $best
}

set removed_fillers 0
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    set position [free_position $inst $x $y [expr {15 * [$block getDefUnits]}]]
    if {![llength $position]} { error "eco1: no free sites within 15 um of [$inst getName]" }
    lassign $position cost left bottom orient
    set right [expr {$left + [[$inst getMaster] getWidth]}]
    set top [expr {$bottom + [[$inst getMaster] getHeight]}]
    foreach filler [$block getInsts] {
        if {![string match FILLER* [[$filler getMaster] getName]]} continue
        set box [$filler getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            odb::dbInst_destroy $filler
            incr removed_fillers
        }
    }
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}
note "fillers taken out under the new gates: $removed_fillers"
check_placement -verbose -report_file_name $report_dir/eco1_check_placement.rpt
connect_supplies

foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] px py
    note [format "%-30s %-20s at %8.3f %8.3f um, %5.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
        [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {hypot($px - $x, $py - $y) / 1000.0}]]
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} { incr moved }
}
note "cells of the database moved by legalization: $moved"
if {$moved} { error "eco1: legalization moved $moved cells of the signed-off database" }

# Nets to route
# A net is routed again when its pins changed. Only those nets lose their
# wires, and the rest of the routing stays as it is.
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
set rerouted {}
foreach {name pins} $touched_before {
    set net [$block findNet $name]
    if {[pin_list $net] ne $pins} { lappend rerouted $net }
}
set rerouted [concat $rerouted $new_nets]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "cells added: [llength $added]"
note "nets to route: [llength $rerouted] ([join [lmap net $rerouted {$net getName}] {, }])"
close $report

write_checkpoint $::env(ECO1_EDIT_ODB)
