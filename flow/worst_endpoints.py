#!/usr/bin/env python3
"""Ten worst setup and hold endpoints of a revision's final database.

Reads the endpoint tables of the ECO stage's reports (flow/report_stage.tcl, make eco writes
build/REV/reports/eco_MODE_CORNER_timing.rpt, ten endpoints per path group, extracted parasitics,
sign-off's constraints without the repair margins) and prints the ten worst endpoints over all
path groups and both corners of one mode, for setup and for hold, as the run records quote them.
Stops with an error on a report that is missing or holds no endpoint table.

    python3 flow/worst_endpoints.py build/base/reports [func]
"""
import re
import sys

ROW = re.compile(r"^(\S+(?: \([^)]*\))?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (\S+)$")


def read(path, corner):
    rows = {"setup": [], "hold": []}
    check = group = None
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"worst_endpoints: FAIL cannot read {path}: {error}")
    for line in text:
        match = GROUP.match(line)
        if match:
            check, group = match.group(2), match.group(3)
            continue
        if line.startswith("Startpoint:"):
            check = None
            continue
        match = ROW.match(line.strip())
        if match and check:
            endpoint, required, actual, slack, _ = match.groups()
            rows[check].append((float(slack), endpoint, group, corner, float(required), float(actual)))
    if not rows["setup"] or not rows["hold"]:
        sys.exit(f"worst_endpoints: FAIL no setup or hold endpoint table in {path}")
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    found = {"setup": [], "hold": []}
    for corner in ("slow", "fast"):
        rows = read(f"{folder}/eco_{mode}_{corner}_timing.rpt", corner)
        for check in found:
            found[check].extend(rows[check])
    for check in ("setup", "hold"):
        print(f"{check}, {mode} mode, both corners, ten worst endpoints (ns)")
        print(f"  {'slack':>7} {'corner':6} {'group':12} endpoint")
        seen = set()
        count = 0
        for slack, endpoint, group, corner, _, _ in sorted(found[check]):
            if (endpoint, corner) in seen:
                continue
            seen.add((endpoint, corner))
            print(f"  {slack:7.2f} {corner:6} {group:12} {endpoint}")
            count += 1
            if count == 10:
                break


if __name__ == "__main__":
    main()
