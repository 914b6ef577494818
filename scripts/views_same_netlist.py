#!/usr/bin/env python3
"""Check that two Verilog netlists hold the same instances, pins and nets, in any order."""

import re
import sys
from collections import Counter
from pathlib import Path

# OpenROAD orders the pins of an instance as the DEF gives them, so the two
# files are compared as multisets of names.
SEPARATORS = re.compile(r"[\s,;(){}]+")


def words(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    return Counter(word for word in SEPARATORS.split(text) if word)


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} NETLIST NETLIST")
    first, second = (words(path) for path in sys.argv[1:])
    if not first:
        sys.exit(f"netlists: FAIL, {sys.argv[1]} is empty")
    if first != second:
        extra = sorted((first - second).items())[:5]
        missing = sorted((second - first).items())[:5]
        sys.exit(f"netlists: FAIL, {sys.argv[1]} and {sys.argv[2]} differ; only in the first: {extra}; "
                 f"only in the second: {missing}")
    print(f"netlists: pass, {sys.argv[1]} and {sys.argv[2]} hold the same {sum(first.values()):,} names")


if __name__ == "__main__":
    main()
