#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : cell models, chain tracing and scan shift report
# ============================================================================

import argparse
import gzip
import json
import pathlib
import re
import sys

SCAN_INPUT  = "scan_in"
SCAN_OUTPUT = "scan_out"
SHIFT_HIGH  = ("scan_en", "test_mode")
LISTED      = 50


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Operators by rising precedence: + and | (or), ^ (xor), * & and a space
# (and), ! and a trailing ' (not).
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"can't read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()

    def expression(index, level):
        if level == 0:
            left, index = expression(index, 1)
            while index < len(tokens) and tokens[index] in ("+", "|"):
                right, index = expression(index + 1, 1)
                left = ("or", left, right)
            return left, index
        if level == 1:
            left, index = expression(index, 2)
            while index < len(tokens) and tokens[index] == "^":
                right, index = expression(index + 1, 2)
                left = ("xor", left, right)
            return left, index
        if level == 2:
            left, index = expression(index, 3)
            while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")", "'"):
                if tokens[index] in ("*", "&"):
                    index += 1
                right, index = expression(index, 3)
                left = ("and", left, right)
            return left, index
        if index >= len(tokens):
            raise ValueError(f"can't read function {text!r}")
        token = tokens[index]
        if token == "!":
            operand, index = expression(index + 1, 3)
            node = ("not", operand)
        elif token == "(":
            node, index = expression(index + 1, 0)
            if index >= len(tokens) or tokens[index] != ")":
                raise ValueError(f"unbalanced function {text!r}")
            index += 1
        else:
            node = ("name", token)
            index += 1
        while index < len(tokens) and tokens[index] == "'":
            node = ("not", node)
            index += 1
        return node, index

    tree, index = expression(0, 0)
    if index != len(tokens):
        raise ValueError(f"can't read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        if tree[1] in ("0", "1"):
            return tree[1] == "1"
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left  = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def names_in(tree):
    if tree[0] == "name":
        return set() if tree[1] in ("0", "1") else {tree[1]}
    return set().union(*(names_in(child) for child in tree[1:]))


# How an output follows a single input: False when equal, True when
# inverted, None when it does neither.
def follows(tree, source, values):
    results = []
    for bit in (False, True):
        results.append(evaluate(tree, {**values, source: bit}))
    if results == [False, True]:
        return False
    if results == [True, False]:
        return True
    return None


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
LIBERTY_ITEM = re.compile(
    r"^\s*(?:(cell|pin|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|(direction|function|next_state|clocked_on|data_in|enable"
    r"|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin"
    r"|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;)",
    re.M)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = None
    group = None
    for match in LIBERTY_ITEM.finditer(text):
        header, argument, attribute, value = match.groups()
        if header == "cell":
            cell = {"pins": {}, "ff": None, "latch": None, "statetable": False,
                    "clock_gate": None, "gate_pins": {}}
            cells[argument.strip().strip('"')] = cell
            group = None
        elif cell is None:
            continue
        elif header == "pin":
            group = ("pin", argument.strip().strip('"'))
            cell["pins"][group[1]] = {"direction": None, "function": None}
        elif header == "pg_pin":
            group = None
        elif header in ("ff", "latch"):
            names = [name.strip().strip('"') for name in argument.split(",")]
            cell[header] = {"names": names}
            group = (header, None)
        elif header == "statetable":
            cell["statetable"] = True
            group = None
        elif attribute == "clock_gating_integrated_cell":
            cell["clock_gate"] = value.strip()
        elif group and group[0] == "pin":
            pin = cell["pins"][group[1]]
            if attribute in ("direction", "function"):
                pin[attribute] = value.strip()
            elif attribute.startswith("clock_gate_") and value.strip() == "true":
                cell["gate_pins"][attribute[len("clock_gate_"):-len("_pin")]] = group[1]
        elif group and group[0] in ("ff", "latch"):
            cell[group[0]][attribute] = value.strip()


# One entry per cell: its kind and, for the kinds a chain can pass, the
# pins and inversion of that passage.
def classify(name, cell):
    inputs  = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = {pin: info["function"] for pin, info in cell["pins"].items()
               if info["direction"] == "output"}
    entry = {"inputs": inputs, "outputs": sorted(outputs)}

    if cell["clock_gate"]:
        entry["kind"] = "clock_gate"
        entry["style"] = cell["clock_gate"]
        entry["gate_pins"] = cell["gate_pins"]
        return entry

    if cell["ff"] or cell["latch"]:
        storage = cell["ff"] or cell["latch"]
        entry["kind"] = "flop" if cell["ff"] else "latch"
        state, state_inverse = (storage["names"] + [None])[:2]
        entry["outputs_of_state"] = {}
        for pin, function in outputs.items():
            if not function:
                continue
            tree = parse_function(function)
            if not names_in(tree) <= {state, state_inverse}:
                continue
            low  = evaluate(tree, {state: False, state_inverse: True})
            high = evaluate(tree, {state: True, state_inverse: False})
            if low != high:
                entry["outputs_of_state"][pin] = low

        # A scan pair: an enable that, when high, makes the next state
        # follow one input alone.
        if cell["ff"]:
            tree = parse_function(storage["next_state"])
            used = sorted(names_in(tree))
            clock = names_in(parse_function(storage.get("clocked_on", "0")))
            pairs = []
            for enable in used:
                for source in used:
                    if source == enable or source in clock:
                        continue
                    others = [pin for pin in used if pin not in (enable, source)]
                    seen = set()
                    for pattern in range(1 << len(others)):
                        values = {pin: bool(pattern >> bit & 1) for bit, pin in enumerate(others)}
                        values[enable] = True
                        seen.add(follows(tree, source, values))
                    if len(seen) == 1 and None not in seen:
                        pairs.append((enable, source, seen.pop()))
            if len(pairs) == 1:
                entry["scan_enable"], entry["scan_input"], entry["scan_inversion"] = pairs[0]
        else:
            tree = parse_function(storage.get("data_in", ""))
            if len(names_in(tree)) == 1:
                entry["data_input"] = next(iter(names_in(tree)))
                entry["data_inversion"] = follows(tree, entry["data_input"], {})
        return entry

    if cell["statetable"]:
        entry["kind"] = "unmodelled"
        return entry

    entry["kind"] = "logic"
    if len(inputs) == 1 and len(outputs) == 1:
        pin, function = next(iter(outputs.items()))
        if function:
            tree = parse_function(function)
            if names_in(tree) == {inputs[0]}:
                inversion = follows(tree, inputs[0], {})
                if inversion is not None:
                    entry["kind"] = "pass"
                    entry["inversion"] = inversion
    return entry


# ----------------------------------------------------------------------------
# models: cell summary, clock gate models and physical-only cells
# ----------------------------------------------------------------------------
def models(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    if not cells:
        fail("no cells in the Liberty files")
    summary = {}
    for name, cell in sorted(cells.items()):
        try:
            summary[name] = classify(name, cell)
        except (ValueError, KeyError) as error:
            print(f"models: {name} can't be classified: {error}")
            summary[name] = {"kind": "unmodelled", "inputs": [], "outputs": []}

    # Clock gates have no function in Liberty, so each is written here as a
    # latch that is open while the clock is low, and an AND.
    lines = [f"// Generated by tests/scan_shift/scan_shift.py from the kit's Liberty",
             "// Clock gates: the enable or the test enable is latched while CLK is low."]
    for name, entry in summary.items():
        if entry["kind"] != "clock_gate":
            continue
        roles = entry["gate_pins"]
        if entry["style"] != "latch_posedge_precontrol" or \
           sorted(roles) != ["clock", "enable", "out", "test"]:
            entry["kind"] = "unmodelled"
            continue
        ports = ", ".join(sorted(entry["inputs"] + entry["outputs"]))
        lines += [
            f"module {name} ({ports});",
            f"  input  {roles['clock']}, {roles['enable']}, {roles['test']};",
            f"  output {roles['out']};",
            "  reg open;",
            f"  always @* if (!{roles['clock']}) open = {roles['enable']} | {roles['test']};",
            f"  assign {roles['out']} = {roles['clock']} & open;",
            "endmodule",
            ""]
    pathlib.Path(arguments.clock_gates).write_text("\n".join(lines))

    # Physical-only cells of the LEF (taps, fill, decaps) have no signal
    # pin and get empty models.
    lines = ["// Generated by tests/scan_shift/scan_shift.py from the kit's LEF",
             "// Cells without signal pins: taps, fill and decaps."]
    for path in arguments.lef:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = macro.groups()
            if name in summary:
                continue
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            uses = [re.search(r"\bUSE\s+(\w+)", pin_body) for _, pin_body in pins]
            if all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
                names = [pin for pin, _ in pins]
                lines.append(f"module {name} ({', '.join(names)});")
                lines += [f"  inout {pin};" for pin in names]
                lines += ["endmodule", ""]
                summary[name] = {"kind": "physical", "inputs": [], "outputs": []}
    pathlib.Path(arguments.physical).write_text("\n".join(lines))

    pathlib.Path(arguments.summary).write_text(json.dumps(summary, indent=1))
    kinds = {}
    for entry in summary.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print("models: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


# ----------------------------------------------------------------------------
# trace: every chain from scan_in to scan_out through the netlist
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, cells):
        self.modules = netlist["modules"]
        self.cells   = cells
        self.loads   = {}
        self.segments = {}

    def module_loads(self, module):
        if module not in self.loads:
            loads = {}
            for name, cell in self.modules[module]["cells"].items():
                directions = cell.get("port_directions", {})
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) not in ("input", "inout"):
                        continue
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            loads.setdefault(bit, []).append((name, pin, index))
            port_bits = {}
            for port, info in self.modules[module]["ports"].items():
                if info["direction"] == "output":
                    for index, bit in enumerate(info["bits"]):
                        if isinstance(bit, int):
                            port_bits.setdefault(bit, []).append((port, index))
            self.loads[module] = (loads, port_bits)
        return self.loads[module]

    def is_hierarchy(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and cell_type not in self.cells and \
            not module.get("attributes", {}).get("blackbox")

    # Every chain end reachable from a net through buffers, inverters and
    # lockup latches, with the inversion and the latches on the way.
    def reach(self, module, start):
        loads, port_bits = self.module_loads(module)
        cells = self.modules[module]["cells"]
        ends = []
        seen = {start}
        queue = [(start, False, [])]
        while queue:
            bit, inversion, lockups = queue.pop()
            for port, index in port_bits.get(bit, []):
                if port == SCAN_OUTPUT:
                    ends.append((("port", port, index), inversion, lockups))
            for name, pin, index in loads.get(bit, []):
                cell = cells[name]
                entry = self.cells.get(cell["type"])
                onward = None
                if entry and entry["kind"] == "pass":
                    onward = (entry["outputs"][0], inversion != entry["inversion"], lockups)
                elif entry and entry["kind"] == "latch" and pin == entry.get("data_input"):
                    outputs = entry["outputs_of_state"]
                    if len(outputs) == 1:
                        output, output_inversion = next(iter(outputs.items()))
                        onward = (output, (inversion != entry["data_inversion"]) != output_inversion,
                                  lockups + [name])
                elif entry and entry["kind"] == "flop" and pin == entry.get("scan_input"):
                    ends.append((("flop", name), inversion, lockups))
                elif self.is_hierarchy(cell["type"]) and pin == SCAN_INPUT:
                    ends.append((("instance", name, pin, index), inversion, lockups))
                if onward:
                    output, onward_inversion, onward_lockups = onward
                    bits = cell["connections"].get(output, [])
                    if bits and isinstance(bits[0], int) and bits[0] not in seen:
                        seen.add(bits[0])
                        queue.append((bits[0], onward_inversion, onward_lockups))
        return ends

    def net_name(self, module, bit):
        for name, info in self.modules[module]["netnames"].items():
            if bit in info["bits"]:
                if len(info["bits"]) == 1:
                    return name
                return f"{name}[{info['bits'].index(bit)}]"
        return f"net {bit}"

    # Walks from a net to the module's output ports. Returns the output
    # reached, the flops in shift order with the inversion before each, the
    # lockup latches and an error, if any.
    def walk(self, module, bit):
        cells = self.modules[module]["cells"]
        flops = []
        lockups = []
        inversion = False
        visited = set()
        while True:
            ends = self.reach(module, bit)
            if not ends:
                where = f"after {flops[-1][0]}" if flops else "at its input"
                return None, flops, lockups, inversion, \
                    f"ends {where}: net {self.net_name(module, bit)} reaches no scan input or scan output"
            if len(ends) > 1:
                targets = ", ".join(self.describe(end) for end, _, _ in ends[:4])
                return None, flops, lockups, inversion, \
                    f"forks at net {self.net_name(module, bit)} to {targets}"
            end, step_inversion, passed = ends[0]
            inversion = inversion != step_inversion
            lockups += passed
            kind = end[0]

            if kind == "port":
                return (end[1], end[2]), flops, lockups, inversion, None

            if kind == "flop":
                name = end[1]
                if name in visited:
                    return None, flops, lockups, inversion, f"loops back to {name}"
                visited.add(name)
                flops.append((name, inversion))
                entry = self.cells[cells[name]["type"]]
                inversion = inversion != entry["scan_inversion"]
                outputs = [(pin, output_inversion) for pin, output_inversion in
                           entry["outputs_of_state"].items()
                           if isinstance((cells[name]["connections"].get(pin) or [None])[0], int)]
                if len(outputs) != 1:
                    return None, flops, lockups, inversion, \
                        f"ends at {name}: {len(outputs)} connected data outputs"
                pin, output_inversion = outputs[0]
                inversion = inversion != output_inversion
                bit = cells[name]["connections"][pin][0]
                continue

            name, pin, index = end[1:]
            key = (name, pin, index)
            if key in visited:
                return None, flops, lockups, inversion, f"loops back to {name}/{pin}[{index}]"
            visited.add(key)
            sub_module = cells[name]["type"]
            output, sub_flops, sub_lockups, sub_inversion, error = \
                self.segment(sub_module, pin, index)
            flops += [(f"{name}/{flop}", inversion != flop_inversion)
                      for flop, flop_inversion in sub_flops]
            lockups += [f"{name}/{lockup}" for lockup in sub_lockups]
            inversion = inversion != sub_inversion
            if error:
                return None, flops, lockups, inversion, f"inside {name}: {error}"
            bits = cells[name]["connections"].get(output[0], [])
            if output[1] >= len(bits) or not isinstance(bits[output[1]], int):
                return None, flops, lockups, inversion, \
                    f"ends at {name}/{output[0]}[{output[1]}], which is not connected"
            bit = bits[output[1]]

    def segment(self, module, port, index):
        key = (module, port, index)
        if key not in self.segments:
            bit = self.modules[module]["ports"][port]["bits"][index]
            self.segments[key] = self.walk(module, bit)
        return self.segments[key]

    def describe(self, end):
        if end[0] == "port":
            return f"port {end[1]}[{end[2]}]"
        if end[0] == "flop":
            return f"{end[1]}/SI"
        return f"{end[1]}/{end[2]}[{end[3]}]"

    # Every sequential cell below a module, by hierarchical name
    def sequential(self, module, prefix=""):
        found = []
        for name, cell in self.modules[module]["cells"].items():
            entry = self.cells.get(cell["type"])
            if entry and entry["kind"] in ("flop", "latch"):
                found.append((prefix + name, cell["type"]))
            elif self.is_hierarchy(cell["type"]):
                found += self.sequential(cell["type"], f"{prefix}{name}/")
        return found


def read_allowed(path, level):
    allowed = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            fail(f"{path}:{number}: a flop allowed off-chain needs level, name and reason")
        if fields[0] == level:
            allowed[fields[1]] = fields[2]
    return allowed


def trace(arguments):
    cells = json.loads(pathlib.Path(arguments.cells).read_text())
    try:
        netlist = json.loads(pathlib.Path(arguments.json).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"can't read the netlist: {error}")
    design = Design(netlist, cells)
    top = arguments.top
    if top not in design.modules:
        fail(f"no module {top} in the netlist")
    ports = design.modules[top]["ports"]
    for port in (SCAN_INPUT, SCAN_OUTPUT) + SHIFT_HIGH + tuple(arguments.clocks):
        if port not in ports:
            fail(f"{top} has no port {port}")
    width = len(ports[SCAN_INPUT]["bits"])
    if len(ports[SCAN_OUTPUT]["bits"]) != width:
        fail(f"{SCAN_INPUT} and {SCAN_OUTPUT} differ in width")

    # Cells that the simulation can't model
    used = set()
    for module in design.modules.values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        for cell in module["cells"].values():
            used.add(cell["type"])
    unmodelled = sorted(name for name in used
                        if name in cells and cells[name]["kind"] == "unmodelled")
    if unmodelled:
        fail(f"no model or class for {', '.join(unmodelled)}")

    # Chains
    chains = []
    errors = []
    for index in range(width):
        name = f"{SCAN_INPUT}[{index}]"
        output, flops, lockups, inversion, error = design.segment(top, SCAN_INPUT, index)
        if not error and output != (SCAN_OUTPUT, index):
            error = f"ends at {output[0]}[{output[1]}], not {SCAN_OUTPUT}[{index}]"
        if not error and not flops:
            error = "has no flops"
        if error:
            errors.append(f"chain {name} {error}")
        chains.append({"index": index, "name": f"{name} -> {SCAN_OUTPUT}[{index}]",
                       "flops": flops, "lockups": lockups, "inverted": inversion,
                       "error": error})

    # Flops on no chain, and on more than one
    sequential = design.sequential(top)
    allowed = read_allowed(arguments.allowed, arguments.level)
    on_chain = {}
    for chain in chains:
        for flop, _ in chain["flops"]:
            on_chain[flop] = on_chain.get(flop, 0) + 1
        for lockup in chain["lockups"]:
            on_chain[lockup] = on_chain.get(lockup, 0) + 1
    off_chain = [(name, kind) for name, kind in sequential
                 if name not in on_chain and name not in allowed]
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    present = {flop for flop, _ in sequential}
    for name in twice:
        errors.append(f"{name} is on more than one chain")
    for name in sorted(allowed):
        if name in on_chain:
            errors.append(f"{name} is allowed off-chain but is on a chain")
        elif name not in present:
            errors.append(f"{name} is allowed off-chain but is not in the netlist")

    # Chain list, bench header and the design's instance
    build = pathlib.Path(arguments.out)
    with open(build / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['name']}  flops {len(chain['flops'])}  "
                         f"output {'inverted' if chain['inverted'] else 'true'}"
                         f"{'  error ' + chain['error'] if chain['error'] else ''}\n")
            for position, (flop, inversion) in enumerate(chain["flops"]):
                handle.write(f"  {position:6d}  {'inverted' if inversion else 'true':8s}  {flop}\n")
            for lockup in chain["lockups"]:
                handle.write(f"  lockup  {lockup}\n")
    with open(build / "off_chain.txt", "w") as handle:
        for name, kind in off_chain:
            handle.write(f"{name}  {kind}\n")

    lengths = [len(chain["flops"]) for chain in chains]
    with open(build / "chains.svh", "w") as handle:
        handle.write(f"// Generated by tests/scan_shift/scan_shift.py from {', '.join(arguments.netlist)}\n")
        handle.write(f"localparam int CHAINS  = {width};\n")
        handle.write(f"localparam int LONGEST = {max(lengths + [1])};\n")
        handle.write(f"localparam int MARGIN  = {arguments.margin};\n")
        handle.write(f"localparam bit [CHAINS-1:0] INVERTED = {width}'b"
                     + "".join(str(int(chain["inverted"])) for chain in reversed(chains)) + ";\n")
        handle.write(f"localparam bit [CHAINS-1:0] TRACED   = {width}'b"
                     + "".join(str(int(not chain["error"])) for chain in reversed(chains)) + ";\n")
        handle.write("function automatic int length_of(int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            handle.write(f"    {chain}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")

    connections = []
    for port, info in ports.items():
        if port in arguments.clocks:
            value = "clock"
        elif port in SHIFT_HIGH or port in (SCAN_INPUT, SCAN_OUTPUT):
            value = port
        elif info["direction"] == "output":
            value = ""
        else:
            value = "'0"
        connections.append((port, value))
    column = max(len(port) for port, _ in connections)
    with open(build / "design.svh", "w") as handle:
        handle.write(f"// Generated by tests/scan_shift/scan_shift.py from {', '.join(arguments.netlist)}\n")
        handle.write(f"// Clocks run, scan_en and test_mode are high, other inputs are 0.\n")
        handle.write(f"{top} device (\n")
        handle.write(",\n".join(f"  .{port:<{column}} ({value})" for port, value in connections))
        handle.write("\n);\n")

    result = {"chains": [{key: value for key, value in chain.items() if key != "flops"}
                         | {"length": len(chain["flops"])} for chain in chains],
              "errors": errors, "off_chain": len(off_chain), "flops": len(sequential),
              "allowed": len(allowed)}
    (build / "trace.json").write_text(json.dumps(result, indent=1))

    # Summary
    for chain in chains:
        polarity = "inverting" if chain["inverted"] else "true"
        state = f"error: {chain['error']}" if chain["error"] else "traced"
        print(f"trace  {chain['name']:<26} {len(chain['flops']):6d} flops  {polarity:9s}  {state}")
    for error in errors:
        if not error.startswith("chain "):
            print(f"trace  {error}")
    if off_chain:
        print(f"trace  {len(off_chain)} flops on no chain (all in {build / 'off_chain.txt'}):")
        for name, kind in off_chain[:LISTED]:
            print(f"         {name}  ({kind})")
        if len(off_chain) > LISTED:
            print(f"         ... and {len(off_chain) - LISTED} more")
    print(f"trace  {len(sequential)} sequential cells, {sum(lengths)} on chains, "
          f"{len(allowed)} allowed off-chain")


# ----------------------------------------------------------------------------
# spoil: a copy of the netlist with one chain broken on purpose
# ----------------------------------------------------------------------------
def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"\s" + re.escape(name) + r"\s*\("
    else:
        pattern = r"\\" + re.escape(name) + r"\s+\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        fail(f"spoil: {len(matches)} instances named {name}")
    start = matches[0].end()
    return start, text.index(");", start)


def pin_span(text, span, pin):
    start, end = span
    match = re.compile(r"\." + pin + r"\s*\(").search(text, start, end)
    if not match:
        fail(f"spoil: no pin {pin} in the instance")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def spoil(arguments):
    text = pathlib.Path(arguments.netlist).read_text()
    chains = pathlib.Path(arguments.chains).read_text()
    first = re.search(r"^chain (\S+) .*?(?=^chain |\Z)", chains, re.M | re.S)
    if not first or " error " in first.group(0).splitlines()[0]:
        fail("spoil: the first chain of the good netlist did not trace")
    flops = re.findall(r"^\s+\d+\s+\S+\s+(\S+)$", first.group(0), re.M)
    if len(flops) < 8 or any("/" in flop for flop in flops):
        fail("spoil: needs a flat chain of at least eight flops")
    middle = len(flops) // 2

    if arguments.kind == "swap":
        first_span  = pin_span(text, instance_span(text, flops[middle]), "SI")
        second_span = pin_span(text, instance_span(text, flops[middle + 3]), "SI")
        first_net   = text[first_span[0]:first_span[1]]
        second_net  = text[second_span[0]:second_span[1]]
        edits = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
        note = f"SI of {flops[middle]} and {flops[middle + 3]} swapped"
    elif arguments.kind == "tie":
        edits = [(pin_span(text, instance_span(text, flops[middle]), "SI"), "1'b0")]
        note = f"SI of {flops[middle]} tied to 0"
    elif arguments.kind == "enable":
        edits = [(pin_span(text, instance_span(text, flops[middle]), "SE"), "1'b0")]
        note = f"SE of {flops[middle]} tied to 0"
    else:
        gate = re.search(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\(", text, re.M)
        if not gate:
            fail("spoil: no clock gate in the netlist")
        name = gate.group(1).lstrip("\\")
        span = instance_span(text, name)
        edits = sorted([(pin_span(text, span, "ENA"), "1'b0"),
                        (pin_span(text, span, "SE"), "1'b0")], reverse=True)
        note = f"clock gate {name} held shut"
    for (start, end), value in edits:
        text = text[:start] + value + text[end:]
    pathlib.Path(arguments.out).write_text(text)
    print(f"spoil: {note}")


# ----------------------------------------------------------------------------
# report: trace and simulation joined, one line per chain
# ----------------------------------------------------------------------------
RESULT = re.compile(r"^RESULT chain (\d+) compared (\d+) wrong (\d+) first (-?\d+) arrival (-?\d+)$")


def report(arguments):
    traced = json.loads(pathlib.Path(arguments.trace).read_text())
    results = {}
    finished = False
    log = pathlib.Path(arguments.log)
    lines = log.read_text().splitlines() if log.is_file() else []
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("RESULT"):
            fail(f"can't read the simulation line {line!r}")
        elif line == "SHIFT DONE":
            finished = True

    passed = True
    for chain in traced["chains"]:
        polarity = "inverting" if chain["inverted"] else "true"
        verdict = "PASS"
        detail = ""
        result = results.get(chain["index"])
        if chain["error"]:
            verdict = "FAIL"
            detail = f"trace: {chain['error']}"
        elif result is None:
            verdict = "FAIL"
            detail = "simulation gave no result"
        else:
            compared, wrong, first, arrival = result
            if compared == 0 or wrong:
                verdict = "FAIL"
                detail = (f"simulation: {wrong} of {compared} bits wrong, first at cycle {first}, "
                          f"walking one last seen after {arrival} cycles, not {chain['length']}")
        passed &= verdict == "PASS"
        print(f"{chain['name']:<26} {chain['length']:6d} flops  {polarity:9s}  {verdict}"
              f"{'  ' + detail if detail else ''}")

    if not finished:
        print("simulation did not finish: see " + str(log))
        passed = False
    for error in traced["errors"]:
        if not error.startswith("chain "):
            print(error)
            passed = False
    if traced["off_chain"]:
        print(f"{traced['off_chain']} flops on no chain")
        passed = False
    flops = sum(chain["length"] for chain in traced["chains"])
    print(f"scan shift: {len(traced['chains'])} chains, {flops} flops, {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("models")
command.add_argument("--liberty", nargs="+", required=True)
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--summary", required=True)
command.add_argument("--clock-gates", required=True)
command.add_argument("--physical", required=True)
command.set_defaults(run=models)

command = commands.add_parser("trace")
command.add_argument("--cells", required=True)
command.add_argument("--json", required=True)
command.add_argument("--netlist", nargs="+", required=True)
command.add_argument("--top", required=True)
command.add_argument("--level", required=True)
command.add_argument("--clocks", nargs="+", required=True)
command.add_argument("--allowed", required=True)
command.add_argument("--margin", type=int, default=64)
command.add_argument("--out", required=True)
command.set_defaults(run=trace)

command = commands.add_parser("spoil")
command.add_argument("--kind", choices=("swap", "tie", "enable", "gate"), required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--chains", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=spoil)

command = commands.add_parser("report")
command.add_argument("--trace", required=True)
command.add_argument("--log", required=True)
command.set_defaults(run=report)

arguments = parser.parse_args()
arguments.run(arguments)
