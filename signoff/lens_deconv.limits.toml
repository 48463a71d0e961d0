kind = "block"
kit = "sky130hd"
# about 40,000 cells, as the requirements give
cells = 40000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 1.0
max_fanout = 20
max_delay_ns = 12.5

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["pix_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_out_ready"]
modes = ["func"]
input_ns = [0.0, 8.1]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 8.1]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 1.0

[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

[[goal]]
figure = "pixel_rate_mpix_s"
value = "bench_pixels_per_clock * 1000 / period_ns"
min = 80.0

[[goal]]
figure = "bench_latency_excess_cycles"
max = 24

# outline fixed at RTL freeze: 3238.26 x 2158.84 um, 1.5:1, 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6990000
max = 6991800
