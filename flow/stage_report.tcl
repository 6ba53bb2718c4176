# Worst setup path of each hit pipeline stage, and their spread
source [file join [file dirname [info script]] common.tcl]

set database $::env(STAGE_ODB)
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set limit_ps 180.0

load_checkpoint $database
read_checked_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# After the clock tree the real arrivals count
set db_clock_buffers [llength [get_cells -quiet -filter "ref_name =~ BUF*" {clkbuf* *clkbuf*}]]
if {$db_clock_buffers} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

# Stages and their capture registers
# Only the multiply, reduction and normalization stages are listed. Transport
# registers and the memory read registers carry no logic.
set stages {
    "embedding products"          {^u_embed\.product}
    "embedding sums"              {^u_embed\.row_sum}
    "embedding rounding"          {^u_embed\.embedding_(low|high)}
    "key products"                {^u_key\.product\\?\[}
    "key partial sums"            {^u_key\.(low|high)_sum}
    "key totals"                  {^u_key\.total\\?\[}
    "key rounding"                {^u_key\.key_(low|high)}
    "score products"              {^u_score\.([a-z_]+\.)?product}
    "score accumulation"          {^u_score\.([a-z_]+\.)?sum\\?\[}
    "score rounding"              {^u_score\.stage18_scores}
    "group maxima"                {^u_normalizer\.group_(max|slot)}
    "maximum and winner"          {^u_normalizer\.(maximum|winner)}
    "table weights"               {^u_normalizer\.weight}
    "total, confidence, threshold" {^u_normalizer\.(slot22|confidence22|under22)}
}

set all_registers [all_registers -cells]
set rows {}
foreach {label pattern} $stages {
    set registers {}
    foreach cell $all_registers {
        set name [get_full_name $cell]
        if {[regexp $pattern $name] && ![string match *_clone* $name]} { lappend registers $cell }
    }
    if {![llength $registers]} {
        error "stage report: no register matches $pattern ($label)"
    }
    set endpoints [get_pins -quiet -of_objects $registers -filter "direction == input && is_register_clock == 0"]
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -to $endpoints -group_path_count 1 -sort_by_slack] {
        set worst $path_end
    }
    if {$worst eq ""} {
        error "stage report: no timed path ends in $label"
    }
    set pins [[$worst path] pins]
    lappend rows [list $label [llength $registers] [sta::time_sta_ui [$worst slack]] \
        [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}

# Spread against the slowest stage
set slowest [lindex [lsort -real -index 2 $rows] 0 2]
set failed 0
set report [open $report_dir/stage_balance.rpt w]
puts $report "Hit pipeline stages at SS, functional constraints, $parasitics parasitics"
puts $report "Database $database"
puts $report "Each stage's worst setup slack; a stage passes when it lies within $limit_ps ps of the slowest.\n"
puts $report [format "%-28s %9s %10s %10s  %s" stage registers "slack ps" "to slowest" "worst path end"]
foreach row $rows {
    lassign $row label count slack start end
    set gap [expr {$slack - $slowest}]
    set verdict [expr {$gap <= $limit_ps ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts $report [format "%-28s %9d %10.1f %10.1f  %s %s" $label $count $slack $gap $end $verdict]
}
puts $report "\n$failed of [llength $rows] stages more than $limit_ps ps faster than the slowest"
close $report
puts [read [set channel [open $report_dir/stage_balance.rpt]]]
close $channel
if {$failed} {
    error "stage report: $failed stages outside the $limit_ps ps band"
}
