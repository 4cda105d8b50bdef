#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "Z"}
TRACE_MASTERS = re.compile(r"^sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv|dlygate)")
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|inv|clkinv)")


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures += 1


def read_settings(flow, settings):
    """Source the flow's settings and pad order in tclsh and return them."""
    script = """
        source @SETTINGS@
        source @PADS@
        foreach name [lsort [info vars]] {
            if {$name in {env auto_index}} {
                continue
            } elseif {[array exists $name]} {
                foreach key [lsort [array names $name]] { puts [format "%s(%s)\t%s" $name $key [string map {"\n" " "} [set ${name}($key)]]] }
            } elseif {![string match tcl_* $name] && $name ni {env argv argv0 argc auto_path errorCode errorInfo}} {
                puts "$name\t[string map {"\n" " "} [set $name]]"
            }
        }
    """.replace("@SETTINGS@", settings).replace("@PADS@", os.path.join(flow, "pads.tcl"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    return values


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "nets": {}, "rows": [], "special": [], "vias": {}, "tracks": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in m.groups())
        design["rows"].append((x, y, x + count * step))
    for m in re.finditer(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][m.group(4)] = tuple(int(v) for v in m.groups()[:3])
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for m in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        design["vias"][m.group(1)] = m.group(2)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for m in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
        name = m.group(1).replace("\\", "")
        design["components"][name] = {
            "master": m.group(2),
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "orient": place.group(3) if place else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", m.group(2))
        design["nets"][m.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", m.group(2))[1:]:
            words = segment.split()
            if len(words) < 2 or not words[1].isdigit():
                continue
            points = [(int(a), int(b) if b != "*" else None)
                      for a, b in re.findall(r"\( (-?\d+) (-?\d+|\*) \)", segment)]
            via = words[-1] if not words[-1].endswith(")") else None
            design["special"].append((m.group(1), words[0], int(words[1]), points, via))
    return design


def read_via_layers(lef_path, design):
    """Layers of each via that the routing may name, from the technology LEF and the DEF"""
    layers = {}
    name = None
    for line in open(lef_path, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name, layers[words[1]] = words[1], set()
        elif name and words[:1] == ["LAYER"]:
            layers[name].add(words[1])
        elif name and words[:1] == ["END"]:
            name = None
    for via, rule in design["vias"].items():
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rule)
        layers[via] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", rule))
    return layers


def read_routing(path):
    """Layers and vias of every regular net's routing: {net: [(layer or via, is_via)]}"""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routing = {}
    for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        used = []
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", m.group(2))[1:]:
            words = re.sub(r"\( [^)]* \)|RECT|\+.*", " ", segment).split()
            if words:
                used.append((words[0], False))
                used += [(word, True) for word in words[1:]]
        routing[m.group(1).replace("\\", "")] = used
    return routing


def check_routing(check, routing, via_layers, settings):
    """Hold every wire and via of the signal and clock nets to Metal1 and the router's top layer"""
    top = int(settings["route_layers"].split("-")[-1].removeprefix("Metal"))
    metals = [f"Metal{i}" for i in range(1, top + 1)]
    allowed = set(metals) | {f"Via{i}" for i in range(1, top)} | {"Cont"}
    unknown, above = set(), defaultdict(set)
    wires = vias = 0
    for net, used in routing.items():
        for name, is_via in used:
            if is_via:
                vias += 1
                if name not in via_layers:
                    unknown.add(name)
                    continue
                layers = via_layers[name]
            else:
                wires += 1
                layers = {name}
            for layer in layers - allowed:
                above[layer].add(net)
    routed = sum(1 for used in routing.values() if used)
    check.report(routed > 0, f"{routed} signal and clock nets routed ({wires} wire segments, {vias} vias)")
    check.report(not unknown, "every via of the routing is known" + (": " + ", ".join(sorted(unknown)) if unknown else ""))
    found = "; ".join(f"{len(nets)} nets on {layer}, such as {sorted(nets)[0]}" for layer, nets in sorted(above.items()))
    check.report(not above, f"signal and clock routing only on {metals[0]} to {metals[-1]}" + (f": {found}" if found else ""))


def via_layer_box(rule, layer):
    """Box of one metal layer of a generated via, centred on the origin."""
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rule)
    if not layers or layer not in (layers.group(1), layers.group(3)):
        return None
    cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", rule).groups()]
    spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", rule).groups()]
    enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", rule).groups()]
    rows, cols = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", rule).groups())
    width = cols * cut[0] + (cols - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    ex, ey = enclosure[0:2] if layer == layers.group(1) else enclosure[2:4]
    return (-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey)


def macro_box(component, size, dbu):
    width, height = size
    if DEF_ORIENT[component["orient"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_layout(check, design, settings, sizes, classes):
    dbu = design["dbu"]
    um = lambda value: value / dbu
    components = design["components"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(float(settings["row_height"]) * dbu))
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])

    # Utilization of cells and macros over the core
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                    if classes.get(c["master"]) == "CORE" and not c["master"].startswith("sg13g2_fill"))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                     if classes.get(c["master"]) == "BLOCK")
    utilization = 100 * (cell_area + macro_area) / core_area
    target, tolerance = float(settings["utilization_target"]), float(settings["utilization_tolerance"])
    check.report(abs(utilization - target) <= tolerance,
                 f"core utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2,"
                 f" core {core_area / 1e6:.2f} mm2), target {target:.0f} +- {tolerance:.0f}")

    # Every component placed
    unplaced = [n for n, c in components.items() if c["x"] is None]
    check.report(not unplaced, f"every component placed ({len(unplaced)} unplaced)")

    # Macros: found by master and name, turned, on the grids
    macros = {}
    for key, pattern_key, count in (("bank", "bank_pattern", 8), ("strip", "strip_pattern", 2),
                                    ("directory", "directory_pattern", 4)):
        master = settings[f"{key}_master"]
        found = {}
        for name, component in components.items():
            match = re.search(settings[pattern_key], name)
            if component["master"] == master and match:
                found[int(match.group(1))] = (name, component)
        check.report(len(found) == count, f"{count} {key} macros found ({len(found)})")
        macros[key] = found
    expected = {}
    for index in range(8):
        expected[("bank", index)] = "R90" if index < 4 else "R270"
    for index in range(2):
        expected[("strip", index)] = "MX"
    for index in range(4):
        expected[("directory", index)] = "R0" if index < 2 else "MX"
    site = round(float(settings["site_width"]) * dbu)
    row = round(float(settings["row_height"]) * dbu)
    boxes = {}
    wrong_orient, off_grid = [], []
    for (key, index), orient in expected.items():
        if index not in macros[key]:
            continue
        name, component = macros[key][index]
        if DEF_ORIENT[component["orient"]] != orient:
            wrong_orient.append(f"{name} {DEF_ORIENT[component['orient']]}")
        if (component["x"] - core[0]) % site or (component["y"] - core[1]) % row or component["x"] % 5 or component["y"] % 5:
            off_grid.append(name)
        boxes[(key, index)] = macro_box(component, sizes[component["master"]], dbu)
    check.report(not wrong_orient, "macro orientation (banks 0-3 R90, 4-7 R270, strip buffers MX, directory R0 south, MX north)"
                 + (": " + ", ".join(wrong_orient) if wrong_orient else ""))
    check.report(not off_grid, "macros on the site and manufacturing grids" + (": " + ", ".join(off_grid) if off_grid else ""))

    # Bank columns and their south channel
    middle = (core[0] + core[2]) / 2
    columns_ok = all((boxes[("bank", i)][2] <= middle) == (i < 4) for i in range(8) if ("bank", i) in boxes)
    check.report(columns_ok, "banks 0-3 in the west column, 4-7 in the east column")
    south = min((boxes[("bank", i)][1] for i in range(8) if ("bank", i) in boxes), default=core[1])
    space = um(south - core[1])
    check.report(space >= float(settings["bank_south_space"]) - 1e-6,
                 f"bank columns {space:.1f} um above the core's south edge (at least {float(settings['bank_south_space']):.0f})")
    macro_list = list(boxes.values())
    clash = [(a, b) for i, a in enumerate(macro_list) for b in macro_list[i + 1:] if overlaps(a, b)]
    inside = all(core[0] <= b[0] and b[2] <= core[2] and core[1] <= b[1] and b[3] <= core[3] for b in macro_list)
    check.report(not clash and inside, "macros inside the core, none overlapping")

    # Halos: no cell in a macro or its keep-out
    halo = round(float(settings["macro_halo"]) * dbu)
    intruders = []
    for name, component in components.items():
        if classes.get(component["master"]) != "CORE" or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))
        for macro in macro_list:
            if overlaps(box, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)):
                intruders.append(name)
                break
    check.report(not intruders, f"no cell within {um(halo):.0f} um of a macro ({len(intruders)} inside)"
                 + (", such as " + intruders[0] if intruders else ""))

    # Pad order and sides
    die = design["die"]
    sides = defaultdict(list)
    for name, component in components.items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        x, y = component["x"], component["y"]
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        side = min(distances, key=distances.get)
        sides[side].append((x if side in ("south", "north") else y, name))
    for side in ("south", "west", "north", "east"):
        found = [name for _, name in sorted(sides[side])]
        wanted = settings[f"pad_order({side})"].split()
        first = next((f"{a} where {b} belongs" for a, b in zip(found, wanted) if a != b), "")
        check.report(found == wanted, f"pad order on the {side} side ({len(found)} pads)" + (f": {first}" if first else ""))

    # Signals stay below the grid's layers
    grid_layers = set(settings["grid_layers"].split())
    top_signal = settings["route_layers"].split("-")[-1]
    allowed = {f"Metal{i}" for i in range(1, 6)}
    check.report(top_signal in allowed and not grid_layers & allowed,
                 f"signals route up to {top_signal}, the grid alone uses {' and '.join(sorted(grid_layers))}")
    foreign = {net for net, layer, *_ in design["special"] if layer in grid_layers and net not in ("VDD", "VSS")}
    check.report(not foreign, "only VDD and VSS on the grid's layers" + (": " + ", ".join(sorted(foreign)) if foreign else ""))

    # Metal5 rows over each bank blocked by the grid
    check_bank_rows(check, design, settings, boxes)


def check_bank_rows(check, design, settings, boxes):
    dbu = design["dbu"]
    start, count, step = design["tracks"]["Metal5"]
    keep_away = round(0.24 * dbu) + round(0.1 * dbu)
    shapes = []
    for net, layer, width, points, via in design["special"]:
        if net not in ("VDD", "VSS"):
            continue
        if via:
            rule = design["vias"].get(via, "")
            box = via_layer_box(rule, "Metal5")
            if box and points:
                x, y = points[-1]
                shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
        if layer == "Metal5" and len(points) >= 2:
            (x1, y1), (x2, y2) = points[0], points[1]
            y2 = y1 if y2 is None else y2
            half = width / 2
            shapes.append((min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - half,
                           max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + half))
    limit = float(settings["bank_blocked_limit"])
    worst = 0.0
    for index in range(8):
        if ("bank", index) not in boxes:
            continue
        bank = boxes[("bank", index)]
        tracks = [start + i * step for i in range(count) if bank[1] <= start + i * step <= bank[3]]
        intervals = sorted((s[1] - keep_away, s[3] + keep_away) for s in shapes
                           if s[0] < bank[2] and bank[0] < s[2] and s[1] < bank[3] and bank[1] < s[3])
        blocked = 0
        position = 0
        for track in tracks:
            while position < len(intervals) and intervals[position][1] < track:
                position += 1
            if any(low <= track <= high for low, high in intervals[position:position + 4]):
                blocked += 1
        share = 100.0 * blocked / max(len(tracks), 1)
        worst = max(worst, share)
        print(f"      bank {index}: {blocked} of {len(tracks)} Metal5 rows blocked ({share:.1f}%)")
    check.report(worst <= limit, f"Metal5 rows blocked over a bank at most {limit:.0f}% (worst {worst:.1f}%)")


def check_scan(check, design, settings):
    components = design["components"]
    scan_masters = set(settings["scan_map"].split()[1::2])
    flops = {n for n, c in components.items() if c["master"] in scan_masters}
    if not flops:
        check.report(False, "scan flops present")
        return
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    if not any(pin == "SCD" for pins in loads.values() for _, pin in pins):
        check.report(False, "scan chains stitched")
        return
    latch = settings["lockup_latch"]

    def branch(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(30):
            if net is None or net not in driver:
                return net
            source, _ = driver[net]
            master = components[source]["master"] if source in components else ""
            if not TRACE_MASTERS.match(master):
                return source
            net = pin_net.get((source, "CLK" if "lgcp" in master else "A"))
        return net

    def next_links(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if (pin == "SCD" and inst in flops) or (pin == "D" and master == latch):
                    found.append(inst)
                elif pin == "A1" and re.search(r"u_pixel_out/g_scan\[\d\]\.u_mux/u_mux$", inst):
                    found.append(inst)
                elif BUFFER_MASTERS.match(master) and pin == "A":
                    out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if out:
                        pending.append(out)
        return found

    def traced_source(net):
        parity = 0
        for _ in range(30):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            master = components[source]["master"] if source in components else ""
            if not BUFFER_MASTERS.match(master):
                return (source, pin) if parity == 0 else None
            if re.match(r"^sg13g2_(inv|clkinv)", master):
                parity ^= 1
            net = pin_net.get((source, "A"))
        return None

    def gated_input(net):
        gate_family = re.sub(r"_\d+$", "", settings["scan_input_gate"])
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if re.sub(r"_\d+$", "", master) == gate_family and pin == "A":
                    if traced_source(pin_net.get((inst, "B"))) == ("u_pad_test_mode", "p2c"):
                        return pin_net.get((inst, "X"))
                elif re.match(r"^sg13g2_(buf|clkbuf|dlygate)", master) and pin == "A":
                    out = pin_net.get((inst, "X"))
                    if out:
                        pending.append(out)
        return None

    lengths, problems, stitched = [], [], set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net = pin_net.get((f"u_pad_sen_data_{chain}", "p2c"))
        gated = gated_input(net)
        if gated is None:
            problems.append(f"chain {chain} has no test_mode gate at its scan input")
        else:
            net = gated
        members, last_flop, last_branch, end = [], None, None, None
        for _ in range(len(flops) + 100):
            links = next_links(net) if net else []
            if len(links) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(members)} flops at {net} ({', '.join(links[:3])})")
                break
            inst = links[0]
            if "g_scan" in inst:
                end = inst
                break
            if components[inst]["master"] == latch:
                net = pin_net.get((inst, "Q"))
                last_branch = None
                continue
            current = branch(inst)
            if last_branch is not None and current != last_branch:
                problems.append(f"chain {chain} changes clock branch without a lockup latch at {inst}")
            members.append(inst)
            stitched.add(inst)
            last_flop, last_branch = inst, current
            net = pin_net.get((inst, "Q"))
        if end and not re.search(rf"g_scan\[{chain}\]", end):
            problems.append(f"chain {chain} ends on {end}")
        if last_flop and re.search(r"sync_stage\[0\]", last_flop):
            problems.append(f"chain {chain} ends on a synchronizer's first stage")
        lengths.append(len(members))
    missing = len(flops - stitched)
    check.report(not problems, f"{chains} chains from sen_data through a test_mode gate to the pix_data muxes" + (": " + "; ".join(problems[:3]) if problems else ""))
    check.report(lengths and max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    check.report(missing == 0, f"every scan flop on a chain ({missing} left out of {len(flops)})")


def check_logs(check, folder, settings):
    goal = float(settings["wns_goal"])
    for mode in settings["modes"].split():
        path = os.path.join(folder, f"timing_3_place_{mode}.sum")
        if not os.path.exists(path):
            check.report(False, f"timing of mode {mode} ({path} missing)")
            continue
        figures = dict(zip(*[iter(open(path).read().split())] * 2))
        wns, unconstrained = float(figures["wns"]), int(figures["unconstrained"])
        check.report(wns >= goal, f"mode {mode}: placed WNS {wns:.3f} ns (goal {goal} ns)")
        check.report(unconstrained == 0, f"mode {mode}: {unconstrained} unconstrained endpoints")
        log = open(os.path.join(folder, f"report_{mode}.log")).read()
        unmatched = re.findall(r"(?:STA-\d+|Warning).*(?:not found|matched no|no objects)", log)
        check.report(not unmatched, f"mode {mode}: every constraint matches" + (f" ({unmatched[0]})" if unmatched else ""))
    log = open(os.path.join(folder, "place.log")).read()
    grid = re.findall(r"supply (VDD|VSS): (\d+) unconnected", log)
    check.report(len(grid) == 2 and all(count == "0" for _, count in grid),
                 "every supply pin on the grid" + (": " + ", ".join(f"{n} {c}" for n, c in grid) if grid else " (no grid check in the log)"))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--flow", default="flow", help="folder of the flow's settings and pad order")
    parser.add_argument("--settings", help="settings file, if not the flow's own")
    parser.add_argument("--flow-logs", help="folder of the flow's logs and timing summaries")
    parser.add_argument("--routed", action="store_true", help="the DEF must be routed: check the routing's layers too")
    args = parser.parse_args()

    settings = read_settings(args.flow, args.settings or os.path.join(args.flow, "settings.tcl"))
    check = Check()
    if args.def_path:
        print(f"checking {args.def_path}")
        lef_files = settings["lef_files"].split()
        sizes, classes = read_lef_sizes(lef_files)
        design = read_def(args.def_path)
        check_layout(check, design, settings, sizes, classes)
        check_scan(check, design, settings)
        if args.routed:
            check_routing(check, read_routing(args.def_path), read_via_layers(lef_files[0], design), settings)
    if args.flow_logs:
        print(f"checking the logs in {args.flow_logs}")
        check_logs(check, args.flow_logs, settings)
    print(f"{check.failures} check(s) failed" if check.failures else "floorplan checks passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
