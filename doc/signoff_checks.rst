Taranaki-TBUF own sign-off checks
=================================

Taranaki-TBUF has eight scan chains stitched in layout, a memory BIST that
marches all 14 SRAM macros, and a power grid sized for 1.25 times the peak
current. The sign-off command judges the testbench (its BIST run included, on
the final netlist too), timing, layout and decks against the limits of the
specification. It does not shift the chains, show that a stuck bit in one
macro sets exactly its bit of BIST_FAIL, or hold the grid to the 1.25 margin.
The project checks these with its own scripts, described on this page. Each
script reads a layout or the reports of a sign-off run, prints its progress
and ends with a pass or a failure. A check that cannot run (a missing file or
report section, a line it cannot read, a crash or a time-out) fails.

=========================== ======================================= ==================================
Check                       Input                                   Limit
=========================== ======================================= ==================================
``scripts/scan_shift.sh``   layout database (placed or final)       every chain shifts every bit
``scripts/bist_netlist.sh`` layout database, else the synthesized   BIST_FAIL 0 and bist_pass 1; a
                            netlist                                 stuck bit sets exactly its macro
``scripts/em_check.py``     ``ir/NET.current.csv`` of a sign-off    70% of the DC limit of the
                            run and the layout it read              technology LEF at 1.25 times peak
``scripts/ir_check.py``     ``report.json`` and                     2% of the supply on each rail at
                            ``ir/NET.voltage.csv`` of that run      1.25 times peak
``scripts/grid_bist.sh``    layout database and the workload        the em and ir limits under the
                            activity of a sign-off run of it        workload and each macro's march
``check_floorplan.py``      placed or routed DEF                    floorplan, pad order, chains;
                                                                    signal wires on Metal1 to Metal5
``scripts/pad_table.py``    routed DEF and the flow's pad list      69 pads in the list's order
=========================== ======================================= ==================================

All of them write into ``build/checks/``.

Running the checks
------------------

``scripts/own_checks.sh`` runs every own check that applies to one layout
and ends with a line such as ``6 passed, 0 failed``. It exits with 1 when any
check failed.

.. code-block:: text

   scripts/own_checks.sh build/flow/6_final.odb
   scripts/own_checks.sh --cases --ir-run build/checks/ir_final build/flow/6_final.odb

``--grade 100`` runs the BIST on the netlist and the grid under each
macro's march at the 100 MHz grade's core clock (10.0 ns) instead of 11.75
ns; ``make signoff LEVEL=tbuf100`` passes it. The current density and IR
drop checks take their grade from the sign-off run that they read.

The floorplan check, the scan shift and the BIST run apply from the placed
design on. The current density and IR drop checks apply to a routed layout
and read a sign-off run of exactly that layout. You make that run with
``signoff run signoff/tbuf.toml --only power,ir --out DIR``, which takes
about 13 minutes. The script compares the checksum of the DEF that the run
read with the layout's DEF, and fails both checks when they differ or when
the run is missing. ``--cases`` adds the bad inputs below, each of which must
be refused. On the final layout, with its own sign-off run and the cases, the
script gave ``9 passed, 0 failed`` in about 15 minutes.

Scan shift
----------

The layout tool writes a Verilog netlist from the database. The chains are
then traced in that netlist from each ``sen_data[i]`` input pad, through its
test_mode gate (an AND gate whose other input traces back to the test_mode
pad), the scan data pin of each flop and any lockup latch, buffer or
inverter, to the test multiplexer in front of the ``pix_data[i]`` output
pad. The trace fails when a chain breaks, forks, loops, ends on another
output or misses a scan flop. Its result gives the exact length of each chain.

The testbench holds test_mode and scan_en high and runs clk at 50 ns. After a
short reset it shifts ``2 x longest + 64`` bits into every chain (runs of
0011 and 0101, then a 16-bit LFSR), and compares each output on every falling
edge with the bit put in exactly as many shifts before as the chain has
flops. A lockup latch adds no shift, because it is open while the clock of
the flop before it is low.

The testbench runs in two simulators. Verilator runs it first, from random
register contents, with cell models made by Yosys from the kit's typical
Liberty. read_liberty leaves out the clock gates, whose Liberty has only a
state table, so ``tests/scan/clock_gates.v`` models them. The second
simulator then runs it four-state from unknown registers, with the kit's own
cell models and no cell delays, so that an X left in a chain also fails. Both
use ``tests/scan/pads.v`` for the few pad cells, because the kit's pad model
declares its pad pin inout, which Verilator refuses on a top input. The SRAMs
use the kit's models with ``FUNCTIONAL`` defined. The build takes about 75 s
and each run a few seconds.

.. code-block:: text

   scripts/scan_shift.sh                        # final layout, else the placed one
   scripts/scan_shift.sh --db build/flow/3_place.odb
   scripts/scan_shift.sh --netlist NETLIST.v --chains CHAINS.txt

On the final layout of commit b02e077 (the own checks of
signoff-whole-100-4 and signoff-whole-85-3) all 8682 scan flops are in the
chains, and every chain shifts without an error in both simulators:

===== ===== ==============
Chain Flops Lockup latches
===== ===== ==============
0     1086  11
1     1086  0
2     1085  0
3     1085  0
4     1085  0
5     1085  0
6     1085  0
7     1085  0
===== ===== ==============

Each chain is checked on 1151 or 1152 output bits, with no error.

``tests/cases/scan/run.sh`` gives the check two bad inputs. With chain 3
expected one flop longer than it is, the run reported ``chain 3: 1002 flops,
1067 bits compared, 551 wrong`` and failed. In a copy of the netlist whose
middle scan data pin is tied low, the trace stopped with ``chain 0 after
u_core/u_pixel_fifo/memory[68] (187 flops) reaches nothing``, and the
simulation with the lengths of the good netlist failed with 544 wrong bits on
chain 0. Only the simulation's own ``SCAN FAIL`` counts as a refusal there,
so a testbench that does not build cannot pass the case.

Memory BIST on the netlist
--------------------------

The testbench drives the chip only at its pins, with clk at 11.75 ns,
sen_pclk at 12.5 ns and ring_clk at 100 ns. After every reset is released it
reads ID (0x5442) and STATUS through the register ring, writes 0x0003 to
CONTROL (capture and bist_start), and polls STATUS until bist_done is set. It
then reads BIST_FAIL. A run passes when STATUS showed bist_busy, BIST_FAIL
equals the expected mask, bist_pass is set exactly when that mask is 0, and
ready is high again. The ring frames follow the register ring of the
specification, and a frame counts only when its header comes back unchanged.

The script builds two testbenches from the same netlist. The clean one uses
the kit's SRAM models. In the other, one macro (by default macro 9, strip
buffer 1) gets a copy of its model, written under ``build/checks/bist/``,
whose read data bit 0 always reads 1. The two runs go side by side, and the
check passes only when the clean run gives BIST_FAIL 0x0000 and the faulty
one exactly the bit of its macro. ``--fault N`` chooses the macro by its
BIST_FAIL bit.

.. code-block:: text

   scripts/bist_netlist.sh                      # final layout, else placed, else synthesized
   scripts/bist_netlist.sh --netlist build/synth/tbuf_chip.v --fault 3

On the final layout BIST ends 2652 us after bist_start, or 225,702 clk
cycles, which matches the estimate of the specification (Memory BIST). The
clean run reads BIST_FAIL 0x0000 and STATUS 0x000d, and the faulty run reads
BIST_FAIL 0x0200 and STATUS 0x0005. Building both testbenches takes about
3.5 minutes and each run about 8 s.

``tests/cases/bist/run.sh`` gives the check a bad input. It hands the
script the netlist copy with macro 9 stuck, as if it were the chip, with the
faulty model added by ``--extra``. The clean run then reads BIST_FAIL 0x0200
against 0x0000, and the check fails.

Current density
---------------

Sign-off's ir check writes, for each supply net, every resistor of its grid
with the current it carries (``ir/NET.current.csv``, in amperes). The check
multiplies each current by 1.25 and compares it with 70% of the DC limit of
its layer in the technology LEF (DCCURRENTDENSITY AVERAGE, in mA per um of
width for a metal and in mA per cut for a via layer).

The width of a wire segment comes from the layout that the run read
(``layout/final.def`` in the run's folder). The check collects the special
wires and via shapes of the net, the supply pins of the macros and the pins
of the pad cells from their LEF, and takes at each end of the segment the
widest shape that holds it, then the narrower of the two ends. A segment that
lies in none of these is inside a standard cell pin or a bond pad, and is
judged at the minimum width of its layer, which can only overstate its
density. The solver splits a via array into several connections, so the check
adds up every connection that lies within 3 um of one placed via and
compares the sum with the limit of all its cuts.

The check fails on a missing file, a column or line it cannot read, a layer
that is not in the LEF, a layer without a limit, and a via it cannot place.
It prints the three worst items of each layer with their place, and the
margin of the worst one.

.. code-block:: text

   python3 scripts/em_check.py build/checks/ir_final/ir

On the final layout, with 82.8 mW at the workload's peak, the worst item of
each layer uses this share of its allowed current:

========== ======= ======== =========== ===================================== =====
Layer      Items   Worst mA Allowed mA  Worst place                           Used
========== ======= ======== =========== ===================================== =====
Metal1     725335  0.033    0.112       cell pin at (2498.6, 1345.7)          29.5%
Via1       15454   0.039    1.96        rail stack at (1061.84, 657.72)       2.0%
Metal2     30876   0.0047   0.406       rail stack at (2619.6, 1701.0)        1.1%
Via2       15454   0.039    1.96        rail stack at (1061.84, 657.72)       2.0%
Metal3     31776   0.32     25.2        VSS pad bus at (2140.5, 289)          1.3%
Via3       15454   0.039    1.96        rail stack at (1061.84, 657.72)       2.0%
Metal4     43858   0.31     3.93        bank supply stripe at (704.4, 2502.5) 8.0%
Via4       24078   0.21     6.72        bank stack at (3439.29, 2507.84)      3.1%
Metal5     45980   0.29     5.6         strip buffer strap at (1865.5, 572.7) 5.1%
TopVia1    19862   0.21     11.76       bank stack at (3439.29, 2507.84)      1.8%
TopMetal1  21914   2.40     63          mesh strap at (2219.84, 391.6)        3.8%
TopVia2    3060    2.42     105         ring joint at (388.84, 2620.68)       2.3%
TopMetal2  24464   5.98     112         core ring at (2117.9, 389.7)          5.3%
========== ======= ======== =========== ===================================== =====

The Metal1 figure is that of a cell pin taken at the minimum width of 0.16 um.
Every other layer keeps more than 90% of its allowed current.

``tests/cases/em/`` holds a small grid of one Metal5 strap, one TopMetal1
strap and one via between them. ``tests/cases/em/run.sh`` checks that the
grid passes with 30 mA in the TopMetal1 strap (59.5% of its allowed 63 mA),
that it fails with 60 mA (75 mA at 1.25 times, 119%), and that a line with a
missing column fails as unparsed.

IR drop
-------

Sign-off judges the static drop at the measured peak against 1.6% of the
supply, which is the same bar as 2% at 1.25 times the peak. The IR check
states the figure at 1.25 times for VDD and VSS separately. It reads the drop
of each rail from the items ``drop/VDD`` and ``drop/VSS`` of the ir check in
``report.json``, derives the supply from the figures ir_drop_mv and
ir_drop_pct, and checks that the worst rail equals ir_drop_pct. It then finds
the worst drop of each rail again in ``ir/NET.voltage.csv`` and fails when
the two differ by more than 2%. The drop of each rail times 1.25 must be at
most 2% of the supply (24 mV at 1.2 V).

.. code-block:: text

   python3 scripts/ir_check.py build/checks/ir_final/report.json

===== ======= ============== ============== ========== ===========================
Rail  Drop mV At 1.25 x, mV  At 1.25 x, %   Margin mV  Worst pin
===== ======= ============== ============== ========== ===========================
VDD   2.89    3.61           0.30           20.4       ``_21474_`` (1915.3, 1492.8)
VSS   3.32    4.15           0.35           19.9       ``_23969_`` (1489.3, 1398.9)
===== ======= ============== ============== ========== ===========================

``tests/cases/ir/`` holds two small reports with their voltage files, in the
form that sign-off writes. ``tests/cases/ir/run.sh`` checks that 10.8 mV on
VDD passes (13.5 mV at 1.25 times) and that 20.4 mV fails (25.5 mV, 2.125%).

What is not checked
-------------------

The scan check shifts only. Capture, and faults in the logic, are left to a
test pattern generator, which the project does not have. The simulations
carry no cell delays, so they show the connections of the chains and of BIST
and no timing, which the sign-off command judges in its shift and bist modes.
The current density check reads the widths of standard cell pins and bond
pads as the minimum width of their layer. BIST runs in Verilator alone. Apart
from the final layout it was run on the synthesized netlist (BIST_FAIL 0x0000
clean, 0x0008 with macro 3 stuck), and not on the placed one.
