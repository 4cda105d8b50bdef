Taranaki-TBUF clocking
======================

Taranaki-TBUF has three clock pads and two forwarded clocks. The core clock
clk drives every core register, the 89 clock gates of the compressor and the
read fetch, and both clock pins (A_CLK and A_BIST_CLK) of all 14 SRAMs. The
sensor and ring clocks each reach their own registers through a test clock
mux, which puts those registers on clk when test_mode is high. req_clk and
pix_clk leave the chip as data of their output pads.

========= ============================== ======= ==================================
Clock     Source                         Sinks   Tree
========= ============================== ======= ==================================
clk       pad clk                        7747    one tree from the pad, SRAMs on it
sen_pclk  pad sen_pclk, sensor clock mux 241     tree behind the mux
ring_clk  pad ring_clk, ring clock mux   33      tree behind the mux
req_clk   divider register on clk        1 pad   divider beside the req_clk pad
pix_clk   pixel clock gate on clk        1 pad   gate beside the pixel pads
========= ============================== ======= ==================================

The sink counts are registers and latches, without the clock gates and the
divider, which drive clocks of their own.

Speed grades
------------

One layout serves two speed grades. The 85 MHz grade runs clk at 11.75 ns,
as the requirements give it, and the 100 MHz grade at 10.0 ns. req_clk and
pix_clk follow clk, and sen_pclk (12.5 ns), ring_clk (100 ns) and scan shift
(50 ns) are the same in both grades.

The constraints take the core clock period from the variable GRADE (85 or
100; 85 if it is not set), and every other period and bound follows from it.
The bound on each crossing and on each reset release is one core clock
period, so that no bit of a Gray count or of held data reaches its
synchronizer a sampling edge later than another. Synthesis and every layout
stage time the 100 MHz grade, which binds every setup check. Hold checks do
not depend on the period, the request inputs' included (see Request port
window below), so they are the same at both grades.

Building the trees
------------------

The tree builder runs on the placed design in the functional mode at the
slow corner. You set its limits in the flow's settings (clock tree and
repair):

===================== ========= ==============================================
Setting               Value     Reason
===================== ========= ==============================================
cts_cluster_size      8         the Liberty fanout limit, which binds clocks
cts_max_skew          0.15 ns   bounds the skew that the builder may spend on
                                timing
distance of buffers   not set   a distance of 160 um gave a tree of 69 levels
                                and 5.2 ns of latency
non-default rules     none      the clock nets route with the signal rules
===================== ========= ==============================================

The SRAM clock pins stay on the clk tree. The builder balances them against
the registers, and the clock report shows them within the registers' spread
at both corners, so they are not taken off and hung on the tree afterwards.

The request clock divider and the buffers between it and the req_clk pad are
moved into the rows south of the west bank column, next to that pad, before
the tree is built. Left in the spine, the divider's output crossed 1.9 mm of
the die, which added 2 ns to the latency of req_clk and so to every request
input. The placer puts the pixel clock gate beside the pix_clk pad by itself,
next to the pixel output registers and their test muxes.

With test_mode high the two test muxes pass clk, and the sensor and ring
registers join the clk tree through them. The shift mode then sees one clock
over 8021 registers.

Late clock groups
-----------------

Two kinds of register are clocked later than the rest of clk, on purpose:

* The read registers of each bank (read_word, 64 a bank) take A_DOUT one
  delay cell after their macro's own clock. The 2048x64 read access takes
  9.5 ns at the slow corner with the 5% derate, which leaves too little of
  the 10 ns period for the clock's arrival and the register's setup. The
  registers' loads, the fetch slots and the BIST collar's compare, have the
  time to spare. A two-cycle read is not an option, because the BIST march
  reads a bank on every cycle through the same register.
* The request port's capture registers (request_valid, request_strip,
  request_tile and req_ready) take the request inputs late enough to meet
  the host's 12.9 ns after req_clk at 100 MHz.

After the tree is built, the clock tree step moves these registers on each
leaf net behind a buffer (sg13g2_buf_4) with a delay chain in front of it:
one sg13g2_dlygate4sd3_1 for a bank's read registers and four for the
request port. The groups and the chains are set in the flow's settings
(late_clock_groups). Each group is a scan branch of its own, so a chain
enters and leaves it through a lockup latch. The sign-off configuration
lists the request port's registers as a timing offset, because their clock
arrives apart from the mean of the port registers.

============================ ================ ================
Group                        Slow corner      Fast corner
============================ ================ ================
Bank read registers, after   +0.73 to +0.79   +0.31 to +0.34
their macro's A_CLK          ns               ns
Request port registers,      +2.40 ns         +1.05 ns
after the clk mean
============================ ================ ================

The figures are those of layout t1 at the clock tree stage
(runs/clock_tree.rst).

Request port window
-------------------

The host launches a request on the rising edge of req_clk at its pin and
holds it until the next rising edge, one req_clk period (two clk periods)
later. The request registers load only at the clk edge at which req_clk
rises (the multicycle of two, which the request port's assertion backs),
so each request must be captured after it has settled and before the
host's next launch reaches the registers. Counted from the clk edge that
raises req_clk, with the figures of layout t1 (sign-off parasitics, each
corner alone):

=============================================== ========== ==========
Term                                            Slow       Fast
=============================================== ========== ==========
req_clk at its pin (divider, pad, 10 pF)        7.88 ns    3.09 ns
Host's delay after req_clk                      12.9 ns    0 ns
Input pad and logic to the register             2.42 ns    0.26 ns
Data at the register, first request             23.20 ns   3.35 ns
=============================================== ========== ==========

The capture edge is two clk periods after that edge (20.0 ns at 100 MHz,
23.5 ns at 85 MHz) plus the clock latency L of the request registers. Setup
at the slow corner needs 2T + L - 0.35 (uncertainty) - 0.33 (setup) + 0.17
(common path) at or after 23.20 ns, and hold at the fast corner needs the
host's next launch, 2T + 3.347 ns, at or after 2T + L + 0.050 (uncertainty)
- 0.101 (hold) - 0.075 (common path). So:

============== =========================== ===========================
Grade          L at the slow corner        L at the fast corner
============== =========================== ===========================
100 MHz        3.71 ns or more             3.47 ns or less
85 MHz         0.21 ns or more             3.47 ns or less
Layout t1      4.69 ns (+0.98 ns of        2.35 ns (+1.12 ns of
               setup at 100 MHz)           hold)
============== =========================== ===========================

The clk tree alone gives L of about 2.3 ns at the slow corner, which
misses the 100 MHz window by 1.4 ns. The four delay cells add 2.4 ns at the
slow corner and 1.05 ns at the fast corner, which puts L inside the window
of both grades with about 1 ns to spare on each side. The hold side does not
depend on the period, so one delay serves both grades. The paths that the
request registers launch (into the read check, the directory address and
req_ready's pad) lose the same 2.4 ns and keep 1.4 ns of setup or more at
100 MHz. req_ready leaves on the same late clock and keeps +4.70 ns of
setup and +0.645 ns of hold against req_clk at its pin.

Timing repair
-------------

Once the trees stand, the flow sets ``clock_tree_built``, reads the
constraints again in each mode (func, bist and shift) and loads the slow and
fast corners together, six scenes in all. Setup is repaired first, then hold:

===================== ========= ==============================================
Margin                Value     Where
===================== ========= ==============================================
setup                 0.05 ns   every path
hold                  0.05 ns   every path
hold into the SRAMs   0.1 ns    added to the hold uncertainty at A_CLK and
                                A_BIST_CLK, as the kit's SRAMs need it
===================== ========= ==============================================

With two corners in one session a forwarded clock takes the slow corner's
latency up to its gate at the fast corner too. The forwarded outputs are
therefore timed, and padded, in a session of the fast corner alone.

Forwarded outputs
-----------------

The design review asks each pix_* and req_ready path to carry at least
0.65 ns against its forwarded clock at the fast corner, because the output
pads rise slower than they fall. After the repair, the clock tree step loads
the fast corner alone and puts delay cells (sg13g2_dlygate4sd1_1) right in
front of each output pad until its hold slack is 0.70 ns or more. That is
0.65 ns of data against the clock, less the hold uncertainty of 0.05 ns that
the slack already counts, plus 0.1 ns that routing may take back. The setup
slack of these outputs is large enough to pay for it.

Results
-------

Latency is the mean of the early and late arrival at each register, and the
spread is the difference between the latest and the earliest register. The
late clock groups are left out of the clk row and given above. The SRAM
column gives the SRAM clock pins against the registers' mean. The figures
are those of the routed layout t3 (commit c02ae08, the layout of both
grades), from the flow's extraction, which reads within 15 ps of sign-off
(runs/route.rst), in the functional mode at 100 MHz, each corner alone:

========= ========== ========= ========= ===================
Clock     Corner     Latency   Spread    SRAM pins
========= ========== ========= ========= ===================
clk       slow       2.58 ns   0.25 ns   -0.09 to +0.01 ns
clk       fast       1.18 ns   0.10 ns   -0.04 to +0.02 ns
sen_pclk  slow       1.53 ns   0.20 ns
sen_pclk  fast       0.66 ns   0.04 ns
ring_clk  slow       1.55 ns   0.13 ns
ring_clk  fast       0.65 ns   0.06 ns
========= ========== ========= ========= ===================

The routed forwarded outputs have these worst slacks at 100 MHz:

============ ========== =========== ===========
Outputs      Corner     Setup       Hold
============ ========== =========== ===========
pix_*        slow       0.57 ns     2.45 ns
pix_*        fast       3.14 ns     0.70 ns
req_ready    slow       4.82 ns     2.17 ns
req_ready    fast       7.30 ns     0.61 ns
============ ========== =========== ===========

A hold slack of 0.60 ns or more at the fast corner meets the design
review's 0.65 ns. At 85 MHz every setup figure is 1.75 ns larger (3.5 ns
for req_ready) and the hold figures are the same.

Running the reports
-------------------

``make cts`` builds the trees and repairs the placed design into
``build/flow/4_cts.odb``. ``make clocks`` writes the latency table and the
forwarded outputs of that stage at both corners into
``build/flow/clocks_4_cts.txt``. For another stage, run the report yourself
with ``STAGE=6_final CORNER=fast`` in the environment. It reads the stage's
SPEF when there is one.
