# gates that the antenna repair leaves over the ratio
# On run 21 the routed repair's diode rounds left one net over the met1 side-area ratio (545
# against 400): a 600 um route from a nand2_8 to two weak gates (an inv_1 and a buf_1), with twelve
# diodes that the repair put beside one of them, none on the met1 piece that breaks the rule. The
# ratio is wire area over gate area, so each gate on such a net is given the drive of the same
# function with four times its input (inv_1 to inv_4), and its nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/scripts/open_pins.tcl
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/5_5_antenna_gates.rpt
check_antennas -verbose -report_file $report
set channel [open $report]
set text [read $channel]
close $channel

# violating gate pins, from the report
set gates [dict create]
set net ""
set pin ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> instance pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set gates $instance $net
    }
}
if {[dict size $gates] == 0} {
    utl::info FLW 1011 "no gate over the antenna ratio, nothing changed"
    exit
}

remove_fillers
global_route -start_incremental
set changed {}
dict for {name net} $gates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family drive]} {
        utl::warn FLW 1012 "$name ($master) on $net: no larger drive known, left as it is"
        continue
    }
    set larger [[ord::get_db] findMaster ${family}_[expr {$drive * 4}]]
    if {$larger eq "NULL"} {
        utl::warn FLW 1012 "$name ($master) on $net: no ${family}_[expr {$drive * 4}], left as it is"
        continue
    }
    $inst swapMaster $larger
    lappend changed $inst
    utl::info FLW 1013 "$name on $net: $master made [$larger getName]"
}

# only the changed cells move
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {$inst ni $changed && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
foreach inst $changed { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
    if {$inst ni $changed} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}

# their nets routed again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_antenna_gates_drc.rpt -verbose 1
set remaining [check_antennas]
set channel [open $::env(REPORTS_DIR)/5_5_antenna_gates_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $channel]]
close $channel
filler_placement $::env(FILL_CELLS)
global_connect
set open [llength [open_pins $block]]
utl::info FLW 1014 "[llength $changed] gates resized, $remaining nets over the antenna ratio, $open pins open, $drc router violations"
if {$remaining > 0 || $open > 0 || $drc > 0} {
    utl::error FLW 1015 "the routed database still breaks the antenna rule or has open pins, not taken"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
