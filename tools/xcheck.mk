# Simulator commands of the reset X check and the scan flush test

VSCRIPTS := $(BUILD)/vscripts
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1

# RTL in the order of the revision's design description, or packages first
XCHECK_RTL := $(if $(RTL_FILES),$(RTL_FILES),rtl/rsf_pkg.sv rtl/rsf_secded_pkg.sv \
  $(filter-out rtl/rsf_pkg.sv rtl/rsf_secded_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SRAM_MODELS := tests/models/fakeram_256x128.v tests/models/fakeram7_256x32.v
RTL_MODELS := $(SRAM_MODELS) tests/models/ICGx2_ASAP7_75t_L.v
XCHECK_TB := tests/xcheck/rsf_xcheck_tb.sv
SCAN_TB := tests/scan/rsf_scan_flush_tb.sv

# Netlists under test
XCHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

# The PDK's cell models cover RVT only, so the LVT and SLVT names are made from them
CELL_MODELS_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
CELL_LIST := $(VSCRIPTS)/cells/cells.f

$(CELL_LIST):
	@mkdir -p $(VSCRIPTS)/cells
	@rm -f $@
	@for vt in R L SL; do \
	  for group in $(CELL_GROUPS); do \
	    source=$$(ls $(CELL_MODELS_DIR)/asap7sc7p5t_$${group}_RVT_*.v) || exit 1; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(VSCRIPTS)/cells/$${group}_$$vt.v; \
	    echo $(VSCRIPTS)/cells/$${group}_$$vt.v >> $@; \
	  done; \
	done
	@echo "cells: $$(wc -l < $@) model files for R, L and SL in $(VSCRIPTS)/cells"

# Run one simulation: $(1) name, $(2) file list, $(3) top, $(4) options, $(5) word that the log must show
define sim_check
	@mkdir -p $(VSCRIPTS)
	@echo "$(1): $(words $(2)) files, log in $(VSCRIPTS)/$(1).log"
	@printf '%s\n' $(2) > $(VSCRIPTS)/$(1).f
	@$(SIM_RUN) -f $(VSCRIPTS)/$(1).f $(if $(filter cells,$(4)),-f $(CELL_LIST) -nospecify) \
	  --top $(3) $(filter-out cells,$(4)) > $(VSCRIPTS)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -v "samples so far\|: shift cycle [0-9]* of" $(VSCRIPTS)/$(1).log | grep "^xcheck:\|^scan_flush:\|ERROR\|error:" | tail -40; \
	  echo "$(1): simulator exit $$status"; \
	  grep -q "^$(5)" $(VSCRIPTS)/$(1).log && test $$status -eq 0
endef

# Same, for a bad input that the check must reject
define sim_reject
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(VSCRIPTS)/$(1).out 2>&1; \
	  status=$$?; \
	  cat $(VSCRIPTS)/$(1).out; \
	  if [ $$status -ne 0 ] && grep -q "^$(2): FAIL" $(VSCRIPTS)/$(1).log; then \
	    echo "$(3): rejected as it must be"; \
	  else \
	    echo "$(3): the bad input was not rejected"; exit 1; \
	  fi
endef

.PHONY: xcheck xcheck-netlist xcheck-stitched xcheck-bad xcheck-bad-run scan-flush scan-flush-bad scan-flush-bad-run

# Control outputs known after reset, on the RTL
xcheck:
	$(call sim_check,xcheck,$(XCHECK_RTL) $(RTL_MODELS) $(XCHECK_TB),rsf_xcheck_tb,,xcheck: PASS)

# The same on the synthesized netlist
xcheck-netlist: $(XCHECK_NETLIST) $(CELL_LIST)
	$(call sim_check,xcheck-netlist,$(SRAM_MODELS) $(XCHECK_NETLIST) $(XCHECK_TB),rsf_xcheck_tb,cells,xcheck: PASS)

# The same on the scan-stitched netlist
xcheck-stitched: $(SCAN_NETLIST) $(CELL_LIST)
	$(call sim_check,xcheck-stitched,$(SRAM_MODELS) $(SCAN_NETLIST) $(XCHECK_TB),rsf_xcheck_tb,cells,xcheck: PASS)

# RTL copy with the reset of axi_bvalid removed
BAD_RTL_DIR := $(VSCRIPTS)/bad
XCHECK_BAD_PATCH ?= tests/cases/xcheck_bvalid_no_reset.patch
BAD_RTL := $(patsubst rtl/%,$(BAD_RTL_DIR)/rtl/%,$(XCHECK_RTL))

xcheck-bad-run:
	@rm -rf $(BAD_RTL_DIR) && mkdir -p $(BAD_RTL_DIR)
	@cp -r rtl $(BAD_RTL_DIR)/rtl
	@patch -s -p1 -d $(BAD_RTL_DIR) < $(XCHECK_BAD_PATCH)
	$(call sim_check,xcheck-bad-run,$(BAD_RTL) $(RTL_MODELS) $(XCHECK_TB),rsf_xcheck_tb,,xcheck: PASS)

xcheck-bad:
	$(call sim_reject,xcheck-bad-run,xcheck,xcheck-bad)

# Pattern through every chain of the stitched netlist
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_LIST)
	@echo "scan-flush: $(SCAN_NETLIST) with chains from $(SCAN_CHAINS)"
	$(call sim_check,scan-flush,$(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_TB),rsf_scan_flush_tb,cells +chains=$(SCAN_CHAINS),scan_flush: PASS)

# Netlist copy with two chain links swapped
scan-flush-bad-run: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_LIST)
	@mkdir -p $(VSCRIPTS)
	@tclsh tests/cases/scan_swap_links.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(VSCRIPTS)/swapped_links.v
	$(call sim_check,scan-flush-bad-run,$(SRAM_MODELS) $(VSCRIPTS)/swapped_links.v $(SCAN_TB),rsf_scan_flush_tb,cells +chains=$(SCAN_CHAINS),scan_flush: PASS)

scan-flush-bad:
	$(call sim_reject,scan-flush-bad-run,scan_flush,scan-flush-bad)
