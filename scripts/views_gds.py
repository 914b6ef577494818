#!/usr/bin/env python3
"""Check that a hand-off GDS holds the layout of every cell it places."""

import argparse
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the one top cell")
    parser.add_argument("--placed", nargs="*", default=[], metavar="CELL=COUNT",
                        help="cells that the top must place this many times")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no layout")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"gds check: FAIL, {arguments.gds} can't be read: {error}")
    errors = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        errors.append(f"top cells are {tops}, not [{arguments.top}]")
    top = layout.cell(arguments.top)

    # placed blocks
    placed = {}
    if top is not None:
        for instance in top.each_inst():
            name = instance.cell.name
            placed[name] = placed.get(name, 0) + instance.size()
    # A block that has layout must place the kit's cells itself, so that an
    # abstract read from its LEF can't pass for its layout.
    blocks = []
    for item in arguments.placed:
        name, _, count = item.partition("=")
        if placed.get(name, 0) != int(count):
            errors.append(f"{arguments.top} places {placed.get(name, 0)} of {name}, not {count}")
        block = layout.cell(name)
        if block is None or name in arguments.empty:
            continue
        cells = sum(instance.size() for instance in block.each_inst() if KIT_CELL.match(instance.cell.name))
        if not cells:
            errors.append(f"{name} places no cell of the kit")
        blocks.append(f"{count} x {name} ({cells:,} kit cells each)")

    # cells without layout
    # A cell counts as empty when neither it nor anything below it has a shape.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() or layout.cell(cell.cell_index()).bbox().empty())
    unexpected = [name for name in empty if name not in arguments.empty]
    if unexpected:
        errors.append(f"cells without layout: {', '.join(unexpected[:20])}")

    kit_cells = [cell for cell in layout.each_cell() if KIT_CELL.match(cell.name)]
    if not kit_cells:
        errors.append("no cell of the kit")
    used = sum(1 for cell in kit_cells if not cell.is_empty())

    for error in errors:
        print(f"gds check: FAIL, {arguments.gds}: {error}")
    if errors:
        sys.exit(1)
    print(f"gds check: pass, {arguments.gds}: top {arguments.top}, {layout.cells()} cells, "
          f"{used} kit cells with layout, blocks: {', '.join(blocks) or 'none'}; "
          f"empty by design: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
