# clocks
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Shift mode holds test_mode on, which bypasses the reset synchronizers. The tester holds test_mode
# through the whole test, so it is a constant here. scan_en is bounded from its port (below) to every
# scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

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

# pixel ports
set pix_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_frame_start pix_in_line_start pix_out_ready}]
set_input_delay {*}$pix_outside -max 10.0 $pix_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_inputs
set pix_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_frame_start pix_out_line_start}]
set_output_delay {*}$pix_outside -max 10.0 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_outputs

# ahb-lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$bus_outside -max 10.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# scan chains
# chains 0 to 6 are on pix_clk and chain 7 on hclk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside -max 10.0 $pix_scan_in
set_input_delay {*}$pix_outside -min 0.0 $pix_scan_in
set_output_delay {*}$pix_outside -max 10.0 $pix_scan_out
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_out
set_input_delay {*}$bus_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]

# scan enable
# The tester holds scan_en through each shift and each capture and changes it between them, 8 to
# 10 ns after an edge of the shift clocks (integration manual, Test). Its distribution from the port
# to every scan flop and clock gate is bounded here to 12.5 ns, so it settles by 22.5 ns after that
# edge, before the next one at 40 ns. It is bounded by its own delay, as the resets are: timed
# against the clocks as a port input, it would make each of its 5,315 scan flops and clock gates a
# port register, held to within 1.2 ns of the mean clock arrival, which the registers behind the
# line buffer's capture gates are not (run 20: up to 3.0 ns after it at ss). Its hold check is
# dropped: the clocks reach every flop within 8 ns of the edge at ss, before scan_en, whose window
# the project's own check times at each corner with the clocks' arrivals (make scan-en-timing).
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# resets
# pix_rst_n comes from the chip's reset controller with no timing to either clock. In shift mode
# both resets reach the registers of both clocks through the synchronizer bypass and are held by
# the tester, so only their wire delay is bounded. Timed from hclk, hresetn had 2.5 ns to the
# pix_clk registers after its 10 ns budget and missed by 0.75 ns.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports pix_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {pix_rst_n hresetn}]

# clock crossings
# pix_clk and hclk are asynchronous. No chain changes clock, so the only paths between them are the
# functional crossings, which end in synchronizers or handshake-held registers. Their delay is bounded
# to one pixel period and their hold check is dropped.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
