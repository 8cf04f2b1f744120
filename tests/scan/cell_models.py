# =============================================================================
# cell_models.py : simulation models of kit cells from Liberty
# =============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_liberty(path, wanted, cells):
    depth = 0
    cell = None
    group = None
    for line in read_text(path).splitlines():
        opened = GROUP.match(line)
        if opened and depth == 1 and opened.group(1) == "cell":
            name = opened.group(2).strip()
            cell = {"pins": {}, "state": None, "unsupported": None} if name in wanted else None
            if cell is not None:
                cells[name] = cell
        elif opened and cell is not None and depth == 2:
            kind = opened.group(1)
            if kind == "pin":
                group = {"kind": "pin", "name": opened.group(2).strip()}
                cell["pins"][group["name"]] = group
            elif kind == "ff":
                outputs = [part.strip() for part in opened.group(2).split(",")]
                group = {"kind": "ff", "outputs": outputs}
                cell["state"] = group
            elif kind in ("latch", "statetable", "ff_bank", "latch_bank", "bus", "bundle"):
                cell["unsupported"] = kind
                group = None
            else:
                group = None
        elif cell is not None and depth == 3 and group is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                group[attribute.group(1)] = attribute.group(2).strip()

        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
        if depth <= 2:
            group = None


# ----------------------------------------------------------------------------
# Liberty expressions to Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^&|()'])")
OPERAND_END = re.compile(r"^([A-Za-z_]\w*|[01]|\))$")
OPERAND_START = re.compile(r"^([A-Za-z_]\w*|[01]|\(|!)$")


def expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()

    verilog = []
    for token in tokens:
        if verilog and OPERAND_END.match(verilog[-1]) and OPERAND_START.match(token):
            verilog.append("&")
        if token == "'":
            raise ModelError(f"postfix negation in '{text}' is not handled")
        elif token in ("0", "1"):
            verilog.append("1'b" + token)
        elif token == "!":
            verilog.append("~")
        elif token == "*":
            verilog.append("&")
        elif token == "+":
            verilog.append("|")
        elif token[0].isalpha() or token[0] == "_":
            if token not in names:
                raise ModelError(f"function '{text}' names unknown pin {token}")
            verilog.append(token)
        else:
            verilog.append(token)
    return " ".join(verilog).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def clock_edge(text, names):
    text = text.strip()
    if re.fullmatch(r"[A-Za-z_]\w*", text) and text in names:
        return f"posedge {text}"
    negated = re.fullmatch(r"!\s*([A-Za-z_]\w*)", text)
    if negated and negated.group(1) in names:
        return f"negedge {negated.group(1)}"
    raise ModelError(f"clock '{text}' is not a plain pin")


# ----------------------------------------------------------------------------
# Model writing
# ----------------------------------------------------------------------------

def model(name, cell):
    if cell["unsupported"]:
        raise ModelError(f"{name} is a {cell['unsupported']} cell and needs a model of its own")

    pins = cell["pins"]
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    state = cell["state"]
    names = set(inputs)
    if state:
        names.update(state["outputs"])

    lines = [f"module {name} ("]
    ports = [f"    output {pin}" for pin in outputs] + [f"    input  {pin}" for pin in inputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    if state:
        if state.get("clear") or state.get("preset"):
            raise ModelError(f"{name} has an asynchronous clear or preset")
        if "clocked_on" not in state or "next_state" not in state:
            raise ModelError(f"{name} has an ff group without clock or next state")
        true_state, false_state = state["outputs"]
        lines.append(f"    reg {true_state};")
        if any(false_state in pins[pin].get("function", "") for pin in outputs):
            lines.append(f"    wire {false_state} = ~{true_state};")
        lines.append(f"    always @({clock_edge(state['clocked_on'], names)})")
        lines.append(f"        {true_state} <= {expression(state['next_state'], names)};")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"{name} output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(function, names)};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def record(cell):
    pins = {pin: group.get("direction", "unknown") for pin, group in cell["pins"].items()}
    functions = {pin: group["function"] for pin, group in cell["pins"].items() if "function" in group}
    entry = {"pins": pins, "functions": functions}
    if cell["state"]:
        entry["state"] = {
            "outputs": cell["state"]["outputs"],
            "clock": cell["state"].get("clocked_on"),
            "next": cell["state"].get("next_state"),
        }
    return entry


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)
CONNECTED = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*\.", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)
PORT = re.compile(r"\b(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--netlist", nargs="+", required=True, type=Path)
    parser.add_argument("--provided", nargs="*", default=[], type=Path)
    parser.add_argument("--verilog", required=True, type=Path)
    parser.add_argument("--pins", required=True, type=Path)
    arguments = parser.parse_args()

    defined = set()
    used = set()
    connected = set()
    for path in arguments.netlist:
        text = path.read_text()
        defined.update(MODULE.findall(text))
        used.update(name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS)
        connected.update(name for name, _ in CONNECTED.findall(text) if name not in KEYWORDS)
    provided = set()
    for path in arguments.provided:
        provided.update(MODULE.findall(path.read_text()))

    wanted = used - defined - provided
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)

    # Physical cells such as tap cells have no Liberty and no pins
    empty = wanted - set(cells) - connected
    missing = sorted(wanted - set(cells) - empty)
    if missing:
        print(f"cell_models: no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1

    try:
        models = [model(name, cells[name]) for name in sorted(cells)]
        models += [f"module {name};\nendmodule\n" for name in sorted(empty)]
    except ModelError as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    banner = "// " + "=" * 76
    header = [banner, f"// {arguments.verilog.name} : kit cell models written by cell_models.py", banner, ""]
    arguments.verilog.write_text("\n".join(header) + "\n".join(models))

    # Pin directions of every cell and macro the netlists use
    pins = {name: record(cells[name]) for name in sorted(cells)}
    pins.update({name: {"pins": {}, "functions": {}} for name in empty})
    for path in arguments.provided:
        for name, body in re.findall(r"module\s+(\w+)\s*\((.*?)\);", path.read_text(), re.DOTALL):
            directions = dict((pin, direction) for direction, pin in PORT.findall(body))
            pins[name] = {"pins": directions, "functions": {}, "provided": True}
    arguments.pins.write_text(json.dumps(pins, indent=1, sort_keys=True) + "\n")

    print(f"cell_models: {len(cells)} cells modeled, {len(empty)} physical cells left empty, "
          f"{len(provided & used)} provided models used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
