# ECO 1: timing of the routed ECO database on extracted parasitics
# The libraries come from LIB_DIR, which the make rule points at run-time
# copies whose clock gates pass the clock while held open (shift mode).
source [file join [file dirname [info script]] .. flow common.tcl]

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

# The database is only read here: extraction drops the router's patches
# from the loaded wiring, so nothing is written back.
load_checkpoint $::env(ECO1_TIMING_ODB)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/eco1_routed_$::env(ECO1_TIMING_MODE).spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

set new_pins [get_pins eco1_*/Y]
if {![llength $new_pins]} { error "eco1 timing: no ECO gates in the database" }
set mode $::env(ECO1_TIMING_MODE)
read_checked_sdc $::env(ECO1_TIMING_SDC)
set report [open $report_dir/eco1_timing_$mode.rpt w]
set failed 0
foreach {label scene delay} {"setup at SS" ss max "hold at FF" ff min "hold at SS" ss min} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $delay] * 1e12}]
    set path [lindex [find_timing_paths -through $new_pins -path_delay $delay -scenes $scene -sort_by_slack] 0]
    set through none
    if {[llength $path]} { set through [format %.3f [get_property $path slack]] }
    set line [format "%-6s %-12s worst %9.3f ps, worst through the ECO gates %9s ps" $mode $label $worst $through]
    puts "eco1 timing: $line"
    puts $report $line
    if {$worst < 0 || ($through ne "none" && $through < 0)} { incr failed }
}
sta::redirect_file_begin $report_dir/eco1_timing_paths_$mode.rpt
report_checks -through $new_pins -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -through $new_pins -path_delay min -scenes ff -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss
sta::redirect_file_end
close $report

# No repair is scripted: sizing or a hold buffer would move placed cells or
# add cells beyond the ECO's goals, so a violation stops the stage instead.
if {$failed} { error "eco1 timing: $failed checks violated, see $report_dir/eco1_timing.rpt" }
