#!/usr/bin/env python3
# Taranaki-TBUF reference model

import argparse
import os
import random
import sys

TILE_PIXELS = 64
RING_WORDS = 16384
POINTER_BITS = 16
GUARD_MARGIN = 32
SLOTS = 32
TILES_PER_STRIP = 128
LINE_PIXELS = 1024
WORDS_PER_LINE = LINE_PIXELS // 8

BRANCHES = ("row0", "col0", "west", "north", "blend_west", "blend3_west",
            "blend_north", "blend3_north", "smooth")


# Prediction

def clamp(value):
    return min(255, max(0, value))


def neighbours(x, p):
    """Return (W, N, NW, WW, NE, NN, NNE) of pixel p, with edge substitutes."""
    r, c = divmod(p, 8)
    west = x[p - 1]
    north = x[p - 8]
    north_west = x[p - 9]
    west_west = west if c == 1 else x[p - 2]
    north_east = north if c == 7 else x[p - 7]
    north_north = north if r == 1 else x[p - 16]
    north_north_east = north_east if (r == 1 or c == 7) else x[p - 15]
    return west, north, north_west, west_west, north_east, north_north, north_north_east


def unclamped_prediction(x, p):
    """Return (P before the clamp, branch) for pixel p > 0 of x."""
    r, c = divmod(p, 8)
    if r == 0:
        return x[p - 1], "row0"
    if c == 0:
        return x[p - 8], "col0"

    w, n, nw, ww, ne, nn, nne = neighbours(x, p)
    dh = abs(w - ww) + abs(n - nw) + abs(n - ne)
    dv = abs(w - nw) + abs(n - nn) + abs(ne - nne)
    d = dv - dh
    s = 2 * w + 2 * n + ne - nw

    # Python's >> on int is an arithmetic shift, as the format requires
    if d > 80:
        return w, "west"
    if d < -80:
        return n, "north"
    if d > 32:
        return (s + 4 * w) >> 3, "blend_west"
    if d > 8:
        return (3 * s + 4 * w) >> 4, "blend3_west"
    if d < -32:
        return (s + 4 * n) >> 3, "blend_north"
    if d < -8:
        return (3 * s + 4 * n) >> 4, "blend3_north"
    return s >> 2, "smooth"


def predict(x, p):
    """Return (P, branch) for pixel p > 0 from the pixels before it in x."""
    value, branch = unclamped_prediction(x, p)
    return clamp(value), branch


def zigzag(e):
    return 2 * e if e >= 0 else -2 * e - 1


def unzigzag(m):
    return m // 2 if m % 2 == 0 else -(m + 1) // 2


def residuals(pixels):
    """Return the mapped residuals m of pixels 1 to 63 (index 0 unused)."""
    mapped = [0] * TILE_PIXELS
    for p in range(1, TILE_PIXELS):
        prediction, _ = predict(pixels, p)
        mapped[p] = zigzag(pixels[p] - prediction)
    return mapped


def branches(pixels):
    """Return the prediction branch taken by each of pixels 1 to 63."""
    return [predict(pixels, p)[1] for p in range(1, TILE_PIXELS)]


# Bit planes

def planes(values, count):
    """Return count words, word j holding bit j of values[1..63] at bit p."""
    words = []
    for j in range(count):
        word = 0
        for p in range(1, TILE_PIXELS):
            word |= ((values[p] >> j) & 1) << p
        words.append(word)
    return words


def unplanes(words):
    values = [0] * TILE_PIXELS
    for j, word in enumerate(words):
        for p in range(1, TILE_PIXELS):
            values[p] |= ((word >> p) & 1) << j
    return values


# Tile compression

def compress_tile(pixels):
    """Return (k, pixel0, words) for a tile of 64 pixels in raster order."""
    if len(pixels) != TILE_PIXELS or any(not 0 <= v <= 255 for v in pixels):
        raise ValueError("a tile is 64 pixels of 0 to 255")
    mapped = residuals(pixels)
    k = max(mapped[1:]).bit_length()
    if k == 9:
        return 9, pixels[0], planes(pixels, 8)
    return k, pixels[0], planes(mapped, k)


def decompress_tile(k, pixel0, words):
    """Rebuild the 64 pixels of a tile from its plane count, pixel 0 and words."""
    expected = 8 if k == 9 else k
    if not 0 <= k <= 9 or len(words) != expected:
        raise ValueError(f"plane count {k} with {len(words)} words")
    if any(word & 1 for word in words):
        raise ValueError("bit 0 of a stored word is set")
    values = unplanes(words)
    if k == 9:
        values[0] = pixel0
        return values

    pixels = [0] * TILE_PIXELS
    pixels[0] = pixel0
    for p in range(1, TILE_PIXELS):
        prediction, _ = predict(pixels, p)
        pixel = prediction + unzigzag(values[p])
        if not 0 <= pixel <= 255:
            raise ValueError(f"pixel {p} rebuilds to {pixel}")
        pixels[p] = pixel
    return pixels


def stored_words(k):
    return 8 if k == 9 else k


# Directory entries and addresses

def pack_entry(start, k, pixel0, tag, valid=1):
    return ((valid & 1) << 31 | (tag & 7) << 28 | (pixel0 & 0xFF) << 20
            | (k & 0xF) << 16 | (start & 0xFFFF))


def unpack_entry(entry):
    return {
        "start": entry & 0xFFFF,
        "k": (entry >> 16) & 0xF,
        "pixel0": (entry >> 20) & 0xFF,
        "tag": (entry >> 28) & 7,
        "valid": (entry >> 31) & 1,
    }


def ring_location(address):
    """Return (bank, row) of a 14-bit ring word address."""
    address &= RING_WORDS - 1
    return address & 7, address >> 3


def directory_location(slot, tile):
    """Return (macro, address) of the directory entry of a slot and tile."""
    index = slot * TILES_PER_STRIP + tile
    return index >> 10, index & 0x3FF


def strip_fields(number):
    """Return (slot, tag) of an 8-bit strip number."""
    return number & 31, (number >> 5) & 7


# Pixel FIFO entries

KIND_PIXEL, KIND_LINE, KIND_FRAME, KIND_END = range(4)


def fifo_entry(kind, data):
    return (kind << 8) | (data & 0xFF)


def frame_entries(frame, joint_end=False):
    """Code a frame (a list of lines of pixels) as 10-bit FIFO entries.

    Every line is followed by a line end and the frame by a frame end. With
    joint_end the last line and the frame end in the same cycle, so only the
    frame end is written.
    """
    entries = []
    for row, line in enumerate(frame):
        for column, pixel in enumerate(line):
            if column == 0:
                kind = KIND_FRAME if row == 0 else KIND_LINE
            else:
                kind = KIND_PIXEL
            entries.append(fifo_entry(kind, pixel))
        if not (joint_end and row == len(frame) - 1):
            entries.append(fifo_entry(KIND_END, 0))
    entries.append(fifo_entry(KIND_END, 1))
    return entries


# Strips

class Strip:
    """A handed-over strip buffer and its strip information."""

    def __init__(self, number):
        self.number = number & 0xFF
        self.line_words = [0] * 8
        self.lines = 0
        self.words = {}

    @property
    def tile_count(self):
        return max(self.line_words)

    def tile_rows(self, tile):
        """Return the eight words that the tile former reads for a tile."""
        rows = []
        for row in range(8):
            if row >= self.lines or tile >= self.line_words[row]:
                rows.append(0)
            else:
                rows.append(self.words.get(row * WORDS_PER_LINE + tile, 0))
        return rows

    def tile_pixels(self, tile):
        pixels = []
        for word in self.tile_rows(tile):
            pixels.extend((word >> (8 * i)) & 0xFF for i in range(8))
        return pixels

    def tiles(self):
        return [self.tile_pixels(t) for t in range(self.tile_count)]


class StripWriter:
    """Strip writer fed with FIFO entries, without back-pressure."""

    def __init__(self, number=0):
        self.number = number & 0xFF
        self.taking = False
        self.strip = None
        self.line = None
        self.finished = []

    def _close_line(self):
        if self.line is None:
            return
        pixels = self.line[:LINE_PIXELS]
        row = self.strip.lines
        for c in range(0, len(pixels), 8):
            chunk = pixels[c:c + 8]
            word = 0
            for i, pixel in enumerate(chunk):
                word |= pixel << (8 * i)
            self.strip.words[row * WORDS_PER_LINE + c // 8] = word
        self.strip.line_words[row] = (len(pixels) + 7) // 8
        self.strip.lines += 1
        self.line = None
        if self.strip.lines == 8:
            self._close_strip()

    def _close_strip(self):
        if self.strip is not None and self.strip.lines > 0:
            self.finished.append(self.strip)
        self.strip = None

    def _start_line(self):
        if self.strip is None:
            self.strip = Strip(self.number)
            self.number = (self.number + 1) & 0xFF
        self.line = []

    def take(self, entry):
        kind, data = entry >> 8, entry & 0xFF
        if kind == KIND_FRAME:
            self._close_line()
            self._close_strip()
            self.taking = True
        if not self.taking:
            return

        if kind in (KIND_FRAME, KIND_LINE):
            self._close_line()
            self._start_line()
            self.line.append(data)
        elif kind == KIND_PIXEL:
            if self.line is not None:
                self.line.append(data)
        else:
            self._close_line()
            if data & 1:
                self._close_strip()

    def take_all(self, entries):
        for entry in entries:
            self.take(entry)
        finished, self.finished = self.finished, []
        return finished


def frame_strips(frame, first_number=0):
    """Return the strips of a frame as the strip writer hands them over."""
    strips = []
    number = first_number
    for top in range(0, len(frame), 8):
        strip = Strip(number)
        number += 1
        for row, line in enumerate(frame[top:top + 8]):
            pixels = line[:LINE_PIXELS]
            for c in range(0, len(pixels), 8):
                word = 0
                for i, pixel in enumerate(pixels[c:c + 8]):
                    word |= pixel << (8 * i)
                strip.words[row * WORDS_PER_LINE + c // 8] = word
            strip.line_words[row] = (len(pixels) + 7) // 8
            strip.lines += 1
        strips.append(strip)
    return strips


# Slot table, ring writer and request checks

ACCEPT = 0


class TileBuffer:
    """Slot table, directory, ring and write pointer, with the request checks.

    The sizes can be scaled down together for the protocol models. Rejection
    rules are numbered as in the specification, 0 is an acceptance.
    """

    def __init__(self, ring_words=RING_WORDS, pointer_bits=POINTER_BITS,
                 margin=GUARD_MARGIN, slots=SLOTS, tiles=TILES_PER_STRIP,
                 tag_bits=3):
        self.ring_words = ring_words
        self.pointer_mask = (1 << pointer_bits) - 1
        self.margin = margin
        self.slots = slots
        self.tiles = tiles
        self.tag_mask = (1 << tag_bits) - 1
        self.slot_bits = slots.bit_length() - 1
        self.reset()

    def reset(self):
        """Apply rst_n: the ring and the directory keep their contents."""
        self.write_pointer = 0
        self.complete = [False] * self.slots
        self.slot_tag = [0] * self.slots
        self.slot_tiles = [0] * self.slots
        if not hasattr(self, "ring"):
            self.ring = [0] * self.ring_words
            self.directory = [0] * (self.slots * self.tiles)

    def split(self, number):
        return number & (self.slots - 1), (number >> self.slot_bits) & self.tag_mask

    # Writer side

    def start_strip(self, number):
        slot, _ = self.split(number)
        self.complete[slot] = False

    def write_tile(self, number, tile, k, pixel0, words):
        slot, tag = self.split(number)
        start = self.write_pointer
        for word in words:
            self.ring[self.write_pointer % self.ring_words] = word
            self.write_pointer = (self.write_pointer + 1) & self.pointer_mask
        self.directory[slot * self.tiles + tile] = pack_entry(start, k, pixel0, tag)
        return start

    def finish_strip(self, number, tile_count):
        slot, tag = self.split(number)
        self.complete[slot] = True
        self.slot_tag[slot] = tag
        self.slot_tiles[slot] = tile_count

    def store_strip(self, strip):
        self.start_strip(strip.number)
        for tile, pixels in enumerate(strip.tiles()):
            self.write_tile(strip.number, tile, *compress_tile(pixels))
        self.finish_strip(strip.number, strip.tile_count)

    # Read side

    def guard_fails(self, start, write_pointer):
        distance = (write_pointer - start) & self.pointer_mask
        return distance > self.ring_words - self.margin

    def check(self, req_strip, req_tile, write_pointer=None):
        """Return (rule, entry fields) for a request, rule 0 when accepted."""
        if write_pointer is None:
            write_pointer = self.write_pointer
        slot, tag = self.split(req_strip)
        if not self.complete[slot]:
            return 1, None
        if self.slot_tag[slot] != tag:
            return 2, None
        if req_tile >= self.slot_tiles[slot]:
            return 3, None
        fields = unpack_entry(self.directory[slot * self.tiles + req_tile])
        if not fields["valid"] or fields["tag"] != tag:
            return 4, fields
        if self.guard_fails(fields["start"], write_pointer):
            return 5, fields
        return ACCEPT, fields

    def read(self, req_strip, req_tile, write_pointer=None):
        """Return the 64 pixels answered to a request, or None for an error beat."""
        rule, fields = self.check(req_strip, req_tile, write_pointer)
        if rule != ACCEPT:
            return None
        count = stored_words(fields["k"])
        words = [self.ring[(fields["start"] + j) % self.ring_words] for j in range(count)]
        return decompress_tile(fields["k"], fields["pixel0"], words)


# Test tiles

def flat_tile(level):
    return [level] * TILE_PIXELS


def gradient_tile(kind, base=0, step=1):
    pixels = []
    for r in range(8):
        for c in range(8):
            offset = {"horizontal": c, "vertical": r, "diagonal": r + c,
                      "antidiagonal": r + 7 - c}[kind]
            pixels.append(clamp(base + step * offset))
    return pixels


def edge_tile(kind, low=16, high=240, position=4):
    pixels = []
    for r in range(8):
        for c in range(8):
            if kind == "vertical":
                high_side = c >= position
            elif kind == "horizontal":
                high_side = r >= position
            else:
                high_side = c + r >= position + 3
            pixels.append(high if high_side else low)
    return pixels


def noise_tile(rng):
    return [rng.randrange(256) for _ in range(TILE_PIXELS)]


def textured_tile(rng, amplitude):
    """Return a smooth random surface with noise, which mixes predictor branches."""
    base = rng.randrange(256)
    slope_r = rng.randint(-12, 12)
    slope_c = rng.randint(-12, 12)
    pixels = []
    for r in range(8):
        for c in range(8):
            value = base + slope_r * r + slope_c * c + rng.randint(-amplitude, amplitude)
            pixels.append(clamp(value))
    return pixels


def blocky_tile(rng):
    """Return a tile of a few random rectangles, which gives strong edges."""
    pixels = [rng.randrange(256)] * TILE_PIXELS
    for _ in range(rng.randint(1, 4)):
        top, left = rng.randrange(8), rng.randrange(8)
        bottom, right = rng.randint(top, 7), rng.randint(left, 7)
        level = rng.randrange(256)
        for r in range(top, bottom + 1):
            for c in range(left, right + 1):
                pixels[8 * r + c] = level
    return pixels


def case_tiles(seed=1):
    """Return (name, pixels) pairs covering the format, in a fixed order."""
    rng = random.Random(seed)
    cases = []
    for level in (0, 1, 127, 128, 200, 255):
        cases.append((f"flat {level}", flat_tile(level)))
    for kind in ("horizontal", "vertical", "diagonal", "antidiagonal"):
        for base, step in ((0, 1), (10, 3), (255, -5), (0, 32), (3, 36)):
            cases.append((f"gradient {kind} {base} {step}", gradient_tile(kind, base, step)))
    for kind in ("vertical", "horizontal", "diagonal"):
        for low, high, position in ((16, 240, 4), (240, 16, 1), (0, 255, 7), (100, 140, 3)):
            cases.append((f"edge {kind} {low} {high} {position}",
                          edge_tile(kind, low, high, position)))
    checker = [255 * ((r + c) % 2) for r in range(8) for c in range(8)]
    cases.append(("checkerboard", checker))
    cases.append(("single 255 at 63", [0] * 63 + [255]))
    cases.append(("single 255 at 1", [0, 255] + [0] * 62))
    cases.append(("residual 510", [255] + [0] * 63))
    cases.append(("one step at 63", [100] * 63 + [99]))
    cases.append(("one step at 9", [100] * 9 + [101] + [100] * 54))
    for n in range(8):
        cases.append((f"noise {n}", noise_tile(rng)))
    for n in range(40):
        cases.append((f"textured {n}", textured_tile(rng, rng.choice((0, 1, 3, 8, 20, 60)))))
    for n in range(30):
        cases.append((f"blocky {n}", blocky_tile(rng)))
    return cases


# Self test

class Tally:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.quiet = quiet

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")

    def section(self, name):
        if not self.quiet:
            print(f"{name}: {self.passed} passed, {self.failed} failed so far")


def check_round_trip(tally, name, pixels, inject=False):
    k, pixel0, words = compress_tile(pixels)
    tally.check(pixel0 == pixels[0], f"{name}: pixel 0")
    tally.check(len(words) == stored_words(k), f"{name}: word count for k={k}")
    tally.check(all(word & 1 == 0 for word in words), f"{name}: bit 0 of a word")
    tally.check(all(0 <= word < 1 << 64 for word in words), f"{name}: word width")
    if inject and words:
        words = [words[0] ^ 2] + words[1:]
    try:
        rebuilt = decompress_tile(k, pixel0, words)
    except ValueError as error:
        tally.check(False, f"{name}: {error}")
        return k
    tally.check(rebuilt == pixels, f"{name}: round trip with k={k}")
    return k


def selftest(inject=False, seed=1, random_tiles=3000):
    tally = Tally()
    rng = random.Random(seed)

    # Check the residual map and the shift
    for e in range(-255, 256):
        tally.check(unzigzag(zigzag(e)) == e and 0 <= zigzag(e) <= 510, f"map of {e}")
    tally.check((-5 >> 2) == -2 and (-1 >> 3) == -1, "arithmetic shift")
    tally.section("residual map")

    # Check predictions worked out by hand
    for corner, expected in (((0, 100, 100, 0), (100, "north")),
                             ((0, 40, 40, 0), (35, "blend_north")),
                             ((0, 0, 0, 20), (12, "blend3_west")),
                             ((255, 0, 0, 0), (0, "smooth"))):
        x = [0] * TILE_PIXELS
        x[0], x[1], x[2], x[8] = corner
        tally.check(predict(x, 9) == expected, f"prediction of {corner}: {predict(x, 9)}")
    tally.section("hand predictions")

    # Check flat tiles
    for level in (0, 1, 127, 128, 200, 255):
        k = check_round_trip(tally, f"flat {level}", flat_tile(level), inject)
        tally.check(k == 0, f"flat {level} takes k=0, got {k}")
    tally.section("flat tiles")

    # Check gradients, edges and the built-in cases
    seen = set()
    for name, pixels in case_tiles(seed):
        k = check_round_trip(tally, name, pixels, inject)
        seen.update(branches(pixels))
        if name.startswith("gradient") and name.endswith(" 0 1"):
            tally.check(k <= 2, f"{name} is cheap, got k={k}")
    tally.section("case tiles")

    # Check that noise falls back to raw
    raw = 0
    for n in range(50):
        raw += check_round_trip(tally, f"noise {n}", noise_tile(rng), inject) == 9
    tally.check(raw >= 45, f"noise falls back to raw ({raw} of 50)")
    tally.check(compress_tile([255] + [0] * 63)[0] == 9, "residual 510 gives k=9")
    tally.section("noise tiles")

    # Check random tiles of every kind
    for n in range(random_tiles):
        kind = n % 3
        if kind == 0:
            pixels = textured_tile(rng, rng.choice((0, 1, 2, 4, 8, 16, 40, 90)))
        elif kind == 1:
            pixels = blocky_tile(rng)
        else:
            pixels = noise_tile(rng)
        check_round_trip(tally, f"random {n}", pixels, inject)
        seen.update(branches(pixels))
    for branch in BRANCHES:
        tally.check(branch in seen, f"branch {branch} is exercised")
    tally.section("random tiles")

    # Check every plane count from 0 to 9
    counts = set()
    for n in range(4000):
        pixels = textured_tile(rng, rng.choice((0, 1, 2, 3, 6, 12, 25, 50, 100, 128)))
        counts.add(compress_tile(pixels)[0])
    counts.update(compress_tile(p)[0] for _, p in case_tiles(seed))
    tally.check(counts == set(range(10)), f"plane counts seen {sorted(counts)}")
    tally.section("plane counts")

    # Check that predictions reach both ends of the clamp
    low = high = 0
    for name, pixels in case_tiles(seed):
        for p in range(1, TILE_PIXELS):
            value = unclamped_prediction(pixels, p)[0]
            low += value < 0
            high += value > 255
    tally.check(low > 0 and high > 0, f"case tiles clamp {low} low and {high} high")
    tally.section("clamp")

    # Check entries, addresses and strip numbers
    for n in range(2000):
        fields = {"start": rng.randrange(1 << 16), "k": rng.randrange(10),
                  "pixel0": rng.randrange(256), "tag": rng.randrange(8), "valid": rng.randrange(2)}
        entry = pack_entry(**fields)
        tally.check(0 <= entry < 1 << 32 and unpack_entry(entry) == fields, f"entry {fields}")
    tally.check(pack_entry(0x1234, 9, 0xAB, 5) == 0xDAB91234, "entry bit layout")
    tally.check(ring_location(0x3FFF) == (7, 2047) and ring_location(9) == (1, 1), "ring location")
    tally.check(directory_location(31, 127) == (3, 1023) and directory_location(8, 0) == (1, 0),
                "directory location")
    tally.check(strip_fields(0xE3) == (3, 7) and strip_fields(0x1F) == (31, 0), "strip fields")
    tally.section("entries")

    # Check strips from frames and from FIFO entries
    for n in range(60):
        height = rng.choice((1, 7, 8, 9, 16, 23))
        widths = [rng.choice((1, 7, 8, 9, 63, 64, 200, 1024, 1030)) for _ in range(height)]
        if n % 4 == 0:
            widths = [rng.randint(1, 1100)] * height
        frame = [[rng.randrange(256) for _ in range(w)] for w in widths]
        first = rng.randrange(256)
        expected = frame_strips(frame, first)
        writer = StripWriter(first)
        got = writer.take_all(frame_entries(frame, joint_end=n % 2 == 1))
        tally.check(len(got) == (height + 7) // 8, f"frame {n}: strip count")
        for a, b in zip(expected, got):
            same = (a.number == b.number and a.lines == b.lines
                    and a.line_words == b.line_words and a.tiles() == b.tiles())
            tally.check(same, f"frame {n}: strip {a.number}")
            tally.check(1 <= a.tile_count <= 128, f"frame {n}: tile count {a.tile_count}")
        wrong = 0
        for strip in expected:
            top = (strip.number - first) % 256 * 8
            for t in range(strip.tile_count):
                pixels = strip.tile_pixels(t)
                for p in range(TILE_PIXELS):
                    y, x = top + p // 8, 8 * t + p % 8
                    inside = y < height and x < min(len(frame[y]), LINE_PIXELS)
                    wrong += pixels[p] != (frame[y][x] if inside else 0)
        tally.check(wrong == 0, f"frame {n}: {wrong} pixels differ from the frame")
    tally.section("strips")

    # Check the request rules on a full-size buffer
    buffer = TileBuffer()
    strips = frame_strips([[rng.randrange(256) for _ in range(40)] for _ in range(16)], 0x3E)
    for strip in strips:
        buffer.store_strip(strip)
    first, second = strips
    tally.check(buffer.read(first.number, 2) == first.tile_pixels(2), "read back a tile")
    tally.check(buffer.check(0x1E, 0)[0] == 2, "rule 2 for an older tag")
    tally.check(buffer.check(first.number, 5)[0] == 3, "rule 3 beyond the width")
    tally.check(buffer.check(0x05, 0)[0] == 1, "rule 1 for an empty slot")
    buffer.start_strip(second.number)
    tally.check(buffer.check(second.number, 0)[0] == 1, "rule 1 for a started strip")
    buffer.finish_strip(second.number, second.tile_count)
    start = buffer.check(first.number, 0)[1]["start"]
    limit = (start + RING_WORDS - GUARD_MARGIN) & 0xFFFF
    tally.check(buffer.check(first.number, 0, limit)[0] == ACCEPT, "guard at the limit")
    tally.check(buffer.check(first.number, 0, limit + 1)[0] == 5, "guard past the limit")
    slot, tag = strip_fields(first.number)
    buffer.directory[slot * TILES_PER_STRIP + 1] &= 0x7FFFFFFF
    tally.check(buffer.check(first.number, 1)[0] == 4, "rule 4 for an invalid entry")
    buffer.reset()
    tally.check(buffer.check(first.number, 0)[0] == 1, "every slot unavailable after reset")
    tally.section("request checks")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return tally.failed == 0


# Case files

def hex_header(handle):
    handle.write("// generated by python3 model/tbuf_model.py cases tests/cases\n")


def tile_value(pixels):
    value = 0
    for p, pixel in enumerate(pixels):
        value |= pixel << (8 * p)
    return value


def expect_value(k, pixel0, words):
    value = (k << 520) | (pixel0 << 512)
    for j, word in enumerate(words):
        value |= word << (64 * j)
    return value


def write_cases(folder, seed=1):
    os.makedirs(folder, exist_ok=True)

    # Write the tile cases
    cases = case_tiles(seed)
    with open(os.path.join(folder, "tiles.hex"), "w") as pixels_file, \
            open(os.path.join(folder, "tiles_expect.hex"), "w") as expect_file, \
            open(os.path.join(folder, "tiles_names.txt"), "w") as names_file:
        hex_header(pixels_file)
        hex_header(expect_file)
        names_file.write("# generated by python3 model/tbuf_model.py cases tests/cases\n")
        for index, (name, pixels) in enumerate(cases):
            k, pixel0, words = compress_tile(pixels)
            pixels_file.write(f"{tile_value(pixels):0128x}\n")
            expect_file.write(f"{expect_value(k, pixel0, words):0131x}\n")
            names_file.write(f"{index} {name} k={k}\n")
    with open(os.path.join(folder, "tiles_count.hex"), "w") as handle:
        hex_header(handle)
        handle.write(f"{len(cases):04x}\n")
    print(f"wrote {len(cases)} tiles")

    # Write the directory entry cases
    rng = random.Random(seed + 1)
    with open(os.path.join(folder, "entries.hex"), "w") as handle:
        hex_header(handle)
        for _ in range(64):
            start, k = rng.randrange(1 << 16), rng.randrange(10)
            pixel0, tag, valid = rng.randrange(256), rng.randrange(8), rng.randrange(2)
            handle.write(f"{start:04x}{k:01x}{pixel0:02x}{tag:01x}{valid:01x}"
                         f"{pack_entry(start, k, pixel0, tag, valid):08x}\n")
    print("wrote 64 entries")

    # Write a frame as FIFO entries and the tiles the tile former should pass on
    rng = random.Random(seed + 2)
    widths = [64, 61, 130, 8, 1, 64, 64, 17, 1030, 40, 40, 9, 300]
    frame = [[rng.randrange(256) for _ in range(width)] for width in widths]
    entries = frame_entries(frame)
    strips = frame_strips(frame, 0)
    with open(os.path.join(folder, "frame_entries.hex"), "w") as handle:
        hex_header(handle)
        for entry in entries:
            handle.write(f"{entry:03x}\n")
    tile_total = 0
    with open(os.path.join(folder, "frame_tiles.hex"), "w") as handle:
        hex_header(handle)
        for strip in strips:
            for t in range(strip.tile_count):
                header = (strip.number << 24 | strip.lines << 20 | t << 8 | strip.tile_count)
                handle.write(f"{header:08x}{tile_value(strip.tile_pixels(t)):0128x}\n")
                tile_total += 1
    with open(os.path.join(folder, "frame_count.hex"), "w") as handle:
        hex_header(handle)
        handle.write(f"{len(entries):04x}\n{tile_total:04x}\n")
    print(f"wrote a frame of {len(entries)} entries and {tile_total} tiles")


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Taranaki-TBUF reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest", help="run the built-in checks")
    test.add_argument("--inject", action="store_true",
                      help="flip a bit in the first stored word of every tile, which must fail")
    test.add_argument("--seed", type=int, default=1)
    cases = commands.add_parser("cases", help="write the case files for the testbenches")
    cases.add_argument("folder")
    cases.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    if args.command == "selftest":
        return 0 if selftest(args.inject, args.seed) else 1
    write_cases(args.folder, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
