read_db $::env(VIEWS_ODB)

# physical-only cells
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]] || $signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_SUPPLY)

# checks
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr kept
    }
}
foreach {path expected} [list $::env(VIEWS_NETLIST) $kept $::env(VIEWS_NETLIST_SUPPLY) [llength [$block getInsts]]] {
    set file [open $path]
    set text [read $file]
    close $file
    set found [regexp -all -line {^\s*sky130_\S+\s+\S+\s*\(} $text]
    if {![regexp {module lens_deconv\s*\(} $text] || $found != $expected} {
        puts "views: $path has $found instances, not $expected"
        exit 1
    }
    puts "views: $path has $found instances"
}
if {![regexp {\.VPWR\(VDD\)} $text] || ![regexp {\.vccd1\(VDD\)} $text] || ![regexp {inout VDD;} $text]} {
    puts "views: $::env(VIEWS_NETLIST_SUPPLY) does not connect the cells and SRAMs to VDD"
    exit 1
}
