#!/usr/bin/env python3
"""Share of the RTL's bits that rose and fell, from Verilator coverage files."""
import argparse
import collections
import sys


def read_points(path, prefix):
    """Return {bit: [rose, fell]} for the toggle points of files under prefix."""
    bits = collections.defaultdict(lambda: [False, False])
    with open(path, encoding="latin-1") as lines:
        first = lines.readline()
        if not first.startswith("# SystemC::Coverage"):
            raise ValueError(f"{path}: not a coverage file")
        for number, line in enumerate(lines, start=2):
            if not line.startswith("C '"):
                raise ValueError(f"{path}:{number}: unparsed line")
            body, _, count = line[3:].rstrip("\n").rpartition("' ")
            fields = dict(item.split("\x02", 1) for item in body.split("\x01") if item)
            if not count.isdigit() or "f" not in fields or "page" not in fields:
                raise ValueError(f"{path}:{number}: unparsed line")
            if not fields["page"].startswith("v_toggle/") or not fields["f"].startswith(prefix):
                continue
            name, _, edge = fields.get("o", "").rpartition(":")
            if edge not in ("0->1", "1->0"):
                raise ValueError(f"{path}:{number}: toggle point without an edge")
            seen = bits[(fields["f"], fields.get("h", ""), name)]
            if int(count) > 0:
                seen[0 if edge == "0->1" else 1] = True
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--min", type=float, required=True, help="lowest passing share in percent")
    parser.add_argument("--prefix", default="rtl/", help="source files counted")
    parser.add_argument("--list", type=int, default=0, help="print this many bits that did not toggle")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    bits = collections.defaultdict(lambda: [False, False])
    try:
        for path in options.files:
            for key, (rose, fell) in read_points(path, options.prefix).items():
                bits[key][0] |= rose
                bits[key][1] |= fell
    except (OSError, ValueError) as error:
        print(f"TOGGLES FAIL: {error}")
        return 1
    if not bits:
        print(f"TOGGLES FAIL: no toggle points in files under {options.prefix}")
        return 1

    toggled = sum(1 for rose, fell in bits.values() if rose and fell)
    share = 100.0 * toggled / len(bits)
    missed = sorted(key for key, (rose, fell) in bits.items() if not (rose and fell))
    for source, scope, name in missed[:options.list]:
        print(f"  {source} {scope} {name}")
    verdict = "PASS" if share >= options.min else "FAIL"
    print(f"TOGGLES {verdict}: {toggled} of {len(bits)} RTL bits rose and fell ({share:.1f}%, at least {options.min:g}% needed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
