read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
set chain_count 8
set chain_clocks {pix_clk pix_clk pix_clk pix_clk pix_clk pix_clk pix_clk hclk}

proc verilog_name {inst} {
    return "\\[string map {\\ {}} [$inst getName]] "
}

proc is_repeater {inst} {
    return [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|clkinvlp)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {__(clk)?inv} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# scan inputs and scan outputs reached from a net through buffers and inverters, with the inversion on the way
proc scan_loads {net inverted} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[is_repeater $inst]} {
            lappend found {*}[scan_loads [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
        }
    }
    return $found
}

# clock port behind a clock pin, through clock buffers and gates
proc clock_port {net depth} {
    if {$net eq "NULL" || $depth > 32} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return [clock_port [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
        }
        if {[is_repeater $inst]} {
            return [clock_port [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

# chain tracing from each scan_in to its scan_out
set failed 0
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set inverted 0
    set members {}
    set end ""
    while {1} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set end "reaches port $target"
            }
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            set end "[$target getName] is already on chain [dict get $on_chain [$target getName]]"
            break
        }
        dict set on_chain [$target getName] $chain
        lappend members [list $target $inverted]
        set net [[$target findITerm Q] getNet]
    }
    if {$end ne ""} {
        utl::warn FLW 960 "scan chain $chain broken after [llength $members] flops: $end"
        set failed 1
        continue
    }

    set expected_clock [lindex $chain_clocks $chain]
    foreach member $members {
        set flop [lindex $member 0]
        set clock [clock_port [[$flop findITerm CLK] getNet] 0]
        if {$clock ne $expected_clock} {
            utl::warn FLW 961 "[$flop getName] on scan chain $chain is clocked by '$clock', not $expected_clock"
            set failed 1
        }
    }
    lappend chains [list $chain $expected_clock $members $inverted]
}

# flops left off every chain
set left 0
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr left
    }
}
if {$left > 0} {
    utl::warn FLW 962 "$left scan flops are on no chain"
    set failed 1
}
if {$failed} {
    utl::error FLW 963 "scan chains do not match the database"
}

# chain list and per-flop probes for the testbench
set list_file [open $out/chains.txt w]
set probe_file [open $out/chain_probes.v w]
puts $list_file "chain clock length output_inverted first last"
puts $probe_file "module chain_probes;"
foreach entry $chains {
    lassign $entry chain clock members inverted
    set first [string map {\\ {}} [[lindex $members 0 0] getName]]
    set last [string map {\\ {}} [[lindex $members end 0] getName]]
    puts $list_file "$chain $clock [llength $members] $inverted $first $last"
    puts $probe_file "  wire \[[expr {[llength $members] - 1}]:0\] chain${chain}_state;"
    puts $probe_file "  wire \[[expr {[llength $members] - 1}]:0\] chain${chain}_inverted;"
    set position 0
    foreach member $members {
        lassign $member flop flop_inverted
        puts $probe_file "  assign chain${chain}_state\[$position\] = scan_shift_tb.dut.[verilog_name $flop].Q;"
        puts $probe_file "  assign chain${chain}_inverted\[$position\] = 1'b$flop_inverted;"
        incr position
    }
}

puts $probe_file "  function automatic int length(input int chain);"
puts $probe_file "    case (chain)"
foreach entry $chains {
    puts $probe_file "      [lindex $entry 0]: length = [llength [lindex $entry 2]];"
}
puts $probe_file "      default: length = 0;"
puts $probe_file "    endcase"
puts $probe_file "  endfunction"
puts $probe_file "  function automatic logic output_inverted(input int chain);"
puts $probe_file "    case (chain)"
foreach entry $chains {
    puts $probe_file "      [lindex $entry 0]: output_inverted = 1'b[lindex $entry 3];"
}
puts $probe_file "      default: output_inverted = 1'bx;"
puts $probe_file "    endcase"
puts $probe_file "  endfunction"
foreach function {state inverted} {
    puts $probe_file "  function automatic logic $function\(input int chain, input int position\);"
    puts $probe_file "    case (chain)"
    foreach entry $chains {
        set chain [lindex $entry 0]
        puts $probe_file "      $chain: $function = chain${chain}_${function}\[position\];"
    }
    puts $probe_file "      default: $function = 1'bx;"
    puts $probe_file "    endcase"
    puts $probe_file "  endfunction"
}
puts $probe_file "endmodule"
close $list_file
close $probe_file

# a scan input left open in the middle of one chain
if {[info exists ::env(SCAN_CUT_CHAIN)]} {
    set members [lindex $chains $::env(SCAN_CUT_CHAIN) 2]
    set flop [lindex $members [expr {[llength $members] / 2}] 0]
    [$flop findITerm SCD] disconnect
    utl::info FLW 964 "scan input of [$flop getName] on chain $::env(SCAN_CUT_CHAIN) left open"
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
