Speed grade of 100 MHz
======================

Release 1.1 adds a 100 MHz grade of the same chip. This record follows the
path classes of the speed grade budget from the release layout to the
layout that closes at 100 MHz, with the sign-off timing of each layout at
both grades.

Starting figures
----------------

Run t100-before: the release layout (commit 2339cad, rebuilt at commit
7c60a50 with the same DEF checksum, 50e5b826...) timed by
``signoff run signoff/tbuf100.toml --only timing``. The command's verdict:

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 194 s
         fail setup/func/slow_1p08V_125C: -1.6242 ns (at least 0), req_valid to
         u_core/u_request_port/request_tile[1]$_DFFE_PP_/D; 539 of 18024 endpoints miss,
         by 168.8 ns in all
   figures: period_ns=10 setup_slack_ns=-1.6242 hold_slack_ns=0.055026 ...

The same layout at 85 MHz (t85-release) passed every timing check with
+0.667 ns of setup and +0.055 ns of hold, the figures of the release run.

The worst slack of each class comes from flow/report_classes.tcl on the
sign-off parasitics of t100-before, one corner a session (setup in func at
the slow corner, hold in func at the fast corner). bist gives the same
figures. The 539 failing endpoints are all in the first four rows.

================================== ========== ========= ===================
Class                              Setup      Failing   Hold (fast)
================================== ========== ========= ===================
Request inputs, multicycle 2       -1.623 ns  17        over +3 ns
Scan inputs under the crossing     -1.083 ns  7         not a hold path
bound (sen_data to SCD)
Bank reads, A_DOUT to read_word    -0.381 ns  512       over +3 ns
Rebuild loop (beat_pixel)          -0.299 ns  3         +0.142 ns
Pixel outputs                      +0.256 ns  0         +0.775 ns
req_ready                          +4.455 ns  0         +0.745 ns
Next worst, decompressor           +0.419 ns  0
(ahead_north)
Next worst, read check             +1.177 ns  0
================================== ========== ========= ===================

Every failing class is one that the speed grade budget names, at about the
figure it gives. The 100 MHz bench on the RTL passed (run t100-bench: 16 of
16 items, latency 15 cycles, readout 100%, no sensor overflow).

First layout at 100 MHz (t1)
----------------------------

Layout t1 is the whole flow of commit 15f86fa from an empty build:
synthesis against the 100 MHz constraints, the scan input gates, the late
clock groups, and the extraction without Liberty. Synthesis gave the same
22,236 logic cells as at 85 MHz. The route had no marker and no antenna
fault in the flow's own check, and the flow's extraction read +0.252 ns of
setup and +0.036 ns of hold over every mode and corner at 100 MHz.

Sign-off timing (``--only timing``, configuration of commit e2d7a6b), runs
so100-t1 and so85-t1:

.. code-block:: text

   tbuf100  PASS  slack        63 of 63 items passed
            figures: period_ns=10 setup_slack_ns=0.26746 hold_slack_ns=0.02805
   tbuf     PASS  slack        63 of 63 items passed
            figures: period_ns=11.75 setup_slack_ns=2.0175 hold_slack_ns=0.02805

================================== ============ ============ ============
Class, 100 MHz                     Before       t1 setup     t1 hold
                                   (release)    (slow)       (fast)
================================== ============ ============ ============
Bank reads                         -0.381 ns    +0.267 ns    over +2.4 ns
Rebuild loop                       -0.299 ns    +0.591 ns    +0.186 ns
Request inputs                     -1.623 ns    +0.979 ns    +1.123 ns
Scan inputs, crossing bound        -1.083 ns    no path      no path
Pixel outputs                      +0.256 ns    +1.029 ns    +0.527 ns
req_ready                          +4.455 ns    +4.695 ns    +0.645 ns
================================== ============ ============ ============

The rebuild loop met at 100 MHz once synthesis and repair aimed at 10 ns:
+0.591 ns at the slow corner, where the release netlist, built for 11.75
ns, had -0.299 ns. The timing report asks for no change of the loop, so
the RTL is left as released, and no part of the loop was moved a cycle
ahead.

A version of the decompressor that does move the difference test a cycle
ahead was written beside this run, and not landed. It registers, for each
of the six thresholds, the two cases in which the test does not depend on
the west pixel and a bound on the west pixel for the two cases in which it
does, so that the loop holds only compares of W and a one-hot select. In
synthesis at 10 ns its loop had +1.02 ns where the released module had
-2.41 ns, for 1,181 more cells (3.1% more cell area). A randomized
comparison with the released module found no difference in 5 million
cycles, and the codec unit tests and the bench at both grades passed on it.
Since the routed loop meets by 0.59 ns without it, that change stays out.

Everything but the decks and the mutants, run so100-t1-nodecks, passed
but the antenna check: 23 checks passed, among them bench (16 of 16 at
10 ns), gatesim (22 of 22), equiv, rtl, structure, crossings, routing,
power (95.8 mW in the workload window at 100 MHz) and ir (3.82 mV, 0.32%).
The antenna check failed on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net13841 on Metal2 at
         u_core/g_bank[7].u_bank_port/u_sram/u_macro/A_ADDR[3] (ratio 202.23, at most 200.00)

The layout tool's own checker gave this pin 44.7 on Metal3 and nothing on
Metal2, so neither the router's cure nor the flow's check saw it. The flow
now checks the routed DEF with the open checker that sign-off uses and puts
a diode beside each pin that it lists (commit c02ae08).

The reviewing of the speed grade's changes found the pixel outputs short
of the design review's margin: +0.527 ns of hold at the fast corner, which
is 0.577 ns of data against pix_clk, below the 0.65 ns of B2. The repair at
global routing had taken the 27 delay cells in front of the pixel pads for
plain buffers to win setup at 100 MHz. The forwarding step now keeps them
from repair (commit adc48e9).

Second layout (t2)
------------------

Layout t2 reran the flow of commit adc48e9 from the placement of t1. The
forwarding step kept its 27 delay cells through routing. Runs so100-t2 and
so85-t2 (``--only timing``):

.. code-block:: text

   tbuf100  PASS  slack        63 of 63 items passed
            figures: period_ns=10 setup_slack_ns=0.25457 hold_slack_ns=0.028787
   tbuf     PASS  slack        63 of 63 items passed
            figures: period_ns=11.75 setup_slack_ns=2.0046 hold_slack_ns=0.028787

The antenna fault of t1 came back on the same net (ratio 201.75), since the
placement was the same. The new antenna step cleared it with one diode on a
copy of t2's routed database, and the open checker then found no fault.
The scan shift simulation passed on t2's netlist, 8 chains of 1000 and 1001
flops with 0 wrong bits in both simulators, once the chain trace followed
the scan input gates.

Third layout (t3) and the whole run
-----------------------------------

Layout t3 is t2's clock tree routed again by the flow of commit c02ae08,
whose antenna step found the same fault (net13841, one pin) with the open
checker, put one sg13g2_antennanp beside bank 7's A_ADDR[3] and rerouted
the net; the open checker then found no fault. Timing did not move: run
so100-t3 gave +0.255 ns of setup and +0.029 ns of hold at 100 MHz, as t2.
The whole run of ``make signoff LEVEL=tbuf100`` from a fresh clone of
commit efe51e1 built the same routed database (DEF checksum 457c6cf6...),
because the flow runs on a fixed number of threads.

The 85 MHz grade on t3, run so85-t3-nodecks (every check but the decks,
coverage, mutants and the record), passed 24 checks, among them the bench at
11.75 ns (16 of 16, latency 15 cycles), gatesim (22 of 22), equiv, rtl,
crossings, antenna, routing, power (83.0 mW against 82.7 mW on the release
layout) and ir (3.38 mV, 0.28%), with +2.005 ns of setup and +0.029 ns of
hold. No 85 MHz item failed on main's layout.

The whole run of ``make signoff LEVEL=tbuf SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 901a850 (signoff-whole-85-1, runs/signoff.rst) built
the same routed database again and ended in ``SIGNOFF PASS tbuf`` with 29
checks, the decks, coverage and mutants among them, with the same setup,
hold and power as so85-t3-nodecks; the project's own checks passed 7 of 7
at 85 MHz.

The release runs of commit 24778e6, each from a fresh clone with an empty
build folder, built the same routed database and GDS once more and ended in
``SIGNOFF PASS`` with the release bars at both levels, every recorded
figure equal to the record: signoff-release-100-1 (``SIGNOFF PASS
tbuf100``, 30 checks) and signoff-release-85-1 (``SIGNOFF PASS tbuf``, 30
checks), with the project's own checks 7 of 7 at each grade.
