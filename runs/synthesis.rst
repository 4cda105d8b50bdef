Synthesis runs
==============

Every run here synthesizes ``tbuf_chip`` at the slow corner (1.08 V, 125 C)
against the functional mode of ``constraints/tbuf.sdc``. The commands and
the tool behind them are in ``tools/`` (see the README there). Each run keeps
every register under its RTL name, which costs some cells but lets sign-off
compare the netlist with the RTL register by register. Cell counts are logic
cells, without buffers, tie cells, pads and SRAM macros. Areas are the area
of the standard cells alone.

Core size (READ_TILES), 2026-12-21
----------------------------------

The specification leaves the number of readout tiles in flight to the first
synthesis, and asks for the value that brings the design nearest the planned
31,000 logic cells. The RTL at commit 05c368a was synthesized once for each
value of READ_TILES:

.. code-block:: text

   make -f tools/tools.mk sizing
   make -f tools/tools.mk synth equivalence

========== =========== ========= ================ ================== =============
READ_TILES Logic cells All cells Cell area (um2)  Slack before       Equivalence
                                                  repair (ns)
========== =========== ========= ================ ================== =============
2          20,121      21,444    470,734          -2.63              not run
3          21,247      22,607    503,519          -2.25              proved
4          22,162      23,723    535,998          -2.43              proved
========== =========== ========= ================ ================== =============

READ_TILES = 4 is nearest the plan, and it is now the default in
``rtl/tbuf_core.sv`` (commit 45cc722). The netlist of that commit has the same
counts as the sizing run at 4 and was proved equal to its RTL. Even so the design stays about 8,800 logic cells (28%) below 31,000. Each
tile slot adds only about 1,000 cells, so the gap lies in the units
themselves and not in the size lever. The sign-off size check has its
ceiling at 1.5 times the 62,000 cells of the limits, far above any of these.

At all three sizes the estimate of the layout meets the 11.75 ns clock (by
0.06, 0.28 and 0.25 ns). Timed with ideal clocks and wires by fan-out alone,
before any repair, the worst path is the decompressor's one-cycle pixel
rebuild:

.. code-block:: text

   cells 23723
   registers 8005
   worst slack -2.4294
   total negative slack -12.8736
   Endpoint u_core/u_decompressor/beat_pixel[7]$_DFFE_PN0P_/D, slack -2.4294
   Startpoint u_core/u_decompressor/older[0]$_DFFE_PN0P_/CLK, rising edge of clk

The equivalence proofs at 3 and 4 cover all three clocks (clk, sen_pclk and
ring_clk), with the SRAM macros and pads compared at their pins. Glitches on
clocks and resets and the clock-domain crossings are not part of them; the
crossings are checked in sign-off. Hold is not timed in synthesis, and the
netlist at READ_TILES = 2 was not proved.
