BUILD ?= build
RESULTS ?= $(CURDIR)/$(BUILD)/flow/results/sky130hd/lens_deconv/base
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# The kit's functional models with a 1 ns clock-to-output on every flop and latch. With none, a flop
# behind more zero-delay clock buffers or a clock gate could take the new value of its neighbour.
GATE_SIM = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -o $(1) $(2) $(CHECKS)/sram_models.v \
	$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# the latest stage of the flow that has been run
SCAN_ODB ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
FOURSTATE_NETLIST ?= $(RESULTS)/1_2_yosys.v

.PHONY: scan-sim scan-sim-fault fourstate fourstate-fault

# SRAM models, quiet and with the memory declared ahead of its first use, which Icarus requires
$(CHECKS)/sram_models.v: $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(CHECKS)
	{ echo '`timescale 1ns / 1ps'; cat $^; } | sed \
		-e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
		-e 's/if (!csb0 && !web0 && !csb1 && (addr0 == addr1))/if (VERBOSE \&\& !csb0 \&\& !web0 \&\& !csb1 \&\& (addr0 == addr1))/' \
		-e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
		-e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' > $@
	test $$(grep -c 'parameter VERBOSE = 0' $@) -eq 2
	test $$(grep -c 'reg \[DATA_WIDTH-1:0\] mem ' $@) -eq 2

# scan shift through every chain of the stitched netlist
# $(1) work folder, $(2) extra settings for the chain script
define scan_shift
	test -f "$(SCAN_ODB)" || { echo "no placed database in $(RESULTS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp $(SCAN_ODB) $(1)/design.odb
	cmp -s $(SCAN_ODB) $(1)/design.odb || { echo "$(SCAN_ODB) changed while it was copied"; exit 1; }
	echo "$(SCAN_ODB)" > $(1)/source.txt
	$(2) SCAN_ODB=$(1)/design.odb SCAN_OUT=$(1) SCAN_NETLIST=$(1)/lens_deconv_scan.v \
		openroad -exit -no_splash -no_init -threads 4 tests/scan/chains.tcl > $(1)/chains.log 2>&1 \
		|| { cat $(1)/chains.log; exit 1; }
	cat $(1)/chains.txt
	$(call GATE_SIM,$(1)/scan_shift.vvp,tests/scan/scan_shift_tb.sv $(1)/chain_probes.v $(1)/lens_deconv_scan.v)
endef

scan-sim: $(CHECKS)/sram_models.v
	$(call scan_shift,$(CHECKS)/scan,)
	vvp -n $(CHECKS)/scan/scan_shift.vvp > $(CHECKS)/scan/scan_shift.log || { cat $(CHECKS)/scan/scan_shift.log; exit 1; }
	cat $(CHECKS)/scan/scan_shift.log

# the scan input of one flop in the middle of chain 3 left open: the run must fail on that chain alone
scan-sim-fault: $(CHECKS)/sram_models.v
	$(call scan_shift,$(CHECKS)/scan_fault,SCAN_CUT_CHAIN=3)
	grep 'left open' $(CHECKS)/scan_fault/chains.log
	if vvp -n $(CHECKS)/scan_fault/scan_shift.vvp > $(CHECKS)/scan_fault/scan_shift.log; then \
		echo "scan-sim-fault: the cut chain passed"; exit 1; fi
	grep -E '^chain [0-7]: .* misses' $(CHECKS)/scan_fault/scan_shift.log
	grep -q 'SCAN SHIFT FAIL' $(CHECKS)/scan_fault/scan_shift.log
	test $$(grep -cE '^chain [0-7]: .* [1-9][0-9]* misses' $(CHECKS)/scan_fault/scan_shift.log) -eq 1
	grep -qE '^chain 3: .* [1-9][0-9]* misses' $(CHECKS)/scan_fault/scan_shift.log
	echo "scan-sim-fault: the cut chain failed as expected"

# four-state reset of the synthesized netlist, with either reset released first
fourstate: $(CHECKS)/sram_models.v
	test -f "$(FOURSTATE_NETLIST)" || { echo "no netlist $(FOURSTATE_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS)/fourstate
	$(call GATE_SIM,$(CHECKS)/fourstate/reset.vvp,tests/fourstate/reset_tb.sv $(FOURSTATE_NETLIST))
	for order in pixel_first bus_first; do \
		vvp -n $(CHECKS)/fourstate/reset.vvp +order=$$order > $(CHECKS)/fourstate/reset_$$order.log \
			|| { cat $(CHECKS)/fourstate/reset_$$order.log; exit 1; }; \
		cat $(CHECKS)/fourstate/reset_$$order.log; \
	done

# the reset pin of the output buffer's count bit 0 tied inactive: the pixel outputs must go unknown
fourstate-fault: $(CHECKS)/sram_models.v
	test -f "$(FOURSTATE_NETLIST)" || { echo "no netlist $(FOURSTATE_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS)/fourstate_fault
	python3 tests/fourstate/cut_reset.py $(FOURSTATE_NETLIST) 'buffer_count[0]_reg' $(CHECKS)/fourstate_fault/netlist.v
	$(call GATE_SIM,$(CHECKS)/fourstate_fault/reset.vvp,tests/fourstate/reset_tb.sv $(CHECKS)/fourstate_fault/netlist.v)
	if vvp -n $(CHECKS)/fourstate_fault/reset.vvp +order=pixel_first > $(CHECKS)/fourstate_fault/reset.log; then \
		echo "fourstate-fault: the cut reset passed"; exit 1; fi
	grep -m 4 -E 'FOURSTATE FAIL|pix_out_valid is' $(CHECKS)/fourstate_fault/reset.log
	grep -q 'pix_out_valid is' $(CHECKS)/fourstate_fault/reset.log
	echo "fourstate-fault: the cut reset failed as expected"
include tests/formal.mk
