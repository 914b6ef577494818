#!/usr/bin/env python3
"""Judge the flat timing and clock reports of the engine against their targets."""

import argparse
import re
import sys
from pathlib import Path

LANES = [f"u_lane{index}" for index in range(8)]
MODE_CLOCKS = {"func": ["clk_core", "clk_div2", "clk_div4", "clk_fab"], "shift": ["scan_clk"]}
DOMAINS = ["clk_core", "clk_div2", "clk_div4", "clk_fab"]
DIVIDED = ["clk_div2", "clk_div4"]
RELATED = ["clk_core", "clk_div2", "clk_div4"]
HANDSHAKES = ["clk_fab_to_clk_core", "clk_fab_to_clk_div2", "clk_fab_to_clk_div4",
              "clk_core_to_clk_fab", "clk_div2_to_clk_fab", "clk_div4_to_clk_fab"]

# Physical cells have no timing view, and some nets may lack parasitics.
PHYSICAL_CELL = re.compile(r"\[WARNING ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S* has no liberty cell")
UNANNOTATED = re.compile(r"\[WARNING STA-3366\] (\d+) nets have no parasitics")
ANNOTATION = re.compile(r"annotation (\S+) +unannotated (\d+) partial (\d+) unloaded (\d+)$")


class Verdict:
    def __init__(self):
        self.failed = False

    def judge(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failed = True

    def fail(self, text):
        self.judge(False, text)


def read_lines(path, verdict, what):
    path = Path(path)
    if not path.is_file():
        verdict.fail(f"{what}: no report {path}")
        return None
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
    if not any(lines):
        verdict.fail(f"{what}: {path} is empty")
        return None
    return lines


def check_session(log, status, unannotated_limit, verdict, what):
    """The session's exit status and every warning or error in its log."""
    if status != 0:
        verdict.fail(f"{what}: the session ended with exit status {status} ({log})")
    lines = read_lines(log, verdict, what)
    if lines is None:
        return
    unexpected = []
    for line in lines:
        if line.startswith("[ERROR") or line.startswith("Error"):
            unexpected.append(line)
        elif "[WARNING" in line:
            count = UNANNOTATED.search(line)
            if PHYSICAL_CELL.search(line):
                continue
            if count and int(count.group(1)) <= unannotated_limit:
                continue
            unexpected.append(line)
    for line in unexpected[:5]:
        print(f"      {line}")
    verdict.judge(not unexpected, f"{what}: {len(unexpected)} unexpected warnings or errors in {log}")


def check_annotation(lines, unannotated_limit, verdict, what):
    """Each lane copy and the top must carry their parasitics."""
    counts = {}
    for line in lines:
        match = ANNOTATION.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2)) + int(match.group(3))
    for level in LANES + ["top"]:
        if level not in counts:
            verdict.fail(f"{what}: no annotation line for {level}")
        elif counts[level] > unannotated_limit:
            verdict.fail(f"{what}: {level} has {counts[level]} loaded drivers without parasitics")
    total = sum(counts.values())
    verdict.judge(total <= unannotated_limit,
                  f"{what}: {total} loaded drivers without parasitics (at most {unannotated_limit})")


def timing(arguments):
    verdict = Verdict()
    what = f"{arguments.mode} {arguments.corner}"
    check_session(arguments.log, arguments.status, arguments.unannotated, verdict, what)
    lines = read_lines(arguments.report, verdict, what)
    if lines is None:
        return 1

    slack = {}
    failing = {}
    header = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("mode", "corner", "lane_netlist", "lane_spef", "top_netlist", "top_spef") and len(words) == 2:
            header[words[0]] = words[1]
        elif ANNOTATION.match(line):
            pass
        elif words[0] in ("setup", "hold") and len(words) == 3 and words[2] == "none":
            slack[(words[0], words[1])] = None
        elif words[0] in ("setup", "hold") and len(words) == 10 and words[2::2] == ["wns", "tns", "failing", "endpoints"]:
            slack[(words[0], words[1])] = float(words[3])
            failing[(words[0], words[1])] = int(words[7])
        elif words[0] in ("setup", "hold") and len(words) == 6 and words[1] == "inside_lanes" and words[4] == "lane":
            slack[(words[0], "inside_lanes")] = float(words[3])
        elif len(words) == 7 and words[:3] == ["design", "setup", "wns"] and words[4:6] == ["hold", "wns"]:
            slack[("setup", "design")] = float(words[3])
            slack[("hold", "design")] = float(words[6])
        else:
            verdict.fail(f"{what}: unparsed line in {arguments.report}: {line}")

    if header.get("mode") != arguments.mode or header.get("corner") != arguments.corner:
        verdict.fail(f"{what}: the report is of mode {header.get('mode')} at {header.get('corner')}")
    check_annotation(lines, arguments.unannotated, verdict, what)
    for group in MODE_CLOCKS[arguments.mode] + ["bank_ports", "inside_lanes", "design"]:
        for check in ("setup", "hold"):
            if slack.get((check, group)) is None:
                verdict.fail(f"{what}: no {check} slack of {group}")

    for (check, group), value in sorted(slack.items()):
        if value is not None and value < 0:
            endpoints = f", {failing[(check, group)]} failing endpoints" if (check, group) in failing else ""
            print(f"      {check} {group} {value:.1f} ps{endpoints}")
    # The bank-port lines repeat endpoints of the clock groups.
    count = {check: sum(value for (side, group), value in failing.items() if side == check and group != "bank_ports")
             for check in ("setup", "hold")}
    figure = {key: "none" if value is None else f"{value:.1f}" for key, value in slack.items()}
    setup = slack.get(("setup", "design"))
    hold = slack.get(("hold", "design"))
    if setup is not None and hold is not None:
        verdict.judge(setup >= 0 and hold >= 0,
                      f"{what}: setup wns {setup:.1f} ps ({count['setup']} failing endpoints), "
                      f"hold wns {hold:.1f} ps ({count['hold']} failing); "
                      f"bank ports setup {figure.get(('setup', 'bank_ports'))}, hold {figure.get(('hold', 'bank_ports'))} ps; "
                      f"inside lanes setup {figure.get(('setup', 'inside_lanes'))}, "
                      f"hold {figure.get(('hold', 'inside_lanes'))} ps; run time {arguments.seconds} s")
    return 1 if verdict.failed else 0


def read_figures(path, verdict, what):
    lines = read_lines(path, verdict, what)
    if lines is None:
        return None, None
    figures = {}
    for line in lines:
        words = line.split(None, 1)
        if not words:
            continue
        if ANNOTATION.match(line):
            continue
        if len(words) != 2:
            verdict.fail(f"{what}: unparsed line in {path}: {line}")
            continue
        figures[words[0]] = words[1]
    return figures, lines


def number(figures, key, verdict, what):
    if key not in figures:
        verdict.fail(f"{what}: no {key} in the report")
        return None
    try:
        return float(figures[key])
    except ValueError:
        verdict.fail(f"{what}: {key} is '{figures[key]}', not a number")
        return None


def clocks(arguments):
    verdict = Verdict()
    for corner in arguments.corners:
        what = f"clocks {corner}"
        folder = Path(arguments.folder)
        check_session(folder / f"clocks_{corner}.log", arguments.status.get(corner, 1), arguments.unannotated,
                      verdict, what)
        figures, lines = read_figures(folder / f"clocks_{corner}.txt", verdict, what)
        if figures is None:
            continue
        if figures.get("corner") != corner or figures.get("mode") != "func":
            verdict.fail(f"{what}: the report is of mode {figures.get('mode')} at {figures.get('corner')}")
        check_annotation(lines, arguments.unannotated, verdict, what)

        # insertion and skew of each domain
        means = {}
        for domain in DOMAINS:
            mean = number(figures, f"insertion_{domain}_mean_ps", verdict, what)
            low = number(figures, f"insertion_{domain}_min_ps", verdict, what)
            high = number(figures, f"insertion_{domain}_max_ps", verdict, what)
            skew = number(figures, f"skew_{domain}_ps", verdict, what)
            count = number(figures, f"registers_{domain}", verdict, what)
            if None in (mean, low, high, skew, count):
                continue
            means[domain] = mean
            print(f"      {corner} {domain}: {count:.0f} registers, insertion mean {mean:.1f} ps "
                  f"(min {low:.1f}, max {high:.1f})")
            verdict.judge(skew <= arguments.skew, f"{corner} skew of {domain} {skew:.1f} ps (at most {arguments.skew:g})")
            target = None
            if corner == arguments.insertion_corner and domain == "clk_core":
                target = arguments.core_insertion
            elif corner == arguments.insertion_corner and domain in DIVIDED:
                target = arguments.divided_insertion
            if target is not None:
                margin = target * arguments.insertion_tolerance / 100
                verdict.judge(abs(mean - target) <= margin,
                              f"{corner} insertion of {domain} {mean:.1f} ps (target {target:g} ps, "
                              f"{target - margin:.1f} to {target + margin:.1f})")

        # rising slew at the register clock pins
        slew = number(figures, "clock_pin_slew_max_ps", verdict, what)
        if slew is not None and corner == arguments.clock_slew_corner:
            verdict.judge(slew <= arguments.clock_slew,
                          f"{corner} clock-pin slew {slew:.1f} ps (at most {arguments.clock_slew:g}; "
                          f"worst {figures.get('clock_pin_slew_worst', '')})")

        # bank-port registers
        offset = number(figures, "bank_offset_ps", verdict, what)
        count = number(figures, "bank_registers", verdict, what)
        if offset is not None and count is not None:
            worst = figures.get("bank_offset_worst", "")
            verdict.judge(count > 0 and offset <= arguments.bank_offset,
                          f"{corner} {count:.0f} bank-port registers within {offset:.1f} ps of the clk_core mean "
                          f"(at most {arguments.bank_offset:g}; worst {worst})")

        # crossings
        listed = figures.get("crossings", "").split()
        required = [f"{one}_to_{other}_{lane}" for lane in LANES
                    for one, other in (("clk_core", "clk_div2"), ("clk_div2", "clk_core"))]
        required += [f"{one}_to_{other}_top" for one, other in
                     (("clk_core", "clk_div2"), ("clk_div2", "clk_core"), ("clk_div2", "clk_div4"), ("clk_div4", "clk_div2"))]
        for key in required:
            if key not in listed:
                verdict.fail(f"{what}: no crossing {key}")
        for key in listed:
            setup = number(figures, f"crossing_{key}_setup_slack_ps", verdict, what)
            hold = number(figures, f"crossing_{key}_hold_slack_ps", verdict, what)
            low = number(figures, f"crossing_{key}_skew_min_ps", verdict, what)
            high = number(figures, f"crossing_{key}_skew_max_ps", verdict, what)
            worst = number(figures, f"crossing_{key}_skew_worst_ps", verdict, what)
            pairs = number(figures, f"crossing_{key}_pairs", verdict, what)
            if None in (setup, hold, low, high, worst, pairs):
                continue
            verdict.judge(pairs > 0 and worst <= arguments.crossing_skew,
                          f"{corner} crossing {key}: skew {low:+.1f} to {high:+.1f} ps over {pairs:.0f} pairs "
                          f"(at most {arguments.crossing_skew:g}); setup {setup:.1f} ps, hold {hold:.1f} ps")
        for key in figures:
            match = re.match(r"crossing_(.+)_setup_slack_ps$", key)
            if match and match.group(1) not in listed:
                verdict.fail(f"{what}: crossing {match.group(1)} is not in the list of crossings")

        # clock pairs, with those that have no path
        for one in RELATED:
            for other in RELATED:
                if one == other:
                    continue
                key = f"clock_pair_{one}_to_{other}"
                counts = [number(figures, f"{key}_{count}", verdict, what)
                          for count in ("setup_endpoints", "hold_endpoints", "boundary_pairs")]
                if None not in counts:
                    print(f"      {corner} {one} to {other}: {counts[0]:.0f} setup and {counts[1]:.0f} hold endpoints, "
                          f"{counts[2]:.0f} register pairs across the lane boundary")

        # clk_fab handshakes, against their max-delay bounds
        timed = figures.get("handshakes", "").split()
        for key in HANDSHAKES:
            setup_count = number(figures, f"handshake_{key}_setup_endpoints", verdict, what)
            hold_count = number(figures, f"handshake_{key}_hold_endpoints", verdict, what)
            if None in (setup_count, hold_count):
                continue
            if (setup_count > 0) != (key in timed):
                verdict.fail(f"{what}: handshake {key} has {setup_count:.0f} setup endpoints against the list of handshakes")
            for check, count in (("setup", setup_count), ("hold", hold_count)):
                if count == 0:
                    continue
                slack = number(figures, f"handshake_{key}_{check}_slack_ps", verdict, what)
                if slack is not None:
                    verdict.judge(slack >= 0, f"{corner} handshake {key}: {check} slack {slack:.1f} ps over "
                                              f"{count:.0f} endpoints ({figures.get(f'handshake_{key}_{check}_worst_path', '')})")
    return 1 if verdict.failed else 0


def status_list(text):
    status = {}
    for item in text.split():
        corner, _, value = item.partition("=")
        status[corner] = int(value)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unannotated", type=int, default=100, help="loaded drivers allowed without parasitics")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("timing", help="one mode at one corner")
    one.add_argument("--report", required=True)
    one.add_argument("--log", required=True)
    one.add_argument("--mode", required=True, choices=sorted(MODE_CLOCKS))
    one.add_argument("--corner", required=True)
    one.add_argument("--status", type=int, required=True, help="exit status of the session")
    one.add_argument("--seconds", default="?", help="run time of the session")
    one.set_defaults(run=timing)

    clock = commands.add_parser("clocks", help="the clock reports of every corner")
    clock.add_argument("--folder", required=True)
    clock.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    clock.add_argument("--status", type=status_list, required=True, help="CORNER=STATUS for each session")
    clock.add_argument("--insertion-corner", default="SS")
    clock.add_argument("--core-insertion", type=float, default=595)
    clock.add_argument("--divided-insertion", type=float, default=714)
    clock.add_argument("--insertion-tolerance", type=float, default=5, help="percent")
    clock.add_argument("--skew", type=float, default=100)
    clock.add_argument("--crossing-skew", type=float, default=100)
    clock.add_argument("--bank-offset", type=float, default=30)
    clock.add_argument("--clock-slew", type=float, default=60)
    clock.add_argument("--clock-slew-corner", default="TT")
    clock.set_defaults(run=clocks)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
