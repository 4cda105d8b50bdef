Integration notes
=================

Taranaki-TBUF is a packaged die with 69 pads. This page tells you where each
pad lies, what the board and the host FPGA must provide, in which order the
chip is brought up and how a tester runs its scan and memory tests. Pins,
timing and registers are in :doc:`interface`.

Pads
----

The pad order is fixed for bonding and never changes between builds.
``make pad-table`` writes the tables below with scripts/pad_table.py, from
the routed layout (build/flow/6_final.def). The script checks the layout
against the flow's pad list and fails, writing nothing, if a pad is missing,
stands on another side or is out of order, or if the list does not hold 69
pads.

Pads are numbered along each side from west to east on the south and north
sides, and from south to north on the west and east sides. The coordinates
are the centres of the 70 um bond pads, in um from the die's south-west
corner, seen from above with the pads facing you. The die is 4150 um square,
and each bond pad lies on the centre line of its pad cell with its centre
105 um from the die edge. The first table counts the pads of each kind on
each side, and the second lists every pad.

.. include:: pad_table.rst

Pixel pinout order
~~~~~~~~~~~~~~~~~~

Both pixel buses are on the south side, with bit 0 at the west end and the
bits in ascending order towards the east, at a pitch of 106 um:

========= =================================================== ============
Bus       South pads, west to east                            Bit 0 to 7 at
========= =================================================== ============
sen_data  3 to 14: sen_rst_n, sen_pclk, sen_fval, sen_lval,   x = 1015 to
          then sen_data[0] to sen_data[7]                     1757 um
pix_data  21 to 31: pix_clk, pix_valid, pix_error,            x = 2817 to
          then pix_data[0] to pix_data[7]                     3559 um
========= =================================================== ============

Route bit ``i`` of the sensor bus to sen_data[i] and pix_data[i] to bit ``i``
of the host, in this order. The chip has no bit-order option, so a board or
package that reverses a bus must reverse it in its own routing. Note that
sen_fval lies west of sen_lval, and that the core supply pair (pads 17 and 18)
and two I/O supply pairs separate the sensor pins from the pixel pins. Scan
chain ``i`` runs from sen_data[i] to pix_data[i], so a swapped pair of bits on
the board also fails the scan test, as long as each chain is given its own
pattern.

Supplies
--------

The core runs at 1.2 V (1.08 V to 1.32 V) on five VDD and five VSS pads: one
pair on the south edge between the sensor and pixel pins, one on the west
edge, one on the north edge and two on the east edge. The I/O ring runs on
five IOVDD and five IOVSS pads, four pairs on the south edge and one on the
west edge. The pads are timed with the I/O ring at 3.0 V, 3.3 V and 3.6 V
(the kit's pad corners that sign-off loads), so the sensor and the host
drive and receive 3.3 V CMOS levels.

======= ================= ================================================
Net     Pad cell          Pads
======= ================= ================================================
VDD     sg13g2_IOPadVdd   u_pad_vdd_s, u_pad_vdd_w, u_pad_vdd_n,
                          u_pad_vdd_e0, u_pad_vdd_e1
VSS     sg13g2_IOPadVss   u_pad_vss_s, u_pad_vss_w, u_pad_vss_n,
                          u_pad_vss_e0, u_pad_vss_e1
IOVDD   sg13g2_IOPadIOVdd u_pad_iovdd_s0 to u_pad_iovdd_s3, u_pad_iovdd_w
IOVSS   sg13g2_IOPadIOVss u_pad_iovss_s0 to u_pad_iovss_s3, u_pad_iovss_w
======= ================= ================================================

The count of each kind on each side is in the first table under Pads.
Connect every supply pad, because the core grid is sized with current
entering at all ten core pads. Leaving out a pad raises the static drop
beyond what was signed off.

Clocks
------

The board provides three clocks, and the chip forwards two clocks to the
host:

=========== ===== ================ ===============================================
Clock       Dir   Frequency        Source and use
=========== ===== ================ ===============================================
clk         in    85.1 MHz         From an oscillator on the board. req_clk and
                  (11.75 ns), or   pix_clk are derived from it inside the chip.
                  100 MHz          At most 20 MHz (50 ns) in scan shift. See
                  (10.0 ns)        Speed grades below.
sen_pclk    in    up to 80 MHz     The sensor's pixel clock, with no relation to
                  (12.5 ns)        clk.
ring_clk    in    up to 10 MHz     From the host, with no relation to clk.
                  (100 ns)
req_clk     out   clk / 2          Forwarded to the host, which launches
                  (23.5 or 20 ns)  req_valid, req_strip and req_tile from its
                                   rising edge and samples req_ready there. Stops
                                   low within three clk cycles of rst_n falling
                                   and stays low while it is asserted. Runs in
                                   test mode.
pix_clk     out   clk              Forwarded to the host, which samples pix_valid,
                  (11.75 or 10 ns) pix_error and pix_data on its rising edge.
                                   Held low in test mode.
=========== ===== ================ ===============================================

Speed grades
~~~~~~~~~~~~

The chip has one layout and two speed grades. A part of the 85 MHz grade
runs clk at up to 85.1 MHz, and a part of the 100 MHz grade at up to
100 MHz. The port budgets below are in nanoseconds and are the same for
both grades, so the board and the host need no change between them. Both
grades are signed off on the same GDS, each against its own limits (see
the README), so a part of the 100 MHz grade may run clk at any frequency up
to 100 MHz. The lowest clk is set by the other clocks. It must be at least the
frequency of sen_pclk, because the sensor writes up to one FIFO entry per
sen_pclk cycle and the strip writer takes one per clk cycle. It must also be
above half the frequency of ring_clk, because the status snapshot needs up to
three clk cycles to return and must do so within the six ring_clk cycles
between the start bit and the first data bit of a ring frame.

Route req_clk and pix_clk as clocks, matched to their data within the budgets
below. Launch the request inputs from the received req_clk rather than from
a copy of clk, because the chip times that port against req_clk as it leaves
the pad.

Port timing
-----------

The constraints (constraints/tbuf.sdc) give the board's side of every port in
the functional and BIST modes. An input delay is the time after the rising
edge of its clock, at the pins, by which the board has settled the input (the
maximum) and before which it keeps the old value (the minimum). An output
delay is the setup (maximum) and hold (minimum) time that the receiver needs
before and after the next rising edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Kind
     - Maximum
     - Minimum
     - Board load
   * - sen_data[7:0], sen_fval, sen_lval
     - sen_pclk
     - input
     - 5.6 ns
     - 0.0 ns
     -
   * - req_valid, req_strip[7:0], req_tile[6:0]
     - req_clk
     - input
     - 12.9 ns
     - 0.0 ns
     -
   * - req_ready
     - req_clk
     - output
     - 10.6 ns
     - 0.0 ns
     - 10 pF
   * - pix_valid, pix_error, pix_data[7:0]
     - pix_clk
     - output
     - 4.7 ns
     - 0.0 ns
     - 10 pF
   * - ring_sdi
     - ring_clk
     - input
     - 40.0 ns
     - 0.0 ns
     -
   * - ring_sdo
     - ring_clk
     - output
     - 40.0 ns
     - 0.0 ns
     - 10 pF
   * - req_clk, pix_clk
     - generated
     - output
     -
     -
     - 10 pF
   * - rst_n, sen_rst_n, ring_rst_n
     - none
     - input
     - asynchronous
     -
     -
   * - test_mode, scan_en
     - none
     - input
     - held low
     -
     -

Every input is driven by a sg13g2_buf_4 in the constraints. The request
inputs are sampled at the clk edge at which req_clk next rises, one req_clk
period (23.5 ns) after the edge that launched them. The chip launches
req_ready at that same edge, so it too has a whole req_clk period. The resets
are asserted asynchronously and released through synchronizers inside the
chip, so they need no timing against a clock. The timing of the test pins in
scan shift is given under Scan test.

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

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side and No.
     - Use in test
   * - test_mode
     - in
     - north 1
     - Static. High for scan test, low in functional mode and BIST.
   * - scan_en
     - in
     - north 2
     - High to shift, low to capture (test mode only).
   * - clk
     - in
     - north 8
     - Clocks every register in test mode.
   * - sen_data[7:0]
     - in
     - south 7 to 14
     - Scan inputs. sen_data[i] feeds chain i.
   * - pix_data[7:0]
     - out
     - south 24 to 31
     - Scan outputs. Chain i ends on pix_data[i].
   * - ring_rst_n, ring_clk, ring_sdi, ring_sdo
     - in, out
     - north 3 to 6
     - Register ring, which starts BIST (CONTROL bit 1) and reports it
       (STATUS bits 1 to 3, BIST_FAIL).

BIST has no pins of its own. bist_start, bist_done and the result are bits of
the registers in :doc:`interface` (Registers), reached through the register
ring in functional mode.

Scan test
---------

With test_mode high the chip is in scan test. The test clock muxes put the
sensor and ring registers on clk, the reset synchronizers pass the reset pins
straight through, scan_en enables the clock gates and selects shift, and
pix_clk is held low. The eight chains are stitched after placement, so their
lengths change with every layout. The table gives the chains of the routed
layout of the flow run into build/flow (``make finish``). The placement log
(build/flow/place.log) prints their lengths, and tests/scan/trace_chains.py
finds the same lengths in the routed netlist, with the lockup latches and
inversions:

======= ============ ============= ======= ============== ========
Chain   Scan in      Scan out      Flops   Lockup latches Inverted
======= ============ ============= ======= ============== ========
0       sen_data[0]  pix_data[0]   1001    2              no
1 to 4  sen_data[i]  pix_data[i]   1001    0              no
5 to 7  sen_data[i]  pix_data[i]   1000    0              no
======= ============ ============= ======= ============== ========

``scripts/scan_shift.sh`` traces the chains of the layout it is given into
build/checks/scan/chains.txt (chain, flops, lockup latches, inverted), which
is the file to give the tester for another layout.

In shift the constraints time every input against clk at a 50 ns period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Kind
     - Clock
     - Maximum
     - Minimum
   * - sen_data[7:0], sen_fval, sen_lval, ring_sdi, scan_en, rst_n, sen_rst_n,
       ring_rst_n
     - input
     - clk
     - 20 ns
     - 0 ns
   * - pix_valid, pix_error, pix_data[7:0], ring_sdo
     - output
     - clk
     - 20 ns
     - 0 ns
   * - req_valid, req_strip[7:0], req_tile[6:0]
     - input
     - req_clk
     - 40 ns
     - 0 ns
   * - req_ready
     - output
     - req_clk
     - 40 ns
     - 0 ns

To shift the chains on a tester:

1. Power the chip with rst_n, sen_rst_n and ring_rst_n low, test_mode and
   scan_en high, and sen_pclk, ring_clk, sen_fval, sen_lval, ring_sdi and the
   request inputs low.
2. Run clk at 20 MHz or slower (50 ns period).
3. After at least four clk cycles, release the three resets and wait two
   cycles. Keep them high while you shift, because in test mode they clear
   the registers directly.
4. In every cycle, drive bit ``n`` of chain ``i`` on sen_data[i] within 20 ns
   after the rising clk edge, and strobe pix_data[i] between 30 ns after the
   edge and the next rising edge. The chains shift on the rising edge. The bit
   driven in cycle ``n`` appears on pix_data[i] in cycle ``n + L``, where
   ``L`` is the length of chain ``i`` from the table above.
5. Shift ``2M + 64`` cycles, where ``M`` is the longest chain (2066 for
   1001), and compare every output of chain ``i`` from cycle ``L`` on. A
   chain passes when every compared bit matches.
6. To leave scan test, bring scan_en low, then test_mode, and assert all three
   resets for at least 1.5 us, because the shift leaves the registers at the
   shifted values rather than at their reset values. Then bring the chip up as
   above.

pix_valid, pix_error, req_ready and ring_sdo follow the chain contents during
the shift and are not judged. req_clk runs at clk / 2. scripts/scan_shift.sh
runs exactly this shift on the routed netlist, with 0011 and 0101 runs
followed by a pseudo-random sequence on each chain, in two simulators. In
the own checks of signoff-whole-100-4 on the routed layout of commit
b02e077, all 8682 flops shifted with 0 wrong bits.

A capture cycle is scan_en low for one clk cycle with test_mode high. The
shift mode constraints time the capture paths, but no test patterns for
capture are delivered with the chip, and capture is not simulated.

Memory BIST on a tester
-----------------------

BIST runs in functional mode and is controlled through the register ring. A
ring frame is 24 bits, sent most significant bit first: a start bit (1), the
write bit, a 6-bit address and 16 bits of data. The chip returns every frame
on ring_sdo, each bit driven from the ring_clk edge that samples it on
ring_sdi, with the same header, and a read returns the register in the data field. Keep ring_sdi low between
frames. These are the frames that a BIST run needs:

============================= ============ ==============================
Access                        Frame        Expected data back
============================= ============ ==============================
Read ID (0x00)                0x800000     0x5442
Read STATUS (0x02)            0x820000     bit 0 ready before BIST
Write CONTROL (0x01) = 0x0003 0xC10003     (capture and bist_start)
Read BIST_FAIL (0x05)         0x850000     0x0000 when every macro passes
============================= ============ ==============================

1. Hold test_mode and scan_en low. Run clk at 85.1 MHz (11.75 ns), the period
   at which the BIST mode is timed, and ring_clk at 10 MHz or slower. Run
   sen_pclk as well, as the BIST simulation does (80 MHz, no frames).
2. Assert all three resets for at least four periods of every running clock
   (2 us is ample), release them and wait ten ring_clk cycles.
3. Drive ring_sdi within 40 ns after each rising ring_clk edge, and strobe
   ring_sdo between 60 ns after the edge and the next rising edge.
4. Read ID and expect 0x5442. Read STATUS and expect bit 0 (ready) set.
5. Write CONTROL with 0x0003 to start BIST with capture left on.
6. Poll STATUS. Bit 1 (bist_busy) is set during the march, and bit 2
   (bist_done) is set when it ends, about 225,000 clk cycles (2.6 ms) after
   the start. Give up after 4 ms.
7. Read BIST_FAIL. 0x0000 passes, and STATUS bit 3 (bist_pass) is set. Bit
   ``i`` set means macro ``i`` failed: banks 0 to 7, strip buffers 8 and 9,
   directory macros 10 to 13.

After BIST every strip is unavailable and strip numbers restart at 0, so
continue with step 5 of Bring-up. A later rst_n clears bist_done and
bist_pass. scripts/bist_netlist.sh runs these steps on the routed netlist
twice, clean (BIST_FAIL 0x0000) and with a stuck bit in strip buffer 1
(BIST_FAIL 0x0200). In the run of scripts/own_checks.sh on the routed layout
at commit 76e7649, the clean run read BIST_FAIL 0x0000.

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
