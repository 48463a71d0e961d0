# Usage: SLEW_LIBS="..." SLEW_ODB=6_final.odb SLEW_SDC=constraints/func.sdc SLEW_SPEF=ss.spef
#        SLEW_LIMIT=0.5 SLEW_REPORT=out.txt openroad -exit scripts/clock_slew.tcl
# Transition at every pin of the clock network, with extracted parasitics on the routed layout (or
# the set-up's wire RC given as SLEW_RC in place of SLEW_SPEF, before routing): the clock ports,
# each buffer, inverter and clock gate of the trees, and every register and macro clock pin. Exits
# with status 1 when a pin is over SLEW_LIMIT ns or fewer than 100 are found.
foreach library $::env(SLEW_LIBS) {
    read_liberty $library
}
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
if {[info exists ::env(SLEW_SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLEW_SPEF)] 1]
    read_spef $::env(SLEW_SPEF)
} else {
    source $::env(SLEW_RC)
    estimate_parasitics -placement
}
set limit $::env(SLEW_LIMIT)

# clock network from the ports through buffers, inverters and clock gates
source [file join [file dirname [info script]] clock_pins.tcl]
set pins [clock_network_pins [ord::get_db_block]]

set over 0
set worst 0.0
set worst_pin ""
set report [open $::env(SLEW_REPORT) w]
foreach entry $pins {
    set name [lindex $entry 1]
    set slew [clock_pin_slew $entry]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        incr over
        puts $report [format "%-70s %.3f ns over %.3f" $name $slew $limit]
    }
}
set count [llength $pins]
set summary [format "%d clock pins, worst %.3f ns at %s, %d over %.3f ns" $count $worst $worst_pin $over $limit]
puts $report $summary
close $report
puts $summary
if {$count < 100 || $over > 0} {
    exit 1
}
