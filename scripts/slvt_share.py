#!/usr/bin/env python3
"""SLVT share of the instances of the whole engine: eight lanes and the top's own cells."""

import argparse
import re
import sys

LANE_COUNT = 8
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
MACROS = {"bde_lane", "fakeram_256x128"}


class NetlistError(Exception):
    pass


def whole_instance(statement):
    """True for 'MASTER NAME ( ... )' with the pin list closing at the end."""
    match = INSTANCE.match(statement)
    if not match:
        return False
    depth = 0
    for position in range(match.end() - 1, len(statement)):
        character = statement[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position == len(statement) - 1
    return False


def count(path, module):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    # comments and attributes
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    macros = {}
    modules = []
    for number, statement in enumerate(text.split(";"), 1):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
            continue
        if words[0] in KEYWORDS:
            continue
        if not whole_instance(statement.strip()):
            raise NetlistError(f"{path}: statement {number} is not a cell instance: {statement.strip()[:80]}")
        master = words[0]
        if PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        elif master in MACROS:
            macros[master] = macros.get(master, 0) + 1
        else:
            raise NetlistError(f"{path}: statement {number} is no cell of the kit: {statement.strip()[:80]}")

    if not re.search(r"\bendmodule\s*$", text):
        raise NetlistError(f"{path}: does not end with endmodule")
    if modules != [module]:
        raise NetlistError(f"{path}: expected the one module {module}, found {modules or 'none'}")
    if sum(counts.values()) == 0:
        raise NetlistError(f"{path}: no cells")
    return counts, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/bde_lane/final.v", help="lane netlist")
    parser.add_argument("--top", default="build/bde/final.v", help="top netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    try:
        lane, lane_macros = count(args.lane, "bde_lane")
        top, top_macros = count(args.top, "bde")
    except NetlistError as error:
        print(f"slvt share: {error}")
        return 1
    if lane_macros:
        print(f"slvt share: the lane netlist holds macros {lane_macros}")
        return 1
    if top_macros.get("bde_lane") != LANE_COUNT:
        print(f"slvt share: the top holds {top_macros.get('bde_lane', 0)} lanes, not {LANE_COUNT}")
        return 1

    engine = {flavour: LANE_COUNT * lane[flavour] + top[flavour] for flavour in FLAVOURS.values()}
    total = sum(engine.values())
    lines = [f"lane  {args.lane}", f"top   {args.top}", "",
             f"{'flavour':8}{'lane':>10}{'top':>10}{'engine':>12}{'share':>9}"]
    for flavour in FLAVOURS.values():
        lines.append(f"{flavour:8}{lane[flavour]:>10}{top[flavour]:>10}{engine[flavour]:>12}"
                     f"{100.0 * engine[flavour] / total:>8.1f}%")
    lines.append(f"{'all':8}{sum(lane.values()):>10}{sum(top.values()):>10}{total:>12}")
    share = 100.0 * engine["SLVT"] / total
    verdict = "pass" if share <= args.limit else "FAIL"
    lines += ["", f"slvt share {share:.2f}% of {total} instances, limit {args.limit:g}%: {verdict}"]

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(report)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
