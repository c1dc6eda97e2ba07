# ------------------------------------------------------------------------------
# liberty_models.py : ASAP7 cell models from Liberty functions
# ------------------------------------------------------------------------------

# The platform ships Verilog models for RVT only, written with UDPs that
# Verilator does not take, so every cell is rebuilt from the function, ff and
# latch groups of the Liberty views. Integrated clock gates are described by
# a statetable, which is not translated: they map onto the written model in
# clock_gate_model.sv. Physical-only LEF macros become empty modules.
# The JSON written beside the models gives each cell's pins and kind
# (buffer, inverter, scan flop with its shift polarity, clock gate, other)
# for the chain tracer.

import glob
import gzip
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM  = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY   = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_[LRS]*VT_SS_*.lib*")))
LEF       = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))

GROUP_OPEN  = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE   = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def fail(message):
    print(f"FAIL liberty_models: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as stream:
        for line in stream:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, args = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": args, "pins": {}, "ff": None, "latch": None, "icg": None}
                    cells[args] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][args] = {}
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind] = {"vars": [name.strip() for name in args.split(",")]}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue

            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and len(stack) >= 2:
                name, value = attribute.group(1), attribute.group(2).strip()
                group, args = stack[-1]
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif len(stack) == 3 and group == "pin":
                    cell["pins"][args][name] = value
                elif len(stack) == 3 and group in ("ff", "latch"):
                    cell[group][name] = value

            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind, _args = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def read_physical_macros():
    names = {}
    for path in LEF:
        macro = None
        pins = []
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pins = fields[1], []
                elif fields[0] == "PIN" and macro:
                    pins.append(fields[1])
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    names[macro] = [pin for pin in pins if pin not in ("VDD", "VSS")]
                    macro = None
    return names


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

# Liberty syntax: ! and ' negate, * & and space are AND, + | are OR, ^ XOR.
def parse_function(text):
    tokens = LIBERTY_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        else:
            node = ("const", token) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "1'b" + node[1]
    if kind == "not":
        return "~" + to_verilog(node[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return int(node[1])
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------

def edge_of(expression):
    tree = parse_function(expression)
    if tree[0] == "var":
        return "posedge", tree[1]
    if tree[0] == "not" and tree[1][0] == "var":
        return "negedge", tree[1][1]
    raise ValueError(f"clock expression {expression!r}")


def sequential_module(cell, inputs, outputs):
    group = cell["ff"] or cell["latch"]
    state, state_bar = group["vars"]
    body = [f"  reg {state};", f"  wire {state_bar} = ~{state};"]
    clear = group.get("clear")
    preset = group.get("preset")
    if clear:
        body.append(f"  wire clear_active = {to_verilog(parse_function(clear))};")
    if preset:
        body.append(f"  wire preset_active = {to_verilog(parse_function(preset))};")

    if cell["ff"]:
        edge, clock = edge_of(group["clocked_on"])
        events = [f"{edge} {clock}"]
        events += ["posedge clear_active"] if clear else []
        events += ["posedge preset_active"] if preset else []
        next_state = to_verilog(parse_function(group["next_state"]))
        body.append(f"  always @({' or '.join(events)})")
        both = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1", "L"), "1'bx")
        if clear and preset:
            body.append(f"    if (clear_active && preset_active) {state} <= {both};")
            body.append(f"    else if (clear_active) {state} <= 1'b0;")
            body.append(f"    else if (preset_active) {state} <= 1'b1;")
            body.append(f"    else {state} <= {next_state};")
        elif clear:
            body.append(f"    if (clear_active) {state} <= 1'b0;")
            body.append(f"    else {state} <= {next_state};")
        elif preset:
            body.append(f"    if (preset_active) {state} <= 1'b1;")
            body.append(f"    else {state} <= {next_state};")
        else:
            body.append(f"    {state} <= {next_state};")
    else:
        enable = to_verilog(parse_function(group["enable"]))
        data = to_verilog(parse_function(group["data_in"]))
        body.append(f"  always @*")
        body.append(f"    if ({enable}) {state} = {data};")

    for name in outputs:
        body.append(f"  assign {name} = {to_verilog(parse_function(cell['pins'][name]['function']))};")
    return body


def scan_polarity(cell):
    # QN after one shift clock, for SI = 0 and SI = 1, with SE = 1
    group = cell["ff"]
    next_state = parse_function(group["next_state"])
    output_name = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"][0]
    output = parse_function(cell["pins"][output_name]["function"])
    state, state_bar = group["vars"]
    result = []
    for scan_in in (0, 1):
        values = {name: 0 for name in variables(next_state)}
        values.update({"SE": 1, "SI": scan_in})
        after = evaluate(next_state, values)
        result.append(evaluate(output, {state: after, state_bar: 1 - after}))
    if result == [0, 1]:
        return output_name, 0
    if result == [1, 0]:
        return output_name, 1
    raise ValueError(f"{cell['name']} does not shift SI to {output_name}")


def classify(cell, inputs, outputs):
    if cell["icg"]:
        return {"kind": "clock_gate"}
    if cell["ff"] and {"SE", "SI"} <= set(inputs):
        output, inverting = scan_polarity(cell)
        return {"kind": "scan_flop", "output": output, "inverting": inverting}
    if cell["ff"] or cell["latch"]:
        return {"kind": "sequential"}
    if len(inputs) == 1 and len(outputs) == 1:
        tree = parse_function(cell["pins"][outputs[0]]["function"])
        if tree == ("var", inputs[0]):
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0]}
        if tree == ("not", ("var", inputs[0])):
            return {"kind": "inverter", "input": inputs[0], "output": outputs[0]}
    return {"kind": "logic"}


def write_models(verilog_path, json_path):
    cells = {}
    for path in LIBERTY:
        cells.update(read_cells(path))
    if len(cells) < 100:
        fail(f"only {len(cells)} cells read from {len(LIBERTY)} Liberty files under {PLATFORM}")

    lines = ["// cell models generated from the ASAP7 Liberty views", "`timescale 1ns/1ps", ""]
    table = {}
    for name in sorted(cells):
        cell = cells[name]
        pins = cell["pins"]
        inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
        outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
        try:
            if cell["icg"]:
                if cell["icg"] != "latch_posedge_precontrol" or inputs != ["CLK", "ENA", "SE"]:
                    raise ValueError(f"clock gate style {cell['icg']}")
                body = [f"  clock_gate_latch_posedge u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK({outputs[0]}));"]
            elif cell["ff"] or cell["latch"]:
                body = sequential_module(cell, inputs, outputs)
            else:
                body = [f"  assign {pin} = {to_verilog(parse_function(pins[pin]['function']))};" for pin in outputs]
            kind = classify(cell, inputs, outputs)
        except (KeyError, ValueError) as error:
            fail(f"{name}: {error}")

        ports = inputs + outputs
        lines.append(f"module {name} ({', '.join(ports)});")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        if outputs:
            lines.append(f"  output {', '.join(outputs)};")
        lines.extend(body)
        lines.append("endmodule")
        lines.append("")
        table[name] = dict(kind, inputs=inputs, outputs=outputs)

    # taps, fillers and decaps
    for name, pins in sorted(read_physical_macros().items()):
        if name not in cells and not pins:
            lines.extend([f"module {name} ();", "endmodule", ""])
            table[name] = {"kind": "physical", "inputs": [], "outputs": []}

    with open(verilog_path, "w") as stream:
        stream.write("\n".join(lines))
    with open(json_path, "w") as stream:
        json.dump(table, stream, indent=1, sort_keys=True)
    print(f"liberty_models: {len(table)} models from {len(LIBERTY)} Liberty files")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: liberty_models.py OUT.v OUT.json")
    write_models(sys.argv[1], sys.argv[2])
