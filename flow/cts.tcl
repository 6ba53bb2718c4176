# Clock tree, timing repair at both corners, legal placement
source [file join [file dirname [info script]] common.tcl]

# Fast corner
foreach vt {LVT SLVT} {
    foreach family {AO_%s_FF_nldm_211120 INVBUF_%s_FF_nldm_220122 OA_%s_FF_nldm_211120
                    SIMPLE_%s_FF_nldm_211120 SEQ_%s_FF_nldm_220123} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt].lib
    }
}
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_FF_* $name]} {
        lappend fast_libs $name
    } elseif {[string match *_SS_* $name]} {
        lappend slow_libs $name
    } else {
        lappend slow_libs $name
        lappend fast_libs $name
    }
}
define_scene ss -mode default -liberty $slow_libs
define_scene ff -mode default -liberty $fast_libs

load_checkpoint $::env(PLACE_ODB)
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# Left on the clock net, the SRAMs get a macro tree of their own that is
# clocked well ahead of the registers, which costs hold buffers on every
# SRAM input. They are hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} { error "cts: [$inst getName]/clk is not on the clock net" }
    $iterm disconnect
    lappend sram_clocks $iterm
}

# Clock tree
# repair_timing after the tree can stop with ODB-0445 on nets that carry the
# root's non-default rule, so the tree is built without one.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -balance_levels -apply_ndr none
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $flow_sdc

# SRAM clocks from the leaf level
# Each SRAM gets a buffer of its own beside the clock pin, fed from the net
# that feeds the nearest ungated leaf buffer, so the SRAM sees the registers'
# latency without loading a leaf with 25 fF.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc ungated {inst clock_net} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [input_net $inst]
        if {$net eq $clock_net} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
    }
    return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated $inst $clock_net]} continue
    foreach sink [[output_net $inst] getITerms] {
        if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
            lappend leaf_buffers $inst
            break
        }
    }
}
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set nearest ""
    set best 1e30
    foreach inst $leaf_buffers {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    set feed [input_net $nearest]
    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} { $buffer_iterm connect $feed }
        if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $net }
    }
    $iterm connect $net

    # Placed outside the halo on the pin's side of the macro
    set macro_box [[$iterm getInst] getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/clk from [$nearest getName] via [$buffer getName]"
    incr index
}

# Long leaf nets
# The tree builder can leave a leaf buffer far from its registers, as with
# the link receiver's word registers (105 ps of clock slew at TT under a
# BUFx16f 60 um away). Such a net's registers are split by position into
# two halves: the buffer moves to the centre of one half, and a twin on the
# same input net drives the other, so the branch keeps its depth.
proc sink_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set worst 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(clkbuf|clkinv)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} { set leaf 0 }
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || $worst <= $::env(CTS_LEAF_SLEW_PS) || [llength $sinks] < 2} continue

    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]

    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    lassign [sink_centre $near] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    set twin [odb::dbInst_create $block $master clkbuf_split_$split]
    set twin_net [odb::dbNet_create $block clknet_split_$split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    lassign [sink_centre $far] x y
    $twin setLocation [expr {$x - [$master getWidth] / 2}] $y
    $twin setPlacementStatus PLACED
    puts [format "cts: %s split, %.1f ps of clock slew at SS, %d and %d registers" [$net getName] $worst [llength $near] [llength $far]]
    incr split
}
detailed_placement
estimate_parasitics -placement

# Constraints on the final tree
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree is complete.
read_checked_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew -setup -scenes ss -digits 1
report_clock_latency -scenes ss -digits 1

# Setup repair
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -skip_last_gasp
report_worst_slack -max -digits 1

# Hold repair
# The margin covers the step from estimated to extracted parasitics. Note
# that the SRAM inputs need about 50 ps of hold at every corner.
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Legal placement
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
connect_supplies
check_supply_pins
estimate_parasitics -placement
check_constrained $report_dir/cts_check_setup.rpt
write_checkpoint $::env(CTS_ODB)

# Reports
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
tee -file $report_dir/cts_clock.rpt {report_clock_latency -scenes ss -digits 1}
tee -append -file $report_dir/cts_clock.rpt {report_clock_skew -setup -scenes ss -digits 1}
tee -append -file $report_dir/cts_clock.rpt {report_clock_skew -hold -scenes ff -digits 1}
tee -file $report_dir/cts_setup.rpt {report_checks -path_delay max -scenes ss -group_path_count 5 -format end}
tee -file $report_dir/cts_hold.rpt {report_checks -path_delay min -scenes {ss ff} -group_path_count 5 -format end}
set summary [open $report_dir/cts_summary.rpt w]
foreach {label delay scene} {"setup WNS at SS" max ss "hold WNS at SS" min ss "setup WNS at FF" max ff "hold WNS at FF" min ff} {
    puts $summary [format "%-18s %8.1f ps" $label [expr {[sta::worst_slack_scene [sta::find_scene $scene] $delay] * 1e12}]]
}
puts $summary [format "%-18s %8.1f ps" "setup TNS at SS" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] * 1e12}]]
puts $summary [format "%-18s %8d" "hold buffers" $hold_buffers]
puts $summary [format "%-18s %8d of %d cells (%.1f %%)" "SLVT" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $summary
puts [read [set channel [open $report_dir/cts_summary.rpt]]][close $channel]

