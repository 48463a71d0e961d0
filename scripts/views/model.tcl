foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# every loaded net annotated
# Unloaded outputs (tie cells, dummy clock loads, an unread input) have no wire and are left out.
# Nets that are open in the layout are only partly annotated and are counted, not refused.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set loaded 0
set partial 0
foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "partially unannotated"} {
        incr partial
        continue
    }
    set block [ord::get_db_block]
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $name]
    }
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads > 0} {
        incr loaded
        puts "views: $name drives loads without parasitics"
    }
}
if {$loaded > 0} {
    exit 1
}
puts "views: every loaded net annotated, $partial partly (open nets)"

# figures for the port SDC and the manual
set file [open $::env(VIEWS_FIGURES) w]
foreach clock {pix_clk hclk} {
    puts $file [format "mean_arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}
puts $file [format "setup_slack %.3f" [sta::worst_slack -max]]
puts $file [format "hold_slack %.3f" [sta::worst_slack -min]]
close $file

write_timing_model -library_name lens_deconv_$::env(VIEWS_CORNER) -cell_name lens_deconv $::env(VIEWS_LIB)
