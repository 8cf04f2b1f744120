# =============================================================================
# remove_reset.py : RTL copy with one register's reset removed
# =============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--file", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    if arguments.output.exists():
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.rtl, arguments.output)
    path = arguments.output / arguments.file
    lines = path.read_text().splitlines(keepends=True)

    # First assignment of the register under a reset condition
    assignment = re.compile(r"^\s*" + re.escape(arguments.register) + r"\s*<=")
    condition = None
    for number, line in enumerate(lines):
        opened = re.match(r"^\s*(?:end\s+else\s+)?if\s*\((.*)\)\s*begin", line)
        if opened:
            condition = opened.group(1)
        if assignment.match(line):
            if condition and re.search(r"rst|reset", condition):
                print(f"remove_reset: {arguments.file} line {number + 1} removed, "
                      f"under 'if ({condition})': {line.strip()}")
                del lines[number]
                path.write_text("".join(lines))
                return 0
            break
    print(f"remove_reset: no reset assignment of {arguments.register} in {arguments.file}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
