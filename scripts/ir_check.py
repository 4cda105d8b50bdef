#!/usr/bin/env python3
"""Static IR drop at 1.25 times the peak current"""

import argparse
import csv
import json
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")
ITEM_TEXT = re.compile(r"^(?P<pct>[-+\d.eE]+) % \(at most [-+\d.eE]+\), (?P<mv>[-+\d.eE]+) mV at (?P<where>\S+) "
                       r"\((?P<x>[-+\d.eE]+), (?P<y>[-+\d.eE]+)\)")


class CheckError(Exception):
    pass


def figure(report, name):
    """A figure of the ir check, wherever the report keeps it"""
    for holder in (report.get("checks", {}).get("ir", {}).get("figures", {}), report.get("figures", {})):
        value = holder.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            return float(value)
    return None


def rails_from_report(report):
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CheckError("the report has no ir check")
    items = {item.get("name"): item for item in ir.get("items", [])}
    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CheckError(f"the report has no item drop/{rail}; ir ran with status {ir.get('status')}: "
                             + "; ".join(entry.get("text", "") for entry in ir.get("items", []))[:300])
        if item.get("status") == "error":
            raise CheckError(f"drop/{rail} did not run: {item.get('text')}")
        found = ITEM_TEXT.match(item.get("text", ""))
        if not found:
            raise CheckError(f"unparsed text of drop/{rail}: {item.get('text')!r}")
        pct = float(found["pct"])
        mv = float(found["mv"])
        if not (math.isfinite(pct) and math.isfinite(mv)) or pct <= 0 or mv <= 0:
            raise CheckError(f"drop/{rail} gives no usable drop: {item.get('text')!r}")
        rails[rail] = {"pct": pct, "mv": mv, "where": found["where"], "x": float(found["x"]), "y": float(found["y"])}
    return rails


def worst_from_csv(path, rail, supply):
    """Largest drop among the pins of one voltage file, in mV"""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    worst = None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Voltage", "X location", "Y location"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed voltage {row.get('Voltage')!r}")
            drop = (supply - volts) if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""))
    if worst is None:
        raise CheckError(f"{path} has no pins")
    return 1e3 * worst[0], worst[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that ran ir")
    parser.add_argument("--ir-dir", help="folder of NET.voltage.csv (default: ir/ beside the report)")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--agree-pct", type=float, default=2.0,
                        help="largest difference between report and voltage files, in percent")
    args = parser.parse_args()

    try:
        # Read the drop of each rail from the report
        if not os.path.exists(args.report):
            raise CheckError(f"{args.report} is missing")
        with open(args.report) as stream:
            report = json.load(stream)
        print(f"ir_check: reading {args.report} (sign-off {report.get('version')}, {report.get('name')})")
        rails = rails_from_report(report)

        # Check the report's overall figures against the rails
        overall_pct = figure(report, "ir_drop_pct")
        overall_mv = figure(report, "ir_drop_mv")
        if overall_pct is None or overall_mv is None:
            raise CheckError("the report lacks the figures ir_drop_pct and ir_drop_mv")
        supply = overall_mv / overall_pct / 10.0
        worst_rail = max(rails.values(), key=lambda rail: rail["pct"])
        if abs(worst_rail["pct"] - overall_pct) > 1e-3 * overall_pct:
            raise CheckError(f"the worst rail gives {worst_rail['pct']:g} %, the figure ir_drop_pct {overall_pct:g} %")
        print(f"ir_check: supply {supply:.3f} V, overall drop {overall_mv:.3g} mV ({overall_pct:.3g} %)")

        # Check each rail against its voltage file
        ir_dir = args.ir_dir or os.path.join(os.path.dirname(args.report), "ir")
        for rail in RAILS:
            mv, where = worst_from_csv(os.path.join(ir_dir, f"{rail}.voltage.csv"), rail, supply)
            reported = rails[rail]["mv"]
            if abs(mv - reported) > args.agree_pct / 100 * reported + 0.01:
                raise CheckError(f"{rail}: {rail}.voltage.csv gives {mv:.4g} mV at {where}, the report {reported:.4g} mV")
    except (CheckError, json.JSONDecodeError, OSError) as error:
        print(f"ir_check: FAIL: {error}")
        return 1

    # Judge each rail at the scaled current
    limit_mv = args.limit_pct / 100 * supply * 1e3
    failed = 0
    print(f"{'rail':<5} {'drop mV':>8} {'x' + format(args.scale, 'g') + ' mV':>9} {'x' + format(args.scale, 'g') + ' %':>8} "
          f"{'limit %':>8} {'margin mV':>10}  worst pin")
    for rail in RAILS:
        measured = rails[rail]
        scaled_mv = args.scale * measured["mv"]
        scaled_pct = args.scale * measured["pct"]
        verdict = scaled_pct <= args.limit_pct
        failed += not verdict
        print(f"{rail:<5} {measured['mv']:8.3f} {scaled_mv:9.3f} {scaled_pct:8.3f} {args.limit_pct:8.2f} "
              f"{limit_mv - scaled_mv:10.3f}  {measured['where']} ({measured['x']:g}, {measured['y']:g})"
              f"{'' if verdict else '  OVER'}")
    if failed:
        print(f"ir_check: FAIL: {failed} rails over {args.limit_pct:g} % at {args.scale:g} times the peak")
        return 1
    print(f"ir_check: pass, both rails within {args.limit_pct:g} % ({limit_mv:.1f} mV) at {args.scale:g} times the peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
