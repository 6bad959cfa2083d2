# Gardiner-RSF build

SHELL := /bin/bash
DESIGN := gardiner_rsf
REVISION ?= base
BUILD ?= build/$(REVISION)
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell jq -r '.files[]' design-$(REVISION).json 2>/dev/null)

export REVISION THREADS PLATFORM_DIR RTL_FILES
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

# Both revisions take the pin placement frozen with the outline and SRAM placement at RTL freeze. The
# base's netlist has changed since, and the pin placer would place its pins afresh from it.
FROZEN_PINS_FILE := flow/frozen_pins.tcl
export FROZEN_PINS := $(FROZEN_PINS_FILE)

# Spare clusters of the final revision: reach from every logic cell outside the SRAM channels, and from those inside, in um
export SPARE_REACH := 12
SPARE_CHANNEL_REACH := 60

ROUTED_STAGE := eco

# Scan flush and reset check of the routed netlist; the final has its own copy of the register port
SCAN_NETLIST := $(BUILD)/final/$(DESIGN).v
ifeq ($(REVISION),final)
XCHECK_BAD_PATCH := tests/cases/xcheck_bvalid_no_reset_final.patch
endif

include tools/tools.mk
-include model/model.mk
include tools/xcheck.mk
include tests/mutants/mutants.mk

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
LOGS := $(BUILD)/logs

.PHONY: test-function test-flow power-sources picture all synth floorplan pdn scan stitch place groute cts route eco finish gds clocks clocks-bad utilization utilization-bad band-check band-check-bad route-gate route-gate-bad images gate check-floorplan check-floorplan-bad early equivalence function test clean

all: place groute images gate check-floorplan

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard design-$(REVISION).json) $(RTL_FILES) tools/synth.tcl constraints/gardiner_rsf_func.sdc constraints/gardiner_rsf_ports.sdc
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
$(BUILD)/floorplan/$(DESIGN).odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_SCRIPTS) $(FROZEN_PINS)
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
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stitch/$(DESIGN).odb flow/place.tcl flow/spares.tcl $(STAGE_SCRIPTS)
	$(call run_stage,place)
	@cat $(BUILD)/place/summary.txt

$(BUILD)/place/$(DESIGN).v: $(BUILD)/place/$(DESIGN).odb ;

groute: $(BUILD)/groute/$(DESIGN).guide
$(BUILD)/groute/$(DESIGN).guide: $(BUILD)/place/$(DESIGN).odb flow/groute.tcl $(STAGE_SCRIPTS)
	$(call run_stage,groute)

# Stages after placement, timed at SS and FF
# The route stage stops on global-route overflow unless signoff/pending lists it, and the overflow check then
# holds the stage's overflow to the listed figure.
export ROUTE_ALLOW_OVERFLOW := $(shell grep -q '^groute_overflow ' signoff/pending 2>/dev/null && echo 1)
CORNER_SCRIPTS := flow/settings.tcl flow/corners.tcl tools/pnr_stage.tcl

cts: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(CORNER_SCRIPTS)
	$(call run_stage,cts)

route: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl $(CORNER_SCRIPTS)
	$(call run_stage,route)

# Hold ECO on the routed database, for the ends that the extracted parasitics leave under the margin
eco: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(CORNER_SCRIPTS)
	$(call run_stage,eco)

finish: $(BUILD)/final/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl $(CORNER_SCRIPTS)
	$(call run_stage,finish)

# Global-route overflow of the route stage, zero or within the figure that signoff/pending lists
.PHONY: overflow overflow-bad
overflow: $(BUILD)/route/$(DESIGN).odb scripts/overflow_check.tcl scripts/pending.tcl
	@tclsh scripts/overflow_check.tcl $(REVISION) $(LOGS)/route.log

# The same check on a log whose overflow is over the listed figure, which it must reject
overflow-bad: scripts/overflow_check.tcl scripts/pending.tcl tests/cases/route_overflow_bad.txt
	@mkdir -p $(LOGS)
	@if tclsh scripts/overflow_check.tcl $(REVISION) tests/cases/route_overflow_bad.txt > $(LOGS)/overflow_bad.log 2>&1; then \
	  echo "overflow-bad: an overflow over the listed figure was not rejected"; exit 1; \
	elif grep -q "^overflow: FAIL" $(LOGS)/overflow_bad.log; then echo "overflow-bad: rejected as it must be"; \
	else cat $(LOGS)/overflow_bad.log; exit 1; fi

$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb ;

# GDS of the final DEF, cells from the platform's libraries and SRAMs from their LEF abstracts
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

gds: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def scripts/merge_gds.py
	@echo "gds: merging $< into $@, log in $(LOGS)/gds.log"
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd abstract='fakeram.*' > $(LOGS)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(LOGS)/gds.log | tail -20; rm -f $@; exit 1; }
	@grep "^merge:" $(LOGS)/gds.log

# Clock arrivals at the registers, the port registers and the SRAMs of the routed design
clocks: $(BUILD)/$(ROUTED_STAGE)/$(DESIGN).odb scripts/clock_report.tcl
	@CLOCK_STAGE=$(ROUTED_STAGE) $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clocks.log 2>&1; \
	  status=$$?; grep "^clocks:" $(LOGS)/clocks.log; exit $$status

# The same report on the placed design, which has no tree and must be refused
clocks-bad: $(BUILD)/place/$(DESIGN).odb scripts/clock_report.tcl
	@CLOCK_STAGE=place $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clocks_bad.log 2>&1; \
	  if grep -q "^clocks: FAIL" $(LOGS)/clocks_bad.log; then echo "clocks-bad: refused as it must be"; \
	  else echo "clocks-bad: the placed design was not refused"; exit 1; fi

# Utilization and threshold mix of the final database
utilization: $(BUILD)/final/$(DESIGN).odb scripts/utilization.tcl
	@UTIL_STAGE=final $(PNR_RUN) scripts/utilization.tcl > $(LOGS)/utilization.log 2>&1; \
	  status=$$?; grep "^utilization:" $(LOGS)/utilization.log; exit $$status

# The same check with most cells turned SLVT, which it must reject
utilization-bad: $(BUILD)/final/$(DESIGN).odb scripts/utilization.tcl
	@UTIL_STAGE=final UTIL_EDIT=tests/cases/slvt_bad.tcl $(PNR_RUN) scripts/utilization.tcl > $(LOGS)/utilization_bad.log 2>&1; \
	  if grep -q "^utilization: FAIL" $(LOGS)/utilization_bad.log; then echo "utilization-bad: rejected as it must be"; \
	  else echo "utilization-bad: the SLVT-heavy design was not rejected"; exit 1; fi

# Reserved M7 bands of the final DEF: blocked from die edge to die edge, with no signal metal inside
band-check: $(BUILD)/final/$(DESIGN).def scripts/band_check.py
	@python3 scripts/band_check.py $< > $(LOGS)/band_check.log 2>&1; \
	  status=$$?; grep "^band-check:" $(LOGS)/band_check.log; exit $$status

# The same check on a small DEF with a short band and a wire inside it, which it must reject
band-check-bad: scripts/band_check.py tests/cases/band_bad.def
	@mkdir -p $(LOGS); python3 scripts/band_check.py tests/cases/band_bad.def > $(LOGS)/band_check_bad.log 2>&1; \
	  if grep -q "^band-check: FAIL" $(LOGS)/band_check_bad.log; then echo "band-check-bad: rejected as it must be"; \
	  else echo "band-check-bad: the bad DEF was not rejected"; exit 1; fi

# Gate on the routed design in both modes: router violations, unrouted nets, slack at SS and FF
route-gate: $(BUILD)/$(ROUTED_STAGE)/$(DESIGN).odb scripts/route_gate.tcl
	@status=0; for mode in func shift; do \
	  GATE_STAGE=$(ROUTED_STAGE) GATE_MODE=$$mode $(PNR_RUN) scripts/route_gate.tcl > $(LOGS)/route_gate_$$mode.log 2>&1 || status=1; \
	  grep "^route-gate:" $(LOGS)/route_gate_$$mode.log; \
	done; exit $$status

# The same gate on the unrouted tree stage, which it must reject
route-gate-bad: $(BUILD)/cts/$(DESIGN).odb scripts/route_gate.tcl
	@GATE_STAGE=cts GATE_MODE=func $(PNR_RUN) scripts/route_gate.tcl > $(LOGS)/route_gate_bad.log 2>&1; \
	  if grep -q "^route-gate: routed nets: FAIL" $(LOGS)/route_gate_bad.log; then echo "route-gate-bad: rejected as it must be"; \
	  else echo "route-gate-bad: the unrouted design was not rejected"; exit 1; fi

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

# Picture of the routed layout without its wiring: cells, SRAM outlines, reserved M7 bands and pins
picture: $(BUILD)/images/routed.png
$(BUILD)/images/routed.png: $(BUILD)/final/$(DESIGN).def flow/image.tcl
	@mkdir -p $(LOGS) $(BUILD)/images
	@echo "picture: routed layout without wiring into $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.25 IMAGE_WIRING=off \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

# Picture of the final revision's spare clusters among the SRAM outlines, the other cells left out
spare-picture: $(BUILD)/images/spares.png
$(BUILD)/images/spares.png: $(BUILD)/final/$(DESIGN).def flow/image.tcl
	@mkdir -p $(LOGS) $(BUILD)/images
	@echo "spare-picture: spare clusters into $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.25 IMAGE_WIRING=off IMAGE_KEEP='^spare_' \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(LOGS)/spare_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/spare_picture.log; exit 1; }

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

# Spread of the final revision's spare clusters over its logic cells, on the final DEF
SPARE_LEFS := $(foreach lef,$(GDS_LEFS),--lef $(lef))
SPARE_CHECK = python3 scripts/spare_check.py $(BUILD)/final/$(DESIGN).def $(SPARE_LEFS) --reach $(SPARE_REACH) \
  --channel-reach $(SPARE_CHANNEL_REACH)
.PHONY: spare-check spare-check-bad base-layers spare-picture
spare-check: $(BUILD)/final/$(DESIGN).def scripts/spare_check.py
	@mkdir -p $(LOGS)
	@$(SPARE_CHECK) --report $(BUILD)/final/spare_spread.txt > $(LOGS)/spare_check.log 2>&1; \
	  status=$$?; grep "^spares:" $(LOGS)/spare_check.log; exit $$status

# The same check with the clusters of the ingress region taken out, which it must reject
spare-check-bad: $(BUILD)/final/$(DESIGN).def scripts/spare_check.py tests/cases/spares_bad_region.txt
	@mkdir -p $(LOGS)
	@$(SPARE_CHECK) --drop $$(grep -v '^#' tests/cases/spares_bad_region.txt) > $(LOGS)/spare_check_bad.log 2>&1; \
	  if grep -q "^spares: FAIL" $(LOGS)/spare_check_bad.log; then echo "spare-check-bad: rejected as it must be"; \
	  else echo "spare-check-bad: the layout without the ingress clusters was not rejected"; exit 1; fi

# Digest of the final database's base layers, written by the finish stage
base-layers: $(BUILD)/final/$(DESIGN).odb
	@echo "base-layers: $$(cat $(BUILD)/final/base_layers.sha256) ($(BUILD)/final/base_layers.txt)"

# Checks of the final revision alone
REVISION_CHECKS := $(if $(filter final,$(REVISION)),spare-check spare-check-bad base-layers)

# Sign-off configuration, one for both revisions
SIGNOFF_CONFIG := signoff/$(DESIGN).toml -D revision=$(REVISION)

# Constraint checks of sign-off on the placed layout
early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early-$(REVISION)

# Equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/final/$(DESIGN).v
equivalence: $(EQUIV_NETLIST)
	@mkdir -p $(LOGS)
	@STAGES_DIR=$(BUILD)/synth/stages $(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD)/equivalence > $(LOGS)/equivalence.log 2>&1; \
	  status=$$?; $(EQUIV_SUMMARY) $(LOGS)/equivalence.log; exit $$status

# Gate on the placed design: constraints, macros, supplies, slack and overflow
gate: $(BUILD)/place/$(DESIGN).odb $(BUILD)/groute/$(DESIGN).guide scripts/flow_gate.tcl
	@GATE_STAGE=place GATE_GROUTE_LOG=$(LOGS)/groute.log $(PNR_RUN) scripts/flow_gate.tcl > $(LOGS)/gate.log 2>&1; \
	  status=$$?; grep "^gate:" $(LOGS)/gate.log; exit $$status

# Sign-off of the sources: lock, design description and testbench
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FUNCTION_JOBS ?= 3
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) \
	  --out build/signoff-function-$(REVISION)

# Continuous integration: both revisions' function checks beside their flows at full size, then the
# comparison of the two revisions' outlines, pins and SRAM placement
REVISIONS := base final
.PHONY: $(foreach revision,$(REVISIONS),test-function-$(revision) test-flow-$(revision))
test:
	$(MAKE) -j 4 --output-sync=target $(foreach revision,$(REVISIONS),test-function-$(revision) test-flow-$(revision))
	$(MAKE) def-compare def-compare-bad

# Explicit rules, because make searches no pattern rule for a phony target
$(foreach revision,$(REVISIONS),test-function-$(revision)):
	$(MAKE) --no-print-directory REVISION=$(subst test-function-,,$@) test-function

$(foreach revision,$(REVISIONS),test-flow-$(revision)):
	$(MAKE) --no-print-directory REVISION=$(subst test-flow-,,$@) test-flow

# The final's own mutants of CTRL.RESTORE_DIS and of the AXI4-Lite port run beside its function checks
test-function: tools-check function $(if $(filter final,$(REVISION)),mutants-restore-dis mutants-restore-dis-bad mutants-port)

# The flow's checks run one after the other, beside the function checks
FLOW_CHECKS := place groute gate check-floorplan check-floorplan-bad early cts route overflow overflow-bad eco \
  route-gate route-gate-bad clocks clocks-bad finish utilization utilization-bad band-check band-check-bad \
  equivalence xcheck-stitched scan-flush scan-flush-bad

.NOTPARALLEL: test-flow
test-flow: tools-check xcheck xcheck-bad $(FLOW_CHECKS) $(REVISION_CHECKS)

clean:
	rm -rf $(BUILD)

# Pin placement of the base revision, frozen for the final one
.PHONY: frozen-pins def-compare def-compare-bad
frozen-pins: build/base/floorplan/$(DESIGN).odb scripts/frozen_pins.py
	@python3 scripts/frozen_pins.py build/base/floorplan/$(DESIGN).def $(FROZEN_PINS_FILE)

# Outline, pins and SRAM placement of the final revision against the base
def-compare: build/base/final/$(DESIGN).def build/final/final/$(DESIGN).def scripts/compare_def.py
	@mkdir -p $(LOGS)
	@python3 scripts/compare_def.py build/base/final/$(DESIGN).def build/final/final/$(DESIGN).def > $(LOGS)/def_compare.log 2>&1; \
	  status=$$?; grep "^def-compare:" $(LOGS)/def_compare.log | tail -12; exit $$status

# The same comparison against a moved pin and a mirrored SRAM, which it must reject
def-compare-bad: scripts/compare_def.py
	@mkdir -p $(LOGS)
	@for case in moved_pin moved_sram; do \
	  python3 scripts/compare_def.py tests/cases/frozen_base.def tests/cases/frozen_$$case.def > $(LOGS)/def_compare_$$case.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^def-compare: FAIL" $(LOGS)/def_compare_$$case.log; then \
	    echo "def-compare-bad: $$case rejected as it must be"; \
	  else echo "def-compare-bad: $$case was not rejected"; exit 1; fi; \
	done

# Feed points of the power grid for sign-off, written by the power-grid stage and committed
signoff/$(DESIGN).power.toml: $(BUILD)/pdn/$(DESIGN).odb
	@{ echo "# Generated by flow/pdn.tcl through 'make power-sources': feed points where the parent's M8 straps"; \
	  echo "# cross the M7 supply straps, as the integration notes state. Do not edit by hand."; \
	  echo "[power]"; cat $(BUILD)/pdn/power_sources.toml; } > $@
	@echo "power-sources: $$(grep -o '\"M7\"' $@ | wc -l) feed points into $@"

power-sources: signoff/$(DESIGN).power.toml

# Hand-off views of the final database: abstract, parasitics and constraints, and a timing model for each corner
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast

.PHONY: views handoff
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

$(VIEWS)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb flow/views.tcl $(CORNER_SCRIPTS) constraints/gardiner_rsf_func.sdc constraints/gardiner_rsf_shift.sdc constraints/gardiner_rsf_ports.sdc
	@mkdir -p $(LOGS)
	@echo "views: abstract, parasitics and constraints, log in $(LOGS)/views.log"
	@VIEW_CORNER= $(PNR_RUN) flow/views.tcl > $(LOGS)/views.log 2>&1 \
	  || { tail -20 $(LOGS)/views.log; rm -f $@; exit 1; }
	@grep "^views:" $(LOGS)/views.log

$(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).lef ;

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb flow/views.tcl $(CORNER_SCRIPTS) constraints/gardiner_rsf_func.sdc constraints/gardiner_rsf_ports.sdc
	@mkdir -p $(LOGS)
	@echo "views: $* timing model, log in $(LOGS)/views_$*.log"
	@VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_$*.log; rm -f $@; exit 1; }
	@grep "^views:" $(LOGS)/views_$*.log

# Each hand-off view read alone in a new session; any warning or error after the platform's own views fails it
VIEW_CHECKS := lef:$(DESIGN).lef lib:$(DESIGN)_slow.lib lib:$(DESIGN)_fast.lib netlist:$(DESIGN).v \
  spef:$(DESIGN).spef sdc:$(DESIGN)_func.sdc sdc:$(DESIGN)_shift.sdc
VIEW_CHECK_RUN = openroad -threads $(THREADS) -no_splash -exit scripts/check_views.tcl

define view_check
	VIEW_KIND=$(1) VIEW_FILE=$(2) $(VIEW_CHECK_RUN) > $(3) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^views-check: $(1) read" $(3) && \
	    ! sed -n '/^views-check: platform views read/,$$p' $(3) | grep -Eq "WARNING|ERROR|FAIL"; then \
	    echo "views-check: $(notdir $(2)) PASS"; true; \
	  else echo "views-check: $(notdir $(2)) FAIL, log in $(3)"; \
	    sed -n '/^views-check: platform views read/,$$p' $(3) | grep -E "WARNING|ERROR|FAIL" | head -5; false; fi
endef

.PHONY: views-check views-check-bad
views-check: views
	@status=0; for check in $(VIEW_CHECKS); do \
	  kind=$${check%%:*}; file=$${check#*:}; \
	  { $(call view_check,$$kind,$(VIEWS)/$$file,$(LOGS)/views_check_$$file.log); } || status=1; \
	done; exit $$status

# The functional constraints with a line on a port that the slice does not have, which must be refused
views-check-bad: views tests/cases/views_bad_port.sdc
	@mkdir -p $(VIEWS)/bad
	@cat $(VIEWS)/$(DESIGN)_func.sdc tests/cases/views_bad_port.sdc > $(VIEWS)/bad/$(DESIGN)_func.sdc
	@if { $(call view_check,sdc,$(VIEWS)/bad/$(DESIGN)_func.sdc,$(LOGS)/views_check_bad.log); } > /dev/null; then \
	  echo "views-check-bad: the bad constraints were not refused"; exit 1; \
	else echo "views-check-bad: refused as it must be"; fi

handoff: gds views views-check views-check-bad

# The whole sign-off: each revision's layout to the GDS and the views, the own checks of the routed
# design and every check of the sign-off command, one revision after the other, then the comparison of
# the two revisions' DEFs. It runs outside CI and takes hours. RELEASE=1 runs with the release bars,
# which compare the figures with runs/signoff.csv instead of writing it.
SIGNOFF_JOBS ?= 12
SIGNOFF_OPTIONS := -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RELEASE)),--release,--record)
.PHONY: signoff signoff-revision $(foreach revision,$(REVISIONS),signoff-$(revision))
signoff:
	@status=0; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; \
	done; \
	$(MAKE) --no-print-directory def-compare def-compare-bad || status=1; \
	exit $$status

$(foreach revision,$(REVISIONS),signoff-$(revision)):
	$(MAKE) --no-print-directory REVISION=$(subst signoff-,,$@) signoff-revision

signoff-revision: handoff overflow route-gate clocks utilization band-check equivalence xcheck-stitched scan-flush $(REVISION_CHECKS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out build/signoff/$(DESIGN)-$(REVISION)
