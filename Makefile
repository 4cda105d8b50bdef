# Taranaki-TBUF build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

include tools/tools.mk
-include mk/model.mk

THREADS ?= 4
PYTHON ?= python3
FLOW_DIR ?= build/flow
PICTURE_VIEWER ?= openroad

# How the layout program runs a script; the program itself comes from the
# tool include
PNR_RUN ?= $(PNR_EXE) -exit -no_init -threads $(THREADS)
PNR_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST)

FLOW_COMMON = flow/common.tcl flow/settings.tcl flow/pads.tcl
FLOORPLAN_DB = $(FLOW_DIR)/2_1_floorplan.odb
SCAN_DB = $(FLOW_DIR)/2_2_scan.odb
PDN_DB = $(FLOW_DIR)/2_3_pdn.odb
PLACE_DB = $(FLOW_DIR)/3_place.odb
MODES = func bist shift

# Stamps hold the content hash of a stage's inputs and change only when that
# content does, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage and keep its log
define run_stage
	@echo "running $(1)"
	$(PNR_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sum
	$(call run_stage,floorplan)

$(FLOW_DIR)/scan.sum: $(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(SCAN_DB): $(FLOW_DIR)/scan.sum
	$(call run_stage,scan_swap)

$(FLOW_DIR)/pdn.sum: $(SCAN_DB) flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(PDN_DB): $(FLOW_DIR)/pdn.sum
	$(call run_stage,pdn)

$(FLOW_DIR)/place.sum: $(PDN_DB) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) constraints/tbuf.sdc FORCE
	$(stamp)

$(PLACE_DB): $(FLOW_DIR)/place.sum
	$(call run_stage,place)

# Timing of the placed design in each mode at the slow corner
$(FLOW_DIR)/timing.sum: $(PLACE_DB) flow/report_timing.tcl FORCE
	$(stamp)

$(FLOW_DIR)/timing_3_place.txt: $(FLOW_DIR)/timing.sum
	@for mode in $(MODES); do \
	  MODE=$$mode $(PNR_ENV) $(PNR_RUN) flow/report_timing.tcl > $(FLOW_DIR)/report_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/report_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/timing_3_place_*.sum | tee $@

.PHONY: floorplan scan pdn place timing picture check-floorplan check-floorplan-bad ci-flow test
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
timing: $(FLOW_DIR)/timing_3_place.txt

# Layout picture for the README, drawn from the placed DEF
picture: doc/layout.png
doc/layout.png: $(PLACE_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/3_place.def IMAGE=$@ \
	  $(PICTURE_VIEWER) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# The floorplan's own check, and the bad case that it must refuse
check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --flow flow

check-floorplan-bad:
	@echo "checking the bad floorplan case, which must fail"
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --flow flow \
	    --settings tests/cases/floorplan_bad/settings.tcl; then \
	  echo "FAIL: the bad floorplan case passed the check"; exit 1; \
	else \
	  echo "PASS: the bad floorplan case was refused"; \
	fi

# Synthesis through placement, failing on what the flow must never leave
ci-flow: synth timing check-floorplan check-floorplan-bad
	$(PYTHON) scripts/check_floorplan.py --flow-logs $(FLOW_DIR) --flow flow

test: check-floorplan-bad
	$(PYTHON) -m unittest discover -s tests/unit -p "*_test.py"
