#!/usr/bin/env python3
"""Check of the patched platform of the late kit update against the installed kit."""

import argparse
import gzip
import glob
import os
import pathlib
import re
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
            "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
            "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")

EXPECTED_BANNED = {f"INV{drive}_ASAP7_75t_{vt}" for drive in ("xp33", "xp67") for vt in ("R", "L", "SL")} | {
    "XOR2xp5_ASAP7_75t_SL", "XNOR2xp5_ASAP7_75t_SL"}
EXPECTED_FACTOR = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06,
                   "M8": 1.0, "M9": 1.0, "Pad": 1.0}
LEVEL_NAMES = {level: name for level, name in enumerate(("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"), 1)}
TOLERANCE = 1e-4

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def cells_of(path):
    """Names of the cells in one Liberty file, and those marked dont_use."""
    names, marked = [], set()
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as lines:
        for line in lines:
            if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                names.append(match.group(1))
            elif re.match(r"\s*dont_use\s*:\s*true\s*;", line) and names:
                marked.add(names[-1])
    return names, marked


def check_liberty(kit, reference):
    for corner in CORNERS:
        marked_here = set()
        for vt in VTS:
            for family in FAMILIES:
                name = "asap7sc7p5t_" + family.format(vt=vt, corner=corner)
                patched, original = kit / "lib" / "NLDM" / name, reference / "lib" / "NLDM" / name
                if not patched.exists():
                    fail(f"{corner}: no patched Liberty {patched}")
                    continue
                names, marked = cells_of(patched)
                original_names, original_marked = cells_of(original)
                if names != original_names:
                    fail(f"{corner}: {name} has other cells than the kit's")
                marked_here |= marked - original_marked
        print(f"{corner}: {len(marked_here)} masters newly marked dont_use: {' '.join(sorted(marked_here))}")
        if marked_here != EXPECTED_BANNED:
            missing, extra = EXPECTED_BANNED - marked_here, marked_here - EXPECTED_BANNED
            fail(f"{corner}: banned masters differ from the expected list (missing: {sorted(missing)}, unexpected: {sorted(extra)})")


def rules_tables(path):
    """{(model, header, row index): (level, resistance table, values)} of an OpenRCX rules file."""
    tables, level, header, model, row, resistance = {}, None, None, 0, 0, False
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["DensityModel"]:
            model = int(words[1])
        elif words[:1] == ["Metal"]:
            level, header, row, resistance = int(words[1]), line.strip(), 0, words[2].startswith("RES")
        elif level and len(words) == 4 and re.fullmatch(r"[-+0-9.eE]+", words[0]):
            tables[(model, header, row)] = (level, resistance, [float(word) for word in words])
            row += 1
    return tables


def ratio_range(pairs):
    ratios = [new / old for old, new in pairs if old != 0]
    return (min(ratios), max(ratios)) if ratios else None


def check_rules(kit_rules, reference_rules):
    """Capacitance ratio new/old for each model and layer; resistance must not change."""
    new, old = rules_tables(kit_rules), rules_tables(reference_rules)
    if new.keys() != old.keys():
        fail(f"{kit_rules}: its tables differ in shape from the kit's")
        return {}
    by_layer = {}
    for key, (level, resistance, values) in old.items():
        new_values = new[key][2]
        if resistance:
            if new_values != values:
                fail(f"{kit_rules}: resistance table {key[1]} changed")
            continue
        if new_values[0] != values[0] or new_values[3] != values[3]:
            fail(f"{kit_rules}: distance or resistance changed in {key[1]}")
        if any(old_value == 0 and new_value != 0 for old_value, new_value in zip(values[1:3], new_values[1:3])):
            fail(f"{kit_rules}: a capacitance of zero became nonzero in {key[1]}")
        by_layer.setdefault((key[0], LEVEL_NAMES[level]), []).extend(zip(values[1:3], new_values[1:3]))
    return {key: ratio_range(pairs) for key, pairs in by_layer.items()}


def layer_rc(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line):
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def check_layer_rc(kit, reference):
    new, old = layer_rc(kit / "setRC.tcl"), layer_rc(reference / "setRC.tcl")
    if not old or new.keys() != old.keys():
        fail(f"{kit / 'setRC.tcl'}: layers differ from the kit's")
        return {}
    ratios = {}
    for layer, (resistance, capacitance) in old.items():
        if new[layer][0] != resistance:
            fail(f"setRC.tcl: resistance of {layer} changed")
        ratios[layer] = new[layer][1] / capacitance
    return ratios


def corner_rules(config, kit, reference):
    """The rules file and Liberty files that each sign-off corner of the configuration reads."""
    if config is None:
        return {corner: kit / "rcx_patterns.rules" for corner in CORNERS}
    root = pathlib.Path(config).resolve().parent.parent
    entries = tomllib.loads(pathlib.Path(config).read_text()).get("corner", [])
    found = {}
    for entry in entries:
        name = entry.get("name")
        rcx = entry.get("rcx")
        if not rcx:
            fail(f"{config}: corner {name} names no extraction rules")
            continue
        found[name] = root / os.path.expandvars(rcx)
        libs = sorted({pathlib.Path(path).resolve() for pattern in entry.get("lib", [])
                       for path in glob.glob(str(root / os.path.expandvars(pattern)))})
        wanted = {(kit / "lib" / "NLDM" / ("asap7sc7p5t_" + family.format(vt=vt, corner=name))).resolve()
                  for vt in VTS for family in FAMILIES}
        if set(libs) != wanted:
            fail(f"{config}: corner {name} reads {len(libs)} Liberty files, not the {len(wanted)} patched ones of {kit}")
    if sorted(found) != sorted(CORNERS):
        fail(f"{config}: corners {sorted(found)}, expected {list(CORNERS)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=pathlib.Path, required=True, help="the patched copy")
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="the installed platform")
    parser.add_argument("--config", help="sign-off configuration whose corners must read the patched copy")
    args = parser.parse_args()

    check_liberty(args.kit, args.reference)

    rc_ratios = check_layer_rc(args.kit, args.reference)
    corners = corner_rules(args.config, args.kit, args.reference)
    rules_checked = {}
    print(f"{'corner':6} {'layer':5} {'rules new/old':>17} {'layer RC':>9} {'expected':>9}")
    for corner, rules in corners.items():
        if not rules.exists():
            fail(f"corner {corner}: no rules file {rules}")
            continue
        if rules.resolve() != (args.kit / "rcx_patterns.rules").resolve():
            fail(f"corner {corner}: extracts with {rules}, not the patched rules")
        if rules not in rules_checked:
            rules_checked[rules] = check_rules(rules, args.reference / "rcx_patterns.rules")
        for (model, layer), span in sorted(rules_checked[rules].items(), key=lambda item: (item[0][0], list(LEVEL_NAMES.values()).index(item[0][1]))):
            expected = EXPECTED_FACTOR[layer]
            rc = rc_ratios.get(layer)
            label = "all zero" if span is None else f"{span[0]:.5f}-{span[1]:.5f}"
            print(f"{corner:6} {layer:5} {label:>17} {'-' if rc is None else f'{rc:.5f}':>9} {expected:9.2f}")
            # A layer whose tables hold no capacitance (Pad) can only stay as it is.
            if span is None and expected != 1.0:
                fail(f"corner {corner}, model {model}, {layer}: no capacitance to scale")
            elif span and (abs(span[0] - expected) > TOLERANCE or abs(span[1] - expected) > TOLERANCE):
                fail(f"corner {corner}, model {model}, {layer}: capacitance ratio {label}, expected {expected:.2f}")
            if rc is not None and abs(rc - expected) > TOLERANCE:
                fail(f"setRC.tcl, {layer}: capacitance ratio {rc:.5f}, expected {expected:.2f}")

    if failures:
        print(f"KIT CHECK FAIL: {len(failures)} problems")
        sys.exit(1)
    print("KIT CHECK PASS")


if __name__ == "__main__":
    main()
