Taranaki-TBUF interface
=======================

This page gives what you see at the pins and in the registers of
Taranaki-TBUF, in enough detail to verify the chip from outside. Formats and
internal behaviour are in :doc:`specification`.

Pins
----

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA. Times are at the
pins.

================= ====== ==== ========== ==================================================
Pin               Dir    Bits Clock      Function
================= ====== ==== ========== ==================================================
clk               in     1    -          Core clock, 85.1 MHz, or 100 MHz in the 100 MHz grade
rst_n             in     1    async      Core reset, low active
sen_pclk          in     1    -          Sensor pixel clock, 80 MHz
sen_rst_n         in     1    async      Sensor reset, low active
sen_fval          in     1    sen_pclk   Frame valid
sen_lval          in     1    sen_pclk   Line valid
sen_data          in     8    sen_pclk   Pixel; scan inputs in test mode
req_clk           out    1    -          Request clock, clk / 2
req_valid         in     1    req_clk    Request valid
req_strip         in     8    req_clk    Strip number (slot 4:0, tag 7:5)
req_tile          in     7    req_clk    Tile index in the strip
req_ready         out    1    req_clk    Request can be accepted
pix_clk           out    1    -          Pixel clock, forwarded clk
pix_valid         out    1    pix_clk    Pixel beat
pix_error         out    1    pix_clk    Rejected request beat
pix_data          out    8    pix_clk    Pixel; scan outputs in test mode
ring_clk          in     1    -          Register ring clock, 10 MHz
ring_rst_n        in     1    async      Ring reset, low active
ring_sdi          in     1    ring_clk   Ring serial in
ring_sdo          out    1    ring_clk   Ring serial out
test_mode         in     1    static     Scan test mode
scan_en           in     1    clk        Scan shift enable (test mode)
================= ====== ==== ========== ==================================================

Pin timing
----------

========================= ================================================
Interface                 Timing at the pins
========================= ================================================
sen_data, fval, lval      Valid 5.6 ns after the rising sen_pclk edge, held
                          until the next one
req_valid, strip, tile    Driven by the host 0 to 12.9 ns after the rising
                          req_clk edge, sampled at the next rising edge
req_ready                 Changes after a rising req_clk edge, valid 10.6 ns
                          before the next one
pix_valid, error, data    Change after a rising pix_clk edge, valid 4.7 ns
                          before the next one, into 10 pF
ring_sdi                  Driven 0 to 40 ns after the rising ring_clk edge
ring_sdo                  Valid 40 ns before the next rising ring_clk edge
========================= ================================================

Sensor port
-----------

Pixels are taken while sen_fval and sen_lval are both high, one per rising
sen_pclk edge. A frame starts when sen_fval rises and ends when it falls. The
first line of a frame starts a new strip. A frame whose height is not a
multiple of eight ends with a partial strip. Its missing rows read as zero.
Lines may be up to 1024 pixels long. A strip is as wide as its widest line,
rounded up to eight pixels, and pixels missing from a shorter line read as
zero. Pixels that arrive while the sensor side or the core is in reset, or
while BIST drains or marches, are dropped until the next frame start.
CONTROL.capture is sampled at each frame start. A frame that starts while it
is 0 is dropped whole, and a frame already being taken is taken whole.
At the full pixel rate, small and narrow frames need the blanking that the
Taranaki-TBUF specification (Strips and strip buffers) gives, and frames whose
height is a multiple of eight need only one cycle of line and frame blanking.
A pixel, line end or frame end that finds the sensor FIFO full is dropped and
counts once in OVERFLOW.

Request and pixel ports
-----------------------

The host drives req_valid, req_strip and req_tile from req_clk. A request is
accepted at a rising req_clk edge at which req_valid and req_ready are high.
req_ready is low while rst_n is asserted, while a BIST drain or march is in
progress and while all READ_TILES fetch slots are taken. A fetch slot is freed
while pixel 62 of its answer is rebuilt, two clk cycles before that beat
leaves the pins, or at once for a rejected request when its turn comes. When
all slots were taken, req_ready rises at the next rising req_clk edge after
one is freed.

Every accepted request is answered, in request order, by either:

* 64 beats with pix_valid high and pix_error low, pixel 0 first, in raster
  order inside the tile (pixel ``p`` at row ``p/8``, column ``p%8``), or
* one beat with pix_error high and pix_valid low, when the request is
  rejected.

Between beats pix_valid and pix_error are low. Count beats to delimit tiles.
Without contention from other requests, the first beat of an answer leaves at
most 15 clk cycles after the req_clk edge that accepted it (fewer for a tile
that compresses well). The limit is 20.

A request is rejected when its strip is not one of the completed strips that
the chip still holds, when its tile is at or beyond the strip's width, or when
the ring writer could overwrite the tile before it is fetched. The exact rules
are in the specification (Slot table and request checks).

Registers
---------

The register ring frame is 24 bits: start bit, write bit, 6-bit address and
16-bit data, most significant bit first. The chip drives each bit on ring_sdo
from the rising ring_clk edge at which it samples that bit on ring_sdi, so the
next device on the ring takes it one edge later. Reads return the value in the
data field of the frame as it leaves ring_sdo.

======= ========== ==== ======= ==============================================
Address Name       Type Reset   Fields
======= ========== ==== ======= ==============================================
0x00    ID         ro   0x5442  Chip identifier
0x01    CONTROL    rw   0x0001  bit 0 capture (1 = take frames), sampled at
                                each frame start, so a frame that starts while
                                it is 0 is dropped whole and a frame already
                                being taken is taken whole;
                                bit 1 bist_start (write 1 to start, reads 0);
                                bits 15:2 read 0
0x02    STATUS     ro   0       bit 0 ready (core out of reset, not in BIST);
                                bit 1 bist_busy (ready is 0 and bist_busy 1
                                from the bist_start write to the end of BIST,
                                the drain included); bit 2 bist_done;
                                bit 3 bist_pass (all macros passed), cleared
                                with bist_done when a BIST starts;
                                bit 4 frame_active (a frame is being taken, 0
                                for a dropped frame); bit 5 strip_valid (a
                                strip completed since reset or BIST)
0x03    STRIPS     ro   0       bits 7:0 number of the last completed strip,
                                the last one whose directory entries are all
                                written;
                                bits 15:8 first strip number of the current frame
0x04    OVERFLOW   ro   0       Sensor overflow count (saturates at 65535)
0x05    BIST_FAIL  ro   0       bit i = 1: macro i failed (0 to 7 banks,
                                8 and 9 strip buffers, 10 to 13 directory)
======= ========== ==== ======= ==============================================

STATUS, STRIPS, OVERFLOW and BIST_FAIL come from a snapshot taken in the core
clock domain at the start bit of every frame. While the core is in reset they
read 0. The overflow count is cleared by rst_n and sen_rst_n.

STRIPS tells you which strips the chip keeps. With ``L`` the last completed
strip, the chip keeps ``L`` and the 28 strips before it (mod 256), unless a
reset, the end of BIST or an abandoned strip intervened. It keeps strip
``L - 29`` too, except in a short window around the start of a new strip. A
tile of a kept strip is readable only while the ring still holds its words
(rule 5 in the specification, Slot table and request checks). The ring holds
16 strips of 1024-pixel lines stored raw, so tiles of the older kept strips
can already be overwritten.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is:

=================================== =============================================
Case                                Outcome
=================================== =============================================
Writer and reader on one bank in    The reader wins. The writer's word waits in
one cycle                           its 4-word queue; no data changes.
Writer and reader on one directory  The reader wins. The entry write waits a
macro in one cycle                  cycle. Entries being written belong to a slot
                                    that is unavailable, so the reader's result
                                    for that slot is a rejection either way.
Request for a tile being evicted    Rejected when ``(W - start) mod 65536``
                                    exceeds 16352 at the check. An accepted tile
                                    is always read before it is overwritten.
Request for the strip being filled  Rejected (slot unavailable).
or compressed
Request for an older strip with the Rejected (tag differs).
same slot
Request for a tile beyond the width Rejected.
Two requests for the same tile      Both answered with the same pixels, in order.
Request while BIST drains           Not accepted (req_ready low). Requests
                                    accepted before are answered.
Request after BIST                  Rejected until strips complete again.
Ring access during BIST             Reads work; STATUS shows bist_busy. A second
                                    bist_start is ignored. CONTROL.capture takes
                                    effect after BIST.
Ring access during rst_n            Status reads return 0, CONTROL keeps its value.
                                    A bist_start written then is ignored.
Request in the first cycle after    Accepted if req_ready is high; it is low
rst_n ends                          until the reset synchronizer releases the
                                    core and the first request phase passes.
Sensor frame start in the first     Taken if the FIFO write half is released;
cycle after sen_rst_n ends          otherwise dropped with the rest of the frame.
Ring frame in the first cycle after Taken once the ring synchronizer releases;
ring_rst_n ends                     an earlier start bit is ignored.
=================================== =============================================
