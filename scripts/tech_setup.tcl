#!/usr/bin/env tclsh
# Usage: tclsh scripts/tech_setup.tcl OUT_DIR
# Writes the flow's view of sky130hd into OUT_DIR from the installed kit: a platform overlay
# for ORFS, cell lists, per-corner wire RC and run-time copies of the SRAM views.

set out [file normalize [lindex $argv 0]]
if {$out eq ""} {
    puts stderr "usage: tclsh scripts/tech_setup.tcl OUT_DIR"
    exit 2
}

set pdk $::env(PDK_ROOT)/sky130A
set stock $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $pdk/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $pdk/libs.ref/sky130_sram_macros
set rc_dir $pdk/libs.tech/openlane

set corner_libs [dict create \
    slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rules [dict create \
    slow $rc_dir/rules.openrcx.sky130A.max.calibre \
    fast $rc_dir/rules.openrcx.sky130A.min.calibre]
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set prefix sky130_fd_sc_hd__

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc require {path} {
    if {![file exists $path]} {
        puts stderr "tech_setup: $path is missing from the installed kit"
        exit 1
    }
    return $path
}

proc cells_matching {cells patterns} {
    set found {}
    foreach cell $cells {
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

file delete -force $out
file mkdir $out/lib $out/lef $out/sky130hd

# kit cells
set kit_cells {}
foreach {whole name} [regexp -all -inline {cell \(\"([^\"]+)\"\)} [read_text [require [dict get $corner_libs slow]]]] {
    if {[string match ${prefix}* $name]} {
        lappend kit_cells [string range $name [string length $prefix] end]
    }
}
set kit_cells [lsort -unique $kit_cells]
if {[llength $kit_cells] < 300} {
    puts stderr "tech_setup: only [llength $kit_cells] cells read from the slow Liberty"
    exit 1
}

# don't-use for the whole flow
# The kit's own exclusion list carries the cells with known layout or model faults. Flops and latches
# are cut down to the three families that have a scan twin (dfxtp, dfrtp, dfstp), and clock gating uses
# only sdlclkp, whose SCE pin takes scan_en.
set excluded [split [string trim [read_text [require $rc_dir/sky130_fd_sc_hd/drc_exclude.cells]]] "\n"]
set excluded [lmap name $excluded {string range [string trim $name] [string length $prefix] end}]
set flow_dont_use [concat $excluded [cells_matching $kit_cells {
    dfbb* dfrbp* dfrtn* dfsbp* dfxbp* edf* dlx* dlr* dlclkp*
    sdfbb* sdfrbp* sdfrtn* sdfsbp* sdfxbp* sedf*
    ebuf* einv* probe* lpflow* macro_sparecell
}]]

# Delay cells are barred as well, since the resizer takes them for port and repair buffers. Hold
# repair frees the hold-buffer list for its own step.
lappend flow_dont_use {*}[cells_matching $kit_cells {clkdlybuf* dlygate* dlymetal*}]

# don't-use in synthesis only
# Synthesis maps logic with plain gates. Scan flops come in after the floorplan and clock buffers
# only with the clock tree.
set synth_dont_use [cells_matching $kit_cells {sdf* sdlclkp* clkbuf* clkinv* bufbuf* bufinv*}]

set clock_buffers [cells_matching $kit_cells {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}]
set clock_gates [cells_matching $kit_cells {sdlclkp_*}]
set hold_buffers [cells_matching $kit_cells {dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1}]
set scan_twins [dict create dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp]
dict for {plain scan} $scan_twins {
    foreach drive {1 2 4} {
        if {"${plain}_$drive" ni $kit_cells || "${scan}_$drive" ni $kit_cells} {
            puts stderr "tech_setup: ${plain}_$drive has no scan twin ${scan}_$drive in the kit"
            exit 1
        }
    }
}
foreach name [concat $clock_buffers $clock_gates] {
    if {$name in $flow_dont_use} {
        puts stderr "tech_setup: $name is listed for use and barred at once"
        exit 1
    }
}

proc with_prefix {names} {
    return [lmap name $names {string cat $::prefix $name}]
}

# SRAM Liberty
# The typical view's 0.04 ns limit on address and mask pins stops repair at the slow corner, since no
# driver meets it. The copies drop it, so the SDC's 1.0 ns limit holds there. Each corner gets its own
# library name, so OpenSTA keeps both.
set sram_libs [dict create slow {} fast {}]
foreach sram $srams {
    set text [read_text [require $sram_dir/lib/${sram}_TT_1p8V_25C.lib]]
    set dropped [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
    if {$dropped == 0} {
        puts stderr "tech_setup: no 0.04 ns pin limit found in $sram"
        exit 1
    }
    foreach corner {slow fast} {
        set copy $text
        if {![regsub {library \(([^)]+)\)} $copy "library (\\1_$corner)" copy]} {
            puts stderr "tech_setup: no library group in $sram"
            exit 1
        }
        set path $out/lib/${sram}_TT_1p8V_25C_$corner.lib
        write_text $path $copy
        dict lappend sram_libs $corner $path
    }
    puts "tech_setup: $sram Liberty without $dropped pin slew limits"
}

# SRAM LEF
# The kit's abstracts carry no antenna data, so the router would see nothing to protect. Each input pin
# gets a gate area, and antenna repair then guards the nets into the macros.
set sram_lefs {}
foreach sram $srams {
    set text [read_text [require $sram_dir/lef/$sram.lef]]
    set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
    if {$added == 0} {
        puts stderr "tech_setup: no input pins found in $sram LEF"
        exit 1
    }
    set path $out/lef/$sram.lef
    write_text $path $text
    lappend sram_lefs $path
    puts "tech_setup: $sram LEF with antenna gate area on $added input pins"
}

# wire RC
# Layers and vias that the block routes on take the fit to its own extraction (flow/wire_rc_fit.csv,
# written by scripts/fit_wire_rc.py). The others take the calibre rules' resistance and the capacitance
# of a wire between the layers below and above it, with a neighbour one free track away on each side.
# The slow corner never goes below the stock platform's estimate and the fast corner never above it.
set fit [dict create]
set fit_path [file join [file dirname [file dirname [file normalize [info script]]]] flow wire_rc_fit.csv]
foreach line [split [read_text [require $fit_path]] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "corner,*" $line]} continue
    lassign [split $line ,] corner layer resistance capacitance
    dict set fit $corner $layer [list $resistance $capacitance]
}
foreach corner [dict keys $corner_rules] {
    if {![dict exists $fit $corner]} {
        puts stderr "tech_setup: $fit_path has no $corner corner"
        exit 1
    }
}

proc rule_tables {path} {
    set tables [dict create]
    set lines [split [read_text $path] "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {![regexp {^Metal (\d+) (RESOVER|OVER|UNDER)\s*(.*)$} $line -> metal kind rest]} continue
        set header [string trim [lindex $lines [expr {$index + 1}]]]
        if {![regexp {^DIST count (\d+) width ([\d.]+)} $header -> count width]} continue
        set rows {}
        for {set row [expr {$index + 2}]} {[string trim [lindex $lines $row]] ne "END DIST"} {incr row} {
            set values [string trim [lindex $lines $row]]
            if {$values ne ""} { lappend rows $values }
        }
        dict set tables "$metal [string trim "$kind $rest"]" [list $width $rows]
        set index $row
    }
    return $tables
}

proc interpolate_cap {rows spacing} {
    # rows: distance coupling fringe resistance; the last row is the wire alone
    set points [lrange $rows 0 end-1]
    set previous [lindex $points 0]
    foreach point $points {
        lassign $point distance coupling fringe
        if {$distance >= $spacing} {
            lassign $previous low_distance low_coupling low_fringe
            if {$distance == $low_distance} {
                return [expr {$fringe + 2 * $coupling}]
            }
            set share [expr {($spacing - $low_distance) / ($distance - $low_distance)}]
            set low_total [expr {$low_fringe + 2 * $low_coupling}]
            set high_total [expr {$fringe + 2 * $coupling}]
            return [expr {$low_total + $share * ($high_total - $low_total)}]
        }
        set previous $point
    }
    lassign [lindex $points end] distance coupling fringe
    return [expr {$fringe + 2 * $coupling}]
}

# rules index, layer, pitch (um) and the stock platform's estimate (kohm/um, pF/um)
set layers {
    1 li1  0.46 7.176e-02 1.499e-04
    2 met1 0.34 8.929e-04 1.72375e-04
    3 met2 0.46 8.929e-04 1.36233e-04
    4 met3 0.68 1.567e-04 2.14962e-04
    5 met4 0.92 1.567e-04 1.48128e-04
    6 met5 3.40 1.781e-05 1.54087e-04
}
set stock_rc [read_text [require $stock/setRC.tcl]]
foreach {metal layer pitch resistance capacitance} $layers {
    if {![regexp "set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $stock_rc -> stock_c stock_r]
        || abs($stock_c - $capacitance) > 1e-9 || abs($stock_r - $resistance) > 1e-9} {
        puts stderr "tech_setup: the stock setRC.tcl no longer gives $layer as $resistance and $capacitance"
        exit 1
    }
}

set rc_rows {}
dict for {corner rules} $corner_rules {
    set tables [rule_tables [require $rules]]
    foreach {metal layer pitch stock_r stock_c} $layers {
        lassign [dict get $tables "$metal RESOVER 0"] width rows
        set resistance [lindex [lindex $rows 0] 3]
        set below [expr {$metal - 1}]
        set above [expr {$metal + 1}]
        if {[dict exists $tables "$metal OVER $below UNDER $above"]} {
            set key "$metal OVER $below UNDER $above"
        } elseif {[dict exists $tables "$metal UNDER $above"]} {
            set key "$metal UNDER $above"
        } else {
            set key "$metal OVER $below"
        }
        lassign [dict get $tables $key] width rows
        set spacing [expr {2 * $pitch - $width}]
        set capacitance [interpolate_cap $rows $spacing]
        if {[dict exists $fit $corner $layer]} {
            lassign [dict get $fit $corner $layer] fit_r fit_c
            set resistance [expr {$fit_r * 1e-3}]
            set capacitance [expr {$fit_c * 1e-3}]
            set key fit
        }
        if {$corner eq "slow"} {
            set resistance [expr {max($resistance, $stock_r)}]
            set capacitance [expr {max($capacitance, $stock_c)}]
        } else {
            set resistance [expr {min($resistance, $stock_r)}]
            set capacitance [expr {min($capacitance, $stock_c)}]
        }
        lappend rc_rows [list $corner $layer $resistance $capacitance $key]
    }
}

# via resistance (kohm a cut) from the fit, or from the stock platform where the block has no such via,
# since the rules do not carry it
set stock_vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} $stock_rc]
if {[llength $stock_vias] != 15} {
    puts stderr "tech_setup: expected five via resistances in the stock setRC.tcl"
    exit 1
}
set via_rows {}
foreach corner [dict keys $corner_rules] {
    foreach {line via stock_r} $stock_vias {
        set resistance $stock_r
        set source stock
        if {[dict exists $fit $corner $via]} {
            set resistance [expr {[lindex [dict get $fit $corner $via] 0] * 1e-3}]
            set resistance [expr {$corner eq "slow" ? max($resistance, $stock_r) : min($resistance, $stock_r)}]
            set source fit
        }
        lappend via_rows [list $corner $via $resistance $source]
    }
}

set rc "# generated by scripts/tech_setup.tcl from [file tail $fit_path], [file tail [dict get $corner_rules slow]] and [file tail [dict get $corner_rules fast]]\n"
append rc "# layer resistance in kohm/um and capacitance in pF/um, per corner when the session has two\n"
append rc "set rc_corners \[expr {\[sta::multi_scene\] ? {slow fast} : {slow}}\]\n"
append rc "foreach rc_corner \$rc_corners {\n"
append rc "  set corner_args \[expr {\[llength \$rc_corners\] > 1 ? \[list -corner \$rc_corner\] : {}}\]\n"
append rc "  switch \$rc_corner {\n"
foreach corner {slow fast} {
    append rc "    $corner {\n"
    foreach row $rc_rows {
        lassign $row row_corner layer resistance capacitance key
        if {$row_corner ne $corner} continue
        append rc [format "      set_layer_rc {*}\$corner_args -layer %-4s -resistance %.4e -capacitance %.4e\n" \
            $layer $resistance $capacitance]
    }
    foreach row $via_rows {
        lassign $row row_corner via resistance
        if {$row_corner ne $corner} continue
        append rc [format "      set_layer_rc {*}\$corner_args -via %-4s -resistance %.4e\n" $via $resistance]
    }
    append rc "    }\n"
}
append rc "  }\n"
append rc "  set_wire_rc {*}\$corner_args -signal -layers {met2 met3}\n"
append rc "  set_wire_rc {*}\$corner_args -clock -layers {met3 met4}\n"
append rc "}\n"
write_text $out/sky130hd/setRC.tcl $rc

# platform overlay
# Every stock file is linked except config.mk and setRC.tcl, which are this set-up's own.
foreach entry [glob -directory $stock *] {
    set name [file tail $entry]
    if {$name in {config.mk setRC.tcl}} continue
    file link -symbolic $out/sky130hd/$name $entry
}

set config "# generated by scripts/tech_setup.tcl\n"
append config "include $stock/config.mk\n\n"
append config "export SLOW_LIB_FILES = [dict get $corner_libs slow] [dict get $sram_libs slow]\n"
append config "export FAST_LIB_FILES = [dict get $corner_libs fast] [dict get $sram_libs fast]\n"
append config "export LIB_FILES = \$(SLOW_LIB_FILES)\n"
append config "export ADDITIONAL_LEFS += $sram_lefs\n"
append config "export DONT_USE_CELLS += [with_prefix $flow_dont_use]\n"
append config "export SYNTH_DONT_USE_CELLS = [with_prefix $synth_dont_use]\n"
append config "export CTS_BUF_LIST = [with_prefix $clock_buffers]\n"
append config "export CLOCK_GATE_CELLS = [with_prefix $clock_gates]\n"
append config "export HOLD_BUFFER_CELLS = [with_prefix $hold_buffers]\n"
append config "export SCAN_TWINS = [join [lmap {plain scan} $scan_twins {string cat $prefix$plain : $prefix$scan}]]\n"
write_text $out/sky130hd/config.mk $config

set summary "corner layer resistance_kohm_per_um capacitance_pf_per_um source\n"
foreach row $rc_rows {
    lassign $row corner layer resistance capacitance key
    append summary [format "%s %s %.4e %.4e {%s}\n" $corner $layer $resistance $capacitance $key]
}
foreach row $via_rows {
    lassign $row corner via resistance source
    append summary [format "%s %s %.4e - %s\n" $corner $via $resistance $source]
}
write_text $out/rc_summary.txt $summary
puts "tech_setup: [llength $flow_dont_use] cells barred, [llength $synth_dont_use] more in synthesis"
puts "tech_setup: written to $out"
