#!/usr/bin/env python3
"""Scan chain trace of a flat netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERT_CELLS = re.compile(r"^sg13g2_(inv|clkinv)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dl")
SCAN_MUX = re.compile(r"u_pixel_out/g_scan\[(\d)\]\.u_mux/u_mux$")
INPUT_GATE = re.compile(r"^sg13g2_and2_")
TEST_MODE = ("u_pad_test_mode", "p2c")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "p2c", "GCLK", "L_HI", "L_LO", "Z"}


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\((.*?)\)(?=\s*(?:,|$))", re.S)
        for line in body.split(";"):
            line = line.strip()
            if not line or line.startswith(("input", "output", "wire", "inout", "endmodule", "assign")):
                if line.startswith("assign"):
                    raise SystemExit(f"trace: assign statements are not handled: {line[:80]}")
                continue
            found = statement.match(line)
            if not found:
                raise SystemExit(f"trace: unparsed statement: {line[:120]}")
            master, name, pins = found.groups()
            name = name.lstrip("\\").rstrip()
            self.masters[name] = master
            for pin, net in connection.findall(pins):
                net = net.strip()
                if not net or net.startswith("{"):
                    continue
                net = net.lstrip("\\").strip()
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def source_of(self, net):
        """Driver of a net, traced back through buffers and pairs of inverters"""
        parity = 0
        for _ in range(30):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            master = self.masters[inst]
            if INVERT_CELLS.match(master):
                parity ^= 1
            elif not PASS_CELLS.match(master):
                return (inst, pin) if parity == 0 else None
            net = self.pins[inst].get("A")
        return None

    def next_stages(self, net):
        """Scan inputs reached from a net through buffers, inverters and the
        test_mode gate of a scan input"""
        found = []
        seen = set()
        frontier = [(net, 0, [])]
        while frontier:
            current, parity, path = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                master = self.masters[inst]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((inst, parity, path))
                elif LOCKUP.match(master) and pin == "D" and inst.startswith("scan_lockup"):
                    found.append((inst, parity, path))
                elif SCAN_MUX.search(inst) and pin == "A1":
                    found.append((inst, parity, path))
                elif PASS_CELLS.match(master) and pin == "A":
                    out = self.pins[inst].get("X")
                    if out:
                        frontier.append((out, parity, path + [inst]))
                elif INVERT_CELLS.match(master) and pin == "A":
                    out = self.pins[inst].get("Y")
                    if out:
                        frontier.append((out, parity ^ 1, path + [inst]))
                elif INPUT_GATE.match(master) and pin == "A" and self.source_of(self.pins[inst].get("B")) == TEST_MODE:
                    out = self.pins[inst].get("X")
                    if out:
                        frontier.append((out, parity, path + [inst]))
        return found

    def forward_to_pad(self, net):
        """Output pads reached from a net through buffers and inverters"""
        pads = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                master = self.masters[inst]
                if master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                    pads.append((inst, parity))
                elif PASS_CELLS.match(master) and pin == "A":
                    frontier.append((self.pins[inst]["X"], parity))
                elif INVERT_CELLS.match(master) and pin == "A":
                    frontier.append((self.pins[inst]["Y"], parity ^ 1))
        return pads


def trace(netlist, chain):
    pad = f"u_pad_sen_data_{chain}"
    if pad not in netlist.masters:
        raise SystemExit(f"trace: no scan input pad {pad}")
    net = netlist.pins[pad].get("p2c")
    flops = latches = parity = 0
    visited = set()
    last = pad
    while True:
        stages = netlist.next_stages(net)
        if len(stages) != 1:
            names = ", ".join(inst for inst, _, _ in stages) or "nothing"
            raise SystemExit(f"trace: chain {chain} after {last} ({flops} flops) reaches {names}")
        inst, step_parity, _ = stages[0]
        parity ^= step_parity
        if inst in visited:
            raise SystemExit(f"trace: chain {chain} loops at {inst}")
        visited.add(inst)
        master = netlist.masters[inst]
        if SCAN_MUX.search(inst):
            index = int(SCAN_MUX.search(inst).group(1))
            if index != chain:
                raise SystemExit(f"trace: chain {chain} ends on the mux of pix_data[{index}]")
            pads = netlist.forward_to_pad(netlist.pins[inst]["X"])
            wanted = f"u_pad_pix_data_{chain}"
            if [name for name, _ in pads] != [wanted]:
                raise SystemExit(f"trace: chain {chain} mux drives {pads}, not {wanted}")
            parity ^= pads[0][1]
            return {"chain": chain, "flops": flops, "latches": latches, "invert": parity, "last": last}
        if LOCKUP.match(master):
            latches += 1
        else:
            flops += 1
        last = inst
        net = netlist.pins[inst]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Trace every chain from its input pad to its output pad
    print(f"trace: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    flops_total = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    for chain in chains:
        print(f"trace: chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"inverted {chain['invert']}, ends on {chain['last']}")

    # Check that the chains hold every scan flop
    stitched = sum(chain["flops"] for chain in chains)
    if stitched != flops_total:
        raise SystemExit(f"trace: {stitched} flops in chains, {flops_total} scan flops in the netlist")
    print(f"trace: {stitched} of {flops_total} scan flops in {CHAINS} chains")

    with open(args.out, "w") as stream:
        for chain in chains:
            stream.write(f"{chain['chain']} {chain['flops']} {chain['latches']} {chain['invert']}\n")


if __name__ == "__main__":
    sys.exit(main())
