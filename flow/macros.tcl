# macro placement
# The nine line-buffer macros stand as three rows of three in the west of the core. Columns are
# banks (bank 0 to the west) and rows are slices (slice 0 to the north). The north row is mirrored,
# so its read port faces the middle row's across the first channel, and the south row reads into
# the second channel. The coefficient macro sits in the south-east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set line_master sky130_sram_2kbyte_1rw1r_32x512_8
set coef_master sky130_sram_1kbyte_1rw1r_32x256_8
set channel 60.0
set coef_channel 60.0
set site_width 0.46
# A read-port edge 0.8 um outside a multiple of 6.9 um (the routing cell) leaves the pins on both
# port edges inside cells that reach out of the macro. For a mirrored macro that edge is its bottom.
set top_pitch 6.9
set top_offset 0.8

set line_macros [dict create]
set coef_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $line_master} {
        if {![regexp {bank\D*(\d+)\D*slice\D*(\d+)} [$inst getName] -> bank slice]} {
            utl::error FLW 901 "line-buffer macro [$inst getName] names no bank and slice"
        }
        if {[dict exists $line_macros $bank,$slice]} {
            utl::error FLW 902 "two line-buffer macros for bank $bank slice $slice"
        }
        dict set line_macros $bank,$slice $inst
    } elseif {$master eq $coef_master} {
        lappend coef_macros $inst
    }
}
if {[dict size $line_macros] != 9 || [llength $coef_macros] != 1} {
    utl::error FLW 903 "expected 9 $line_master and 1 $coef_master, found [dict size $line_macros] and [llength $coef_macros]"
}

# hooks run inside a procedure, so these take every value as an argument
proc snap_x {x origin step rounding} {
    set steps [tcl::mathfunc::$rounding [expr {round(($x - $origin) / $step * 1e6) / 1e6}]]
    return [expr {$origin + $steps * $step}]
}

proc grid_top {y pitch offset rounding} {
    set steps [tcl::mathfunc::$rounding [expr {($y - $offset) / $pitch}]]
    return [expr {$steps * $pitch + $offset}]
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# line buffer
set master [[dict get $line_macros 0,0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# The north and south rows stand off the core edge by a strip of rows, where the drivers of their
# write-port pins are placed.
set write_strip 34.5
set north_bottom [expr {floor(($core_uy - $write_strip - $height + $top_offset) / $top_pitch) * $top_pitch - $top_offset}]
set north_top [expr {$north_bottom + $height}]
set south_top [grid_top [expr {$core_ly + $write_strip + $height}] $top_pitch $top_offset ceil]
set middle_top [grid_top [expr {($north_top - $height + $south_top) / 2 + $height / 2}] $top_pitch $top_offset floor]
set row_bottom [dict create \
    0 [expr {$north_top - $height}] \
    1 [expr {$middle_top - $height}] \
    2 [expr {$south_top - $height}]]
set row_orient [dict create 0 MX 1 R0 2 R0]

foreach gap [list [expr {[dict get $row_bottom 0] - $middle_top}] [expr {[dict get $row_bottom 1] - $south_top}]] {
    if {$gap < $channel} {
        utl::error FLW 904 "a channel between macro rows is [format %.1f $gap] um, under $channel um"
    }
}

set x [snap_x [expr {$core_lx + $channel}] $core_lx $site_width ceil]
for {set bank 0} {$bank < 3} {incr bank} {
    for {set slice 0} {$slice < 3} {incr slice} {
        place [dict get $line_macros $bank,$slice] $x [dict get $row_bottom $slice] [dict get $row_orient $slice]
    }
    set field_east [expr {$x + $width}]
    set x [snap_x [expr {$field_east + $channel}] $core_lx $site_width ceil]
}

# coefficient map
# Port 0 faces the bus logic in a channel above the south edge and port 1 the interpolator to the north.
set coef [lindex $coef_macros 0]
set coef_width [expr {[[$coef getMaster] getWidth] / double($dbu)}]
set coef_height [expr {[[$coef getMaster] getHeight] / double($dbu)}]
set coef_x [snap_x [expr {$core_ux - $coef_channel - $coef_width}] $core_lx $site_width floor]
set coef_top [grid_top [expr {$core_ly + $coef_channel + $coef_height}] $top_pitch $top_offset ceil]
if {$coef_x < $field_east + $channel} {
    utl::error FLW 905 "the coefficient macro overlaps the line-buffer field"
}
place $coef $coef_x [expr {$coef_top - $coef_height}] R0

# channels beside the macros
# Left alone, the placer fills the narrow channels west of bank 0 and between the banks with logic,
# and their wires then cross over the macros. Soft blockages keep global placement out of them, so
# they stay free for the macros' side pins, while buffers may still be legalized there.
for {set slice 0} {$slice < 3} {incr slice} {
    set west_edge [$core xMin]
    for {set bank 0} {$bank < 3} {incr bank} {
        set box [[dict get $line_macros $bank,$slice] getBBox]
        set blockage [odb::dbBlockage_create $block $west_edge [$box yMin] [$box xMin] [$box yMax]]
        $blockage setSoft
        set west_edge [$box xMax]
    }
}

# pin edges
# A band round every macro is kept free in global placement, so the drivers at its input pins and
# their diodes find sites at the pins. Legalization may still use it.
set band [expr {round(16.0 * $dbu)}]
foreach inst [concat [dict values $line_macros] $coef_macros] {
    set box [$inst getBBox]
    foreach {lx ly ux uy} [list \
        [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] [$box xMin] [expr {[$box yMax] + $band}] \
        [$box xMax] [expr {[$box yMin] - $band}] [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}] \
        [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin] \
        [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] {
        set blockage [odb::dbBlockage_create $block [expr {max($lx, [$core xMin])}] [expr {max($ly, [$core yMin])}] \
            [expr {min($ux, [$core xMax])}] [expr {min($uy, [$core yMax])}]]
        $blockage setSoft
    }
}

# ends of the channels
# No routing crosses a macro, so logic placed in a channel above the east bank and again below it
# is joined only round the bank's end. The placer put the window and one convolver there, and global
# routing took such nets 2 mm round, 5 ns of setup. The east ends of the two wide channels are kept
# free of cells from the east bank's west edge to the field's edge, leaving the capture rows.
set capture_depth [expr {round(45.0 * $dbu)}]
set field_edge [expr {round(($field_east + 10.0) * $dbu)}]
set north_bank [[dict get $line_macros 2,0] getBBox]
set middle_bank [[dict get $line_macros 2,1] getBBox]
set south_bank [[dict get $line_macros 2,2] getBBox]
odb::dbBlockage_create $block [$middle_bank xMin] [expr {[$middle_bank yMax] + $capture_depth}] \
    $field_edge [expr {[$north_bank yMin] - $capture_depth}]
odb::dbBlockage_create $block [$middle_bank xMin] [expr {[$south_bank yMax] + $capture_depth}] \
    $field_edge [expr {[$middle_bank yMin] - round(10.0 * $dbu)}]

foreach inst [concat [dict values $line_macros] $coef_macros] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
