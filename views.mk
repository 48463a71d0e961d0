# hand-off views of the routed block
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_OUT ?= $(BUILD)/views
VIEWS_GDS = $(VIEWS_ODB:.odb=.gds)
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS_KIT := $(PDK_ROOT)/sky130A
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS_SRAMS:%=$(TECH)/lef/%.lef)
VIEWS_OPENROAD := openroad -exit -no_splash -no_init -threads 1
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)

# corners: extraction rules and SRAM view
# The SRAMs have a typical view only, run-time copies of which stand for the slow and fast corners.
views_rules_ss_100C_1v60 := max
views_rules_tt_025C_1v80 := nom
views_rules_ff_n40C_1v95 := min
views_sram_ss_100C_1v60 := slow
views_sram_tt_025C_1v80 := slow
views_sram_ff_n40C_1v95 := fast
views_libs = $(VIEWS_KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	$(foreach sram,$(VIEWS_SRAMS),$(TECH)/lib/$(sram)_TT_1p8V_25C_$(views_sram_$(1)).lib)

VIEWS_FILES := $(addprefix $(VIEWS_OUT)/,lens_deconv.gds lens_deconv.lef lens_deconv.v lens_deconv_pg.v \
	$(VIEWS_CORNERS:%=spef/lens_deconv_%.spef) $(VIEWS_CORNERS:%=lib/lens_deconv_%.lib) \
	sdc/lens_deconv_func.sdc sdc/lens_deconv_shift.sdc)

.PHONY: views
views: $(VIEWS_FILES)
	ls -l $(VIEWS_FILES)
	cat $(VIEWS_OUT)/pins.txt

# layout
$(VIEWS_OUT)/lens_deconv.gds: $(VIEWS_GDS) scripts/views/gds_check.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) scripts/views/gds_check.py $< $(VIEWS_KIT)/libs.ref/sky130_sram_macros/gds
	cp $< $@.tmp
	mv $@.tmp $@

# netlists
$(VIEWS_OUT)/lens_deconv.v $(VIEWS_OUT)/lens_deconv_pg.v &: $(VIEWS_ODB) scripts/views/netlist.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_OUT)/lens_deconv.v.tmp VIEWS_NETLIST_SUPPLY=$(VIEWS_OUT)/lens_deconv_pg.v.tmp \
		$(VIEWS_OPENROAD) scripts/views/netlist.tcl > $(VIEWS_OUT)/logs/netlist.log \
		|| { tail -n 20 $(VIEWS_OUT)/logs/netlist.log; exit 1; }
	tail -n 2 $(VIEWS_OUT)/logs/netlist.log
	mv $(VIEWS_OUT)/lens_deconv.v.tmp $(VIEWS_OUT)/lens_deconv.v
	mv $(VIEWS_OUT)/lens_deconv_pg.v.tmp $(VIEWS_OUT)/lens_deconv_pg.v

# abstract
$(VIEWS_OUT)/lens_deconv.lef: $(VIEWS_ODB) $(VIEWS_OUT)/lens_deconv.v scripts/views/abstract.tcl \
		scripts/views/abstract_antenna.py scripts/views/abstract_pins.py
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.tmp $(VIEWS_OPENROAD) scripts/views/abstract.tcl > $(VIEWS_OUT)/logs/abstract.log \
		|| { tail -n 20 $(VIEWS_OUT)/logs/abstract.log; exit 1; }
	$(VIEWS_PYTHON) scripts/views/abstract_antenna.py $@.tmp $(VIEWS_OUT)/lens_deconv.v $(VIEWS_CELL_LEFS)
	$(VIEWS_PYTHON) scripts/views/abstract_pins.py $@.tmp $(VIEWS_OUT)/lens_deconv.v $(VIEWS_OUT)/pins.txt
	mv $@.tmp $@

# parasitics, one session a corner
$(VIEWS_OUT)/spef/lens_deconv_%.spef: $(VIEWS_ODB) scripts/views/extract.tcl
	mkdir -p $(@D) $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$@.tmp \
		VIEWS_RULES=$(VIEWS_KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(views_rules_$*).calibre \
		$(VIEWS_OPENROAD) scripts/views/extract.tcl > $(VIEWS_OUT)/logs/extract_$*.log \
		|| { tail -n 20 $(VIEWS_OUT)/logs/extract_$*.log; exit 1; }
	tail -n 1 $(VIEWS_OUT)/logs/extract_$*.log
	mv $@.tmp $@

# timing models, one session a corner with only that corner loaded
$(VIEWS_OUT)/timing/func_model.sdc: constraints/func.sdc scripts/views/model_sdc.tcl
	mkdir -p $(@D)
	tclsh scripts/views/model_sdc.tcl $< $@

$(VIEWS_OUT)/lib/lens_deconv_%.lib $(VIEWS_OUT)/timing/%.txt: $(VIEWS_OUT)/spef/lens_deconv_%.spef \
		$(VIEWS_OUT)/timing/func_model.sdc $(VIEWS_OUT)/lens_deconv.v scripts/views/model.tcl scripts/views/model_lib.py
	mkdir -p $(VIEWS_OUT)/lib
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" VIEWS_SPEF=$< \
		VIEWS_SDC=$(VIEWS_OUT)/timing/func_model.sdc VIEWS_FIGURES=$(VIEWS_OUT)/timing/$*.txt \
		VIEWS_LIB=$(VIEWS_OUT)/lib/lens_deconv_$*.lib.tmp \
		$(VIEWS_OPENROAD) scripts/views/model.tcl > $(VIEWS_OUT)/logs/model_$*.log \
		|| { tail -n 20 $(VIEWS_OUT)/logs/model_$*.log; exit 1; }
	grep "^views:" $(VIEWS_OUT)/logs/model_$*.log
	$(VIEWS_PYTHON) scripts/views/model_lib.py $(VIEWS_OUT)/lib/lens_deconv_$*.lib.tmp $(VIEWS_OUT)/lens_deconv.v $*
	VIEWS_LIB=$(VIEWS_OUT)/lib/lens_deconv_$*.lib.tmp $(VIEWS_OPENROAD) scripts/views/read_model.tcl
	mv $(VIEWS_OUT)/lib/lens_deconv_$*.lib.tmp $(VIEWS_OUT)/lib/lens_deconv_$*.lib

# constraints for the chip top, from the budgets at the slow and fast corners
$(VIEWS_OUT)/sdc/lens_deconv_%.sdc: constraints/%.sdc $(VIEWS_OUT)/timing/ss_100C_1v60.txt $(VIEWS_OUT)/timing/ff_n40C_1v95.txt \
		scripts/views/port_sdc.tcl scripts/views/port_check.tcl
	mkdir -p $(@D)
	tclsh scripts/views/port_sdc.tcl $< $(VIEWS_OUT)/timing/ss_100C_1v60.txt $(VIEWS_OUT)/timing/ff_n40C_1v95.txt $@.tmp
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(call views_libs,ss_100C_1v60)" VIEWS_PORT_SDC=$@.tmp \
		$(VIEWS_OPENROAD) scripts/views/port_check.tcl > $(VIEWS_OUT)/logs/sdc_$*.log \
		|| { tail -n 20 $(VIEWS_OUT)/logs/sdc_$*.log; exit 1; }
	if grep "WARNING STA\|ERROR" $(VIEWS_OUT)/logs/sdc_$*.log; then exit 1; fi
	tail -n 1 $(VIEWS_OUT)/logs/sdc_$*.log
	mv $@.tmp $@
