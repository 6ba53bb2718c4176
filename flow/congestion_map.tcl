# Global-route congestion map of a database: the routing guides' wire length
# in each 10 um bin against the bin's track length, per direction
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {10 * $units}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# Usable track length of one bin on each routing layer, after the global
# router's adjustment
set adjustment {}
foreach {layer value} $::env(GRT_LAYER_ADJUSTMENTS) { dict set adjustment $layer $value }
set capacity {H 0.0 V 0.0}
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {![dict exists $adjustment $name]} continue
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    set tracks [expr {double($bin) / [$layer getPitch]}]
    dict set layers $name $direction
    dict set capacity $direction [expr {[dict get $capacity $direction] + $tracks * $bin * (1 - [dict get $adjustment $name])}]
}

# Guide length by bin
foreach direction {H V} {
    for {set i 0} {$i < $columns * $rows} {incr i} { set demand($direction,$i) 0.0 }
}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![dict exists $layers $name]} continue
        set direction [dict get $layers $name]
        set box [$guide getBox]
        incr guides
        set x0 [expr {[$box xMin] - [$core xMin]}]
        set x1 [expr {[$box xMax] - [$core xMin]}]
        set y0 [expr {[$box yMin] - [$core yMin]}]
        set y1 [expr {[$box yMax] - [$core yMin]}]
        # One wire along the guide, at its centre line
        if {$direction eq "H"} {
            set row [expr {min($rows - 1, max(0, (($y0 + $y1) / 2) / $bin))}]
            for {set column [expr {max(0, $x0 / $bin)}]} {$column <= min($columns - 1, $x1 / $bin)} {incr column} {
                set overlap [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
                if {$overlap > 0} { set demand(H,[expr {$row * $columns + $column}]) [expr {$demand(H,[expr {$row * $columns + $column}]) + $overlap}] }
            }
        } else {
            set column [expr {min($columns - 1, max(0, (($x0 + $x1) / 2) / $bin))}]
            for {set row [expr {max(0, $y0 / $bin)}]} {$row <= min($rows - 1, $y1 / $bin)} {incr row} {
                set overlap [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
                if {$overlap > 0} { set demand(V,[expr {$row * $columns + $column}]) [expr {$demand(V,[expr {$row * $columns + $column}]) + $overlap}] }
            }
        }
    }
}
if {$guides == 0} { error "congestion map: no routing guides in $::env(CONGESTION_ODB)" }

set out [open $::env(CONGESTION_REPORT) w]
puts $out "Global-route demand of $::env(CONGESTION_ODB)"
puts $out "10 um bins, north row first; digit = tenths of the usable track length used, H and V layers apart"
foreach direction {H V} {
    set worst 0.0
    puts $out ""
    puts $out "[expr {$direction eq "H" ? "horizontal (M2 M4 M6)" : "vertical (M3 M5 M7)"}]"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set use [expr {$demand($direction,[expr {$row * $columns + $column}]) / [dict get $capacity $direction]}]
            if {$use > $worst} { set worst $use }
            append line [expr {$use >= 1.0 ? "#" : int($use * 10)}]
        }
        puts $out "  $line"
    }
    puts $out [format "  worst bin %.0f %%" [expr {100 * $worst}]]
}
close $out
puts "congestion map: $guides guides, written to $::env(CONGESTION_REPORT)"
