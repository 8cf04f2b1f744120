#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : lane port budgets from flat and lane timing
# ============================================================================

"""Print the lane's port budgets derived from the flat timing of the
assembled top and the timing of the lane alone.

For each port group the flat slack of the boundary paths through it, at
the worst of the four instances, is set against the lane's own slack
through the same ports under its current budget. Their difference is
what the budget is off by, with every derate and the clock trees counted:
    latest   = current latest   - (flat setup slack - lane setup slack)
    earliest = current earliest + (flat hold slack  - lane hold slack)
taken at the corner where each binds, then widened by the margins.
"""

import math
import sys
from pathlib import Path

SETUP_MARGIN = 30.0
HOLD_MARGIN = 15.0
CORNERS = ("slow", "fast")


def read_table(path):
    lines = Path(path).read_text().split("\n")
    header = lines[0].split()
    rows = []
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < len(header):
            raise SystemExit(f"port_budgets: short line in {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text):
    return None if text == "none" else float(text)


def main(folder):
    folder = Path(folder)
    flat = {}
    lane = {}
    current = {}
    order = []
    for corner in CORNERS:
        for row in read_table(folder / f"{corner}_func.ports"):
            slack = number(row["slack_ps"])
            if slack is None:
                continue
            key = (row["group"], row["check"], corner)
            flat.setdefault(key, []).append((slack, row["instance"]))
        for row in read_table(folder / f"lane_{corner}.ports"):
            group = row["group"]
            if group not in current:
                order.append(group)
                current[group] = (float(row["latest_ps"]), float(row["earliest_ps"]), row["dir"])
            slack = number(row["slack_ps"])
            if slack is not None:
                lane[(group, row["check"], corner)] = slack

    print(f"{'group':<12} {'dir':<4} {'check':<6} {'corner':<6} {'instance':<8} "
          f"{'flat_ps':>8} {'lane_ps':>8} {'now_ps':>7} {'equal_ps':>9} {'budget_ps':>10}")
    for group in order:
        latest, earliest, direction = current[group]
        for check in ("setup", "hold"):
            worst = None
            for corner in CORNERS:
                key = (group, check, corner)
                if key not in flat or key not in lane:
                    continue
                slack, instance = min(flat[key])
                offset = slack - lane[key]
                if check == "setup":
                    equal = latest - offset
                    better = worst is None or equal > worst[0]
                else:
                    equal = earliest + offset
                    better = worst is None or equal < worst[0]
                if better:
                    worst = (equal, corner, instance, slack, lane[key])
            if worst is None:
                print(f"{group:<12} {direction:<4} {check:<6} {'-':<6} {'-':<8} "
                      f"{'none':>8} {'none':>8} {'-':>7} {'-':>9} {'-':>10}")
                continue
            equal, corner, instance, slack, own = worst
            if check == "setup":
                budget = math.ceil(equal + SETUP_MARGIN)
                now = latest
            else:
                budget = math.floor(equal - HOLD_MARGIN)
                now = earliest
            print(f"{group:<12} {direction:<4} {check:<6} {corner:<6} {instance:<8} "
                  f"{slack:8.1f} {own:8.1f} {now:7.0f} {equal:9.1f} {budget:10d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: port_budgets.py FOLDER")
    main(sys.argv[1])
