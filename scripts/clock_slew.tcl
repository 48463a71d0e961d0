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
set block [ord::get_db_block]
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

set over 0
set worst 0.0
set worst_pin ""
set report [open $::env(SLEW_REPORT) w]
foreach entry [lsort -unique $pins] {
    lassign $entry kind name
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set slew [get_property $object slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        incr over
        puts $report [format "%-70s %.3f ns over %.3f" $name $slew $limit]
    }
}
set count [llength [lsort -unique $pins]]
set summary [format "%d clock pins, worst %.3f ns at %s, %d over %.3f ns" $count $worst $worst_pin $over $limit]
puts $report $summary
close $report
puts $summary
if {$count < 100 || $over > 0} {
    exit 1
}
