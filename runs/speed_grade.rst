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
