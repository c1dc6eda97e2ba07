# ------------------------------------------------------------------------------
# scan_flush.py : trace and flush every scan chain of a netlist
# ------------------------------------------------------------------------------

# The chains are traced from each scan_out back to its scan_in through
# buffers, inverters and scan flops, counting the inversions on the way, and
# then shifted. Verilator has two states only, so its run is made twice from
# different random initial states: a bit that differs between the two
# depends on state that the flush never set, and it is reported as unknown.
# Icarus runs once with four states and is fast enough for the partitions
# only.
#
# --break takes a copy of the level's own netlist and damages one chain:
# drop (the chain skips one flop, which keeps its functional connections)
# or clock (one chain flop's clock pin is tied low, which only the
# simulation can see).

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE      = os.path.dirname(os.path.abspath(__file__))
THREADS   = os.environ.get("SCAN_FLUSH_JOBS", "3")
MARGIN    = 256
SEEDS     = (1, 2)

# chains of each level, from the Interface Specification, sections 2, 5.1 and 6.1
CHAINS = {"fac_bank": 4, "fac_dram": 4, "fac_top": 24}

BUILD_TIME_OUT = 3600
RUN_TIME_OUT   = 3600

MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "macros", "*.sv"))) + \
               [os.path.join(ROOT, "macros", "dram_phy", "dram_phy_model.sv")]

failures = []


def fail(message):
    failures.append(message)
    print(f"SCAN FAIL {message}")


def stop(level):
    print(f"SCAN FAIL {level}: {len(failures)} failures")
    sys.exit(1)


def run(command, log, time_out):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=time_out).returncode


def results_dir(level):
    return os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base")


# ------------------------------------------------------------------------------
# Netlist choice
# ------------------------------------------------------------------------------

# The routed netlist is taken when it exists. Until then the placed
# database is written out as Verilog, again whenever it is newer.
def default_netlist(level, work):
    final = os.path.join(results_dir(level), "6_final.v")
    if os.path.exists(final):
        return final
    odb = os.path.join(results_dir(level), "3_place.odb")
    if not os.path.exists(odb):
        return None
    placed = os.path.join(work, f"{level}.3_place.v")
    if not os.path.exists(placed) or os.path.getmtime(placed) < os.path.getmtime(odb):
        part = f"{placed}.{os.getpid()}"
        environment = dict(os.environ, NETLIST_ODB=odb, NETLIST_OUT=part)
        log = os.path.join(work, f"{level}.write_netlist.log")
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "write_netlist.tcl")],
                                stdout=open(log, "w"), stderr=subprocess.STDOUT, env=environment).returncode
        if status != 0 or not os.path.exists(part):
            return None
        os.replace(part, placed)
    return placed


def describe_netlist(path):
    if path.endswith(".3_place.v"):
        return f"{os.path.relpath(path, ROOT)}, written from 3_place.odb since no 6_final.v exists"
    return os.path.relpath(path, ROOT)


# ------------------------------------------------------------------------------
# Verilog netlist reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\) |
    (\\\S+) |
    (\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+ | \d+) |
    ([A-Za-z_][A-Za-z0-9_$]*) |
    ([()\[\]{},;:.=\#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{os.path.relpath(path, ROOT)} line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        escaped, number, name, mark = match.groups()
        if escaped:
            tokens.append(escaped)
        elif number:
            tokens.append(number)
        elif name:
            tokens.append(name)
        elif mark:
            tokens.append(mark)
    if position != len(text):
        raise ValueError(f"{os.path.relpath(path, ROOT)}: cannot read past character {position}")
    return tokens


def constant_bits(token):
    if "'" not in token:
        value, width, base = int(token), 32, 10
    else:
        size, rest = token.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else len(digits) * {2: 1, 16: 4, 10: 4}[base]
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def read_modules(path, modules):
    with open(path) as stream:
        tokens = tokenize(stream.read(), path)
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        if tokens[index] == "(":
            close = tokens.index(")", index)
            module.ports = [token for token in tokens[index + 1:close] if token != ","]
            index = close + 1
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            end = tokens.index(";", index)
            statement = tokens[index:end]
            index = end + 1
            read_statement(module, statement)
        modules[module.name] = module
        index += 1


def read_statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
        body = statement[1:]
        if "=" in body:
            equals = body.index("=")
            module.assigns.append((body[equals - 1:equals], body[equals + 1:]))
            body = body[:equals]
        if body and body[0] == "[":
            msb, lsb = int(body[1]), int(body[3])
            body = body[5:]
        else:
            msb = lsb = None
        for name in body:
            if name == ",":
                continue
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
    elif keyword == "assign":
        equals = statement.index("=")
        module.assigns.append((statement[1:equals], statement[equals + 1:]))
    elif keyword in ("module", "endmodule", "always", "initial", "specify", "defparam", "parameter",
                     "localparam", "supply0", "supply1", "generate", "function", "task"):
        raise ValueError(f"module {module.name}: {keyword} is not expected in a netlist")
    else:
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            for position in range(position + 1, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        name = statement[position]
        pins = {}
        position += 2
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            depth, start = 0, position + 2
            for position in range(start, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            pins[pin] = statement[start + 1:position]
            position += 1
            if position < len(statement) and statement[position] == ",":
                position += 1
        module.instances.append((cell, name, pins))


def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if token[0].isdigit() or token[0] == "'":
            bits.extend(constant_bits(token))
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                position += 6
            else:
                msb = lsb = int(tokens[position + 2])
                position += 4
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
            position += 1
        else:
            bits.append(name)
            position += 1
            continue
        step = -1 if msb >= lsb else 1
        bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
    return bits


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


# Port directions and widths of the SRAM and PHY models, from their headers
def read_macro_ports(paths):
    macros = {}
    declaration = re.compile(r"\b(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for path in paths:
        text = open(path).read()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        header = text[:text.index(");")]
        ports = {}
        for direction, msb, lsb, port in declaration.findall(header):
            ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        macros[name] = ports
    return macros


# ------------------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.parent = {}
        self.leaves = []
        self.missing = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def elaborate(self, name, prefix, connections):
        module = self.modules[name]

        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for bit, outer in connections.items():
            self.union(local(bit), outer)
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.union(local(target), local(source))

        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, tokens in pins.items():
                    for inner, outer in zip(port_bits(child, pin), expression_bits(module, tokens)):
                        mapping[inner] = local(outer)
                self.elaborate(cell, path + "/", mapping)
            elif cell in self.cells:
                nets = {pin: local(expression_bits(module, tokens)[0]) for pin, tokens in pins.items() if tokens}
                self.leaves.append((path, cell, nets, pins, name))
            elif cell in self.macros:
                nets = {}
                for pin, tokens in pins.items():
                    direction, msb, lsb = self.macros[cell][pin]
                    bits = expression_bits(module, tokens)
                    names = [pin] if msb is None else [f"{pin}[{bit}]" for bit in range(msb, lsb - 1, -1)]
                    nets.update({inner: local(outer) for inner, outer in zip(names, bits)})
                self.leaves.append((path, cell, nets, pins, name))
            else:
                self.missing.add(cell)

    def direction(self, cell, pin):
        if cell in self.cells:
            return "output" if pin in self.cells[cell]["outputs"] else "input"
        return self.macros[cell][pin.split("[")[0]][0]

    def index_drivers(self, top):
        self.drivers = {}
        module = self.modules[top]
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit, None))
        for leaf in self.leaves:
            for pin, net in leaf[2].items():
                if self.direction(leaf[1], pin) == "output":
                    self.drivers.setdefault(self.find(net), []).append(("cell", leaf, pin))


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def trace_back(design, net):
    # Follows a net back through buffers and inverters. Returns the driver
    # that ends the walk and the inversions passed.
    inversions = 0
    for _ in range(10000):
        root = design.find(net)
        if root.startswith("1'b"):
            return ("constant", root, None), inversions
        drivers = design.drivers.get(root, [])
        if len(drivers) != 1:
            return ("undriven" if not drivers else "multiple", root, None), inversions
        kind, leaf, pin = drivers[0]
        if kind == "port":
            return drivers[0], inversions
        model = design.cells.get(leaf[1], {"kind": "macro"})
        if model["kind"] not in ("buffer", "inverter"):
            return drivers[0], inversions
        inversions += model["kind"] == "inverter"
        net = leaf[2][model["input"]]
    return ("loop", root, None), inversions


def describe(driver):
    kind, item, pin = driver
    if kind in ("port", "constant", "undriven", "multiple", "loop"):
        return f"{kind} {item}"
    return f"{item[1]} {item[0]}.{pin}"


def trace_chains(design, top):
    module = design.modules[top]
    width = len(port_bits(module, "scan_out")) if "scan_out" in module.directions else 0
    chains = []
    for chain in range(width):
        output = f"scan_out[{chain}]" if "scan_out" in module.ranges else "scan_out"
        entry = {"chain": chain, "flops": [], "inversions": 0, "error": None}
        net = output
        seen = set()
        while True:
            driver, inversions = trace_back(design, net)
            entry["inversions"] += inversions
            kind, leaf, pin = driver
            if kind == "port":
                if leaf != f"scan_in[{chain}]":
                    entry["error"] = f"reaches {leaf}, not scan_in[{chain}]"
                break
            if kind != "cell":
                entry["error"] = f"{describe(driver)} after {len(entry['flops'])} flops"
                break
            model = design.cells.get(leaf[1], {"kind": "macro"})
            if model["kind"] != "scan_flop" or pin != model["output"]:
                entry["error"] = f"driven by {describe(driver)} after {len(entry['flops'])} flops"
                break
            if leaf[0] in seen:
                entry["error"] = f"loops at {leaf[0]}"
                break
            seen.add(leaf[0])
            entry["flops"].append(leaf)
            entry["inversions"] += model["inverting"]
            net = leaf[2].get("SI")
            if net is None:
                entry["error"] = f"{leaf[0]} has no SI connection"
                break
        entry["flops"].reverse()
        chains.append(entry)
    return chains


def check_enables(design, chains):
    # every chain flop takes SE from scan_en, uninverted
    bad = []
    for entry in chains:
        for leaf in entry["flops"]:
            driver, inversions = trace_back(design, leaf[2].get("SE", "1'bx"))
            if driver[0] != "port" or driver[1] != "scan_en" or inversions % 2:
                bad.append(f"{leaf[0]} SE from {describe(driver)}")
    return bad


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

def replace_pin(text, instance, pin, replacement):
    start = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
    if not start:
        raise ValueError(f"{instance} is not in the netlist")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda match: f".{pin}({replacement})", statement, count=1)
    if count != 1:
        raise ValueError(f"{instance} has no {pin} pin")
    return text[:start.start()] + changed + text[end:]


def break_netlist(design, level, chains, mode, source, target):
    # a chain of the level's own, not one that runs through a partition
    own = [entry for entry in chains
           if entry["flops"] and not entry["error"] and all(leaf[4] == level for leaf in entry["flops"])]
    if not own:
        return "no intact chain of the level's own to break"
    entry = own[0]
    flops = entry["flops"]
    middle = len(flops) // 2
    text = open(source).read()
    if mode == "drop":
        before, dropped, after = flops[middle - 1], flops[middle], flops[middle + 1]
        output = design.cells[before[1]]["output"]
        text = replace_pin(text, after[0], "SI", " ".join(before[3][output]) + " ")
        message = f"chain {entry['chain']} skips {dropped[0]}"
    elif mode == "clock":
        victim = flops[middle]
        text = replace_pin(text, victim[0], "CLK", "1'b0")
        message = f"clock pin of {victim[0]} on chain {entry['chain']} tied low"
    else:
        return f"unknown break {mode}"
    with open(target, "w") as stream:
        stream.write(text)
    print(f"SCAN BREAK {message}")
    return None


# ------------------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------------------

DRIVEN = ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode", "scan_in")


def write_harness(module, cycles, path):
    chains = len(port_bits(module, "scan_out"))
    lines = [f"localparam int CHAINS = {chains};", f"localparam int CYCLES = {cycles};", ""]
    for port in DRIVEN + ("scan_out",):
        width = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else ""
        lines.append(f"logic {width}{port};")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else ""
        if port not in DRIVEN and port != "scan_out":
            if direction == "input":
                lines.append(f"wire {width}{port} = '0;")
            else:
                lines.append(f"wire {width}{port};")
        connections.append(f"  .{port} ({port})")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(work, netlists, models, simulator):
    sources = [os.path.join(HERE, "scan_flush_tb.sv"), os.path.join(HERE, "clock_gate_model.sv"),
               models] + MACRO_MODELS + netlists
    start = time.time()
    if simulator == "icarus":
        program = os.path.join(work, "scan_flush.vvp")
        command = ["iverilog", "-g2012", "-I" + work, "-s", "scan_flush_tb", "-o", program] + sources
        runs = [(["vvp", "-n", program], "icarus")]
    else:
        build = os.path.join(work, "verilator")
        program = os.path.join(build, "scan_flush_sim")
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb",
                   "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
                   "--threads", "1", "-j", THREADS, "--output-split", "20000",
                   "-CFLAGS", "-O1", "-I" + work, "--Mdir", build, "-o", "scan_flush_sim"] + sources
        runs = [([program, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+verilator+error+limit+1000000"],
                 f"seed{seed}") for seed in SEEDS]
    try:
        status = run(command, os.path.join(work, f"{simulator}_build.log"), BUILD_TIME_OUT)
    except subprocess.TimeoutExpired:
        return None, f"{simulator} build took more than {BUILD_TIME_OUT} s"
    if status != 0:
        return None, f"{simulator} build failed, see {work}/{simulator}_build.log"
    print(f"SCAN built in {time.time() - start:.0f} s")

    # Verilator's two seeds run at once, one core each
    logs, jobs = [], []
    start = time.time()
    for arguments, name in runs:
        log = os.path.join(work, f"shift_{name}.log")
        if os.path.exists(log):
            os.remove(log)
        output = open(os.path.join(work, f"run_{name}.log"), "w")
        jobs.append(subprocess.Popen(arguments + [f"+log={log}"], stdout=output, stderr=subprocess.STDOUT))
        logs.append(log)
    for (arguments, name), job, log in zip(runs, jobs, logs):
        try:
            status = job.wait(timeout=RUN_TIME_OUT)
        except subprocess.TimeoutExpired:
            for other in jobs:
                other.kill()
            return None, f"shift run {name} took more than {RUN_TIME_OUT} s"
        if status != 0 or not os.path.exists(log):
            return None, f"shift run {name} ended with status {status}, see {work}/run_{name}.log"
    print(f"SCAN shifted in {time.time() - start:.0f} s")
    return logs, None


def read_stream(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as stream:
        for line in stream:
            cycle, scan_in, scan_out = line.split()
            for chain in range(chains):
                inputs[chain].append(scan_in[-1 - chain])
                outputs[chain].append(scan_out[-1 - chain])
    return inputs, outputs


def measure(inputs, outputs, limit):
    # smallest latency and polarity that explain every bit from there on
    for latency in range(0, limit + 1):
        window = range(latency, len(outputs))
        if len(window) < MARGIN // 2:
            break
        for polarity in (0, 1):
            if all(outputs[k] in "01" and int(outputs[k]) == int(inputs[k - latency]) ^ polarity for k in window):
                return latency, polarity
    return None, None


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--break", dest="break_mode", default="")
    parser.add_argument("--simulator", default="verilator", choices=("verilator", "icarus"))
    arguments = parser.parse_args()
    level = arguments.level
    if arguments.break_mode == "1":
        arguments.break_mode = "drop"

    suffix = ("_break" if arguments.break_mode else "") + ("_icarus" if arguments.simulator == "icarus" else "")
    work = os.path.join(ROOT, "build", "scan_flush", level + suffix)
    os.makedirs(work, exist_ok=True)
    scan_build = os.path.join(ROOT, "build", "scan_flush")

    for tool in ("verilator", "openroad") if arguments.simulator == "verilator" else ("iverilog", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} is not on PATH")
            stop(level)

    # netlists
    netlist = arguments.netlist or default_netlist(level, scan_build)
    if not netlist or not os.path.exists(netlist):
        fail(f"{level}: no netlist ({netlist or 'no 6_final.v and no 3_place.odb'})")
        stop(level)
    print(f"SCAN netlist {level}: {describe_netlist(netlist)}")
    partitions = list(arguments.partition)
    if level == "fac_top" and not partitions:
        for block in ("fac_bank", "fac_dram"):
            path = default_netlist(block, scan_build)
            if not path:
                fail(f"{level}: no netlist of {block}")
                stop(level)
            partitions.append(path)
    for path in partitions:
        print(f"SCAN netlist partition: {describe_netlist(path)}")

    # cell models
    models = os.path.join(scan_build, "models", "cells.v")
    table = os.path.join(scan_build, "models", "cells.json")
    generator = os.path.join(HERE, "liberty_models.py")
    if not os.path.exists(table) or os.path.getmtime(table) < os.path.getmtime(generator):
        os.makedirs(os.path.dirname(models), exist_ok=True)
        part = f".{os.getpid()}"
        if subprocess.run([sys.executable, generator, models + part, table + part]).returncode != 0:
            fail("cell models could not be generated")
            stop(level)
        os.replace(models + part, models)
        os.replace(table + part, table)
    cells = json.load(open(table))
    macros = read_macro_ports(MACRO_MODELS)

    # trace
    def load(paths):
        modules = {}
        for path in paths:
            try:
                read_modules(path, modules)
            except (ValueError, IndexError) as error:
                fail(f"cannot read {os.path.relpath(path, ROOT)}: {error or 'unexpected end'}")
                stop(level)
        if level not in modules:
            fail(f"module {level} is not in {paths[0]}")
            stop(level)
        design = Design(modules, cells, macros)
        design.elaborate(level, "", {})
        if design.missing:
            fail(f"no model for {', '.join(sorted(design.missing))}")
            stop(level)
        design.index_drivers(level)
        return design

    start = time.time()
    design = load([netlist] + partitions)
    chains = trace_chains(design, level)

    if arguments.break_mode:
        broken = os.path.join(work, os.path.basename(netlist).replace(".v", ".break.v"))
        try:
            error = break_netlist(design, level, chains, arguments.break_mode, netlist, broken)
        except ValueError as problem:
            error = str(problem)
        if error:
            fail(error)
            stop(level)
        netlist = broken
        design = load([netlist] + partitions)
        chains = trace_chains(design, level)
    print(f"SCAN traced {len(design.leaves)} cells in {time.time() - start:.0f} s")

    if not chains:
        fail(f"{level} has no scan_out port")
        stop(level)
    module = design.modules[level]
    if len(chains) != CHAINS.get(level, len(chains)):
        fail(f"{level} has {len(chains)} scan outputs, {CHAINS[level]} chains planned")
    if "scan_in" not in module.directions or len(port_bits(module, "scan_in")) != len(chains):
        fail(f"{level} has no scan_in bit for every scan_out bit")

    on_chain = {}
    for entry in chains:
        for leaf in entry["flops"]:
            on_chain.setdefault(leaf[0], []).append(entry["chain"])
    scan_flops = [leaf for leaf in design.leaves if design.cells.get(leaf[1], {}).get("kind") == "scan_flop"]
    orphans = [leaf[0] for leaf in scan_flops if leaf[0] not in on_chain]
    repeated_flops = [name for name, owners in on_chain.items() if len(owners) > 1]
    enables = check_enables(design, chains)

    # simulation
    lengths = [len(entry["flops"]) for entry in chains]
    cycles = max(lengths) + MARGIN
    write_harness(design.modules[level], cycles, os.path.join(work, "scan_harness.svh"))
    logs, error = simulate(work, [netlist] + partitions, models, arguments.simulator)
    if error:
        fail(error)
        stop(level)
    streams = [read_stream(log, len(chains)) for log in logs]

    # verdict per chain
    # flops and polarity from the netlist, shifts and polarity returned by the simulation
    print(f"SCAN {'chain':>5} {'flops':>6} {'polarity':>9} {'shifts':>7} {'returned':>9}  result")
    for entry in chains:
        chain = entry["chain"]
        length = len(entry["flops"])
        parity = entry["inversions"] % 2
        inputs, first = streams[0][0][chain], streams[0][1][chain]
        second = streams[-1][1][chain]
        unknown = sum(1 for k in range(length, cycles) if first[k] != second[k] or first[k] not in "01")
        latency, polarity = measure(inputs, first, cycles - MARGIN // 2)
        problems = []
        if entry["error"]:
            problems.append(f"trace: {entry['error']}")
        if length == 0 and not entry["error"]:
            problems.append("zero-length chain")
        if unknown:
            problems.append(f"{unknown} unknown bits after the flush")
        if latency is None:
            problems.append("scan_out does not return the pattern")
        elif latency != length or polarity != parity:
            problems.append(f"returns the pattern after {latency} shifts")
        shifts = "-" if latency is None else str(latency)
        traced = "inverted" if parity else "true"
        returned = "-" if polarity is None else ("inverted" if polarity else "true")
        verdict = "PASS" if not problems else "FAIL " + "; ".join(problems)
        print(f"SCAN {chain:>5} {length:>6} {traced:>9} {shifts:>7} {returned:>9}  {verdict}")
        if problems:
            failures.append(f"chain {chain}")

    if orphans:
        fail(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    if repeated_flops:
        fail(f"{len(repeated_flops)} scan flops on two chains, first {repeated_flops[0]}")
    if enables:
        fail(f"{len(enables)} chain flops without scan_en on SE, first {enables[0]}")
    if failures:
        stop(level)
    print(f"SCAN PASS {level}: {len(chains)} chains, {sum(lengths)} flops, every one flushed in {cycles} shifts")


if __name__ == "__main__":
    main()
