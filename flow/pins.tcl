# pins by side
# The pixel input enters on the west edge at the mouth of the first channel, the output leaves on
# the east edge above the coefficient macro, the bus and its clock are on the south edge below the
# coefficient macro and the test ports on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc macro_box {block master} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend boxes [$inst getBBox]
        }
    }
    return $boxes
}

# west: between the north and middle rows of the line buffer
set rows {}
foreach box [macro_box $block sky130_sram_2kbyte_1rw1r_32x512_8] {
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set rows [lsort -unique -real -index 0 $rows]
set channel_low [lindex $rows 1 1]
set channel_high [lindex $rows 2 0]

# east and south: beside the coefficient macro
set coef [lindex [macro_box $block sky130_sram_1kbyte_1rw1r_32x256_8] 0]
set coef_lx [expr {[$coef xMin] / double($dbu)}]
set coef_uy [expr {[$coef yMax] / double($dbu)}]

set west [get_ports {pix_clk pix_rst_n pix_in_*}]
set east [get_ports {pix_out_*}]
set south [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*] irq}]
set north [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set placed [concat $west $east $south $north]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {[llength $placed] != $signal_ports} {
    utl::error FLW 910 "[expr {$signal_ports - [llength $placed]}] ports have no side"
}

set_io_pin_constraint -pin_names $west -region [format "left:%.1f-%.1f" $channel_low $channel_high]
set_io_pin_constraint -pin_names $east -region [format "right:%.1f-%.1f" $coef_uy $die_height]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.1f-%.1f" [expr {$coef_lx - 300}] $die_width]
set_io_pin_constraint -pin_names $north -region "top:*"
