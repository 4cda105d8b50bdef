Routing and finishing runs
==========================

Every run here routes the clock tree stage of the same day on 8 threads.
Global routing uses Metal2 to Metal5 with adjustments of 0.65 (Metal2), 0.5
(Metal3) and 0.15 above. Slack in the flow's columns is the worst over the
three modes at both corners.

First route, 2026-12-21
-----------------------

The global routes used 6.8% of the capacity, with no overflow, and timing at
the global routes was within reach, so detailed routing went ahead. It took
under a minute of wall time and five iterations:

.. code-block:: text

   Metal2          799386        100746           12.60%             0 /  1 /  3
   [INFO GRT-0018] Total wirelength: 4803127 um
   [INFO DRT-0199]   Number of violations = 9857.
   [INFO DRT-0199]   Number of violations = 362.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0

The flow's own extraction then read -3.1 ns of setup on the request inputs.
The sign-off timing of the same layout (slack, electrical and clocks only)
read +0.061 ns. The flow's extraction puts 1.5 pF on the pads' own pin
shapes, where the sign-off extraction puts 0.24 pF on the whole port net:

.. code-block:: text

   *D_NET *14875 1.61992
   4 *54217:pad 1.51897

Sign-off found two real faults. Nine pins on long reset and test_mode nets
had a slew of up to 2.88 ns, against a limit of 2.51 ns, which the placement
estimate had put just under it. And in shift mode 17 request inputs missed
hold by up to 1.65 ns, which the clock tree runs describe.

Slew margin and a second route, 2026-12-21
------------------------------------------

The clock tree step and the global route step now run ``repair_design`` with
a slew margin of 30%. At the global routes it added 200 buffers. The detailed
route then kept one marker at the west bank column's pin edge
(1027.1, 900.2), where more nets met than there were tracks, and with it left
the router's antenna cure undone:

.. code-block:: text

   Violations left: 1 Metal Spacing on Metal2.
   [INFO ANT-0002] Found 420 net violations.

A second detailed route with another seed cleared the marker, and its
antenna cure put 494 jumpers on the 420 nets. The route step now routes
again with another seed whenever markers or antenna faults are left.

=============================== ========= ========= ======== ========= ======
Run                             Setup at  Hold at   Router   Antenna   Time
                                global    global    markers  nets      (wall)
                                route     route
=============================== ========= ========= ======== ========= ======
First route                     +0.128    -1.639    0        0         5 min
Slew margin, one route          +0.001    -0.613    1        420       5 min
Slew margin, route again        +0.001    -0.613    0        0         6 min
=============================== ========= ========= ======== ========= ======

The hold figures are the shift-mode request inputs.

Sign-off timing of the second route (slack, electrical, clocks, routing,
antenna and grid, without the decks):

============ ============ ============ ============
Mode         Corner       Setup        Hold
============ ============ ============ ============
func, bist   slow         +0.043 ns    +0.245 ns
func, bist   typical      +2.611 ns    +0.145 ns
func, bist   fast         +3.821 ns    +0.070 ns
shift        slow         +16.07 ns    -0.853 ns
shift        typical      +21.25 ns    -0.663 ns
shift        fast         +23.60 ns    -0.544 ns
============ ============ ============ ============

Slew now passes. Antenna, grid, electrical and clocks have no failing item
(their only fault is the pending row). The routing check still flags the 49
signal ports, whose pins are the bond pads on TopMetal2, above its top layer
of Metal5. The ECO stage read the sign-off parasitics of this run and its own
report matched sign-off: +0.04 ns of setup in func at the slow corner and
-0.88 ns of hold in shift.

GDS and fill, 2026-12-21
------------------------

The routed DEF streams into GDS in 24 s from its own folder, with every
cell's abstract replaced by the kit's layout, and the kit's seal ring takes
13 s. The kit's fill script, run without its Activ step, had not finished
the metal layers after 21 minutes and was stopped. A first fill of our own
in 200 um windows would have taken about half an hour, most of it in reading
the cells' front-end layers window by window.

The fill now works on the whole die at once for the metals, 1 um clear of
every wire (3.5 um on the top metals). Activ and GatPoly tiles go only
where no cell stands, so that no front-end layer of the cells is read. The
whole finish step takes 5.6 minutes:

============ ========== ===========
Layer        Tiles      Area (mm2)
============ ========== ===========
Metal1       61063      0.611
Metal2       222363     2.224
Metal3       210207     2.102
Metal4       220792     2.208
Metal5       253078     2.531
TopMetal1    44066      2.203
TopMetal2    43515      2.176
Activ        50567      0.585
GatPoly      923        0.006
============ ========== ===========

The area open to fill is 7.17 mm2, inside the pad ring and outside the
SRAMs. The kit's density deck had not finished when this was written: its
Activ rules alone ran for over 10 minutes on this die.

Synchronizer-aware stitching, 2026-12-21
----------------------------------------

The whole sign-off of the route-slew-margin layout failed two checks that
came from the scan stitching. The crossing check found a lockup latch on the
first stage of the ring reset synchronizer, and the structure check found an
undriven buffer input:

.. code-block:: text

   fail reset/rst_n: ring_rst_n to u_core.u_clock_reset.u_ring_sync.sync_stage[0]:
     stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else,
     and feeds scan_lockup_0, u_core.u_clock_reset.u_ring_sync.sync_stage[1]
   fail undriven: rebuffer3124.A

Global placement had buffered the scan data tie net, which carries every SCD
pin until stitching, and stitching left those buffers with no driver. The
stitching now orders each synchronizer's stages one after another, never
cuts a chain inside one, and removes the tie net with every buffer on it.
The whole flow was then run again from the floorplan in its own folder:

============================== =============== ===============
Item                           Before          After
============================== =============== ===============
Buffers left on the tie net    1475            0
Synchronizers whose stages     1 of 36         0 of 36
feed more than the next stage
Chains                         8 of 1000/1001  8 of 1000/1001
Router markers, antenna nets   0, 0            0, 0
============================== =============== ===============

Flow extraction against sign-off, 2026-12-22
--------------------------------------------

The flow's final report read VIOLATED paths where sign-off read none: on
the release layout at 85 MHz, -2.247 ns of setup (sensor scan inputs and
request inputs) and -0.026 ns of hold, against +0.667 and +0.055 ns in
sign-off. Each port net between a bond pad and its pad cell carried 1.5 pF
on the pad cell's pin shapes in the flow's SPEF, where sign-off's
extraction gives the net no parasitics at all:

.. code-block:: text

   *D_NET *14901 1.61992           (flow, router's session)
   4 *51802:pad 1.51897
   *D_NET *14901 0.0234509         (flow, fresh session without Liberty)
   2 *51802:pad 0.0210421

Extracting the saved database in a fresh session did not change it (-2.764
ns). What did was the Liberty: the same database, extracted with the pad
Liberty loaded, gave 1.5 pF again, and without it 0.02 pF. The routed
stages are now extracted by flow/extract.tcl, which reads the database
with the LEFs alone, gives each cut layer its technology LEF resistance,
extracts at nominal RC and writes a copy for each corner with the
capacitance times 1.12 (slow) and 0.88 (fast), as sign-off takes the kit's
nominal rules. Liberty is read only after that, for the report. The report
leaves out the repair's extra 0.1 ns of hold margin into the SRAMs.

=========================== ================ ================ ================
Layout, grade               Flow before      Flow after       Sign-off
=========================== ================ ================ ================
Release layout, 85 MHz      -2.247 / -0.026  +0.607 / -0.043  +0.667 / +0.055
Layout t1, 100 MHz          (not run)        +0.252 / +0.036  +0.267 / +0.028
=========================== ================ ================ ================

Figures are worst setup and hold in ns over func, bist and shift at the
slow and fast corners. The release layout's "after" hold still counted the
0.1 ns SRAM margin, which explains the rest of its difference. On layout t1
the flow reads within 15 ps of sign-off in setup and 8 ps in hold.
