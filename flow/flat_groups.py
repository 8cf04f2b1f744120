#!/usr/bin/env python3
# ============================================================================
# flat_groups.py : table of lane port group slack from the flat timing
# ============================================================================

"""Print, as a reStructuredText table, the worst setup and hold slack of
the boundary paths through each group of lane ports in each instance,
over every corner and mode, from the summary of 'make flat-timing'
(section "Worst slack of the boundary paths through each group of lane
ports"). The scan groups, which have no functional path, are left out.

Usage: flow/flat_groups.py build/flat/summary.txt
"""

import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SKIP = ("scan_in", "scan_out")


def main(path):
    lines = open(path).read().split("\n")
    heading = "Worst slack of the boundary paths through each group of lane ports"
    if heading not in lines:
        raise SystemExit(f"flat_groups: no section '{heading}' in {path}")
    start = lines.index(heading)
    worst = {}
    order = []
    for line in lines[start + 1:]:
        fields = line.split()
        if len(fields) != 8 or fields[0] not in LANES:
            continue
        lane, corner, mode, group, direction, check, slack, pins = fields
        if group in SKIP:
            continue
        if slack == "none":
            raise SystemExit(f"flat_groups: no path through {group} of {lane} ({corner} {mode} {check})")
        key = (group, direction)
        if key not in order:
            order.append(key)
        cell = worst.setdefault(key, {}).setdefault((check, lane), float(slack))
        worst[key][(check, lane)] = min(cell, float(slack))
    if not order:
        raise SystemExit(f"flat_groups: no group rows in {path}")
    rule = "=" * 16 + " === " + " ".join(["====="] * 8)
    print(rule)
    print(f"{'Group':<16} Dir " + " ".join(["Setup"] * 4 + ["Hold "] * 4).rstrip())
    print(" " * 21 + " ".join(f"{lane[2:]:<5}" for lane in LANES * 2).rstrip())
    print(rule)
    for group, direction in order:
        values = [worst[(group, direction)].get((check, lane)) for check in ("setup", "hold") for lane in LANES]
        if None in values:
            raise SystemExit(f"flat_groups: {group} lacks an instance or a check")
        name = f"``{group}``"
        print(f"{name:<16} {direction:<3} " + " ".join(f"{value:<5.1f}" for value in values).rstrip())
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
