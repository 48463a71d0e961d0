# capture registers at the read ports
# The read data leaves port 1 after the falling edge and has half a period to its capture register.
# Global placement draws the capture registers toward the bank select, up to 300 um away, and
# buffers the long read-data nets. Each capture register is moved back beside its own dout1 pin,
# just outside the macro's halo, and the buffers between them are taken out. The registers are
# found as the flops that a dout1 pin drives, directly or through buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]

proc capture_loads {net} {
    # {flop {buffers on the way}} for each flop whose D pin the net reaches through buffers
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
            lappend found [list $inst {}]
        } elseif {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            foreach entry [capture_loads [[$inst findITerm X] getNet]] {
                lassign $entry flop buffers
                lappend found [list $flop [concat [list $inst] $buffers]]
            }
        }
    }
    return $found
}

set moves {}
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {[$box yMin] - $halo - 3 * $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo + $row_height}]
    }
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x
        foreach entry [capture_loads [$iterm getNet]] {
            lassign $entry flop on_the_way
            lappend moves $flop $x $y
            lappend buffers {*}$on_the_way
        }
    }
}
if {[llength $moves] == 0} {
    utl::error FLW 908 "no capture register found at the line-buffer read ports"
}
set buffers [lsort -unique $buffers]
if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
}
foreach {flop x y} $moves {
    $flop setLocation $x $y
}
utl::info FLW 909 "[expr {[llength $moves] / 3}] capture registers moved to their read ports, [llength $buffers] buffers taken out"

source $::env(FLOW_DIR)/sram_inputs.tcl
source $::env(FLOW_DIR)/pin_stage.tcl

# cells added by port buffering join the supplies
global_connect

source [file join [file dirname [info script]] scan_enable_tree.tcl]
