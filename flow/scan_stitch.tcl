# scan chains
# Chains 0 to 6 hold the pix_clk flops and chain 7 the hclk flops, so no chain changes clock. A flop
# whose output feeds only the D pin of the next flop (a synchronizer stage, or a plain delay) is kept
# directly ahead of it in its chain, so that the stage still feeds nothing but that flop and no chain
# ends on it. The pixel flops are cut into seven slices by x with equal counts, and each chain runs
# down the west half of its slice and back up the east half, so it starts and ends near the test
# pins on the north edge. The first and last flop of each chain are port registers, whose clock
# arrival the port budgets hold near the mean; the balancing after the tree can move only registers
# on the free branches, so no chain starts or ends on a flop behind a clock gate (the line-buffer
# capture registers among them): the nearest free unit in the chain's order is moved to each end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel_chains 7
set chain_clocks [dict create pix_clk {0 1 2 3 4 5 6} hclk {7}]

# the clock port that reaches a clock pin, and whether a clock gate lies on the way
proc flop_clock {iterm depth {gated 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 16} {
        return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $gated]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            return [flop_clock [$inst findITerm CLK] [expr {$depth + 1}] 1]
        }
        if {[regexp {__(clk)?(buf|inv)_} $master]} {
            return [flop_clock [$inst findITerm A] [expr {$depth + 1}] $gated]
        }
    }
    return [list "" $gated]
}

# flops and their domains
set flops {}
set domain [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    lassign [flop_clock [$inst findITerm CLK] 0] clock behind_gate
    dict set gated [$inst getName] $behind_gate
    if {![dict exists $chain_clocks $clock]} {
        utl::error FLW 940 "[$inst getName] is clocked by '$clock', which has no chain"
    }
    lappend flops $inst
    dict set domain [$inst getName] $clock
}

# stage links: a flop whose Q drives only the D pin of another flop of its domain
set next [dict create]
set previous [dict create]
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain [$follower getName]]} continue
    if {$follower eq $inst || [dict get $domain [$follower getName]] ne [dict get $domain [$inst getName]]} continue
    dict set next [$inst getName] $follower
    dict set previous [$follower getName] $inst
}

# units: runs of linked flops, kept whole
set units [dict create pix_clk {} hclk {}]
set taken [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $previous $name] || [dict exists $taken $name]} continue
    set unit {}
    set member $inst
    while {1} {
        lappend unit $member
        dict set taken [$member getName] 1
        if {![dict exists $next [$member getName]]} break
        set member [dict get $next [$member getName]]
        if {[dict exists $taken [$member getName]]} break
    }
    dict lappend units [dict get $domain $name] $unit
}
foreach inst $flops {
    if {![dict exists $taken [$inst getName]]} {
        # a closed ring of linked flops has no head; it is cut at any member
        set unit {}
        set member $inst
        while {![dict exists $taken [$member getName]]} {
            lappend unit $member
            dict set taken [$member getName] 1
            set member [dict get $next [$member getName]]
        }
        dict lappend units [dict get $domain [$inst getName]] $unit
    }
}

proc unit_place {unit dbu} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc u_turn {units dbu} {
    # down the west half and back up the east half
    set placed {}
    foreach unit $units {
        lappend placed [list {*}[unit_place $unit $dbu] $unit]
    }
    set by_x [lsort -real -index 0 $placed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -index 1 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# chain ends
proc can_start {unit} {
    return [expr {![dict get $::scan_gated [[lindex $unit 0] getName]]}]
}
proc can_end {unit} {
    set flop [lindex $unit end]
    if {[dict get $::scan_gated [$flop getName]]} {
        return 0
    }
    return [expr {[llength [[[$flop findITerm Q] getNet] getBTerms]] == 0}]
}
set ::scan_gated $gated

# chain order
set chains [dict create]
set pixel_units [lsort -real -index 0 [lmap unit [dict get $units pix_clk] {list [lindex [unit_place $unit $dbu] 0] $unit}]]
set pixel_total 0
foreach entry $pixel_units {
    incr pixel_total [llength [lindex $entry 1]]
}
set slice 0
set count 0
set members {}
foreach entry $pixel_units {
    set unit [lindex $entry 1]
    if {$count >= ($slice + 1) * $pixel_total / double($pixel_chains) && $slice < $pixel_chains - 1} {
        dict set chains $slice [u_turn $members $dbu]
        incr slice
        set members {}
    }
    lappend members $unit
    incr count [llength $unit]
}
dict set chains $slice [u_turn $members $dbu]
dict set chains 7 [u_turn [dict get $units hclk] $dbu]

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
set lengths {}
dict for {chain order} $chains {
    set sequence [concat {*}$order]
    if {[llength $sequence] == 0} {
        utl::error FLW 941 "scan chain $chain has no flops"
    }
    # ends: the chain starts on a free flop, and ends on a free flop that drives no port (the output
    # port takes the last Q net)
    set first [lsearch -exact [lmap unit $order {can_start $unit}] 1]
    if {$first < 0} {
        utl::error FLW 944 "scan chain $chain has no flop on a free clock branch to start on"
    }
    set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
    set ends [lmap unit $order {can_end $unit}]
    set last -1
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {[lindex $ends $index]} {
            set last $index
            break
        }
    }
    if {$last < 0} {
        utl::error FLW 945 "scan chain $chain has no flop on a free clock branch to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set sequence [concat {*}$order]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set source_net [$scan_in getNet]
    foreach inst $sequence {
        [$inst findITerm SCD] connect $source_net
        set source_net [[$inst findITerm Q] getNet]
    }

    # the output was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source_net
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match *conb* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }

    set clock [dict get $domain [[lindex $sequence 0] getName]]
    puts $report "$chain $clock [llength $sequence] [[lindex $sequence 0] getName] [[lindex $sequence end] getName]"
    if {$chain < $pixel_chains} {
        lappend lengths [llength $sequence]
    }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 942 "pixel chains of $shortest to $longest flops, hclk chain of [llength [concat {*}[dict get $chains 7]]]"
if {$longest > 1.1 * $shortest} {
    utl::error FLW 943 "pixel chains differ by more than 10% ($shortest to $longest flops)"
}
