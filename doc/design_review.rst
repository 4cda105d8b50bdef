Design review
=============

The plan was reviewed before design work began, by reading the requirements
and the plan and working concrete cases through them. A second reading of the
plan gave five more cases (R1 to R5). Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, L2
     - A request that named only the slot passed every check while slot 4
       still held strip 68 and strip 100 was in the strip buffer, so pixels of
       the wrong strip left with pix_error low. A slot also counted as written
       only while its directory was written.
     - high
     - req_strip is 8 bits. The slot is bits 4:0 and the tag bits 7:5, and
       both the slot table and the entry hold the tag. A slot is unavailable
       from the first pixel of its new strip until its last entry is written.
     - Murphi models (messages and pipeline), bench ``strips``
   * - O2
     - Pixel 0's absolute value set the plane count, so a flat tile of value
       200 took 8 words and smooth frames kept about 18 strips.
     - medium
     - Pixel 0 is kept in the directory entry and k is taken over pixels 1 to
       63. A flat tile takes no words.
     - reference model selftest, codec unit tests, bench ``tiles``
   * - L1
     - At 640 pixels a line, compressing 128 tiles overflowed the FIFO, and
       compressing 80 left stale entries that could pass after the lap bits
       wrapped.
     - high
     - The slot table keeps each strip's tile count. Only those tiles are
       compressed, and a request at or beyond the count is rejected.
     - bench ``narrow``, workload overflow figure
   * - L3
     - A reset of one domain alone cleared one FIFO pointer, so the other side
       read codes never written or saw 25 entries in a 16-entry FIFO.
     - medium
     - Either reset clears both halves, each released by its own
       synchronizer. Frame and line markers travel with the pixels, and the
       strip writer drops pixels until the next frame start.
     - bench ``reset_core``, ``reset_sensor``, ``reset_ring``,
       ``reset_traffic``
   * - L4
     - BIST during the workload cut a fetch short and left every directory
       word at 0, which read as a flat tile at address 0 for 32 strips.
     - medium
     - BIST drains the core first, holds the enables low around the A_BIST_EN
       change, and on exit marks every slot unavailable and restarts the ring.
     - bench ``bist``
   * - L5
     - An asynchronous rst_n could cut a req_clk pulse short.
     - low
     - The divider is cleared synchronously by a synchronized reset.
     - bench req_clk pulse checker in every run
   * - B1
     - Counted edge by edge, the read pipeline took 21 cycles against a limit
       of 20.
     - high
     - No register in the crossbar, the check loads the bank port's input
       register, read data goes straight into the fetch slot and pixel 0 comes
       from the entry.
     - bench ``latency`` (read_latency_cycles)
   * - B2
     - The forwarded clock outputs missed hold by about 0.5 ns because the
       output pad rises slower than it falls.
     - medium
     - The forwarding gate sits beside the pixel pads, and each pix_* and
       req_ready path carries at least 0.65 ns at the fast corner.
     - sign-off output_hold items in every mode at both corners
   * - B3
     - A stacked via on every bank supply stripe blocked about 60% of the
       Metal5 rows over each bank.
     - medium
     - Stacks go on the same third of each net's stripes at every strap.
     - floorplan check (12.7% of the Metal5 rows over a bank blocked),
       routing and IR runs
   * - B4
     - Macro hold was budgeted at the wrong corner.
     - low
     - Hold padding into the macros is budgeted at 1.1 ns at the slow corner
       and checked at both corners.
     - sign-off hold items at both corners
   * - R1
     - With slots taken from the frame's strip number, frames of 40 strips
       made strip 32 unavailable while the ring still held it. After a change
       to 16-strip frames, slots 16 to 31 kept old strips whose lap bits
       matched again after four laps, so a late request returned newer words.
     - high
     - The strip number is an 8-bit counter that runs across frames, and
       slot and tag come from it. STRIPS gives each frame's first strip.
     - bench ``strips`` (40-strip frames), Murphi pipeline model
   * - R2
     - A parallel march of all 14 macros drew about 26 times the SRAM current
       of the workload, outside what IR and current density were checked for.
     - medium
     - The march takes one macro at a time, with A_BIST_MEN low on the others.
     - bench ``bist`` (one macro at a time, through the ring); drop and
       current density under each macro's march (``make grid-bist``, see
       :doc:`power`)
   * - R3
     - sen_rst_n asynchronously cleared clk flops that feed a running strip
       writer, so one flop could see a buffer handover and another not.
     - medium
     - sen_rst_n is synchronized into clk on both edges and clears the FIFO
       read half and the strip writer synchronously. The write pointer takes
       three stages and the reset two, so the clear lands first. Minimum pulse
       width is four periods.
     - bench ``reset_sensor``, ``reset_traffic``, pixel FIFO unit test
   * - R4
     - A frame of 494 lines left its last 6 lines in the strip buffer with no
       end of frame to close the strip.
     - medium
     - The sensor port writes line-end and frame-end markers into the FIFO.
       A frame end closes a partial strip, and its missing rows read as zero.
     - bench ``tiles`` (frames of 20 lines), ``reset_sensor`` (a frame
       start with no frame end), strip writer unit test
   * - R5
     - Capture paths between the sen_pclk and ring_clk flops and the clk flops
       that they meet in test mode were never timed for hold.
     - medium
     - The shift mode leaves scan_en unconstrained, so shift and capture
       paths on the merged clock are both timed at both corners.
     - sign-off hold items of the shift mode, met at all three corners

Speed grade of 100 MHz
----------------------

The 100 MHz grade was reviewed the same way before its design work, from
the requirements and the plan's budget of each path class against the
release layout. The rows below give its four findings (S1 to S4), the
faults that the work on it found later (S5, S6), and the one fault that a
review of the changed plan and scripts found (S7). Figures name the layout
and run that gave them (runs/speed_grade.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A two-cycle bank read breaks BIST at the core clock, because the march
       reads a bank on every cycle through the same register. Timed in one
       cycle, the read access with its derate left -0.15 ns before any wire
       or skew (-0.38 ns on the release layout).
     - high
     - No two-cycle read. Each bank's read registers are clocked one delay
       cell after their macro (+0.73 to +0.79 ns at the slow corner, +0.31
       to +0.34 ns at the fast corner, at the clock tree stage), and their
       loads give up that time.
     - sign-off setup and hold at 100 MHz in func and bist (layout t1: bank
       reads +0.267 ns); the clock report of each late group; BIST on the
       final netlist at 10 ns (own checks)
   * - S2
     - No clk edge captures the request inputs at 100 MHz. The edge at 20 ns
       missed setup by 1.62 ns on the release layout, and the falling edge
       at 25 ns misses hold by about 2 ns at the fast corner.
     - medium
     - The request port's 17 capture registers, req_ready among them, are
       clocked by four delay cells after their leaves (+2.40 ns slow, +1.05
       ns fast), inside the window that the clocking guide derives for both
       grades. They are a listed timing offset at both levels, and hold and
       removal into them are repaired at both corners. The multicycle keeps
       the request port's assertion.
     - sign-off setup, hold and output items of the request port at both
       grades (layout t1: +0.979 ns setup and +1.123 ns hold on the inputs,
       req_ready +0.645 ns hold); bench at 11.75 and 10 ns
   * - S3
     - sen_data drives the scan data pin of each chain's first flop in func
       and bist too, and scan_en held low does not remove that timing path:
       -1.08 ns under the 10 ns crossing bound on the release layout.
     - medium
     - Each scan input passes an AND gate with test_mode beside its pad, so
       test_mode held low in func and bist removes the path. The floorplan
       check requires the gate on every chain.
     - sign-off slack at 100 MHz (no scan input path in func or bist on
       layout t1); scan shift of all 8 chains on the final netlist; the
       floorplan check, which refuses the release layout's ungated chains
   * - S4
     - With the crossing bound left at 11.75 ns and the read pointer moving
       every 10 ns, one bit of a Gray change could reach its synchronizer
       after a bit of the next change.
     - low
     - The constraints set the bound to one core clock period of the grade.
     - sign-off sdc item at 100 MHz (max_delays_ns 10)
   * - S5
     - The flow's own extraction put 1.5 pF on each pad's pin shapes, which
       showed -2.2 ns on the sensor scan inputs and -1.3 ns on the request
       inputs where sign-off read +0.67 and +1.88 ns, so closure at 100 MHz
       would have been steered by false paths.
     - medium
     - The routed database is extracted in a session of its own before any
       Liberty is read, with the technology LEF's via resistances and the
       slow and fast RC corners.
     - layout t1: the flow read +0.252 ns setup and +0.036 ns hold at
       100 MHz, sign-off +0.267 and +0.028 ns
   * - S6
     - At 100 MHz the repair at global routing took the delay cells in front
       of the pixel pads for plain buffers to win setup, and the hold of
       pix_data against pix_clk fell to 0.53 ns at the fast corner, below the
       0.60 ns that B2 asks for.
     - medium
     - The forwarded outputs' delay cells are kept from repair.
     - sign-off output_hold items; the clock report's forwarded outputs at
       the fast corner
   * - S7
     - The scan shift check traced each chain from its sensor data pad
       through buffers and inverters only, so with the test_mode gate in
       place every chain "reached nothing", and the scan simulation on the
       final netlist, which S3 names as its cover, could not run.
     - medium
     - The trace passes an AND gate from its first input to its output when
       its other input traces back to the test_mode pad through buffers and
       pairs of inverters; the floorplan check does the same, for any drive
       strength of the gate and behind hold buffers.
     - scan shift on the netlist of t2: 8 chains, 0 wrong bits in both
       simulators (run scan-t2); the floorplan check on t2's routed DEF
