proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Returns the findings, one a register that is missing or beyond the bound, and a summary with the
# worst distance. Distances run between the centres of the port pin and of the register.
proc pin_stage_bound {block} {
    set dbu [$block getDbUnitsPerMicron]
    set bound 50.0

    # fault injection, in memory only
    if {[info exists ::env(CHECK_PIN_STAGE_MOVE)] && $::env(CHECK_PIN_STAGE_MOVE) ne ""} {
        set moved [find_instance $block $::env(CHECK_PIN_STAGE_MOVE)]
        if {$moved eq "NULL"} {
            error "no instance $::env(CHECK_PIN_STAGE_MOVE) to move"
        }
        lassign [$moved getLocation] x y
        $moved setLocation [expr {$x + round(200.0 * $dbu)}] $y
        puts "moved $::env(CHECK_PIN_STAGE_MOVE) 200 um east, in memory"
    }

    set ports {pix_in_valid pix_in_frame_start pix_in_line_start}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend ports "pix_in_data\[$bit\]"
    }

    set findings {}
    set worst 0.0
    set worst_register ""
    foreach port $ports {
        set name u_frame_control.pin_[string range $port 7 end]_reg
        set bterm [$block findBTerm $port]
        set register [find_instance $block $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend findings "port $port is missing or has no pin"
            continue
        }
        if {$register eq "NULL" || ![$register isPlaced]} {
            lappend findings "$name is missing or not placed (port $port)"
            continue
        }

        set pin [$bterm getBBox]
        set box [$register getBBox]
        set dx [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 / $dbu}]
        set dy [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0 / $dbu}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $bound} {
            lappend findings [format "%s is %.1f um from its pin %s, beyond %.0f um" $name $distance $port $bound]
        }
        if {$distance >= $worst} {
            set worst $distance
            set worst_register $name
        }
    }

    set summary [format "%d pin-stage registers within %.0f um of their pins, worst %.1f um (%s)" \
        [llength $ports] $bound $worst $worst_register]
    return [list $findings $summary]
}
