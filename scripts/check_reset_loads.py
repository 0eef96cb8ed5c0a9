#!/usr/bin/env python3
"""Check that no flip-flop without a reset loads from an asynchronously asserted reset."""

# A reset stage asserts between clock edges, so a register whose D input or
# enable sees it can take a mix of old and new bits at the next edge. One
# that the reset also clears is overwritten at the following edge, but one
# without a reset keeps the torn value. We mark every net that an
# asynchronous reset reaches through logic alone and report the flip-flops
# with a marked D or enable, except those whose next value the asserted reset
# forces (synchronous resets, and fab_abort, which loads the reset itself).

import argparse
import json
import pathlib
import subprocess
import sys

ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SYNC_FLOPS = {"$sdff", "$sdffe", "$sdffce"}
PLAIN_FLOPS = {"$dff", "$dffe"}
GATES = {"$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_", "$reduce_and", "$reduce_or", "$reduce_bool"}
STATE_CELLS = ASYNC_FLOPS | SYNC_FLOPS | PLAIN_FLOPS | {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

# Bitwise cells are split into single-bit gates so that a marked bit does not
# mark its whole word.
YOSYS_SCRIPT = """
read_verilog -lib {models}
read_slang --top ide_rx --no-implicit-memories --ignore-assertions {rtl}
hierarchy -top ide_rx
proc
flatten
opt_expr
opt_clean
opt_dff
opt_clean
simplemap t:$not t:$and t:$or t:$xor t:$xnor t:$mux t:$bwmux t:$logic_not t:$logic_and t:$logic_or
opt_clean
write_json {json}
"""


def elaborate(root, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "ide_rx.json"
    script = work / "elaborate.ys"
    rtl = " ".join(str(path) for path in sorted((root / "rtl").glob("*.sv")))
    models = " ".join(str(root / "tb/models" / name) for name in ("fakeram_256x64.v", "ICGx1_ASAP7_75t_R.v"))
    script.write_text(YOSYS_SCRIPT.format(models=models, rtl=rtl, json=netlist))
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        print(f"RESETCHECK FAIL Yosys stopped, see {log}")
        sys.exit(1)
    return json.loads(netlist.read_text())["modules"]["ide_rx"]


def instance(name):
    return name.rpartition(".")[0]


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append((name, index if len(net["bits"]) > 1 else None))
    return names


# A flip-flop output also carries the names of the ports that it feeds, so
# the name is taken from the instance that also names its D, enable and clock.
def flop_name(names, cell, bit):
    inputs = set()
    for port in ("D", "EN", "SRST", "CLK"):
        for net_bit in cell["connections"].get(port, []):
            inputs.update(instance(name) for name, _ in names.get(net_bit, []))
    candidates = names.get(bit, [(f"net {bit}", None)])
    return min(candidates, key=lambda entry: (instance(entry[0]) not in inputs, -entry[0].count("."), len(entry[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/resetcheck")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    module = elaborate(root, pathlib.Path(args.work))
    cells = module["cells"]

    def bits(cell, port):
        return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]

    # Reset sources: the outputs of flip-flops with an asynchronous clear,
    # and the ports that drive those clears
    marked = set()
    clear_bits = set()
    for cell in cells.values():
        if cell["type"] in ASYNC_FLOPS:
            marked.update(bits(cell, "Q"))
            for port in ("ARST", "AD", "SET", "CLR", "ALOAD"):
                clear_bits.update(bits(cell, port))
    for port in module["ports"].values():
        if port["direction"] == "input" and clear_bits & set(port["bits"]):
            marked.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Marks through logic, stopping at state cells and blackboxes
    loads = {}
    for name, cell in cells.items():
        if cell["type"] in STATE_CELLS or not cell["type"].startswith("$"):
            continue
        directions = cell.get("port_directions", {})
        for port in cell["connections"]:
            if directions.get(port) == "input":
                for bit in bits(cell, port):
                    loads.setdefault(bit, []).append(name)
    pending = list(marked)
    while pending:
        bit = pending.pop()
        for name in loads.get(bit, []):
            cell = cells[name]
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for out in bits(cell, port):
                        if out not in marked:
                            marked.add(out)
                            pending.append(out)

    # Values while the reset is asserted, with scan_en at 0 and every other
    # input and flip-flop unknown (None)
    asserted = {}
    for cell in cells.values():
        if cell["type"] in ASYNC_FLOPS:
            reset_value = cell["parameters"].get("ARST_VALUE", "")
            for bit, level in zip(cell["connections"]["Q"], reversed(reset_value)):
                asserted[bit] = int(level) if level in "01" else None
            if "ARST" in cell["connections"]:
                polarity = int(cell["parameters"]["ARST_POLARITY"], 2)
                asserted.update((bit, polarity) for bit in bits(cell, "ARST"))
    asserted.update((bit, 0) for bit in module["ports"]["scan_en"]["bits"])

    def value(bit):
        return int(bit) if bit in ("0", "1") else asserted.get(bit)

    def evaluate(cell):
        kind = cell["type"]
        inputs = {port: [value(bit) for bit in cell["connections"][port]]
                  for port, direction in cell["port_directions"].items() if direction == "input"}
        if kind == "$_NOT_":
            return None if inputs["A"][0] is None else 1 - inputs["A"][0]
        if kind in ("$_AND_", "$reduce_and"):
            operands = inputs["A"] + inputs.get("B", [])
            return 0 if 0 in operands else (None if None in operands else 1)
        if kind in ("$_OR_", "$reduce_or", "$reduce_bool"):
            operands = inputs["A"] + inputs.get("B", [])
            return 1 if 1 in operands else (None if None in operands else 0)
        if kind == "$_XOR_":
            a, b = inputs["A"][0], inputs["B"][0]
            return None if a is None or b is None else a ^ b
        if kind == "$_MUX_":
            a, b, select = inputs["A"][0], inputs["B"][0], inputs["S"][0]
            if select is None:
                return a if a == b else None
            return b if select else a
        return None

    pending = [name for name, cell in cells.items() if cell["type"] in GATES]
    while pending:
        cell = cells[pending.pop()]
        result = evaluate(cell)
        out = cell["connections"]["Y"][0]
        if result is not None and asserted.get(out) is None:
            asserted[out] = result
            pending.extend(name for name in loads.get(out, []) if cells[name]["type"] in GATES)

    def active(cell, port, polarity):
        levels = [value(bit) for bit in cell["connections"].get(port, [])]
        if not levels:
            return True
        return levels[0] == int(cell["parameters"][polarity], 2)

    def forced(cell):
        kind = cell["type"]
        constant = all(value(bit) is not None for bit in cell["connections"]["D"])
        enabled = active(cell, "EN", "EN_POLARITY") if "EN" in cell["connections"] else True
        cleared = kind in SYNC_FLOPS and active(cell, "SRST", "SRST_POLARITY")
        if kind == "$sdffce":
            return enabled and (cleared or constant)
        return cleared or (enabled and constant)

    # Flip-flops not forced by the reset whose D or enable is marked
    names = net_names(module)
    checked = 0
    offending = {}
    for cell in cells.values():
        kind = cell["type"]
        if kind not in PLAIN_FLOPS | SYNC_FLOPS:
            continue
        if forced(cell):
            continue
        enable = bool(marked & set(bits(cell, "EN")))
        for d, q in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            checked += 1
            if enable or d in marked:
                register, index = flop_name(names, cell, q)
                offending.setdefault(register, {"bits": [], "inputs": set()})
                offending[register]["bits"].append(index)
                offending[register]["inputs"].add("enable" if enable else "D")

    if not offending:
        print(f"RESETCHECK PASS none of {checked} flip-flops that the reset leaves loads from an asynchronous reset")
        return 0
    total = sum(len(entry["bits"]) for entry in offending.values())
    print(f"RESETCHECK FAIL {total} of {checked} flip-flops that the reset leaves load from an asynchronous reset:")
    for register, entry in sorted(offending.items()):
        width = "" if entry["bits"] == [None] else f", {len(entry['bits'])} bits"
        print(f"  {register} (through {' and '.join(sorted(entry['inputs']))}{width})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
