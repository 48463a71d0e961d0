# Usage: TIMING_LIBS="..." TIMING_ODB=6_final.odb TIMING_SDC=constraints/shift.sdc TIMING_SPEF=ss.spef
#        TIMING_REPORT=out.txt openroad -exit scripts/scan_en_timing.tcl
# Setup and hold from scan_en to every scan enable pin (SCE of the scan flops and clock gates), with
# extracted parasitics on the routed layout (or the set-up's wire RC given as TIMING_RC in place of
# TIMING_SPEF, before routing), against the tester's window for scan_en: it changes 8 to 10 ns after
# an edge of the shift clocks at the pins (integration manual, Test). The SDC's own bound on scan_en
# (set_max_delay from the port, which sign-off times) is left out and the window is set against each
# clock in its place; each pin is checked against its own clock only. Exits with status 1 on a
# negative slack, on a scan enable pin that scan_en drives but no timed path reaches, or when no
# path is found.
set window_max 10.0
set window_min 8.0
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built [info exists ::env(TIMING_SPEF)]
set channel [open $::env(TIMING_SDC)]
set sdc_lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $sdc_lines {^set_(max_delay|false_path)\s.*-from \[get_ports scan_en\]}]
set sdc_copy [file rootname $::env(TIMING_REPORT)]_window.sdc
set channel [open $sdc_copy w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc_copy
set scan_enable [get_ports scan_en]
set_input_delay -clock pix_clk -max $window_max $scan_enable
set_input_delay -clock pix_clk -min $window_min $scan_enable
set_input_delay -clock hclk -max $window_max -add_delay $scan_enable
set_input_delay -clock hclk -min $window_min -add_delay $scan_enable
set_false_path -from [get_clocks pix_clk] -through $scan_enable -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $scan_enable -to [get_clocks pix_clk]
puts "scan_en: [expr {[llength $sdc_lines] - [llength $kept]}] lines of its own bound left out of [file tail $::env(TIMING_SDC)]"
if {[info exists ::env(TIMING_SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TIMING_SPEF)] 1]
    read_spef $::env(TIMING_SPEF)
} else {
    source $::env(TIMING_RC)
    estimate_parasitics -placement
}

# scan enable pins in scan_en's fanout, and those tied off
set driven {}
set tied 0
foreach pin [get_pins -hierarchical */SCE] {
    if {"scan_en" in [get_full_name [get_fanin -to $pin -startpoints_only]]} {
        dict set driven [get_full_name $pin] 1
    } else {
        incr tied
    }
}

set report [open $::env(TIMING_REPORT) w]
set failed 0
foreach side {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1]
    set reached {}
    set worst ""
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $reached $end] || $slack < [dict get $reached $end]} {
            dict set reached $end $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $end $path]
        }
    }
    set missing 0
    dict for {pin _} $driven {
        if {![dict exists $reached $pin]} {
            incr missing
            if {$missing <= 20} {
                puts $report "$side: $pin is driven by scan_en but reached by no timed path"
            }
        }
    }
    set negative 0
    dict for {pin slack} $reached {
        if {$slack < 0} {
            incr negative
        }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
        puts $report "$check: no timed path from scan_en"
        incr failed
        continue
    }
    report_checks -from [get_ports scan_en] -path_delay $side -fields {slew cap fanout}
    puts $report [format "%s: %d endpoints from scan_en (%d scan enable pins driven, %d tied off), %d unreached, %d negative, worst %.3f ns at %s" \
        $check [dict size $reached] [dict size $driven] $tied $missing $negative [lindex $worst 0] [lindex $worst 1]]
    if {$missing > 0 || $negative > 0 || [dict size $driven] == 0} {
        incr failed
    }
}
close $report
exit [expr {$failed > 0}]
