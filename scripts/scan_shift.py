#!/usr/bin/env python3
"""Scan chain trace and shift simulation of the ide_rx netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
HELPERS = os.path.join(HERE, "scan_shift")
CELL_MODELS = os.path.join(ROOT, "tb", "models")

CLOCKS = ("clk_core", "clk_reg")
RESETS = ("rst_core_n", "rst_reg_n")
SCAN_ENABLE = "scan_en"
NOISE = 64
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYNCHRONISER = re.compile(r"(^|\.)u_\w*sync")

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


class CheckError(Exception):
    pass


# Tools

def run(command, log, timeout, cwd=None, environment=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


# Netlist

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
PIN = re.compile(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)
TERM = re.compile(IDENTIFIER)
CONSTANT = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.vectors = {}
        self.declarations = []
        self.instances = {}
        self.assigns = {}


def excerpt(text):
    return " ".join(text.split())[:80]


def plain(term):
    term = term.strip()
    if term.startswith("\\"):
        return term[1:]
    return re.sub(r"\s+", "", term)


def expand(netlist, text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CheckError(f"unparsed connection {excerpt(text)}")
        inner = text[1:-1]
        terms = TERM.findall(inner)
        if re.sub(r"[\s,]", "", TERM.sub("", inner)):
            raise CheckError(f"unparsed connection {excerpt(text)}")
        bits = []
        for term in terms:
            bits.extend(expand(netlist, term))
        return bits
    if not TERM.fullmatch(text + (" " if text.startswith("\\") else "")):
        raise CheckError(f"unparsed connection {excerpt(text)}")
    name = plain(text)
    if CONSTANT.match(name):
        return ["'" + name]
    if name in netlist.vectors:
        high, low = netlist.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    if re.search(r"\\\S*;", text):
        raise CheckError("an escaped name holds a semicolon, which this reader does not split")

    netlist = Netlist()
    statements = text.split(";")
    tail = statements.pop().strip()
    if tail != "endmodule":
        raise CheckError(f"unparsed text at the end: {excerpt(tail)}")

    for number, statement in enumerate(statements):
        statement = statement.strip()
        if number == 0:
            match = re.fullmatch(r"module\s+(\S+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise CheckError(f"unparsed module header: {excerpt(statement)}")
            netlist.name = plain(match.group(1))
            continue
        if statement.startswith("endmodule"):
            raise CheckError("the netlist holds more than one module")

        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("input", "output", "inout", "wire"):
            match = DECLARATION.fullmatch(statement)
            names = [plain(name) for name in match.group(4).split(",")] if match else []
            if not match or not all(names):
                raise CheckError(f"unparsed declaration: {excerpt(statement)}")
            netlist.declarations.append(statement)
            for name in names:
                if match.group(2) is not None:
                    netlist.vectors[name] = (int(match.group(2)), int(match.group(3)))
                if keyword != "wire":
                    netlist.ports[name] = keyword
            continue

        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise CheckError(f"unparsed assignment: {excerpt(statement)}")
            left = expand(netlist, match.group(1))
            right = expand(netlist, match.group(2))
            if len(left) != len(right):
                raise CheckError(f"assignment of unequal widths: {excerpt(statement)}")
            for target, source_bit in zip(left, right):
                netlist.assigns[target] = source_bit
            continue

        match = INSTANCE.fullmatch(statement)
        if not match:
            raise CheckError(f"unparsed statement: {excerpt(statement)}")
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if re.sub(r"[\s,]", "", PIN.sub("", body)):
            raise CheckError(f"unparsed pins of {name}")
        pins = {pin: (connection, expand(netlist, connection))
                for pin, connection in PIN.findall(body)}
        if name in netlist.instances:
            raise CheckError(f"instance {name} appears twice")
        netlist.instances[name] = (cell, pins)

    if not netlist.name:
        raise CheckError("no module in the netlist")
    return netlist


def port_bits(netlist, name):
    if name not in netlist.ports:
        raise CheckError(f"the netlist has no port {name}")
    return expand(netlist, name)


# Cell models

def model_ports(text):
    """Pin directions of every module in a Verilog text."""
    directions = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        pins = {}
        for direction, names in re.findall(
                r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                match.group(2), re.M):
            for name in names.split(","):
                pins[name.strip()] = direction
        directions[match.group(1)] = pins
    return directions


def liberty_files(cells):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            flavours.add(THRESHOLDS[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty in {kit} (is FLOW_HOME set?)")
            files.append(found[-1])
    return files


def liberty_models(files, path, log, cells=None):
    """Verilog modules that yosys makes from Liberty, by cell name."""
    script = " ".join(f"read_liberty -ignore_miss_func {name};" for name in files)
    if cells is None:
        script += f" write_verilog -noattr {path}"
    else:
        # ABC folds each cell's sum of products into a few gates, which
        # roughly halves Verilator's conversion time.
        script += (f" select {' '.join(sorted(cells))};"
                   " abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX;"
                   f" opt_clean -purge; write_verilog -noattr -selected {path}")
    run(["yosys", "-q", "-p", script], log, 300)
    with open(path) as source:
        text = source.read()
    return {match.group(1): match.group(0) for match in
            re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.M | re.S)}


def build_models(netlist, work):
    used = {cell for cell, _ in netlist.instances.values()}
    connected = {cell for cell, pins in netlist.instances.values()
                 if any(bits for _, bits in pins.values())}

    need_tool("yosys")
    files = liberty_files(used)
    from_liberty = liberty_models(files, os.path.join(work, "liberty_cells.v"),
                                  os.path.join(work, "yosys.log"))
    with open(os.path.join(CELL_MODELS, CLOCK_GATE_MODEL + ".v")) as source:
        clock_gate_text = source.read()

    models = {}
    for cell in sorted(used):
        own = os.path.join(CELL_MODELS, cell + ".v")
        if os.path.exists(own):
            with open(own) as source:
                models[cell] = source.read()
        elif CLOCK_GATE.match(cell):
            # Liberty gives yosys no function for a clock gate. Every ICG
            # variant in the kit has the same pins, so each gets a renamed
            # copy of the ICGx1_ASAP7_75t_R model.
            models[cell] = clock_gate_text.replace(CLOCK_GATE_MODEL, cell)
        elif cell in from_liberty:
            models[cell] = None
        elif cell not in connected:
            models[cell] = f"module {cell};\nendmodule\n"
        else:
            raise CheckError(f"no model for cell {cell}")

    directions = model_ports("".join(text or from_liberty[cell] for cell, text in models.items()))
    for cell, pins in netlist.instances.values():
        for pin in pins:
            if pin not in directions.get(cell, {}):
                raise CheckError(f"cell {cell} has no pin {pin} in its model")
    return models, directions, files


# Connectivity

def find_drivers(netlist, directions):
    drivers = {}
    doubles = []

    def add(net, driver):
        if net.startswith("'"):
            return
        if net in drivers:
            doubles.append(net)
        drivers[net] = driver

    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in port_bits(netlist, name):
                add(bit, ("port", bit, None))
    for target, source_bit in netlist.assigns.items():
        add(target, ("assign", source_bit, None))
    for name, (cell, pins) in netlist.instances.items():
        for pin, (_, bits) in pins.items():
            if directions[cell][pin] != "output":
                continue
            width = len(bits)
            for index, bit in enumerate(bits):
                label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                add(bit, ("cell", name, label))
    return drivers, doubles


def pin_net(netlist, name, pin):
    bits = netlist.instances[name][1].get(pin, ("", []))[1]
    return bits[0] if len(bits) == 1 else None


def trace_chain(netlist, drivers, scan_out, scan_in):
    """Steps from scan_out back to scan_in, and the reason if the chain is broken."""
    steps = []
    seen = set()
    net = scan_out
    while True:
        if net is None:
            return steps, "unconnected pin"
        if net.startswith("'"):
            return steps, f"tied to {net[1:]}"
        if net in seen:
            return steps, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return steps, f"undriven net {net}"
        kind, name, pin = drivers[net]
        if kind == "port":
            if name == scan_in:
                return steps, None
            return steps, f"reaches port {name}"
        if kind == "assign":
            net = name
            continue
        cell = netlist.instances[name][0]
        steps.append((name, cell, pin))
        if SCAN_FLOP.match(cell) and pin == "QN":
            net = pin_net(netlist, name, "SI")
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            net = pin_net(netlist, name, "A")
        else:
            return steps, f"driven by {cell}/{pin} ({name})"


def clock_root(netlist, drivers, net):
    """Port that clocks a net through buffers, inverters and clock gates, with a ~ if inverted."""
    inverted = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        kind, name, pin = drivers.get(net, (None, None, None))
        if kind == "port":
            return ("~" if inverted else "") + name
        if kind == "assign":
            net = name
            continue
        if kind != "cell":
            return None
        cell = netlist.instances[name][0]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = pin_net(netlist, name, "CLK")
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            inverted ^= bool(INVERTER.match(cell))
            net = pin_net(netlist, name, "A")
        else:
            return None
    return None


def database_chains(odb, work):
    need_tool("openroad")
    listing = os.path.join(work, "chains_odb.tsv")
    if os.path.exists(listing):
        os.remove(listing)
    environment = dict(os.environ, SCAN_SHIFT_ODB=odb, SCAN_SHIFT_CHAINS=listing)
    run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
         os.path.join(HELPERS, "chains.tcl")],
        os.path.join(work, "openroad.log"), 600, environment=environment)
    if not os.path.exists(listing):
        raise CheckError("openroad wrote no chain listing")

    flops = set()
    steps = {}
    endings = {}
    with open(listing) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop" and len(fields) == 3:
                flops.add(fields[1])
            elif fields[0] == "step" and len(fields) == 5:
                steps.setdefault(int(fields[1]), []).append(tuple(fields[2:]))
            elif fields[0] == "end" and len(fields) == 4:
                endings[int(fields[1])] = (fields[2], fields[3])
            else:
                raise CheckError(f"unparsed chain listing line: {excerpt(line)}")
    return flops, steps, endings


# Shift cone
# Verilator took over six minutes to build the whole netlist, so we simulate
# only the cells that can reach a scan_out port while scan_en is high. The
# cone stops at scan flop D and clock gate ENA pins, which are driven with
# random noise instead, so a flop that fails to select SI still fails.

def shift_cone(netlist, drivers, directions, scan_outs):
    kept = set()
    pending = list(scan_outs)
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None:
            continue
        kind, name, _ = driver
        if kind == "assign":
            pending.append(name)
            continue
        if kind != "cell" or name in kept:
            continue
        kept.add(name)
        cell, pins = netlist.instances[name]
        for pin, (_, bits) in pins.items():
            if directions[cell][pin] != "input" or is_cut(cell, pin):
                continue
            pending.extend(bits)
    return kept


def is_cut(cell, pin):
    return (SCAN_FLOP.match(cell) and pin == "D") or (CLOCK_GATE.match(cell) and pin == "ENA")


def write_cone(netlist, kept, path):
    """The shift cone as a module of its own, with short names to keep Verilator's C++ small."""
    port_nets = set()
    for name in netlist.ports:
        port_nets.update(port_bits(netlist, name))
    short = {}

    def net_text(net):
        if net.startswith("'"):
            return net[1:]
        if net in port_nets:
            return net
        if net not in short:
            short[net] = f"n{len(short)}"
        return short[net]

    def connection(bits):
        texts = [net_text(bit) for bit in bits]
        return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"

    bodies = []
    instances = []
    noise = 0
    for name in sorted(kept):
        cell, pins = netlist.instances[name]
        connections = []
        for pin, (_, bits) in pins.items():
            if is_cut(cell, pin) and bits:
                connections.append(f".{pin}(scan_shift_noise[{noise % NOISE}])")
                noise += 1
            elif bits:
                connections.append(f".{pin}({connection(bits)})")
        bodies.append(f" {cell} i{len(instances)} (" + ", ".join(connections) + ");")
        instances.append(name)

    used = set(short)
    for target, source_bit in netlist.assigns.items():
        if target in used or source_bit in used or target in port_nets:
            bodies.append(f" assign {net_text(target)} = {net_text(source_bit)};")

    lines = [f"module {netlist.name}_shift_cone (" +
             ", ".join(list(netlist.ports) + ["scan_shift_noise"]) + ");"]
    lines.extend(f" {text};" for text in netlist.declarations
                 if text.split(None, 1)[0] != "wire")
    lines.append(f" input [{NOISE - 1}:0] scan_shift_noise;")
    lines.extend(f" wire {text};" for text in short.values())
    lines.extend(bodies)
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")

    with open(os.path.splitext(path)[0] + "_names.tsv", "w") as output:
        output.writelines(f"i{index}\t{name}\n" for index, name in enumerate(instances))
        output.writelines(f"{text}\t{net}\n" for net, text in short.items())
    return noise


# Simulation

def write_bench(netlist, chains, cycles, work):
    connections = []
    for name, direction in netlist.ports.items():
        if name in CLOCKS:
            value = "clock"
        elif name in RESETS or name == SCAN_ENABLE:
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    connections.append("    .scan_shift_noise(noise)")

    with open(os.path.join(HELPERS, "scan_shift_tb.sv")) as source:
        text = source.read()
    for key, value in (("@DESIGN@", netlist.name + "_shift_cone"), ("@CHAINS@", str(chains)),
                       ("@NOISE@", str(NOISE)), ("@CYCLES@", str(cycles)),
                       ("@CONNECTIONS@", ",\n".join(connections))):
        text = text.replace(key, value)
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as output:
        output.write(text)
    return path


def simulate(netlist, models, liberty, kept, chains, cycles, seed, work, jobs):
    need_tool("verilator")
    cells = {netlist.instances[name][0] for name in kept}
    simplified = liberty_models(liberty, os.path.join(work, "cone_liberty_cells.v"),
                                os.path.join(work, "yosys_cone.log"),
                                {cell for cell in cells if models[cell] is None})
    models_path = os.path.join(work, "cells.v")
    with open(models_path, "w") as output:
        output.write("".join(models[cell] or simplified[cell] for cell in sorted(cells)))
    cone_path = os.path.join(work, "shift_cone.v")
    noise_pins = write_cone(netlist, kept, cone_path)
    bench = write_bench(netlist, chains, cycles, work)

    generator = random.Random(seed)
    patterns = [generator.getrandbits(NOISE + chains) for _ in range(cycles)]
    with open(os.path.join(work, "patterns.txt"), "w") as output:
        for word in patterns:
            output.write(format(word, f"0{NOISE + chains}b") + "\n")

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    responses = os.path.join(work, "responses.txt")
    if os.path.exists(responses):
        os.remove(responses)
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         "-Mdir", objects, bench, models_path, cone_path],
        os.path.join(work, "verilator.log"), 900)
    run([os.path.join(objects, "Vscan_shift_tb")], os.path.join(work, "simulation.log"), 300,
        cwd=work)

    if not os.path.exists(responses):
        raise CheckError("the simulation wrote no responses")
    with open(responses) as source:
        lines = source.read().split()
    if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{chains}}}", line) for line in lines):
        raise CheckError(f"responses.txt does not hold {cycles} lines of {chains} bits")

    inputs = [0] * chains
    outputs = [0] * chains
    for cycle in range(cycles):
        for chain in range(chains):
            inputs[chain] |= ((patterns[cycle] >> chain) & 1) << cycle
            outputs[chain] |= int(lines[cycle][chains - 1 - chain]) << cycle
    return inputs, outputs, noise_pins


def compare(inputs, outputs, length, inverted, cycles):
    """None if the output is the input delayed by length, else what it is."""
    def mismatch(delay, invert):
        window = (1 << (cycles - delay)) - 1
        return ((outputs >> delay) ^ inputs ^ (window if invert else 0)) & window

    wrong = mismatch(length, inverted)
    if not wrong:
        return None
    message = f"shift output wrong from cycle {length + (wrong & -wrong).bit_length() - 1}"
    for delay in range(cycles - 64):
        for invert in (False, True):
            if not mismatch(delay, invert):
                polarity = "inverted" if invert else "true"
                return message + f", it is the input delayed by {delay} ({polarity})"
    return message + ", and it matches no delay"


# Main

def check(arguments):
    for path in (arguments.netlist, arguments.odb):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    failures = []

    netlist = read_netlist(arguments.netlist)
    models, directions, liberty = build_models(netlist, work)
    drivers, doubles = find_drivers(netlist, directions)
    for net in sorted(set(doubles))[:10]:
        failures.append(f"net {net} has more than one driver")

    chains = len(port_bits(netlist, "scan_out"))
    scan_outs = [f"scan_out[{chain}]" for chain in range(chains)]
    scan_ins = [f"scan_in[{chain}]" for chain in range(chains)]
    if set(scan_outs) != set(port_bits(netlist, "scan_out")) or \
            set(scan_ins) != set(port_bits(netlist, "scan_in")):
        raise CheckError("scan_in and scan_out are not both declared as [N-1:0]")
    for name in CLOCKS + RESETS + (SCAN_ENABLE,):
        port_bits(netlist, name)

    # Netlist trace
    traces = [trace_chain(netlist, drivers, scan_out, scan_in)
              for scan_out, scan_in in zip(scan_outs, scan_ins)]

    # Membership
    all_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    owners = {}
    for chain, (steps, _) in enumerate(traces):
        for name, cell, _ in steps:
            if SCAN_FLOP.match(cell):
                owners.setdefault(name, []).append(chain)
    lost = sorted(all_flops - set(owners))
    shared_flops = sorted(name for name, held in owners.items() if len(held) > 1)
    if lost:
        failures.append(f"{len(lost)} scan flops are on no chain, for example {lost[0]}")
    for name in shared_flops[:10]:
        failures.append(f"scan flop {name} is on chains {owners[name]}")

    # Database trace
    database_flops, database_steps, database_endings = database_chains(arguments.odb, work)
    if database_flops != all_flops:
        failures.append(f"database and netlist disagree on scan flops "
                        f"({len(database_flops ^ all_flops)} differ)")
    if set(database_endings) != set(range(chains)):
        failures.append(f"database has {len(database_endings)} chains, netlist {chains}")

    # Per chain results
    results = []
    for chain, (steps, broken) in enumerate(traces):
        flops = [name for name, cell, _ in steps if SCAN_FLOP.match(cell)]
        inversions = sum(1 for _, cell, _ in steps if SCAN_FLOP.match(cell) or INVERTER.match(cell))
        problems = []
        if broken:
            problems.append(f"broken {len(flops)} flops back from scan_out: {broken}")
        ending = database_endings.get(chain, ("", ""))
        expected = ending[0] == "broken" if broken else ending == ("port", scan_ins[chain])
        if database_steps.get(chain, []) != steps or not expected:
            problems.append("database trace differs from the netlist")
        roots = {clock_root(netlist, drivers, pin_net(netlist, name, "CLK")) for name in flops}
        if len(roots) != 1 or None in roots:
            names = sorted(root or "logic" for root in roots)
            problems.append(f"clocked from {' and '.join(names)}")
        domain = ", ".join(sorted(root or "logic" for root in roots))
        synchronised = [name for name in flops
                        if any(SYNCHRONISER.search(part) for part in name.split("/")[:-1])]
        if flops and flops[0] in synchronised:
            problems.append(f"ends on synchroniser flop {flops[0]}")
        elif synchronised:
            problems.append(f"holds synchroniser flop {synchronised[0]}")
        if not flops:
            problems.append("holds no scan flop")
        results.append([len(flops), inversions, domain, problems])

    # Shift simulation
    longest = max(result[0] for result in results)
    cycles = 2 * longest + 1
    kept = shift_cone(netlist, drivers, directions, scan_outs)
    started = time.monotonic()
    inputs, outputs, noise_pins = simulate(netlist, models, liberty, kept, chains, cycles,
                                           arguments.seed, work, arguments.jobs)
    print(f"simulated {len(kept)} of {len(netlist.instances)} cells for {cycles} cycles "
          f"({noise_pins} D and ENA pins on noise, seed {arguments.seed}, "
          f"{time.monotonic() - started:.0f} s)")
    for chain, (length, inversions, _, problems) in enumerate(results):
        if traces[chain][1] is None:
            mismatch = compare(inputs[chain], outputs[chain], length, inversions % 2 == 1, cycles)
            if mismatch:
                problems.append(mismatch)

    for chain, (length, inversions, domain, problems) in enumerate(results):
        verdict = "FAIL" if problems else "PASS"
        line = f"{verdict} chain {chain:2d}: {length} flops, {inversions} inversions, {domain}"
        print("; ".join([line] + problems))
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures and not any(result[3] for result in results)


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        passed = check(arguments)
    except CheckError as error:
        print(f"ERROR {error}")
        print("SCAN_SHIFT FAIL")
        return 2
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("SCAN_SHIFT FAIL")
        return 2
    print(f"runtime {time.monotonic() - started:.0f} s")
    print("SCAN_SHIFT PASS" if passed else "SCAN_SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
