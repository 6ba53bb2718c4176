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
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -apply_ndr none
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

# Trunk buffers at their loads
# The tree builder can leave a buffer of the level above the leaves far from
# the leaf buffers it drives: at the tree stage of run r14,
# clkbuf_3_7__f_clk_regs stood at x = 122 um and drove 16 leaf buffers
# between x = 177 and 219 um, 111 ps from its input to theirs at SS, and
# its leaves were the latest branches (343 ps against a median of 288 ps),
# up to which balancing brings every other branch. A buffer that drives only
# leaf buffers, whose farthest load lies over CTS_TRUNK_REACH_UM away (a
# little over the leaf clusters' diameter), moves to the centre of its
# loads. On the placement of run r14 this moved four buffers and took the
# latest branch to 309 ps and the median to 283 ps before balancing (run
# r15a). Moving the levels above as well made the median later (297 ps).
proc drives_registers {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set trunk_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL"} continue
    set loads {}
    set above_leaves 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![drives_registers [$iterm getInst]]} { set above_leaves 0 }
        lappend loads $iterm
    }
    if {!$above_leaves || [llength $loads] < 2} continue
    lappend trunk_buffers [list $inst $loads]
}
set moved 0
foreach entry $trunk_buffers {
    lassign $entry inst loads
    lassign [$inst getLocation] x y
    set reach 0
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        incr sum_x $load_x
        incr sum_y $load_y
    }
    if {$reach <= [dbu $::env(CTS_TRUNK_REACH_UM)]} continue
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] $centre_y
    puts [format "cts: %s moved from %.1f, %.1f to %.1f, %.1f um (%d loads, farthest %.1f um)" [$inst getName] \
        [microns $x] [microns $y] [microns $centre_x] [microns $centre_y] [llength $loads] [microns $reach]]
    incr moved
}
if {$moved} { detailed_placement }
estimate_parasitics -placement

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
    if {[[$iterm getInst] getName] in $::env(CTS_EARLY_SRAMS)} {
        for {set level 0} {$level < 2} {incr level} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL"} break
            set feed [input_net [$driver getInst]]
        }
    }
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

# Branch balancing
# The tree builder balances the clock gates' own tree coarsely, and left
# whole gates up to 75 ps early against the rest. Every branch (a clock gate,
# an ungated leaf buffer or an SRAM's own buffer) is timed at SS, and the
# early ones get a chain of small clock buffers at their input, sized from
# the delay that each buffer added in the pass before.
proc branch_of {iterm} {
    set net [$iterm getNet]
    set leaf [[$net getFirstOutput] getInst]
    while {$net ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set net [input_net $inst]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    }
    return $leaf
}

proc branch_latencies {block} {
    set sums [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *DF* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm clk]
        } else {
            continue
        }
        set arrival [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        set branch [branch_of $iterm]
        lassign [expr {[dict exists $sums $branch] ? [dict get $sums $branch] : {0.0 0}}] sum count
        dict set sums $branch [list [expr {$sum + $arrival}] [incr count]]
    }
    set means [dict create]
    dict for {branch entry} $sums { dict set means $branch [expr {[lindex $entry 0] / [lindex $entry 1]}] }
    return $means
}

proc branch_input {branch} {
    if {[string match ICG* [[$branch getMaster] getName]]} { return [$branch findITerm CLK] }
    return [$branch findITerm A]
}

# The query and weight memories take their inputs with over 250 ps of setup
# slack at SS, but need 50 ps of hold at every corner, which cost about five
# hold buffers a pin in run r07. They are hung two levels above the leaves
# and balanced to CTS_SRAM_EARLY_PS ahead of the latest branch instead,
# which puts them about 65 ps ahead of the register mean at SS. Their reads
# gain the same time.
set branch_targets [dict create]
foreach name $::env(CTS_EARLY_SRAMS) {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} { error "cts: no memory $name" }
    dict set branch_targets [[[$macro findITerm clk] getNet] getFirstOutput] -$::env(CTS_SRAM_EARLY_PS)
}
set early_branches [dict create]
dict for {iterm offset} $branch_targets { dict set early_branches [$iterm getInst] $offset }

set balance_cell $::env(CTS_BALANCE_BUFFER)
set step $::env(CTS_BALANCE_STEP_PS)
set added 0
set means [branch_latencies $block]
set target [tcl::mathfunc::max {*}[dict values $means]]
set latest_branch [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
puts [format "cts: %d branches, latest %.1f ps (%s), earliest %.1f ps" [dict size $means] $target \
    [$latest_branch getName] [tcl::mathfunc::min {*}[dict values $means]]]
for {set pass 1} {$pass <= 3} {incr pass} {
    set inserted [dict create]
    dict for {branch mean} $means {
        set offset [expr {[dict exists $early_branches $branch] ? [dict get $early_branches $branch] : 0}]
        set count [expr {int(floor(($target + $offset - $mean) / $step + 0.25))}]
        if {$count < 1} continue
        set input [branch_input $branch]
        lassign [$input getAvgXY] - x y
        for {set index 0} {$index < $count} {incr index} {
            set pin [sta::find_pin "[$branch getName]/[[$input getMTerm] getName]"]
            insert_buffer -buffer_cell $balance_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
                -buffer_name clkbal_ -net_name clknet_bal_
            incr added
        }
        dict set inserted $branch $count
    }
    detailed_placement
    estimate_parasitics -placement
    set before $means
    set means [branch_latencies $block]
    set gained 0.0
    set buffers 0
    dict for {branch count} $inserted {
        set gained [expr {$gained + [dict get $means $branch] - [dict get $before $branch]}]
        incr buffers $count
    }
    if {$buffers} { set step [expr {$gained / $buffers}] }
    puts [format "cts: balancing pass %d, %d buffers on %d branches, %.1f ps each, earliest %.1f ps, latest %.1f ps" \
        $pass $buffers [dict size $inserted] $step [expr {[tcl::mathfunc::min {*}[dict values $means]]}] \
        [expr {[tcl::mathfunc::max {*}[dict values $means]]}]]
    if {!$buffers || $step <= 0} break
}

# Chain order by branch
# Chain neighbours on different branches of the tree need hold buffers on
# SI, which were half of all hold buffers in run r07. Within each chain, the
# flops of one branch are brought together where the branch first appears
# in the stitched order, so that most neighbours share a leaf. The last flop
# stays last, and a flop with clones keeps its predecessor (below).
proc si_flops {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [output_net $inst]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" &&
                      ![regexp {_clone\d+$} [$inst getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set clones [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone\d+$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend clones [regsub {_clone\d+$} [$inst getName] ""] $inst
    }
}
# Where grouping gives a flop a new predecessor, its SI hangs on the
# predecessor register itself, so the chain runs through the registers that
# the scan report lists. A flop with clones never gets a new predecessor
# (the units below), so a moved SI pin is always a single one, and the
# predecessor has lost its old successor's SI pin: no register gains a sink.
# The SI pins of flops whose predecessor stays are left where the clone stage
# put them. In run r09 every moved SI pin, clones' too, went to the
# predecessor, and 7 registers ended over the fanout limit; in run r14 a
# moved SI pin could go to one of the predecessor's clones, which then stood
# in the chain in the register's place, and the scan trace failed on it.
proc register_clones {inst} {
    global clones
    set name [$inst getName]
    return [expr {[dict exists $clones $name] ? [dict get $clones $name] : {}}]
}

set chains {}
set relinked 0
set neighbours_before 0
set neighbours_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $input
    set order {}
    while {[llength [set next [si_flops $net]]]} {
        if {[llength $next] > 1} { error "cts: [llength $next] chain flops after [[lindex $order end] getName]" }
        lappend order [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    set first_si [[[lindex $order 0] findITerm SI] getNet]
    # Units: a flop with clones stays behind its predecessor, so that its
    # SI pins and its clones' keep the places that the clone stage gave them
    # under the fanout limit. Units are grouped by the branch of their first
    # flop, and the unit that holds the last flop stays last.
    set units {}
    foreach inst $order {
        if {[llength $units] && [llength [register_clones $inst]]} {
            lset units end [concat [lindex $units end] [list $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    set members [dict create]
    foreach unit [lrange $units 0 end-1] { dict lappend members [branch_of [[lindex $unit 0] findITerm CLK]] $unit }
    set regrouped {}
    set emitted [dict create]
    foreach unit [lrange $units 0 end-1] {
        set branch [branch_of [[lindex $unit 0] findITerm CLK]]
        if {[dict exists $emitted $branch]} continue
        dict set emitted $branch 1
        foreach member [dict get $members $branch] { lappend regrouped {*}$member }
    }
    lappend regrouped {*}[lindex $units end]
    if {[llength $regrouped] != [llength $order]} { error "cts: chain $chain regrouped to [llength $regrouped] of [llength $order] flops" }
    set predecessors [dict create]
    set previous ""
    foreach inst $order {
        dict set predecessors [$inst getName] $previous
        set previous $inst
    }
    # Every SI pin that moves is taken off first, so that the copies of each
    # predecessor show the room they will have.
    set moves {}
    set previous ""
    foreach inst $regrouped {
        if {[dict get $predecessors [$inst getName]] ne $previous} {
            if {[llength [register_clones $inst]]} { error "cts: [$inst getName] has clones and a new predecessor" }
            [$inst findITerm SI] disconnect
            lappend moves $inst $previous
        }
        set previous $inst
    }
    foreach {inst previous} $moves {
        set si [$inst findITerm SI]
        if {$previous eq ""} {
            $si connect $first_si
        } else {
            $si connect [[$previous findITerm QN] getNet]
        }
        incr relinked
    }
    foreach list [list $order $regrouped] counter {neighbours_before neighbours_after} {
        set last_branch ""
        foreach inst $list {
            set branch [branch_of [$inst findITerm CLK]]
            if {$branch eq $last_branch} { incr $counter }
            set last_branch $branch
        }
    }
    lappend chains $regrouped
}
write_scan_report $chains $report_dir/scan_chains.rpt "the clock tree stage, grouped by branch"
puts "cts: chain neighbours on one branch, $neighbours_before before and $neighbours_after after grouping, $relinked SI pins moved"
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
# The margin covers the step from estimated to extracted parasitics. On run
# r07 the extracted hold slack at FF came out at most 7.1 ps below the
# estimate for 99% of the endpoints within 25 ps of failing (make
# hold-step), so 8 ps is used and the ECO stage mends the rest on extracted
# parasitics.
protect_reset_port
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

