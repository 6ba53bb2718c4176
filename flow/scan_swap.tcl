# Scan flops: every DFFHQNx1 becomes an SDFHx1 under scan_en
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(PDN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: port scan_en has no net" }

# SI stays looped to the flop's own QN until the chains are stitched after
# global placement. A common tie net of thousands of pins would pull the
# flops together in the placer.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} [$master getName] -> flavor]} continue
    set scan_master [$db findMaster SDFHx1_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_qn"]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
connect_supplies
check_supply_pins

# Flops left without scan
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DFFL|DFFASR|DHL|DLL)} $name]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    error "scan: [llength $plain] flops or latches have no scan twin, first [lrange $plain 0 4]"
}

set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped to SDFHx1: $swapped"
close $report
puts "scan: $swapped flops swapped"
write_checkpoint $::env(SCAN_ODB)
