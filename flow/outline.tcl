# outline from the synthesized netlist
# The core holds the netlist's cells and macros at the starting utilization, as OpenROAD counts it,
# and the die is a 1.5:1 rectangle around it. The north and south margins are the routing-only
# channels that the outer macro rows write into, the east and west ones leave room for the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set ratio $::env(DIE_ASPECT_RATIO)
set margin_x 10.0
set margin_y 30.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (ratio * H - 2 margin_x) * (H - 2 margin_y) = core_area, for the die height H
set b [expr {-($ratio * 2 * $margin_y + 2 * $margin_x)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
set die_height [expr {round($die_height * 100) / 100.0}]
set die_width [expr {$die_height * $ratio}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
