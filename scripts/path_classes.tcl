# worst setup paths by class, sourced by scripts/stage_timing.tcl with STAGE_CLASSES=file
# A path's class is the unit of its startpoint and of its endpoint: a port, the pin stage, or the
# top-level instance (basis convolvers counted as one).
proc path_unit {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        regsub {\[[0-9]+\]$} $name {} name
        return "port $name"
    }
    set name [get_full_name $pin]
    if {[string match u_frame_control.pin_* $name]} {
        return "pin stage"
    }
    regsub {/[^/]*$} $name {} unit
    regsub {\..*$} $unit {} unit
    regsub -all {\[[0-9]+\]} $unit {[]} unit
    regsub {(\[\])?_reg$} $unit {} unit
    return $unit
}

set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "no setup path found"
}
set classes [dict create]
set lines {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class "[path_unit $start] to [path_unit $end]"
    if {![dict exists $classes $class]} {
        dict set classes $class [list $slack [get_full_name $start] [get_full_name $end] 0]
    }
    set record [dict get $classes $class]
    dict set classes $class [lreplace $record 3 3 [expr {[lindex $record 3] + 1}]]
    if {[llength $lines] < 10} {
        lappend lines [format "%8.3f  %-40s %s -> %s" $slack $class [get_full_name $start] [get_full_name $end]]
    }
}

set channel [open $::env(STAGE_CLASSES) w]
puts $channel "worst ten endpoints (slack ns, class, startpoint -> endpoint)"
puts $channel [join $lines \n]
puts $channel "\nworst path of each class among the [llength $paths] worst endpoints (slack ns, endpoints, class, path)"
dict for {class record} $classes {
    lassign $record slack start end count
    puts $channel [format "%8.3f  %5d  %-40s %s -> %s" $slack $count $class $start $end]
}
close $channel
