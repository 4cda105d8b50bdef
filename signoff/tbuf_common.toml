# Taranaki-TBUF sign-off configuration, shared by both speed grades and by
# the run of the extra DRC rules

# Each grade's file sets grade and design, the JSON whose core clock period
# the bench runs at
patience = 3
design = "$design"

# Layout folder; -D flow=FOLDER judges another build of the flow
[vars]
flow = "build/flow"

[files]
synth = "build/synth/tbuf_chip.v"
def = "$flow/6_final.def"
gds = "$flow/tbuf_chip.gds"

# Cell views, with the pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Pad Liberty for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Ring banks
# Each macro's model is the kit's behavioural core with a check of its BIST
# accesses at the macro's pins (one march at a time, A_MEN low in BIST).
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/tbuf_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Strip buffers
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/tbuf_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Directory
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/tbuf_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tbuf.sdc"]
vars = { MODE = "func", GRADE = "$grade" }

[[mode]]
name = "bist"
sdc = ["constraints/tbuf.sdc"]
vars = { MODE = "bist", GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/tbuf.sdc"]
vars = { MODE = "shift", GRADE = "$grade" }

# Board side of the ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Scan test pins against clk in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The other outputs drive the same board load as the pixel port
[[timing.port]]
name = ["req_clk", "req_ready", "ring_sdo"]
load_ff = 10000

# Request port registers clocked late
[[timing.offset]]
name = ["u_core/u_request_port/request_*", "u_core/u_request_port/req_ready*"]
reason = "the request port's capture registers are clocked by a delay chain after their leaf of the clk tree, so that the request inputs arrive inside their capture window at 100 MHz, as the clocking guide derives"

# Output pads into the board's 10 pF
[[timing.macro_pin]]
name = ["u_pad_pix_clk/pad", "u_pad_pix_valid/pad", "u_pad_pix_error/pad", "u_pad_pix_data_*/pad",
        "u_pad_req_clk/pad", "u_pad_req_ready/pad", "u_pad_ring_sdo/pad"]
reason = "the pad Liberty caps its output at a few pF, below the 10 pF board load that its tables reach"

# Power of the sustained workload, between the window marks that the testbench prints
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# Feed the grid at the five core supply pads of each net, on the straps that
# run from each pad's pin (u_pad_vdd_* and u_pad_vss_*) to the core ring
sources.VDD = [["TopMetal2", 3850.0, 740.0], ["TopMetal2", 3850.0, 2494.0], ["TopMetal2", 2590.34, 3849.25],
               ["TopMetal2", 2090.34, 300.75], ["TopMetal2", 300.0, 2491.0]]
sources.VSS = [["TopMetal2", 3840.0, 1641.18], ["TopMetal2", 3840.0, 3391.18], ["TopMetal1", 3290.34, 3840.0],
               ["TopMetal1", 2190.34, 310.0], ["TopMetal2", 310.0, 2641.18]]

# Asynchronous inputs and synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "sen_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset pad is asserted asynchronously and released through synchronizers of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.write_gray", "u_core.u_pixel_fifo.read_gray", "u_core.u_pixel_fifo.overflow_gray"]
reason = "Gray pointers of the pixel FIFO and its Gray overflow count, between sen_pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.memory"]
reason = "FIFO entries written in sen_pclk are read in clk only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.snapshot_request", "u_core.u_reg_ring.snapshot_acknowledge"]
reason = "the status snapshot handshake toggles between ring_clk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.capture", "u_core.u_reg_ring.bist_request"]
reason = "CONTROL levels from ring_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.held_status", "u_core.u_reg_ring.held_strips", "u_core.u_reg_ring.held_overflow", "u_core.u_reg_ring.held_fail"]
reason = "the snapshot is held in clk and read in ring_clk only after its acknowledge has returned through a synchronizer"

# Lockup latches where a scan chain changes clock group
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan chains pass from one clock branch to the next through lockup latches, inserted in layout"

# Scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added in layout, and functional operation holds both test pins low"
