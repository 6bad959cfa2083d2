# Gardiner-RSF build

SHELL := /bin/bash
DESIGN := gardiner_rsf
REVISION ?= base
BUILD := build/$(REVISION)
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell jq -r '.files[]' design.json 2>/dev/null)

export REVISION THREADS PLATFORM_DIR RTL_FILES
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

include tools/tools.mk
-include model/model.mk
include tools/xcheck.mk

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pdn scan stitch place groute images gate check-floorplan check-floorplan-bad early equivalence function test clean

all: place groute images gate check-floorplan

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard design.json) $(RTL_FILES) tools/synth.tcl constraints/gardiner_rsf_func.sdc constraints/gardiner_rsf_ports.sdc
	@mkdir -p $(BUILD)/synth $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) RTL files into $@"
	@SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=constraints/gardiner_rsf_func.sdc $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/synth/vt_mix.txt

# Layout stages, each from the database of the one before
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): flow/$(1).tcl, log in $(LOGS)/$(1).log"
	@SYNTH_NETLIST=$(SYNTH_NETLIST) $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep "^$(1):" $(LOGS)/$(1).log || true
endef

STAGE_SCRIPTS := flow/settings.tcl

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/floorplan/$(DESIGN).odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,floorplan)

pdn: $(BUILD)/pdn/$(DESIGN).odb
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(call run_stage,pdn)

scan: $(BUILD)/scan/$(DESIGN).odb
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/pdn/$(DESIGN).odb flow/scan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,scan)

stitch: $(BUILD)/stitch/$(DESIGN).odb
$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb flow/stitch.tcl $(STAGE_SCRIPTS)
	$(call run_stage,stitch)

place: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stitch/$(DESIGN).odb flow/place.tcl $(STAGE_SCRIPTS)
	$(call run_stage,place)
	@cat $(BUILD)/place/summary.txt

$(BUILD)/place/$(DESIGN).v: $(BUILD)/place/$(DESIGN).odb ;

groute: $(BUILD)/groute/$(DESIGN).guide
$(BUILD)/groute/$(DESIGN).guide: $(BUILD)/place/$(DESIGN).odb flow/groute.tcl $(STAGE_SCRIPTS)
	$(call run_stage,groute)

# Run one stage again from the saved database of the one before
do-%:
	$(call run_stage,$*)

# Pictures of the placed layout and its congestion after a global route
images: $(BUILD)/images/placed.png
$(BUILD)/images/placed.png: $(BUILD)/place/$(DESIGN).odb flow/image.tcl
	@mkdir -p $(LOGS) $(BUILD)/images
	@echo "images: placement picture into $(BUILD)/images"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.25 \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(LOGS)/images.log 2>&1 \
	  || { tail -20 $(LOGS)/images.log; exit 1; }

# Floorplan and scan plan of the placed design
CHECK_RUN = openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@CHECK_DEF=$(PLACED_DEF) SCAN_DEF=$(BUILD)/scan/$(DESIGN).def $(CHECK_RUN) 2>&1 | tee $(LOGS)/check_floorplan.log | grep "^check"; \
	  grep -q "^check: PASS" $(LOGS)/check_floorplan.log

# The same check on a known bad floorplan, which it must reject
check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	@CHECK_DEF=$(PLACED_DEF) SCAN_DEF=$(BUILD)/scan/$(DESIGN).def CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	  $(CHECK_RUN) 2>&1 | tee $(LOGS)/check_floorplan_bad.log | grep "^check"; \
	  if grep -q "^check: FAIL" $(LOGS)/check_floorplan_bad.log; then echo "check-floorplan-bad: rejected as it must be"; \
	  else echo "check-floorplan-bad: the bad floorplan was not rejected"; exit 1; fi

# Constraint checks of sign-off on the placed layout
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out build/signoff-early

# Equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/place/$(DESIGN).v
equivalence: $(EQUIV_NETLIST)
	@mkdir -p $(LOGS)
	@STAGES_DIR=$(BUILD)/synth/stages $(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD)/equivalence > $(LOGS)/equivalence.log 2>&1; \
	  status=$$?; $(EQUIV_SUMMARY) $(LOGS)/equivalence.log; exit $$status

# Gate on the placed design: constraints, macros, supplies, slack and overflow
gate: $(BUILD)/place/$(DESIGN).odb $(BUILD)/groute/$(DESIGN).guide scripts/flow_gate.tcl
	@GATE_STAGE=place GATE_GROUTE_LOG=$(LOGS)/groute.log $(PNR_RUN) scripts/flow_gate.tcl > $(LOGS)/gate.log 2>&1; \
	  status=$$?; grep "^gate:" $(LOGS)/gate.log; exit $$status

# Sign-off of the sources: lock, design description and testbench
FUNCTION_CHECKS ?= lock,design,bench,mutants
function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/signoff-function

# Continuous integration
test: tools-check function xcheck xcheck-bad place groute gate check-floorplan check-floorplan-bad early equivalence xcheck-netlist scan-flush scan-flush-bad

clean:
	rm -rf $(BUILD)
