#!/usr/bin/env python3
# Placed standard cells of each level, unit by unit
#
# A cell that keeps a unit's instance name (u_NAME, or a PE inside
# gen_group[G].gen_pe[P]) belongs to that unit. Synthesis leaves most logic
# cells without a name (_123_), and layout names its buffers by the step that
# added them; each such cell belongs to the unit that most of its loads belong
# to, traced forward through other such cells to a named cell or a port.
# Spare cells take no vote, because only the tree, the scan chains and their
# tie cells reach them, and a cell that drives spares alone counts apart.
# A cell whose name the synthesized netlist has came from synthesis; any other
# was added by layout: hold buffers (hold*), clock tree cells (clkbuf*,
# clock_*) and repair cells (the rest). Spare cells (spare_CLUSTER_KIND_COPY)
# form a unit and a kind of their own. Fill, decap and tap cells, SRAMs and
# partitions are not counted, as in the placed instance count.

import argparse
import collections
import fnmatch
import re
import sys

NOT_COUNTED = ["FILLER*", "DECAP*", "TAPCELL*"]
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NETLIST_CELL = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(")
PE = re.compile(r"^gen_group\[\d+\]\.gen_pe\[\d+\]\.(u_\w+)[./]")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)(?:[./\[]|$)")
ANONYMOUS = re.compile(r"^_\d+_(?:_\d+)?$")
SPARE = re.compile(r"(?:^|[./])spare_[^./]*$")
SPARE_NAME = re.compile(r"(?:^|[./])spare_.+_(?:inv|nand2|nor2|andor|orand|xor2|buf|flop|tie)_\d+$")
SPARE_UNIT = "(spare cells)"


def fail(message):
    sys.exit(f"FAIL: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_directions(paths):
    """Output pins of every macro in the LEF files"""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    if not outputs:
        fail("no macro in the LEF files")
    return outputs


def read_sizes(paths):
    """Width times height of every macro in the LEF files, in um2"""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def spare_area(path, sizes):
    """Count and area of the spare cells of a DEF"""
    components, _ = read_sections(path)
    spares = {name: master for name, master in components.items() if name.startswith("spare_")}
    missing = sorted({master for master in spares.values() if master not in sizes})
    if missing:
        fail(f"no size in the LEF files for {' '.join(missing)}")
    return len(spares), sum(sizes[master] for master in spares.values())


def read_sections(path):
    """Components and nets of a DEF"""
    components = {}
    nets = []
    section = None
    declared = {}
    statement = ""
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            words = stripped.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped == f"END {section}":
                if statement:
                    fail(f"unterminated statement in {section} of {path}")
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    fail(f"unparsed component in {path}: {text[:120]}")
                components[unescape(match.group(1))] = match.group(2)
            else:
                if not text.startswith("-"):
                    fail(f"unparsed net in {path}: {text[:120]}")
                connections = text.split("+", 1)[0]
                pins = [(unescape(instance), pin) for instance, pin in NET_PIN.findall(connections)]
                nets.append((unescape(text.split()[1]), pins))
    for section, number in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if declared[section] != number:
            fail(f"{path} declares {declared[section]} {section.lower()} and lists {number}")
    return components, nets


def read_netlist(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = NETLIST_CELL.match(line)
            if match:
                names.add(unescape(match.group(2)))
    if not names:
        fail(f"no standard cell found in {path}")
    return names


def is_spare(name):
    if not SPARE.search(name):
        return False
    if not SPARE_NAME.search(name):
        fail(f"spare cell {name} is not named spare_CLUSTER_KIND_COPY")
    return True


def named_unit(name, level):
    if is_spare(name):
        return SPARE_UNIT
    match = PE.match(name)
    if match:
        return "PE (" + match.group(1) + ")"
    if ANONYMOUS.match(name):
        return None
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if "$_" in name or "[" in name:
        return f"{level}, own registers"
    return None


def added_kind(name):
    if is_spare(name):
        return "spare"
    if name.startswith("hold"):
        return "hold"
    if name.startswith("clkbuf") or name.startswith("clock_"):
        return "clock"
    return "repair"


def count_level(level, path, synthesized, outputs, blocks, macros):
    components, nets = read_sections(path)
    counted = {name for name, master in components.items()
               if master not in blocks and master not in macros
               and not any(fnmatch.fnmatch(master, pattern) for pattern in NOT_COUNTED)}
    for name in counted:
        if components[name] not in outputs:
            fail(f"{components[name]} of {name} is in no LEF file")

    # Loads of each counted cell: instances, or ports
    loads = collections.defaultdict(list)
    for net, pins in nets:
        drivers = [instance for instance, pin in pins
                   if instance != "PIN" and pin in outputs.get(components.get(instance), ())]
        for driver in drivers:
            for instance, pin in pins:
                if instance == driver:
                    continue
                if instance == "PIN":
                    loads[driver].append("(to output ports)")
                elif pin not in outputs.get(components.get(instance), ()):
                    loads[driver].append(instance)

    units = {}
    shared = 0

    def unit_of(name, trail):
        nonlocal shared
        if name in units:
            return units[name]
        master = components.get(name)
        if master in blocks:
            return "(to partition inputs)"
        own = named_unit(name, level)
        if own:
            units[name] = own
            return own
        if name in trail:
            return "(loop)"
        trail.add(name)
        own_loads = [load for load in loads.get(name, []) if load.startswith("(") or not is_spare(load)]
        votes = collections.Counter(
            load if load.startswith("(") else unit_of(load, trail) for load in own_loads)
        trail.discard(name)
        if not votes and loads.get(name):
            unit = "(to spare cells)"
        elif not votes:
            unit = "(no load)"
        else:
            ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
            unit = ranked[0][0]
            if len(votes) > 1:
                shared += 1
        units[name] = unit
        return unit

    table = collections.defaultdict(collections.Counter)
    for name in sorted(counted):
        unit = unit_of(name, set())
        kind = "synthesis" if name in synthesized and not is_spare(name) else added_kind(name)
        table[unit][kind] += 1
    removed = len(synthesized - set(components))
    return table, len(counted), shared, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its final DEF, partition first")
    parser.add_argument("--synth", action="append", required=True, metavar="NAME=NETLIST",
                        help="synthesized netlist of a level")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file with pin directions")
    parser.add_argument("--macros", default="", help="SRAM masters, space separated")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    levels = [entry.split("=", 1) for entry in arguments.level]
    netlists = dict(entry.split("=", 1) for entry in arguments.synth)
    names = [name for name, _ in levels]
    for name in names:
        if name not in netlists:
            fail(f"no synthesized netlist for {name}")
    outputs = read_directions(arguments.lef)
    sizes = read_sizes(arguments.lef)
    macros = set(arguments.macros.split())
    kinds = ["synthesis", "hold", "repair", "clock", "spare"]
    widths = (16, 7, 8, 7, 7)
    total = 0
    for name, path in levels:
        print(f"reading {path} and {netlists[name]}")
        table, counted, shared, removed = count_level(
            name, path, read_netlist(netlists[name]), outputs, set(names), macros)
        print(f"== {name}: {counted} placed standard cells")
        print(f"{'unit':<34}{'placed':>8}{'from synthesis':>16}{'hold':>7}{'repair':>8}{'clock':>7}{'spare':>7}")
        rows = sorted(table.items(), key=lambda item: (-sum(item[1].values()), item[0]))
        for unit, kinds_of in rows:
            print(f"{unit:<34}{sum(kinds_of.values()):>8}"
                  + "".join(f"{kinds_of[kind]:>{width}}" for kind, width in zip(kinds, widths)))
        sums = collections.Counter()
        for kinds_of in table.values():
            sums.update(kinds_of)
        print(f"{'all units':<34}{sum(sums.values()):>8}"
              + "".join(f"{sums[kind]:>{width}}" for kind, width in zip(kinds, widths)))
        print(f"{shared} unnamed cells have loads in more than one unit and count for the unit "
              f"with most; layout removed {removed} cells of synthesis")
        print(f"{sums['spare']} spare cells, counted in the {counted} placed standard cells")
        spare_count, spare_um2 = spare_area(path, sizes)
        if spare_count != sums["spare"]:
            fail(f"{name}: {spare_count} cells named spare_ in the DEF, {sums['spare']} counted as spares")
        print(f"spare cell area {spare_um2:.1f} um2")
        if sum(sums.values()) != counted:
            fail(f"{name}: the units hold {sum(sums.values())} cells, not {counted}")
        if table.get("(loop)") or table.get("(no load)"):
            print(f"note: {sum(table.get('(loop)', {}).values())} cells on a loop and "
                  f"{sum(table.get('(no load)', {}).values())} without a load")
        total += counted
    print("PASS")


if __name__ == "__main__":
    main()
