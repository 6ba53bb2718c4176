# Sinks of the score array and normalizer registers
source [file join [file dirname [info script]] common.tcl]

set database [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : $::env(FINAL_ODB)}]
set limit $::env(FANOUT_LIMIT)
if {![string is integer -strict $limit]} { error "fanout: FANOUT_LIMIT $limit is not a number" }
set pattern {(^|[./])u_(score|normalizer)[./]}
load_checkpoint $database
set block [ord::get_db_block]

# Buffers and inverters by their Liberty function
set cell_kinds [dict create]
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} { error "fanout: no Liberty cell for $name" }
        dict set cell_kinds $name [expr {[$cell is_buffer] ? "buffer" : ([$cell is_inverter] ? "inverter" : "logic")}]
    }
    return [dict get $cell_kinds $name]
}

# Sinks behind a driver
# Every sink is listed with the parity of the inversions on its way. A buffer
# or inverter on a net with a second driver, or marked do-not-touch, is not
# looked through and counts as a sink.
proc fanout_tree {net} {
    set sinks {}
    set cells {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { incr drivers } else { lappend sinks [list port $port $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "logic" || $drivers != 1 || [$inst isDoNotTouch]} {
                lappend sinks [list pin $iterm $parity]
                continue
            }
            lappend cells $inst
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]
                }
            }
        }
    }
    return [list $sinks $cells]
}

# Count per register
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]] || ![regexp $pattern [$inst getName]]} continue
    set sinks {}
    set cells {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [fanout_tree [$iterm getNet]] found through
        lappend sinks {*}$found
        lappend cells {*}$through
    }
    set inverted [llength [lsearch -all -exact -integer -index 2 $sinks 1]]
    lappend rows [list [$inst getName] [$master getName] [llength $sinks] $inverted [llength $cells]]
}
if {![llength $rows]} { error "fanout: no register of u_score or u_normalizer in $database" }
set rows [lsort -integer -decreasing -index 2 [lsort -index 0 $rows]]
set over {}
foreach row $rows {
    if {[lindex $row 2] > $limit} { lappend over $row }
}

# Report
set report [open $report_dir/fanout.rpt w]
puts $report "Register sinks in u_score and u_normalizer, [file tail $database]"
puts $report "Sinks are counted through buffers and inverters (repeaters). Inverted sinks sit behind an odd number of inverters.\n"
puts $report [format "%-56s %-20s %6s %9s %10s" register master sinks inverted repeaters]
foreach row [lrange $rows 0 [expr {max(19, [llength $over] - 1)}]] {
    puts $report [format "%-56s %-20s %6d %9d %10d" {*}$row]
}
puts $report [format "\nregisters %d, largest %d, over %d sinks %d: %s" [llength $rows] [lindex $rows 0 2] \
    $limit [llength $over] [expr {[llength $over] ? "FAIL" : "PASS"}]]
close $report

# OpenROAD repeats the tail of a long string given to one puts, so the
# report is echoed line by line.
set channel [open $report_dir/fanout.rpt]
foreach line [split [read -nonewline $channel] \n] { puts $line }
close $channel

if {[llength $over]} { error "fanout: [llength $over] registers over $limit sinks, first [lindex $over 0 0]" }
