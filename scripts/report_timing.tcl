# Usage: REPORT_ODB=3_place.odb REPORT_SDC=constraints/func.sdc TECH_CONFIG=build/tech/sky130hd/config.mk \
#        REPORT_OUT=build/reports [REPORT_SLACK=1.0] [REPORT_TREE=1] openroad -exit scripts/report_timing.tcl
# Setup at the slow corner on a placed design, with the sign-off mode's SDC and placement parasitics:
# the worst paths, and the endpoints under REPORT_SLACK ns grouped by the register group at each end.
# With REPORT_TREE the clocks are propagated through the built tree, and hold is reported as well.
set config [read [set channel [open $::env(TECH_CONFIG)]]]
close $channel
define_corners slow fast
foreach corner {slow fast} {
    regexp -line "^export [string toupper $corner]_LIB_FILES = (.*)\$" $config -> libraries
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source [file dirname $::env(TECH_CONFIG)]/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(REPORT_OUT)
set out $::env(REPORT_OUT)

proc group_of {pin} {
    # module path and register name without its bit index, e.g. u_conv0.sum_q
    set name [get_full_name $pin]
    regsub {/[^/]*$} $name "" instance
    regsub -all {\\?\[[0-9]+\\?\]} $instance "" instance
    regsub {_reg$} $instance "" instance
    return $instance
}

set limit [expr {[info exists ::env(REPORT_SLACK)] ? $::env(REPORT_SLACK) : 1.0}]
set summary [open $out/setup_summary.txt w]
foreach clock {pix_clk hclk} {
    set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max $limit -sort_by_slack -corner slow]
    set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    set failing 0
    set total 0.0
    foreach end $ends {
        if {[get_property $end slack] < 0} {
            incr failing
            set total [expr {$total + [get_property $end slack]}]
        }
    }
    puts $summary [format "%s: worst %s ns, %d failing endpoints (total %.3f ns), %d under %.2f ns" \
        $clock $worst $failing $total [llength $ends] $limit]

    set groups [dict create]
    foreach end $ends {
        set points [get_property $end points]
        set start [group_of [get_property $end startpoint]]
        set finish [group_of [get_property $end endpoint]]
        set cells 0
        set cell_delay 0.0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                incr cells
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
            }
            set previous $arrival
        }
        set key "$start -> $finish"
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 [get_property $end slack] $cells $cell_delay]
        }
        dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
    }
    puts $summary [format "  %6s %8s %6s %9s  %s" endpoints worst_ns cells cell_ns "start group -> end group"]
    foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
        lassign $value count slack cells cell_delay
        puts $summary [format "  %6d %8.3f %6d %9.3f  %s" $count $slack $cells $cell_delay $key]
    }
}
puts $summary ""
close $summary

report_checks -path_delay max -to [get_clocks pix_clk] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -corner slow -fields {slew cap fanout} -digits 3 > $out/setup_pix_clk.rpt
report_checks -path_delay max -to [get_clocks hclk] -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -corner slow -fields {slew cap fanout} -digits 3 > $out/setup_hclk.rpt
report_tns -max > $out/tns.txt
report_wns -max >> $out/tns.txt
if {[info exists ::env(REPORT_TREE)]} {
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -corner fast -fields {slew cap fanout} -digits 3 > $out/hold_fast.rpt
    report_tns -min >> $out/tns.txt
    report_wns -min >> $out/tns.txt
    report_clock_skew > $out/clock_skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
