SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD := build
TECH := $(BUILD)/tech
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/lens_deconv/base
BASIS_COUNT ?= 3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) BASIS_COUNT=$(BASIS_COUNT)

.PHONY: all tech synth floorplan place cts flow-check floorplan-check ci-flow ci clean-flow

all: place

# technology set-up from the installed kit
tech: $(TECH)/sky130hd/config.mk

$(TECH)/sky130hd/config.mk: scripts/tech_setup.tcl
	tclsh scripts/tech_setup.tcl $(TECH)

# flow stages
synth: tech
	$(ORFS) synth

floorplan: tech
	$(ORFS) floorplan

place: tech
	$(ORFS) place

cts: tech
	$(ORFS) cts

# checks on the globally placed design
PLACED := $(RESULTS)/3_3_place_gp.odb

$(PLACED): tech
	$(ORFS) $(PLACED)

flow-check: $(PLACED)
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
		CHECK_ODB=$(PLACED) CHECK_SDC=$$sdc TECH_CONFIG=$(TECH)/sky130hd/config.mk \
			openroad -exit -no_splash -no_init -threads 8 scripts/check_flow.tcl; \
	done

floorplan-check: $(PLACED)
	CHECK_ODB=$(PLACED) SYNTH_ODB=$(RESULTS)/1_synth.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_splash -no_init -threads 8 scripts/check_floorplan.tcl

ci-flow: flow-check floorplan-check
	signoff run signoff/lens_deconv.toml --early $(PLACED) --out $(BUILD)/signoff_early

ci:
	signoff run signoff/lens_deconv.toml --only lock,design,bench
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(FLOW_WORK)
