Taranaki-TBUF verification
==========================

The top-level testbench ``tbuf_tb`` drives Taranaki-TBUF only at its pins and
checks every answer against a model of its own, written from
:doc:`specification` and :doc:`interface`. It never looks inside the chip, so
the same runs serve the RTL, the synthesized netlist and the routed netlist.
Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``.

Testbench
---------

The bench applies clk at the period given by ``+period_ns`` (11.75 ns by
default), sen_pclk at 12.5 ns and ring_clk at 100 ns, with unrelated phases.
The sign-off command runs it at each grade's period: 11.75 ns at the level
tbuf and 10.0 ns at tbuf100, whose design description
(designs/tbuf100.json) ``make designs`` generates from design.json. CI runs
the bench at both periods, and coverage and mutants at 11.75 ns, since the
RTL and the bench are the same at both.
sen_pclk can be stopped low, as a sensor may stop its clock. test_mode and
scan_en stay low except in the two test mode checks of reset_traffic. One
process serves each interface:

* The sensor process sends frames from a queue, with 8 pclk of blanking
  between lines unless a run sets another. It records every pixel of every
  frame that the chip takes, and holds a new strip back until the strip
  buffer it needs is surely free. The rate run turns this hold off.
* The request process drives req_valid, req_strip and req_tile 5.9 ns after
  each rising req_clk edge, and takes req_ready as it was before the edge.
  Requests are accepted only where both were high.
* The answer checker samples the pixel port on the falling clk edge and
  matches each beat against the oldest accepted request.
* The ring process sends one 24-bit frame at a time and collects the frame
  that comes back on ring_sdo.

The model numbers strips across frames from 0 after rst_n or BIST, computes
the plane count ``k`` of every tile from the compression format on its own,
and from the word counts derives the ring pointer of every tile. With these it
gives the outcome of each request at the moment it is accepted: pixels,
rejection, or either of the two where the outcome depends on internal timing.
Pixels are checked whenever they are returned. On 4000 tiles of every plane
count, the model's plane counts agree with the reference model.

The timing of the chip enters the model only as bounds:

================================ ==============================================
Event                            Bound in the model
================================ ==============================================
Strip complete, at the earliest  8 cycles a tile after the strip is closed
Strip buffer free, at the latest 16 cycles a tile plus 40 cycles, from 60
                                 cycles after the strip is closed or from the
                                 latest release of the buffer before, if later
Strip complete, at the latest    100 cycles after its buffer is free
Slot taken by a new strip        1 us after the strip's first pixel is sent
Ring write pointer               between the words of the strips surely
                                 complete and those of the tiles that the tile
                                 former can have read
================================ ==============================================

A request for a tile whose start lies more than 16352 words behind the lower
bound of the pointer must be rejected, and one that lies within 16352 words of
the upper bound must not be rejected for eviction. The tile former reads one
tile row per cycle, so no strip completes sooner than 8 cycles a tile. Raw
tiles also leave the compressor 8 cycles apart while the banks take their
words, and the other 8 cycles a tile of the bound cover the reader, which
wins every bank and directory conflict with the ring writer. A chip slower
than that fails the outcome check of the tiles that the model then calls
readable.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Fails when
   * - Answer format
     - An accepted request gets other than 64 pixel beats or one error beat,
       or answers leave out of order
   * - Pixels
     - A returned pixel differs from the pixel sent, or is unknown
   * - Outcome
     - A request that the model calls readable is rejected, or pixels come
       for one that it calls unreadable
   * - pix_valid and pix_error
     - Both are high in one beat
   * - Answer progress
     - 1500 cycles pass without a beat while a request is open
   * - req_clk pulses
     - A high or low phase is shorter than one clk period, also through rst_n
   * - Known outputs
     - req_clk, req_ready, pix_valid, pix_error or ring_sdo is unknown once
       reset has acted
   * - Core reset
     - req_ready, req_clk or a beat is high from 4 cycles after rst_n falls,
       or req_ready is not high 12 cycles after rst_n rises
   * - Ring reset
     - ring_sdo is not low during ring_rst_n
   * - Watchdog
     - A run takes more than 1.5 ms of simulated time (2.6 ms for evict, 3.5
       ms for reset_traffic, 7.5 ms for rate, and 7.5 ms for bist, which may
       have to wait for a second BIST)

Runs
----

Every run starts with all three resets asserted for 1.5 us. The findings are
those of the design review (Findings).

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - What it checks
     - Findings
   * - workload
     - Two frames of three strips of 1024-pixel noise at 80 Mpixel/s with
       minimal blanking, read out at the same time with a request always
       waiting. Prints ``readout_rate_pct`` (pixel beats per clk cycle from
       the first to the last beat of the window), ``power_start_ns``,
       ``power_end_ns`` and ``sensor_overflows`` from OVERFLOW. Any overflow
       fails the run.
     - L1
   * - latency
     - 24 requests one at a time, over tiles of every plane count, while the
       writer is busy. Prints ``read_latency_cycles``, the worst count of clk
       cycles from the accepting edge to the first pixel beat, and fails
       above 20.
     - B1
   * - strips
     - Frames of 40 strips of 24-pixel lines, so that strip numbers run
       across frames. The strip being filled and the one being compressed are
       rejected, and so are strips 32 or more back, strips with the right
       slot and the wrong tag, and tiles at or beyond the tile count. Strips
       of the previous frame are read. STRIPS and STATUS are read in and
       between frames. The last frame, of four lines, stops sen_pclk low
       after the second rising edge that follows the fall of fval. The
       chip cannot have taken the frame end by then (pad register, then
       entry coding, then the FIFO write at the third edge), so STATUS
       must show frame_active, STRIPS must not move and the strip must be
       rejected. One more rising edge must close the strip, and all its
       tiles are then read.
     - O1, L2, R1
   * - tiles
     - Every tile of strips that hold flat tiles at 0, 1, 128, 200 and 255,
       gradients, edges, checkerboards, noise (k = 9) and smooth images, and
       a frame of 20 lines whose last strip of 4 lines reads zero below, and
       a strip of the clamp tiles described below. Tiles of a strip being
       compressed are rejected. The run fails if the stimulus misses the
       plane counts 0 or 9, any predictor branch, or a clamp at 0 or at 255
       of any blended branch in a tile that is not stored raw.
     - O2, R4
   * - narrow
     - Lines of 640 pixels (tile 79 is read, tiles 80 and 127 are rejected),
       ragged lines whose widths are not multiples of 8, and a line of 1027
       pixels whose pixels past column 1023 are dropped.
     - L1
   * - rate
     - Noise frames at the full sensor rate, with the strip hold off, one
       pclk of sen_lval low between lines and one of sen_fval low between
       frames (sen_fval and sen_lval rise together). Six frames of 12 lines
       of 1024 pixels end in partial strips. Six frames of 16 lines follow
       at each width of 1, 5, 9, 17 and 25 pixels. Then a frame of 100
       lines of 1024 pixels is followed by one of 8 lines, with 16 pclk of
       line blanking. Last come twelve frames of one line of 1024 pixels.
       Their tiles are stored raw, as eight words for eight pixels, which is
       the heaviest load on the ring writer. After each group OVERFLOW must
       not have grown, and every tile of the group's strips is read back.
       About 6.6 ms of simulated time at 11.75 ns on a chip that keeps up.
     -
   * - reset_core
     - rst_n alone in mid-frame and mid-readout, asserted once while req_clk
       is high and once while it is low. A request held across the reset goes
       in at the first edge with req_ready high and is rejected. During
       rst_n, STATUS, STRIPS and OVERFLOW read 0 while ID and CONTROL keep
       their values, and CONTROL.capture = 0 survives the reset. The cut
       frame is dropped, numbering restarts at 0, and entries left beyond a
       narrower new strip are rejected.
     - L3, L5
   * - reset_sensor
     - sen_rst_n alone in the third line of a strip. That strip stays
       rejected and numbering goes on. A frame that starts in the first cycle
       after the reset is taken or dropped as a whole, as STRIPS tells. A
       one-line strip of 1024 pixels and one of a single tile then stall the
       writer, so that the next frame overflows. OVERFLOW counts, sen_rst_n
       clears it, and both buffered strips are still compressed and read. A
       second stall makes a frame lose its frame end in the full FIFO, so the
       next frame start must close the partial strip. That frame is numbered
       two past the stalled strips (STRIPS), and it and every tile of the two
       strips compressed back to back are read. The run fails if the model
       cannot rule out that the tile former freed a buffer before sen_rst_n,
       or before the end of the frame that loses its frame end.
     - L3, R3
   * - reset_ring
     - ring_rst_n alone in mid-frame, cutting a read frame. Nothing comes out
       during the reset, a read of ID in the first cycle after it is taken or
       ignored as a whole, CONTROL returns to 0x0001 and capture resumes. The
       strips sent meanwhile are all read.
     - L3
   * - bist
     - BIST started through the ring during pixel and request traffic.
       req_ready falls within 1.5 us, accepted requests are answered, and a
       second start and a ring reset midway change nothing. A third start is
       aimed at the last cycle of BIST (see Aimed BIST start) and must leave
       bist_done set, or else begin a new BIST. STATUS bits 3:0 read ready
       alone before BIST, bist_busy alone during it, and ready, bist_done and
       bist_pass after it. BIST ends within 300000 cycles with BIST_FAIL = 0.
       Old strips are then rejected, and new strips numbered from 0 read
       back. A final rst_n clears bist_done and bist_pass.
     - L4, R2
   * - evict
     - One frame of 17 noise strips of 1024 words and then 12 one-line noise
       frames of 1024 words each lap the 16384-word ring while requests fall
       well inside it (answered), near the boundary (either outcome, and both
       must occur) and far past it (rejected). The one-line strips keep the
       write pointer moving, since each is compressed in about the time the
       sensor takes to send it.
     - L1
   * - reset_traffic
     - During the power-on reset, test_mode is raised for 24 clk edges and
       pix_clk must stay low, and it must follow clk before and after.
       Then 20 rst_n and sen_rst_n pulses land at spread points of the
       compression of one strip while the next fills, with requests always
       waiting. After each rst_n, strip 0 is rejected. Each pulse is followed
       at once by a frame whose every tile is read, and OVERFLOW must stay 0.
       Then rst_n and then sen_rst_n are pulsed with sen_pclk stopped, and a
       frame starts at the first pclk edge after it, taken or dropped as a
       whole as STATUS and STRIPS tell. Last comes the scan flush described
       below.
     - L3

Scan flush
----------

The last step of reset_traffic checks the test multiplexers in front of
pix_data, on the RTL as well as on the stitched netlist. The bench first reads
the tile of the last strip whose pixel 63 has the most bits set, and requires
pix_data to hold a nonzero value after the answer (0xff with seed 1). A
multiplexer that ignores test_mode would show this value in test mode.

test_mode and scan_en then rise together with sen_data at 0 and stay high for
1168 clk cycles. Because no chain holds more than 1,100 registers, pix_data
must read 0 at every falling clk edge from cycle 1104 on (64 samples). In the
RTL the scan-out inputs are tied low, and in the netlist the chains hold
zeros by then. pix_clk must stay low throughout. The other outputs are not
judged during the flush, since in the netlist they follow the chain contents.

scan_en and then test_mode fall, and all three resets are asserted for 1.5 us,
because the flush leaves the netlist's registers at 0 rather than at their
reset values. CONTROL must then read 0x0001, and a new one-strip frame must be
numbered 0 and read back exactly, with OVERFLOW at 0.

Aimed BIST start
----------------

A start written to CONTROL while BIST runs must change nothing, and the
hardest place for it is the clk edge that sets bist_done. The bist run aims
its third start at that edge. A start that lands there or one cycle later must
leave bist_done and bist_pass set, one that lands earlier is ignored, and one
that lands after the end begins a new BIST. The run accepts all of these,
notes a new BIST, and then waits for it, so it passes on any chip that keeps
the specification. It fails when STATUS reads ready without bist_done after
the aimed start.

The bench finds that edge from the pins. The drain ends 16 clk cycles after
the edge that takes the first start, or 14 cycles after the first clk edge
that follows the last answer beat, whichever is later. The march then takes
225,280 cycles (ten accesses for each of the 8 x 2048 + 6 x 1024 words), and
8 more cycles lead to the edge that sets bist_done. The 16, 14 and 8 cycles
were measured on the RTL, because the specification gives only the march, so
a chip whose drain or flush takes another number of cycles moves the aim, and
the run then still passes without checking this edge. A probe of the
controller's state in a copy of the bench showed the start arriving in the
state that sets bist_done (build/mutants-b/bench/tbx_bist.log).

A start reaches the controller at the third clk edge after the ring edge that
ends its frame (two synchronizer stages and an edge detector). The bench
places that ring edge half a clk period before the second clk edge ahead of
the target, by lengthening one low phase of ring_clk by less than 100 ns. The
ring is never clocked faster than 10 MHz.

SRAM macro models
-----------------

``tb/tbuf_sram_models.sv`` holds models of the three macros that wrap the
kit's behavioural core and check the BIST accesses at each macro's own pins.
A BIST session runs from a rise of A_BIST_EN to its fall. In every session
A_MEN must stay low, and A_BIST_MEN must be high in one unbroken stretch of
exactly 10 accesses per word (20,480 on a ring bank, 10,240 on a strip buffer
or a directory macro), as March C- with one macro at a time requires. A
session cut short by a reset is not judged, and neither is one that began
before the model saw A_BIST_EN low, because a random start can leave it high
before reset. A failed check is a ``$error``, which fails the run.

The models check what the chip's pins cannot show, that the march takes one
macro at a time (R2). The sign-off runs use them only where the configuration
names them as the macros' models, and otherwise take the kit's models. Each
``[[macro]]`` entry of ``signoff/tbuf.toml`` then reads, for the ring banks:

.. code-block:: toml

   [[macro]]
   name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
   model = ["tb/tbuf_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

and the same ``model`` line is added to the entries of the strip buffers and
the directory. ``scripts/bench.sh`` keeps the kit's models, and
``tests/mutants/mutant_bench.sh`` takes the models with ``--models``.

``tests/cases/sram_models/run.sh`` shows the check passing a full march, a
march cut by a reset and a random start, and refusing a march in two parts,
an access after the march, a march one access short, one access long, and
A_MEN high during BIST. It then runs the bist run with the models on the
collar_select_bank3 mutant (see Mutant comparison), which must be caught.

Clamp tiles
-----------

The decompressor rebuilds every pixel from the clamped prediction, so a wrong
clamp shows only in a tile that drives a blend past 0 or 255 and is not
stored raw. Random images reach such tiles rarely. The tiles run therefore
sends a strip of 18 tiles chosen with the reference model, which together
clamp each of the five blended branches at 0 and at 255 at least twice.
``tests/bench_tiles.py`` selects them and writes
``tests/cases/bench_tiles.hex`` (one tile a line, pixel ``p`` in bits
``8p+7:8p``) and ``tests/cases/bench_tiles_count.hex``. Each file names the
command that wrote it. To regenerate them, run::

   python3 tests/bench_tiles.py tests/cases

The bench counts the clamps again with its own model, so a regenerated set
that misses one fails the run.

Running the bench
-----------------

``scripts/bench.sh`` builds the bench with Verilator in ``build/bench``
around the RTL files listed in ``design.json``, with the kit's SRAM, pad and
standard cell models, and runs every entry of the bench's plusargs with
``+period_ns=11.75`` added last, or the period that ``--period`` gives
(10.0 for the 100 MHz grade). It prints each run's time and figures and
ends with ``N passed, M failed``. Logs are in ``build/bench/logs``.

============== ==============================================================
Option         Effect
============== ==============================================================
--only A,B     Runs only the named tests
--four-state   Runs in the four-state simulator instead (see Team tools)
--seed N       Seed for the four-state simulator
--read-tiles N Builds a copy of the core with READ_TILES = N (2 to 4) in
               ``build/bench/read_tiles_N``
--files        Writes the file list ``build/bench/rtl.f`` and stops
============== ==============================================================

The kit's pad models declare the pad as inout, which Verilator refuses on a
top-level input, so the script gives each pad its direction in a copy under
``build/bench``.

Mutant comparison
-----------------

``tests/mutants/mutant_bench.sh`` repeats, by hand, mutants that the sign-off
analysis draws, to find out whether a survivor can change the pins at all.
Each mutant is a patch in ``tests/mutants`` on a copy of the RTL. The script
builds the bench around ``tests/mutants/tbuf_chip_pair.sv``, which puts the
mutant and the unchanged RTL side by side under the name tbuf_chip. The
bench drives both and judges the mutant, and the pair compares every output
pin one nanosecond after each edge of clk, sen_pclk and ring_clk. Every run of
``design.json`` is made with the options of the sign-off runs. A mutant is
``caught`` when a run fails, ``equal`` when every run passes and its pins
never differ, and ``differ`` when the pins differ but no run fails.
``tests/mutants/expected.txt`` gives the expected verdict of each mutant, and
the script fails on any other. With ``--models FILE`` the pair is built with
the SRAM macro models of that file in place of the kit's (see SRAM macro
models), and ``--only A,B`` limits it to the named runs. To run it (about 8
minutes with 4 jobs)::

   tests/mutants/mutant_bench.sh --out build/mutants-d/mb1

======================================== ========== ================== =======================================
Mutant                                   Verdict    First failing run  Comparison
======================================== ========== ================== =======================================
none (the RTL against itself)            equal                         build/mutants-d/mb1
sensor_clock_inverted                    caught     strips             build/mutants-d/mb1
collar_select_bank3                      equal                         build/mutants-d/mb1
collar_select_bank3, with the models     caught     bist               build/mutants-d/sram_model_cases/bench
compressor_complete_unreset              equal                         build/mutants-d/mb1
output_words_unreset                     equal                         build/mutants-d/mb1
read_pointer_sync_unreset                equal                         build/mutants-d/mb1
row_valid_unreset                        equal                         build/mutants-d/mb1
bank1_read_enable_high                   equal                         build/mutants-d/mb1
bank1_read_enable_high, with the models  equal                         build/mutants-d/mb2
bist_done_any_state                      caught     bist               build/mutants-d/mb1
======================================== ========== ================== =======================================

The rows of build/mutants-d/mb1 are from the command above. The rows with
the models come from the same script with the bench's SRAM macro models, the
first through ``tests/cases/sram_models/run.sh build/mutants-d/sram_model_cases``,
which runs the bist run alone::

   tests/mutants/mutant_bench.sh --only bist --models tb/tbuf_sram_models.sv \
     --expect tests/cases/sram_models/expected.txt --out build/mutants-d/sram_model_cases/bench
   tests/mutants/mutant_bench.sh --models tb/tbuf_sram_models.sv \
     --out build/mutants-d/mb2 none bank1_read_enable_high

The wrapper tbuf_sram_2048x64 serves all eight ring banks, so
bank1_read_enable_high passes the bank port's INDEX into it and holds A_REN
high in bank 1 alone, the one instance that the analysis mutates.

In each, the RTL against itself passed with equal pins. Equal pins under the
bench's stimulus are not a proof, and no formal check of the whole chip
against these mutants was made. ``tests/cases/mutants/run.sh`` shows the
script refusing a wrong claim (sensor_clock_inverted expected equal), and the
BIST unit test refusing collar_select_bank3.

Reset check in four states
--------------------------

``tools/reset_xcheck.sh`` runs the small bench ``tbuf_reset_tb`` in the
four-state simulator. It asserts all three resets for 1 us, then watches
req_clk, req_ready, pix_valid, pix_error and ring_sdo through one request and
one ring read, and passes only on ``XCHECK PASS``. To see it fail, leave a
reset unasserted with ``+skip_reset=rst_n``:

.. code-block:: text

   $ tools/reset_xcheck.sh +skip_reset=rst_n
   XCHECK leaving rst_n unasserted
   XCHECK 1010.5 ns: req_clk x req_ready x pix_valid x pix_error 0
   XCHECK expected one error beat for the request, saw 0 beats
   XCHECK FAIL: 1080 unknown samples
   reset_xcheck: FAIL (exit 0, see build/bench/logs/reset_xcheck.log)

With ``+skip_reset=sen_rst_n`` or ``+skip_reset=ring_rst_n`` the check still
passes, because rst_n also clears the FIFO write half and ring_sdo repeats
ring_sdi whatever the state of the node.

Results
-------

On the RTL in Verilator every run passes. In the bench check of the whole
sign-off run signoff-whole-100-3 (commit 4560811, clk at 10.0 ns) the twelve
runs of the list passed. The times below are each run's own wall time from
its log in the command's bench folder:

============= ======== ==================================================
Run           Time     Result
============= ======== ==================================================
workload      0.8 s    pass, readout_rate_pct 100, sensor_overflows 0
latency       0.0 s    pass, read_latency_cycles 15
strips        0.4 s    pass
tiles         0.4 s    pass
narrow        0.4 s    pass
rate          4.5 s    pass, OVERFLOW 0 after every group of frames
reset_core    0.1 s    pass
reset_sensor  0.3 s    pass
reset_ring    0.2 s    pass
bist          1.3 s    pass, BIST done within 225968 cycles
evict         1.3 s    pass, 59 requests near the boundary answered, 627
                       rejected
reset_traffic 1.2 s    pass
============= ======== ==================================================

The first pixel leaves 7 cycles plus one for each stored word after the
accepting edge, and 6 cycles for a flat tile. Only raw tiles take the 15
cycles that the specification gives for every tile.

In the four-state simulator every run of the list passed at 11.75 ns, on
the RTL and bench of commit cfd132e with ``scripts/bench.sh --four-state``.
Verilator passed them at 11.75 and 10.0 ns and at READ_TILES = 4 and 2 on
the same commit, and with seeds 2 to 6 at both periods on commit 4560811.

The sign-off mutant analysis gave these counts. The bars are 26 of 30 over
all modules and 14 of 20 in control logic.

============================== ============ ============ ======================
Configuration and bench        All modules  Control      Run
============================== ============ ============ ======================
kit macro models, bench before 26 of 30     17 of 20     build/mutants-b/run1
the aimed BIST start
bench macro models, bench      28 of 30     17 of 20     build/mutants-b/run2
before the aimed BIST start
kit macro models, this bench   27 of 30     18 of 20     build/mutants-b/run3
bench macro models, this bench 28 of 30     18 of 20     build/mutants-b/run4
bench macro models, busy       27 of 30     18 of 20     build/signoff-bench-b
machine
bench macro models, session    28 of 30     18 of 20     build/signoff-bench-c
length rule (commit acbfa34)
============================== ============ ============ ======================

Each comes from ``signoff run CONFIG --only mutants -j 4 --out FOLDER``.
CONFIG is ``signoff/tbuf.toml`` for the kit's macro models. For the bench's
macro models it was first a copy of it in build/mutants-b/cfg with the three
``model`` lines of SRAM macro models added, and is ``signoff/tbuf.toml``
itself from commit 7e9a70a on. The last two rows come from runs of bench,
coverage, mutants and gate simulation together
(``--only bench,coverage,mutants,gatesim``), on a machine busy with a whole
sign-off run. In build/signoff-bench-b the routed netlist failed reset_traffic
in gate simulation, because its scan flush toggles the BIST controls at
random and the macro models judged that as a march of one access. The models
now judge only a session at least as long as one march (commit acbfa34), and
build/signoff-bench-c passed every gate simulation (22 of 22). The scan flush of reset_traffic catches the
test multiplexer of pix_data[1] that ignores test_mode, the stopped sen_pclk
of strips catches the sensor clock mux whose input is inverted, and the
aimed BIST start catches bist_done without its idle term (control logic). The
macro models catch the bank 3 collar selected for every other macro, in the
bist run.

The count over all modules depends on the compressor's output word count
without reset. The analysis sets that mutant aside by rule when its proof
ends within the analysis's time limit of 15 s of processor time, and draws
another, which the bench catches. On a busy machine the proof does not end in
time, and the mutant counts as a survivor. This happened in
build/mutants-b/run1, which therefore met the bar over all modules exactly. In
build/mutants-b/run2, run3 and run4 it was set aside. With the kit's macro models
a busy machine still leaves 26 of 30 over all modules, and with the bench's
macro models it leaves one more than the bar.
The proof also missed its time in both release runs of release 1.1
(signoff-release-100-1 and signoff-release-85-1, commit 24778e6), the
second with nothing else on the machine while its mutants ran: both caught
27 of 30 over all modules. A quiet machine therefore does not assure that
the mutant is set aside, and the margin over the bar is one mutant.
The whole runs of the row-per-cycle tile former, signoff-whole-100-2 and
signoff-whole-85-2 (commit 4056813), also caught 27 of 30 over all modules,
with the same three survivors (draws 2, 12 and 29), and 19 of 20 in control
logic. The control survivor was the ring writer loading the strip number at
every cycle, a register that the ring writer no longer has. The whole runs
of the mended ring writer, signoff-whole-100-4 and signoff-whole-85-3
(commit b02e077), leave the same three draws over all modules, and in
control logic draw 110, which holds A_REN of the bank 1 macro at 1: 27 of 30
and 19 of 20.

One control mutant (the strip writer's idle flag with its line term stuck)
stalls BIST in its drain. The bist run then takes the aimed start for the
start of a second BIST and waits for it. The analysis ended that run as hung
in build/mutants-b/run3 (mutant 104) and saw it fail in build/mutants-b/run4, and
both count as caught. Before the aimed
start was added, the run failed after 300000 cycles.

The survivors below were each rebuilt by hand as a patch in
``tests/mutants`` and run through every run of the bench beside the
unchanged RTL (see Mutant comparison, build/mutants-d/mb1). In every run, each
mutant's output pins equal those of the RTL one nanosecond after every clock
edge, so no check at the pins can catch them with the bench's stimulus. The
reasons are these:

========================= ===================================================
Mutant                    Why the pins do not change
========================= ===================================================
BIST collar select of     Bank 3 is marched in the slots of the other 13
bank 3 inverted           macros instead of its own. A fault-free macro
                          passes either way, and a cell stuck in bank 3 is
                          found either way, in the first slot that marches
                          bank 3, so a bench-side macro with a stuck bit
                          cannot tell them apart either. The BIST unit test
                          (tests/unit/tbuf_mbist_tb.sv) catches it, because
                          it counts the enables of every collar, and so do
                          the SRAM macro models, which the analysis uses
                          only where the configuration names them.
Read pointer synchronizer The two stages reload the cleared pointer in the
stage of the pixel FIFO   two sen_pclk edges that release the FIFO write
(bit 0) without reset     half. Before that, the other four bits are 0, and
                          full needs 16 entries written.
Compressor tile complete  In reset the flag is cleared by the first clk edge
flag without reset        (the output buffer is idle). Without a clk edge,
                          it sends one header of a flat tile 0 of strip 0
                          before any strip, and strip 0 rewrites that entry
                          before its slot completes.
Compressor output word    Every copy of a tile loads all eight words before
count without reset       any of them is sent.
Tile former row flag      In reset the flag is cleared by the first clk edge.
without reset             Without one, a row of zeros at row index 0 precedes
                          the first tile, whose own eight rows then overwrite
                          everything that row left.
Bank 1 read enable held   With A_WEN high the kit's macro model writes the
high (A_REN at 1)         word through to A_DOUT. The bank port registers
                          A_DOUT at every edge but masks the register unless
                          the access two edges before was a read, so a word
                          written through is never passed on. In BIST the
                          macro takes A_BIST_REN instead.
========================= ===================================================

The compressor's output word count survives in the analysis only when it is
not set aside (see above).

Not checked by the bench: scan shift of values other than zeros and scan
capture (the chains are stitched only in the layout, and the gate-level runs
use the stitched netlist), the pin timing, a failing macro in BIST (the
bench cannot reach the macros), and that the march takes one macro at a time
(R2 is covered at the pins only by BIST completing in the expected time, by
the BIST unit test with the real collars, and by the SRAM macro models where
the configuration names them).
