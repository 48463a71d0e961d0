# Usage: SOURCES_ODB=6_final.odb openroad -exit scripts/power_sources.tcl
# Prints the [power] sources of the sign-off configuration: a feed point on each met5 strap of VDD
# and VSS, 1 um inside the die at its west and east ends, where the chip's straps join the block's.
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {1 * $dbu}]
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {([$die xMin] + $inset) / double($dbu)}] [expr {([$die xMax] - $inset) / double($dbu)}]] {
                lappend points [format {["met5", %.2f, %.2f]} $x $y]
            }
        }
    }
    if {[llength $points] == 0} {
        puts stderr "power_sources: no met5 strap of $name spans the die"
        exit 1
    }
    puts "sources.$name = \[[join $points {, }]\]"
}
