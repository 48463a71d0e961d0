# write_net_delays FILE: the wire delay of every signal net whose pins span 300 um or more (half
# perimeter of their bounding box), from its driver to its slowest load, at the session's worst
# corner and with whatever parasitics the session holds. One line a net: name, span in um, load
# count and delay in ns.
proc write_net_delays {file {min_span 300.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file w]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver [get_pins $name]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [get_pins $name]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [get_ports [$bterm getName]]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        if {$span < $min_span} continue
        set worst 0.0
        foreach load $loads {
            foreach edge [get_timing_edges -from $driver -to $load] {
                set worst [expr {max($worst, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
            }
        }
        puts $channel [format "%s %.1f %d %.4f" [$net getName] $span [llength $loads] $worst]
    }
    close $channel
}
