#!/usr/bin/env python3
"""Slack table of the pins that a change in metal joins or loads.

Each input file holds a line per pin: name, setup slack, hold slack (ps, or
"unconstrained" or "absent"), for one layout, level and mode. The table
gives them side by side, before and after, and the results file a PASS or
FAIL line per mode and level: after the change every pin keeps at least
--setup ps of setup and --hold ps of hold, or, where the released layout
already had less, no less than it had.
"""
import argparse
import sys


def read(path):
    """One file, or SLOW,FAST: setup from the first, hold from the second."""
    if "," in path:
        slow_path, fast_path = path.split(",")
        slow = read(slow_path)
        fast = read(fast_path)
        return {pin: [slow[pin][0], fast.get(pin, ["absent", "absent"])[1]] for pin in slow}
    slacks = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            sys.exit(f"eco_slack: unparsed line in {path}: {line.strip()}")
        slacks[fields[0]] = fields[1:]
    if not slacks:
        sys.exit(f"eco_slack: no pins in {path}")
    return slacks


def value(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--setup", type=float, required=True)
    parser.add_argument("--hold", type=float, required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--table", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    table = open(args.table, "w")
    results = []
    for label, before_path, after_path in args.pair:
        before = read(before_path)
        after = read(after_path)
        table.write(f"{label}\n")
        table.write(f"{'pin':<64} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}\n")
        misses = []
        worst = {}
        for pin in sorted(after):
            was = before.get(pin, ["absent", "absent"])
            now = after[pin]
            flags = []
            for index, (check, floor) in enumerate((("setup", args.setup), ("hold", args.hold))):
                slack = value(now[index])
                if slack is None:
                    continue
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, pin)
                old = value(was[index])
                need = floor if old is None else min(floor, old)
                if slack < need:
                    flags.append(check)
                    misses.append(f"{pin} {check} {slack:+.1f} ps (before {was[index]})")
            table.write(f"{pin:<64} {was[0]:>13} {now[0]:>12} {was[1]:>12} {now[1]:>11}"
                        f"{'  below: ' + ', '.join(flags) if flags else ''}\n")
        table.write("\n")
        key = f"{args.name}.eco_slack_{label}"
        summary = ", ".join(f"worst {check} {slack:+.1f} ps at {pin}" for check, (slack, pin) in sorted(worst.items()))
        if misses:
            results.append(f"FAIL {key}  {len(misses)} pins below the floor: {misses[0]}")
        else:
            results.append(f"PASS {key}  {len(after)} pins, none below {args.setup:g} ps of setup or "
                           f"{args.hold:g} ps of hold unless already so; {summary}")
    open(args.results, "w").write("\n".join(results) + "\n")
    print("\n".join(results))


main()
