# Setup and hold of scan_en at the scan flops and clock gates, one corner a session
set corner       $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set database     $::env(REPORT_ODB)
set spef         [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set edge         [expr {[info exists ::env(SCAN_EN_EDGE)] && $::env(SCAN_EN_EDGE) ne "" ? $::env(SCAN_EN_EDGE) : "fall"}]
if {$edge ni {fall rise}} { error "scan_en timing: SCAN_EN_EDGE is $edge, expected fall or rise" }
set_thread_count 2
suppress_message STA 1212

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# Timing views of this corner
foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                    SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib
    }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

read_db $database

# Parasitics
if {$spef ne ""} {
    if {![file readable $spef]} { error "scan_en timing: parasitics file $spef not found" }
    read_spef $spef
    set parasitics "read from $spef"

    # A SPEF from another netlist leaves nets unannotated with only warnings,
    # so every driver between scan_en and the SE pins must be annotated.
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "scan_en timing: no annotation count in the report of $spef"
    }
    set cone {scan_en 1}
    foreach pin [get_fanout -from [get_ports scan_en] -flat] {
        if {[get_property $pin direction] eq "output"} { dict set cone [get_full_name $pin] 1 }
    }
    set bare {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {[dict exists $cone $name]} { lappend bare $name }
    }
    if {[llength $bare]} {
        error "scan_en timing: [llength $bare] drivers on the scan_en nets have no parasitics in $spef, first [lrange $bare 0 4]"
    }
    append parasitics ", scan_en nets annotated, $unannotated unannotated drivers elsewhere"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}

# Clock
# Before the clock tree is built the port drives thousands of sinks unbuffered,
# and propagating that gives arrivals of several ns. The clock is then left
# ideal, as in the other reports before the tree.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set clock_tree 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set clock_tree 1 }
}
if {$clock_tree} {
    set_propagated_clock [get_clocks clk]
    set clock_mode "propagated through the clock tree"
} else {
    set clock_mode "ideal, this database has no clock tree yet"
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan_en
# The tester moves scan_en within 1 ns of the falling edge of the shift clock,
# so it is timed against that edge with no case analysis and no other port
# constrained. SCAN_EN_EDGE=rise moves the change to just after the rising
# edge, which must fail hold wherever the clock tree is slower than the
# scan_en buffers.
set scan_en [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_en
if {$edge eq "fall"} {
    set_input_delay -clock clk -clock_fall -max 1000 $scan_en
    set_input_delay -clock clk -clock_fall -min -1000 $scan_en
    set window "4.0 to 6.0 ns after the rising edge"
} else {
    set_input_delay -clock clk -max 1000 $scan_en
    set_input_delay -clock clk -min 0 $scan_en
    set window "0.0 to 1.0 ns after the rising edge"
}

# SE pins in the netlist
set se_pins {}
set masters {}
foreach pin [get_pins -quiet */SE] {
    dict set se_pins [get_full_name $pin] 1
    dict incr masters [[[$pin instance] cell] name]
}
if {![dict size $se_pins]} { error "scan_en timing: no SE pins in $database" }

# Endpoints reached from the port
set reached {}
foreach pin [get_fanout -from $scan_en -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
}

# One worst path per endpoint, in ps
proc worst_paths {min_max limit} {
    set paths {}
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $min_max \
                          -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [$path_end pin]]
        if {[dict exists $paths $endpoint]} continue
        dict set paths $endpoint [lmap value [list [$path_end slack] [$path_end data_arrival_time] \
            [$path_end target_clk_delay] [$path_end margin]] {sta::time_sta_ui $value}]
    }
    return $paths
}

set limit [expr {[dict size $se_pins] + [dict size $reached] + 100}]
set setup [worst_paths max $limit]
set hold [worst_paths min $limit]

# Findings
set failures {}
proc note_names {failures label names} {
    upvar $failures list
    if {[llength $names]} {
        lappend list "[llength $names] $label, first [lrange [lsort $names] 0 4]"
    }
}

set unreached {}
foreach pin [dict keys $se_pins] {
    if {![dict exists $reached $pin]} { lappend unreached $pin }
}
set others {}
foreach pin [dict keys $reached] {
    if {![dict exists $se_pins $pin]} { lappend others $pin }
}
set setup_missing {}
set hold_missing {}
foreach pin [dict keys $reached] {
    if {![dict exists $setup $pin]} { lappend setup_missing $pin }
    if {![dict exists $hold $pin]} { lappend hold_missing $pin }
}
note_names failures "SE pins not reached from scan_en" $unreached
note_names failures "endpoints without a setup check from scan_en" $setup_missing
note_names failures "endpoints without a hold check from scan_en" $hold_missing

set timed {}
foreach pin [concat [dict keys $setup] [dict keys $hold]] { dict set timed $pin 1 }
if {[dict size $timed] != [dict size $se_pins]} {
    lappend failures "[dict size $timed] endpoints timed from scan_en, [dict size $se_pins] SE pins in the netlist"
}
if {[llength $others]} {
    lappend failures "scan_en also reaches [llength $others] pins other than SE, first [lrange [lsort $others] 0 4]"
}

proc sorted {paths} {
    set rows {}
    dict for {pin values} $paths { lappend rows [concat [list $pin] $values] }
    return [lsort -real -index 1 $rows]
}
set setup_rows [sorted $setup]
set hold_rows [sorted $hold]
if {![llength $setup_rows] || ![llength $hold_rows]} {
    lappend failures "no path from scan_en was timed"
}
foreach {label rows} [list setup $setup_rows hold $hold_rows] {
    set negative 0
    foreach row $rows {
        if {[lindex $row 1] < 0} { incr negative }
    }
    if {$negative} { lappend failures "$negative endpoints fail $label" }
}

# Clock arrival at the timed endpoints
set latencies [lmap row $hold_rows {lindex $row 3}]
if {[llength $latencies]} {
    set latency_range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
} else {
    set latency_range "none"
}

# Report
puts ""
puts "scan_en timing at $corner, [file tail $database]"
puts "parasitics: $parasitics"
puts "scan_en changes $window (SCAN_EN_EDGE=$edge)"
puts "clock: $clock_mode, arrival at the endpoints $latency_range"
puts ""
puts [format "%-32s %8s" "SE pins in the netlist" [dict size $se_pins]]
dict for {master count} $masters {
    puts [format "  %-30s %8s" $master $count]
}
puts [format "%-32s %8s" "endpoints reached from scan_en" [dict size $reached]]
puts [format "%-32s %8s" "endpoints timed for setup" [dict size $setup]]
puts [format "%-32s %8s" "endpoints timed for hold" [dict size $hold]]
foreach {label rows} [list setup $setup_rows hold $hold_rows] {
    if {![llength $rows]} continue
    puts ""
    puts [format "Worst %s (ps)" $label]
    puts [format "  %9s %9s %9s %9s  %s" slack arrival clock check endpoint]
    foreach row [lrange $rows 0 4] {
        lassign $row pin slack arrival latency margin
        puts [format "  %9.1f %9.1f %9.1f %9.1f  %s" $slack $arrival $latency $margin $pin]
    }
}
puts ""
if {[llength $hold_rows]} {
    report_checks -from $scan_en -to [sta::find_pin [lindex $hold_rows 0 0]] -path_delay min \
        -fields {slew cap fanout} -digits 1
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    error "scan_en timing failed at $corner"
}
puts [format "PASS: %d endpoints, worst setup %.1f ps, worst hold %.1f ps" \
    [dict size $timed] [lindex $setup_rows 0 1] [lindex $hold_rows 0 1]]
