# ============================================================================
# ir_drop.py : static IR drop of lane and top added per rail
# ============================================================================

import hashlib
import json
import os
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
MOST = 3.0
LEVELS = (
    ("lane", "bpe_lane", "LANE_SIGNOFF", "LANE_DB"),
    ("top", "bpe_top", "TOP_SIGNOFF", "TOP_DB"),
)
DROP = re.compile(r"^(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % ")


class CannotJudge(Exception):
    pass


failures = 0


def item(name, ok, detail):
    global failures
    print(f"  {'ok' if ok else 'FAIL':<4}  {name:<24} {detail}")
    if not ok:
        failures += 1


def verdict(figure):
    limit = f"<= {MOST:g}% a rail"
    result = "FAIL" if failures else "PASS"
    print(f"target  {'ir_drop':<12} {figure:<40} {limit:<20} {result}")
    sys.exit(1 if failures else 0)


def input_path(variable):
    value = os.environ.get(variable, "")
    if not value:
        raise CannotJudge(f"{variable} is not set")
    return Path(value)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# One level's sign-off report
# ----------------------------------------------------------------------------

def level_drops(level, design, folder_variable, database_variable):
    """Worst drop of each rail in percent of the supply, from the ir check
    of a whole sign-off run on this level's database."""
    folder = input_path(folder_variable)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise CannotJudge(f"{folder_variable}: no report.json in {folder}")
    print(f"  read  {folder_variable:<24} {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise CannotJudge(f"{report_path} cannot be read: {error}")
    if not isinstance(report, dict):
        raise CannotJudge(f"{report_path} is not a sign-off report")

    if report.get("top") != design:
        raise CannotJudge(f"{report_path} is of {report.get('top')!r}, not {design}")
    if report.get("early"):
        raise CannotJudge(f"{report_path} is of an early run, which has no ir check")
    ir = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not isinstance(ir, dict):
        raise CannotJudge(f"{report_path} has no ir check")

    # The report must be of the database that the other targets judge.
    database = input_path(database_variable)
    if not database.is_file():
        raise CannotJudge(f"{database_variable}: {database} is missing")
    if digest(database) not in report.get("inputs", {}).values():
        raise CannotJudge(f"{report_path} is not of {database}")

    items = {entry.get("name"): entry for entry in ir.get("items", []) if isinstance(entry, dict)}
    drops = {}
    for rail in RAILS:
        entry = items.get(f"drop/{rail}")
        if entry is None:
            raise CannotJudge(f"{report_path} has no ir item drop/{rail}")
        if entry.get("status") == "error":
            raise CannotJudge(f"ir item drop/{rail} of {level} is in error: {entry.get('text')}")
        match = DROP.match(str(entry.get("text", "")))
        if not match:
            raise CannotJudge(f"ir item drop/{rail} of {level} gives no drop: {entry.get('text')!r}")
        voltages = folder / "ir" / f"{rail}.voltage.csv"
        if not voltages.is_file() or voltages.stat().st_size == 0:
            raise CannotJudge(f"{voltages} is missing or empty")
        drops[rail] = float(match.group(1))
        print(f"  {level:<4}  {rail:<24} {entry['text']}")
    for note in ir.get("notes", []):
        print(f"  note  {level:<24} {note}")
    return drops


# ----------------------------------------------------------------------------
# Rails summed over the levels
# ----------------------------------------------------------------------------

def main():
    drops = {}
    for level, design, folder_variable, database_variable in LEVELS:
        try:
            drops[level] = level_drops(level, design, folder_variable, database_variable)
        except CannotJudge as error:
            item(f"{level}/report", False, str(error))
    if len(drops) != len(LEVELS):
        verdict("-")

    sums = {}
    for rail in RAILS:
        sums[rail] = sum(drops[level][rail] for level, *_ in LEVELS)
        item(f"sum/{rail}", sums[rail] <= MOST,
             f"{sums[rail]:.3f}% (lane {drops['lane'][rail]:.3f}%, top {drops['top'][rail]:.3f}%)")
    verdict(", ".join(f"{rail} {sums[rail]:.3f}%" for rail in RAILS))


if __name__ == "__main__":
    main()
