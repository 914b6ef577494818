#!/usr/bin/env python3
"""Write the clock crossing document from the flat clock report and the sign-off reports."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
DOMAINS = ["clk_core", "clk_div2", "clk_div4", "clk_fab"]
RELATED = ["clk_core", "clk_div2", "clk_div4"]
LANES = [f"u_lane{index}" for index in range(8)]
HANDSHAKES = ["clk_fab_to_clk_core", "clk_fab_to_clk_div2", "clk_fab_to_clk_div4",
              "clk_core_to_clk_fab", "clk_div2_to_clk_fab", "clk_div4_to_clk_fab"]

NUMBER = r"-?\d+(?:\.\d+)?"
DOMAIN = "|".join(DOMAINS)
PLACE = "top|u_lane[0-7]"
KEY = rf"(?:{DOMAIN})_to_(?:{DOMAIN})"
CROSSING = rf"(?:{KEY})_(?:{PLACE})(?:_to_(?:{PLACE}))?"

# Every line that the flat clock report writes, with the kind of its value
LINES = [
    (r"corner|mode", r"\S+"),
    (r"lane_spef|top_spef", r"\S+\.spef"),
    (r"lane_netlist|top_netlist", r"\S+\.v"),
    (r"annotation", r"\S+ +unannotated \d+ partial \d+ unloaded \d+"),
    (r"divider_registers|bank_registers", r"\d+"),
    (r"clock_pin_slew_max_ps|bank_offset_ps", NUMBER),
    (r"clock_pin_slew_worst", r"\S+"),
    (r"bank_offset_worst", rf"\S+ [+-]\d+(?:\.\d+)?"),
    (rf"(?:lane_)?registers_(?:{DOMAIN})", r"\d+"),
    (rf"insertion_(?:{DOMAIN})_(?:top_|lanes_)?(?:mean|min|max)_ps|skew_(?:{DOMAIN})_ps", NUMBER),
    (r"lane_pin_u_lane[0-7]_clk_(?:core|div2)_ps", NUMBER),
    (rf"crossing_{CROSSING}_(?:endpoints|pairs)", r"\d+"),
    (rf"crossing_{CROSSING}_(?:setup_slack|hold_slack|skew_min|skew_max|skew_worst)_ps", NUMBER),
    (rf"crossing_{CROSSING}_worst_pair", r"\S+ \S+"),
    (r"crossings", rf"{CROSSING}(?: {CROSSING})*"),
    (rf"clock_pair_{KEY}_(?:setup_endpoints|hold_endpoints|boundary_pairs)", r"\d+"),
    (rf"handshake_{KEY}_(?:setup|hold)_endpoints", r"\d+"),
    (rf"handshake_{KEY}_(?:setup|hold)_slack_ps", NUMBER),
    (rf"handshake_{KEY}_(?:setup|hold)_worst_path", r"\S+ \S+"),
    (r"handshakes", rf"none|{KEY}(?: {KEY})*"),
]
LINE_PATTERNS = [re.compile(rf"({name}) ({value})$") for name, value in LINES]

CROSSING_VERDICT = re.compile(rf"(pass|FAIL)  (SS|TT|FF) crossing ({CROSSING}): skew .* \(at most ({NUMBER})\); setup ")
HANDSHAKE_VERDICT = re.compile(rf"(pass|FAIL)  (SS|TT|FF) handshake ({KEY}): (setup|hold) slack ")
OTHER_VERDICT = re.compile(r"(pass|FAIL)  \S")


class ReportError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{what}: {path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ReportError(f"{what}: {path} is empty")
    return text


def read_clock_report(path, corner):
    figures = {}
    annotation = []
    for number, line in enumerate(read_text(path, f"clock report {corner}").splitlines(), 1):
        if not line.strip():
            continue
        for pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"unparsed line {number} in {path}: {line}")
        name, value = match.group(1), match.group(2)
        if name == "annotation":
            annotation.append(value)
            continue
        if name in figures:
            raise ReportError(f"{path}: {name} is given twice")
        figures[name] = value
    if figures.get("corner") != corner or figures.get("mode") != "func":
        raise ReportError(f"{path} is of mode {figures.get('mode')} at {figures.get('corner')}, not func at {corner}")
    if len(annotation) != len(LANES) + 1:
        raise ReportError(f"{path} has {len(annotation)} annotation lines, not {len(LANES) + 1}")
    return figures


def figure(figures, name, corner):
    if name not in figures:
        raise ReportError(f"clock report {corner}: no {name}")
    return figures[name]


def value(figures, name, corner):
    return float(figure(figures, name, corner))


def read_run(folder):
    path = Path(folder) / "clock_run.txt"
    run = {"input": {}}
    for line in read_text(path, "clock report run").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "input":
            run["input"][words[1]] = words[2]
        elif len(words) == 2 and words[0] in ("commit", "tree", "started", "threads", "result"):
            run[words[0]] = words[1]
        elif words and words[0] == "status":
            run["status"] = dict(item.split("=", 1) for item in words[1:])
        else:
            raise ReportError(f"unparsed line in {path}: {line}")
    for name in ("commit", "tree", "started", "threads", "status", "result"):
        if name not in run:
            raise ReportError(f"{path} has no {name} line, so the clock report did not finish")
    for corner in CORNERS:
        if run["status"].get(corner) != "0":
            raise ReportError(f"the clock report's session at {corner} ended with status "
                              f"{run['status'].get(corner, 'unknown')} ({path})")
    return run


def read_verdicts(folder):
    path = Path(folder) / "clock_targets.txt"
    crossings = {}
    handshakes = {}
    limits = set()
    for line in read_text(path, "clock report judgements").splitlines():
        match = CROSSING_VERDICT.match(line)
        if match:
            crossings[(match.group(2), match.group(3))] = match.group(1)
            limits.add(float(match.group(4)))
            continue
        match = HANDSHAKE_VERDICT.match(line)
        if match:
            handshakes[(match.group(2), match.group(3), match.group(4))] = match.group(1)
            continue
        if OTHER_VERDICT.match(line) or line.startswith("      "):
            continue
        raise ReportError(f"unparsed line in {path}: {line}")
    if len(limits) != 1:
        raise ReportError(f"{path} gives crossing skew limits {sorted(limits)}, not one")
    return crossings, handshakes, limits.pop()


def read_bounds(sdc):
    """set_max_delay bounds and cut hold checks between clocks, from the SDC's clk_fab section."""
    text = read_text(sdc, "constraints")
    section = re.search(r"^# clk_fab crossings\n(.*?)(?:\n\n|\Z)", text, re.S | re.M)
    if not section:
        raise ReportError(f"{sdc} has no clk_fab crossings section")
    clocks = r"\[get_clocks \{?([\w ]+?)\}?\]"
    bounds = {}
    cut = set()
    for line in section.group(1).splitlines():
        if line.startswith("#"):
            continue
        match = re.fullmatch(rf"set_max_delay ({NUMBER}) -ignore_clock_latency -from {clocks} -to {clocks}", line)
        if match:
            for one in match.group(2).split():
                for other in match.group(3).split():
                    bounds[f"{one}_to_{other}"] = float(match.group(1))
            continue
        match = re.fullmatch(rf"set_false_path -hold -from {clocks} -to {clocks}", line)
        if match:
            cut.update(f"{one}_to_{other}" for one in match.group(1).split() for other in match.group(2).split())
            continue
        raise ReportError(f"unparsed line in the clk_fab section of {sdc}: {line}")
    return bounds, cut


def read_signoff(folder, level):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path, f"sign-off of {level}"))
        check = report["checks"]["crossings"]
        checks = list(report["checks"])
        command = f"signoff run signoff/{report['name']}.toml"
        if report["not_run"]:
            command += " --only " + ",".join(checks)
        run = {
            "command": command,
            "written": datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
            "name": report["name"],
            "verdict": report["verdict"],
            "status": check["status"],
            "items": [(item["name"], item["status"], item["text"]) for item in check["items"]],
            "inputs": report["inputs"],
            "sha": hashlib.sha256(path.read_bytes()).hexdigest(),
        }
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no crossings check result ({error})")
    if run["name"] != level:
        raise ReportError(f"{path} is the sign-off of {run['name']}, not {level}")
    return run


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        raise ReportError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def literal(text):
    return f"``{text}``"


def place_name(place):
    return place.replace("_to_", " to ")


def ps(number):
    return f"{number:+.1f}"


def write_document(arguments):
    run = read_run(arguments.clocks)
    crossing_verdicts, handshake_verdicts, limit = read_verdicts(arguments.clocks)
    bounds, cut = read_bounds(arguments.sdc)
    reports = {corner: read_clock_report(Path(arguments.clocks) / f"clocks_{corner}.txt", corner) for corner in CORNERS}
    signoff = {"bde": read_signoff(arguments.top_signoff, "bde"),
               "bde_lane": read_signoff(arguments.lane_signoff, "bde_lane")}
    head = git("rev-parse", "HEAD")
    tree = "clean" if not git("status", "--porcelain") else "modified"

    # crossings of every corner
    keys = None
    for corner, figures in reports.items():
        listed = figure(figures, "crossings", corner).split()
        if keys is not None and listed != keys:
            raise ReportError(f"clock report {corner} lists other crossings than {CORNERS[0]}")
        keys = listed
    failed = []
    rows = {corner: [] for corner in CORNERS}
    for corner, figures in reports.items():
        for key in keys:
            match = re.fullmatch(rf"({DOMAIN})_to_({DOMAIN})_(.+)", key)
            source, target, place = match.groups()
            name = f"crossing_{key}"
            verdict = crossing_verdicts.get((corner, key))
            if verdict is None:
                raise ReportError(f"the clock report has no judgement of crossing {key} at {corner}")
            setup = value(figures, f"{name}_setup_slack_ps", corner)
            hold = value(figures, f"{name}_hold_slack_ps", corner)
            low = value(figures, f"{name}_skew_min_ps", corner)
            high = value(figures, f"{name}_skew_max_ps", corner)
            worst = value(figures, f"{name}_skew_worst_ps", corner)
            pairs = int(figure(figures, f"{name}_pairs", corner))
            launch, capture = figure(figures, f"{name}_worst_pair", corner).split()
            level = "bde" if place == "top" else "bde_lane"
            if verdict != "pass" or setup < 0 or hold < 0 or worst > limit:
                failed.append(f"{corner} crossing {key}")
            rows[corner].append([
                f"{literal(source)} to {literal(target)}", place_name(place), ps(setup), ps(hold),
                f"{ps(low)} to {ps(high)} ({pairs:,} pairs)", f"{worst:.1f}",
                f"{literal(launch)} to {literal(capture)}", verdict,
                f"{signoff[level]['status']} ({level})"])

    # clock pairs, with and without paths
    pair_rows = []
    for source in RELATED:
        for target in RELATED:
            if source == target:
                continue
            counts = []
            for corner in CORNERS:
                name = f"clock_pair_{source}_to_{target}"
                counts.append(tuple(int(figure(reports[corner], f"{name}_{kind}", corner))
                                    for kind in ("setup_endpoints", "hold_endpoints", "boundary_pairs")))
            if len(set(counts)) != 1:
                raise ReportError(f"the clock pair {source} to {target} has other counts at each corner: {counts}")
            setup_count, hold_count, boundary = counts[0]
            places = sorted({place_name(key[len(f"{source}_to_{target}_"):]) for key in keys
                             if key.startswith(f"{source}_to_{target}_")})
            pair_rows.append([f"{literal(source)} to {literal(target)}", f"{setup_count:,}", f"{hold_count:,}",
                              ", ".join(places) if places else "no path", f"{boundary:,}"])

    # clk_fab handshakes
    handshake_rows = []
    for key in HANDSHAKES:
        source, target = key.split("_to_")
        counts = {corner: int(figure(reports[corner], f"handshake_{key}_setup_endpoints", corner)) for corner in CORNERS}
        holds = {corner: int(figure(reports[corner], f"handshake_{key}_hold_endpoints", corner)) for corner in CORNERS}
        if len(set(counts.values())) != 1 or len(set(holds.values())) != 1:
            raise ReportError(f"the handshake {key} has other endpoint counts at each corner")
        count = counts["SS"]
        hold_count = holds["SS"]
        bound = bounds.get(key)
        if count and bound is None:
            raise ReportError(f"the handshake {key} has {count} endpoints but no set_max_delay in {arguments.sdc}")
        if hold_count and key in cut:
            raise ReportError(f"the handshake {key} has hold paths although {arguments.sdc} cuts them")
        slacks = []
        for corner in CORNERS:
            if not count:
                continue
            slack = value(reports[corner], f"handshake_{key}_setup_slack_ps", corner)
            verdict = handshake_verdicts.get((corner, key, "setup"))
            if verdict is None:
                raise ReportError(f"the clock report has no judgement of handshake {key} at {corner}")
            if verdict != "pass" or slack < 0:
                failed.append(f"{corner} handshake {key}")
            slacks.append(ps(slack))
        if count:
            launch, capture = figure(reports["SS"], f"handshake_{key}_setup_worst_path", "SS").split()
            worst = f"{literal(launch)} to {literal(capture)}"
        else:
            worst = "no path"
        hold_text = "cut" if key in cut else "no path"
        if hold_count:
            holds = []
            for corner in CORNERS:
                slack = value(reports[corner], f"handshake_{key}_hold_slack_ps", corner)
                if handshake_verdicts.get((corner, key, "hold")) != "pass" or slack < 0:
                    failed.append(f"{corner} handshake {key} hold")
                holds.append(ps(slack))
            hold_text = f"{hold_count:,} endpoints, slack {' / '.join(holds)} at {' / '.join(CORNERS)}"
        handshake_rows.append([
            f"{literal(source)} to {literal(target)}", f"{count:,}",
            f"{bound:g}" if bound is not None else "none", *(slacks or ["no path"] * len(CORNERS)),
            hold_text, worst])

    # sign-off runs and whether they judged the same layout
    same_layout = {}
    for level, report in signoff.items():
        definition = f"build/{level}/final.def"
        ours = run["input"].get(definition)
        theirs = report["inputs"].get(definition)
        if ours is None or theirs is None:
            raise ReportError(f"no hash of {definition} in the clock report run or in the sign-off of {level}")
        same_layout[level] = ours == theirs

    lines = [
        ".. Generated by scripts/crossing_report.py (make crossing-report); edit the generator, not this file.",
        "",
        "Ratline-BDE clock crossings",
        "===========================",
        "",
        "The engine has four clocks in mode ``func``. ``clk_div2`` and ``clk_div4`` are divided from",
        "``clk_core`` with their rising edges on ``clk_core`` rising edges, so the crossings between",
        "these three are ordinary synchronous paths, timed at the faster clock's period. For them the",
        "clock arrivals at both ends matter, and the specification allows at most"
        f" {limit:g} ps between",
        "the launching and the capturing registers of a crossing at SS, TT and FF. ``clk_fab`` has no",
        "phase relation to the others. Its traffic crosses through handshakes and synchronizers, which",
        "the SDC bounds with ``set_max_delay -ignore_clock_latency`` and no hold check, so only the data",
        "path counts there.",
        "",
        "We take every figure below from the flat clock report (``make clock-report``), which times both",
        "netlists in one session with each level's final parasitics and the top's SDC, lanes and top",
        "together. Sign-off's ``crossings`` check is read from a sign-off run of each level, which the",
        "table below names.",
        "",
        "Runs",
        "----",
        "",
    ]
    lines += table("", ["Run", "Command", "Commit", "Notes"], [
        ["flat clock report", literal("make clock-report"), f"{literal(run['commit'][:12])} (tree {run['tree']})",
         f"started {run['started']} with {run['threads']} threads, every session ended with status 0, "
         f"judgements {'passed' if run['result'] == '0' else 'failed'}"],
        *[[f"sign-off of {literal(level)}", literal(report["command"]), "not recorded in the report",
           f"report written {report['written']}, sha256 {report['sha'][:12]}, verdict {report['verdict']}, "
           f"crossings {report['status']}; {'the same' if same_layout[level] else 'another'} final DEF "
           "as the clock report"]
          for level, report in signoff.items()],
        ["this document", literal("make crossing-report"), f"{literal(head[:12])} (tree {tree})", ""],
    ])
    lines += [
        "The clock report read these inputs (sha256, first 12 digits):",
        "",
    ]
    lines += [f"* {literal(path)} {digest[:12]}" for path, digest in sorted(run["input"].items())]
    lines += [""]
    if not all(same_layout.values()):
        lines += [
            "Note that a sign-off run above judged another final DEF than the one the clock report timed, so",
            "its result belongs to that layout.",
            "",
        ]

    lines += [
        "Synchronous crossings",
        "---------------------",
        "",
        "A crossing is named by its clocks and by where its registers sit. Slack is the worst path into any",
        "endpoint of the crossing (ps). Skew is the capturing register's clock arrival minus the launching",
        "register's, over every register pair that meets on one of its paths, and the worst pair is the one",
        f"farthest from zero. The clock report judges the worst skew against the {limit:g} ps limit, and",
        "this document also marks a crossing with negative slack as failed. The last column gives the",
        "status of sign-off's ``crossings`` check of the level that holds the crossing, which leaves",
        "crossings between related clocks to timing.",
        "",
    ]
    header = ["Crossing", "Where", "Setup", "Hold", "Skew, least to most", "Worst skew",
              "Worst pair (launch to capture)", "Clock report", "Sign-off crossings"]
    for corner in CORNERS:
        lines += table(f"Synchronous crossings at {corner}", header, rows[corner])

    lines += [
        "Clock pairs",
        "-----------",
        "",
        "Every ordered pair of the related clocks is listed here, with the number of endpoints that a",
        "register of the first clock reaches in the second, at every corner. Boundary pairs are register",
        "pairs whose launching and capturing registers sit at different levels (the top and a lane, or",
        "two lanes).",
        "",
    ]
    lines += table("Related clock pairs, every corner",
                   ["Pair", "Setup endpoints", "Hold endpoints", "Where", "Boundary pairs"], pair_rows)
    crossing_lane = [row for row in pair_rows if row[4] != "0"]
    lines += [
        "No register pair crosses the lane boundary between two clocks." if not crossing_lane else
        "Note that some register pairs cross the lane boundary between two clocks, as the table shows.",
        "",
        "clk_fab handshakes",
        "------------------",
        "",
        "The bound is the SDC's ``set_max_delay`` for the pair (ps), and the slack is against it. The",
        "worst path is the one at SS.",
        "",
    ]
    lines += table("Handshakes to and from clk_fab",
                   ["Pair", "Endpoints", "Bound", *[f"Slack {corner}" for corner in CORNERS], "Hold check",
                    "Worst path at SS"], handshake_rows)

    lines += [
        "Sign-off's crossings check",
        "--------------------------",
        "",
    ]
    for level, report in signoff.items():
        lines += table(f"Items of the crossings check, sign-off of {level} ({report['status']})",
                       ["Item", "Status", "Result"],
                       [[literal(name), status, text] for name, status, text in report["items"]])

    lines += [
        "Not covered",
        "-----------",
        "",
        "Mode ``shift`` is not reported here. One test clock drives every flop in that mode, through",
        "generated copies on the divided and fabric trees. Paths that start or end at a port are left to",
        "the port budgets and are not counted as crossings. The skew limit doesn't apply to the",
        "``clk_fab`` handshakes, whose bound ignores clock latency.",
        "",
    ]
    if failed:
        lines += ["The clock report fails these crossings: " + ", ".join(failed) + ".", ""]

    Path(arguments.out).write_text("\n".join(lines))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clocks", required=True, help="folder of the flat clock report")
    parser.add_argument("--top-signoff", required=True, help="sign-off folder of bde")
    parser.add_argument("--lane-signoff", required=True, help="sign-off folder of bde_lane")
    parser.add_argument("--sdc", required=True, help="the top's SDC of mode func")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        failed = write_document(arguments)
    except ReportError as error:
        print(f"crossing report: FAIL, {error}")
        sys.exit(1)
    for item in failed:
        print(f"crossing report: FAIL {item}")
    print(f"crossing report: {arguments.out} written, {'FAIL' if failed else 'every crossing passes'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
