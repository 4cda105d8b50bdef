# Taranaki-TBUF build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

include tools/tools.mk
-include mk/model.mk
include mk/ci.mk

THREADS ?= 4
ROUTE_THREADS ?= 8
PYTHON ?= python3
FLOW_DIR ?= build/flow
PICTURE_VIEWER ?= openroad

# How the layout program runs a script; the program itself comes from the
# tool include
PNR_RUN ?= $(PNR_EXE) -exit -no_init -threads $(THREADS)
PNR_ROUTE_RUN ?= $(PNR_EXE) -exit -no_init -threads $(ROUTE_THREADS)
PNR_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST)

FLOW_COMMON = flow/common.tcl flow/settings.tcl flow/pads.tcl
FLOORPLAN_DB = $(FLOW_DIR)/2_1_floorplan.odb
SCAN_DB = $(FLOW_DIR)/2_2_scan.odb
PDN_DB = $(FLOW_DIR)/2_3_pdn.odb
PLACE_DB = $(FLOW_DIR)/3_place.odb
CTS_DB = $(FLOW_DIR)/4_cts.odb
FINAL_DB = $(FLOW_DIR)/6_final.odb
ECO_DB = $(FLOW_DIR)/7_eco.odb
CHIP_GDS = $(FLOW_DIR)/tbuf_chip.gds
MODES = func bist shift
KLAYOUT ?= klayout
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DIE_SIZE = $(shell sed -n 's/^set die_size \([0-9.]*\).*/\1/p' flow/settings.tcl)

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

# Check a routed stage's antennas with the open checker, which sign-off uses
OPEN_PNR ?= openroad
define check_open_antennas
	@echo "checking the antennas of $(1)"
	STAGE=$(1) FLOW_DIR=$(FLOW_DIR) $(OPEN_PNR) -exit -no_init flow/antenna_check.tcl > $(FLOW_DIR)/antenna_check_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/antenna_check_$(1).log; exit 1; }
	@grep '^antenna check' $(FLOW_DIR)/antenna_check_$(1).log
endef

# Extract a routed stage and time it at both corners
define run_extract
	@echo "extracting $(1)"
	STAGE=$(1) $(PNR_ENV) $(PNR_RUN) flow/extract.tcl > $(FLOW_DIR)/extract_$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/extract_$(1).log; exit 1; }
endef

# Routing runs on its own thread count
define run_route_stage
	@echo "running $(1) on $(ROUTE_THREADS) threads"
	$(PNR_ENV) THREADS=$(ROUTE_THREADS) $(PNR_ROUTE_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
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

$(FLOW_DIR)/pdn.sum: $(SCAN_DB) flow/pdn.tcl flow/pad_straps.tcl $(FLOW_COMMON) FORCE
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

# Clock trees and repair, then the forwarded outputs' margin at the fast corner
$(FLOW_DIR)/cts.sum: $(PLACE_DB) flow/cts.tcl flow/forward.tcl $(FLOW_COMMON) constraints/tbuf.sdc FORCE
	$(stamp)

$(CTS_DB): $(FLOW_DIR)/cts.sum
	$(call run_stage,cts)
	$(call run_stage,forward)

# Clock report at both corners, one corner a session
$(FLOW_DIR)/clocks.sum: $(CTS_DB) flow/report_clocks.tcl FORCE
	$(stamp)

$(FLOW_DIR)/clocks_4_cts.txt: $(FLOW_DIR)/clocks.sum
	@for corner in slow fast; do \
	  STAGE=4_cts CORNER=$$corner $(PNR_ENV) $(PNR_RUN) flow/report_clocks.tcl > $(FLOW_DIR)/report_clocks_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/report_clocks_$$corner.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/clocks_4_cts_func_slow.sum $(FLOW_DIR)/clocks_4_cts_func_fast.sum | tee $@

$(FLOW_DIR)/route.sum: $(CTS_DB) flow/route.tcl flow/antenna_check.tcl flow/antenna_fix.tcl flow/extract.tcl $(FLOW_COMMON) constraints/tbuf.sdc FORCE
	$(stamp)

# Routing, a diode on each net that the open antenna checker finds at fault,
# then the parasitics of the saved database in a session of its own
$(FINAL_DB): $(FLOW_DIR)/route.sum
	$(call run_route_stage,route)
	$(call check_open_antennas,6_final)
	@if [ -s $(FLOW_DIR)/6_final_antenna_nets.txt ]; then \
	  echo "running antenna_fix on $(ROUTE_THREADS) threads"; \
	  $(PNR_ENV) THREADS=$(ROUTE_THREADS) $(PNR_ROUTE_RUN) flow/antenna_fix.tcl > $(FLOW_DIR)/antenna_fix.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/antenna_fix.log; exit 1; }; \
	  grep -E '^(diode|antenna|router|supply)' $(FLOW_DIR)/antenna_fix.log; \
	fi
	$(call check_open_antennas,6_final)
	@test ! -s $(FLOW_DIR)/6_final_antenna_nets.txt \
	  || { echo "antenna faults left: $$(tr '\n' ' ' < $(FLOW_DIR)/6_final_antenna_nets.txt)"; exit 1; }
	$(call run_extract,6_final)

# GDS: cells merged into the routed DEF, then the kit's seal ring and a tile
# fill of our own. The merge runs in the DEF's folder, so that its vias keep
# their geometry. The kit's fill script had not finished the metal layers of
# this die after 21 minutes, and its Activ step is slower still.
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef,$(PLATFORM_DIR)/lef/sg13g2_io.lef,$(PLATFORM_DIR)/lef/bondpad_70x70.lef,$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef,$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef,$(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds,$(PLATFORM_DIR)/gds/sg13g2_io.gds,$(PLATFORM_DIR)/gds/bondpad_70x70.gds,$(SRAM_DIR)/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds,$(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds,$(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds
KIT_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

ROW_HEIGHT = $(shell sed -n 's/^set row_height \([0-9.]*\).*/\1/p' flow/settings.tcl)
FILL_MARGIN = $(shell sed -n 's/^set fill_margin \([0-9.]*\).*/\1/p' flow/settings.tcl)

$(FLOW_DIR)/finish.sum: $(FINAL_DB) flow/stream_gds.py flow/fill.py FORCE
	$(stamp)

$(CHIP_GDS): $(FLOW_DIR)/finish.sum
	@echo "merging the cells into $(FLOW_DIR)/tbuf_chip_merged.gds"
	cd $(FLOW_DIR) && $(KLAYOUT) -zz -r $(CURDIR)/flow/stream_gds.py -rd def=6_final.def -rd out=tbuf_chip_merged.gds \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs=$(GDS_LEFS) -rd gds=$(GDS_CELLS) > stream.log 2>&1 || { tail -20 $(FLOW_DIR)/stream.log; exit 1; }
	@echo "adding the seal ring"
	cd $(FLOW_DIR) && $(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd input=tbuf_chip_merged.gds -rd output=tbuf_chip_sealed.gds > sealring.log 2>&1 || { tail -20 $(FLOW_DIR)/sealring.log; exit 1; }
	@echo "filling inside the seal ring"
	cd $(FLOW_DIR) && $(KLAYOUT) -zz -r $(CURDIR)/flow/fill.py -rd input=tbuf_chip_sealed.gds -rd output=tbuf_chip_filled.gds \
	  -rd margin=$(FILL_MARGIN) -rd row_height=$(ROW_HEIGHT) -rd row_y=$$(awk '/^UNITS/{unit = $$4} /^ROW /{print $$5 / unit; exit}' 6_final.def) \
	  > fill.log 2>&1 || { tail -20 $(FLOW_DIR)/fill.log; exit 1; }
	cat $(FLOW_DIR)/fill.log
	mv $(FLOW_DIR)/tbuf_chip_filled.gds $@
	@echo "wrote $@"

# ECO round on the routed design
$(FLOW_DIR)/eco.sum: $(FINAL_DB) flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) constraints/tbuf.sdc FORCE
	$(stamp)

$(ECO_DB): $(FLOW_DIR)/eco.sum
	$(call run_route_stage,eco)
	$(call run_extract,7_eco)

# Views for chip integration, from the routed layout and the finished GDS.
# Each corner's timing view is written in a session of its own, because with
# several corners loaded a view takes the slow corner's clock latency.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS = tbuf_chip.gds tbuf_chip.lef tbuf_chip.v tbuf_chip_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),tbuf_chip_$(corner).lib tbuf_chip_$(corner).spef) \
  $(foreach mode,$(MODES),tbuf_chip_$(mode).sdc tbuf_chip_$(mode)_100.sdc)
HANDOFF_ENV = $(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

$(HANDOFF_WORK)/handoff.sum: $(FINAL_DB) $(CHIP_GDS) flow/handoff.tcl $(FLOW_COMMON) constraints/tbuf.sdc FORCE
	$(stamp)

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_WORK)/handoff.sum
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(CHIP_GDS) $(HANDOFF_DIR)/tbuf_chip.gds
	@echo "writing the abstract, the netlists and the constraints"
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 || { tail -20 $(HANDOFF_WORK)/handoff.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "writing the $$corner timing view"; \
	  CORNER=$$corner $(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/handoff_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/handoff_$$corner.log; exit 1; }; \
	done

# Fail on a missing or empty view
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# Design description of the 100 MHz grade, generated from design.json
GRADE_DESIGN = designs/tbuf100.json
GRADE_PERIOD = 10.0

.PHONY: designs check-designs
designs:
	$(PYTHON) scripts/grade_design.py --period $(GRADE_PERIOD) --out $(GRADE_DESIGN)

check-designs:
	$(PYTHON) scripts/grade_design.py --period $(GRADE_PERIOD) --out $(GRADE_DESIGN) --check

# Whole sign-off in its own folder, so that it can run in the background
# while other checks write to the default one. SIGNOFF_ONLY narrows it, and
# LEVEL picks the speed grade: tbuf (85 MHz, the released grade) or tbuf100.
LEVEL ?= tbuf
GRADE_tbuf = 85
GRADE_tbuf100 = 100
SIGNOFF_DIR ?= build/signoff-run
SIGNOFF_CORES ?= 8
SIGNOFF_ONLY ?=
SIGNOFF_FLAGS ?=
signoff-run: $(CHIP_GDS)
	mkdir -p $(dir $(SIGNOFF_DIR))
	@echo "signoff running into $(SIGNOFF_DIR), log $(SIGNOFF_DIR).log"
	signoff run signoff/$(LEVEL).toml -D flow=$(FLOW_DIR) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR).log 2>&1 || { tail -40 $(SIGNOFF_DIR).log; exit 1; }
	tail -40 $(SIGNOFF_DIR).log

# Everything from a clean checkout to GDS, the sign-off command, then the
# project's own checks on the same layout and the four-state reset check
.PHONY: signoff
signoff: signoff-run
	bash scripts/own_checks.sh --ir-run $(SIGNOFF_DIR) --grade $(GRADE_$(LEVEL)) $(FLOW_DIR)/6_final.odb
	bash tools/reset_xcheck.sh

.PHONY: floorplan scan pdn place timing picture check-floorplan check-floorplan-bad ci-flow test
.PHONY: cts clocks route finish gds eco signoff-run handoff
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
timing: $(FLOW_DIR)/timing_3_place.txt
cts: $(CTS_DB)
clocks: $(FLOW_DIR)/clocks_4_cts.txt
route: $(FINAL_DB)
finish gds: $(CHIP_GDS)
eco: $(ECO_DB)
handoff: $(HANDOFF_DIR)/SHA256SUMS

# Grid drop and current density of the routed database, under the workload
# of a whole sign-off run of it and under each macro's BIST march at the
# core clock of GRID_GRADE (85 or 100 MHz). It has no prerequisite, so that
# it never starts the flow, and it fails on a missing layout or run.
GRID_DB ?= $(FINAL_DB)
GRID_DIR ?= build/grid
GRID_WORKLOAD_RUN ?= $(SIGNOFF_DIR)
GRID_GRADE ?= 85
GRID_CLK_NS = $(if $(filter 100,$(GRID_GRADE)),10.0,11.75)
.PHONY: grid-bist
grid-bist:
	GRADE=$(GRID_GRADE) PNR=$(PNR) PNR_RUN="$(PNR_ENV) $(PNR_RUN)" bash scripts/grid_bist.sh --db $(GRID_DB) --out $(GRID_DIR) \
	  --workload-run $(GRID_WORKLOAD_RUN) --clk-ns $(GRID_CLK_NS)

# Layout picture for the README, drawn from the routed DEF
picture: doc/layout.png
doc/layout.png: $(FINAL_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/6_final.def IMAGE=$@ \
	  $(PICTURE_VIEWER) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Pad table for the integration guide, from the routed DEF. It fails on a pad
# that is missing, on another side or out of the list's order.
.PHONY: pad-table
pad-table:
	$(PYTHON) scripts/pad_table.py --def $(FLOW_DIR)/6_final.def --flow flow --out doc/pad_table.rst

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

test: check-floorplan-bad check-designs
	$(PYTHON) -m unittest discover -s tests/unit -p "*_test.py"
