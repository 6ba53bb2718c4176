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
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_checked_sdc $::env(ECO2_TIMING_SDC)


# Nets that the change touched
# The list holds every net whose wiring differs between the derivative and
# the routed ECO database, neighbours moved by the router included. A net
# that the database lacks (a new net, timed before the change) is skipped.
set touched {}
set channel [open $::env(ECO2_TOUCHED_NETS)]
foreach line [split [read $channel] \n] {
    set name [lindex $line 0]
    if {$name eq "" || [string match #* $name]} continue
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {[llength $net]} { lappend touched $net }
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

set report [open $report_dir/eco2_timing_${label}_${mode}_$corner.rpt w]
set paths [open $report_dir/eco2_timing_paths_${label}_${mode}_$corner.rpt w]
close $paths
set failed 0
foreach {delay check} {max setup min hold} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12}]
    set through_worst {}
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
        if {![llength $found]} {
            lappend lines [format "  %-40s untimed (constant)" [get_full_name $net]]
            continue
        }
        lassign $found slack start end
        if {$through_worst eq "" || $slack < $through_worst} { set through_worst $slack }
        lappend lines [format "  %-40s %8.1f ps  %s -> %s" [get_full_name $net] $slack $start $end]
    }
    set through_text [expr {$through_worst eq "" ? "none" : [format %.1f $through_worst]}]
    set summary [format "%s %s %s at %s: worst %.1f ps, worst through %d touched nets %s ps" \
        $label $mode $check $corner $worst [llength $touched] $through_text]
    puts "eco2 timing: $summary"
    puts $report $summary
    puts $report [join $lines \n]
    # The change fails on a negative slack through a touched net, or on a
    # worst slack below the derivative's at the same corner and mode.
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
