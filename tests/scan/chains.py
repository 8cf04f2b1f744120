# =============================================================================
# chains.py : scan chains traced in a netlist and checked in simulation
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MAX_CHAIN = 400


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"^\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but read '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            body = token[1:]
            return body if SIMPLE.match(body) else token
        if not SIMPLE.match(token):
            raise NetlistError(f"expected a name but read '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number but read '{token}'")
        return int(token)

    def span(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    # A reference is a list of net bits, most significant first
    def reference(self, reader):
        token = reader.peek()
        if token == "{":
            reader.take("{")
            nets = []
            while reader.peek() != "}":
                nets += self.reference(reader)
                if reader.peek() == ",":
                    reader.take(",")
            reader.take("}")
            return nets
        if CONSTANT.match(token):
            reader.take()
            width, value = token.split("'")
            if re.search(r"[xXzZ]", value):
                raise NetlistError(f"constant {token} is not handled")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = bin(int(value[1:].replace("_", ""), radix))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = reader.name()
        if reader.peek() == "[":
            if reader.peek(2) == ":":
                high, low = reader.span()
                return [f"{name}[{index}]" for index in bits(high, low)]
            reader.take("[")
            index = reader.number()
            reader.take("]")
            return [f"{name}[{index}]"]
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{index}]" for index in bits(high, low)]
        return [name]


def read_netlist(path):
    reader = Reader(tokens_of(Path(path).read_text()))
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.name())
        reader.take("(")
        while reader.peek() != ")":
            reader.take()
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                span = reader.span() if reader.peek() == "[" else None
                while True:
                    name = reader.name()
                    if span:
                        module.widths[name] = span
                    if keyword != "wire":
                        for bit in ([f"{name}[{index}]" for index in bits(*span)] if span else [name]):
                            module.ports[bit] = keyword
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    break
                reader.take(";")
            elif keyword == "assign":
                reader.take()
                left = module.reference(reader)
                reader.take("=")
                right = module.reference(reader)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = reader.name()
                if reader.peek() == "#":
                    raise NetlistError(f"parameterized instance of {cell} is not handled")
                instance = reader.name()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    nets = module.reference(reader) if reader.peek() != ")" else []
                    reader.take(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, instance, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def evaluate(text, values):
    python = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*+()^]", text):
        if python and (python[-1] not in ("not", "and", "or", "(")) and token not in ("*", "+", ")"):
            python.append("and")
        if token == "^":
            raise NetlistError(f"exclusive or in '{text}' is not handled")
        python.append({"!": "not", "*": "and", "+": "or", "0": "False", "1": "True"}.get(
            token, f"values['{token}']" if token[0].isalpha() or token[0] == "_" else token))
    return bool(eval(" ".join(python), {}, {"values": values}))


def classify(name, entry):
    pins = entry["pins"]
    inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
    functions = entry.get("functions", {})
    state = entry.get("state")

    if state:
        if "SI" not in pins or "SE" not in pins:
            return {"kind": "flop"}
        if len(outputs) != 1:
            raise NetlistError(f"{name} has {len(outputs)} outputs")
        true_state, false_state = state["outputs"]
        function = functions[outputs[0]].replace(" ", "")
        output_inverts = {true_state: False, false_state: True, f"!{true_state}": True}.get(function)
        if output_inverts is None:
            raise NetlistError(f"{name} output function '{function}' is not its state")
        captured = set()
        for scan_in in (False, True):
            for data in (False, True):
                values = {pin: False for pin in inputs}
                values.update({"SE": True, "SI": scan_in, "D": data})
                captured.add((scan_in, evaluate(state["next"], values)))
        if captured == {(False, False), (True, True)}:
            flop_inverts = False
        elif captured == {(False, True), (True, False)}:
            flop_inverts = True
        else:
            raise NetlistError(f"{name} does not take SI when SE is high")
        return {"kind": "scan", "output": outputs[0], "clock": state["clock"],
                "inverts": flop_inverts != output_inverts}

    if entry.get("provided") and {"CLK", "GCLK"} <= set(pins):
        return {"kind": "gate"}

    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
        table = [evaluate(functions[outputs[0]], {inputs[0]: value}) for value in (False, True)]
        if table == [False, True]:
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0]}
        if table == [True, False]:
            return {"kind": "inverter", "input": inputs[0], "output": outputs[0]}
    return {"kind": "logic"}


def base(pin):
    return pin.split("[")[0]


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def index_set(text):
    result = {}
    for part in text.split(","):
        span, _, value = part.partition(":")
        low, _, high = span.partition("-")
        for index in range(int(low), int(high or low) + 1):
            result[index] = value
    return result


class Design:
    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.kinds = {}
        self.instances = {}
        for net, direction in module.ports.items():
            if direction == "input":
                self.add_driver(net, ("port", net))
        for cell, instance, pins in module.instances:
            self.instances[instance] = (cell, pins)
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.add_driver(net, ("pin", instance, pin))
        for left, right in module.assigns:
            self.add_driver(left, ("alias", right))

    def add_driver(self, net, driver):
        if CONSTANT.match(net):
            return
        self.driver.setdefault(net, []).append(driver)

    def direction(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell]["ports"].get(pin, "unknown")
        if cell not in self.cells:
            raise NetlistError(f"no pin directions for cell {cell}")
        return self.cells[cell]["pins"].get(base(pin), "unknown")

    def kind(self, cell):
        if cell not in self.kinds:
            if cell in self.macros:
                self.kinds[cell] = {"kind": "macro"}
            elif cell not in self.cells:
                raise NetlistError(f"no model for cell {cell}")
            else:
                self.kinds[cell] = classify(cell, self.cells[cell])
        return self.kinds[cell]

    def source(self, net):
        if CONSTANT.match(net):
            return ("constant", net)
        drivers = self.driver.get(net, [])
        if not drivers:
            return ("undriven", net)
        if len(drivers) > 1:
            return ("multiple", net)
        return drivers[0]

    # Clock port behind buffers, inverters and clock gates
    def clock_root(self, net):
        inverted = False
        for _ in range(10000):
            found = self.source(net)
            if found[0] == "port":
                return ("~" if inverted else "") + found[1]
            if found[0] == "alias":
                net = found[1]
                continue
            if found[0] != "pin":
                return f"{found[0]} {net}"
            cell, pins = self.instances[found[1]]
            kind = self.kind(cell)
            if kind["kind"] == "buffer":
                net = pins.get(kind["input"], "")
            elif kind["kind"] == "inverter":
                net = pins.get(kind["input"], "")
                inverted = not inverted
            elif kind["kind"] == "gate":
                net = pins.get("CLK", "")
            else:
                return f"logic {found[1]}"
        return f"loop at {net}"

    def trace(self, chain, owner):
        net = f"scan_out[{chain}]"
        result = {"chain": chain, "length": 0, "inverts": False, "flops": 0,
                  "segments": [], "clocks": [], "start": None, "error": None, "members": []}
        clocks = set()
        seen = set()
        while True:
            if net in seen:
                result["error"] = f"loop at net {net}"
                break
            seen.add(net)
            found = self.source(net)
            if found[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", found[1])
                if not match:
                    result["error"] = f"reaches input port {found[1]}"
                else:
                    result["start"] = int(match.group(1))
                break
            if found[0] in ("constant", "undriven", "multiple"):
                result["error"] = {"constant": f"tied to {net}", "undriven": f"net {net} has no driver",
                                   "multiple": f"net {net} has more than one driver"}[found[0]]
                break
            if found[0] == "alias":
                net = found[1]
                continue
            instance, pin = found[1], found[2]
            cell, pins = self.instances[instance]
            kind = self.kind(cell)
            if kind["kind"] == "buffer":
                net = pins.get(kind["input"], "")
            elif kind["kind"] == "inverter":
                result["inverts"] = not result["inverts"]
                net = pins.get(kind["input"], "")
            elif kind["kind"] == "scan" and pin == kind["output"]:
                if instance in owner:
                    result["error"] = f"flop {instance} is also on chain {owner[instance]}"
                    break
                owner[instance] = chain
                result["members"].insert(0, instance)
                result["length"] += 1
                result["flops"] += 1
                result["inverts"] ^= kind["inverts"]
                clocks.add(self.clock_root(pins.get(kind["clock"], "")))
                net = pins.get("SI", "")
                if not net:
                    result["error"] = f"flop {instance} has no scan input"
                    break
            elif kind["kind"] == "macro" and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                segment = self.macros[cell]["chains"][inner]
                result["length"] += segment["length"]
                result["inverts"] ^= segment["inverts"]
                result["segments"].append(f"{instance}:{inner}")
                for clock in segment["clocks"]:
                    clocks.add(self.clock_root(pins.get(clock, "")))
                net = pins.get(f"scan_in[{inner}]", "")
                if not net:
                    result["error"] = f"{instance} scan_in[{inner}] is open"
                    break
            else:
                result["error"] = f"driven by {cell} {instance} pin {pin}"
                break
        result["clocks"] = sorted(clocks)
        if result["error"] is None and result["start"] != chain:
            result["error"] = f"starts at scan_in[{result['start']}]"
        return result


def trace_command(arguments):
    cells = json.loads(Path(arguments.pins).read_text())
    macros = {}
    for path in arguments.macro:
        macro = json.loads(Path(path).read_text())
        macros[macro["module"]] = macro

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.module not in modules:
        raise NetlistError(f"module {arguments.module} is not in the netlist")
    design = Design(modules[arguments.module], cells, macros)

    count = len([port for port in design.module.ports if port.startswith("scan_out[")])
    if count == 0 or count != len([port for port in design.module.ports if port.startswith("scan_in[")]):
        raise NetlistError("scan_in and scan_out differ in width or are missing")

    expected_clocks = index_set(arguments.clocks)
    through = arguments.through.split(",") if arguments.through else []
    per_instance = 0
    for instance in through:
        cell, _ = design.instances.get(instance, (None, None))
        if cell not in macros:
            raise NetlistError(f"{instance} is not an instance of a traced block")
        per_instance = len(macros[cell]["chains"])
    owner = {}
    chains = []
    for chain in range(count):
        result = design.trace(chain, owner)
        problems = [result["error"]] if result["error"] else []
        if result["length"] > MAX_CHAIN:
            problems.append(f"{result['length']} flops, over {MAX_CHAIN}")
        if result["length"] == 0 and not problems:
            problems.append("holds no flop")
        expected = expected_clocks.get(chain)
        if expected is None:
            problems.append("has no expected clock")
        elif not problems and result["clocks"] != [expected]:
            problems.append(f"clocked by {', '.join(result['clocks'])}, not {expected}")

        # Lane chains pass straight through the top
        if through and not problems:
            if chain < per_instance * len(through):
                wanted = [f"{through[chain // per_instance]}:{chain % per_instance}"]
                if result["segments"] != wanted or result["flops"]:
                    problems.append(f"should pass straight through {wanted[0]}")
            elif result["segments"]:
                problems.append(f"crosses into {', '.join(result['segments'])}")
        result["problems"] = problems
        chains.append(result)

    # Every flop on a chain
    scan_flops = 0
    plain_flops = []
    for cell, instance, _ in design.module.instances:
        if cell in macros:
            continue
        kind = design.kind(cell)
        if kind["kind"] == "scan":
            scan_flops += 1
        elif kind["kind"] == "flop":
            plain_flops.append(instance)
    summary = []
    if len(owner) != scan_flops:
        summary.append(f"{scan_flops - len(owner)} scan flops are on no chain")
    if plain_flops:
        summary.append(f"{len(plain_flops)} flops have no scan input, {plain_flops[0]} first")
    inner = sum(chain["flops"] for macro in macros.values() for chain in macro["chains"])

    report = {"module": arguments.module, "ports": design.module.ports, "chains": chains,
              "scan_flops": scan_flops, "problems": summary}
    Path(arguments.output).write_text(json.dumps(report, indent=1) + "\n")
    blocks = f", {inner} flops in one copy of each block" if macros else ""
    print(f"chains: {arguments.module}, {count} chains, {len(owner)} of {scan_flops} own scan flops "
          f"on chains, {len(plain_flops)} flops without scan{blocks}")
    return 0


# ----------------------------------------------------------------------------
# Simulation check
# ----------------------------------------------------------------------------

def read_record(path, count):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("chains "):
        raise NetlistError(f"{path} has no header")
    header = lines[0].split()
    if len(header) != 4 or header[2] != "cycles" or int(header[1]) != count:
        raise NetlistError(f"{path} header '{lines[0]}' does not match {count} chains")
    cycles = int(header[3])
    if lines[-1] != "end" or len(lines) != cycles + 2:
        raise NetlistError(f"{path} holds {max(len(lines) - 2, 0)} of {cycles} cycles or lacks its end line")
    stream_in = []
    stream_out = []
    for number, line in enumerate(lines[1:-1]):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != number or re.search(r"[^0-9a-fA-F]", fields[1] + fields[2]):
            raise NetlistError(f"{path} line {number + 2} is not understood: '{line}'")
        stream_in.append(int(fields[1], 16))
        stream_out.append(int(fields[2], 16))
    return stream_in, stream_out


def returned_after(inputs, outputs, delay, inverts):
    compared = 0
    for cycle in range(delay, len(outputs)):
        if outputs[cycle] != (inputs[cycle - delay] ^ inverts):
            return False
        compared += 1
    return compared > 0


def compare_command(arguments):
    report = json.loads(Path(arguments.trace).read_text())
    chains = report["chains"]
    stream_in, stream_out = read_record(arguments.record, len(chains))
    margin = arguments.margin
    if len(stream_in) < MAX_CHAIN + 2 * margin:
        raise NetlistError(f"{len(stream_in)} cycles recorded, fewer than {MAX_CHAIN} + 2 x {margin}")

    failed = 0
    print(f"{'chain':>5}  {'clock':<9} {'flops':>5}  {'inverts':<7}  {'through':<12} result")
    for chain in chains:
        index = chain["chain"]
        inputs = [(word >> index) & 1 for word in stream_in]
        outputs = [(word >> index) & 1 for word in stream_out]
        problems = list(chain["problems"])
        if len(set(outputs)) == 1:
            problems.append(f"scan_out[{index}] stays at {outputs[0]}")
        elif chain["error"] or not returned_after(inputs, outputs, chain["length"], int(chain["inverts"])):
            if not chain["error"]:
                problems.append(f"stream not returned after {chain['length']} cycles")
            found = [f"after {delay} cycles" + (" inverted" if inverts else "")
                     for delay in range(len(outputs) - margin) for inverts in (0, 1)
                     if returned_after(inputs, outputs, delay, inverts)]
            problems.append("simulated stream returns " + (", ".join(found) if found else "at no delay"))
        result = "returned" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        clock = ",".join(chain["clocks"]) or "-"
        through = ",".join(chain["segments"]) or "-"
        print(f"{index:>5}  {clock:<9} {chain['length']:>5}  {'yes' if chain['inverts'] else 'no':<7}  "
              f"{through:<12} {result}")

    for problem in report["problems"]:
        print(f"FAIL {problem}")
        failed += 1
    lengths = [chain["length"] for chain in chains]
    print(f"{report['module']}: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{len(stream_in)} cycles shifted, {failed} failures")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--module", required=True)
    trace.add_argument("--pins", required=True)
    trace.add_argument("--macro", nargs="*", default=[])
    trace.add_argument("--clocks", required=True)
    trace.add_argument("--through", default="")
    trace.add_argument("--output", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--trace", required=True)
    compare.add_argument("--record", required=True)
    compare.add_argument("--margin", type=int, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace_command(arguments)
        return compare_command(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"chains: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
