# drivers at the SRAM input pins
# The run-time SRAM views give each input pin a gate area of 0.06 um2, so about 14 um of met3 or
# met4 beside a pin already breaks the antenna ratio, and a diode for it finds no free site along the
# macro's edge (DPL-0036 stops the whole repair). Every input pin gets a buffer of its own just
# outside the halo and facing the pin, so the wire into the pin is a few microns and the long wire
# ends on the buffer's input, where diodes can be placed. A pin tied by its own tie cell gets that
# cell moved there instead. The nets into the pins are kept from repair, which would otherwise take
# the buffers out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(5.5 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set buffer_width [$buffer_master getWidth]
set cell_height [$buffer_master getHeight]

set buffered 0
set tied 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # the edge that holds the pin, and a site facing it
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin xMin] - [$box xMin] < $dbu} {
            set x [expr {[$box xMin] - $reach - $buffer_width}]
            set y [expr {$pin_y - $cell_height / 2}]
        } elseif {[$box xMax] - [$pin xMax] < $dbu} {
            set x [expr {[$box xMax] + $reach}]
            set y [expr {$pin_y - $cell_height / 2}]
        } elseif {[$pin yMin] - [$box yMin] < $dbu} {
            set x [expr {$pin_x - $buffer_width / 2}]
            set y [expr {[$box yMin] - $reach - $cell_height}]
        } elseif {[$box yMax] - [$pin yMax] < $dbu} {
            set x [expr {$pin_x - $buffer_width / 2}]
            set y [expr {[$box yMax] + $reach}]
        } else {
            utl::error FLW 935 "[$inst getName]/[[$iterm getMTerm] getName] is not on an edge of its macro"
        }

        set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
        set driver_master [expr {[llength $drivers] == 1 ? [[[lindex $drivers 0] getInst] getMaster] : "NULL"}]
        if {$driver_master ne "NULL" && [$driver_master getName] eq "sky130_fd_sc_hd__conb_1"
            && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
            set cell [[lindex $drivers 0] getInst]
            set_dont_touch [get_nets [$net getName]]
            incr tied
        } else {
            set name sram_in_$buffered
            set cell [odb::dbInst_create $block $buffer_master $name]
            set pin_net [odb::dbNet_create $block sram_pin_$buffered]
            $iterm disconnect
            $iterm connect $pin_net
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $pin_net
            set_dont_touch [get_nets sram_pin_$buffered]
            incr buffered
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
if {$buffered + $tied == 0} {
    utl::error FLW 936 "no SRAM input pin found"
}
utl::info FLW 937 "$buffered SRAM input pins buffered at their edges, $tied tie cells moved to their pins"
