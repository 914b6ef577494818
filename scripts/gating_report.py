#!/usr/bin/env python3
"""Clock gates of a routed level and the activity of their enables.

Reads the final netlist and the activity that sign-off's power check
annotated (activity/activity.tcl in its folder), follows each register's
clock back through the tree to a clock gate or to the free-running root,
and writes one row a unit: registers, enable registers (as the register
names of synthesis show them), registers behind gates, gates, and the share
of clock cycles in which the gates are open on the workload (toggles at a
gate's output over toggles at its clock input), as the mean over gated bits
and the least and most of any gate.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[clean(name)] = (cell, pins)
    if not cells:
        sys.exit(f"{path}: no instances read")
    return cells


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line.startswith("foreach "):
                # the file ends with the loop that applies the table
                break
            match = ACTIVITY.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line")
            key, rate, duty = match.groups()
            activity[key.replace("\\", "")] = (float(rate), float(duty))
    if not activity:
        sys.exit(f"{path}: no activity read")
    return activity


def unit_of(register):
    # the instance path down to the unit: u_queue, g_coherence[0].u_coherence
    parts = register.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="activity.tcl of sign-off's power check")
    parser.add_argument("--clock", required=True, nargs="+", help="clock ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    def gate_of(net):
        seen = 0
        while net not in args.clock:
            seen += 1
            if seen > 64 or net not in drivers:
                return None, net
            name = drivers[net]
            cell, pins = cells[name]
            if cell.startswith("ICG"):
                return name, None
            if not cell.startswith(("BUF", "INV", "HB")):
                # a clock divider's gate or a clock multiplexer: the free tree
                return "", None
            if "A" not in pins:
                return None, net
            net = pins["A"]
        return "", None

    rows = collections.OrderedDict()
    gates = collections.defaultdict(list)
    for name, (cell, pins) in sorted(cells.items()):
        if not (cell.startswith("SDFH") or cell.startswith("DFF")) or "CLK" not in pins:
            continue
        unit = unit_of(name)
        row = rows.setdefault(unit, collections.Counter())
        row["registers"] += 1
        if "$_DFFE_" in name or "$_SDFFE" in name or "$_SDFFCE" in name:
            row["enable"] += 1
        gate, stuck = gate_of(pins["CLK"])
        if gate is None:
            sys.exit(f"{args.netlist}: the clock of {name} stops at net {stuck}")
        if gate:
            row["gated"] += 1
            gates[gate].append(unit)

    open_share = {}
    for gate in gates:
        key = f"{gate}.GCLK"
        if key not in activity:
            sys.exit(f"{args.activity}: no activity for {key}")
        clock = f"{gate}.CLK"
        if clock not in activity or activity[clock][0] <= 0:
            sys.exit(f"{args.activity}: no clock activity for {clock}")
        open_share[gate] = activity[key][0] / activity[clock][0]
    if not gates:
        sys.exit(f"{args.netlist}: no clock gate found")

    with open(args.out, "w") as out:
        out.write("unit\tregisters\tenable_registers\tgated\tgates\topen_mean_pct\topen_min_pct\topen_max_pct\n")
        for unit, row in rows.items():
            own = [gate for gate, units in gates.items() if units[0] == unit]
            bits = sum(len(gates[gate]) for gate in own)
            mean = sum(open_share[gate] * len(gates[gate]) for gate in own) / bits if bits else 0.0
            low = min((open_share[gate] for gate in own), default=0.0)
            high = max((open_share[gate] for gate in own), default=0.0)
            out.write(f"{unit}\t{row['registers']}\t{row['enable']}\t{row['gated']}\t{len(own)}\t"
                      f"{100 * mean:.2f}\t{100 * low:.2f}\t{100 * high:.2f}\n")
        total = collections.Counter()
        for row in rows.values():
            total.update(row)
        bits = sum(len(units) for units in gates.values())
        mean = sum(open_share[gate] * len(units) for gate, units in gates.items()) / bits
        out.write(f"all\t{total['registers']}\t{total['enable']}\t{total['gated']}\t{len(gates)}\t"
                  f"{100 * mean:.2f}\t{100 * min(open_share.values()):.2f}\t{100 * max(open_share.values()):.2f}\n")


if __name__ == "__main__":
    main()
