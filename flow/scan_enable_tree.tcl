# scan enable tree
# scan_en reaches about 5,300 scan flops and clock gates. Left to the placement repair, its fanout
# limit strings the loads along a chain of some 100 buffers, over 80 ns at ss, which shift mode's
# 40 ns period cannot take. The loads are split here by location into groups of at most 16, each
# with a buffer at its centre, and the buffers again, until the net from the port buffer drives 16
# or fewer. The repair that follows then sizes the tree and adds repeaters on its long nets.
set block [ord::get_db_block]
set group_limit 16

proc split_by_location {points limit} {
    # groups of at most limit {x y object} points, by median cuts across the longer side
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

# the scan enable net behind the port buffer, without the buffers that placement strung on it
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc driven_buffers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![is_buffer [$load getInst]]} continue
        lappend found [$load getInst]
        lappend found {*}[driven_buffers [[[$load getInst] findITerm X] getNet]]
    }
    return $found
}

proc port_buffer_net {block} {
    set net [[$block findBTerm scan_en] getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

set strung [lmap inst [driven_buffers [port_buffer_net $block]] {$inst getName}]
if {[llength $strung] > 0} {
    remove_buffers {*}$strung
}
set source [port_buffer_net $block]
set points {}
foreach load [$source getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    if {!$found} {
        set box [[$load getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y $load]
}
set scan_pins 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        incr scan_pins
        if {[[$pin getNet] getName] ne [$source getName]} {
            utl::error FLW 1001 "[$inst getName]/SCE is not on the scan enable net [$source getName]"
        }
    }
}

# levels of buffers, from the loads up
set level 0
set buffers 0
while {[llength $points] > $group_limit} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]]
    set next {}
    set index 0
    foreach group [split_by_location $points $group_limit] {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
        # the buffer and its net have names of their own: a netlist that gives a net and an
        # instance one name cannot be read back (run 20's sign-off netlist and parasitics)
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        [$buffer findITerm X] connect $net
        foreach point $group {
            set load [lindex $point 2]
            $load disconnect
            $load connect $net
        }
        [$buffer findITerm A] connect $source
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set points $next
}
global_connect
utl::info FLW 1003 "scan enable tree: [llength $strung] buffers taken out, $buffers buffers in $level levels to $scan_pins scan enable pins, [llength $points] on the net from the port"
