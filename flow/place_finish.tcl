# Placement finish: electrical and setup repair, legal placement
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(CLONE_ODB)
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

proc slvt_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr count }
    }
    return $count
}

# Port buffers
# Every switching port gets a buffer of its own next to its pin, so the port
# sees one known load and the logic behind it one known driver.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Electrical repair
# The slew margin covers the step from estimated to extracted parasitics on
# the scan enable net, whose far pins ended 1 ps over the fast corner's limit
# in the first routed run.
repair_design -slew_margin 15 -cap_margin 10

# Setup repair in LVT
repair_timing -setup -skip_last_gasp
report_worst_slack -max -digits 1

# Setup repair with SLVT
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup
report_worst_slack -max -digits 1

# SLVT share
# Cells beyond the limit go back to LVT, those with the most slack first.
set slvt [slvt_cells]
set allowed [expr {int($limit * [logic_cells])}]
set restored 0
if {[llength $slvt] > $allowed} {
    set ranked {}
    foreach inst $slvt {
        set slack ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        }
        if {$slack eq "" || $slack eq "INF"} { set slack 1e30 }
        lappend ranked [list $slack [$inst getName] $inst]
    }
    set excess [expr {[llength $slvt] - $allowed}]
    foreach entry [lrange [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 2]
        set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$lvt eq "NULL" || ![$inst swapMaster $lvt]} { error "place: no LVT twin for [$inst getName]" }
        incr restored
    }
    estimate_parasitics -placement
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
puts [format "place: SLVT %d of %d cells (limit %d), %d returned to LVT" \
    [llength [slvt_cells]] [logic_cells] $allowed $restored]

# Legal placement
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
connect_supplies
check_supply_pins
check_macros
estimate_parasitics -placement
check_constrained $report_dir/place_check_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

write_checkpoint $::env(PLACE_ODB)
write_def $::env(PLACE_DEF)
