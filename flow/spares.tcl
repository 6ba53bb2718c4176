# Spare cells for metal-only fixes, inserted before global placement
#
# Clusters of spare gates and one spare scan flop are spread over the free
# core, so that every point outside the macro halos lies within
# SPARE_PLAN_REACH_UM (x plus y) of a cluster's centre. The plan starts from
# the lattice that covers the plane at that reach with the fewest points,
# moves the points that fall in a halo to the nearest free point, and then
# adds a point at each free point still beyond the reach, and then drops
# every point whose area the others still reach, in a fixed order, so that
# the count follows from the reach alone.
#
# A cluster is one row segment: a TIELOx1 whose net ties every gate input and
# the flop's D, the gates of SPARE_KINDS with their outputs open, and an
# SDFHx1 clocked from the ungated clock net with its scan enable on scan_en.
# The flop's SI is looped to its own QN, as the scan swap leaves every flop,
# and the scan stitch after global placement puts it on a chain. Every spare
# is placed FIRM on the row and site grid, clear of taps and halos; the gates
# and the tie cell are also do-not-touch, so that no repair sizes or removes
# them. The flop is left free of do-not-touch, since the clock tree builder
# stops on a do-not-touch sink.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set flavor $::env(SPARE_FLAVOR)
set reach [dbu $::env(SPARE_PLAN_REACH_UM)]
set kinds $::env(SPARE_KINDS)
set step [dbu 2.0]

set core [$block getCoreArea]
set halo [dbu $::env(MACRO_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Free sample points of the core, every 2 um
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {![in_keepout $x $y]} { lappend samples [list $x $y] }
    }
}

# Lattice of the planned reach, moved into the core and out of the halos
# A point reaches a square of side 2 * reach turned by 45 degrees, and those
# squares tile the plane when the points are the even cells of a grid of
# pitch reach (i + j even). Points beyond the core move onto its edge, which
# brings them nearer to every point inside.
set columns [expr {int(ceil(double([$core dx]) / $reach))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $reach))}]
set centers {}
for {set j 0} {$j <= $grid_rows} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        if {($i + $j) % 2} continue
        set x [expr {min([$core xMin] + $i * $reach, [$core xMax])}]
        set y [expr {min([$core yMin] + $j * $reach, [$core yMax])}]
        if {[in_keepout $x $y]} {
            set best {}
            foreach sample $samples {
                set distance [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$sample] }
            }
            lassign $best -> x y
        }
        lappend centers [list $x $y]
    }
}

proc worst_reach {samples centers} {
    set worst 0
    foreach sample $samples {
        lassign $sample x y
        set nearest -1
        foreach center $centers {
            set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
            if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} { set worst $nearest }
    }
    return $worst
}
# Free points that the moved lattice leaves beyond the reach, beside the
# macros, each get a point of their own, the farthest first
proc farthest {samples centers} {
    set worst {-1}
    foreach sample $samples {
        lassign $sample x y
        set nearest -1
        foreach center $centers {
            set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
            if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
    return $worst
}
set added 0
while {[lindex [set worst [farthest $samples $centers]] 0] > $reach} {
    lappend centers [lrange $worst 1 2]
    if {[incr added] > 100} { error "spares: no cover of the free core at the reach" }
}
set index 0
while {$index < [llength $centers]} {
    set fewer [lreplace $centers $index $index]
    if {[worst_reach $samples $fewer] <= $reach} {
        set centers $fewer
    } else {
        incr index
    }
}
set worst [worst_reach $samples $centers]

# Row segments clear of taps, halos and other spares
set cells [concat TIELOx1 $kinds SDFHx1]
set masters {}
set span 0
foreach kind $cells {
    set master [$db findMaster ${kind}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} { error "spares: no cell ${kind}_ASAP7_75t_$flavor" }
    lappend masters $master
    incr span [$master getWidth]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc segment_free {x0 y0 x1 y1} {
    foreach box [concat $::keepouts $::occupied] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}
proc find_segment {x y span} {
    set best {}
    foreach entry $::rows {
        lassign $entry row_y row
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set wanted [expr {[$box xMin] + round(($x - $span / 2 - [$box xMin]) / double($site_width)) * $site_width}]
        for {set k 0} {$k < 400} {incr k} {
            set found 0
            foreach sign {1 -1} {
                set start [expr {$wanted + $sign * $k * $site_width}]
                if {$start < [$box xMin] || $start + $span > [$box xMax]} continue
                if {[segment_free $start [$box yMin] [expr {$start + $span}] [$box yMax]]} {
                    set cost [expr {$dy + $k * $site_width}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $start] }
                    set found 1
                    break
                }
            }
            if {$found} break
        }
    }
    if {$best eq ""} { error "spares: no free row segment near [microns $x] [microns $y]" }
    return [lrange $best 1 2]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spares: clk or scan_en has no net" }

set report [open $report_dir/spares.rpt w]
set untouchable {}
set area 0.0
set count 0
set cluster 0
foreach center [lsort -integer -index 0 [lsort -integer -index 1 $centers]] {
    lassign $center x y
    lassign [find_segment $x $y $span] row start
    set row_box [$row getBBox]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    lappend untouchable $tie_net
    set left $start
    set seen {}
    foreach kind $cells master $masters {
        switch $kind {
            TIELOx1 { set role tielo }
            SDFHx1  { set role flop }
            default {
                set role ${kind}_[expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
                dict incr seen $kind
            }
        }
        set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
        switch $role {
            tielo { [$inst findITerm L] connect $tie_net }
            flop {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                set output [odb::dbNet_create $block spare_${cluster}_flop_qn]
                [$inst findITerm QN] connect $output
                [$inst findITerm SI] connect $output
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
            }
        }
        if {$role ne "flop"} { lappend untouchable $inst }
    }
    lappend occupied [list $start [$row_box yMin] $left [$row_box yMax]]
    puts $report [format "cluster %2d  centre %7.2f %7.2f  row segment %7.2f to %7.2f at y %7.2f" $cluster \
        [microns $x] [microns $y] [microns $start] [microns $left] [microns [$row_box yMin]]]
    incr cluster
}
connect_supplies
check_supply_pins
foreach object $untouchable { $object setDoNotTouch 1 }

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [format "spares: %d clusters of %d cells (%s), %d cells, %.1f um2 (%.2f %% of the core), free core within %.1f um of a cluster (plan %.1f um)" \
    $cluster [llength $cells] [join $cells { }] $count $area [expr {100.0 * $area / $core_area}] \
    [microns $worst] $::env(SPARE_PLAN_REACH_UM)]
puts $report $summary
close $report
puts $summary
write_checkpoint $::env(SPARE_ODB)
