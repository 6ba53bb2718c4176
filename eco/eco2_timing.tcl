# ECO 2: timing at one corner and mode, on extracted parasitics
# Each corner runs in a session of its own, since with several corners
# loaded the fast corner gets slow clock latencies and hides hold misses.
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(ECO2_TIMING_CORNER)
set mode $::env(ECO2_TIMING_MODE)
set label $::env(ECO2_TIMING_LABEL)
if {$corner ne "SS"} {
    foreach vt {LVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                        SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
            read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib
        }
    }
}
set corner_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_${corner}_* $name] || ![regexp {_(SS|TT|FF)_} $name]} { lappend corner_libs $name }
}
define_scene $corner -mode default -liberty $corner_libs

# The database is only read here: extraction drops the router's patches
# from the loaded wiring, so nothing is written back.
load_checkpoint $::env(ECO2_TIMING_ODB)
set ::clock_tree_built 1

# Parasitics
# extract_parasitics alone leaves the timer without them: every driver then
# sees only its pins' capacitance, which read the derivative 33 ps better on
# setup and 30 ps worse on hold than sign-off. The extracted network is
# written as SPEF and read back, and a given SPEF (ECO2_TIMING_SPEF) is read
# instead where one is named.
set spef_file [expr {[info exists ::env(ECO2_TIMING_SPEF)] ? $::env(ECO2_TIMING_SPEF) : ""}]
if {$spef_file eq ""} {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file $build_dir/eco2_timing_${label}_${mode}_$corner.spef
    write_spef $spef_file
    set parasitics "extracted from the database"
} else {
    set parasitics "read from $spef_file"
}
read_spef $spef_file

# Every net that drives a load must carry parasitics. Only drivers without a
# load (spare outputs, dummy clock loads, unread SRAM outputs) may stay bare.
proc check_annotation {} {
    tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "eco2 timing: cannot read report_parasitic_annotation"
    }
    set bare {}
    set loadless 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet [string map {\\ ""} $name]]
        if {![llength $pin]} { set pin [get_ports -quiet [string map {\\ ""} $name]] }
        if {![llength $pin]} { error "eco2 timing: unannotated driver $name not found" }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
        if {[llength $net] && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { incr loads }
        if {$loads} { lappend bare $name } else { incr loadless }
    }
    if {[llength $bare] || $partial} {
        error "eco2 timing: [llength $bare] drivers with loads and $partial partly without parasitics, first [lrange $bare 0 4]"
    }
    return "$unannotated drivers without parasitics, all $loadless without a load"
}
set annotation [check_annotation]
puts "eco2 timing: parasitics $parasitics; $annotation"

read_checked_sdc $::env(ECO2_TIMING_SDC)
# Clocks are propagated by the constraints once the tree is built. Recovery,
# removal and inferred clock-gating checks are timed, as at sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { error "eco2 timing: clock [get_name $clock] is ideal" }
}


# Nets that the change touched
# The list holds every net whose wiring differs between the derivative and
# the routed ECO database, neighbours moved by the router included. A net
# that the database lacks (a new net, timed before the change) is skipped.
# Each net is marked as one of the change (new, or with other pins) or as a
# neighbour (pins kept, wiring moved by the router).
set touched {}
set role_of [dict create]
set channel [open $::env(ECO2_TOUCHED_NETS)]
foreach line [split [read $channel] \n] {
    set name [lindex $line 0]
    if {$name eq "" || [string match #* $name]} continue
    set role [lindex $line 1]
    if {$role ni {change neighbour}} { error "eco2 timing: net $name has no role in $::env(ECO2_TOUCHED_NETS)" }
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {[llength $net]} {
        lappend touched $net
        dict set role_of [get_full_name $net] $role
    }
}
close $channel

proc before_worst {check} {
    global report_dir mode corner
    set channel [open $report_dir/eco2_timing_before_${mode}_$corner.rpt]
    set text [read $channel]
    close $channel
    if {![regexp "before $mode $check at $corner: worst (\\S+) ps" $text -> value]} {
        error "eco2 timing: no $check figure in the report of the derivative"
    }
    return $value
}

# Slack, start and end of the worst path, read at once, since the next
# search frees the paths of the last one
proc worst_path {args} {
    set path [lindex [find_timing_paths {*}$args -scenes $::corner -sort_by_slack] 0]
    if {![llength $path]} { return {} }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

proc figure {value} {
    if {$value eq ""} { return none }
    return [format %.3f $value]
}

set report [open $report_dir/eco2_timing_${label}_${mode}_$corner.rpt w]
set paths [open $report_dir/eco2_timing_paths_${label}_${mode}_$corner.rpt w]
close $paths
set failed 0
foreach {delay check} {max setup min hold} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12}]
    set through_worst {}
    set role_worst [dict create change {} neighbour {}]
    set role_count [dict create change 0 neighbour 0]
    set lines {}
    foreach net $touched {
        set found [worst_path -through $net -path_delay $delay]
        set clock_pins [get_pins -quiet -of_objects $net -filter "direction == input && name == CLK"]
        if {![llength $found] && [llength $clock_pins]} {
            # A clock net is timed by the paths from and to the registers it clocks
            set registers [get_cells -of_objects $clock_pins]
            set found [worst_path -from $registers -path_delay $delay]
            set other [worst_path -to $registers -path_delay $delay]
            if {![llength $found] || ([llength $other] && [lindex $other 0] < [lindex $found 0])} { set found $other }
        }
        set role [dict get $role_of [get_full_name $net]]
        dict incr role_count $role
        if {![llength $found]} {
            lappend lines [format "  %-40s %-9s untimed (constant)" [get_full_name $net] $role]
            continue
        }
        lassign $found slack start end
        if {$through_worst eq "" || $slack < $through_worst} { set through_worst $slack }
        if {[dict get $role_worst $role] eq "" || $slack < [dict get $role_worst $role]} { dict set role_worst $role $slack }
        lappend lines [format "  %-40s %-9s %9.3f ps  %s -> %s" [get_full_name $net] $role $slack $start $end]
    }
    set summary [format "%s %s %s at %s: worst %.3f ps, worst through %d touched nets %s ps (%d of the change %s ps, %d neighbours %s ps)" \
        $label $mode $check $corner $worst [llength $touched] [figure $through_worst] \
        [dict get $role_count change] [figure [dict get $role_worst change]] \
        [dict get $role_count neighbour] [figure [dict get $role_worst neighbour]]]
    puts "eco2 timing: $summary"
    if {$check eq "setup"} { puts $report "# parasitics $parasitics; $annotation" }
    puts $report $summary
    puts $report [join $lines \n]
    # The change fails on a negative slack through a touched net, or on a
    # negative worst slack below the derivative's at the same corner and mode.
    if {$label eq "after"} {
        set before_worst [before_worst $check]
        if {($through_worst ne "" && $through_worst < 0) || ($worst < 0 && $worst < $before_worst - 0.05)} { incr failed }
    }
    sta::redirect_file_append_begin $report_dir/eco2_timing_paths_${label}_${mode}_$corner.rpt
    if {[llength $touched]} {
        report_checks -through $touched -path_delay $delay -scenes $corner -group_path_count 5 -format end
        report_checks -through $touched -path_delay $delay -scenes $corner
    }
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end
    sta::redirect_file_end
}
close $report

# No repair is scripted: sizing or a buffer would add or resize cells, which
# a metal-only change cannot, so a violation stops the stage instead.
if {$label eq "after" && $failed} { error "eco2 timing: $mode at $corner violated, see $report_dir" }
