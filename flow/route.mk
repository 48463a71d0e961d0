include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# One tree for each clock, with every clock gate and macro clock pin as a sink of it, so the tree
# builder makes no separate macro tree that it would balance by delay chains.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-sink_clustering_size 10 -sink_clustering_max_diameter 40 -distance_between_buffers 600 \
	-buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS = 1

# layout
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
