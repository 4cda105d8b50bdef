Taranaki-TBUF specification
===========================

Taranaki-TBUF is a compressed image tile buffer for machine-vision cameras. It
sits between an image sensor and a host FPGA. The sensor writes 8-bit mono
pixels at up to 80 Mpixel/s. The chip cuts them into 8x8 tiles, compresses
each tile losslessly and keeps the recent strips of eight lines in a 1 Mbit
ring of SRAM banks. The host requests tiles in any order and receives the
rebuilt pixels at one pixel per core clock. Both directions run at full rate at
the same time.

The chip is built flat in IHP SG13G2 with a pad ring of 69 pads. The core
clock is 85.1 MHz (11.75 ns) in the 85 MHz grade and 100 MHz (10.0 ns) in
the 100 MHz grade of the same chip. This document is the specification of the RTL:
formats, protocols, resets, test modes and the internal interfaces between
units. The pins and registers seen by a user are tabled in
:doc:`interface`, and the floorplan and budgets are in :doc:`floorplan`.

Data flow
---------

.. code-block:: text

   sensor pads -> tbuf_sensor_port -> tbuf_pixel_fifo -> tbuf_strip_writer
     -> strip buffer 0/1 -> tbuf_tile_former -> tbuf_compressor
     -> tbuf_ring_writer -> tbuf_crossbar -> tbuf_bank_port x8 (ring)
                         -> tbuf_directory (entries)
   request pads -> tbuf_request_port -> tbuf_read_check (slot table,
     directory, eviction guard) -> tbuf_read_fetch (READ_TILES slots)
     -> tbuf_decompressor -> tbuf_pixel_out -> pixel pads

A pixel is written once into a strip buffer, read once by the tile former and
compressed into at most eight 64-bit words. Those words are written once into
the ring and read once for every request of their tile.

Units
-----

===================== ======================= ==================================================
Module                Clock                   Function
===================== ======================= ==================================================
tbuf_sensor_port      sen_pclk                Pad registers and entry coding into the pixel FIFO
tbuf_pixel_fifo       sen_pclk to clk         16-entry asynchronous FIFO, overflow count
tbuf_strip_writer     clk                     Line packing, strip buffer handover, strip numbers
tbuf_tile_former      clk                     Tile-order read of a full strip buffer, a row a cycle
tbuf_compressor       clk                     GAP prediction of a row a cycle, residual map, bit planes
tbuf_ring_writer      clk                     Ring write pointer, word queue, directory writes
tbuf_directory        clk                     Four 1024x32 macros, reader-first arbiter
tbuf_bank_arbiter     clk                     Reader-first grant per bank
tbuf_crossbar         clk                     Write fan-out and AND-OR read return
tbuf_bank_port        clk                     One 2048x64 bank, its registers and BIST collar
tbuf_request_port     clk, req_clk phase      Request capture and req_ready
tbuf_read_check       clk                     Slot table, directory lookup, rejection rules
tbuf_read_fetch       clk                     READ_TILES tile slots of eight plane words
tbuf_decompressor     clk                     Plane unpacking and one-cycle pixel rebuild
tbuf_pixel_out        clk                     Output registers, pix_clk gate, scan-out muxes
tbuf_reg_ring         ring_clk, clk           Serial register ring and its clock crossings
tbuf_mbist            clk                     March test of all 14 macros, one at a time
tbuf_clock_reset      all                     req_clk divider, reset synchronizers, test muxes
===================== ======================= ==================================================

The core is ``tbuf_core`` and the chip with its pads is ``tbuf_chip``. Kit
cells are used only through wrappers: ``tbuf_sram_2048x64``,
``tbuf_sram_1024x64``, ``tbuf_sram_1024x32``, ``tbuf_clock_gate``,
``tbuf_clock_mux``, ``tbuf_sync`` and ``tbuf_test_mux``. The BIST collar of a
macro is ``tbuf_bist_collar``.

Sizing
------

``READ_TILES`` is the number of readout tiles in flight (2 to 4). The plan
named 3. The first synthesis gave 20,121, 21,247 and 22,162 logic cells
(without buffers and ties) at 2, 3 and 4, so READ_TILES is 4, the value
nearest the first estimate of 31,000 cells. The design came out about 28%
below that estimate. Each tile slot adds only about 1,000 cells, so the
difference lies in the units themselves: the codec's bit-plane buffers and
the slot table are smaller than the estimate assumed, and no logic is added
to reach a size. The planned size was then corrected to about 22,200 cells
at READ_TILES = 4, with a ceiling of 44,500.
The readout rate of one pixel per cycle holds at every value from 2 to 4,
because a tile is fetched in at most 15 cycles after the fetches ahead of
it and rebuilt in 64.

Clocks
------

========= ============================ ========== ===============================
Clock     Source                       Period     Relation
========= ============================ ========== ===============================
clk       pad clk                      11.75 ns   core, all SRAMs (10.0 ns at
                                                  100 MHz)
req_clk   clk divided by 2, pad out    23.5 ns    phase of clk (20.0 ns)
pix_clk   clk through a gate, pad out  11.75 ns   forwarded clk (10.0 ns)
sen_pclk  pad sen_pclk                 12.5 ns    asynchronous
ring_clk  pad ring_clk                 100 ns     asynchronous
========= ============================ ========== ===============================

The request clock divider is a single register that toggles on every clk edge
and is cleared synchronously by the core reset (``rst_n`` through a two-stage
synchronizer that synchronizes both edges). A synchronous clear lets a high
phase of req_clk always last a full clk period, so the host never sees a runt
pulse. The request phase ``req_phase`` is high in the clk cycle that ends with
the edge at which req_clk rises. The request port loads its registers and
updates req_ready only at such edges.

pix_clk is clk through an integrated clock gate beside the pixel pads. Its
enable is ``~test_mode``, so pix_clk stops low during scan test.

Resets
------

Each clock domain has its own reset pad. Each reset is asserted asynchronously
and released through a two-stage synchronizer of its own domain, unless stated
otherwise below. A reset pulse must last at least four periods of every
running clock of the domains it resets.

========== =============================================================================
Reset      Effect
========== =============================================================================
rst_n      Resets every clk register: slot table (every slot unavailable), ring write
           pointer (0), strip number (0), fetch slots, BIST results, status snapshot.
           Resets both halves of the pixel FIFO (the write half asynchronously, released
           by its own sen_pclk synchronizer). req_ready is low while it is asserted.
           req_clk stops low within three clk cycles of rst_n falling and stays low
           while it is asserted. The strip writer drops pixels until the next frame start.
           Ring registers keep their values. Status reads return 0 while the core is in
           reset.
sen_rst_n  Resets the sensor port and the FIFO write half asynchronously (released by the
           sen_pclk synchronizer). In the clk domain it is synchronized on both edges and
           clears the FIFO read half and the strip writer's fill state synchronously. The
           strip being filled is abandoned: its slot stays unavailable until its number is
           used again. Strip numbering continues. Strips already in the strip buffers are
           still compressed. The overflow count is cleared.
ring_rst_n Resets the ring node and the CONTROL register to its reset value. Frames are
           ignored and ring_sdo is low while it is asserted. The core and the sensor side
           keep running, and a BIST in progress completes.
========== =============================================================================

The read half of the FIFO synchronizes the write pointer through three stages,
while the sensor reset reaches the clk domain through two. The synchronous
clear of the read half therefore never lands later than the first edge at which
a write pointer cleared by sen_rst_n can be used. This closes the hazard in
which an asynchronous clear of the read half changed flops that feed a running
strip writer inside its setup window.

Pixel FIFO entries
------------------

Each FIFO entry has 10 bits: ``kind[1:0]`` and ``data[7:0]``.

===== ================================================================
kind  Meaning
===== ================================================================
0     Pixel
1     First pixel of a line
2     First pixel of a frame (also the first of its line)
3     End marker: ``data[0]`` = 0 is a line end, 1 a frame end
===== ================================================================

The sensor port registers sen_data, sen_fval and sen_lval at the pads. A pixel
is valid when both registered strobes are high. A line end is written in the
first cycle with lval low, so one cycle of blanking between lines is enough. A
frame end is written in the first cycle with fval low. When both fall in the
same cycle, one frame end is written. A frame end also ends the line. At most
one entry is written per sen_pclk cycle. An entry that finds the FIFO full is
dropped and counts once in the overflow count, a 16-bit counter that saturates
at 65535.

Strips and strip buffers
------------------------

A strip is eight lines. The strip number is an 8-bit counter that runs across
frames. It is 0 after rst_n or the end of BIST and advances by one each time a
strip is started, that is, at the first pixel written into it. The slot of a
strip is ``strip[4:0]`` and its tag is ``strip[7:5]``. Because the count runs
across frames, the recent completed strips stay readable whatever the frame
height.

The strip writer packs eight pixels of a line into a 64-bit word (pixel at
column ``8*c + i`` in bits ``8*i+7:8*i``) and writes it at word address
``line*128 + c`` of the strip buffer being filled. A line ends at a line end,
frame end or new line start. Its last word is written with the missing pixels
as zero. Pixels past column 1023 are dropped. The strip writer keeps the
number of words of each of the eight lines.

A strip is closed after its eighth line ends, or when a frame end or a frame
start ends it with one to seven lines. The strip buffer is then handed to
the tile former with:

* the strip number,
* the number of lines (1 to 8),
* the words of each line (0 to 128),
* the tile count, the largest of the line word counts (1 to 128).

The writer then fills the other strip buffer. If that buffer is still being
read by the tile former, the writer stops taking FIFO entries until it is
free, and the FIFO may overflow. After rst_n, sen_rst_n or the end of BIST,
the writer drops entries until the next frame start (kind 2). CONTROL.capture
is sampled at each frame start. A frame that starts while it is 0 is dropped
whole, and a frame already being taken is taken whole. While a BIST drain or
march is in progress, the writer takes and drops every entry, so these entries
do not count as overflows.

The tile former reads tiles 0 to tile count - 1 of the full buffer. For tile
``t`` it reads rows 0 to 7 at address ``row*128 + t``, one row per cycle. A row
at or beyond the number of lines, or a word at or beyond that row's word
count, is not read and passes as zero. Each row goes to the compressor as
eight pixels (column ``i`` in bits ``8i+7:8i``), so a tile takes eight cycles
whatever the shape of its strip. When the last tile has been read, the buffer
is free again.

The compressor predicts the eight pixels of a row side by side from the row
and the two rows above it, and holds the mapped residuals of one tile. A
complete tile is copied from there to the output stage when the output stage
is empty, or in the cycle in which the output stage's last transfer is taken.
The output stage presents the tile's header with its first word, then one word
per cycle. The tile former starts a tile when no tile is outstanding in the
compressor, or when one is and the output stage is sure to be empty within
seven cycles (output_clears), because the new tile's first row is written
into the compressor's tile store six cycles after the start. output_clears is high while the output
stage is empty, and while at most seven words are left and the ring writer
has queue room for all of them and a free entry slot for a header not yet
taken. Tiles then follow each other at 8 cycles a tile, raw tiles included,
as long as the banks take the ring writer's words.

The sensor side has no buffer beyond the two strip buffers and the 16-entry
FIFO, so the rate that it keeps up with depends on the shape of the strips.
The tile former frees each strip buffer, in strip order, 8 clk cycles a tile
after it starts that strip, raw tiles included: ``8T + 1`` cycles for a strip
of ``T`` tiles, or ``8T + 4`` cycles from the strip's close when the tile
former is idle. From the close of a strip, the writer takes no FIFO entry
until the buffer of the strip before it is free. Each strip must therefore
take about as long to arrive as the tile former needs for the strip before
it, less the time in which the sensor fills the FIFO, or entries are lost.
Where the sensor fills the FIFO at one entry per sen_pclk cycle, the writer
makes up a wait only in its spare cycles, about one clk cycle in 16 at
85 MHz and one in 5 at 100 MHz, so the waits of each frame must fit in the
spare cycles of that frame.

Every frame whose height is a multiple of 8 lines meets the rule at both
grades, whatever its width, so the usual sensor formats lose nothing at the
full rate. A frame of more than 8 lines in another height meets it when its
lines are at least 12 pixels wide at 85 MHz and at least 3 pixels wide at
100 MHz. Narrower lines lose entries only where the last strip has one to five
lines: at 85 MHz in frames of 9 to 73 lines, and at 100 MHz in frames of 9,
10, 11 and 17 lines. These figures hold over the frames run, which are 9 to 40
lines of 1 to 1024 pixels and 41 to 128 lines of 1 to 11 pixels. Narrow frames
of one to five lines meet the rule only when the clk is fast enough for their
width.

The table gives the entries lost at one pixel per 12.5 ns sen_pclk cycle, with
one cycle of blanking between lines and between frames. READ_TILES 2 and 4
lose the same. The frames of one to five lines ran 12 to 200 frames of one
shape and the sensor formats 2 frames each, in run sensor_rate-6 of the sensor
rate cases (``tests/cases/sensor_rate/run.sh``). The frames of 8 to 40 lines
of 1 to 64 pixels ran 60 frames of one shape, of 23 widths from 65 to 1024
pixels 20 frames, and of 41 to 128 lines of 1 to 11 pixels 60 frames, in run
sensor_rate_heights-2 of the frame height cases of the same folder.

============================================== ============== ==============
Frames (lines x pixels)                        Lost, 85 MHz   Lost, 100 MHz
============================================== ============== ==============
640x480, 1024x768, 1280x720 (1024 pixels kept) none           none
8, 16, 24, 32 or 40 lines of 1 to 1024 pixels  none           none
9 to 40 lines of 12 to 1024 pixels             none           none
Other frames of 9 to 128 lines not listed      none           none
9x1, 9x2, 10x1, 11x1, 17x1                     127 to 192     10 to 72
9x3 to 9x6, 9x9 to 9x11, 10x2, 10x3            51 to 196      none
11x2, 12x1, 13x1                               44 to 213      none
17x2 to 17x4, 18x1, 18x2, 19x1, 20x1           58 to 151      none
25x1 to 25x3, 26x1, 26x2, 27x1, 28x1           19 to 154      none
33x1, 33x2, 34x1, 35x1                         49 to 88       none
41x1, 41x2, 42x1, 43x1, 49x1, 50x1             49 to 85       none
57x1, 58x1, 65x1, 73x1                         12 to 33       none
2x5 to 2x1024, 3x5, 3x9, 4x2, 6x1              none           none
2x3, 2x4, 3x2, 4x1, 5x1                        144 to 389     none
2x1, 2x2, 3x1                                  451 to 502     300 to 365
1x24, 1x32, 1x40, 1x56, 1x64                   none           none
1x100, 1x113, 1x129, 1x1000, 1x1024            none           none
1x33, 1x81, 1x97, 1x105                        10 to 685      none
1x8, 1x16, 1x21                                325 to 843     none
1x25                                           855            16
1x1, 1x2, 1x4, 1x9, 1x17                       284 to 751     266 to 396
============================================== ============== ==============

Each frame of ``H`` lines of ``W`` pixels carries ``H x (W + 1)`` FIFO
entries, and each frame of 9 lines or more that loses entries ran 60 times. A
range of widths from 1 to 1024 means the widths run in it, every width to 64
pixels and 23 from 65 to 1024. Frames of 41 to 128 lines ran at 1 to 11 pixels
only.

A one-line frame of ``W`` pixels arrives in ``W + 1`` sen_pclk cycles, and the
tile former needs ``8T + 1`` clk cycles for the one before it, which is why
1x100 keeps up at 85 MHz and 1x97 and 1x105 do not. Strips of one or two tiles
need one to two clk cycles more than the rule gives when they fill the FIFO at
one entry per sen_pclk cycle. The tile former has freed the strip before when
each one closes, so each pays the handover from the writer to the tile former,
``8T + 4`` cycles from its close. At 85 MHz, 1x8 frames arrive in 9.6 clk
cycles against the rule's 9 and lose entries, and keep up with one more cycle
of frame blanking (10.6 cycles). 1x16 frames arrive in 18.1 cycles against 17
and keep up with one more cycle (19.1 cycles). With fewer entries than
sen_pclk cycles in a frame, the FIFO has room for the handover and the rule
holds: 1x9 frames keep up at 85 MHz with 7 cycles of frame blanking (17.0 clk
cycles) and lose entries with 6 (16.0), and at 100 MHz keep up with 5 (17.5)
and lose entries with 4 (16.3) (run sensor_rate-6, cases period_1x1 to
period_1x16 of 200 frames).

A frame of ``8k + r`` lines of narrow pixels ends with a strip of ``r`` lines
that closes soon after the 8-line strip before it. From that close the writer
waits until the 8-line strip's buffer is free, up to ``8T + 4`` cycles after
that strip's own close. With lines of one or two tiles this wait comes in
every frame, and entries are lost where it is longer than the spare cycles of
the frame. In 9x9 frames at 85 MHz, for example, the 8-line strip's buffer is
free 20 cycles after its close, and the 1-line strip closes 10 or 11 cycles
after that close and waits 9 or 10 cycles for the buffer, in a frame of 90
sen_pclk cycles with about 6 spare clk cycles (run sensor_rate-6, case
noise_9x9). Taller frames have more spare cycles for the same wait, which is
why no narrow frame of 74 to 128 lines lost entries at 85 MHz.

The rule is not met, and entries are lost, when a strip of a few pixels
follows a wide one, because the small strip closes long before the wide
strip's tiles leave the tile former. Twenty frames alternating between 8
lines of 1024 pixels and 2 lines of 8 pixels lose 8443 of 82180 entries at
85 MHz and 7142 at 100 MHz. After an 8-line frame of 1024 pixels, the sensor
must leave at least 939 sen_pclk cycles of blanking before a frame of 2 lines
of 8 pixels at 85 MHz, and 795 at 100 MHz. With clk at the frequency of
sen_pclk, twelve one-line frames of 1024 pixels lose 10 of 12300 entries,
while 8-line frames lose none.

Compression format
------------------

Pixel ``p`` of a tile lies at row ``r = p / 8`` and column ``c = p % 8``.
Pixel 0 is stored in the directory entry and not predicted. Every other
pixel has a prediction ``P`` from the pixels of its own tile:

* row 0 (``r = 0``): ``P = W``;
* column 0 (``c = 0``, ``r > 0``): ``P = N``;
* otherwise the gradient-adjusted prediction below.

The neighbours are ``W = x[r][c-1]``, ``N = x[r-1][c]``,
``NW = x[r-1][c-1]``, and, with substitutes at the tile edges:

================ ================================ =====================
Neighbour        Value                            Substitute when
================ ================================ =====================
WW               ``x[r][c-2]``                    ``c = 1``: W
NE               ``x[r-1][c+1]``                  ``c = 7``: N
NN               ``x[r-2][c]``                    ``r = 1``: N
NNE              ``x[r-2][c+1]``                  ``r = 1`` or ``c = 7``: NE
================ ================================ =====================

With ``dh = |W-WW| + |N-NW| + |N-NE|``,
``dv = |W-NW| + |N-NN| + |NE-NNE|``, ``d = dv - dh`` and
``S = 2W + 2N + NE - NW``, the prediction is:

================= ==============================
Condition         P
================= ==============================
``d > 80``        ``W``
``d < -80``       ``N``
``d > 32``        ``(S + 4W) >> 3``
``d > 8``         ``(3S + 4W) >> 4``
``d < -32``       ``(S + 4N) >> 3``
``d < -8``        ``(3S + 4N) >> 4``
otherwise         ``S >> 2``
================= ==============================

The rows are tried from the top. ``>>`` is an arithmetic shift (rounding
toward minus infinity), and every result is clamped to 0 to 255. The blended
forms are the usual halving and three-quarter blends written over ``S`` so
that each is a single sum of W and terms known one cycle earlier.

The residual is ``e = x - P`` (-255 to 255) and is mapped to
``m = 2e`` for ``e >= 0`` and ``m = -2e - 1`` otherwise (0 to 510, 9 bits).
``k`` is the bit width of the largest ``m`` over pixels 1 to 63 (0 when all
are zero).

* ``k`` from 0 to 8: the tile is stored as ``k`` words. Word ``j`` is plane
  ``j`` of the residuals: bit ``p`` is bit ``j`` of ``m`` of pixel ``p``, and
  bit 0 is zero.
* ``k = 9``: the tile is stored raw as 8 words. Word ``j`` holds bit ``j`` of
  every pixel, again with bit 0 zero.

Words are written plane 0 first. The plane count stored in the directory is
``k`` (9 for raw). A flat tile (all 64 pixels equal) has every residual zero,
so it takes no words at any gray level. The decompressor inverts the map
(``e = m/2`` for even ``m``, ``-(m+1)/2`` for odd ``m``) and rebuilds
``x = P + e`` from the same predictions. The reference model
(model/tbuf_model.py) implements this format and is the arbiter of any
difference.

Ring and directory
------------------

The ring holds 16384 words of 64 bits in eight banks of 2048. Word address
``a`` (14 bits) lies in bank ``a[2:0]`` at row ``a[13:3]``, so consecutive
words go to consecutive banks. The ring writer keeps a 16-bit write pointer
``W``: a 14-bit address and two lap bits. ``W`` is the pointer of the next word
to be assigned. It is 0 after rst_n and after BIST.

The directory holds one 32-bit entry for each slot and tile, at index
``slot*128 + tile`` over four 1024x32 macros (macro ``index[11:10]``, address
``index[9:0]``).

======= ======================================================================
Bits    Field
======= ======================================================================
15:0    start pointer (word address in 13:0, lap bits in 15:14)
19:16   plane count k (0 to 8, 9 for raw)
27:20   pixel 0
30:28   strip tag
31      valid (1 when written)
======= ======================================================================

The ring writer takes a tile's header beside its first word, assigns the
words pointers ``W, W+1, ...`` and queues them (8 words) for the banks. A word
waits in the queue while the reader holds its bank. The directory entry of a
tile waits in one of two entry slots and is written, in tile order, only after
the tile's last word has left the queue. The next header is taken once every
word of the tile before it is queued and an entry slot is free. The slot is
marked complete, with its tile count, when the strip's last entry has been
written.

Slot table and request checks
-----------------------------

The slot table in tbuf_read_check holds, for each of the 32 slots, a complete
bit, the 3-bit tag and the tile count (1 to 128). It is cleared (no slot
complete) by rst_n and at the end of BIST. A slot becomes unavailable when the
strip writer starts a strip with that slot, and complete again, with the new
tag and tile count, when that strip's last directory entry is written. The
strip being filled and the strip being compressed are therefore never
readable. The slot table keeps the 29 most recent completed strips, and the
30th too except in the short window in which the last entry of one strip is
still being written while a new strip starts, when three slots are unavailable
at once. When strips of one or two tiles follow each other at the full sensor
rate, four slots can be unavailable for a few cycles (run sensor_rate-4 of
the sensor rate cases), and only the 28 most recent completed strips are kept
then. A tile of a kept strip is readable only while the ring still holds
its words (rule 5 below). The ring holds 16 strips of 1024-pixel lines stored
raw, so the older strips in the table can already be overwritten.

A request names ``req_strip[7:0]`` and ``req_tile[6:0]``. It is rejected when
any of these holds:

1. the slot ``req_strip[4:0]`` is not complete;
2. the slot's tag differs from ``req_strip[7:5]``;
3. ``req_tile`` is at or beyond the slot's tile count;
4. the entry is not valid, or its tag differs from ``req_strip[7:5]``;
5. the eviction guard fails: ``(W - start) mod 65536 > 16384 - 32``, with
   ``W`` the write pointer at the check.

The guard margin of 32 words covers every word that the writer can write into
the banks between the check and the bank read of the tile's first word. Each
later word is read one edge later and lies one word further from the writer,
so the first word binds. Its bank samples the address two edges after the
check (edge 5 of the read pipeline under Readout) when the fetch engine is
free. A fetch can wait behind the fetches of at most READ_TILES - 1 earlier
requests, each of at most eight words and checked at least two edges after the
one before, so that bank read comes at most ``2 + 6 * (READ_TILES - 1)`` edges
after the check. The writer assigns at most one word per edge, from the check
edge on, and a word reaches its bank two edges after it is assigned at the
earliest. At most ``6 * (READ_TILES - 1)`` words can therefore be written
before that read. At READ_TILES = 4 that is 18 words, so 32 leaves 14 to
spare. The Murphi pipeline model confirms this bound at its size. A valid slot
is never older than 32 strips of at most 1024 words, so the 16-bit distance is
never ambiguous. The Murphi model of the protocol (model/murphi) checks that
no word is overwritten before it is read, that no answer comes from another
strip, that responses leave in order and that nothing deadlocks. Its size and
what it leaves out are in model/murphi/README.rst.

Readout
-------

An accepted request takes the next fetch slot in circular order. A request is
accepted at a req_clk rising edge at which req_valid and req_ready are both
high. Responses leave in request order. An accepted request that passes the
checks is answered by exactly 64 beats with pix_valid high, pixel 0 first, in
raster order. A rejected request is answered by one beat with pix_error high
and pix_valid low. Beats of consecutive responses follow each other without a
gap once their tiles are fetched. req_ready is high while a fetch slot is free
and the core is neither in reset nor draining for BIST.

The read pipeline, counted in clk edges from the edge that accepts the
request (edge 0):

===== ================================================================
Edge  Action
===== ================================================================
0     Request registered
1     Directory macro samples the entry address; slot table row
      checked and registered
2     Entry registered
3     Checks and eviction guard registered, fetch starts
4     Word 0 address in its bank port's input register
5     Bank samples the address
6     A_DOUT registered at the bank port
7     Word 0 in the fetch slot, words 1 to 7 follow at 8 to 14
15    Pixel 0 in the output register (first beat at the pads)
===== ================================================================

The table is for a tile of eight words. A tile of ``k`` stored words starts
at edge ``7 + k`` and a flat tile at edge 6, so the first pixel leaves at
most 15 cycles after the accepting edge, against a limit of 20. The reader wins every bank and directory conflict, so this count does not
depend on the writer. The testbench measures it (FIGURE read_latency_cycles).

The decompressor rebuilds one pixel per cycle. Each prediction needs the pixel
rebuilt in the cycle before (the west neighbour), so the rebuild is a
one-cycle loop. Every term without W (``|N-NW|``, ``|N-NE|``, ``|N-NN|``,
``|NE-NNE|``, ``2N + NE - NW`` and the candidate sums) is computed a cycle
ahead, so only ``|W-WW|``, ``|W-NW|``, the threshold compares, the candidate
adds with W, the clamp, the residual add and the final select remain in the
loop.

Register ring
-------------

The register ring is a serial link on ring_clk. ring_sdi is sampled on the
rising edge of ring_clk, and ring_sdo changes after the rising edge. The line
idles at 0. A frame is 24 bits, most significant first:

======== ===========================================
Bits     Field
======== ===========================================
1        start bit (1)
1        write (1) or read (0)
6        register address
16       data
======== ===========================================

The node drives every bit on ring_sdo from the rising edge at which it samples
it on ring_sdi, so the next node takes it one edge later and frames pass
through any further nodes in the chain. In a read
frame, the node puts the register's value into the data field in place of the
bits received. A write frame is repeated unchanged and writes the register
after its last bit. A new frame may start in the cycle after the last data bit.
An address with no register reads 0 and ignores writes. Every node
answers every read, so a ring serves one Taranaki-TBUF, with any other
devices on it only passing frames through.

At each start bit the node asks the clk domain for a snapshot of the status
registers, through a request and acknowledge pair of synchronized signals.
The snapshot is taken in clk and held while the data field is sent. If the
acknowledge has not returned by the first data bit (the core is in reset), a
read of a status register returns 0. CONTROL lives in the ring domain and
reaches clk through synchronizers. The register map is in :doc:`interface`.

Memory BIST
-----------

Writing 1 to CONTROL.bist_start starts memory BIST, unless it is already
running. Starting BIST erases every macro, so the core first drains:

1. req_ready goes low at the next request phase. Requests already accepted are
   answered as usual.
2. The strip writer abandons the strip it is filling and drops entries. The
   strips already in the strip buffers are compressed and written.
3. When the read and write sides are idle, A_MEN and A_BIST_MEN are low on
   every macro for one cycle, A_BIST_EN rises on every macro, and one more idle
   cycle follows.
4. The macros are marched one at a time, banks 0 to 7, strip buffers 0 and 1,
   directory macros 0 to 3. Only the macro under test has A_BIST_MEN high.
   Each collar compares read data locally and keeps a sticky fail bit.
5. After an idle cycle A_BIST_EN falls on every macro, and one more idle
   cycle follows.
6. Every slot is marked unavailable, the ring pointer, the strip number and
   the frame's first strip number return to 0, the strip writer waits for the next frame start, and req_ready rises
   again. STATUS.bist_done is set, BIST_FAIL holds one bit per macro and
   STRIPS reads 0 in both fields.

The march is March C- with solid backgrounds: up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0. It takes 10 accesses per word, about 225,000
cycles (2.6 ms) for all 14 macros. Marching one macro at a time keeps the SRAM
current during BIST near that of the functional workload. A_BIST_CLK is driven
by the same clock as A_CLK. A_DLY, A_BM and A_BIST_BM are tied high.

Test mode
---------

With test_mode high, the test clock muxes put the sen_pclk and ring_clk
registers on clk, the reset synchronizers pass their reset pins straight
through (the synchronous sensor clear follows sen_rst_n inverted), and the
clock gates are enabled by scan_en. There are eight scan
chains. Chain ``i`` is fed from sen_data[i] and ends on pix_data[i], through a
test multiplexer in front of each pixel data pad that selects the chain's end
when test_mode is high. The chains are stitched after placement, balanced to
within one register, grouped by clock branch with a lockup latch where the
group changes, and never end on the first stage of a synchronizer. Each chain holds
at most 1,100 registers, so 1,100 shift cycles with scan_en high flush every
chain with the values on sen_data. In the RTL, the scan-out inputs of the test
multiplexers are tied low, so pix_data reads 0 in test mode there, as it does
in the stitched netlist once the chains hold zeros.

The shift mode is timed with test_mode held high and scan_en left free, so
that both shift paths and capture paths are checked on the merged clock.
The tester drives every input from clk, except the request port, which it
drives from req_clk as the host does, because req_clk keeps running in test
mode. A
capture path from a register that runs on sen_pclk in functional mode to a
clk register meets that register on the same edge through another branch of
the tree, and needs a hold check that no functional mode gives.

Internal interfaces
-------------------

All handshakes are valid and ready: a transfer happens at a clk edge where both
are high. Unless stated otherwise, signals are registered at their source.

Sensor side

================ ===== ======================================================
Signal           Bits  Meaning
================ ===== ======================================================
fifo_write       1     sen_pclk: write an entry
fifo_entry       10    sen_pclk: ``{kind, data}``
fifo_valid       1     clk: the read half holds an entry (show-ahead)
fifo_data        10    clk: the entry at the head
fifo_take        1     clk: the strip writer takes the head
overflow_count   16    clk: synchronized Gray count, as binary
================ ===== ======================================================

Strip writer to read check and status

================ ===== ======================================================
strip_start      1     pulse: a strip was started
strip_number     8     number of that strip (slot and tag)
frame_first      8     number of the first strip of the current frame
frame_active     1     from the start of a frame that is taken to its end
================ ===== ======================================================

Strip handover (strip writer to tile former): ``strip_full[b]`` is set by the
writer and cleared by the tile former. The writer passes, per buffer,
``strip_info[b]``: number (8), line count (4), line word counts (8 x 8) and
tile count (8).

Tile former to compressor: ``row_valid``, ``row`` (64), ``row_index`` (3),
``tile_last`` (last tile of the strip), ``tile`` (7), ``strip`` (8) and
``tile_count`` (8). Back to the tile former: ``tile_taken``, a pulse when a
tile is copied to the output stage, and ``output_clears``.

Compressor to ring writer, one header per tile with its words:
``tile_valid``, ``tile_ready``, ``tile_planes`` (4, k or 9), ``tile_pixel0``
(8), ``tile`` (7), ``strip`` (8), ``tile_last``, ``tile_count`` (8);
``word_valid``, ``word_ready``, ``word`` (64). The header of a tile with words
is presented and taken together with its first word, and the header of the
next tile waits for the last word. Back to the compressor: ``queue_room`` (4,
free places in the word queue) and ``entry_room`` (an entry slot is free).

Ring writer to banks (through the arbiter and crossbar): ``write_valid``,
``write_ready`` (low while the reader holds the bank), ``write_address`` (14),
``write_data`` (64). To the directory: ``entry_write``, ``entry_grant``,
``entry_index`` (12), ``entry`` (32). To the read check: ``write_pointer``
(16), ``strip_done`` pulse with ``done_slot`` (5), ``done_tag`` (3),
``done_tiles`` (8).

Read check to read fetch: ``check_valid``, ``check_accept``,
``check_start`` (16), ``check_planes`` (4) and ``check_pixel0`` (8). Results
come in request order, and the read fetch keeps the order of its slots
itself.

Read fetch to banks: ``read_valid``, ``read_address`` (14). Read data returns
on ``read_data`` (64), the OR of every bank port's read register gated by its
own read flag, three edges after ``read_valid``.

Read fetch to decompressor: the oldest slot, as ``head_valid``,
``head_error``, ``head_planes``, ``head_pixel0`` and ``head_words``
(8 x 64), with ``head_release`` back from the decompressor. head_valid rises
at the edge at which the tile's last word is still one edge away, and the
decompressor reads the words no earlier than the next cycle. head_release
frees the slot and presents the next one in the following cycle. The first
word's read is driven straight from the check register, so that its bank
port loads at edge 4.

Decompressor to pixel out: ``beat_valid``, ``beat_error``, ``beat_pixel``
(8), registered in tbuf_pixel_out at the pads.

Memory BIST to collars: ``bist_mode`` (to every macro's A_BIST_EN),
``bist_select`` (4), ``bist_write``, ``bist_read``, ``bist_address`` (11),
``bist_data`` (1, replicated over the word) and ``bist_expect`` (1); from each
collar a sticky ``bist_fail``. The collar registers a selected command at
edge n, the macro samples it at n+1, the read data is registered at n+2 and
the compare is final at n+4. The fail bits clear when bist_mode rises.
bist_start reaches clk as a one-ring_clk-cycle pulse that clk detects by its
rising edge, so that a ring reset can never look like a new start.
