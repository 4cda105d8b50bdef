Taranaki-TBUF power grid
========================

The core of Taranaki-TBUF is fed by ten supply pads, five for VDD and five
for VSS, one pair on the south, west and north sides and two pairs on the
east side. Each pad feeds the core ring through straps drawn from its own
pins, and the ring feeds a mesh of 6 um straps on TopMetal1 and TopMetal2,
the Metal1 cell rails and the via stacks over the macros. The layout of the
grid is described in :doc:`floorplan` (Power grid). This guide gives the
drop, the pad currents and the current densities of the final routed layout,
and shows how the grid's widths and pad placement follow from them.

The grid must meet two limits at 1.25 times the peak current, on each rail:

=============================== =============================================
Limit                           Value at 1.25 times the peak
=============================== =============================================
Static drop                     2% of 1.2 V (24 mV)
Current density                 70% of the DC limit of the technology LEF
=============================== =============================================

The peak is the sustained workload of the testbench (noise-like pixels at the
full sensor rate with continuous random readout). Memory BIST marches one
SRAM macro at a time, and wherever it draws more than the workload, the grid
must meet the BIST figure.

Runs
----

Every figure below comes from one of two runs of the layout in
``build/flow/`` (6_final.def), which the flow builds the same from commit
f9a2514 on (the whole run signoff-whole-1 at commit b6de5cf read a DEF with
the same checksum). The own analysis is that of commit c08aec4.

===== ======================================================= ======================
Run   Command                                                 Folder
===== ======================================================= ======================
S     ``signoff run signoff/tbuf.toml -D flow=build/flow``    ``build/grid-a/ir_run``
      ``--only power,ir -j 4 --out build/grid-a/ir_run``,
      then ``python3 scripts/ir_check.py`` on its
      ``report.json`` and ``python3 scripts/em_check.py`` on
      its ``ir/``
G     ``make grid-bist GRID_DIR=build/grid-a/grid``           ``build/grid-a/grid``
      ``GRID_WORKLOAD_RUN=build/grid-a/ir_run``
===== ======================================================= ======================

Run S is the sign-off command's own power and drop analysis, on the
workload's activity over its whole readout window (211,981 to 659,551 ns).
Run G is the project's own analysis (``scripts/grid_bist.sh``). It computes
the power of every instance with the layout tool, from the same workload
activity and from a 5 us dump of each macro's march, solves both nets with
``analyze_power_grid -enable_em`` from the sign-off configuration's feed
points, and judges each window with ``scripts/ir_check.py`` and
``scripts/em_check.py``. Both runs use the typical corner and leave out the
pads' own current, as sign-off does. Run G ended with ``45 passed, 0 failed``
(three checks for each of 15 windows).

Power
-----

================================ =========== =========== ============ ===============
Window                           Core power  Macros      Pads         Run
================================ =========== =========== ============ ===============
Workload                         35.29 mW    5.90 mW     47.41 mW     S
Workload                         28.50 mW    5.90 mW     52.10 mW     G
BIST, any bank (2048x64)         31.70 mW    14.60 mW    22.40 mW     G
BIST, either strip buffer        27.90 mW    10.81 mW    22.40 mW     G
BIST, any directory macro        23.50 mW    6.38 mW     22.40 mW     G
================================ =========== =========== ============ ===============

The macro figures are estimates, because the kit has only a typical power
model of the SRAMs and it is the same at every corner. The workload reaches
each bank about once in 30 cycles (0.45 mW a bank), while the march writes
the macro under test in every cycle: 155 pJ at 85.1 MHz is 13.2 mW in one
bank. With the logic idle, BIST still draws 11% more core power than the
workload in run G, and all of the extra current enters the grid at one macro.

The layout tool gives 6.8 mW less core power than sign-off for the same
activity, almost all of it in the flops (11.3 mW against 18.2 mW). Every
comparison of BIST with the workload on this page is made in run G, so that
both sides carry the same difference.

Static drop
-----------

============================ ======== ======== ===============================================
Window                       VDD      VSS      Worst pin (VDD, then VSS)
============================ ======== ======== ===============================================
Workload, run S              3.58 mV  4.18 mV  flop u_core/u_compressor/history[0] at
                                               (1748.1, 1508.7), clock buffer at
                                               (1686.7, 1504.7)
Workload, run G              5.78 mV  11.63 mV clock buffer at (1623.9, 1848.9), cells
                                               beside bank 5 at (3101.7, 1625.2)
BIST, worst macro, run G     6.26 mV  12.08 mV bank 1 (clock buffer at (1623.9, 1870.7)),
                                               bank 5 (cells beside bank 5 at
                                               (3101.7, 1625.2))
Limit                        24 mV    24 mV
============================ ======== ======== ===============================================

All drops are at 1.25 times the window's current. Under BIST the drop moves
by less than 0.5 mV on either rail, and it peaks in the same places as under
the workload: VDD near the clock tree's root in the middle of the core, VSS
in the short row of cells west of bank 5, whose Metal1 rail is fed from the
mesh strap at x = 3019.84 um only. Run G gives 1.6 times the drop of run S
on VDD and 2.8 times on VSS, where most of the difference lies in that row,
so you should read run S for the margin of the layout and run G for the
comparison of BIST with the workload.

Supply pads
-----------

Each pad's current is the current that crosses a line 2 um inside its inner
edge, on the straps to the core ring, at 1.25 times the window's current.

============== ====== ============ ============ =========================
Pad            Side   Workload     BIST, worst  Macro under test
============== ====== ============ ============ =========================
u_pad_vdd_s    south  8.40 mA      10.96 mA     bank 0
u_pad_vdd_w    west   7.04 mA      13.06 mA     bank 2
u_pad_vdd_n    north  4.04 mA      8.68 mA      bank 7
u_pad_vdd_e0   east   5.14 mA      11.18 mA     bank 4
u_pad_vdd_e1   east   5.10 mA      11.05 mA     bank 6
u_pad_vss_s    south  9.86 mA      12.47 mA     bank 0
u_pad_vss_w    west   7.46 mA      13.59 mA     bank 2
u_pad_vss_n    north  2.18 mA      4.25 mA      bank 7
u_pad_vss_e0   east   6.79 mA      12.48 mA     bank 5
u_pad_vss_e1   east   3.42 mA      9.35 mA      bank 7
============== ====== ============ ============ =========================

These figures come from run G. Under BIST the pad nearest the marching bank
takes the largest share, so the worst pad current rises from 9.9 mA
(u_pad_vss_s, workload) to 13.6 mA (u_pad_vss_w, bank 2). Every pad stays
below 14 mA, against the 31 mA a pad for which the grid was sized.

Current density
---------------

Each entry is the worst item of its layer at 1.25 times the window's current
and its share of the allowed current, which is 70% of the DC limit times
the width or the number of cuts.

========== ============ ======================== ====================== =============================
Layer      DC limit     Workload, run S          Workload, run G        BIST, worst window, run G
========== ============ ======================== ====================== =============================
Metal1     1 mA/um      0.039 mA, 35.2% (1)      0.012 mA, 3.9%         0.012 mA, 3.8% (strip 1)
Via1       0.4 mA/cut   0.027 mA, 1.4%           0.027 mA, 1.4%         0.051 mA, 1.3% (strip 1)
Metal2     2 mA/um      0.005 mA, 1.2%           0.009 mA, 2.3%         0.009 mA, 2.2% (strip 1)
Via2       0.4 mA/cut   0.027 mA, 1.4%           0.027 mA, 1.4%         0.051 mA, 1.3% (strip 1)
Metal3     2 mA/um      0.32 mA, 1.3%            0.005 mA, 1.6%         0.004 mA, 1.6% (strip 1)
Via3       0.4 mA/cut   0.027 mA, 1.4%           0.027 mA, 1.4%         0.051 mA, 1.3% (strip 1)
Metal4     2 mA/um      0.31 mA, 8.0%            0.089 mA, 2.3%         0.32 mA, 8.2% (bank 6)
Via4       0.4 mA/cut   0.21 mA, 3.1%            0.11 mA, 1.7%          0.42 mA, 6.3% (bank 6)
Metal5     2 mA/um      0.28 mA, 5.1%            0.20 mA, 3.6%          0.18 mA, 8.8% (bank 2)
TopVia1    1.4 mA/cut   0.21 mA, 1.8%            0.34 mA, 1.4%          0.42 mA, 3.6% (bank 6)
TopMetal1  15 mA/um     2.39 mA, 3.8%            2.43 mA, 3.9%          6.28 mA, 6.0% (bank 6)
TopVia2    10 mA/cut    2.41 mA, 2.3%            2.60 mA, 2.5%          5.03 mA, 4.8% (bank 2)
TopMetal2  16 mA/um     5.96 mA, 5.3%            4.95 mA, 4.4%          5.03 mA, 7.5% (bank 2)
========== ============ ======================== ====================== =============================

(1) A segment inside a cell's Metal1 pin, which the check takes at the
layer's minimum width of 0.16 um. Run G's solver stops at the rails, so its
Metal1 figure is that of a rail.

BIST draws more than the workload on every layer from Metal4 up. The march
puts a bank's whole current through the via stacks and straps over it: the
worst items are the Metal4 supply stripes and the Via4 and TopVia1 stacks of
banks 6 and 2, the Metal5 landing pads over bank 2, and the core ring,
TopVia2 arrays and mesh straps next to the nearest pads (u_pad_vdd_e1,
u_pad_vdd_w). These BIST figures are the ones the grid must meet, and the
largest of them uses 8.8% of the bar.

Sizing the grid
---------------

The method is that of "Modern Physical Design: Algorithm Technology
Methodology (Part IV)", sections IR Drop and Electromigration. The drop at a
pin is the current of the cells drawn through the resistance of the supply
wires between it and the pads, and the wires must be wide enough for it
without wasting area. Electromigration sets a current limit for each layer
and via, in proportion to the wire's cross-section, so that each width
follows from the current the wire carries. The steps below take the worst
window, which is BIST on every layer that matters.

Pad straps and core ring. A wire of width W may carry 0.7 J W, with J its
layer's DC limit, so it needs W >= I / (0.7 J) for a current I at 1.25
times the peak. With 13.6 mA in one pad (u_pad_vss_w, bank 2), a TopMetal2
strap (16 mA/um) needs 1.2 um and a TopMetal1 strap (15 mA/um) 1.3 um. The
straps are 8 to 25 um wide and the ring 10 um, so their width is set by the
drop and by the kit's slotting rule, not by current. The straps' own drop is
small: a pair of 25 um TopMetal1 straps 80 um long is about 0.034 ohm, or
0.5 mV at 13.6 mA.

Mesh. From the floorplan guide, a square sheet fed at its edge drops
0.074 I R at its centre. With 33 mA at 1.25 times (BIST of a bank) and
0.35 ohm per square, that is 0.9 mV, against 6 mV at the worst VDD pin in run
G, so the mesh is not what limits the drop either. Its 6 um straps carry at
most 5.0 mA at 1.25 times (7.5% of the bar, beside u_pad_vdd_w), so a mesh
strap could be 0.5 um wide for current alone. The width is kept for the
drop, for the via arrays to the straps above and below it, and for the peak
power of the first estimate.

Via stacks over the banks. A marching bank draws 13.2 mW, 11 mA, through the
stacks under the TopMetal1 straps over it. The worst stack carries 0.42 mA at
1.25 times against the 6.72 mA that 24 Via4 cuts allow, so the choice of one
stripe in three, made to keep Metal5 free for signals, costs no current
margin.

Pad placement. The drop of a pin grows with the resistance between it and
the nearest pads, so each side has its own pair of pads and the east side,
beside four banks, has two pairs. Under BIST the pad nearest the marching
bank takes up to 13.6 mA, and no pad takes more than 44% of the 31 mA it was
planned for. The worst pins are not the ones farthest from the pads but the
cells near the root of the clock tree and the row beside bank 5. That row is
fed by its Metal1 rail from one mesh strap, and a strap along the bank's west
edge would feed it from both ends if the drop ever needs it.

The grid was sized for a first estimate of 150 mW of core power (156 mA at
1.25 times). The measured peak is 31.7 mW in run G (BIST of a bank) and
35.3 mW in run S (workload), a quarter of that estimate. The worst wire or
via carries 8.8% of what the bar allows, and the worst drop is half the
budget.

Running the analysis
--------------------

``make grid-bist`` runs the whole analysis from the routed database. It needs
a whole sign-off run of the same layout for the workload's activity
(``GRID_WORKLOAD_RUN``, by default ``build/signoff-run``), and fails when the
run judged another DEF. On 4 threads it takes about 11 minutes, and 5 more
when the BIST testbench has to be built. ``scripts/own_checks.sh`` runs it on
a routed layout with the sign-off run given by ``--ir-run``.
``tests/cases/grid/run.sh`` shows the report refusing a feed point outside
every pad, pads that pass less current than the power draws and the workload
of another layout, and ``scripts/ir_check.py`` refusing a drop over 2% in the
same form.

Each window is a 5 us dump of BIST on the final netlist
(``scripts/grid_activity.sh``). The dump starts 0.5 us into the macro's first
march element, which only writes (155 pJ a write, against 122 pJ a read), so
it is the heaviest part of the march.

Limits of the analysis
----------------------

- The SRAM power is the kit's typical model at every corner, so the macro
  and BIST figures are estimates.
- The power tool evaluates the SRAM's read and write conditions as if its
  read and write enables were independent. They are complementary, which
  understates a mixed read and write element by about a fifth. The window
  was put in a write-only element, where the error does not arise.
- The solver of run G moves a feed point that is not on TopMetal2 into the
  core ring. The two VSS feed points on TopMetal1 (south and north pads) get
  a 25 um TopMetal2 plate with a TopVia2 array in the analysis session only,
  and the current density check reads the layout with these plates
  (``build/grid-a/grid/landed.def``).
- The solver of run G joins the bank pins' Metal4 stripes that have no via
  stack to the nearest metal inside the bank, and warns that sign-off may not
  count them.
- Run G reads the flow's parasitics (6_final.spef), not sign-off's
  extraction, and gives more drop and less power than run S. Its figures
  are for comparing windows, and the margin of the layout is that of run S.
- The workload's activity comes from the sign-off run, because the
  simulator's compiler stops with an internal error when the top-level
  testbench is built with a trace.

Main's layout at both grades
----------------------------

The chip serves the 85 MHz and the 100 MHz grade with one layout. At
100 MHz the same grid carries more current, because the core and the output
pads switch more often. The figures below come from the whole runs of commit
b02e077, signoff-whole-85-3 and signoff-whole-100-4, on one build, and the
project's own checks that ``make signoff`` ran after each, with the workload
and each macro's march at the grade's period (11.75 ns and 10 ns). The
sign-off command gave 83.43 mW in the workload window at 85 MHz and
96.83 mW at 100 MHz.

============================== ============ ============ ============ ============ ========
Figure at 1.25 times the peak  85 MHz VDD   85 MHz VSS   100 MHz VDD  100 MHz VSS  Limit
============================== ============ ============ ============ ============ ========
Static drop, sign-off workload 3.54 mV      4.29 mV      4.09 mV      4.91 mV      24 mV
                               (0.30%)      (0.36%)      (0.34%)      (0.41%)      (2%)
Static drop, layout tool,      8.13 mV      15.13 mV     9.48 mV      17.63 mV     24 mV
workload
Static drop, layout tool,      8.94 mV      17.00 mV     10.50 mV     20.00 mV     24 mV
worst BIST march               (bank 1)     (bank 3)     (bank 1)     (bank 3)
============================== ============ ============ ============ ============ ========

The worst current density of the sign-off workload is 60.3% of the allowed
current (70% of the DC limit) at 85 MHz and 70.9% at 100 MHz, both on
Metal1 pins of cells that the check takes at the minimum width of 0.16 um
(VSS at 1087.9, 3031.9); every via and strap is at 8.5% or less
in that workload. Under the marches the worst item of the grid is on Metal5
(bank 2): 9.0% at 85 MHz and 10.5% at 100 MHz. The worst pad current is
14.2 mA at 85 MHz and 16.6 mA at 100 MHz (bank 2's march), against the 31 mA
a pad for which the grid was sized. The 100 MHz grade therefore keeps both
grid limits, with 4.0 mV of margin to the static drop limit on VSS under
bank 3's march.

The layout of release 1.1 (commit 24778e6) drew 83.0 and 95.8 mW, with 30.0%
and 33.1% of the allowed current at worst (signoff-release-85-1 and
signoff-release-100-1).
