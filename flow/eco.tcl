# repair of the routed design
# Slew, capacitance, fanout, setup, hold and antennas are repaired on extracted parasitics. Every
# net on a changed cell, every net whose pins changed and every net with a pin that its routing
# does not reach is routed again. A database without violations is left as it is. The result is
# written as 5_4_eco.odb and judged by flow/eco_check.tcl, which takes it only if no class got worse.
source $::env(SCRIPTS_DIR)/load.tcl
# A second pass (ECO_PASS=2) starts from the first pass's database and extraction, and its own
# classes go to a file of their own, so that the check still judges against the routed database.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set input [dict get {1 5_route.odb 2 5_4_eco_pass1.odb} $pass]
set before_stem [dict get {1 5_4_eco_before 2 5_4_eco_pass1} $pass]
set before_drc [dict get {1 5_route_drc.rpt 2 5_4_eco_pass1_drc.rpt} $pass]
load_design $input 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_classes.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(PROJECT_DIR)/scripts/open_pins.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete $::env(RESULTS_DIR)/5_4_eco.odb

set before_classes [eco_classes $block $before_stem [drc_count $::env(REPORTS_DIR)/$before_drc]]
set channel [open $::env(RESULTS_DIR)/[dict get {1 5_4_eco_before.txt 2 5_4_eco_pass2_before.txt} $pass] w]
puts $channel $before_classes
close $channel
utl::info FLW 980 "before repair: $before_classes"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clean [expr {[dict get $before_classes setup_wns] >= 0 && [dict get $before_classes hold_wns] >= 0}]
foreach class {slew capacitance macro_capacitance fanout antenna open_nets drc clock_slew} {
    if {[dict get $before_classes $class] > 0} { set clean 0 }
}
if {$clean} {
    utl::info FLW 984 "no violation on the routed design, nothing repaired"
    exit
}

# cells and pins as they stand, to find what repair changes
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}
set open_before [lsort -unique [lmap pin [open_pins $block] {lindex $pin 0}]]

remove_fillers
global_route -start_incremental

# Nets that repair splits have no extracted parasitics, and with none estimated the design repair
# sized a buf_1 for 0.21 pF on pix_in_valid's net in run 10 (setup -3.12 ns). Design repair therefore
# works on placement estimates, and timing repair on the extraction read again over them, with new
# nets estimated.
estimate_parasitics -placement
repair_design_helper
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${before_stem}_$corner.spef
}
# SRAM outputs near their capacitance limit as extracted
# An SRAM output cannot be resized, and design repair buffers it where the placement estimate of
# the wire meets the limit: on the routed work folder wB the read-data pins of the south row kept
# 29 to 38 fF against 27.6 fF, each on a route of over 70 um to a buffer of the global-route repair.
# Each such pin gets a buffer of its own at the pin, which then drives all of the former loads.
# Pins above nine tenths of the limit are taken: run 12 ended with
# u_line_buffer.u_bank0_slice2.u_sram/dout1[8] at 27.67 fF against 27.56 fF, on this stage's
# extraction as on sign-off's, after the route had changed round it.
# The pins are taken on the extraction, before the second design repair estimates any net that it
# touches again from placement (procedures in flow/eco_classes.tcl).
set near_limit [macro_outputs_near_cap_limit $block 0.9]

# Slew and capacitance as extracted: on eco-10 the placement estimate saw 6 of the 69 slew misses,
# which lay on long routes and nets with diodes, and none of the 5 SRAM read-data pins over their
# capacitance. A second design repair therefore runs on the extraction, the nets that it splits
# estimated, with a margin of a fifth on both limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper

set macro_buffers [buffer_macro_outputs $block $near_limit macro_out 991]
utl::info FLW 990 "$macro_buffers macro outputs above nine tenths of their capacitance limit got a buffer at the pin"

# Repeaters on routed nets whose wire sets the slew (flow/eco_repeaters.tcl). Nets with a load over
# nine tenths of the design's slew limit after design repair, with a route of over 500 ohm to their
# farthest load, get a buf_8 where the route has half of that resistance; the loads beyond that
# point move behind it. Clock nets and nets without a route are left to the other steps.
source $::env(FLOW_DIR)/eco_repeaters.tcl
proc design_slew_limit {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "FLW-0995 no design slew limit in $sdc"
    }
    return $limit
}
proc slew_violator_nets {block} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}
set slew_limit [design_slew_limit $::env(RESULTS_DIR)/5_route.sdc]
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
set long_nets [slew_violator_nets $block]
set_max_transition $slew_limit [current_design]
set ohm_per_um [layer_ohm_per_um [ord::get_db_tech]]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach net $long_nets {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
        utl::info FLW 997 "$name: clock net, no repeater"
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
        utl::info FLW 997 "$name: [llength $drivers] drivers, [llength $loads] loads, no repeater"
        continue
    }
    set half [wire_half_point $net [lindex $drivers 0] $loads $ohm_per_um $dbu]
    if {[llength $half] == 0} {
        utl::info FLW 997 "$name: no route from driver to loads, no repeater"
        continue
    }
    lassign $half x y ohm beyond
    if {$ohm < 500} {
        utl::info FLW 997 "$name: [format %.0f $ohm] ohm of route, no repeater"
        continue
    }
    set load_pins [lmap iterm $beyond {get_pins [pin_name $iterm]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [sta::Pin_net [get_pins [pin_name [lindex $drivers 0]]]] \
        -load_pins $load_pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name wire_repeater_$repeaters -net_name wire_repeater_net_$repeaters
    utl::info FLW 996 "$name: [format %.0f $ohm] ohm of route, wire_repeater_$repeaters at\
        ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]) drives [llength $beyond] loads"
    incr repeaters
}
utl::info FLW 998 "[llength $long_nets] nets over nine tenths of the slew limit, $repeaters repeaters on their routes"

# Repeaters on clock nets whose routed wire sets the transition
# No stage before this one sees a clock net's routed wire. Run 20's routed layout put the five loads
# of one leaf net of the line buffer's second capture gate, and its driver, at 0.52 to 0.54 ns at ss
# against the specification's 0.5 ns, where placement parasitics had read 0.285 ns: a clkbuf_16
# with loads 275 and 520 um away. Each clock net with a pin over nine tenths of the limit as
# extracted gets a clkbuf_16 where its route has half of the resistance to its farthest load, and
# the loads beyond that point move behind it. The timing repair below sees the new latencies.
set clock_limit [expr {0.9 * $::env(CLOCK_TRANSITION_LIMIT)}]
set clock_nets [dict create]
foreach item [clock_pins_over $block $clock_limit] {
    lassign $item name slew
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
        dict set clock_nets [$net getName] [list $net $slew]
    }
}
set clock_repeaters 0
dict for {name item} $clock_nets {
    lassign $item net slew
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
        utl::warn FLW 1005 "$name: clock net at [format %.3f $slew] ns with [llength $drivers] drivers, no repeater"
        continue
    }
    set half [wire_half_point $net [lindex $drivers 0] $loads $ohm_per_um $dbu 1]
    if {[llength $half] == 0} {
        utl::warn FLW 1005 "$name: clock net at [format %.3f $slew] ns with no route from driver to loads, no repeater"
        continue
    }
    lassign $half x y ohm beyond
    if {[llength $beyond] == 0} {
        utl::warn FLW 1005 "$name: clock net at [format %.3f $slew] ns with no load beyond the half point, no repeater"
        continue
    }
    set load_pins [lmap iterm $beyond {get_pins [pin_name $iterm]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [sta::Pin_net [get_pins [pin_name [lindex $drivers 0]]]] \
        -load_pins $load_pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_repeater_${pass}_$clock_repeaters -net_name clock_repeater_net_${pass}_$clock_repeaters
    set repeated [$block findNet clock_repeater_net_${pass}_$clock_repeaters]
    if {$repeated ne "NULL"} { $repeated setSigType CLOCK }
    utl::info FLW 1006 "$name: clock net at [format %.3f $slew] ns, [format %.0f $ohm] ohm of route, clock_repeater_${pass}_$clock_repeaters at\
        ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]) drives [llength $beyond] of [llength $loads] loads"
    incr clock_repeaters
}
utl::info FLW 1007 "[dict size $clock_nets] clock nets over nine tenths of the clock transition limit, $clock_repeaters repeaters on their routes"
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_DRT)
# The second pass removes no buffer. On the first pass's database the incremental global route
# stopped the whole repair at the end of its setup repair (GRT-0703, run 22's second pass, and again
# in a trial on the same database with the repair's debug output), and the same pass without buffer
# removal went on. Removing a buffer is the move that merges two routed nets, and taking buffers out
# stops this route with the same message (the strays below). The first pass keeps the move: on the
# routed database run 22's first pass removed one buffer and went on.
if {$pass == 2} {
    set ::env(SKIP_BUFFER_REMOVAL) 1
}
repair_timing_helper -setup
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)
if {[dict get $before_classes antenna] > 0} {
    set failure [antenna_round $block]
    if {[llength $failure] > 0} {
        utl::warn FLW 985 "antenna repair stopped ([lindex $failure 0]), its [lindex $failure 1] diodes taken out"
    }
}

# only new and resized cells move
# Unchanged cells are locked around legalization and get their own status back afterwards.
set changed_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus PLACED
        lappend changed_cells $inst
    }
}
set wanted [dict create]
foreach inst $changed_cells {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement {2000 400}

# A buffer that repair put over a macro can land a millimetre away, where it makes the net worse
# than before. Taking it out again stops the incremental global route (GRT-0703), so such buffers
# are only counted, and the check after routing judges the result.
set strays {}
dict for {name location} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $cells_before $name]} continue
    if {![regexp {__(buf|clkbuf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} continue
    lassign $location x y
    lassign [$inst getLocation] placed_x placed_y
    if {abs($placed_x - $x) + abs($placed_y - $y) > 50 * [$block getDbUnitsPerMicron]} {
        lappend strays $name
    }
}
utl::info FLW 981 "[llength $strays] new buffers moved over 50 um by legalization, first [lrange $strays 0 4];\
    placement violations [check_placement -verbose]."
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
}

# nets routed again
set reroute [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || $name in $open_before} {
        dict set reroute $name $net
    }
}
foreach net [dict values $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 982 "[llength $changed_cells] cells changed, [dict size $reroute] nets routed again"
global_route -end_incremental -allow_congestion

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# A pin of a net routed again can find every access point covered by the wires of nets that stay
# routed: trial t20 stopped at u_ahb_regs.gen_gain[2].gain_word_q[9]_reg/RESET_B (DRT-1231) with two
# different repairs. A second detailed route in the same session then made no progress (5,413
# violations through 64 iterations), so the database above is routed again in a session of its own
# (flow/eco_reroute.tcl), with every signal wire taken out.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    utl::warn FLW 979 "detailed route stopped on a pin without an access point, left to flow/eco_reroute.tcl"
    exit 3
}
finish_repaired_route $block
