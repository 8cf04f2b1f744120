# =============================================================================
# break_chain.py : netlist copy with one scan flop cut from its chain
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FAULTS = {
    "open-scan-input": ("SI", "", "scan input left open"),
    "scan-enable-low": ("SE", "1'b0", "scan enable tied low"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--trace", required=True, type=Path)
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    chains = json.loads(arguments.trace.read_text())["chains"]
    members = chains[arguments.chain]["members"]
    if not members:
        print(f"break_chain: chain {arguments.chain} holds no flop of this netlist", file=sys.stderr)
        return 1
    position = len(members) // 2
    flop = members[position]
    bare = flop[1:] if flop.startswith("\\") else flop

    # Instance statement of the flop, then its one pin connection
    text = arguments.netlist.read_text()
    statement = re.compile(r"(\s\\?" + re.escape(bare) + r"\s*\()(.*?\);)", re.DOTALL)
    found = list(statement.finditer(text))
    if len(found) != 1:
        print(f"break_chain: found {len(found)} statements for {flop}", file=sys.stderr)
        return 1
    pin, value, description = FAULTS[arguments.fault]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", found[0].group(2))
    if count != 1:
        print(f"break_chain: {flop} has {count} {pin} connections", file=sys.stderr)
        return 1
    start, end = found[0].span(2)
    arguments.output.write_text(text[:start] + body + text[end:])

    print(f"break_chain: chain {arguments.chain}, flop {position + 1} of {len(members)} "
          f"({flop}), {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
