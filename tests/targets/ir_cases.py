# ============================================================================
# ir_cases.py : hand-made sign-off reports for the IR drop check
# ============================================================================

# Each case is a folder with a lane and a top run in the layout of the
# sign-off command's output (report.json and ir/RAIL.voltage.csv), and a
# small file that stands in for each level's database, whose digest the
# report lists among its inputs. The good case must pass, every other one
# must fail on the item named in CASES.

import copy
import hashlib
import json
import sys
from pathlib import Path

GOOD = {
    "lane": {"VDD": (0.82, 5.74, "u_query.u_compare_3.g_0", 52.4, 91.8),
             "VSS": (0.77, 5.39, "u_sort.u_counts.g_7", 60.1, 118.2)},
    "top": {"VDD": (1.64, 11.5, "u_xbar.u_slice0.g_12", 140.3, 190.6),
            "VSS": (1.41, 9.87, "u_cell_table.g_4", 230.8, 120.4)},
}
DESIGNS = {"lane": "bpe_lane", "top": "bpe_top"}
LIMITS = {"lane": 1.0, "top": 2.0}

# Case, what is done to it, and the item that must fail
CASES = {
    "good": (None, None),
    "over": ("the top's VDD drop raised to 2.3%", "sum/VDD"),
    "missing_rail": ("the lane's drop/VSS item removed", "lane/report"),
    "error_item": ("the top's drop/VDD item in error", "top/report"),
    "unparsed": ("the lane's drop/VDD text without a figure", "lane/report"),
    "stale": ("the lane's report of another database", "lane/report"),
    "early": ("the top's report from an early run", "top/report"),
    "no_voltages": ("the lane's VSS voltage file removed", "lane/report"),
}


def ir_item(rail, figures, limit):
    share, millivolts, instance, x, y = figures
    return {"name": f"drop/{rail}", "status": "pass" if share <= limit else "fail",
            "text": f"{share:.5g} % (at most {limit:.5g}), {millivolts:.3g} mV at {instance} ({x:g}, {y:g})"}


def write_level(folder, level, drops):
    folder.mkdir(parents=True, exist_ok=True)
    database = folder / "database.txt"
    database.write_text(f"stand-in for the {DESIGNS[level]} database of the ir_drop cases\n")
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    (folder / "ir").mkdir(exist_ok=True)
    for rail, (share, millivolts, instance, x, y) in drops.items():
        volts = 0.7 - millivolts / 1000 if rail == "VDD" else millivolts / 1000
        (folder / "ir" / f"{rail}.voltage.csv").write_text(
            f"Instance,X location,Y location,Voltage\n{instance},{x},{y},{volts:.6f}\n")
    items = [ir_item(rail, figures, LIMITS[level]) for rail, figures in drops.items()]
    report = {
        "version": "hand-made", "name": DESIGNS[level], "top": DESIGNS[level],
        "verdict": "PASS" if all(entry["status"] == "pass" for entry in items) else "FAIL",
        "release": False, "not_run": [],
        "figures": {"ir_drop_pct": max(share for share, *_ in drops.values())},
        "checks": {"ir": {"status": "pass", "seconds": 1.0, "items": items, "figures": {},
                          "notes": [f"hand-made case, fed over the {DESIGNS[level]} supply pins"]}},
        "inputs": {f"build/{DESIGNS[level]}/results/asap7/{DESIGNS[level]}/base/6_final.odb": digest},
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return folder / "report.json"


def edit(path, change):
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report, indent=1) + "\n")


def ir_items(report):
    return {entry["name"]: entry for entry in report["checks"]["ir"]["items"]}


def make_case(root, name):
    drops = copy.deepcopy(GOOD)
    if name == "over":
        drops["top"]["VDD"] = (2.3, 16.1, "u_xbar.u_slice0.g_12", 140.3, 190.6)
    case = root / name
    reports = {level: write_level(case / level, level, drops[level]) for level in DESIGNS}

    if name == "missing_rail":
        edit(reports["lane"], lambda report: report["checks"]["ir"]["items"].pop(1))
    elif name == "error_item":
        def in_error(report):
            ir_items(report)["drop/VDD"].update(status="error", text="no value was measured (got None)")
        edit(reports["top"], in_error)
    elif name == "unparsed":
        edit(reports["lane"], lambda report: ir_items(report)["drop/VDD"].update(text="see the log"))
    elif name == "stale":
        edit(reports["lane"], lambda report: report["inputs"].update(
            {key: "0" * 64 for key in report["inputs"]}))
    elif name == "early":
        edit(reports["top"], lambda report: report.update(early=True))
    elif name == "no_voltages":
        (case / "lane" / "ir" / "VSS.voltage.csv").unlink()
    return case


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ir_cases.py OUTPUT_FOLDER")
    root = Path(sys.argv[1])
    for name, (change, expected) in CASES.items():
        make_case(root, name)
        print(f"{name}\t{expected or '-'}\t{change or 'as made'}")


if __name__ == "__main__":
    main()
