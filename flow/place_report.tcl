# Placement reports with the functional constraints at the slow corner
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(PLACE_ODB)
read_checked_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
check_constrained $report_dir/place_func_check_setup.rpt

set block [ord::get_db_block]
set summary [open $report_dir/place_summary.rpt w]

# Timing
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
puts $summary "Setup at SS, func constraints, placement parasitics"
puts $summary "  WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "  TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (before hold repair)"

# Worst paths
# Path pins run from the endpoint back to the launch clock pin or input port.
puts $summary "\nWorst paths"
puts $summary [format "  %-44s %-44s %9s %6s" start end "slack ps" stages]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack -unique_paths_to_endpoint] {
    set pins [[$path_end path] pins]
    set stages 0
    set start [lindex $pins end]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} { set start $pin; break }
        if {[get_property $pin direction] eq "output"} { incr stages }
        if {[get_property $pin is_register_clock]} { set start $pin; break }
    }
    puts $summary [format "  %-44s %-44s %9.1f %6d" [get_full_name $start] [get_full_name [lindex $pins 0]] \
        [sta::time_sta_ui [$path_end slack]] $stages]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set usage {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    regexp {^(.*)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor
    set flavor [dict get {L LVT SL SLVT R RVT} $flavor]
    dict incr usage "$flavor $base"
    dict incr usage "$flavor total"
}
puts $summary "\nUtilization"
puts $summary [format "  core %.1f um2, cells %.1f, taps %.1f, macros %.1f" $core_area $cell_area $tap_area $macro_area]
puts $summary [format "  utilization %.1f %% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

set cells [open $report_dir/place_cells.rpt w]
puts $cells [format "%-6s %-24s %8s" Vt cell count]
foreach key [lsort [dict keys $usage]] {
    puts $cells [format "%-6s %-24s %8d" {*}$key [dict get $usage $key]]
}
close $cells
set logic [expr {[dict exists $usage "LVT total"] ? [dict get $usage "LVT total"] : 0}]
set fast [expr {[dict exists $usage "SLVT total"] ? [dict get $usage "SLVT total"] : 0}]
puts $summary [format "  cells %d: LVT %d, SLVT %d (%.1f %%)" [expr {$logic + $fast}] $logic $fast \
    [expr {100.0 * $fast / max(1, $logic + $fast)}]]

# Regions of the floorplan
# Each region's utilization is cell area over its free area, macros and
# halos taken out.
proc macro_box {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${pattern}(\[./\]|$)" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "report: no macro $pattern"
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set halo [dbu $::env(MACRO_HALO)]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set placed_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend placed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc region_use {box blocked placed_cells} {
    set free [overlap $box $box]
    foreach macro $blocked { set free [expr {$free - [overlap $box $macro]}] }
    set used 0.0
    foreach cell $placed_cells { set used [expr {$used + [overlap $box $cell]}] }
    return [list $free $used]
}

set weight [macro_box $block u_weight_mem]
set query [macro_box $block u_query_mem]
set accum0 [macro_box $block u_accum_mem0]
set accum1 [macro_box $block u_accum_mem1]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set regions [list \
    "embed column (under u_weight_mem)" [list [expr {[lindex $weight 0] - $halo}] [$core yMin] \
        [expr {[lindex $weight 2] + $halo}] [expr {[lindex $weight 1] - $halo}]] \
    "key column (under u_query_mem)" [list [expr {[lindex $query 0] - $halo}] [$core yMin] \
        [expr {[lindex $query 2] + $halo}] [expr {[lindex $query 1] - $halo}]] \
    "accumulator channel" [list [expr {[lindex $accum0 2] + $halo}] [expr {[lindex $accum0 1] - $halo}] \
        [expr {[lindex $accum1 0] - $halo}] [$core yMax]] \
    "band under the accumulators" [list [expr {[lindex $accum0 0] - $halo}] [$core yMin] \
        [expr {[lindex $accum1 2] + $halo}] [expr {[lindex $accum0 1] - $halo}]] \
    "whole core" $core_box]
puts $summary "\nRegions"
puts $summary [format "  %-36s %-34s %10s %8s" region "box (um)" "free um2" "use %"]
foreach {name box} $regions {
    lassign [region_use $box $blocked $placed_cells] free used
    puts $summary [format "  %-36s %-34s %10.1f %8.1f" $name \
        [format "%.1f %.1f %.1f %.1f" {*}[lmap value $box {microns $value}]] [microns [microns $free]] \
        [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

# Density map in 10 um bins, north up
set bin [dbu 10.0]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set used_in {}
foreach cell $placed_cells {
    lassign $cell x0 y0 x1 y1
    set column [expr {($x0 - [$core xMin]) / $bin}]
    set row [expr {($y0 - [$core yMin]) / $bin}]
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {[dict exists $used_in $column,$row]} {
        set area [expr {$area + [dict get $used_in $column,$row]}]
    }
    dict set used_in $column,$row $area
}
puts $summary "\nDensity map (10 um bins, digit = tenths of the free area used, X = blocked)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line "  "
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $column * $bin}]
        set y [expr {[$core yMin] + $row * $bin}]
        set box [list $x $y [expr {min($x + $bin, [$core xMax])}] [expr {min($y + $bin, [$core yMax])}]]
        set free [overlap $box $box]
        foreach macro $blocked { set free [expr {$free - [overlap $box $macro]}] }
        set used [expr {[dict exists $used_in $column,$row] ? [dict get $used_in $column,$row] : 0.0}]
        if {$free < 0.1 * [overlap $box $box]} {
            append line X
        } else {
            append line [expr {min(9, int(10.0 * $used / $free))}]
        }
    }
    puts $summary $line
}
close $summary
puts [read [set channel [open $report_dir/place_summary.rpt]]]
close $channel
