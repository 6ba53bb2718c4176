# Scan chains stitched by placement, sourced after global placement.
#
# The flops are cut into vertical strips of equal count, one per chain, in the
# order of the scan pins along the south edge. Each chain climbs the west half
# of its strip and comes down the east half, snaking across bands of
# band_height, so that it starts beside scan_in[i] and ends beside scan_out[i].
# SI pins are still looped to their own QN from the scan swap.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height [dbu 4.0]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain may end only on a register of the RTL: no clone and no
# synchronizer stage.
proc plain_register {inst} {
    return [expr {![regexp -nocase {clone|sync} [$inst getName]]}]
}

# Snake through bands of band_height, upward or downward.
proc snake {flops band_height upward} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $band : -$band}] $along [$inst getName] $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

# Scan flops by x
# scan_en may already be buffered by the timing-driven placement, so the
# flops are found by master.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list [lindex [center $inst] 0] [$inst getName] $inst]
}
set flops [lmap entry [lsort -index 0 -integer [lsort -index 1 $flops]] {lindex $entry 2}]
set total [llength $flops]
if {$total < $chain_count} { error "scan: only $total scan flops for $chain_count chains" }

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set half [expr {($size + 1) / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
                      [snake [lrange $strip $half end] $band_height 0]]

    # Move the nearest plain register to the tail if needed
    if {![plain_register [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {[plain_register [lindex $order $index]]} break
        }
        if {$index < 0} { error "scan: chain $chain has no plain register to end on" }
        set tail [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
    }
    lappend chains $order
}

# Port nets
# scan_out is tied low in the RTL, so its tie cell is removed before the
# last QN takes over the port.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc release_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    remove_dead_drivers $net
}

# Buffers and tie cells left driving nothing are removed, back to the tie.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

# Stitching
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %7s %12s  %-40s %-40s" chain length "hops (um)" first last]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    set hops 0
    set last_position [center [lindex $order 0]]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        lassign [center $inst] x y
        set hops [expr {$hops + abs($x - [lindex $last_position 0]) + abs($y - [lindex $last_position 1])}]
        set last_position [list $x $y]
    }
    release_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    lappend lengths [llength $order]
    puts $report [format "%-6d %7d %12.1f  %-40s %-40s" $chain [llength $order] [microns $hops] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report "flops $total, chain length $shortest to $longest"
close $report
if {$longest - $shortest > 1} { error "scan: chains unbalanced, $shortest to $longest" }
puts "scan: $chain_count chains of $shortest to $longest flops"
