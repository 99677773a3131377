#!/usr/bin/env python3
# Placed instance count

import argparse
import fnmatch
import re
import sys

CLASSES = [
    ("fill", ["FILLER*", "FILLERxp5*", "DECAP*"]),
    ("tap", ["TAPCELL*"]),
    ("flop", ["DFF*", "SDF*", "ASYNC_DFF*"]),
    ("latch", ["DHL*", "DLL*"]),
    ("clock_gate", ["ICG*"]),
    ("buffer", ["BUF*", "HB*", "INV*", "CKINV*"]),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$")
SPARE = re.compile(r"(?:^|[./])spare_[^./]*$")
SPARE_NAME = re.compile(r"(?:^|[./])spare_.+_(?:inv|nand2|nor2|andor|orand|xor2|buf|flop|tie)_\d+$")
STANDARD = ["logic", "buffer", "flop", "latch", "clock_gate"]
NETLIST_CELL = re.compile(r"^\s+\w+_ASAP7_75t_(?:L|R|SL)\s")


def read_components(path):
    masters = {}
    spares = {}
    with open(path) as layout:
        inside = False
        expected = None
        pending = ""
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            if not match:
                sys.exit(f"FAIL: unparsed component in {path}: {pending.strip()}")
            name, master, rest = match.groups()
            if "PLACED" not in rest and "FIXED" not in rest:
                sys.exit(f"FAIL: {name} in {path} is not placed")
            masters.setdefault(master, 0)
            masters[master] += 1
            name = name.replace("\\", "")
            if SPARE.search(name):
                if not SPARE_NAME.search(name):
                    sys.exit(f"FAIL: spare cell {name} in {path} is not named spare_CLUSTER_KIND_COPY")
                spares.setdefault(master, 0)
                spares[master] += 1
            pending = ""
    if expected is None:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    counted = sum(masters.values())
    if counted != expected:
        sys.exit(f"FAIL: {path} declares {expected} components and lists {counted}")
    return masters, spares


def count_netlist(path):
    with open(path) as netlist:
        cells = sum(1 for line in netlist if NETLIST_CELL.match(line))
    if cells == 0:
        sys.exit(f"FAIL: no standard cell found in {path}")
    return cells


def classify(master, macros, blocks):
    if master in blocks:
        return "block"
    if master in macros:
        return "macro"
    for name, patterns in CLASSES:
        if any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
            return name
    return "logic"


def count(components, macros, blocks):
    masters, spares = components
    totals = {}
    for master, number in masters.items():
        kind = classify(master, macros, blocks)
        totals[kind] = totals.get(kind, 0) + number
    for master, number in spares.items():
        if classify(master, macros, blocks) not in STANDARD:
            sys.exit(f"FAIL: spare cells of master {master} are no standard cells")
        totals["spare"] = totals.get("spare", 0) + number
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its final DEF, partition first")
    parser.add_argument("--macros", default="", help="SRAM masters, space separated")
    parser.add_argument("--synth", action="append", default=[], metavar="NAME=NETLIST",
                        help="synthesized netlist of a level")
    parser.add_argument("--target", type=int, help="placed standard cells that the specification gives")
    arguments = parser.parse_args()

    macros = set(arguments.macros.split())
    levels = [entry.split("=", 1) for entry in arguments.level]
    names = [name for name, _ in levels]
    synthesized = {}
    for entry in arguments.synth:
        name, path = entry.split("=", 1)
        print(f"reading {path}")
        synthesized[name] = count_netlist(path)

    # Count each level, then the copies of each block in the levels above
    counts = {}
    copies = {name: 1 for name in names}
    for name, path in levels:
        print(f"reading {path}")
        components = read_components(path)
        counts[name] = count(components, macros, set(names))
        for master, number in components[0].items():
            if master in copies and master != name:
                copies[master] = number * copies.get(name, 1)

    print(f"{'level':<14}{'copies':>7}{'standard':>10}{'of them flops':>15}{'spares':>8}{'buffers':>9}"
          f"{'SRAMs':>7}{'fill':>8}{'taps':>7}{'synthesized':>13}")
    total_cells = 0
    total_spares = 0
    total_macros = 0
    for name in names:
        level = counts[name]
        cells = sum(level.get(kind, 0) for kind in STANDARD)
        total_cells += cells * copies[name]
        total_spares += level.get("spare", 0) * copies[name]
        total_macros += level.get("macro", 0) * copies[name]
        print(f"{name:<14}{copies[name]:>7}{cells:>10}{level.get('flop', 0):>15}{level.get('spare', 0):>8}"
              f"{level.get('buffer', 0):>9}{level.get('macro', 0):>7}{level.get('fill', 0):>8}"
              f"{level.get('tap', 0):>7}{synthesized.get(name, '-'):>13}")
    print(f"placed standard cells of all levels: {total_cells}")
    print(f"spare cells of all levels: {total_spares}, counted in the placed standard cells")
    if arguments.target:
        excess = total_cells - arguments.target
        print(f"placed standard cells against the specification's about {arguments.target}: "
              f"{excess:+d} ({100.0 * excess / arguments.target:+.1f}%), spares included")
    if len(synthesized) == len(names):
        total_synthesized = sum(synthesized[name] * copies[name] for name in names)
        print(f"synthesized standard cells of all levels: {total_synthesized}")
    print(f"SRAM macros of all levels: {total_macros}")
    if total_cells == 0:
        sys.exit("FAIL: no standard cells counted")
    print("PASS")


if __name__ == "__main__":
    main()
