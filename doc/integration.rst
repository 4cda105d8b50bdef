Integration notes
=================

Taranaki-TBUF is a packaged die with 69 pads. This page tells you what the
board and the host FPGA must provide, and in which order the chip is brought
up. Pins, timing and registers are in :doc:`interface`.

Supplies
--------

The core runs at 1.2 V (1.08 V to 1.32 V) on five VDD and five VSS pads: one
pair on the south edge among the pixel pins, one on the west edge, one on the
north edge and two on the east edge. The I/O ring runs on five IOVDD and five
IOVSS pads, four pairs on the south edge and one on the west edge. Connect
every supply pad, because the core grid is sized with current entering at all
ten core pads. Leaving out a pad raises the static drop beyond what was
signed off.

Clocks
------

=========== ====================================================================
Clock       What the board provides
=========== ====================================================================
clk         85.1 MHz (11.75 ns) from an oscillator. req_clk and pix_clk are
            derived from it inside the chip.
sen_pclk    The sensor's pixel clock, up to 80 MHz, with no relation to clk.
ring_clk    Up to 10 MHz from the host, with no relation to clk.
=========== ====================================================================

The host samples pix_valid, pix_error and pix_data on the rising edge of
pix_clk, and drives the request inputs from req_clk. Route req_clk and pix_clk
as clocks, matched to their data within the budgets of :doc:`interface`.

Bring-up
--------

1. Power the core and the I/O ring, with test_mode and scan_en low.
2. Start clk, then release rst_n. Hold each reset low for at least four
   periods of every running clock it resets.
3. Release ring_rst_n and read ID (0x5442) through the register ring.
4. Run memory BIST if wanted: write CONTROL with bist_start set, poll STATUS
   until bist_done, and read BIST_FAIL. BIST takes about 2.6 ms.
5. Release sen_rst_n. The chip takes the first complete frame that starts
   after this.
6. Read STRIPS to learn which strips are complete, and request tiles.

Reading tiles
-------------

A strip is eight lines. Strips are numbered by an 8-bit counter that runs
across frames, starting at 0 after rst_n or BIST, and STRIPS gives the last
completed strip and the first strip of the current frame. Request a tile by
its strip number and its tile index (column / 8). Keep READ_TILES (4) requests
in flight to get one pixel per clk cycle. Count beats to delimit answers: 64
pix_valid beats for an accepted request, or one pix_error beat for a rejected
one. A request is rejected when its strip is no longer held, is not complete
yet, or is about to be overwritten. Ask again for a newer strip in that case.

Test mode
---------

With test_mode high the chip is in scan test. sen_data[7:0] are the scan
inputs, pix_data[7:0] the scan outputs, scan_en selects shift, and clk clocks
every register at up to 20 MHz. pix_clk is held low. The eight chains are
listed by the layout flow in build/flow/scan_chains.txt.

Hand-off views
--------------

``make handoff`` writes the views for chip integration into build/handoff/,
from the routed layout (build/flow/6_final.odb) and the finished GDS. The
views are written by ``flow/handoff.tcl``, and its logs are kept in
build/handoff_work/. The target fails if a view is missing or empty, and
SHA256SUMS in the same folder lists the checksum of each view.

========================== ==========================================================
File                       Contents
========================== ==========================================================
tbuf_chip.gds              The finished layout with seal ring and fill, a copy of
                           build/flow/tbuf_chip.gds.
tbuf_chip.lef              Abstract of the 4150 um square die. The 49 signal pins and
                           the supplies (VDD, VSS, IOVDD, IOVSS) are on the bond pads
                           in TopMetal2, and every layer is blocked over the die.
tbuf_chip.v                Routed netlist without the fill cells.
tbuf_chip_pg.v             Routed netlist with supply connections and fill cells,
                           for LVS.
tbuf_chip_CORNER.lib       Timing view of the chip as one cell in the functional
                           mode, for slow_1p08V_125C, typ_1p20V_25C and
                           fast_1p32V_m40C.
tbuf_chip_CORNER.spef      Parasitics of the routed wires, extracted for that corner
                           with the platform's rules.
tbuf_chip_MODE.sdc         Constraints of the func, bist or shift mode, written from
                           constraints/tbuf.sdc read in that mode, with the clocks
                           propagated.
========================== ==========================================================

Each timing view and its SPEF are written in a session that loads only that
corner's Liberty and parasitics. With several corners loaded, a view takes
the slow corner's clock latency, and hold misses at the top are hidden. The
fast corner uses the SRAMs' fast_1p32V_m55C Liberty, because the kit has no
SRAM view at -40 C.

The platform has one set of extraction rules, so the three SPEF files
describe the same wires. They differ only in the last digits, because the
extraction runs on several threads. The flow's own build/flow/6_final.spef is
not used.

Note that the timing views are written without the driving cells of the
constraints, because a view counts the driver of clk into every
clock-to-output arc. Your own drivers then apply at the top. The SDC files
keep the driving cell (sg13g2_buf_4) without naming a library, so it is found
in the library of the corner that you time. The views also leave out the
exceptions given with ``-through`` or ``-to``, such as the two-cycle path to
req_ready, so a view can be tighter than the chip's own timing.
