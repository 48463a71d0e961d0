# judgement of the repaired database
# Each class of the repaired database on its own extraction is set beside the database it started
# from. The repair is taken only when no class is worse: no open net and no router violation, no
# more antenna, slew, capacitance, SRAM output capacitance or fanout violations, and setup and hold
# no worse than 10 ps. The clock class must be zero whatever the database before held: no pin of the
# clock network over the specification's clock transition limit at the slow corner, since no later
# stage repairs a clock net. A database that misses it is refused, and the pins are named. A first
# pass that leaves violations goes to a second pass (below).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_classes.tcl
source $::env(PROJECT_DIR)/scripts/open_pins.tcl
set_propagated_clock [all_clocks]

set channel [open $::env(RESULTS_DIR)/5_4_eco_before.txt]
set before [read $channel]
close $channel
set after [eco_classes [ord::get_db_block] 5_4_eco_after [drc_count $::env(REPORTS_DIR)/5_4_eco_drc.rpt]]

set worse {}
dict for {class value} $after {
    # a record written before the clock class existed (run 18's) has no value for it
    if {$class eq "clock_slew" && ![dict exists $before $class]} {
        set old -
    } else {
        set old [dict get $before $class]
    }
    puts [format "eco %-12s %12s %12s" $class $old $value]
    if {$class in {setup_wns hold_wns}} {
        if {$value < 0 && $value < $old - 0.010} { lappend worse $class }
    } elseif {$class in {open_nets drc clock_slew}} {
        if {$value > 0} { lappend worse $class }
    } elseif {$class ne "setup_tns" && $value > $old} {
        lappend worse $class
    }
}
set clock_pins {}
if {[dict get $after clock_slew] > 0} {
    foreach item [clock_pins_over [ord::get_db_block] $::env(CLOCK_TRANSITION_LIMIT)] {
        lassign $item name slew
        lappend clock_pins [format "%s %.3f ns" $name $slew]
    }
    set clock_pins "; clock pins over $::env(CLOCK_TRANSITION_LIMIT) ns: [join $clock_pins {, }]"
}
if {[llength $worse] > 0} {
    utl::error FLW 986 "the repaired database is worse in: $worse$clock_pins"
}
# The repair judges slew and capacitance before it routes nets again, so a net that its detailed
# route lays out longer is first seen here. A first pass that is no worse in any class but leaves
# pins that sign-off counts (slew, capacitance, SRAM output capacitance, fanout or antenna) is not
# taken yet: the Makefile repairs its database once more, and this check judges that second pass
# against the routed database again. The marker lets the Makefile fall back to this first pass if
# the second is refused.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set left {}
foreach class {slew capacitance macro_capacitance fanout antenna} {
    if {[dict get $after $class] > 0} { lappend left "$class [dict get $after $class]" }
}
if {$pass == 1 && [llength $left] > 0} {
    close [open $::env(RESULTS_DIR)/5_4_eco_pass1.left w]
    utl::error FLW 1022 "the repaired database is no worse but leaves [join $left {, }]; a second pass follows"
}
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 987 "repaired database taken"
