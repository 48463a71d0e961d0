# Usage: CHECK_ODB=placed.odb SYNTH_ODB=1_synth.odb openroad -exit scripts/check_floorplan.tcl
# Holds a placed database and the flow's settings to the plan's floorplan and scan targets. Every
# finding is printed, and any finding or a check that cannot run ends with exit status 1.
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "ok   $message"
}
proc um {value} {
    return [expr {$value / 1000.0}]
}

if {[catch {
    source [file join [file dirname [info script]] pin_stage_bound.tcl]
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$dbu != 1000} {
        error "expected 1000 database units a micron, found $dbu"
    }

    # targets from the plan
    set utilization_target 45.0
    set utilization_tolerance 0.5
    set frozen_outline {0 0 3238260 2158840 10120 32640 3227820 2127040}
    set channel_min 60.0
    set halo 5.0
    set top_pitch 6.9
    set top_offset 0.8
    set line_master sky130_sram_2kbyte_1rw1r_32x512_8
    set coef_master sky130_sram_1kbyte_1rw1r_32x256_8
    set row_orient {0 MX 1 R0 2 R0}
    set sides {
        west  {pix_clk pix_rst_n pix_in_*}
        east  {pix_out_*}
        south {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}
        north {scan_en test_mode scan_in* scan_out*}
    }
    set chain_clocks {0 pix_clk 1 pix_clk 2 pix_clk 3 pix_clk 4 pix_clk 5 pix_clk 6 pix_clk 7 hclk}
    set signal_top_layer met4

    set die [$block getDieArea]
    set core [$block getCoreArea]

    # outline
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {$outline ne $frozen_outline} {
        fail "die and core are [lmap value $outline {um $value}] um, not the frozen [lmap value $frozen_outline {um $value}]"
    } else {
        pass [format "die %.2f x %.2f um (%.0f um2, %.4f:1) and core as frozen" [um [$die dx]] [um [$die dy]] \
            [expr {[um [$die dx]] * [um [$die dy]]}] [expr {double([$die dx]) / [$die dy]}]]
    }

    # starting utilization, from the synthesized netlist
    set netlist_area 0.0
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(SYNTH_ODB)
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $netlist_area / $core_area}]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        fail [format "starting utilization %.2f%% (target %.1f%%)" $utilization $utilization_target]
    } else {
        pass [format "starting utilization %.2f%% of a %.0f um2 core" $utilization $core_area]
    }

    # macros
    set before $failures
    set line [dict create]
    set coef {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        if {$master eq $line_master && [regexp {bank\D*(\d+)\D*slice\D*(\d+)} [$inst getName] -> bank slice]} {
            dict set line $bank,$slice $inst
        } elseif {$master eq $coef_master} {
            lappend coef $inst
        } else {
            fail "unexpected macro [$inst getName] ($master)"
        }
    }
    if {[dict size $line] != 9 || [llength $coef] != 1} {
        error "found [dict size $line] line-buffer and [llength $coef] coefficient macros"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            fail "[$inst getName] is off the manufacturing grid"
        }
        if {[$inst getOrient] eq "MX"} {
            set read_edge [expr {[um [$box yMin]] + $top_offset}]
        } else {
            set read_edge [expr {[um [$box yMax]] - $top_offset}]
        }
        set steps [expr {$read_edge / $top_pitch}]
        if {abs($steps - round($steps)) * $top_pitch > 0.003} {
            fail [format "%s read edge is not %.1f um outside a multiple of %.1f um" [$inst getName] $top_offset $top_pitch]
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "[$inst getName] overlaps [$other getName]"
            }
        }
    }

    # line-buffer arrangement
    for {set bank 0} {$bank < 3} {incr bank} {
        for {set slice 0} {$slice < 3} {incr slice} {
            set inst [dict get $line $bank,$slice]
            set box [$inst getBBox]
            if {[$inst getOrient] ne [dict get $row_orient $slice]} {
                fail "bank $bank slice $slice is [$inst getOrient], not [dict get $row_orient $slice]"
            }
            if {$bank > 0} {
                set west [[dict get $line [expr {$bank - 1}],$slice] getBBox]
                set gap [um [expr {[$box xMin] - [$west xMax]}]]
                if {$gap < $channel_min} {
                    fail [format "channel west of bank %d slice %d is %.1f um" $bank $slice $gap]
                }
            } else {
                set gap [um [expr {[$box xMin] - [$core xMin]}]]
                if {$gap < $channel_min} {
                    fail [format "channel west of bank 0 slice %d is %.1f um" $slice $gap]
                }
            }
            if {$slice > 0} {
                set north [[dict get $line $bank,[expr {$slice - 1}]] getBBox]
                set gap [um [expr {[$north yMin] - [$box yMax]}]]
                if {$gap < $channel_min} {
                    fail [format "channel north of bank %d slice %d is %.1f um" $bank $slice $gap]
                }
            }
        }
    }
    set field_east [[dict get $line 2,0] getBBox]
    if {[um [$field_east xMax]] > [um [$core xMin]] + 0.7 * [um [$core dx]]} {
        fail "the line-buffer field reaches past 70% of the core width"
    }
    set coef_box [[lindex $coef 0] getBBox]
    if {[[lindex $coef 0] getOrient] ne "R0"} {
        fail "the coefficient macro is [[lindex $coef 0] getOrient], not R0"
    }
    if {[$coef_box xMin] < [$field_east xMax] || [$coef_box yMax] > [$core yMin] + [$core dy] / 2} {
        fail "the coefficient macro is not in the south-east"
    }
    if {$failures == $before} {
        pass "arrangement, orientation and channels of [llength $macros] macros"
    }

    # keep-outs: no row within the halo of a macro, no cell on a macro
    set halo_dbu [expr {round($halo * $dbu) - 5}]
    set crowded 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box xMin] < [$box xMax] + $halo_dbu
                && [$row_box yMax] > [$box yMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu} {
                incr crowded
            }
        }
    }
    set covered 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr covered
            }
        }
    }
    if {$crowded > 0} {
        fail "$crowded row segments lie within the $halo um halo of a macro"
    }
    if {$covered > 0} {
        fail "$covered cells are placed on a macro"
    }
    if {$crowded == 0 && $covered == 0} {
        pass "halos of $halo um are free of rows and cells"
    }

    # drivers at the SRAM input pins
    set driver_reach 30.0
    set inputs 0
    set far_inputs {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            incr inputs
            set pin [$iterm getBBox]
            set nearest ""
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [[$driver getInst] getBBox]
                set dx [expr {max(0, [$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax])}]
                set dy [expr {max(0, [$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax])}]
                set nearest [um [expr {$dx + $dy}]]
            }
            if {$nearest eq "" || $nearest > $driver_reach} {
                lappend far_inputs "[$inst getName]/[[$iterm getMTerm] getName] $nearest"
            }
        }
    }
    if {$inputs == 0 || [llength $far_inputs] > 0} {
        fail "[llength $far_inputs] of $inputs SRAM input pins have no driver within $driver_reach um, first [lrange $far_inputs 0 4]"
    } else {
        pass "$inputs SRAM input pins driven from within $driver_reach um"
    }

    # capture registers beside the read ports
    set capture_reach 40.0
    set captured 0
    set far 0
    dict for {key inst} $line {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set flop [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} continue
                incr captured
                lassign [$flop getLocation] x y
                set gap [expr {[$inst getOrient] eq "MX" ? [$box yMin] - $y : $y - [$box yMax]}]
                if {$gap < 0 || $gap > $capture_reach * $dbu || $x < [$box xMin] || $x > [$box xMax]} {
                    incr far
                }
            }
        }
    }
    if {$captured < 9 * 24 || $far > 0} {
        fail "$captured capture registers hang directly on the read ports, $far of them beyond $capture_reach um"
    } else {
        pass "$captured capture registers within $capture_reach um of their read ports"
    }

    # pin sides and layers
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "met5"} {
                        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
            continue
        }
        set name [$bterm getName]
        set wanted ""
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set wanted $side
                }
            }
        }
        set pins [$bterm getBPins]
        if {$wanted eq "" || [llength $pins] != 1} {
            fail "port $name has no side in the plan or is not placed once"
            incr misplaced
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $signal_top_layer] getRoutingLevel]} {
            fail "port $name on $layer, above $signal_top_layer"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : $y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : "inside"}]
        if {$side ne $wanted} {
            fail "port $name is on the $side edge, not the $wanted"
            incr misplaced
        }
    }
    if {$misplaced == 0} {
        pass "every port on its side"
    }

    # routing layers in the flow's settings and the database
    set config [read [set channel [open $::env(FLOW_CONFIG)]]]
    close $channel
    if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config -> max_layer] || $max_layer ne $signal_top_layer} {
        fail "the flow does not route signals at most on $signal_top_layer"
    } else {
        pass "signal routing limited to $signal_top_layer"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[lindex [[$net getWire] getBBox] 0] eq ""} continue
        fail "signal net [$net getName] is routed already; check it with the router's own layer limit"
        break
    }

    # scan chains
    proc sinks {net} {
        # the pins that a net reaches through buffers, as "port NAME" or "INSTANCE PIN"
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(buf|clkbuf|dlygate4sd\d)_\d+$} [$master getName]]} {
                lappend found {*}[sinks [[[$iterm getInst] findITerm X] getNet]]
            } else {
                lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        return $found
    }
    proc clock_of {iterm} {
        for {set depth 0} {$depth < 32} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return ""
            }
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set next ""
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                foreach pin {CLK A} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        set next [$inst findITerm $pin]
                        break
                    }
                }
            }
            if {$next eq ""} {
                return ""
            }
            set iterm $next
        }
        return ""
    }

    set scan_flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match *__sdf* [[$inst getMaster] getName]]} {
            dict set scan_flops [$inst getName] 0
        }
    }
    set lengths [dict create]
    dict for {chain clock} $chain_clocks {
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            set scan_pins {}
            foreach pin [sinks $source] {
                lassign $pin owner name
                if {$name eq "SCD" || ($owner eq "port" && [string match scan_out* $name])} {
                    lappend scan_pins $pin
                }
            }
            if {[llength $scan_pins] != 1} {
                fail "chain $chain forks or breaks after [expr {$last eq "" ? "its input" : $last}]: [llength $scan_pins] scan loads"
                break
            }
            lassign [lindex $scan_pins 0] name pin
            if {$name eq "port"} {
                if {$pin ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on port $pin"
                }
                break
            }
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                fail "chain $chain passes $name twice or through a cell that is no scan flop"
                break
            }
            dict set scan_flops $name 1
            set inst [$block findInst $name]
            set own [clock_of [$inst findITerm CLK]]
            if {$own ne $clock} {
                fail "chain $chain ($clock) holds $name on '$own'"
            }
            set last $name
            set source [[$inst findITerm Q] getNet]
            incr length
        }
        dict set lengths $chain $length
        if {$last ne ""} {
            # a synchronizer's first stage feeds only the D pin of the next stage, on its own clock
            set functional {}
            foreach pin [sinks [[[$block findInst $last] findITerm Q] getNet]] {
                lassign $pin owner name
                if {$name ne "SCD" && !($owner eq "port" && [string match scan_out* $name])} {
                    lappend functional $pin
                }
            }
            if {[llength $functional] == 1 && [lindex $functional 0 1] eq "D"
                && [clock_of [[$block findInst [lindex $functional 0 0]] findITerm CLK]] eq $clock} {
                fail "chain $chain ends on $last, which feeds one flop of its clock alone (a synchronizer's first stage)"
            }
        }
    }
    set unchained [dict size [dict filter $scan_flops value 0]]
    if {$unchained > 0} {
        fail "$unchained scan flops are on no chain"
    }
    set pixel [lmap chain {0 1 2 3 4 5 6} {dict get $lengths $chain}]
    set shortest [tcl::mathfunc::min {*}$pixel]
    set longest [tcl::mathfunc::max {*}$pixel]
    if {$shortest == 0 || $longest > 1.1 * $shortest} {
        fail "pixel chains hold $shortest to $longest flops, more than 10% apart"
    } else {
        pass "chains: [dict values $lengths] flops, each on one clock"
    }

    # pixel input registers at their pins
    lassign [pin_stage_bound $block] findings summary
    foreach finding $findings {
        fail $finding
    }
    if {[llength $findings] == 0} {
        pass $summary
    }
} message]} {
    puts "FAIL the check could not run: $message"
    incr failures
}

puts "floorplan check: $failures findings"
exit [expr {$failures > 0}]
