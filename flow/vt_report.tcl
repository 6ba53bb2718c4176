# SLVT share of the logic cells
read_db $::env(REPORT_ODB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set limit $::env(SLVT_LIMIT)

# Cells by threshold voltage
# Macros, taps and fill are left out of the count.
set counts [dict create LVT 0 SLVT 0 RVT 0]
set areas [dict create LVT 0.0 SLVT 0.0 RVT 0.0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    switch -glob $name {
        *_ASAP7_75t_SL { set vt SLVT }
        *_ASAP7_75t_L  { set vt LVT }
        *_ASAP7_75t_R  { set vt RVT }
        default        { error "vt report: no threshold voltage in $name" }
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double([dict get $counts SLVT]) / $total}]

set report [open $report_dir/vt.rpt w]
puts $report "Threshold voltage mix, [file tail $::env(REPORT_ODB)]\n"
puts $report [format "%-6s %8s %8s %10s" Vt cells share "area um2"]
foreach vt {LVT SLVT RVT} {
    puts $report [format "%-6s %8d %7.1f%% %10.1f" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt]]
}
puts $report [format "%-6s %8d" total $total]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts $report [format "\nSLVT %.1f%% against a limit of %.0f%%: %s" [expr {100 * $share}] [expr {100 * $limit}] $verdict]
close $report
puts [read [set channel [open $report_dir/vt.rpt]]][close $channel]

if {$verdict eq "FAIL"} { error "vt report: SLVT share over the limit" }
