# Placed design held to the floorplan and scan targets
set check_odb   $::env(CHECK_ODB)
set start_odb   $::env(FLOORPLAN_START_ODB)
set report_file $::env(REPORT_DIR)/check_floorplan.rpt
file mkdir $::env(REPORT_DIR)

set failures {}
set lines {}
proc verdict {ok text} {
    global failures lines
    lappend lines "[expr {$ok ? {pass} : {FAIL}}]  $text"
    if {!$ok} { lappend failures $text }
}

proc microns_of {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc used_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns_of $block [$master getWidth]] * [microns_of $block [$master getHeight]]}]
    }
    return $area
}

proc core_area {block} {
    set core [$block getCoreArea]
    return [expr {[microns_of $block [$core dx]] * [microns_of $block [$core dy]]}]
}

# Utilization at placement start
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_block [[$start_db getChip] getBlock]
set utilization [expr {100.0 * [used_area $start_block] / [core_area $start_block]}]
lassign $::env(FLOORPLAN_UTILIZATION) low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization at placement start %.1f %% (%g to %g)" $utilization $low $high]

read_db $check_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns_of $block [$core dx]]
set core_height [microns_of $block [$core dy]]

# Outline
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 2.0) <= 0.02}] [format "core %.2f x %.2f um, ratio %.3f (2:1)" $core_width $core_height $ratio]

# Macros along the north edge
set halo $::env(MACRO_HALO)
set plan $::env(MACRO_PLAN)
set boxes {}
set grid [$tech getManufacturingGrid]
foreach {name master_name fraction orientation} $plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        verdict 0 "$name: [llength $found] instances of $master_name"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict set boxes $name $box
    set left [expr {[microns_of $block [expr {[$box xMin] - [$core xMin]}]] - $halo}]
    set planned [expr {$fraction * $core_width}]
    set gap_north [microns_of $block [expr {[$core yMax] - [$box yMax]}]]
    verdict [expr {abs($left - $planned) <= 3.0}] \
        [format "%s halo from x %.1f um, planned %.1f" $name $left $planned]
    verdict [expr {$gap_north >= 0 && $gap_north <= 0.5}] \
        [format "%s against the north edge, %.3f um below it" $name $gap_north]
    verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] ($orientation)"
    verdict [expr {[$inst isFixed]}] "$name fixed ([$inst getPlacementStatus])"
    lassign [$inst getOrigin] x y
    verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"

    # Halo as a placement blockage, and no cell inside it
    set wanted [list [expr {max([$box xMin] - round($halo * [$block getDbUnitsPerMicron]), [$core xMin])}] \
                     [expr {max([$box yMin] - round($halo * [$block getDbUnitsPerMicron]), [$core yMin])}] \
                     [expr {min([$box xMax] + round($halo * [$block getDbUnitsPerMicron]), [$core xMax])}] \
                     [expr {min([$box yMax] + round($halo * [$block getDbUnitsPerMicron]), [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $wanted 0] && [$area yMin] <= [lindex $wanted 1] &&
            [$area xMax] >= [lindex $wanted 2] && [$area yMax] >= [lindex $wanted 3]} { set covered 1 }
    }
    verdict $covered "$name has a placement blockage over its $halo um halo"
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMin] < [lindex $wanted 2] && [$cell xMax] > [lindex $wanted 0] &&
            [$cell yMin] < [lindex $wanted 3] && [$cell yMax] > [lindex $wanted 1]} { incr intruders }
    }
    verdict [expr {$intruders == 0}] "$name halo free of cells ($intruders inside)"
}

# Macro overlaps
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set a [dict get $boxes [lindex $names $i]]
        set b [dict get $boxes [lindex $names $j]]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
                         [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        verdict $apart "[lindex $names $i] and [lindex $names $j] apart"
    }
}

# Channels at the accumulators
if {[dict exists $boxes u_accum_mem0] && [dict exists $boxes u_accum_mem1]} {
    set first [dict get $boxes u_accum_mem0]
    set second [dict get $boxes u_accum_mem1]
    set channel [expr {[microns_of $block [expr {[$second xMin] - [$first xMax]}]] - 2 * $halo}]
    set band [expr {[microns_of $block [expr {min([$first yMin], [$second yMin]) - [$core yMin]}]] - $halo}]
    lassign $::env(FLOORPLAN_CHANNEL) low high
    verdict [expr {$channel >= $low && $channel <= $high}] \
        [format "accumulator channel %.1f um between halos (%g to %g)" $channel $low $high]
    lassign $::env(FLOORPLAN_BAND) low high
    verdict [expr {$band >= $low && $band <= $high}] \
        [format "band under the accumulators %.1f um below the halos (%g to %g)" $band $low $high]
}

# Pins
set edges {
    {^hit_}                                west  {M4 M6}
    {^(asg_|clu_)}                         east  {M4 M6}
    {^(clk|rst_n|scan_en|scan_in|scan_out)} south {M5}
}
foreach {pattern edge layers} $edges {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        incr count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set on_edge [dict get [list \
                    west  [expr {[$box xMin] == [$die xMin]}] \
                    east  [expr {[$box xMax] == [$die xMax]}] \
                    south [expr {[$box yMin] == [$die yMin]}]] $edge]
                if {!$on_edge || $layer ni $layers} { lappend wrong "[$bterm getName] ($layer)" }
            }
        }
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins $pattern on the $edge edge on [join $layers {, }][expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"
}

# Data pin order
# Along each edge the data pins keep release 1.1's order, read from the pin
# table: west and east pins by y, south pins by x.
if {$::env(PIN_ORDER_TABLE) ne ""} {
    set table_order {}
    set channel [open $::env(PIN_ORDER_TABLE)]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name edge layer position
        dict lappend table_order $edge [list $position $name]
    }
    close $channel
    set placed_order {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        foreach edge [dict keys $table_order] {
            if {[lsearch -exact -index 1 [dict get $table_order $edge] $name] < 0} continue
            set position [expr {$edge eq "south" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
            dict lappend placed_order $edge [list $position $name]
        }
    }
    dict for {edge entries} $table_order {
        set wanted [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
        set found [expr {[dict exists $placed_order $edge] ?
            [lmap entry [lsort -integer -index 0 [dict get $placed_order $edge]] {lindex $entry 1}] : {}}]
        set first ""
        for {set i 0} {$i < [llength $wanted]} {incr i} {
            if {[lindex $wanted $i] ne [lindex $found $i]} {
                set first ", first difference at position $i: [lindex $found $i] where the table has [lindex $wanted $i]"
                break
            }
        }
        verdict [expr {$first eq "" && [llength $found] == [llength $wanted]}] \
            "[llength $found] of [llength $wanted] $edge data pins in the order of the pin table$first"
    }
}

# Spare cells
# Each cluster holds the planned kinds, fixed, with every input on the
# cluster's tie cell and every gate output open, and each standard cell of
# the design has a cluster within the planned reach. A spare that a
# metal-only ECO used (named in SPARE_USED, one per line) may carry signals
# instead, and the reach of each kind it used counts only from clusters that
# still hold that kind free.
if {[info exists ::env(SPARE_KINDS)] && $::env(SPARE_KINDS) ne ""} {
    set reach [expr {round($::env(SPARE_REACH_UM) * [$block getDbUnitsPerMicron])}]
    set used {}
    if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
        set channel [open $::env(SPARE_USED)]
        foreach line [split [read $channel] \n] {
            if {[string trim $line] ne ""} { dict set used [string trim $line] 1 }
        }
        close $channel
    }
    set clusters {}
    set problems {}
    set used_found 0
    set exhausted {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} continue
        dict lappend clusters $index $inst
        if {![$inst isFixed]} { lappend problems "[$inst getName] not fixed" }
        set is_used [dict exists $used [$inst getName]]
        if {$is_used} {
            incr used_found
            set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
            dict lappend exhausted $kind $index
        }
        set signal_inputs 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$role eq "tielo"} continue
            if {[$iterm isInputSignal]} {
                if {$role eq "flop" && $pin in {CLK SE SI}} continue
                if {$net eq "NULL" || [$net getName] ne "spare_${index}_tie_lo"} {
                    if {$is_used && $net ne "NULL"} { incr signal_inputs; continue }
                    lappend problems "[$inst getName]/$pin not on its tie cell"
                }
            } elseif {$role ne "flop" && $net ne "NULL" && !$is_used} {
                lappend problems "[$inst getName]/$pin drives [$net getName]"
            } elseif {$role ne "flop" && $is_used && $net eq "NULL"} {
                lappend problems "[$inst getName]/$pin is open although the spare is used"
            }
        }
        if {$is_used && !$signal_inputs} { lappend problems "[$inst getName] is used but has no input off its tie cell" }
    }
    if {$used_found != [dict size $used]} {
        lappend problems "[expr {[dict size $used] - $used_found}] used spares not found"
    }
    set centers {}
    set center_index {}
    dict for {index insts} $clusters {
        set kinds [lsort [lmap inst $insts {regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}}]]
        set planned [lsort [concat $::env(SPARE_KINDS) SDFHx1 TIELOx1]]
        if {$kinds ne $planned} { lappend problems "cluster $index holds $kinds" }
        set x0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
        set box [[lindex $insts 0] getBBox]
        lappend centers [list [expr {($x0 + $x1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend center_index $index
    }
    verdict [expr {[dict size $clusters] > 0 && ![llength $problems]}] \
        "[dict size $clusters] spare clusters complete, fixed, tied and open[expr {[dict size $used] ? ", [dict size $used] spares used" : ""}][expr {[llength $problems] ? ", [llength $problems] problems, first [lrange $problems 0 2]" : ""}]"

    # Clusters that hold no free spare of a used kind
    set planned_count [dict create]
    foreach kind $::env(SPARE_KINDS) { dict incr planned_count $kind }
    set empty_of [dict create]
    dict for {kind indices} $exhausted {
        set count [dict create]
        foreach index $indices { dict incr count $index }
        dict for {index taken} $count {
            if {$taken >= [dict get $planned_count $kind]} { dict lappend empty_of $kind $index }
        }
    }

    proc nearest {x y centers center_index skip} {
        set best -1
        set best_index {}
        foreach center $centers index $center_index {
            if {$index in $skip} continue
            set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
            if {$best < 0 || $distance < $best} { set best $distance; set best_index $index }
        }
        return [list $best $best_index]
    }
    set worst 0
    set beyond 0
    set cells 0
    set kind_worst [dict create]
    set kind_beyond [dict create]
    dict for {kind skip} $empty_of {
        dict set kind_worst $kind 0
        dict set kind_beyond $kind 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]] ||
            [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        incr cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [nearest $x $y $centers $center_index {}] far nearest_index
        if {$far > $worst} { set worst $far }
        if {$far > $reach} { incr beyond }
        dict for {kind skip} $empty_of {
            set distance $far
            if {$nearest_index in $skip} { set distance [lindex [nearest $x $y $centers $center_index $skip] 0] }
            if {$distance > [dict get $kind_worst $kind]} { dict set kind_worst $kind $distance }
            if {$distance > $reach} { dict incr kind_beyond $kind }
        }
    }
    verdict [expr {$cells > 0 && $beyond == 0}] \
        [format "%d of %d cells beyond %.0f um of a spare cluster (worst %.1f um, x plus y)" \
             $beyond $cells $::env(SPARE_REACH_UM) [microns_of $block $worst]]

    # Reach of each kind that a cluster no longer holds free
    dict for {kind skip} $empty_of {
        verdict [expr {[dict get $kind_beyond $kind] == 0}] \
            [format "%d of %d cells beyond %.0f um of a cluster with a free %s (worst %.1f um; none left in cluster %s)" \
                 [dict get $kind_beyond $kind] $cells $::env(SPARE_REACH_UM) $kind \
                 [microns_of $block [dict get $kind_worst $kind]] [join [lsort -integer $skip] {, }]]
    }
}

# Routing layers
set top_layer [$tech findLayer M7]
verdict [expr {[$block getMaxRoutingLayer] <= [$top_layer getRoutingLevel] && [$block getMaxRoutingLayer] > 0}] \
    "signal routing up to level [$block getMaxRoutingLayer] (M7 is [$top_layer getRoutingLevel])"

# Scan chains
# Each chain is traced from scan_in[i] through buffers to the SI of the next
# flop. Clones share SI with their register and end no chain.
proc next_flops {net} {
    set found {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" &&
                      ![regexp {clone} [$inst getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

set chain_count $::env(SCAN_CHAINS)
set lengths {}
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { verdict 0 "chain $chain: no port scan_in\[$chain\]"; continue }
    set net [$port getNet]
    set length 0
    set last ""
    set problem ""
    while 1 {
        set next [next_flops $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { set problem "forks after [llength $next] flops"; break }
        set last [lindex $next 0]
        if {[dict exists $visited [$last getName]]} { set problem "loops at [$last getName]"; break }
        dict set visited [$last getName] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$problem eq "" && ![reaches_port $net "scan_out\[$chain\]"]} { set problem "does not end on scan_out\[$chain\]" }
    if {$problem eq "" && $last ne "" && [regexp -nocase {clone|sync} [$last getName]]} {
        set problem "ends on [$last getName]"
    }
    verdict [expr {$problem eq "" && $length > 0}] "chain $chain: $length flops[expr {$problem ne "" ? ", $problem" : ""}]"
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {clone} [$inst getName]]} { incr flops }
}
verdict [expr {[dict size $visited] == $flops}] "[dict size $visited] of $flops scan flops on a chain"
if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] "chain lengths balanced, spread $spread"
}

# Result
set channel [open $report_file w]
puts $channel "Floorplan and scan check of $check_odb"
puts $channel [join $lines \n]
puts $channel "[llength $failures] failures"
close $channel
puts [join $lines \n]
if {[llength $failures]} {
    puts stderr "check_floorplan: [llength $failures] failures, see $report_file"
    exit 1
}
puts "check_floorplan: all checks pass"
