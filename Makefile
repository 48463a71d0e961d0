SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD := build
TECH := $(BUILD)/tech
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/lens_deconv/base
BASIS_COUNT ?= 3
REPORTS := $(BUILD)/reports
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) BASIS_COUNT=$(BASIS_COUNT)

.PHONY: antenna-gates port-trim all tech synth basis-counts floorplan place place-reports picture picture-routed cts clock-report route eco final gds-merge-check eco-check signoff clock-slew clock-slew-fault scan-en-timing scan-en-timing-fault \
	flow-figures flow-check floorplan-check floorplan-check-fault pin-stage-check ci-flow ci clean-flow

all: place

# technology set-up from the installed kit
tech: $(TECH)/sky130hd/config.mk

$(TECH)/sky130hd/config.mk: scripts/tech_setup.tcl flow/wire_rc_fit.csv
	tclsh scripts/tech_setup.tcl $(TECH)

# flow stages
synth: tech
	$(ORFS) synth

# each basis count in a work folder of its own, for the cell counts only
basis-counts: tech
	for count in 2 3 4; do \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
			WORK_HOME=$(CURDIR)/$(BUILD)/basis_$$count BASIS_COUNT=$$count synth & \
	done; wait
	for count in 2 3 4; do \
		echo "BASIS_COUNT $$count: $$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' \
			$(BUILD)/basis_$$count/reports/sky130hd/lens_deconv/base/synth_stat.txt)"; \
	done

floorplan: tech
	$(ORFS) floorplan

place: tech
	$(ORFS) place

# timing, congestion and a picture of the placed design
place-reports: place
	REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=constraints/func.sdc TECH_CONFIG=$(TECH)/sky130hd/config.mk \
		REPORT_OUT=$(REPORTS)/place openroad -exit -no_splash -no_init -threads 8 scripts/report_timing.tcl
	REPORT_ODB=$(RESULTS)/3_place.odb REPORT_OUT=$(REPORTS)/place \
		openroad -exit -no_splash -no_init -threads 8 scripts/report_congestion.tcl
	cat $(REPORTS)/place/setup_summary.txt

picture: place
	mkdir -p $(REPORTS)
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_DEF=$(REPORTS)/picture.def \
		openroad -exit -no_splash -no_init scripts/layout_picture.tcl
	klayout -zz -rd def_file=$(REPORTS)/picture.def -rd png=runs/placement.png \
		-rd lefs="$(PLATFORM_LEFS) $(abspath $(wildcard $(TECH)/lef/*.lef))" -r scripts/layout_picture.py

# the routed layout with its clock tree
picture-routed:
	mkdir -p $(REPORTS)
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_DEF=$(REPORTS)/picture_routed.def PICTURE_CLOCKS=1 \
		openroad -exit -no_splash -no_init scripts/layout_picture.tcl
	klayout -zz -rd def_file=$(REPORTS)/picture_routed.def -rd png=runs/layout.png -rd clocks=1 \
		-rd lefs="$(PLATFORM_LEFS) $(abspath $(wildcard $(TECH)/lef/*.lef))" -r scripts/layout_picture.py

cts: tech
	$(ORFS) cts

# Global route, the repair on its own estimate in a session of its own (flow/grt_repair.tcl), which
# writes 5_1_grt.odb again, and detailed route.
GRT_REPAIR_DONE := $(RESULTS)/5_1_grt_repair.done
define route_stages
	$(ORFS) grt
	$(MAKE) --no-print-directory $(GRT_REPAIR_DONE)
	$(ORFS) route
endef

$(GRT_REPAIR_DONE): $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	touch $@

route: tech
	$(route_stages)

# repair on the routed database, once after each detailed route
ECO_DONE := $(RESULTS)/5_4_eco.done

eco: $(ECO_DONE)

ECO_EXTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl

# A database without violations leaves no 5_4_eco.odb and is taken as it is. A first pass that is
# refused, or that leaves pins that sign-off counts (flow/eco_check.tcl), is repaired once more from
# its own database, and the check judges that against the routed database again: the nets that a
# pass routes again are judged only after its route. A second pass that is refused leaves the first
# pass's database if that was no worse than the routed one, and the routed database otherwise.
$(ECO_DONE): $(RESULTS)/5_3_fillcell.odb
	for corner in slow fast; do \
		$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_before_$$corner ECO_ODB=5_route.odb ECO_CORNER=$$corner \
			ECO_SPEF=5_4_eco_before_$$corner.spef; \
	done
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_pass1.left
	if ! $(MAKE) --no-print-directory eco-pass-1; then \
		test -f $(RESULTS)/5_4_eco.odb; \
		mv $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_pass1.odb; \
		for corner in slow fast; do mv $(RESULTS)/5_4_eco_after_$$corner.spef $(RESULTS)/5_4_eco_pass1_$$corner.spef; done; \
		cp $(FLOW_REPORTS)/5_4_eco_drc.rpt $(FLOW_REPORTS)/5_4_eco_pass1_drc.rpt; \
		$(MAKE) --no-print-directory eco-pass-2 || { \
			test -f $(RESULTS)/5_4_eco_pass1.left; \
			cp $(RESULTS)/5_4_eco_pass1.odb $(RESULTS)/5_route.odb; \
			echo "eco: the second pass was refused; the first pass taken with the pins that it left"; }; \
	fi
	touch $@

# pass N: repair, extraction and check; a first pass that finds nothing to repair writes no database
eco-pass-%: STEM = $(if $(filter 2,$*),_pass2)
eco-pass-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(STEM) ECO_PASS=$* || \
		{ grep -q "FLW-0979" $(FLOW_WORK)/logs/sky130hd/lens_deconv/base/5_4_eco$(STEM).log && \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_reroute$(STEM); }
	if [ -f $(RESULTS)/5_4_eco.odb ]; then \
		for corner in slow fast; do \
			$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_after$(STEM)_$$corner ECO_ODB=5_4_eco.odb ECO_CORNER=$$corner \
				ECO_SPEF=5_4_eco_after_$$corner.spef; \
		done; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check$(STEM) ECO_PASS=$*; \
	elif [ $* = 2 ]; then \
		echo "eco: the second pass wrote no database"; exit 1; \
	fi

# gates that the repair's diode rounds leave over the antenna ratio, given a larger input
ANTENNA_GATES_DONE := $(RESULTS)/5_5_antenna_gates.done

antenna-gates: $(ANTENNA_GATES_DONE)

$(ANTENNA_GATES_DONE): $(ECO_DONE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_gates.tcl RUN_LOG_NAME_STEM=5_5_antenna_gates
	touch $@

# port registers that their delay chains put late at ss as extracted
# Outside the build: run 21's layout needed it (commit 07ab94d, where make final runs it after
# antenna-gates; 26 chain buffers taken out). Since the tree step settles the chains on the legal
# placement with a fitted clock wire (7796350), run 22 found no port register over its bound here and
# nothing was changed, so make final no longer runs it. make port-trim runs it on the repaired
# database, and a later make final finishes from its result.
PORT_TRIM_DONE := $(RESULTS)/5_6_port_trim.done

port-trim: $(PORT_TRIM_DONE)

$(PORT_TRIM_DONE): $(ANTENNA_GATES_DONE)
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_6_port_trim_slow ECO_ODB=5_route.odb ECO_CORNER=slow ECO_SPEF=5_6_port_trim_slow.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_trim.tcl RUN_LOG_NAME_STEM=5_6_port_trim
	touch $@

$(RESULTS)/5_3_fillcell.odb: | tech
	$(route_stages)

# A refused repair leaves the routed database as it was, and make signoff reports it.
final: tech
	$(route_stages)
	$(MAKE) --no-print-directory eco || echo "eco: repair on the routed database failed or was refused"
	$(MAKE) --no-print-directory antenna-gates || echo "antenna-gates: the resized gates were refused"
	$(ORFS) finish
	$(MAKE) --no-print-directory gds-merge-check

# The layout merge streams the final DEF with the LEFs that klayout.lyt names relative to the
# results folder. ORFS keeps that file while its template is unchanged, so in a build folder copied
# to a deeper path (trial c18) the cell library's LEF was not found, klayout made empty stand-ins for
# every cell and placed the cells' layouts wrongly, and sign-off's drc and lvs failed on the GDS.
# The merge is refused when its log shows a cell without its LEF.
GDS_MERGE_LOG ?= $(FLOW_WORK)/logs/sky130hd/lens_deconv/base/6_1_merge.log
gds-merge-check:
	test -s $(GDS_MERGE_LOG) || { echo "gds-merge-check: no merge log $(GDS_MERGE_LOG)"; exit 1; }
	grep -q "^KLayout" $(GDS_MERGE_LOG) || { echo "gds-merge-check: the merge log does not show klayout"; exit 1; }
	if grep -m 3 "Macro not found in LEF" $(GDS_MERGE_LOG); then \
		echo "gds-merge-check: $$(grep -c 'Macro not found in LEF' $(GDS_MERGE_LOG)) cells merged without their LEF"; exit 1; fi
	echo "gds-merge-check: every cell of the merged layout has its LEF"

eco-check:
	test -f $(ECO_DONE) || { echo "eco: no accepted repair on the routed database"; exit 1; }
	grep -h "^eco \|FLW-098[04]" $(FLOW_WORK)/logs/sky130hd/lens_deconv/base/5_4_eco*.log || true

# sign-off of the routed block, then the project's own checks on it
SIGNOFF_OUT := $(BUILD)/signoff/lens_deconv
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/lens_deconv/base
FIGURES := $(REPORTS)/figures
STAGE_TIMING = TECH_CONFIG=$(TECH)/sky130hd/config.mk openroad -exit -no_splash -no_init -threads 4 scripts/stage_timing.tcl

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: final
	status=0; \
	signoff run signoff/lens_deconv.toml -D flow=$(FLOW_WORK) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in eco-check scan-sim fourstate clock-slew scan-en-timing flow-figures port-arrival floorplan-check pin-stage-check views; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# clock transition at every clock pin, each corner and mode, on sign-off's parasitics
clock-slew:
	scripts/clock_slew.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics $(REPORTS)/clock_slew

# the limit lowered to 0.3 ns: the check must fail
clock-slew-fault:
	if scripts/clock_slew.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics $(REPORTS)/clock_slew_fault 0.3; then \
		echo "clock-slew-fault: passed at 0.3 ns"; exit 1; fi
	echo "clock-slew-fault: failed at 0.3 ns as expected"

# setup and hold from scan_en to every scan enable pin in shift mode, each corner, on sign-off's parasitics
scan-en-timing:
	scripts/scan_en_timing.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics $(REPORTS)/scan_en

# functional mode holds scan_en by case analysis, so no path is timed: the check must fail
scan-en-timing-fault:
	if scripts/scan_en_timing.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics $(REPORTS)/scan_en_fault \
		constraints/func.sdc; then echo "scan-en-timing-fault: passed in func mode"; exit 1; fi
	echo "scan-en-timing-fault: failed in func mode as expected"

# clock arrival and clock pin transition after the tree, placement parasitics
CLOCK_REPORT = TECH_DIR=$(TECH) CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SDC=constraints/func.sdc \
	openroad -exit -no_splash -no_init -threads 4 scripts/clock_report.tcl

clock-report:
	mkdir -p $(REPORTS)/clock
	CLOCK_CORNER=ss_100C_1v60 CLOCK_SLEW_LIMIT=0.5 $(CLOCK_REPORT) > $(REPORTS)/clock/ss_100C_1v60.log
	CLOCK_CORNER=tt_025C_1v80 CLOCK_SLEW_LIMIT=0.15 $(CLOCK_REPORT) > $(REPORTS)/clock/tt_025C_1v80.log
	CLOCK_CORNER=ff_n40C_1v95 CLOCK_SLEW_LIMIT=0.5 $(CLOCK_REPORT) > $(REPORTS)/clock/ff_n40C_1v95.log
	grep -h -B1 "registers\|clock pins" $(REPORTS)/clock/*.log | grep -v "^--"

# global route against extraction, and setup drift from placement to detailed route
# Global route and its extraction are compared on one netlist: the global-route database and the
# routed database before the repair (5_3_fillcell.odb), extracted by the repair's own first session
# with sign-off's rules. Every stage is timed alone at ss_100C_1v60 by scripts/stage_timing.tcl.
# The final database, after the repair, is timed on sign-off's extraction for the drift table.
flow-figures:
	mkdir -p $(FIGURES)
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_OUT=$(FIGURES)/place.txt STAGE_CLASSES=$(FIGURES)/place_classes.txt $(STAGE_TIMING) > $(FIGURES)/place.log
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_PROPAGATED=1 STAGE_OUT=$(FIGURES)/cts.txt STAGE_CLASSES=$(FIGURES)/cts_classes.txt $(STAGE_TIMING) > $(FIGURES)/cts.log
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_PROPAGATED=1 STAGE_GRT=1 STAGE_OUT=$(FIGURES)/grt.txt STAGE_CLASSES=$(FIGURES)/grt_classes.txt \
		STAGE_NET_DELAYS=$(FIGURES)/grt_net_delays.txt $(STAGE_TIMING) > $(FIGURES)/grt.log
	STAGE_ODB=$(RESULTS)/5_3_fillcell.odb STAGE_PROPAGATED=1 STAGE_SPEF=$(RESULTS)/5_4_eco_before_slow.spef \
		STAGE_OUT=$(FIGURES)/route.txt STAGE_NET_DELAYS=$(FIGURES)/route_net_delays.txt STAGE_CLASSES=$(FIGURES)/route_classes.txt $(STAGE_TIMING) > $(FIGURES)/route.log
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_PROPAGATED=1 STAGE_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		STAGE_OUT=$(FIGURES)/final.txt STAGE_CLASSES=$(FIGURES)/final_classes.txt $(STAGE_TIMING) > $(FIGURES)/final.log
	python3 scripts/flow_figures.py $(FIGURES)/grt.txt $(FIGURES)/grt_net_delays.txt \
		$(FIGURES)/route.txt $(FIGURES)/route_net_delays.txt placement=$(FIGURES)/place.txt \
		post-tree=$(FIGURES)/cts.txt global-route=$(FIGURES)/grt.txt \
		detailed-route=$(FIGURES)/route.txt after-repair=$(FIGURES)/final.txt > $(FIGURES)/figures.rst || status=1; \
	cat $(FIGURES)/figures.rst; exit $${status:-0}

# transition at every clock pin by stage, func at ss_100C_1v60 alone, on the estimates and
# extractions of make flow-figures: after the tree and at global route on the set-up's wire RC, the
# routed database before its repair on the repair's first extraction, the final one on sign-off's
.PHONY: clock-by-stage
clock-by-stage:
	mkdir -p $(FIGURES)
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_PROPAGATED=1 STAGE_OUT=$(FIGURES)/cts_clock.txt \
		STAGE_CLOCK_PINS=$(FIGURES)/cts_clock_pins.txt $(STAGE_TIMING) > $(FIGURES)/cts_clock.log
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_PROPAGATED=1 STAGE_GRT=1 STAGE_OUT=$(FIGURES)/grt_clock.txt \
		STAGE_CLOCK_PINS=$(FIGURES)/grt_clock_pins.txt $(STAGE_TIMING) > $(FIGURES)/grt_clock.log
	STAGE_ODB=$(RESULTS)/5_3_fillcell.odb STAGE_PROPAGATED=1 STAGE_SPEF=$(RESULTS)/5_4_eco_before_slow.spef \
		STAGE_OUT=$(FIGURES)/route_clock.txt STAGE_CLOCK_PINS=$(FIGURES)/route_clock_pins.txt $(STAGE_TIMING) > $(FIGURES)/route_clock.log
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_PROPAGATED=1 STAGE_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		STAGE_OUT=$(FIGURES)/final_clock.txt STAGE_CLOCK_PINS=$(FIGURES)/final_clock_pins.txt $(STAGE_TIMING) > $(FIGURES)/final_clock.log
	for stage in cts grt route final; do echo "$$stage: $$(head -n 1 $(FIGURES)/$${stage}_clock_pins.txt)"; done

# clock arrival of the port registers by stage, func at ss_100C_1v60 alone: after the tree on the
# fitted clock wire, at global route, routed before the repair on its first extraction, and final on
# sign-off's extraction
PORT_ARRIVAL = TECH_CONFIG=$(TECH)/sky130hd/config.mk openroad -exit -no_splash -no_init -threads 4 scripts/port_arrival.tcl

.PHONY: port-arrival
port-arrival:
	mkdir -p $(FIGURES)
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_OUT=$(FIGURES)/cts_ports.txt $(PORT_ARRIVAL) > $(FIGURES)/cts_ports.log
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_GRT=1 STAGE_OUT=$(FIGURES)/grt_ports.txt $(PORT_ARRIVAL) > $(FIGURES)/grt_ports.log
	STAGE_ODB=$(RESULTS)/5_3_fillcell.odb STAGE_SPEF=$(RESULTS)/5_4_eco_before_slow.spef STAGE_OUT=$(FIGURES)/route_ports.txt \
		$(PORT_ARRIVAL) > $(FIGURES)/route_ports.log
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef STAGE_OUT=$(FIGURES)/final_ports.txt \
		$(PORT_ARRIVAL) > $(FIGURES)/final_ports.log
	for stage in cts grt route final; do echo "$$stage: $$(grep mean $(FIGURES)/$${stage}_ports.txt | paste -sd ' ')"; done

# clock wire capacitance of the estimate after the tree, fitted to the routed database before its
# repair and the repair's own extraction (flow/clock_wire_fit.tcl)
CLOCK_FIT = FIT_ODB=$(RESULTS)/5_3_fillcell.odb FIT_SDC=constraints/func.sdc FIT_MEANS=$(FIGURES)/clock_fit_means.txt \
	TECH_CONFIG=$(TECH)/sky130hd/config.mk openroad -exit -no_splash -no_init -threads 4 scripts/clock_rc_fit.tcl

.PHONY: clock-rc-fit
clock-rc-fit:
	mkdir -p $(FIGURES)
	FIT_SPEF_SLOW=$(RESULTS)/5_4_eco_before_slow.spef FIT_SPEF_FAST=$(RESULTS)/5_4_eco_before_fast.spef $(CLOCK_FIT) > $(FIGURES)/clock_fit_extracted.log
	FIT_OUT=flow/clock_wire_fit.tcl $(CLOCK_FIT) > $(FIGURES)/clock_fit.log
	cat flow/clock_wire_fit.tcl

# repeater spacing and upper-layer length from the set-up's wire RC (the plan's table)
.PHONY: wire-spacing
wire-spacing:
	SPACING_ODB=$(RESULTS)/3_place.odb TECH_CONFIG=$(TECH)/sky130hd/config.mk \
		openroad -exit -no_splash -no_init -threads 2 scripts/wire_spacing_table.tcl

# Elmore wire delay of the flow figure's nets on the global-route estimate and on the extraction of
# the routed database before the repair, as written and with its coupling spread along the wires.
# It reads the net files of flow-figures. SPLIT_SHOW names nets to list one by one.
SPLIT := $(REPORTS)/wire_delay_split
SPLIT_SHOW ?=

.PHONY: wire-delay-split
wire-delay-split:
	mkdir -p $(SPLIT)
	SPLIT_ODB=$(RESULTS)/5_1_grt.odb SPLIT_SPEF=$(SPLIT)/grt_slow.spef SPLIT_PIN_CAPS=$(SPLIT)/pin_caps.txt \
		TECH_CONFIG=$(TECH)/sky130hd/config.mk openroad -exit -no_splash -no_init -threads 2 \
		scripts/wire_delay_split.tcl > $(SPLIT)/grt_spef.log
	FIT_ODB=$(RESULTS)/5_3_fillcell.odb FIT_OUT=$(SPLIT)/route_lengths.txt \
		openroad -exit -no_splash -no_init -threads 2 scripts/fit_wire_rc.tcl > $(SPLIT)/route_lengths.log
	python3 scripts/wire_delay_split.py $(FIGURES)/grt_net_delays.txt $(FIGURES)/route_net_delays.txt \
		$(SPLIT)/pin_caps.txt $(SPLIT)/grt_slow.spef $(RESULTS)/5_4_eco_before_slow.spef \
		--lengths $(SPLIT)/route_lengths.txt --nets-out $(SPLIT)/nets.txt --show $(SPLIT_SHOW) > $(SPLIT)/split.rst
	cat $(SPLIT)/split.rst

# checks on the placed design, after global placement, legalization and placement repair
PLACED := $(RESULTS)/3_place.odb

$(PLACED): tech
	$(ORFS) place

flow-check: $(PLACED)
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
		CHECK_ODB=$(PLACED) CHECK_SDC=$$sdc TECH_CONFIG=$(TECH)/sky130hd/config.mk \
			openroad -exit -no_splash -no_init -threads 8 scripts/check_flow.tcl; \
	done

FLOORPLAN_CHECK = CHECK_ODB=$(PLACED) SYNTH_ODB=$(RESULTS)/1_synth.odb FLOW_CONFIG=flow/config.mk \
	openroad -exit -no_splash -no_init -threads 2 scripts/check_floorplan.tcl

floorplan-check: $(PLACED)
	$(FLOORPLAN_CHECK)

# the line-start register moved 200 um east in memory: the check must fail on that register alone
floorplan-check-fault:
	test -f $(PLACED) || { echo "no placed database in $(RESULTS)"; exit 1; }
	mkdir -p $(REPORTS)
	if CHECK_PIN_STAGE_MOVE=u_frame_control.pin_line_start_reg $(FLOORPLAN_CHECK) > $(REPORTS)/floorplan_fault.log; then \
		cat $(REPORTS)/floorplan_fault.log; echo "floorplan-check-fault: the moved register passed"; exit 1; fi
	grep -E '^(moved|FAIL)|findings$$' $(REPORTS)/floorplan_fault.log
	test $$(grep -c '^FAIL' $(REPORTS)/floorplan_fault.log) -eq 1
	grep -q '^FAIL u_frame_control.pin_line_start_reg is .* um from its pin pix_in_line_start' $(REPORTS)/floorplan_fault.log
	echo "floorplan-check-fault: the moved register failed as expected"

# the pin-stage bound alone, on the routed database
PIN_STAGE_ODB ?= $(RESULTS)/6_final.odb

pin-stage-check:
	CHECK_ODB=$(PIN_STAGE_ODB) openroad -exit -no_splash -no_init -threads 2 scripts/check_pin_stage.tcl

ci-flow: flow-check floorplan-check
	signoff run signoff/lens_deconv.toml --early $(PLACED) --out $(BUILD)/signoff_early

# the RTL checks run beside the flow, on 4 of the 15 cores
ci:
	mkdir -p $(BUILD)
	signoff run signoff/lens_deconv.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff_ci \
		> $(BUILD)/signoff_ci.log 2>&1 & rtl=$$!; \
	status=0; $(MAKE) ci-flow || status=1; \
	wait $$rtl || status=1; \
	cat $(BUILD)/signoff_ci.log; exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)

# the project's own netlist checks
include tests/checks.mk
include tests/differential.mk
include views.mk
