# Usage: PICTURE_ODB=3_place.odb PICTURE_DEF=build/picture.def openroad -exit scripts/layout_picture.tcl
# Writes the DEF that scripts/layout_picture.py draws. Tap cells are left out of this copy, since
# at one every 14 um they would hide the logic.
read_db $::env(PICTURE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_def $::env(PICTURE_DEF)
