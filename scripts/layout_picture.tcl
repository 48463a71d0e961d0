# Usage: PICTURE_ODB=3_place.odb PICTURE_DEF=build/picture.def [PICTURE_CLOCKS=1] openroad -exit scripts/layout_picture.tcl
# Writes the DEF that scripts/layout_picture.py draws. Tap cells are left out of this copy, since
# at one every 14 um they would hide the logic. With PICTURE_CLOCKS the fillers and the power grid
# are left out too, and only the clock nets keep their wires.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set clocks_only [info exists ::env(PICTURE_CLOCKS)]

# cells on nets kept from repair cannot be deleted (ODB-0372), and this copy is only drawn
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *tapvpwrvgnd* $master]
        || ($clocks_only && [regexp {__(fill|decap|diode)_} $master])} {
        odb::dbInst_destroy $inst
    }
}
if {$clocks_only} {
    set clock_nets 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$clock_nets == 0} {
        error "no clock net found in $::env(PICTURE_ODB)"
    }
    puts "picture: $clock_nets clock nets"
}
write_def $::env(PICTURE_DEF)
