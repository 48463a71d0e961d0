# port registers delayed past the mean by their delay chains, as extracted
# The tree step delays the pixel input registers that it drives from the trunk (flow/clock_balance.tcl)
# to the mean arrival on placement parasitics. The chain is cells alone while the tree is mostly
# wire, and on run 21's routed database sign-off read those 15 registers 0.74 to 1.06 ns after the
# mean at ss (at most 0.5 ns), 0.28 to 0.46 ns at tt and 0.16 to 0.28 ns at ff. Each group loses
# the chain buffers next to it that put it more than 0.25 ns after the mean at ss as extracted, so
# that tt and ff, where a buffer weighs less against the tree, stay near the mean as well.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/scripts/open_pins.tcl
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef -corner slow $::env(RESULTS_DIR)/5_6_port_trim_slow.spef
set block [ord::get_db_block]
set target 0.25

# arrival at the slow corner, ns
proc arrival {pin} {
    return [expr {[lindex [dict values [lindex [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] 1]] 0] * 1e9}]
}

lassign [::clock_arrival::measure pix_clk] name pins means
set mean [expr {[dict get $means slow] * 1e9}]

# chain buffers ahead of each late register, nearest first
set trims [dict create]
dict for {pin corners} $pins {
    set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
    if {$offset <= $target} continue
    set chain {}
    set net [get_nets -of_objects $pin]
    while 1 {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match pix_clk_delay_* [get_full_name [$driver instance]]]} break
        set buffer [$driver instance]
        lappend chain [list [get_full_name $buffer] [expr {[arrival $driver] - [arrival [get_pins [get_full_name $buffer]/A]]}]]
        set net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    }
    set excess [expr {$offset - $target}]
    set taken {}
    foreach link $chain {
        lassign $link buffer delay
        if {$excess < $delay / 2} break
        lappend taken $buffer
        set excess [expr {$excess - $delay}]
    }
    if {[llength $taken]} {
        set group [lindex $taken 0]
        if {![dict exists $trims $group] || [llength [dict get $trims $group]] < [llength $taken]} {
            dict set trims $group $taken
        }
        utl::info FLW 1016 [format "%s: %+.3f ns of the mean at ss, %d of %d chain buffers to go" \
            [get_full_name $pin] $offset [llength $taken] [llength $chain]]
    }
}
if {[dict size $trims] == 0} {
    utl::info FLW 1017 "no port register over +$target ns of the mean at ss, nothing changed"
    exit
}

# each buffer taken out, its loads moved to its input net
remove_fillers
global_route -start_incremental
set removed [dict create]
set reroute [dict create]
dict for {group buffers} $trims {
    foreach name $buffers {
        if {[dict exists $removed $name]} continue
        dict set removed $name 1
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict set reroute [$input getName] $input
    }
}
foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_port_trim_drc.rpt -verbose 1
set channel [open $::env(REPORTS_DIR)/5_6_port_trim_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antenna [check_antennas]
filler_placement $::env(FILL_CELLS)
global_connect
set open [llength [open_pins $block]]
utl::info FLW 1018 "[dict size $removed] chain buffers taken out on [dict size $reroute] nets; $antenna nets over the antenna ratio, $open pins open, $drc router violations"
if {$antenna > 0 || $open > 0 || $drc > 0} {
    utl::error FLW 1019 "the trimmed database breaks the antenna rule, has open pins or router violations, not taken"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
