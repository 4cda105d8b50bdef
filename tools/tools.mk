# Team tool commands

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4
RTL_FILES = $(wildcard rtl/*.sv)

# Synthesis
SYNTH ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tbuf_chip.v
SYNTH_COUNTS = $(SYNTH_DIR)/counts.txt

# Rerun only when the content of an input changes, never on a new date
$(SYNTH_DIR)/synth.sum: tools/synth.tcl constraints/tbuf.sdc $(RTL_FILES) FORCE
	$(stamp)

$(SYNTH_NETLIST) $(SYNTH_COUNTS) &: $(SYNTH_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) - > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_COUNTS)

# Build each core size once, for the choice of READ_TILES
SIZING = 2 3 4
sizing: $(foreach tiles,$(SIZING),$(SYNTH_DIR)/read_tiles_$(tiles)/counts.txt)
	@for tiles in $(SIZING); do echo "READ_TILES=$$tiles $$(tr '\n' ' ' < $(SYNTH_DIR)/read_tiles_$$tiles/counts.txt)"; done

$(SYNTH_DIR)/read_tiles_%/counts.txt: tools/synth.tcl constraints/tbuf.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)/read_tiles_$*
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/read_tiles_$* $* > $(SYNTH_DIR)/read_tiles_$*/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/read_tiles_$*/synth.log; exit 1; }

# Place and route: the flow runs OpenROAD's scripts on this program
PNR ?= laypnr
PNR_EXE = $(shell command -v $(PNR))

# Simulation
SIM ?= poppy
SEED ?= 1
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
SIM_CMD = $(SIM) sim --threads $(THREADS) --seed $(SEED) --top tbuf_tb -I tb -D FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) tb/tbuf_tb.sv

# Run one test of the testbench, as in make sim-workload
sim-%:
	$(SIM_CMD) +test=$*

# Equivalence of the netlist and the RTL. The checker refuses a path through
# a link and inputs in its own folder, so it runs in the real folder and the
# synthesis script puts its inputs one folder below.
EQUIV ?= eqcheck
EQUIV_DIR = $(SYNTH_DIR)/eqcheck
EQUIV_REPORT = $(EQUIV_DIR)/report.json

$(EQUIV_REPORT): $(SYNTH_NETLIST) tools/eqcheck/tbuf_chip.yaml
	sed 's|@KIT@|$(KIT)|g' tools/eqcheck/tbuf_chip.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml

.PHONY: synth sizing equivalence
synth: $(SYNTH_NETLIST)
equivalence: $(EQUIV_REPORT)

# Equivalence of the placed netlist, scan stitched, and the RTL. Scan is
# compared in functional mode, with scan_en and test_mode held low. The bond
# pads have no logic and no model, so they leave the copy.
PLACED_DB ?= build/flow/3_place.odb
EQUIV_PLACED_DIR = $(SYNTH_DIR)/eqcheck_placed

# The checker compares pad cells as boxes, at their pins, so a constant on a
# port stops at its pad. Both copies take a buffer for the pads of the held
# inputs (p2c follows pad), which lets the constant reach the core.
EQUIV_HELD_PADS = /sg13g2_IOPadIn u_pad_\(scan_en\|test_mode\) /,/;/ { s/sg13g2_IOPadIn/sg13g2_buf_1/; s/\.p2c(/.X(/; s/\.pad(/.A(/ }

.PHONY: equivalence-placed
equivalence-placed: $(EQUIV_REPORT) $(PLACED_DB)
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	PNR=$(PNR) bash tools/write_netlist.sh $(PLACED_DB) $(EQUIV_PLACED_DIR)/in/tbuf_chip.v
	sed -i '/^ *bondpad_70x70 /d' $(EQUIV_PLACED_DIR)/in/tbuf_chip.v
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_PLACED_DIR)/in/

# Pass the held inputs through their pads in both copies
	for netlist in ref.v tbuf_chip.v; do \
	  sed -i '$(EQUIV_HELD_PADS)' $(EQUIV_PLACED_DIR)/in/$$netlist; \
	  test "$$(grep -c '^ *sg13g2_buf_1 u_pad_\(scan_en\|test_mode\) ' $(EQUIV_PLACED_DIR)/in/$$netlist)" = 2 || \
	    { echo "equivalence-placed: the scan_en and test_mode pads are missing from $$netlist" >&2; exit 1; }; \
	done

# Write the job without the synthesis hints, with a budget for CI
	sed -e 's|@KIT@|$(KIT)|g' -e '/^hints:/d' -e 's/^budget_wall_s:.*/budget_wall_s: 300/' \
	  tools/eqcheck/tbuf_chip.yaml > $(EQUIV_PLACED_DIR)/job.yaml
	echo "constants: {scan_en: 0, test_mode: 0}" >> $(EQUIV_PLACED_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_PLACED_DIR))" && $(EQUIV) --config job.yaml
