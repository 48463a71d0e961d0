export DESIGN_NAME = lens_deconv
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow
export TECH_DIR ?= $(PROJECT_DIR)/build/tech
export PLATFORM_DIR = $(TECH_DIR)/sky130hd
# Threads of every step, pinned so that a run repeats exactly. Runs 8 to 12 ran at 8; the final run
# of release 1.0 runs at 12 to end inside the session (cts-11s at 4 threads gave the same figures as
# run 12 at 8, runs/clock_tree.rst).
export NUM_CORES = 12

# synthesis
BASIS_COUNT ?= 3
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export VERILOG_TOP_PARAMS = BASIS_COUNT $(BASIS_COUNT)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500

# constraints
# The flow times the design with scan_en and test_mode free, so shift paths are repaired too.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export LENS_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1
export CORNERS = slow fast

# floorplan
# outline fixed at RTL freeze, derived from the frozen netlist in the plan
export DIE_AREA = 0 0 3238.26 2158.84
export CORE_AREA = 10.12 32.64 3227.82 2127.04
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/capture_place.tcl
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
# Repeaters that repair puts on long nets over an SRAM can be 1 mm from the nearest free site.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# setup margin of each stage's repair: its guard band plus the release target of 0.40 ns at sign-off,
# both derived in the margin record
export SETUP_MARGIN_PLACE = 0.55
export SETUP_MARGIN_CTS = 0.50
export SETUP_MARGIN_GRT = 0.40
export SETUP_MARGIN_DRT = 0.45

# clock tree
# One tree for each clock, with every clock gate and macro clock pin as a sink of it, so the tree
# builder makes no separate macro tree that it would balance by delay chains.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-sink_clustering_size 10 -sink_clustering_max_diameter 40 -distance_between_buffers 600 \
	-buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
export SKIP_CTS_REPAIR_TIMING = 1
# the specification's transition limit for every pin of a clock tree (ns), held by the repair check
# on the routed database (flow/eco_check.tcl)
export CLOCK_TRANSITION_LIMIT = 0.5
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose

# detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post_drt.tcl
export SKIP_REPORT_METRICS = 1

# layout
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
