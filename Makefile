SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD := build
TECH := $(BUILD)/tech
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/lens_deconv/base
BASIS_COUNT ?= 3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) BASIS_COUNT=$(BASIS_COUNT)

.PHONY: all tech synth floorplan place cts flow-check floorplan-check ci-flow clean-flow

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
flow-check: tech
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	openroad -exit -no_splash -threads 8 scripts/check_flow.tcl \
		-- $(RESULTS)/3_3_place_gp.odb constraints/func.sdc

floorplan-check: tech
	openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl \
		-- $(RESULTS)/3_3_place_gp.odb $(RESULTS)/1_synth.odb

ci-flow: flow-check floorplan-check
	signoff run signoff/lens_deconv.toml --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff_early

clean-flow:
	rm -rf $(FLOW_WORK)
