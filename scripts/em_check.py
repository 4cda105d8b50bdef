#!/usr/bin/env python3
"""Supply grid current density at 1.25 times the peak current"""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.01
VIA_REACH_UM = 3.0
MACRO_LEFS = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_*.lef",
              "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef",
              "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: unparsed number {text!r}")


# Technology LEF

def read_limits(path):
    """DC current limit of each layer, in mA per um of width or mA per cut, and the layer order"""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    layers = {}
    order = []
    name = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, start=1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                name = words[1]
                layers[name] = {"type": None, "limit": None, "width": None}
                order.append(name)
            elif words[0] == "END" and name is not None and words[1:2] == [name]:
                name = None
            elif name is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                layers[name]["width"] = number(words[1], f"{path}:{line_number}")
            elif name is not None and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}:{line_number}: unparsed DCCURRENTDENSITY, only one value is read: "
                                     f"{line.strip()}")
                layers[name]["limit"] = number(words[2], f"{path}:{line_number}")
    order = [name for name in order if layers[name]["type"] in ("ROUTING", "CUT")]
    return layers, order


# Macro LEF pins

def read_macro_pins(paths):
    """Shapes of every pin of every macro, in the macro's own frame"""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as stream:
            for line_number, line in enumerate(stream, start=1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                where = f"{path}:{line_number}"
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": defaultdict(list)}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (number(words[1], where), number(words[3], where))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and layer:
                    x0, y0, x1, y1 = (number(value, where) for value in words[1:5])
                    macros[macro]["pins"][pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = layer = None
    return macros


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def place_rect(rect, size, location, orientation):
    corners = [orient(x, y, orientation) for x, y in ((0, 0), (size[0], size[1]))]
    shift_x = location[0] - min(x for x, _ in corners)
    shift_y = location[1] - min(y for _, y in corners)
    ends = [orient(x, y, orientation) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + shift_x for x, _ in ends]
    ys = [y + shift_y for _, y in ends]
    return min(xs), min(ys), max(xs), max(ys)


# DEF

def def_statements(stream, end):
    """Statements of a DEF section, as lists of words"""
    words = []
    for line in stream:
        if line.startswith(end):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def generated_via(words, where):
    """Rectangles of a via that a via rule generated, by layer, around its origin"""
    values = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2),
                       ("OFFSET", 4), ("LAYERS", 3)):
        if key in words:
            at = words.index(key)
            values[key] = words[at + 1:at + 1 + count]
    for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS"):
        if key not in values:
            raise CheckError(f"{where}: via rule without {key}")
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (number(value, where) for value in values["CUTSIZE"])
    space_x, space_y = (number(value, where) for value in values["CUTSPACING"])
    origin_x, origin_y = (number(value, where) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [number(value, where) for value in values.get("OFFSET", ["0"] * 4)]
    enclosure = [number(value, where) for value in values["ENCLOSURE"]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = values["LAYERS"]
    rects = {
        bottom: [(origin_x + offsets[0] - half_x - enclosure[0], origin_y + offsets[1] - half_y - enclosure[1],
                  origin_x + offsets[0] + half_x + enclosure[0], origin_y + offsets[1] + half_y + enclosure[1])],
        cut: [(origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)],
        top: [(origin_x + offsets[2] - half_x - enclosure[2], origin_y + offsets[3] - half_y - enclosure[3],
               origin_x + offsets[2] + half_x + enclosure[2], origin_y + offsets[3] + half_y + enclosure[3])],
    }
    return rects, {cut: rows * columns}


def read_def(path, nets, macros):
    """Supply wires, vias and macro pins of the named nets, in um"""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    dbu = None
    vias = {}
    shapes = {net: defaultdict(list) for net in nets}
    placed_vias = {net: [] for net in nets}
    macro_pins = {net: set() for net in nets}
    placed_macros = []
    macro_line = re.compile(r"^\s*-\s+(\S+)\s+(" + "|".join(map(re.escape, macros)) + r")\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = number(line.split()[3], path)
            elif line.startswith("VIAS"):
                for words in def_statements(stream, "END VIAS"):
                    name = words[1]
                    if "VIARULE" in words:
                        rects, cuts = generated_via(words, f"{path}: via {name}")
                        rects = {layer: [tuple(value / dbu for value in rect) for rect in items]
                                 for layer, items in rects.items()}
                    else:
                        rects, cuts = defaultdict(list), defaultdict(int)
                        for index, word in enumerate(words):
                            if word == "RECT":
                                layer = words[index + 1]
                                values = [number(words[at], f"{path}: via {name}")
                                          for at in (index + 3, index + 4, index + 7, index + 8)]
                                rects[layer].append(tuple(value / dbu for value in values))
                            elif word == "POLYGON":
                                raise CheckError(f"{path}: via {name} has a polygon, which is not read")
                        cuts = {layer: len(items) for layer, items in rects.items()}
                    vias[name] = (rects, cuts)
            elif line.startswith("COMPONENTS") and macros:
                for component in stream:
                    if component.startswith("END COMPONENTS"):
                        break
                    found = macro_line.match(component)
                    if found:
                        placed_macros.append((found[1], found[2], (int(found[3]) / dbu, int(found[4]) / dbu), found[5]))
            elif line.startswith("SPECIALNETS"):
                if dbu is None:
                    raise CheckError(f"{path}: no UNITS before SPECIALNETS")
                for words in def_statements(stream, "END SPECIALNETS"):
                    if words[:1] != ["-"] or words[1] not in shapes:
                        continue
                    read_special_net(words, dbu, vias, shapes[words[1]], placed_vias[words[1]],
                                     macro_pins[words[1]], path)
                break
    if dbu is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")

    # Add the pins of the placed macros to their nets
    for net in nets:
        if not shapes[net]:
            raise CheckError(f"{path}: no special wiring of {net}")
        for instance, master, location, orientation in placed_macros:
            macro = macros[master]
            for pin in macro_pins[net]:
                for layer, *rect in macro["pins"].get(pin, []):
                    shapes[net][layer].append(place_rect(rect, macro["size"], location, orientation))
    return shapes, placed_vias, vias, len(placed_macros)


def read_special_net(words, dbu, vias, shapes, placed_vias, macro_pins, path):
    at = 2
    while at < len(words) and words[at] == "(":
        if words[at + 1] == "*":
            macro_pins.add(words[at + 2])
        at = words.index(")", at) + 1
    layer = None
    width = 0.0
    points = []

    def add_path():
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if layer:
                add_path()
            layer = words[at + 1]
            width = number(words[at + 2], path) / dbu
            points = []
            at += 3
        elif word == "(" and layer:
            close = words.index(")", at)
            x, y = words[at + 1], words[at + 2]
            x = points[-1][0] if x == "*" else number(x, path) / dbu
            y = points[-1][1] if y == "*" else number(y, path) / dbu
            points.append((x, y))
            at = close + 1
        elif word == "RECT" and layer is None:
            rect_layer = words[at + 1]
            values = [number(words[index], path) / dbu for index in (at + 3, at + 4, at + 7, at + 8)]
            shapes[rect_layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])))
            at += 10
        elif layer and word in vias and points:
            x, y = points[-1]
            rects, cuts = vias[word]
            for via_layer, items in rects.items():
                for rect in items:
                    shapes[via_layer].append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
            outline = [(x + rect[0], y + rect[1], x + rect[2], y + rect[3]) for items in rects.values() for rect in items]
            placed_vias.append((word, cuts, (min(r[0] for r in outline), min(r[1] for r in outline),
                                             max(r[2] for r in outline), max(r[3] for r in outline))))
            at += 1
        else:
            at += 1
    if layer:
        add_path()


# Geometry

def index_rects(items, key):
    buckets = defaultdict(list)
    for item in items:
        layer, rect = key(item)
        for bx in range(int(rect[0] // BUCKET_UM), int(rect[2] // BUCKET_UM) + 1):
            for by in range(int(rect[1] // BUCKET_UM), int(rect[3] // BUCKET_UM) + 1):
                buckets[(layer, bx, by)].append(item)
    return buckets


def covers(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def segment_width(buckets, layer, x0, y0, x1, y1):
    """Width of the conductor under a segment, the narrower of its two ends

    At each end the widest shape that holds it counts, so that a segment that
    passes from one abutting cell or shape to the next is judged too.
    """
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    widths = []
    for x, y in ((x0, y0), (x1, y1)):
        found = None
        for _, rect in buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            if covers(rect, x, y):
                across = (rect[3] - rect[1]) if along_x else (rect[2] - rect[0])
                found = across if found is None else max(found, across)
        if found is None:
            return None
        widths.append(found)
    return min(widths)


def find_via(buckets, cut, x0, y0, x1, y1):
    """The placed via with cuts on this layer nearest to the connection's middle"""
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    best = (VIA_REACH_UM, None, None)
    for bx in (int(x // BUCKET_UM) - 1, int(x // BUCKET_UM), int(x // BUCKET_UM) + 1):
        for by in (int(y // BUCKET_UM) - 1, int(y // BUCKET_UM), int(y // BUCKET_UM) + 1):
            for _, (index, via) in buckets.get((cut, bx, by), []):
                outline = via[2]
                distance = math.hypot(max(outline[0] - x, 0, x - outline[2]), max(outline[1] - y, 0, y - outline[3]))
                if distance <= best[0] and (best[1] is None or distance < best[0] or index < best[1]):
                    best = (distance, index, via)
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="ir/ folder of a sign-off run, with NET.current.csv")
    parser.add_argument("--def", dest="def_file", help="the layout that the run read (default: its layout/final.def)")
    parser.add_argument("--lef", default="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--macro-lef", action="append", help="LEF of the macros, globs allowed")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70, help="part of the DC limit allowed")
    parser.add_argument("--worst", type=int, default=3, help="items printed per layer")
    args = parser.parse_args()
    nets = args.nets.split(",")
    def_file = args.def_file or os.path.join(args.ir_dir, os.pardir, "layout", "final.def")
    lef = os.path.expandvars(args.lef)

    try:
        # Read the limits, the macro pins and the supply wiring
        layers, order = read_limits(lef)
        print(f"em_check: limits from {lef}")
        macro_lefs = sorted({path for pattern in (args.macro_lef or MACRO_LEFS)
                             for path in glob.glob(os.path.expandvars(pattern))})
        macros = read_macro_pins(macro_lefs)
        shapes, placed_vias, vias, macro_count = read_def(def_file, nets, macros)
        print(f"em_check: supply wiring from {def_file}, with the pins of {macro_count} macros and pad cells")

        results = defaultdict(list)
        for net in nets:
            path = os.path.join(args.ir_dir, f"{net}.current.csv")
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
            wires = index_rects([(layer, rect) for layer, rects in shapes[net].items() for rect in rects],
                                lambda item: item)
            cut_sites = index_rects([(cut, (index, via)) for index, via in enumerate(placed_vias[net])
                                     for cut in via[1]], lambda item: (item[0], item[1][1][2]))
            via_current = defaultdict(float)
            in_pins = defaultdict(int)
            rows = 0

            # Judge each wire segment, and sum the current of each via
            with open(path, newline="") as stream:
                reader = csv.reader(stream)
                header = [column.strip() for column in next(reader, [])]
                if header != COLUMNS:
                    raise CheckError(f"{path}: columns {header}, expected {COLUMNS}")
                for line_number, row in enumerate(reader, start=2):
                    where = f"{path}:{line_number}"
                    if len(row) != len(COLUMNS):
                        raise CheckError(f"{where}: unparsed line {','.join(row)!r}")
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    x0, y0, x1, y1, amperes = (number(row[index], where) for index in (1, 2, 4, 5, 6))
                    if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                        raise CheckError(f"{where}: a value is not a number")
                    for layer in (layer0, layer1):
                        if layer not in order:
                            raise CheckError(f"{where}: layer {layer} is not a layer of the technology LEF")
                    rows += 1
                    milliamps = abs(amperes) * 1e3 * args.scale
                    if layer0 == layer1:
                        limit = layers[layer0]["limit"]
                        if limit is None:
                            raise CheckError(f"{where}: {layer0} has no DCCURRENTDENSITY")
                        width = segment_width(wires, layer0, x0, y0, x1, y1)
                        place = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide" if width else ""

                        # A segment outside the wiring and the macro and pad pins lies in a standard cell's pin or
                        # a bond pad, whose shapes are not read: take the layer's minimum width, which can only
                        # overstate the density
                        if width is None:
                            width = layers[layer0]["width"]
                            if width is None:
                                raise CheckError(f"{where}: no {net} shape on {layer0} holds ({x0:g}, {y0:g}) "
                                                 f"to ({x1:g}, {y1:g}), and {layer0} has no WIDTH")
                            in_pins[layer0] += 1
                            place = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), outside the known shapes, taken {width:g} um wide"
                        allowed = args.share * limit * width
                        results[layer0].append((milliamps / allowed, milliamps, allowed, net, place))
                        continue
                    lower, upper = sorted((layer0, layer1), key=order.index)
                    cut = order[order.index(lower) + 1]
                    if order.index(upper) != order.index(lower) + 2 or layers[cut]["type"] != "CUT":
                        raise CheckError(f"{where}: {layer0} and {layer1} are not joined by one cut layer")
                    index, via = find_via(cut_sites, cut, x0, y0, x1, y1)
                    if via is None:
                        raise CheckError(f"{where}: no {net} via on {cut} between ({x0:g}, {y0:g}) and ({x1:g}, {y1:g})")
                    via_current[(cut, index)] += milliamps
            if rows == 0:
                raise CheckError(f"{path} has no segments")
            print(f"em_check: {net}: {rows} segments and vias in {path}")
            for layer, count in sorted(in_pins.items()):
                print(f"em_check: {net}: {count} segments on {layer} lie outside the wiring and the macro and pad pins, "
                      f"and are judged at the minimum width of {layers[layer]['width']:g} um")

            # Judge each via against the limit of all its cuts
            for (cut, index), milliamps in via_current.items():
                name, cuts, outline = placed_vias[net][index]
                limit = layers[cut]["limit"]
                if limit is None:
                    raise CheckError(f"{cut} has no DCCURRENTDENSITY")
                allowed = args.share * limit * cuts[cut]
                middle = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
                results[cut].append((milliamps / allowed, milliamps, allowed, net,
                                     f"({middle[0]:.2f}, {middle[1]:.2f}), {cuts[cut]} cuts of {name}"))
    except (CheckError, OSError) as error:
        print(f"em_check: FAIL: {error}")
        return 1

    return report(results, order, args)


def report(results, order, args):
    over = 0
    print(f"{'layer':<10} {'items':>7} {'worst mA':>9} {'allowed mA':>11} {'used':>6}  place")
    for layer in order:
        items = results.get(layer)
        if not items:
            continue
        items.sort(key=lambda item: item[0], reverse=True)
        layer_over = sum(1 for item in items if item[0] > 1.0)
        over += layer_over
        for rank, (use, milliamps, allowed, net, place) in enumerate(items[:args.worst]):
            print(f"{layer if rank == 0 else '':<10} {str(len(items)) if rank == 0 else '':>7} {milliamps:9.4g} "
                  f"{allowed:11.4g} {100 * use:5.1f}%  {net} {place}{'  OVER' if use > 1.0 else ''}")
        print(f"{'':<10} margin {100 * (1 - items[0][0]):.1f}% of the allowed current, {layer_over} over")
    if over:
        print(f"em_check: FAIL: {over} items over {100 * args.share:g}% of the DC limit at {args.scale:g} times the peak")
        return 1
    print(f"em_check: pass, every segment and via within {100 * args.share:g}% of the DC limit at "
          f"{args.scale:g} times the peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
