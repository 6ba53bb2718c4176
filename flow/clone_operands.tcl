# Register cloning in the score array and the normalizer.
#
# Every register of u_score and u_normalizer whose output reaches more than
# CLONE_FANOUT sinks is copied until each copy drives at most that many. The
# sinks are split by position, cutting the longer side of their bounding box
# at the median, and every group but the one nearest the register gets a clone
# placed at its centre. A clone shares D, CLK, SE and SI with its register,
# so it holds the same value in both modes and stays out of the chain.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(GPL_ODB)
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set limit $::env(CLONE_FANOUT)
set pattern {(^|[./])u_(score|normalizer)[./]}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_slack {iterms} {
    set worst ""
    foreach iterm $iterms {
        set slack [get_property [get_pins [pin_name $iterm]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [position $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Recursive bisection by position
proc split_sinks {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set xs [lmap iterm $iterms {lindex [position $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [position $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $iterms {list [lindex [position $iterm] $axis] [pin_name $iterm] $iterm}]
    set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $entry 2}]
    set groups [expr {([llength $iterms] + $limit - 1) / $limit}]
    set cut [expr {(($groups + 1) / 2) * [llength $iterms] / $groups}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_sinks [lrange $sorted $cut end] $limit]]
}

# Buffers behind a register
# Timing-driven placement may have buffered a wide net already. Those
# buffers are taken out here, so the count is of real sinks. remove_buffers
# is not used because it strips every buffer of the design when a name does
# not resolve.
proc bypass_buffers {block net} {
    set again 1
    while {$again} {
        set again 0
        foreach iterm [sinks $net] {
            set buffer [$iterm getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            set output [[$buffer findITerm Y] getNet]
            $buffer setPlacementStatus NONE
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    $load disconnect
                    $load connect $net
                }
                foreach port [$output getBTerms] {
                    $port disconnect
                    $port connect $net
                }
                odb::dbNet_destroy $output
            }
            set again 1
        }
    }
}

# Registers over the limit
proc over_limit {block pattern limit} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [$inst getName]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        bypass_buffers $block $net
        if {[llength [sinks $net]] + [llength [$net getBTerms]] > $limit} { lappend found $inst }
    }
    return $found
}

# Passes
# A clone adds an SI load to its register's chain predecessor, which can push
# a register that was split already over the limit again. A further pass
# splits that one.
set report_rows {}
set clone_count {}
set registers {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates [over_limit $block $pattern $limit]
    puts "clone: pass $pass, [llength $candidates] registers over $limit sinks"
    if {![llength $candidates]} break
    estimate_parasitics -placement

    # Groups and slack before
    set plans {}
    foreach inst $candidates {
        set net [[$inst findITerm QN] getNet]
        set groups [split_sinks [sinks $net] [expr {$limit - [llength [$net getBTerms]]}]]

        # The register keeps its chain successor, else the nearest group.
        # SI pins of the successor's own clones may move to a clone, which
        # holds the same value.
        set kept -1
        set index 0
        foreach group $groups {
            foreach iterm $group {
                if {[[$iterm getMTerm] getName] eq "SI" &&
                    ![regexp {_clone\d+$} [[$iterm getInst] getName]]} { set kept $index }
            }
            incr index
        }
        if {$kept < 0} {
            lassign [inst_center $inst] register_x register_y
            set nearest ""
            set index 0
            foreach group $groups {
                lassign [centroid $group] x y
                set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set kept $index
                }
                incr index
            }
        }
        set slacks [lmap group $groups {worst_slack $group}]
        lappend plans [list $inst $groups $kept $slacks]
    }

    # Cloning
    foreach plan $plans {
        lassign $plan inst groups kept slacks
        set name [$inst getName]
        if {$name ni $registers} { lappend registers $name }
        set index 0
        foreach group $groups slack $slacks {
            if {$index == $kept} {
                lappend report_rows [list $pass $name $name $group $slack]
            } else {
                dict incr clone_count $name
                set suffix "_clone[dict get $clone_count $name]"
                set clone [odb::dbInst_create $block [$inst getMaster] "$name$suffix"]
                foreach pin {D CLK SE SI} {
                    set input [[$inst findITerm $pin] getNet]
                    if {$input ne "NULL"} { [$clone findITerm $pin] connect $input }
                }
                set output [odb::dbNet_create $block "$name${suffix}_qn"]
                [$clone findITerm QN] connect $output
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $output
                }
                set width [[$clone getMaster] getWidth]
                set height [[$clone getMaster] getHeight]
                lassign [centroid $group] x y
                $clone setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
                $clone setPlacementStatus PLACED
                lappend report_rows [list $pass $name [$clone getName] $group $slack]
            }
            incr index
        }
    }
}
connect_supplies
check_supply_pins

# Slack after and the report
estimate_parasitics -placement
set over [over_limit $block $pattern $limit]
set clones [expr {[dict size $clone_count] ? [tcl::mathop::+ {*}[dict values $clone_count]] : 0}]
set report [open $report_dir/clone.rpt w]
puts $report "Registers of u_score and u_normalizer over $limit sinks: [llength $registers], clones: $clones"
puts $report "Slack is the worst setup slack over each driver's loads, before and after cloning."
puts $report [format "%4s  %-44s %-52s %5s %12s %12s" pass register driver loads "before (ps)" "after (ps)"]
foreach row $report_rows {
    lassign $row pass register driver group slack
    set after [worst_slack $group]
    puts $report [format "%4d  %-44s %-52s %5d %12s %12s" $pass $register $driver [llength $group] \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [expr {$after eq "" ? "-" : [format %.1f $after]}]]
}
puts $report "Registers still over $limit sinks: [llength $over]"
close $report
if {[llength $over]} { error "clone: [llength $over] registers still over $limit sinks, first [[lindex $over 0] getName]" }
puts "clone: $clones clones of [llength $registers] registers"
write_checkpoint $::env(CLONE_ODB)
