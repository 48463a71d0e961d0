# Pins of the clock network, shared by the clock transition check (scripts/clock_slew.tcl) and the
# judgement of the repair on the routed database (flow/eco_check.tcl).
#
# clock_network_pins BLOCK: each pin from the clock ports through buffers, inverters and clock gates
# to every register and macro clock pin, as a sorted list of {port NAME} and {pin INST/PIN} pairs.
# clock_pins_over BLOCK LIMIT: those whose transition (slew_max of the loaded corners) is over LIMIT
# ns, as {NAME SLEW} pairs, the slowest first.
proc clock_network_pins {block} {
    set pins {}
    set queue {}
    set seen [dict create]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $port]]
            lappend queue [$bterm getNet]
            lappend pins [list port [get_full_name $port]]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend pins [list pin $name]
            if {![$iterm isInputSignal]} continue
            set cell [$master getName]
            if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d)_\d+$} $cell]} {
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            } elseif {[regexp {__sdlclkp_\d+$} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return [lsort -unique $pins]
}

proc clock_pin_slew {entry} {
    lassign $entry kind name
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    if {[llength $object] != 1} { error "FLW-0994 no timing object for clock pin $name" }
    return [get_property $object slew_max]
}

proc clock_pins_over {block limit} {
    set over {}
    foreach entry [clock_network_pins $block] {
        set slew [clock_pin_slew $entry]
        if {$slew > $limit} { lappend over [list [lindex $entry 1] $slew] }
    }
    return [lsort -real -decreasing -index 1 $over]
}
