Floorplan and placement runs
============================

Every run here starts from the synthesized netlist of commit 05c368a
(READ_TILES 3, 22,607 cells) and goes through ``make timing check-floorplan``.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, the 5% derate
and 0.35 ns setup uncertainty of the constraints, and wires estimated from the
placement.

Via stacks over the banks, 2026-12-21
-------------------------------------

pdngen puts a via stack at every crossing of a TopMetal1 strap and a bank's
Metal4 supply stripe. With 136 stripes under every strap, the Metal5 landing
pads of a full-height stack (2.81 um, about eight tracks with spacing) would
block half of a bank's Metal5 rows, so no signal could cross a bank east to
west on Metal5. Two changes bring this down:

* ``add_pdn_connect -max_rows 2`` keeps two rows of cuts, so a landing pad is
  1.46 um tall and blocks five tracks,
* the power grid script removes every stack that is not on stripe 0, 3, 6 and
  so on of its net, the same stripes under every strap.

.. code-block:: text

   bank via stacks: kept 11592 shapes, removed 22680
         bank 0: 234 of 1868 Metal5 rows blocked (12.5%)
         bank 4: 237 of 1868 Metal5 rows blocked (12.7%)

=================================== ================= =================
Stacks over a bank                  Metal5 rows       Source
                                    blocked
=================================== ================= =================
Every stripe, full height           about 37%         estimate, 136 x 5.1
                                                      tracks over 1868
Every third stripe, two cut rows    12.5 to 12.7%     floorplan check
=================================== ================= =================

The first line was not run, only estimated from the pad height.

Pad straps, 2026-12-21
----------------------

``add_pdn_ring -connect_to_pads`` joins the core ring to the pads' supply bus
wherever a mesh strap meets the pad ring, on fillers and signal pads as well
as on the ten core supply pads. An attempt to keep only the straps that land
on a VDD or VSS pad kept 3 of them, because pdngen places these straps on the
mesh pitch and not at the pads, and the grid then fell apart:

.. code-block:: text

   pad straps kept: 3
   [ERROR PSM-0069] Check connectivity failed on VDD.

The grid is back on pdngen's straps, and every supply pin is connected. The
ring is therefore fed through the pad ring's bus, not through the supply
pads' own pins alone. Straps drawn from the ring to each supply pad are still
to be written. They must cross the other net's ring conductor on another
layer.

First placement with scan chains, 2026-12-21
--------------------------------------------

The first placement tied every SCD pin to one tie cell until stitching. It
met timing in every mode, and the flow then stitched the chains right after
global placement, in the same step, so the tie net with 7464 loads never
reaches repair. Timing did not move:

=============== ========== ========== ========== ============
Run             func WNS   bist WNS   shift WNS  Hold (all)
=============== ========== ========== ========== ============
SCD tied        +1.477 ns  +1.477 ns  +18.04 ns  -0.73 ns
Chains stitched +1.481 ns  +1.481 ns  +17.99 ns  -0.68 ns
=============== ========== ========== ========== ============

.. code-block:: text

   clock branch u_pad_clk: 7192 flops
   clock branch u_core/u_clock_reset/u_sensor_clock_mux/u_mux: 240 flops
   clock branch u_core/u_clock_reset/u_ring_clock_mux/u_mux: 32 flops
   stitched 7464 flops into 8 chains with 2 lockup latches
   core utilization 50.8% (cells 0.677 mm2, macros 5.022 mm2, core 11.22 mm2)

Hold is negative before the clock tree, with ideal clocks, and is judged
after it. The placed design has 31,779 cells, of which 1,557 are tie-high
cells that repair placed beside the macros' mask and delay pins.

Still open after this run:

* ``check_setup`` finds 4 unconstrained endpoints in func and bist (the
  forwarded clock ports pix_clk and req_clk, and the first stages of the
  divider and sensor clear synchronizers) and 1 in shift. ``make ci-flow``
  fails on them until the constraints cover them.
* repair_timing strings rebuffer chains (about 30 cells) on the rst_n path in
  shift mode, which has 18 ns of slack. They are harmless for timing but cost
  area.
* The scan chains were traced by the floorplan check but not shifted in
  simulation.

Pad straps from the supply pads, 2026-12-21
-------------------------------------------

The core ring was joined to the pad ring's supply bus by ``add_pdn_ring
-connect_to_pads``, so every filler and signal pad fed the ring and the
sign-off drop analysis, which takes the pads as sources, had no single path
to judge. The ring is now built without that option, and the power grid
script draws straps from the ten core supply pads' own pins. VDD, the outer
conductor, is reached on TopMetal2 from the pad's TopMetal2 pin. VSS starts
on the pad's TopMetal1 pin and crosses the VDD conductor on the other top
layer, with TopVia2 arrays where the layers change. Each strap is at most
25 um wide and keeps 5 um from the other net's mesh straps.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 28 block pins.
   pad strap u_pad_vss_s    south TopMetal1 2 straps
   pad strap u_pad_vss_e1   east  TopMetal2 1 straps
   pad straps: 19
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The warning is pdngen's own check, before the straps are drawn. u_pad_vss_e1
has one strap, because a VDD mesh strap passes over the other half of it.

=============================== ================ ==================
Grid                            Feeds the ring   check_power_grid
=============================== ================ ==================
``-connect_to_pads``            pad ring bus     clean
Straps from the supply pads     10 pads, 19      clean
                                straps
=============================== ================ ==================

The placed timing did not move (WNS +1.32 ns in func and bist, on the
netlist of that day with 23,723 cells). The drop itself was not measured
here. The sign-off sources of three VDD pads (u_pad_vdd_w, u_pad_vdd_e0 and
u_pad_vdd_e1) lie 49 um past the pads' centres, where no strap runs.
