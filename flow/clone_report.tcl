# Cloned registers on the routed database: each driver's loads at SS with the sign-off parasitics
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(CLONE_REPORT_ODB)
read_checked_sdc $::env(FUNC_SDC)
read_spef $::env(CLONE_REPORT_SPEF)
set block [ord::get_db_block]

# Loads behind a driver, through buffers and inverters
proc loads {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc worst_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Rows of the placement stage's report, with the signed-off slack added
set source [open $::env(CLONE_REPORT_IN)]
set lines [split [read $source] \n]
close $source
set out [open $::env(CLONE_REPORT_OUT) w]
puts $out "Cloned registers of u_score and u_normalizer, written by flow/clone_report.tcl (make clone-report)"
puts $out "Database $::env(CLONE_REPORT_ODB), parasitics $::env(CLONE_REPORT_SPEF), SS corner, functional constraints"
puts $out "before and after cloning: worst setup slack over each driver's loads at placement, as the clone stage reported it"
puts $out "signed-off: worst setup slack over the same driver's loads on the routed database, through buffers and inverters"
puts $out [format "%4s  %-44s %6s  %-52s %5s %12s %12s %14s %6s" pass register sinks driver sinks \
    "before (ps)" "after (ps)" "signed-off (ps)" loads]
set rows 0
set worst_row ""
foreach line $lines {
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> pass register sinks driver group before after]} continue
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} { error "clone report: $driver is not in the routed database" }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} { error "clone report: $driver drives no net" }
    set pins [loads $output]
    set slack [worst_slack $pins]
    if {$slack eq ""} { error "clone report: no timed load behind $driver" }
    set signed $slack
    if {$worst_row eq "" || $signed < [lindex $worst_row 1]} { set worst_row [list $driver $signed] }
    puts $out [format "%4d  %-44s %6d  %-52s %5d %12s %12s %14.1f %6d" $pass $register $sinks $driver $group \
        $before $after $signed [llength $pins]]
    incr rows
}
if {!$rows} { error "clone report: no rows read from $::env(CLONE_REPORT_IN)" }
puts $out [format "%d drivers, worst signed-off slack %.1f ps at %s" $rows [lindex $worst_row 1] [lindex $worst_row 0]]
close $out
puts "clone report: $rows drivers, worst signed-off slack [format %.1f [lindex $worst_row 1]] ps, see $::env(CLONE_REPORT_OUT)"
