# Session setup and checks for every OpenROAD stage
set top          $::env(TOP)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set build_dir    $::env(BUILD_DIR)
set report_dir   $::env(REPORT_DIR)
set flow_sdc     $::env(FLOW_SDC)
file mkdir $report_dir

set_thread_count $::env(THREADS)
# The kit's SIMPLE libraries give timing groups on output pins, as its own
# flow also silences.
suppress_message STA 1212

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Slow corner only until clock tree synthesis
# The standard cells go first, so the session takes their units (ps, fF)
# before the SRAM views (ns, pF) are read.
foreach vt {LVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120
                    SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt].lib
    }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

# Cells the flow may not add
# Repair may only size scan flops (SDFH). SLVT is opened in the placement
# finish under its own limit.
proc restrict_cells {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */SDFL* */ICG* */DHL* */DLL*}]
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

proc load_checkpoint {odb} {
    read_db $odb
    restrict_cells
}

# Supply connections
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Data pins
# The link comes in on the west edge and the results leave on the east edge,
# on M4 and M6. The south pins are fixed by the floorplan.
# A variant with a pin table (PIN_TABLE) places them at the table's
# positions instead, scaled to its own core, on the same edges and layers and
# in the same order.
proc place_data_pins {} {
    if {$::env(PIN_TABLE) ne ""} {
        place_table_pins $::env(PIN_TABLE)
        return
    }
    set_io_pin_constraint -region left:* -pin_names [get_ports {hit_valid hit_type* hit_data*}]
    set_io_pin_constraint -region right:* -pin_names [get_ports {asg_valid asg_data* clu_valid clu_data*}]
    place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.5
}

proc place_table_pins {table} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set rows {}
    set channel [open $table]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lappend rows $line
    }
    close $channel

    # Each pin goes to the track of its layer nearest its scaled position, or
    # to the first track above the edge's previous pin, so that pins on M4 and
    # M6 that stood close together keep their order.
    set last(west) -1
    set last(east) -1
    foreach row [lsort -real -index 3 $rows] {
        lassign $row name edge layer position width height
        if {[$block findBTerm $name] eq "NULL"} { error "pins: no port $name for the pin table" }
        lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] origin count step
        set wanted [expr {[$core yMin] + $position * [$core dy]}]
        set track [expr {round(($wanted - $origin) / double($step))}]
        if {$origin + $track * $step <= $last($edge)} {
            set track [expr {($last($edge) - $origin) / $step + 1}]
        }
        set y [expr {$origin + $track * $step}]
        set last($edge) $y
        set x [microns [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
        place_pin -pin_name $name -layer $layer -location [list $x [microns $y]] -pin_size [list $width $height] \
            -force_to_die_boundary
    }
    puts "pins: [llength $rows] data pins placed from $table"
}

# Errors on constraints
# OpenSTA only warns when a name in a list matches nothing, so the output of
# read_sdc is captured and any such warning stops the run.
proc read_checked_sdc {file} {
    tee -variable output [list read_sdc $file]
    foreach line [split $output \n] {
        if {[regexp -nocase {not found|no match|matches nothing} $line]} {
            error "constraints: $line"
        }
    }
}

# Reset port net
# rst_n has a single load, the buffer in front of the reset's tree of about
# 150 sinks. Hold repair put its buffers for the earliest hold miss on the
# reset (the port's own register rst_n_q_reg) on that port net, in front of
# every sink: three BUFx2 there took the output registers' reset paths from
# +114.5 ps to -13.5 ps of setup at SS in the ECO stage of run r11a, as in
# run r09. Marked do-not-touch, the port net is passed over, and the repair
# puts its buffers on the net below, in front of the failing loads only.
proc protect_reset_port {} {
    set net [[ord::get_db_block] findNet rst_n]
    if {$net eq "NULL"} { error "flow: no net rst_n" }
    if {[llength [$net getITerms]] != 1} { error "flow: rst_n has [llength [$net getITerms]] loads, not the one buffer" }
    set_dont_touch [get_nets rst_n]
}

proc check_constrained {report} {
    tee -file $report {check_setup -verbose}
    set text [string trim [read [set channel [open $report]]]]
    close $channel
    if {$text ne ""} {
        error "constraints: check_setup is not clean, see $report"
    }
}

proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
}

# Macros inside the core, on the grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    return $macros
}

proc write_checkpoint {odb} {
    write_db $odb
    puts "checkpoint: $odb"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan chain report
# One line a chain, a summary line, then every flop by chain and position,
# which the scan shift check compares with the netlist.
proc write_scan_report {chains path stage} {
    set report [open $path w]
    puts $report [format "%-6s %7s %12s  %-40s %-40s" chain length "hops (um)" first last]
    set lengths {}
    set chain 0
    foreach order $chains {
        set hops 0
        set last_position {}
        foreach inst $order {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[llength $last_position]} {
                set hops [expr {$hops + abs($x - [lindex $last_position 0]) + abs($y - [lindex $last_position 1])}]
            }
            set last_position [list $x $y]
        }
        lappend lengths [llength $order]
        puts $report [format "%-6d %7d %12.1f  %-40s %-40s" $chain [llength $order] [microns $hops] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr chain
    }
    puts $report "flops [tcl::mathop::+ {*}$lengths], chain length [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    puts $report "order written by $stage"
    set chain 0
    foreach order $chains {
        set position 0
        foreach inst $order { puts $report "$chain $position [$inst getName]"; incr position }
        incr chain
    }
    close $report
    return $lengths
}
