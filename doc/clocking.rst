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
SRAM column gives the SRAM clock pins against the registers' mean. The routed
figures come from the flow's extraction.

========= ======== ========== ========= ========= ===================
Clock     Stage    Corner     Latency   Spread    SRAM pins
========= ======== ========== ========= ========= ===================
clk       tree     slow       3.33 ns   0.12 ns   -0.04 to +0.02 ns
clk       tree     fast       1.63 ns   0.14 ns   -0.06 to +0.05 ns
clk       routed   slow       4.73 ns   0.26 ns   -0.14 to +0.04 ns
clk       routed   fast       2.04 ns   0.09 ns   -0.04 to +0.01 ns
sen_pclk  routed   slow       3.35 ns   0.07 ns
sen_pclk  routed   fast       1.39 ns   0.03 ns
ring_clk  routed   slow       3.48 ns   0.14 ns
ring_clk  routed   fast       1.45 ns   0.06 ns
========= ======== ========== ========= ========= ===================

The routed latencies of the flow include 1.6 ns (slow) of the clk port
itself, because the flow's extraction puts 1.5 pF on the pad's own pin
shapes. Sign-off, which does not, reads a mean clk latency of 2.75 ns at the
slow corner on an earlier route of the same netlist, a port skew of 0.17 ns
and a clock slew of 52 ps at the typical corner.

The routed forwarded outputs have these worst slacks in the functional mode,
each corner timed alone:

============ ========== =========== ===========
Outputs      Corner     Setup       Hold
============ ========== =========== ===========
pix_*        slow       2.00 ns     2.40 ns
pix_*        fast       4.68 ns     0.70 ns
req_ready    slow       7.89 ns     2.33 ns
req_ready    fast       10.55 ns    0.68 ns
============ ========== =========== ===========

A hold slack of 0.60 ns or more at the fast corner meets the design
review's 0.65 ns.

Running the reports
-------------------

``make cts`` builds the trees and repairs the placed design into
``build/flow/4_cts.odb``. ``make clocks`` writes the latency table and the
forwarded outputs of that stage at both corners into
``build/flow/clocks_4_cts.txt``. For another stage, run the report yourself
with ``STAGE=6_final CORNER=fast`` in the environment. It reads the stage's
SPEF when there is one.
