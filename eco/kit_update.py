#!/usr/bin/env python3
"""Builds the patched ASAP7 platform of the late kit update from the installed kit."""

import argparse
import concurrent.futures
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "RVT", "SLVT")

# The platform's own library list (its config.mk), without the SRAM Vt and
# the multi-bit flop views, which the block does not use
FAMILIES = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
            "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
            "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")

# Capacitance factors by metal level (M1 to M7; M8, M9 and Pad keep theirs)
CAP_FACTOR = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}


def library_paths(kit):
    for corner in CORNERS:
        for vt in VTS:
            for family in FAMILIES:
                yield corner, kit / "lib" / "NLDM" / ("asap7sc7p5t_" + family.format(vt=vt, corner=corner))


def banned(cells):
    """The masters that the update bans, with the reason, from the cells of one corner."""
    found = {}
    for cell in cells:
        if cell.vt in ("R", "L", "SL") and cell.function == liberty_cells.INVERTER and cell.drive < 1:
            found[cell.name] = f"inverter of drive {cell.drive:g}, below x1"
    for function, label in ((liberty_cells.XOR2, "XOR2"), (liberty_cells.XNOR2, "XNOR2")):
        slvt = [cell for cell in cells if cell.vt == "SL" and cell.function == function]
        if slvt:
            weakest = min(cell.drive for cell in slvt)
            for cell in slvt:
                if cell.drive == weakest:
                    found[cell.name] = f"SLVT {label} of the smallest drive ({weakest:g})"
    return found


def patch_liberty(source, target, names):
    """Copies one Liberty file, with dont_use set on the named cells."""
    marked = 0
    out = gzip.open(target, "wt", compresslevel=1) if target.name.endswith(".gz") else open(target, "w")
    with liberty_cells.open_text(source) as lines, out:
        for line in lines:
            out.write(line)
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
            if match and match.group(1) in names:
                out.write("    dont_use : true;\n")
                marked += 1
    return marked


def scale_rules(source, target):
    """Scales the coupling and fringe columns of every capacitance table by its metal's factor."""
    level = None
    resistance_table = False
    out = []
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"]:
            level = int(words[1])
            resistance_table = words[2].startswith("RES")
        elif level in CAP_FACTOR and not resistance_table and len(words) == 4 and re.fullmatch(r"[-+0-9.eE]+", words[0]):
            factor = CAP_FACTOR[level]
            distance, coupling, fringe, resistance = words
            line = f"{distance} {float(coupling) * factor:.7g} {float(fringe) * factor:.7g} {resistance}\n"
        out.append(line)
    target.write_text("".join(out))


def scale_layer_rc(source, target):
    """The platform's set_layer_rc values, with each routing layer's capacitance scaled."""
    out = []
    for line in source.read_text().splitlines(keepends=True):
        layer = re.search(r"-layer\s+M(\d+)\b", line)
        if layer and int(layer.group(1)) in CAP_FACTOR:
            factor = CAP_FACTOR[int(layer.group(1))]
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.7g}", line)
        elif re.match(r"\s*set_wire_rc\b", line):
            # The averaged signal and clock values are scaled by the larger
            # factor, to stay pessimistic on nets that are still estimated.
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * 1.10:.7g}", line)
        out.append(line)
    target.write_text("".join(out))


def replacement(cell, cells, barred):
    """The allowed master of the same function, pins and Vt with the smallest drive."""
    allowed = [other for other in cells if other.name not in barred and other.vt == cell.vt
               and other.function == cell.function and sorted(other.inputs) == sorted(cell.inputs)
               and list(other.outputs) == list(cell.outputs)]
    return min(allowed, key=lambda other: (other.drive, other.name)).name if allowed else None


def corner_bans(corner, paths):
    cells = [cell for path in paths for cell in liberty_cells.read(path)]
    found = banned(cells)
    by_name = {cell.name: cell for cell in cells}
    return corner, {name: (reason, replacement(by_name[name], cells, found)) for name, reason in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=pathlib.Path, required=True, help="installed platform, $FLOW_HOME/platforms/asap7")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    libraries = list(library_paths(args.kit))
    missing = [str(path) for _, path in libraries if not path.exists()]
    if missing:
        sys.exit("kit_update: missing Liberty files: " + ", ".join(missing))
    (args.out / "lib" / "NLDM").mkdir(parents=True, exist_ok=True)

    # Banned masters, by query on each corner's cells
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        by_corner = dict(pool.map(corner_bans, CORNERS,
                                  [[path for corner, path in libraries if corner == name] for name in CORNERS]))

    # Patched Liberty
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        jobs = {path: pool.submit(patch_liberty, path, args.out / "lib" / "NLDM" / path.name, set(by_corner[corner]))
                for corner, path in libraries}
        marks = {path: job.result() for path, job in jobs.items()}

    rows = ["corner\tmaster\treplacement\treason\n"]
    for corner in CORNERS:
        for name, (reason, substitute) in sorted(by_corner[corner].items()):
            if substitute is None:
                sys.exit(f"kit_update: {corner}: no allowed master can replace {name}")
            rows.append(f"{corner}\t{name}\t{substitute}\t{reason}\n")
        found = sum(marks[path] for c, path in libraries if c == corner)
        print(f"kit_update: {corner}: {found} masters marked dont_use: {' '.join(sorted(by_corner[corner]))}")
    (args.out / "banned.tsv").write_text("".join(rows))

    # RC values and extraction rules
    scale_rules(args.kit / "rcx_patterns.rules", args.out / "rcx_patterns.rules")
    scale_layer_rc(args.kit / "setRC.tcl", args.out / "setRC.tcl")
    print(f"kit_update: wrote {args.out}")


if __name__ == "__main__":
    main()
