# Usage: CHECK_ODB=placed.odb CHECK_SDC=constraints/func.sdc TECH_CONFIG=build/tech/sky130hd/config.mk \
#        openroad -exit scripts/check_flow.tcl
# Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply. A check that cannot run fails too.
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

if {[catch {
    set config [read [set channel [open $::env(TECH_CONFIG)]]]
    close $channel
    if {![regexp -line {^export SLOW_LIB_FILES = (.*)$} $config -> libraries]} {
        error "no SLOW_LIB_FILES in $::env(TECH_CONFIG)"
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]

    # constraints that match nothing
    # Each pattern of an object query is tried alone, so one dead name among live ones is found too.
    set unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::check_$command
        proc $command {args} [string map [list COMMAND $command] {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            foreach pattern $patterns {
                if {[llength [::check_COMMAND -quiet {*}$options $pattern]] == 0} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
            return [::check_COMMAND -quiet {*}$args]
        }]
    }
    read_sdc $::env(CHECK_SDC)
    foreach query $unmatched {
        fail "[file tail $::env(CHECK_SDC)]: $query matches nothing"
    }

    # unconstrained endpoints and other gaps
    # An asynchronous input has no input delay. It passes if the SDC bounds it with set_max_delay,
    # and so do the endpoints that a timed path from it reaches (scripts/bounded_ports.tcl).
    source [file join [file dirname [info script]] bounded_ports.tcl]
    set bounded [bounded_ports $::env(CHECK_SDC)]
    set bounded_ends [bounded_endpoints $bounded]
    foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set message [lindex $finding 0]
        set objects [lmap object [lrange $finding 1 end] {
            expr {([string match *input*set_input_delay* $message] && $object in $bounded)
                || ([string match *unconstrained*endpoint* $message] && [dict exists $bounded_ends $object]) ? "" : $object}
        }]
        set objects [lsearch -all -inline -not -exact $objects ""]
        if {[llength $objects] > 0} {
            fail "[file tail $::env(CHECK_SDC)]: $message [lrange $objects 0 4]"
        }
    }

    # macros
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    if {[llength $macros] != 10} {
        fail "[llength $macros] macros, not 10"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            fail "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            fail "[$inst getName] is off the 5 nm grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "[$inst getName] overlaps [$other getName]"
            }
        }
    }

    # supplies
    set open_supply 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_supply
                if {$open_supply <= 5} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                }
            }
        }
    }
    if {$open_supply > 5} {
        fail "[expr {$open_supply - 5}] more supply pins are open"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            fail "grid of $net: $message"
        }
    }
} message]} {
    puts "FAIL the check could not run: $message"
    incr failures
}

puts "flow check [file tail $::env(CHECK_SDC)]: $failures findings"
exit [expr {$failures > 0}]
