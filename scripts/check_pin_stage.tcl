# Usage: CHECK_ODB=6_final.odb openroad -exit scripts/check_pin_stage.tcl
if {[catch {
    source [file join [file dirname [info script]] pin_stage_bound.tcl]
    read_db $::env(CHECK_ODB)
    lassign [pin_stage_bound [ord::get_db_block]] findings summary
} message]} {
    set findings [list "the check could not run: $message"]
}

foreach finding $findings {
    puts "FAIL $finding"
}
if {[llength $findings] == 0} {
    puts "ok   $summary"
}
puts "pin-stage check: [llength $findings] findings"
exit [expr {[llength $findings] > 0}]
