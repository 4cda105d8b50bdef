Clock tree runs
===============

Every run here starts from the placed design of 2026-12-21 (23,723 cells
before placement, 8005 scan flops in eight chains). Latency and spread are
those of the clock report, at the slow corner with wires estimated from the
placement. The spread counts registers only, without clock gates.

Distance between buffers, 2026-12-21
------------------------------------

The first tree was built with a leaf size of 8, a distance of 160 um between
buffers, 60 um clusters and a skew limit of 0.15 ns. It chained buffers and
inverters across the core centre to balance the gated branches:

.. code-block:: text

   [INFO CTS-0018]     Created 4042 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 69.
   [INFO CTS-0901]  Latency 5178.4 - 5654.1 ps, skew 475.7 ps, largest slew at a register 83.7 ps, wire 280026 um

Four variants were then built side by side in the same session set-up, each
with a leaf size of 8 and the skew limit of 0.15 ns:

========================================== ======= ====== ============= ==========
Variant                                    Buffers Levels Latency       Builder's
                                                          (ns)          skew (ns)
========================================== ======= ====== ============= ==========
distance 160 um, 60 um clusters            4042    69     5.18 to 5.65  0.48
no distance, no cluster size limit         1812    23     3.40 to 3.97  0.58
no distance, -no_insertion_delay           1733    23     2.21 to 4.02  1.81
distance 300 um, 100 um clusters           2511    39     3.91 to 4.46  0.55
no distance, buffers only (no inverters)   1663    20     3.40 to 4.04  0.64
========================================== ======= ====== ============= ==========

The builder's skew counts the clock gates, which it drives early on purpose.
Among the registers alone the second variant spreads by 0.12 ns (3.37 to
3.50 ns), and its 28 SRAM clock pins lie 0.03 to 0.06 ns ahead of the
registers' mean. It is the one kept: no distance between buffers, and the
SRAM pins left on the tree. The buffers-only variant came close, with a
spread of 0.13 ns, but gave no gain for its longer latency.

The shift mode was checked on the same tree: with the test muxes passing
clk, the 8021 registers spread by 0.18 ns.

req_clk divider, 2026-12-21
---------------------------

After the tree, the request inputs missed setup by 1.6 ns. Their budget
counts from req_clk at its pad, and req_clk's latency there was 11.1 ns:
3.6 ns of tree, 2.0 ns of wire from the divider in the spine to the west
pads, and 4.8 ns of output pad into 10 pF.

.. code-block:: text

   divider at 1599840 1300320 sg13g2_sdfrbpq_1
   u_core/u_clock_reset/req_clk$_DFF_P_/Q max_rise 4.451869
   u_pad_req_clk/c2p max_rise 6.387779
   u_pad_req_clk/pad max_rise 11.144517

The clock tree step now moves the divider and the two inverters between it
and the pad into the rows south of the west bank column, next to the pad,
before the tree is built.

========================== ================ ===================== ==============
Run                        req_clk latency  Request input setup   After repair
                           at the pad       before repair         (func, slow)
========================== ================ ===================== ==============
Divider in the spine       11.15 ns         -1.60 ns              -0.60 ns
Divider beside the pad     9.34 ns          met                   +0.00 ns
========================== ================ ===================== ==============

Repair at both corners, 2026-12-21
----------------------------------

The repair loads the three modes at the slow and fast corners together. It
met setup and hold in func and bist at both corners. In shift mode 17
request inputs kept a hold miss of 1.5 ns at the slow corner:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2687 hold buffers.
   [INFO RSZ-9488] 17 endpoints that miss hold take setup slack, which setup repair has to win back.
   scene shift_slow
   clk                                    -1.50

Their shift-mode input delay is 0 ns against clk with no reference pin, so
they must arrive after the 3 ns of tree. The same paths have little setup
slack in func mode against req_clk. The flow cannot meet both, and the
constraints need the tree's mean arrival as the reference of those inputs.
Most of the hold buffers pad the SRAM inputs, which need about 1 ns at the
slow corner.

Pixel clock gate, 2026-12-21
----------------------------

The placer had put the pixel clock gate at (2496.5, 400.7) um, beside the
pix_clk pad, by itself. The clock tree step now puts it there on purpose,
on the core edge above the pad's centre, so that a new netlist cannot pull
it into the spine. On the netlist of the day the forwarded outputs did not
move:

============================ ================ ================
Run                          pix_* hold, fast pix_* setup, slow
============================ ================ ================
Gate where the placer put it 0.45 ns          2.03 ns
Gate put above its pad       0.44 ns          1.94 ns
============================ ================ ================

Both figures are at the clock tree stage, each corner timed alone.

Forwarded output margin, 2026-12-21
-----------------------------------

The repair at both corners met hold at the pixel outputs, but by less than
the design review's 0.65 ns: timed at the fast corner alone, pix_data[7]
carried 0.49 ns against pix_clk (0.444 ns of hold slack and 0.05 ns of
uncertainty). The clock tree step now pads each forwarded output in a
session of the fast corner alone, one sg13g2_dlygate4sd1_1 at a time in
front of its pad, until the hold slack reaches 0.60 ns.

.. code-block:: text

   pix_data[7]  hold  0.444 ns, then  0.611 ns with 2 delay cells
   pix_data[6]  hold  0.521 ns, then  0.675 ns with 2 delay cells
   req_ready    hold  0.971 ns, then  0.971 ns with 0 delay cells
   forwarded outputs: 16 delay cells

============ ================ ================ ============
Outputs      Worst hold, fast Worst hold, fast Delay cells
             before           after
============ ================ ================ ============
pix_data     0.444 ns         0.611 ns         16
pix_valid    0.643 ns         0.643 ns         0
pix_error    1.000 ns         1.000 ns         0
req_ready    0.971 ns         0.971 ns         0
============ ================ ================ ============

After routing, the flow's extraction read 0.560 ns of hold at pix_data[7],
so the routes had taken 0.05 ns of the margin. The step now aims 0.1 ns
higher, at 0.70 ns. The pixel outputs kept 2.0 ns of setup at the slow
corner after the first padding.

Late clock groups at 100 MHz, 2026-12-22
----------------------------------------

At 100 MHz the bank reads missed setup by up to 0.38 ns and the request
inputs by 1.62 ns on the release layout (runs/speed_grade.rst). The clock
tree step now clocks two kinds of register late, after the tree is built
and before repair. On every leaf net that carries such registers, they move
behind a buffer (sg13g2_buf_4) with a delay chain in front of it:

=================== =========== ============================ ===========
Group               Registers   Delay chain                  Leaf nets
=================== =========== ============================ ===========
read_word, bank 0   64 a bank   one sg13g2_dlygate4sd3_1     16 to 24
to 7                                                         a bank
request port        17          four sg13g2_dlygate4sd3_1    7
capture
=================== =========== ============================ ===========

Each group is a scan branch of its own (a lockup latch at each end of it in
a chain), so that shift mode sees no skew between flops of one branch. The
chains now hold 11 lockup latches.

``make clocks`` on layout t1 (commit 15f86fa) gave these arrivals, each
corner alone, at the clock tree stage. A bank's read registers count from
their macro's A_CLK, the request port from the mean of the clk registers:

=================== =============== ===============
Group               Slow            Fast
=================== =============== ===============
bank_read_0         +0.727 ns       +0.334 ns
bank_read_1         +0.751 ns       +0.316 ns
bank_read_2         +0.768 ns       +0.324 ns
bank_read_3         +0.776 ns       +0.333 ns
bank_read_4         +0.765 ns       +0.318 ns
bank_read_5         +0.786 ns       +0.344 ns
bank_read_6         +0.736 ns       +0.318 ns
bank_read_7         +0.726 ns       +0.314 ns
request_capture     +2.397 ns       +1.048 ns
=================== =============== ===============

On the routed layout t3 (commit c02ae08, the layout of the whole run), from
the flow's extraction, ``STAGE=6_final`` of the same report gave:

=================== =============== ===============
Group               Slow            Fast
=================== =============== ===============
bank_read_0         +0.716 ns       +0.321 ns
bank_read_1         +0.761 ns       +0.324 ns
bank_read_2         +0.779 ns       +0.330 ns
bank_read_3         +0.767 ns       +0.327 ns
bank_read_4         +0.769 ns       +0.324 ns
bank_read_5         +0.782 ns       +0.335 ns
bank_read_6         +0.734 ns       +0.315 ns
bank_read_7         +0.745 ns       +0.322 ns
request_capture     +2.465 ns       +1.063 ns
=================== =============== ===============

In the sign-off timing of layout t1 at 100 MHz (runs/speed_grade.rst), the
fetch slots, which the read registers load, kept 1.80 ns of setup or more,
and every macro read kept 2.48 ns of hold or more at the fast corner, so
the later clock costs no hold there.
