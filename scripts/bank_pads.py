#!/usr/bin/env python3
"""Bank input pads of the lane, from the flat timing of the engine."""
import argparse
import collections
import math
import pathlib
import sys


def read_slacks(path):
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line")
            check, start, end, slack = fields
            if check not in ("setup", "hold"):
                sys.exit(f"{path}:{number}: unknown check '{check}'")
            slacks.append((check, start, end, float(slack)))
    if not slacks:
        sys.exit(f"{path}: no bank paths")
    return slacks


def read_pads(path):
    pads = {}
    if not path.exists():
        return pads
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 2:
            fields.append("0")
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            sys.exit(f"{path}:{number}: unparsed line")
        pads[fields[0]] = [int(fields[1]), int(fields[2])]
    return pads


def worst_by_pin(paths, check):
    # worst of the eight copies, by the input endpoint inside the lane
    worst = collections.defaultdict(lambda: math.inf)
    for path in paths:
        for kind, start, end, slack in read_slacks(path):
            if kind == check and "/" in end:
                pin = end.split("/", 1)[1]
                worst[pin] = min(worst[pin], slack)
    return worst


def mixed(need, setup, slower, args):
    """Fewest pads, topped up with steps, that give the hold needed and
    leave the setup floor; None if no such mix exists."""
    for pads in range(1, math.ceil(need / args.pad_hold)):
        steps = math.ceil((need - pads * args.pad_hold) / args.step_hold)
        if slower + steps <= args.max_steps \
                and setup - pads * args.pad_setup - steps * args.step_setup >= args.setup_floor:
            return pads, steps
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", required=True, help="pad list, read and rewritten")
    parser.add_argument("--setup", nargs="+", required=True, help="bank slacks whose setup counts")
    parser.add_argument("--hold", nargs="+", required=True, help="bank slacks whose hold counts")
    parser.add_argument("--target", type=float, default=3.0, help="hold to reach, ps")
    parser.add_argument("--setup-floor", type=float, default=2.0, help="setup to keep, ps")
    parser.add_argument("--pad-hold", type=float, default=8.5, help="hold a pad adds at FF, ps")
    parser.add_argument("--pad-setup", type=float, default=19.5, help="setup a pad takes at SS, ps")
    parser.add_argument("--pad-hold-most", type=float, default=12.5, help="most hold a pad was seen to add at FF, ps")
    parser.add_argument("--step-hold", type=float, default=1.3, help="hold a step adds at FF, ps")
    parser.add_argument("--step-setup", type=float, default=5.0, help="setup a step takes at SS, ps")
    parser.add_argument("--max-steps", type=int, default=1,
                        help="steps an endpoint may take (some bank inputs have one SLVT buffer only)")
    parser.add_argument("--source", required=True, help="what the slacks came from, for the header")
    args = parser.parse_args()

    path = pathlib.Path(args.pads)
    pads = read_pads(path)
    setup = worst_by_pin(args.setup, "setup")
    hold = worst_by_pin(args.hold, "hold")
    missing = [pin for pin in pads if pin not in hold or pin not in setup]
    if missing:
        sys.exit(f"bank pads: {len(missing)} listed pins have no flat slack, such as {missing[0]}")

    added = removed = tight = 0
    conflicts = []
    for pin in sorted(hold):
        if pin not in setup:
            sys.exit(f"bank pads: no setup slack for {pin}")
        count, slower = pads.get(pin, [0, 0])
        if hold[pin] < args.target:
            need = args.target - hold[pin]
            steps = math.ceil(need / args.step_hold)
            more = math.ceil(need / args.pad_hold)
            if slower + steps <= args.max_steps and setup[pin] - steps * args.step_setup >= args.setup_floor:
                slower += steps
                added += 1
            elif setup[pin] - more * args.pad_setup >= args.setup_floor:
                count += more
                added += 1
            elif mixed(need, setup[pin], slower, args):
                pads_more, steps_more = mixed(need, setup[pin], slower, args)
                count += pads_more
                slower += steps_more
                added += 1
            elif hold[pin] < 0:
                conflicts.append(f"{pin}: hold {hold[pin]:.1f} ps, setup {setup[pin]:.1f} ps")
            else:
                # An endpoint that meets hold short of the target keeps what it has.
                tight += 1
        elif setup[pin] < args.setup_floor and (count or slower):
            # A pad taken out may have given more hold than a new one is
            # expected to, so its worst case counts here.
            if count:
                count -= 1
                left = hold[pin] - args.pad_hold_most
                setup_left = setup[pin] + args.pad_setup
                if left < args.target:
                    slower += math.ceil((args.target - left) / args.step_hold)
                    setup_left -= math.ceil((args.target - left) / args.step_hold) * args.step_setup
                if slower > args.max_steps or setup_left < args.setup_floor:
                    if setup[pin] >= 0:
                        # An endpoint that meets setup short of the floor,
                        # with no window for a change, keeps what it has.
                        tight += 1
                        continue
                    conflicts.append(f"{pin}: hold {hold[pin]:.1f} ps, setup {setup[pin]:.1f} ps, {count + 1} pads")
                    continue
            else:
                fewer = min(slower, math.ceil((args.setup_floor - setup[pin]) / args.step_setup))
                if hold[pin] - fewer * args.step_hold < args.target:
                    if setup[pin] >= 0:
                        tight += 1
                        continue
                    conflicts.append(f"{pin}: hold {hold[pin]:.1f} ps, setup {setup[pin]:.1f} ps, {slower} steps")
                    continue
                slower -= fewer
            removed += 1
        if count or slower:
            pads[pin] = [count, slower]
        else:
            pads.pop(pin, None)

    lines = [
        "# Generated by scripts/bank_pads.py (make bank-pads); do not edit.",
        f"# from {args.source}",
        f"# hold target {args.target:g} ps, setup floor {args.setup_floor:g} ps, "
        f"a pad {args.pad_hold:g} ps of hold and {args.pad_setup:g} ps of setup, "
        f"a step {args.step_hold:g} and {args.step_setup:g} ps",
    ]
    lines += [f"{pin} {count} {slower}" for pin, (count, slower) in sorted(pads.items())]
    path.write_text("\n".join(lines) + "\n")
    print(f"bank pads: {len(pads)} pins, {sum(p[0] for p in pads.values())} pads and "
          f"{sum(p[1] for p in pads.values())} steps ({added} pins more, {removed} pins less); "
          f"{tight} pins meet hold or setup with no room for a change")
    for conflict in conflicts:
        print(f"bank pads: no window for {conflict}")
    if conflicts:
        sys.exit(1)


if __name__ == "__main__":
    main()
