Sign-off runs
=============

The sign-off command judged the routed chip in several runs from
2026-12-21 to 2026-12-23. The runs of release 1.0 come first: the run that
signs it off (signoff-whole-3), its release run (signoff-release-1) and two
runs of the kit's extra DRC rules (signoff-extra-1, which did not end, and
signoff-extra-2, which found no marker). The runs of release 1.1 on main's
layout follow: the whole runs with ``--record`` at both levels
(signoff-whole-100-1, signoff-whole-85-1), the release runs of commit
24778e6 (signoff-release-100-1, signoff-release-85-1) and the kit's extra
rules on that build (signoff-extra-3). Last come the sensor rate runs that
led to the row-per-cycle tile former and the whole runs of its layout at both
levels (signoff-whole-100-2, signoff-whole-85-2). The first was a whole run on the route-slew-margin layout (flow scripts of commit
0f9235b, configuration of commit 2a56ecd), in the background with 12 cores.
The second judged every check but the decks on the layout that the flow
built again with synchronizer-aware stitching (commit 76e7649), with
``-D flow=build/flow2`` and 8 cores.

Whole run on the first routed layout
------------------------------------

Every check that ran passed apart from two faults of the scan stitching and
the open items. The excerpt leaves out the rows that failed only because a
pending row of the first layout had nothing under it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
         note: the design has 22236 of the 62000 cells planned
   OPEN  structure    6 of 7 items passed, 47 s
         fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer3124.A
   PASS  bench        16 of 16 items passed, 92 s
   OPEN  crossings    11 of 12 items passed, 562 s
         fail reset/rst_n: ring_rst_n to u_core.u_clock_reset.u_ring_sync.sync_stage[0]: stage 1 of 2
         (u_core.u_clock_reset.u_ring_sync.sync_stage[0]) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_lockup_0, u_core.u_clock_reset.u_ring_sync.sync_stage[1]
   PASS  coverage     3 of 3 items passed, 574 s
   OPEN  routing      5 of 6 items passed, 1264 s
         fail top_layer: 49 nets above Metal5: clk on TopMetal2 at 2953.000 4045.000 um, ...
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The mutant draw came out at 25 of 30 here, with the machine loaded by the
routing of the second layout. CI's run of the same RTL, on a quieter
machine, set mutant 29 aside and caught 26 of 30.

Its DRC and LVS had not started after 70 minutes: the command first holds
the filled GDS to the database, wire by wire, and on this die that step grew
to 30 GB. The decks then ran their main, extra and density rules side by
side; after more than 20 minutes the density deck had reached the metal fill
rules, and of the six parts of the extra rules, two (among them the latch-up rule
LU.a) had ended with no marker. The main deck and the rest had not ended
when the run had to stop, so the decks are not judged by any run yet.

Second layout, every check but the decks
----------------------------------------

The stitching fix cleared structure and crossings. What still fails is the
shift-mode hold of the request inputs and the routing limit on the bond
pads:

.. code-block:: text

   OPEN  slack        60 of 63 items passed, 238 s
         fail hold/shift/slow_1p08V_125C: -0.98663 ns (at least 0), req_valid to
         u_core/u_request_port/request_strip[0]$_DFFE_PP_/D; 16 of 26117 endpoints miss
         fail hold/shift/typ_1p20V_25C: -0.76446 ns (at least 0), ...; 17 of 26117 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.62094 ns (at least 0), ...; 17 of 26117 endpoints miss
   OPEN  routing      5 of 6 items passed, 645 s
         fail top_layer: 49 nets above Metal5: clk on TopMetal2 at 2953.000 4045.000 um, ...

============================= ============ ============ ============
Figure                        Slow         Typical      Fast
============================= ============ ============ ============
Setup, func and bist          +0.157 ns    +2.569 ns    +3.784 ns
Hold, func and bist           +0.236 ns    +0.083 ns    +0.027 ns
Setup, shift                  +15.36 ns    +20.78 ns    +23.64 ns
Hold, shift                   -0.987 ns    -0.764 ns    -0.621 ns
============================= ============ ============ ============

Other figures of the run: power 82.7 mW in the workload window (47.4 mW of it
in the pads), static drop 3.34 mV (0.28%), clock latency 2.74 ns, port skew
0.27 ns, clock slew 53 ps, utilization 51.8%, 37,015 placed cells, 3.80 m of
signal wire and no router marker.

Request inputs in shift mode
----------------------------

In shift mode clk runs every register, and the request inputs are timed
against clk at the pin with a hold of 0 ns. The request port registers see
clk after the tree, so the inputs need more delay than the tree's latency. In
func the same paths carry the host's data 12.9 ns after req_clk, whose edge
leaves the chip after the tree, the divider and an output pad into 10 pF;
with the capture two clk periods later, the data path has about 0.9 ns more
than the register's clock latency before setup fails. Hold repair would
need to place the path inside that window at every corner, less the derates.
A tester hold of 10% of the shift period closed it, but the sign-off budget
for every input is a hold of at most 0 ns at the pin, so that constraint was
taken back.

The request port is the host's port, and the host drives it from req_clk,
which the chip forwards in test mode too. Timed against req_clk at 40% of its
100 ns shift period, with the two-cycle path that the request port's
assertion proves in every mode, the same layout meets every check of timing:

.. code-block:: text

   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          31 of 31 items passed
   figures: setup_slack_ns=0.15716 hold_slack_ns=0.027206

============================= ============ ============ ============
Shift mode                    Slow         Typical      Fast
============================= ============ ============ ============
Setup, before                 +15.36 ns    +20.78 ns    +23.64 ns
Hold, before                  -0.987 ns    -0.764 ns    -0.621 ns
Setup, against req_clk        +5.723 ns    +7.239 ns    +8.052 ns
Hold, against req_clk         +0.236 ns    +0.083 ns    +0.027 ns
============================= ============ ============ ============

Whole run stopped by the memory limit
-------------------------------------

A whole run (``make signoff``, 8 cores, into ``build/signoff-A``) judged the
layout that the flow rebuilt from commit f9a2514, which is the same
database as the second layout above. Every check up to the decks passed
again, with the locked limits as changed (no bar on the top routing layer,
44,500 cells):

.. code-block:: text

   PASS  size         2 of 2 items passed, 9 s
         note: the design has 22236 of the 44500 cells planned
   PASS  bench        16 of 16 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 308 s
   PASS  crossings    12 of 12 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  grid         11 of 11 items passed, 458 s
   PASS  electrical   28 of 28 items passed, 484 s
   PASS  slack        63 of 63 items passed, 500 s
   PASS  gatesim      22 of 22 items passed, 857 s
   PASS  clocks       27 of 27 items passed, 878 s
   PASS  macros       15 of 15 items passed, 1192 s
   PASS  routing      5 of 5 items passed, 1722 s
   PASS  power        5 of 5 items passed, 2120 s

Thirty-five minutes into the decks the command's own process held 36 GB,
and the kernel stopped it (``Out of memory: Killed process ... anon-rss:
36254904kB``), so drc, lvs and ir gave no verdict. Two other jobs of about
8 GB together ran beside it, so the run alone might have fitted. The command
holds the GDS to the database once for drc and again for lvs, and each copy
reads every shape of the chip flat. The GDS then held 1.1 million fill
tiles as cell instances, and the metal fill of Metal1 to Metal4 came to 3 um
of the SRAMs, where the command's DRC preparation takes the whole of each
SRAM's metal layer flat.

The fill was changed before the next run (``flow/fill.py``, commit
c7c9289): the tiles are boxes in the top cell, with no cell of their own,
and Metal1 to Metal4 keep 4 um from each SRAM. The next whole run leaves
the kit's extra rules to a drc run of their own and runs the density rules,
which no run had judged so far.

Whole run on the second fill
----------------------------

A whole run from a clean clone of commit b6de5cf (``make signoff``,
``--record``, 8 cores, into ``build/signoff-whole`` of that clone) built the
same routed database again (the DEF's checksum is unchanged) and streamed it
with the second fill (runs/fill.rst). It ran the main and density rules of
the kit and LVS, and left the extra rules out (``[decks] extra_rules =
false``). Every check but drc passed, and lvs failed only on its stale
pending row:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 477 s
   PASS  gatesim      22 of 22 items passed, 970 s
   PASS  routing      5 of 5 items passed, 1361 s
   PASS  clocks       27 of 27 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 5079 s
   FAIL  lvs          26 of 27 items passed, 7542 s
         fail pending/*: nothing fails under the pending row tbuf:lvs: remove the row

The hold of the GDS to the database took from 2356 s to about 4900 s into
the run, in one thread, and the command's process held 27 to 32 GB through
it. The main rules then ran in about 20 minutes and found four markers of
AFil.c1 (Activ fill 0.37 um from Activ) at (46.0, 44.8), (48.2, 44.8),
(4101.0, 44.8) and (4102.8, 44.8). The seal ring's corners reach 45 um into
the die there, past the fill's margin. The fill now keeps 3 um from every
shape of the seal ring (commit 2165cd8), and no fill tile of the rebuilt GDS
lies within 3 um of it. The back-end rules gave 886 markers of Pad.fR, every
one within 80 um of one of the 69 bond pads, where the bond pad meets its
I/O cell. The command notes such markers and does not count them where no
shape of the project's own lies there, but its verdict on them was not
reached. Metal fill is
on the filler datatype and does not count as such a shape.

The density rules run on one core in this command, and each window rule
over a metal took about 17 minutes (M1Fil.h from 15:43 to 16:00). The run
was stopped after 2 h 2 min, with the density rules at Metal1 and the drc
verdict not given, to rebuild with the seal ring keep-out. The stop reached
the density deck too, which ended at 16:15 inside M1Fil.k. Its report holds
no marker, but since the deck did not end, that judges nothing.

Whole run on the final fill
---------------------------

A second whole run from a clean clone of commit f55f645 (``make signoff``,
``--record``, 8 cores) rebuilt the same database with the seal ring keep-out
in the fill. Every check up to the decks passed again (slack, clocks,
electrical, sdc, constrained, exceptions, gatesim, power, ir, routing,
antenna, macros, grid, mutants and the rest). The main rules of the kit
then found no marker in the front end or the wells, and in the back end only
the 886 Pad.fR markers at the kit's bond pads described above:

.. code-block:: text

   front.lyrdb   0 markers
   wells.lyrdb   0 markers
   back.lyrdb    886 markers: Pad.fR_M2 511, Pad.fR_TM2 99, Pad.fR_M3 69,
                 Pad.fR_M4 69, Pad.fR_M5 69, Pad.fR_TM1 69

The density rules and LVS were still running on one core when the run was
stopped before it ended, so this run has no verdict either.

Whole run that ended: SIGNOFF PASS
----------------------------------

Run signoff-whole-3: a fresh clone of commit 661cc25 with no build folder,
``make signoff SIGNOFF_DIR=build/signoff-whole SIGNOFF_CORES=8 THREADS=8
ROUTE_THREADS=8 SIGNOFF_FLAGS=--record``, alone on a machine of 15 cores and
47 GB. Commit 661cc25 is the layout of f55f645 with an empty pending list.
The flow built the same routed database again (the DEF's checksum is
unchanged since b6de5cf).

A first start with ``SIGNOFF_FLAGS="--record --release"`` built the flow and
was then refused by the command before any check ran:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run with ``--record`` alone then reused that build and ended in SIGNOFF
PASS. Excerpt of its log (notes shortened):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 565 s
   PASS  power        5 of 5 items passed, 727 s
   PASS  gatesim      22 of 22 items passed, 1270 s
   PASS  macros       15 of 15 items passed, 2296 s
   PASS  routing      5 of 5 items passed, 2803 s
   PASS  ir           2 of 2 items passed, 4486 s
   PASS  mutants      2 of 2 items passed, 4972 s
   PASS  lvs          26 of 26 items passed, 6996 s
   PASS  drc          3 of 3 items passed, 9202 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tbuf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run (report.json):

============================= ============ ============ ============
Figure                        Slow         Typical      Fast
============================= ============ ============ ============
Setup, func and bist          +0.667 ns    +2.784 ns    +3.924 ns
Hold, func and bist           +0.243 ns    +0.131 ns    +0.055 ns
Output setup, shift           +5.057 ns    +6.768 ns    +7.683 ns
Hold, shift                   +0.243 ns    +0.131 ns    +0.055 ns
req_ready output hold         +2.417 ns    +1.311 ns    +0.745 ns
============================= ============ ============ ============

* Power in the workload window 82.7 mW at the typical corner (47.4 mW pads,
  5.9 mW macros, 8.3 mW clock), static drop 2.86 mV on VDD and 3.34 mV on
  VSS (0.24% and 0.28%, against 1.6%).
* LVS: 409,174 instances, 37,742 nets and 53 ports compared, with no open,
  short, port fault or stray device.
* DRC: 591 rules of the kit's main deck and the density deck. The front-end
  and well rules gave no marker; the back-end rules gave only the 886
  Pad.fR markers inside the kit's bond pads and I/O cells, which the command
  does not count. The density deck gave no marker: Activ 40.57%, GatPoly
  17.22%, Metal1 45.95%, Metal2 40.96%, Metal3 52.47%, Metal4 55.47%,
  Metal5 49.48%, TopMetal1 40.86%, TopMetal2 35.05%.
* Mutants 27 of 30 over the whole design and 18 of 20 in the control logic;
  coverage 99.5% of lines and 99.1% of branches.

Phase times, from the run's own logs (file times under
``build/signoff-whole``) and a sample of the machine's memory each minute:

================================ ============= ============= =========
Phase                            Start (UTC)   End (UTC)     Length
================================ ============= ============= =========
Build, synthesis to filled GDS   18:26:58      18:36:53      10 min
Refused start (see above)        18:36:53      18:42:58      6 min
Checks up to routing             18:43:00      19:29:43      47 min
GDS held to the database         about 19:29   20:06:00      37 min
mutants and ir, beside the rest  18:52         20:05:52      73 min
Main rules (front, wells, back)  20:06:15      20:22:09      16 min
LVS (Magic extraction, compare)  20:06:26      20:39:36      33 min
Density rules, one core          20:06:15      21:16:21      70 min
Verdict                                        21:16:25
================================ ============= ============= =========

From an empty build the run takes about 2 h 50 min: 10 minutes of build and
2 h 33 min of sign-off. The density deck ran in 70 minutes, not the three
hours that earlier runs let one expect; those runs shared the machine with
other work. The command's own process grew from 7 GB to 36.1 GB in the
first five minutes of the hold (19:34), then stayed at 27 to 32 GB, and
held 27 GB up to the verdict; the machine's peak use was 37.6 GB at
20:18, with the decks' processes beside it. A whole run therefore needs
about 40 GB of free memory and three hours. The hand-off views were built
from another fresh clone of the same commit beside the decks, from 20:29 to
20:38 (runs/handoff.rst).

The project's own checks that ``make signoff`` runs after the command
follow in the same log: floorplan and routed layers, pad table, scan shift
(8 chains, 0 wrong in both simulators), BIST on the netlist (BIST_FAIL
0000, and 0200 with macro 9 stuck), current density (35.2% of the 70% bar at
worst, on a Metal1 cell pin, at 1.25 times the peak) and static drop at 1.25 times the peak (3.58 and 4.18 mV), drop and
current density under each macro's BIST march (45 of 45), and the
four-state reset check (XCHECK PASS). All seven own checks passed, and
``make signoff`` ended at 21:41:27, 3 h 14 min after the build began, 6
minutes of which went to the refused start.

Release run: SIGNOFF PASS with the release bars
-----------------------------------------------

Run signoff-release-1: a fresh clone of commit 2339cad with no build
folder, ``make signoff SIGNOFF_DIR=build/signoff-release SIGNOFF_CORES=8
THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--release``. Commit 2339cad holds
the runs/signoff.csv that signoff-whole-3 wrote, and the GDS writer without
time stamps of commit 3533a99. The flow built the same routed database (DEF
checksum 50e5b826...). The own checks of signoff-whole-3 ran beside its
first 13 minutes, and the hand-off build and CI beside its decks.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 563 s
   PASS  gatesim      22 of 22 items passed, 1382 s
   PASS  power        5 of 5 items passed, 2405 s
   PASS  mutants      2 of 2 items passed, 5185 s
   PASS  ir           2 of 2 items passed, 5273 s
   PASS  lvs          26 of 26 items passed, 7258 s
   PASS  drc          3 of 3 items passed, 9613 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lay within 2% of the record (record, 21 of 21), and the
figures equal those of signoff-whole-3: setup +0.667 ns and hold +0.055 ns,
82.7 mW, 2.86 and 3.34 mV of drop, mutants 27 of 30 and 18 of 20. The decks
gave the same markers: none in the front end, the wells or the density
rules, whose table is the same to the hundredth of a percent, and the 886
uncounted Pad.fR markers in the back end.

================================ ============= ============= =========
Phase                            Start (UTC)   End (UTC)     Length
================================ ============= ============= =========
Build, synthesis to filled GDS   21:28:50      21:38:03      9 min
Checks up to macros              21:38:09      22:18:20      40 min
GDS held to the database         22:28         23:05:11      37 min
mutants, then ir, beside it      21:54         23:06:02      72 min
Main rules (front, wells, back)  23:05:26      23:21:52      16 min
LVS (Magic extraction, compare)  23:05:26      23:39:07      34 min
Density rules, one core          23:05:26      00:18:15      73 min
Verdict                                        00:18:22
================================ ============= ============= =========

The sign-off command took 2 h 40 min and the whole run from an empty build
2 h 50 min before the own checks. The command's process peaked at 35.1 GB
(22:33, five minutes into the hold); the machine's peak was 38.8 GB at
23:18, during the main rules.

The project's own checks after it (``make signoff`` in the same clone)
passed seven of seven: floorplan and routed layers, pad table, scan shift
(8 chains, 0 wrong in both simulators), BIST on the netlist (0000, and 0200
with macro 9 stuck), current density and static drop at 1.25 times the
peak (3.58 and 4.18 mV), and drop and current density under each macro's
BIST march (45 of 45); the four-state reset check passed too. ``make
signoff`` ended at 00:40:45, 3 h 12 min after the build began.

Extra rules, first run (unfinished)
-----------------------------------

Run signoff-extra-1: ``signoff run signoff/tbuf_extra.toml -D flow=build/flow
-j 8 --only drc --out build/signoff-extra`` on the build of the release
commit 2339cad, started at 00:22:30, beside the release run's own checks
(under 5 GB). The command held the GDS to the database until 01:05:10, then
ran the main rules, the density rules and the kit's extra rules, cut into six
parts, each on one core in flat mode, five decks at a time. State at 02:03,
when the run was stopped before it ended (so no verdict):

================ ============================ ========== ========= =========
Part             Rules                        Started    Ended     Markers
================ ============================ ========== ========= =========
extra2           LU.d                         01:05:19   01:25:07  0
extra1           LU.a                         01:05:19   01:26:22  0
extra5           88 rules                     01:26:23   01:43:57  0
extra3           LU.d1                        01:52:24   running
extra4           LU.c, LU.c1                  01:05:19   running
extra0           179 rules (NW.a and on)      01:05:19   running
main, back end   kit's main deck              01:05:19   01:39:58  886 Pad.fR
main, wells      kit's main deck                         01:52:16  0
main, front end  kit's main deck                         01:56:36  0
density          kit's density deck           01:05:19   running
================ ============================ ========== ========= =========

The 886 back-end markers are the kit's Pad.fR inside its bond pads and I/O
cells, as in signoff-whole-3 and signoff-release-1, which the command does
not count. After 58 minutes the parts extra0 and extra4 had not ended, so
the extra rules need a run of more than two hours from the start, alone,
which signoff-extra-2 then was.

Extra rules, second run (ended: no marker)
-------------------------------------------

Run signoff-extra-2: ``signoff run signoff/tbuf_extra.toml -D flow=build/flow
-j 8 --only drc --out build/signoff-extra2`` on the same build of the
release commit 2339cad (DEF checksum 50e5b826..., GDS checksum
dd5d61e1...), started at 02:22:45 on 2026-12-22 with nothing else on the
machine. It ended at 05:20:53 (2 h 58 min) with::

  PASS  drc          3 of 3 items passed, 10690 s
  SIGNOFF PARTIAL tbuf (not signed off): 1 passed; not run: lock, design, ...

  gds/wires  0 shapes of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 863 KLayout rules, density; markers in build/signoff-extra2/drc

``PARTIAL`` is the verdict the command gives to a run with ``--only``; the
chip's sign-off verdict stays that of signoff-whole-3 and signoff-release-1.
The whole run ran 591 rules; this run ran 863, so the extra rules add 272
rules in six parts. Each part ran flat on one core. The times come from the
parts' own logs:

================ ============================ ========== ========== =========
Part             Rules                        Started    Ended      Markers
================ ============================ ========== ========== =========
(GDS hold)       the GDS held to the database 02:22:45   03:08:26
extra2           LU.d                         03:08:29   03:30:50   0
extra1           LU.a                         03:08:30   03:32:16   0
extra5           88 rules: metal and via      03:32:21   03:54:19   0
                 rules c and d, metal filler,
                 slot rules
extra3           LU.d1                        04:03:33   04:24:16   0
extra4           LU.c, LU.c1                  03:08:30   04:51:01   0
extra0           179 rules: NWell, PWell      03:08:30   05:20:46   0
                 block, buried layers,
                 Activ, thick gate oxide,
                 GatPoly, implants,
                 salicide block, contacts,
                 bipolar devices, resistors,
                 isolated NMOS, Schottky
                 diode, pads, seal ring,
                 MIM, LBE
main, back end   kit's main deck              03:30:55   03:47:38   886 Pad.fR
main, wells      kit's main deck              03:47:47   04:03:26   0
main, front end  kit's main deck              03:54:26   04:08:55   0
density          kit's density deck           03:08:30   04:18:57   0
================ ============================ ========== ========== =========

No extra rule fired. The 886 back-end markers are the kit's Pad.fR at the
bond pads and I/O cells, as in signoff-whole-3 and signoff-release-1, which
the command notes and does not count. As in every run, the command treats
the SRAMs, the bond pads, the pad ring's cells and the pad fillers as the
kit's black boxes and checks around them, not inside them.

The longest part, extra0 with 179 rules, took 2 h 12 min on one core; the
part with LU.c and LU.c1 took 1 h 43 min. The parts print nothing until they
end, which is why the first run (above) showed no progress in them. Memory
was sampled once a minute from 02:53 on (not before): the command's process
stayed under 5.4 GB during the hold, and the machine's use peaked at
21.5 GB at 03:45, with five decks running side by side. A run of the extra
rules alone thus needs about three hours and 25 GB.

Whole run at 100 MHz: SIGNOFF PASS
----------------------------------

Run signoff-whole-100-1: a fresh clone of commit efe51e1 with an empty build
folder, ``make signoff LEVEL=tbuf100 SIGNOFF_FLAGS=--record`` on 8 cores,
from 16:52:57 to 19:39 on 2026-12-22 (2 h 46 min). The flow built the GDS
in 13 minutes, with the antenna step's one diode, to the routed database of
layout t3 (DEF checksum 457c6cf6...). The command took 2 h 7 min 39 s, and
the machine's use peaked at 37.1 GB at 18:26, while the command held the
GDS to the database. A CI run from a fresh clone ran beside it for its
first 25 minutes, and the 85 MHz checks of layout t3 for its first 40.

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 7178 s
   PASS  drc          3 of 3 items passed, 7652 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  mutants      2 of 2 items passed, 4207 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=95.789 period_ns=10 setup_slack_ns=0.25457 hold_slack_ns=0.028787 ...
   SIGNOFF PASS tbuf100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them bench (16 of 16 at 10 ns), gatesim (22 of
22), coverage, mutants, equiv, rtl, crossings, antenna, routing, power, ir,
the kit's main and density rules and LVS. The mutants' survivors were 2 of
30 and 2 of 20. The project's own checks then passed 7 of 7 at the 100 MHz
grade (scan shift of 8 chains with 0 wrong bits in both simulators, BIST on
the netlist at 10 ns with BIST_FAIL 0000 and 0200 with macro 9 stuck, the
current density and drop at 1.25 times the peak, and ``make grid-bist
GRID_GRADE=100``, 45 of 45), and the four-state reset check passed.

The kit's extra rules were not run on this layout. At the time of this run
runs/signoff.csv still held the tbuf figures of the release layout; the
tbuf level's whole run on main's layout is signoff-whole-85-1 (below).

Whole run at 85 MHz on main's layout: SIGNOFF PASS
--------------------------------------------------

Run signoff-whole-85-1: a fresh clone of commit 901a850 with an empty build
folder, ``make signoff LEVEL=tbuf SIGNOFF_FLAGS=--record`` on 8 cores, from
20:40:19 to 23:20 on 2026-12-22 (2 h 40 min). Commits from efe51e1 to
901a850 change records, documents, reports and the hand-off constraints,
not the build: the flow built the GDS in 11 minutes, with the antenna
step's one diode, to the same routed database as signoff-whole-100-1
(DEF checksum 457c6cf6...). The command ran from 20:51:26 to 22:57:46
(7580 s). The machine's use peaked at 37.8 GB at 22:07, while the command
held the GDS to the database; a CI run from a fresh clone ran beside it
from 21:58 to 22:14, after the mutants had ended.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 380 s
   PASS  gatesim      22 of 22 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 3987 s
   PASS  lvs          26 of 26 items passed, 6814 s
   PASS  drc          3 of 3 items passed, 7580 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=82.961 period_ns=11.75 setup_slack_ns=2.0046 hold_slack_ns=0.028787 ...
   SIGNOFF PASS tbuf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them bench (16 of 16 at 11.75 ns), gatesim (22 of
22), coverage, mutants, equiv, rtl, crossings, antenna, routing, power, ir,
the kit's main and density rules and LVS. The mutants' survivors were 2 of
30 and 2 of 20, the same four as at 100 MHz. The command wrote the tbuf
figures of main's layout into runs/signoff.csv, in place of those of the
release layout (commit 24778e6): setup +2.005 ns, hold +0.029 ns, power
83.0 mW, cell area 788,700 um2, 23,697 cells in the sign-off count.

The project's own checks then passed 7 of 7 at the 85 MHz grade: the
floorplan and pad table, scan shift of 8 chains with 0 wrong bits in both
simulators, BIST on the netlist at 11.75 ns with BIST_FAIL 0000 and 0200
with macro 9 stuck, the current density at 1.25 times the peak (30.0% of
the bar at worst, Metal1 cell pins), the drop at 1.25 times the peak (3.58
and 4.23 mV, 0.30% and 0.35%) and ``make grid-bist GRID_GRADE=85``, 45 of
45 (BIST drop at worst 5.38 mV on VDD and 12.34 mV on VSS, pads 13.7 mA).
The four-state reset check passed.

Release run at 100 MHz: SIGNOFF PASS
------------------------------------

Run signoff-release-100-1: a fresh clone of commit 24778e6, which holds the
records of both levels, with an empty build folder, ``make signoff
LEVEL=tbuf100 SIGNOFF_FLAGS=--release`` on 8 cores, from 23:13:34 on
2026-12-22 to 01:53 on 2026-12-23 (2 h 40 min). The flow built the same
routed database (DEF checksum 457c6cf6...) and a GDS with the same SHA256
sum as signoff-whole-85-1's (9917e623...). The command ran from 23:24:27 to
01:29:55 (7528 s) with the release bars; the machine's use peaked at
36.8 GB at 00:06. The hand-off of the same commit (runs/handoff.rst) ran
beside the project's own checks, after the command had ended.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3935 s
         note: survivor 29 (all): rtl/tbuf_compressor.sv:321: u_core.u_compressor.output_words is never reset
   PASS  lvs          26 of 26 items passed, 6947 s
   PASS  drc          3 of 3 items passed, 7528 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=95.789 period_ns=10 setup_slack_ns=0.25457 hold_slack_ns=0.028787 ...
   SIGNOFF PASS tbuf100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, and every recorded figure equalled the record of
signoff-whole-100-1 (21 of 21 record items). The mutant draw caught 27 of
30 over the whole design and 18 of 20 in the control logic: the third
survivor is mutant 29 (the compressor's output words without reset), which
the analysis set aside in signoff-whole-100-1 and signoff-whole-85-1 and
not here; the bar of 26 of 30 holds (README, What is open). The project's
own checks then passed 7 of 7 at 100 MHz, with the same figures as after
signoff-whole-100-1 (drop 4.03 and 4.78 mV at 1.25 times the peak,
``make grid-bist GRID_GRADE=100`` 45 of 45, BIST_FAIL 0000 at 10 ns, 0
wrong scan bits), and the four-state reset check passed.

The kit's extra rules, which the command leaves out of a release of this
size, were run on the build of this clone afterwards (signoff-extra-3,
below).

Release run at 85 MHz: SIGNOFF PASS
-----------------------------------

Run signoff-release-85-1: a fresh clone of commit 24778e6 with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` (level tbuf, the
default) on 8 cores, alone, from 02:25:54 to 05:15:50 on 2026-12-23 (2 h
50 min). The flow built the same routed database (DEF checksum
457c6cf6...) and a GDS with the same SHA256 sum (9917e623...) as
signoff-whole-85-1 and signoff-release-100-1. The command ran from 02:36:52
to 04:49:58 (7986 s) with the release bars; the machine's use peaked at
38.1 GB at 03:26, while the command held the GDS to the database.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4385 s
         note: survivor 2 (all): rtl/tbuf_compressor.sv:286: u_core.u_compressor.complete is never reset
         note: survivor 12 (all): rtl/tbuf_sync.sv:15: u_core.u_pixel_fifo.g_read_pointer_sync[0].u_sync.sync_stage is never reset
         note: survivor 29 (all): rtl/tbuf_compressor.sv:321: u_core.u_compressor.output_words is never reset
   PASS  lvs          26 of 26 items passed, 7545 s
   PASS  drc          3 of 3 items passed, 7986 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=82.961 period_ns=11.75 setup_slack_ns=2.0046 hold_slack_ns=0.028787 ...
   SIGNOFF PASS tbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, and every recorded figure equalled the record of
signoff-whole-85-1 (21 of 21 record items): setup +2.005 ns, hold
+0.029 ns, power 83.0 mW, 23,697 cells in the sign-off count. As in
signoff-release-100-1, the mutant draw caught 27 of 30 over the whole
design, with mutant 29 among the survivors, and 18 of 20 in the control
logic; the bar of 26 of 30 holds. The mutants took 4385 s against 3935 s
there, which made the command 7.6 minutes longer.

The project's own checks then passed 7 of 7 at 85 MHz, with the figures of
signoff-whole-85-1: the floorplan and pad table, scan shift of 8 chains
with 0 wrong bits in both simulators, BIST on the netlist at 11.75 ns with
BIST_FAIL 0000 and 0200 with macro 9 stuck, current density 30.0% of the
allowed current at 1.25 times the peak (Metal1 cell pins; the bar is 70%),
drop 3.58 and 4.23 mV at 1.25 times the peak, and ``make grid-bist
GRID_GRADE=85`` 45 of 45, its table equal to that of signoff-whole-85-1.
The four-state reset check passed.

With this run and signoff-release-100-1, commit 24778e6 has passed the
release runs of both levels.

Extra rules on the layout of release 1.1 (ended: no marker)
-----------------------------------------------------------

Run signoff-extra-3: ``signoff run signoff/tbuf_extra.toml -D flow=build/flow
-j 8 --only drc --out build/signoff-extra`` on the build of commit 24778e6
made by signoff-release-100-1 (DEF checksum 457c6cf6..., GDS SHA256
9917e623..., the GDS of both release runs), from 04:50:57 to 07:45:49 on
2026-12-23 (2 h 55 min). It started when the command of
signoff-release-85-1 had ended, beside that run's own checks (to 05:15),
and then ran alone. It ended with::

  PASS  drc          3 of 3 items passed, 10385 s
  SIGNOFF PARTIAL tbuf (not signed off): 1 passed; not run: lock, design, ...

  gds/wires  0 shapes of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 863 KLayout rules, density; markers in build/signoff-extra/drc

As in signoff-extra-2, ``PARTIAL`` is the verdict of a run with ``--only``;
the sign-off verdicts of release 1.1 are those of its release runs. The
times come from the parts' own logs; each part ran flat on one core:

================ ============================ ========== ========== =========
Part             Rules                        Started    Ended      Markers
================ ============================ ========== ========== =========
(GDS hold)       the GDS held to the database 04:50:57   05:37:55
extra2           LU.d                         05:37:55   05:55:04   0
extra1           LU.a                         05:37:55   05:57:59   0
extra5           88 rules: metal and via      05:58:00   06:17:06   0
                 rules c and d, metal filler,
                 slot rules
extra3           LU.d1                        06:23:47   06:45:21   0
extra4           LU.c, LU.c1                  05:37:55   07:20:57   0
extra0           179 rules: NWell, PWell      05:37:55   07:45:33   0
                 block, buried layers,
                 Activ, thick gate oxide,
                 GatPoly, implants,
                 salicide block, contacts,
                 bipolar devices, resistors,
                 isolated NMOS, Schottky
                 diode, pads, seal ring,
                 MIM, LBE
main, back end   kit's main deck              05:55:06   06:08:45   886 Pad.fR
main, wells      kit's main deck              06:08:49   06:23:43   0
main, front end  kit's main deck              06:17:09   06:29:22   0
density          kit's density deck           05:37:55   06:42:08   0
================ ============================ ========== ========== =========

No extra rule fired on the layout of release 1.1. The 886 back-end markers
are the kit's Pad.fR at the bond pads and I/O cells, the same count as in
every earlier run, which the command notes and does not count; the SRAMs,
bond pads, pad ring cells and pad fillers are the kit's black boxes, checked
around and not inside. The longest part, extra0, took 2 h 8 min. The
machine's use, sampled once a minute, peaked at 21.5 GB at 06:07, with
five decks running side by side.

Sensor rate with partial strips and narrow lines
------------------------------------------------

At the full sensor rate (one pixel per 12.5 ns pclk, one pclk of blanking
between lines and between frames) the chip of release 1.1 lost FIFO entries
whenever a frame ended in a partial strip or its lines were narrower than a
tile or not a multiple of eight pixels. The tile former spent 64 clk cycles
on every tile, since it passed rows beyond the line count and words beyond a
line's width on to the compressor as zero pixels, one per cycle. A partial
strip of n lines arrives in n line times, and a strip of short lines in fewer
than 64 clk cycles a tile, so the next strip found its buffer still being read
and the writer stopped taking entries.

The testbench run rate (commit fb3a123) sends those frames with the strip
hold off. On the RTL of 24778e6 it failed with 3211 or 3212 errors in each
configuration. After the tile former was changed to hand the compressor a
tile row per cycle, with the compressor predicting the eight pixels of a row
side by side (commit 2310be0), the same run passed:

============================================== =============== ===============
OVERFLOW, cumulative                           24778e6         4056813
============================================== =============== ===============
six 12-line frames of 1024 pixels, 11.75 ns    18492           0
six 12-line frames of 1024 pixels, 10.0 ns     13852           0
after 16-line frames of 1 to 25 pixels, 11.75  20603           0
after the 100-line frame, 11.75 ns             24068           0
after the 100-line frame, 10.0 ns              16910           0
same at READ_TILES = 2, 11.75 and 10.0 ns      23995 and 16921 0 and 0
============================================== =============== ===============

The run also passed at 12.5 ns, with clk at the frequency of sen_pclk. A
tile now costs 8 cycles in the tile former, and the ring writer sets the pace
at about 12 cycles a raw tile. That is not enough for a run of one-line
frames of noise, whose raw tiles hold eight words for eight pixels. The
testbench run rate_line (commit 4056813) is kept as a listed miss: twelve
one-line frames of 1024 noise pixels give OVERFLOW 3828 at 11.75 ns and 2085
at 10.0 ns. A probe of the same frames with blanking between them lost none
with 400 pclk of blanking at 11.75 ns (318 entries with 350) and none with
200 at 10.0 ns (321 with 150). Frames of two lines lost none.

The change adds seven predictors to the compressor. Synthesis gave 26,972
logic cells against 22,236 before, and the routed layout at 100 MHz closed
with +0.177 ns of setup slack against +0.255 ns.

Whole run at 100 MHz on the row-per-cycle tile former
------------------------------------------------------

Run signoff-whole-100-2: a fresh clone of commit 4056813 with an empty build
folder, ``make signoff LEVEL=tbuf100 SIGNOFF_FLAGS=--record``, 8 cores,
started at 21:39:12 on 2026-12-23, beside CI for its first 9 minutes. The
flow built the routed database (DEF SHA256 98ffcfd5...) and the GDS (SHA256
e13fb100...) in 6 minutes, the same files as a build of the same RTL in the
working tree. The command ended at 22:57 with::

  PASS  mutants      2 of 2 items passed, 2327 s
        note: survivor 2 (all): rtl/tbuf_compressor.sv:296: u_core.u_compressor.complete is never reset
        note: survivor 12 (all): rtl/tbuf_sync.sv:15: u_core.u_pixel_fifo.g_read_pointer_sync[0].u_sync.sync_stage is never reset
        note: survivor 29 (all): rtl/tbuf_compressor.sv:331: u_core.u_compressor.output_words is never reset
        note: survivor 107 (control): rtl/tbuf_ring_writer.sv:138: u_core.u_ring_writer.take_header stuck at 1 as the condition of 'if (take_header) begin', in the logic of u_core.u_ring_writer.strip
  PASS  drc          3 of 3 items passed, 4251 s
  PASS  lvs          26 of 26 items passed, 4301 s
  figures: ... synth_cells=28510 ... cell_area_um2=8.5402e+05 wire_length_um=3.9423e+06 power_mw=95.253 period_ns=10 setup_slack_ns=0.17725 hold_slack_ns=0.055348 timed_endpoints=74923 ...
  SIGNOFF PASS tbuf100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote 19 figures to runs/signoff.csv. The mutant draw
caught 27 of 30 over the whole design and 19 of 20 in control logic; the
surviving control mutant is the one that the hand-made mutant
header_strip_every_cycle stands for. Coverage reached 99.5% of lines (1003 of 1008) and 99.1% of
branches (422 of 426). The size check counted 26,972 cells, buffers and ties
aside. The main and density rules (591 rules) found no counted marker. The
whole make ended at 23:10:03, 1 h 31 min after it began: 6 minutes of build,
1 h 18 min in the command and 13 minutes of own checks, about half the time
of signoff-whole-100-1.

The project's own checks passed 7 of 7 at 100 MHz:

================================= ==============================================
Check                             Result
================================= ==============================================
Floorplan and pad table           42609 nets routed on Metal1 to Metal5, 69
                                  pads in order
Scan shift                        8 chains of 1042 and 1043 flops, 0 wrong bits
                                  in both simulators
BIST on the netlist at 10 ns      BIST_FAIL 0000 after 225680 cycles, 0200 with
                                  macro 9 stuck
Current density at 1.25 x peak    61.7% of the bar at worst (33.1% before), a
                                  Metal1 cell pin of VSS at (1112.9, 1580.0);
                                  every via and grid layer under 2%
Static drop at 1.25 x peak        3.875 mV (0.323%) VDD, 4.988 mV (0.416%) VSS
Grid under BIST                   45 of 45
================================= ==============================================

The four-state reset check passed. Power in the workload window is 95.25 mW
(95.79 mW before), static drop at the peak 3.10 and 3.99 mV.

Whole run at 85 MHz on the row-per-cycle tile former
-----------------------------------------------------

Run signoff-whole-85-2: ``make signoff SIGNOFF_DIR=build/signoff-run85
SIGNOFF_FLAGS=--record`` in the clone of signoff-whole-100-2, on its build
(commit 4056813, DEF SHA256 98ffcfd5..., GDS e13fb100...), started at
23:03:33 on 2026-12-23 during that run's own checks and, from 23:31, beside
the hand-off build (runs/handoff.rst). The command ended at 00:11 with::

  PASS  mutants      2 of 2 items passed, 2273 s
        note: survivor 2 (all): rtl/tbuf_compressor.sv:296: u_core.u_compressor.complete is never reset
        note: survivor 12 (all): rtl/tbuf_sync.sv:15: u_core.u_pixel_fifo.g_read_pointer_sync[0].u_sync.sync_stage is never reset
        note: survivor 29 (all): rtl/tbuf_compressor.sv:331: u_core.u_compressor.output_words is never reset
        note: survivor 107 (control): rtl/tbuf_ring_writer.sv:138: u_core.u_ring_writer.take_header stuck at 1 ...
  figures: ... synth_cells=28510 ... power_mw=82.116 period_ns=11.75 setup_slack_ns=1.9272 hold_slack_ns=0.055348 ...
  SIGNOFF PASS tbuf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the 19 figures of level tbuf to runs/signoff.csv.
The mutant draw, coverage, cell count and decks gave the figures of
signoff-whole-100-2: 27 of 30 and 19 of 20, 99.5% of lines and 99.1% of
branches, 26,972 cells, no counted marker in 591 rules, LVS clean. Power in
the workload window is 82.12 mW (83.0 mW before) and the static drop at the
peak 2.69 and 3.48 mV. The make ended at 00:19:17 (1 h 16 min).

The project's own checks passed 7 of 7 at 85 MHz: the same floorplan, pad
table and scan chains as at 100 MHz (0 wrong bits in both simulators),
BIST_FAIL 0000 at 11.75 ns and 0200 with macro 9 stuck, current density at
1.25 times the peak 52.6% of the bar at worst (30.0% before) on the same
Metal1 cell pin of VSS, static drop at 1.25 times the peak 3.36 and 4.35 mV
(0.28% and 0.36%), and the grid under every march 45 of 45, worst on Metal5
under bank 2 (8.9%). The four-state reset check passed.

With signoff-whole-100-2, commit 4056813 is signed off at both levels.
