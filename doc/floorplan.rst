Taranaki-TBUF floorplan
=======================

Taranaki-TBUF is a square die with a ring of 69 pads around a core that holds
14 SRAM macros and the logic. The eight ring banks stand in two columns along
the west and east edges of the core, turned so that their pins face a central
spine. The spine holds all logic, the two strip buffers in its south-west and
the four directory macros in its middle. The figures below are those of the
current layout.

.. image:: layout.png
   :width: 480

Die and core
------------

The die is set by one value, ``die_size`` in the flow's settings. You fix it
at RTL freeze from the measured cell area. The core is sized for 52% of its
area in macros and cells after scan, clock tree and repair:

=============================== ============== ====================================
Quantity                        Value          Source
=============================== ============== ====================================
Ring banks, 8 x 784.48 x 626.7  3.933 mm2      macro LEF
Strip buffers, 2 x 784.48 x     0.528 mm2      macro LEF
336.46
Directory, 4 x 416.64 x 336.46  0.561 mm2      macro LEF
Macros                          5.022 mm2
Cells, first estimate           0.80 mm2       31,000 cells, the plan before synthesis
Core at 52%                     11.20 mm2      (5.02 + 0.80) / 0.52
Core side                       3349.92 um     square root, on a 3.36 um grid
Core offset                     399.84 um      seal ring, bond pad, pad, ring space
Die side                        4150 um        core + 2 x offset, rounded up
=============================== ============== ====================================

The core edge lies on a multiple of 3.36 um, the common multiple of the site
width (0.48 um) and the horizontal track pitch (0.42 um), so rows and tracks
start in step. The placed chip measured 0.677 mm2 of cells (22,600 cells of
synthesis plus scan, repair and tie buffers), which gave 50.8% at the freeze.
The row-per-cycle compressor and the ring writer's word queue bring the
routed layout of commit b02e077 to 0.889 mm2 of cells and 52.7%
(signoff-whole-100-4). The floorplan check accepts 52% plus or minus 4
points. At RTL freeze, take the cell area of the placed design, divide
macros plus cells by 0.52, and set the die to the square root plus twice the
core offset.

From the die edge inwards, each side has these margins:

==================== ======== ================================================
Band                 Width    Purpose
==================== ======== ================================================
Seal ring            70 um    left free for the kit's seal ring and fill
Bond pads            70 um    bondpad_70x70, 5 um in from the pad's left edge
Pads                 180 um   sg13g2 I/O cells, corners 180 x 180 um
Ring space           79.84 um core ring and the pads' straps into it
==================== ======== ================================================

Pad ring
--------

The pad order is kept in one list per side in the flow (``flow/pads.tcl``).
The floorplan script and the floorplan check both read it, and it must never
change between builds, because the package is bonded to it. Each side spreads
its pads at an even pitch over the 3510 um between its corners:

====== ===== ========= =====================================================
Side   Pads  Pitch     Order (south and north west to east, others south
                       to north)
====== ===== ========= =====================================================
South  33    106 um    IOVDD, IOVSS, sensor inputs, IOVSS, IOVDD, VDD, VSS,
                       IOVDD, IOVSS, pixel outputs, IOVSS, IOVDD
West   22    159 um    IOVSS, IOVDD, req_clk, req_ready, req_valid,
                       req_strip, VDD, VSS, req_tile
North  10    351 um    test_mode, scan_en, ring_rst_n, ring_clk, ring_sdi,
                       ring_sdo, VDD, clk, VSS, rst_n
East   4     877 um    VDD, VSS, VDD, VSS
====== ===== ========= =====================================================

Every pitch leaves a gap of at least 26 um between pads, which takes I/O
fillers, so no two supply pads abut. Some of the kit's supply pads break its
rules where they touch another pad.

Macros
------

The macro script finds each macro by its master and by the pattern of its
instance name (``g_bank[i]``, ``g_strip[b]``, ``u_directory/g_macro[d]``), so
no instance list is kept. Each macro is put on the site grid and fixed.

=============== ============ ======= =====================================
Macros          Orientation  Pins    Place
=============== ============ ======= =====================================
Banks 0 to 3    R90          east    west column, flush with the core edge
Banks 4 to 7    R270         west    east column, flush with the core edge
Strip buffers   MX           north   south-west of the spine, side by side
Directory 0, 1  R0           south   middle of the spine, south pair
Directory 2, 3  MX           north   middle of the spine, north pair
=============== ============ ======= =====================================

Turned, a bank is 626.7 um wide and 784.48 um tall. A column of four banks
with 20 um gaps is 3198 um tall and starts 102 um above the core's south edge,
which leaves a channel of at least 100 um for the south pads' wires under the
columns. No wire crosses a bank from north to south. The spine between the
columns is 2096 um wide. The strip buffers stand 60 um east of the west column
and face north toward the tile former. The directory macros form a 2 x 2 block
at the core's centre with 20 um gaps, and each pair faces the logic beside it.

Rows are cut under each macro and 20 um around it, which is the keep-out for
cells. Rows stay beside the macros, in the south channel and north of the
columns.

Routing layers
--------------

Signals route on Metal1 to Metal5 (the router uses Metal2 to Metal5, and the
cells' pins are on Metal1). TopMetal1 and TopMetal2 carry only the power grid
and the pad connections. The tracks of Metal1 to Metal5 are on the cells' grid,
0.48 um in x and 0.42 um in y from the die origin.

Power grid
----------

The grid is sized for a first estimate of 150 mW of core power at 1.2 V
(125 mA), with a margin of 1.25 for the peak (156 mA). The target is a static
drop of 2% (24 mV) on each net at that current, and a current density below
70% of the technology LEF's DC limits.

=================== ============ ======= ========= ===========================
Part                Layer        Width   Pitch     Current it carries
=================== ============ ======= ========= ===========================
Core ring           TopMetal1,   10 um   4 um gap  31 mA from each pad, of
                    TopMetal2                      105 mA allowed
Pad straps          TopMetal1,   8 to    one or    31 mA from each pad, of
                    TopMetal2    25 um   two a pad 90 mA or more allowed
Mesh, vertical      TopMetal1    6 um    100 um    a few mA, of 63 mA allowed
Mesh, horizontal    TopMetal2    6 um    100 um    a few mA, of 67 mA allowed
Cell rails          Metal1       0.44 um 3.78 um   under 0.03 mA, of 0.3 mA
Bank straps         TopMetal1    6 um    60 um     per bank
Strip and directory Metal5       4 um    40 um     per macro
straps
=================== ============ ======= ========= ===========================

The ten core pads (VDD and VSS on every side, two of each on the east) feed
the core ring through straps drawn from their own pins, and nowhere else.
The ring is not joined to the pad ring's supply bus, so fillers and signal
pads carry no core current. The VDD conductor is the outer one of the ring.
A VDD strap runs on TopMetal2 from the pad's TopMetal2 pin straight onto it.
A VSS strap starts on the pad's TopMetal1 pin and crosses the VDD conductor
on the other top layer: on TopMetal1 under the south and north sides of the
ring, whose long conductors are on TopMetal2, and on TopMetal2 over the west
and east sides, whose conductors are on TopMetal1. TopVia2 arrays join a strap
to the pin or the ring wherever the layers differ.

Each strap is at most 25 um wide and keeps 7.5 um inside the pad's edges,
because the kit wants slits in any plate over 35 um square. A pad gets two
straps 6 um apart where the mesh leaves room, and one where a mesh strap of
the other net passes within 5 um (u_pad_vss_e1). check_power_grid must find
every shape of both nets connected once the straps are drawn.

The mesh runs over the whole core, with the
VDD and VSS straps of each layer alternating. Seen from its middle, the mesh
acts as a sheet of about 0.35 ohm per square on TopMetal1 and 0.24 on
TopMetal2. A square sheet fed at its edge drops 0.074 times the current times
that resistance at its centre, which is 3.3 mV at 156 mA. With the current fed at the supply pads alone, most of the budget goes to
the spread of each pad's current into the mesh, about 15 mV with five pads a
net. That estimate leaves some 5 mV for the rails and via stacks.
Sign-off measures the drop with the pads as the only sources. If the measured
peak power exceeds 150 mW, widen the mesh straps in proportion.
The measured drop, pad currents and current densities of the routed layout,
under the workload and under BIST, are in :doc:`power`.

Via stacks over the banks
~~~~~~~~~~~~~~~~~~~~~~~~~

A bank's supply pins (VDD!, VDDARRAY! and VSS!) are 136 Metal4 stripes,
2.81 um wide at a pitch of 5.62 um, which run east to west once the bank is
turned. VDD! covers only the 38.8 um band along the pin edge, and VDDARRAY!
the rest of the same stripes. TopMetal1 straps cross the bank at a pitch of
60 um, alternating VDD and VSS, and one VDD strap lies over the VDD! band.
They reach the stripes through stacked vias (Via4 and TopVia1) with Metal5
landing pads.

Only one stripe in three of each net gets a stack (stripes 0, 3, 6 and so on,
counted from the bank's origin), and the same stripes under every strap. Each
stack has two rows of cuts, so its landing pad is 1.46 um tall. With the
spacing of a wide Metal5 shape, a pad blocks five Metal5 tracks, and a bank
loses 234 to 237 of its 1868 Metal5 rows (12.7%). The floorplan check allows
20%. The other rows stay free for signals that cross the bank east to west.
Each stack carries up to 9.6 mA (24 Via4 cuts), far above what a bank draws.

The strip buffers and directory macros keep their supply stripes upright, so
Metal5 straps cross them and join the TopMetal1 mesh above.

Scan
----

After the floorplan, every flop is swapped for its scan twin
(sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1, and so on), with SCE on the
scan_en pad's net and SCD tied low. After the first global placement the
flops are stitched into eight chains, from sen_data[i] to the test input of
the pix_data[i] output mux. The flops are grouped by clock branch (the core
clock, and the sensor and ring clocks behind their test muxes), ordered in a
snake over 40 um bands of rows, and cut into chains that differ by one flop
at most. A lockup latch (sg13g2_dllrq_1) sits where a chain moves to another
branch. No chain ends on the first stage of a synchronizer.

============================ ========================================
Figure                       Value
============================ ========================================
Scan flops                   7464
Chains                       8 of 933 flops
Lockup latches               2
============================ ========================================

Running the flow
----------------

Each stage writes its database and a DEF into ``build/flow/``:

============ =========================== ===================================
Target       Database                    Step
============ =========================== ===================================
floorplan    2_1_floorplan.odb           die, pads, macros, rows
scan         2_2_scan.odb                scan flop swap
pdn          2_3_pdn.odb                 power grid and pad straps
place        3_place.odb, 3_place.def    placement, scan stitching, repair
timing       timing_3_place.txt          slack in every mode, slow corner
cts          4_cts.odb                   clock trees, repair at both corners
clocks       clocks_4_cts.txt            skew, latency, forwarded outputs
route        6_final.odb, 6_final.def    routing, antennas, fill cells
finish       tbuf_chip.gds               GDS merge, seal ring, metal fill
eco          7_eco.odb, 7_eco.def        repair on the routed design
signoff-run  build/signoff-run/          the whole sign-off
============ =========================== ===================================

A stage reruns when the content of its inputs changes, not their dates.
Routing runs on 8 threads and every other stage on 4.

``make finish`` streams ``6_final.def`` into GDS from its own folder, so that
the DEF's vias keep their geometry, and replaces each cell's abstract with
its layout from the kit (cells, pads, bond pad and the three SRAMs). It then
adds the kit's seal ring and a tile fill of every metal, Activ and GatPoly
inside the seal ring. Only Metal5 is filled over the SRAMs. Activ and GatPoly
tiles go only where no cell stands, around the core, in the macro halos and
in the channels. Metal2 tiles take their origin from each free area and end
with 1 um tiles, so that they fit between the via landings of dense logic,
and the other layers keep one grid tied to the cell rows.

``make eco`` repairs the routed design once the first full sign-off has
run. It reads that run's parasitics from
``build/signoff-run/parasitics/`` (``SIGNOFF_PARASITICS`` names another
folder) and falls back to the flow's own extraction without them. New and
resized cells are legalized with every other cell held in place, the wires
of their nets are removed and routed again, and fill and antenna repair
follow. ``make signoff-run`` runs the whole sign-off into
``build/signoff-run/`` (``SIGNOFF_ONLY`` narrows it to some checks).
``make check-floorplan`` holds the placed design to this floorplan, and
``make check-floorplan-bad`` shows that the check refuses a bad case.
On a routed layout (``--routed``, which ``scripts/own_checks.sh`` gives for
the final database) the check also reads every wire and via of the signal
and clock nets and fails on any above Metal5. The pad pins on TopMetal2 are
the pads' own and are not counted. ``tests/cases/routed_layer/run.sh`` moves
one Metal3 wire of the routed DEF to TopMetal1 and expects exactly that
failure.
``make picture`` draws the routed chip into this folder. The clock trees are
described in the clocking guide.
