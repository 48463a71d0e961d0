# Ports that an SDC bounds by set_max_delay from the port alone, with no input delay (the resets,
# and scan_en in shift mode), and the endpoints that a timed path from them reaches. The timer
# lists such endpoints as unconstrained, since no clock launches their data, while it times them
# against the bound; the checks of scripts/check_flow.tcl and scripts/views/port_check.tcl pass
# them for that reason, and only them.
#
# bounded_ports SDC_FILE: the port names, from the SDC's text
# bounded_endpoints PORTS: a dict whose keys are the full names of the reached endpoints
proc bounded_ports {sdc_file} {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set ports {}
    foreach {whole names} [regexp -all -inline {set_max_delay [^\n]*-from \[get_ports \{?([^\]\}]+)\}?\]} $text] {
        lappend ports {*}$names
    }
    return [lsort -unique $ports]
}

proc bounded_endpoints {ports} {
    set ends [dict create]
    if {[llength $ports] == 0} { return $ends }
    foreach path [find_timing_paths -from [get_ports $ports] -group_path_count 1000000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    return $ends
}
