# scan flops
# Every flop is replaced by its scan twin of the same drive, keeping its name and connections, with
# SCE on scan_en. SCD stays open until the chains are stitched after global placement. The odb edit
# is needed because swapMaster refuses a master with more pins.
set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
}

set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive] && [dict exists $twins $family]} {
        lappend plain_flops $inst
    }
}

set replaced 0
foreach inst $plain_flops {
    regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive
    set master [$db findMaster [dict get $twins $family]_$drive]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *sdf* [$master getName]]
        && [$master getName] ni $::env(CLOCK_GATE_CELLS)} {
        utl::warn FLW 930 "[$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
if {$left > 0} {
    utl::error FLW 931 "$left flops have no scan twin"
}
utl::info FLW 932 "$replaced flops replaced by scan flops"
