# clocks
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Functional mode holds the scan enable and the reset bypass off. The flow leaves both free
# (FLOW_SCAN_FREE), so the shift paths through the same flops get hold repair as well.
set test_ports [get_ports {scan_en test_mode}]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 $test_ports
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry twice the variation of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# electrical limits
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
set_max_fanout 20 [current_design]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set bus_outside [at_mean_arrival hclk]

# pixel input
set pix_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_frame_start pix_in_line_start}]
set_input_delay {*}$pix_outside -max 5.0 $pix_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_inputs

# pixel output
set_input_delay {*}$pix_outside -max 8.1 [get_ports pix_out_ready]
set_input_delay {*}$pix_outside -min 0.0 [get_ports pix_out_ready]
set pix_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_frame_start pix_out_line_start}]
set_output_delay {*}$pix_outside -max 8.1 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_outputs

# ahb-lite
# hresetn is released on hclk, so its release is timed like any bus input.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$bus_outside -max 9.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$bus_outside -max 9.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# scan
# chains 0 to 6 are on pix_clk and chain 7 on hclk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside -max 6.25 $pix_scan_in
set_input_delay {*}$pix_outside -min 0.0 $pix_scan_in
set_output_delay {*}$pix_outside -max 6.25 $pix_scan_out
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_out
set_input_delay {*}$bus_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    # Against both clocks, so that hold repair reaches the flops of chain 7 on hclk as well; the
    # hold check between the clocks is dropped below.
    set_input_delay {*}$pix_outside -max 6.25 $test_ports
    set_input_delay {*}$pix_outside -min 0.0 $test_ports
    set_input_delay {*}$bus_outside -max 6.25 -add_delay $test_ports
    set_input_delay {*}$bus_outside -min 0.0 -add_delay $test_ports
    # Setup from scan_en counts only in shift mode, at 40 ns, where sign-off times it; test_mode is
    # held through the test and timed in no mode. Within the flow setup would have scan_en reach
    # every flop in one pixel period, so it is not repaired here.
    set_false_path -setup -from $test_ports
}

# pixel reset
# pix_rst_n comes from the chip's reset controller with no timing to either clock. Its assertion is
# asynchronous and its release is resynchronized, so only its wire delay is bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# clock crossings
# pix_clk and hclk are asynchronous. Every path between them ends in a synchronizer or in a register
# that a synchronized handshake holds stable, so its delay is bounded to one pixel period and its
# hold check is dropped.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
