#!/usr/bin/env python3
"""Flat timing with the port budgets' reference register named by hand."""
import argparse
import pathlib
import re
import sys

# the reference of each mode's clk_core budgets, as the SDC sets it
REFERENCES = {
    "func": ("core", "clk_core"),
    "shift": ("scan", "scan_clk"),
}


def write_sdc(args):
    variable, clock = REFERENCES[args.mode]
    source = pathlib.Path(args.constraints) / f"bde.{args.mode}.sdc"
    text = source.read_text()
    line = f"set {variable} [at_mean_arrival {clock}]"
    if text.count(line) != 1:
        sys.exit(f"{source}: expected one line '{line}'")
    fixed = f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{args.pin}}}]]"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / source.name).write_text(text.replace(line, fixed))


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"(setup|hold)\s+(bank_ports|clk_core|scan_clk)\s+wns (-?[\d.]+)", line)
        if match:
            figures[(match.group(2), match.group(1))] = float(match.group(3))
        match = re.match(r"design setup wns (-?[\d.]+) hold wns (-?[\d.]+)$", line)
        if match:
            figures[("design", "setup")] = float(match.group(1))
            figures[("design", "hold")] = float(match.group(2))
    for key in [("bank_ports", "setup"), ("bank_ports", "hold"), ("design", "setup"), ("design", "hold")]:
        if key not in figures:
            sys.exit(f"{path}: no {key[0]} {key[1]} line")
    return figures


def table(args):
    folder = pathlib.Path(args.folder)
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    header = ["reference"] + [f"{mode} {corner}" for mode, corner in runs]
    lines = ["\t".join(header)]
    failed = 0
    for name in args.names:
        cells = [name]
        for mode, corner in runs:
            report = folder / name / f"flat_{mode}_{corner.lower()}.txt"
            if not report.exists():
                sys.exit(f"{report}: missing")
            figures = read_report(report)
            setup, hold = figures[("design", "setup")], figures[("design", "hold")]
            bank = (figures[("bank_ports", "setup")], figures[("bank_ports", "hold")])
            if min(setup, hold) < 0:
                failed += 1
            cells.append(f"{setup:.1f} / {hold:.1f} (bank {bank[0]:.1f} / {bank[1]:.1f})")
        lines.append("\t".join(cells))
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    sys.stdout.write(text)
    print(f"flat reference sweep: {failed} of {len(runs) * len(args.names)} runs miss setup or hold")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="write a mode's SDC with the clk_core reference fixed")
    sdc.add_argument("--mode", choices=sorted(REFERENCES), required=True)
    sdc.add_argument("--pin", required=True)
    sdc.add_argument("--constraints", default="constraints")
    sdc.add_argument("--out", required=True)
    summary = commands.add_parser("table", help="worst slacks of each reference")
    summary.add_argument("--folder", required=True)
    summary.add_argument("--names", nargs="+", required=True)
    summary.add_argument("--modes", nargs="+", required=True)
    summary.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "sdc":
        write_sdc(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
