# Floorplan: outline, macros, pins, rows and taps
source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $top
restrict_cells
read_checked_sdc $flow_sdc
check_constrained $report_dir/floorplan_check_setup.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# Core size
# Flops are counted at the area of their scan twin, since the scan swap
# comes before placement.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQNx1_* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site NULL
foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# Core outline
# Frozen with the RTL. Without a frozen size the core is sized from
# CORE_UTILIZATION, as a 2:1 rectangle on the row and site grid.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set target_utilization $::env(CORE_UTILIZATION)
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_height [expr {round(sqrt($core_area / 2.0) / $row_height) * $row_height}]
    set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]
}
set margin $::env(CORE_MARGIN)

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set plan [open $report_dir/floorplan.rpt w]
puts $plan [format "cell area (flops as SDFHx1)  %10.1f um2" $cell_area]
puts $plan [format "macro area                   %10.1f um2" $macro_area]
puts $plan [format "core                         %10.3f x %.3f um" $core_width $core_height]
puts $plan [format "planned utilization          %10.1f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros along the north edge in data-flow order
# The fakeram pins are on the west side of the master, so MY turns them east.
set halo $::env(MACRO_HALO)
set macro_plan $::env(MACRO_PLAN)
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_top [microns [$core_box yMax]]
set placed {}

# The macros sit as high as the M4 tracks allow, with their pins on track.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [[lindex [$mterm getMPins] 0] getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
foreach {name master_name fraction orientation} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $name"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set x [expr {$core_left + $fraction * $core_width + $halo}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set pin_y [pin_offset $master]
    set k [expr {([dbu $core_top] - [$master getHeight] + $pin_y - $track_origin) / $track_step}]
    set y [microns [expr {$track_origin + $k * $track_step - $pin_y}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lappend placed $inst
    set box [$inst getBBox]
    puts $plan [format "%-28s %-16s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] $master_name \
        $orientation [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}
check_macros

# Halos
# The blockages keep cells out of the pin and supply access around each SRAM.
foreach inst $placed {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [$core_box xMin])}] \
        [expr {max([$box yMin] - [dbu $halo], [$core_box yMin])}] \
        [expr {min([$box xMax] + [dbu $halo], [$core_box xMax])}] \
        [expr {min([$box yMax] + [dbu $halo], [$core_box yMax])}]]
    $inst setHalo [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo] 0
}

# Pins
# Clock, reset and scan sit on the south edge on M5, with the scan pairs
# spread so that each chain can stay in its own strip.
set die_box [$block getDieArea]
set south_y [microns [$die_box yMin]]
set middle [expr {$core_left + $core_width / 2.0}]
set pin_size {0.024 0.240}
place_pin -pin_name clk -layer M5 -location [list $middle $south_y] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 2.0}] $south_y] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle - 2.0}] $south_y] -pin_size $pin_size -force_to_die_boundary
set chains $::env(SCAN_CHAINS)
for {set i 0} {$i < $chains} {incr i} {
    set x [expr {$core_left + ($i + 0.5) * $core_width / $chains}]
    place_pin -pin_name "scan_in\[$i\]" -layer M5 -location [list [expr {$x - 1.0}] $south_y] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list [expr {$x + 1.0}] $south_y] -pin_size $pin_size -force_to_die_boundary
}
place_data_pins

# Rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo
connect_supplies

# Routing layers
# Signals stay on M7 and below, M8 and M9 carry supply only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

report_design_area
puts $plan [format "taps                         %10d" [llength [lsearch -all -glob \
    [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]]
close $plan
write_checkpoint $::env(FLOORPLAN_ODB)
