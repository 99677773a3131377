#!/usr/bin/env python3
# Hold and repair buffers by cause

import argparse
import collections
import os
import re
import sys

STAGE_PRIORITY = ["other partition or top", "through a clock gate", "other leaf", "same leaf"]
REPAIR_PREFIXES = {"rebuffer", "load_slew", "max_length", "max_cap", "split", "wire", "fanout"}
CLOCK_NAME = re.compile(r"^(clkbuf|clock_|cts_)")
# Spare cells are added after the first global placement, and their buffers
# and inverters are no repair.
SPARE_NAME = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
INDEXED_NAME = re.compile(r"^([A-Za-z_]+?)_?(\d+)$")
MACRO_PIN_KINDS = [
    (re.compile(r"^(r|w)?addr"), "address"),
    (re.compile(r"^(wd|wdata)"), "write data"),
    (re.compile(r"^(we|wen)_"), "write enable"),
    (re.compile(r"^(w_?mask)"), "write mask"),
    (re.compile(r"^(ce|ren)_"), "chip/read enable"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def family(master):
    return re.sub(r"x\d.*$", "", master.split("_ASAP7")[0])


class Design:
    """Instances, pins and ports of one database dump."""

    def __init__(self, path, partition_master, connections):
        if not os.path.isfile(path):
            fail(f"no dump {path}")
        self.path = path
        self.partition_master = partition_master
        self.masters = {}
        self.types = {}
        self.status = {}
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        ended = False
        counted = [0, 0, 0]
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "inst" and len(fields) == 5:
                    _, name, master, master_type, status = fields
                    self.masters[name] = master
                    self.types[name] = master_type
                    self.status[name] = status
                    counted[0] += 1
                elif kind == "pin" and len(fields) == 5:
                    _, name, pin, direction, net = fields
                    self.pins[name].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
                    counted[1] += 1
                elif kind == "port" and len(fields) == 4:
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("PORT", name)
                    else:
                        self.sinks[net].append(("PORT", name))
                    counted[2] += 1
                elif kind == "design" and len(fields) == 3:
                    self.name, self.source = fields[1], fields[2]
                elif kind == "end" and len(fields) == 4:
                    ended = [int(value) for value in fields[1:4]] == counted
                else:
                    fail(f"unparsed line in {path}: {line.strip()[:80]}")
        if not ended:
            fail(f"{path} is cut short or its counts do not match its end line")
        if connections and counted[1] == 0:
            fail(f"{path} holds no connections")

    # Cell kinds by master
    def kind(self, name):
        if name == "PORT":
            return "port"
        master = self.masters[name]
        if self.types[name] == "BLOCK":
            return "partition" if master == self.partition_master else "macro"
        for pattern, kind in ((r"^(BUF|HB|CKBUF)", "buffer"), (r"^(INV|CKINV)", "inverter"),
                              (r"^(SDF|DFF|ASYNC_DFF)", "register"), (r"^(DHL|DLL)", "latch"),
                              (r"^ICG", "clock gate"), (r"^TIE", "tie"),
                              (r"^(FILLER|DECAP|TAPCELL)", "physical")):
            if re.match(pattern, master):
                return kind
        return "logic"

    def passes(self, name):
        return name != "PORT" and self.kind(name) in ("buffer", "inverter")

    def input_net(self, name, pin=None):
        nets = [net for pin_name, direction, net in self.pins[name]
                if direction == "INPUT" and (pin is None or pin_name == pin)]
        return nets[0] if len(nets) == 1 else None

    def output_net(self, name):
        nets = [net for _, direction, net in self.pins[name] if direction == "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def clock_pin(self, name, data_pin=None):
        if self.kind(name) in ("register", "clock gate", "latch"):
            return "CLK"
        if self.kind(name) in ("macro", "partition"):
            clocks = [pin for pin, direction, _ in self.pins[name]
                      if direction == "INPUT" and "clk" in pin.lower()]
            if data_pin and len(clocks) > 1:
                side = "wclk" if re.match(r"^(w|wd|we)", data_pin) else "rclk"
                clocks = [pin for pin in clocks if pin == side] or clocks
            return clocks[0] if clocks else None
        return None


def clock_cells(design):
    """Buffers, inverters and gates that carry a clock to a clock pin."""
    cells = set()
    seen = set()
    for name in design.masters:
        pin = design.clock_pin(name)
        if pin is None:
            continue
        for pin_name, direction, net in design.pins[name]:
            if direction != "INPUT" or "clk" not in pin_name.lower():
                continue
            while net not in seen:
                seen.add(net)
                driver = design.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    break
                source = driver[0]
                if design.passes(source):
                    cells.add(source)
                    net = design.input_net(source)
                elif design.kind(source) == "clock gate":
                    net = design.input_net(source, "CLK")
                else:
                    break
                if net is None:
                    break
    return cells


def endpoints(design, net, clock, memo):
    """Non-buffer sink pins reached from a net through buffers and inverters."""
    if net in memo:
        return memo[net]
    memo[net] = []
    found = []
    for sink in design.sinks.get(net, []):
        if sink[0] != "PORT" and design.passes(sink[0]) and sink[0] not in clock:
            out = design.output_net(sink[0])
            if out is not None:
                found.extend(endpoints(design, out, clock, memo))
        else:
            found.append(sink)
    memo[net] = found
    return found


def root_driver(design, net, clock):
    """First driver above a net that is not a buffer or inverter, and the cells passed."""
    passed = []
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return None, passed
        if driver[0] != "PORT" and design.passes(driver[0]) and driver[0] not in clock:
            passed.append(driver[0])
            net = design.input_net(driver[0])
            if net is None:
                return None, passed
            continue
        return driver, passed


def launchers(design, net, clock, limit=200000):
    """Registers, macros, partitions and ports in the fan-in cone of a net."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            fail(f"fan-in cone of {net} exceeds {limit} nets")
        driver = design.driver.get(current)
        if driver is None:
            continue
        if driver[0] == "PORT":
            found.add(driver)
            continue
        kind = design.kind(driver[0])
        if kind in ("register", "latch", "macro", "partition"):
            found.add(driver)
        elif kind in ("buffer", "inverter", "logic", "clock gate"):
            stack.extend(other for _, direction, other in design.pins[driver[0]] if direction == "INPUT")
    return found


def endpoint_class(design, sink):
    name, pin = sink
    if name == "PORT":
        return "output port"
    kind = design.kind(name)
    if kind == "register":
        if pin == "SI":
            return "scan input SI"
        if pin == "D":
            return "register data input D"
        return f"register {pin}"
    if kind == "clock gate":
        return "clock-gate enable" if pin == "ENA" else f"clock-gate {pin}"
    if kind == "macro":
        for pattern, label in MACRO_PIN_KINDS:
            if pattern.match(pin):
                return f"macro {label}"
        return f"macro {pin}"
    if kind == "partition":
        base = re.sub(r"\[.*", "", pin)
        return f"partition input {base}"
    return "other logic input"


class ClockTree:
    def __init__(self, design):
        self.design = design
        self.gate_memo = {}

    def leaf(self, name, pin=None):
        clock_pin = self.design.clock_pin(name, pin)
        net = self.design.input_net(name, clock_pin) if clock_pin else None
        driver = self.design.driver.get(net) if net else None
        return driver[0] if driver else None

    def gate(self, leaf):
        """Nearest clock gate at or above a leaf driver."""
        if leaf in self.gate_memo:
            return self.gate_memo[leaf]
        current = leaf
        gate = None
        for _ in range(64):
            if current is None or current == "PORT":
                break
            if self.design.kind(current) == "clock gate":
                gate = current
                break
            if not self.design.passes(current):
                break
            net = self.design.input_net(current)
            driver = self.design.driver.get(net) if net else None
            current = driver[0] if driver else None
        self.gate_memo[leaf] = gate
        return gate

    def relation(self, launch, capture):
        if launch[0] == "PORT" or capture[0] == "PORT":
            return "other partition or top"
        if "partition" in (self.design.kind(launch[0]), self.design.kind(capture[0])):
            return "other partition or top"
        launch_leaf = self.leaf(*launch)
        capture_leaf = self.leaf(*capture)
        if launch_leaf is None or capture_leaf is None:
            return "other partition or top"
        if launch_leaf == capture_leaf:
            return "same leaf"
        if self.design.kind(launch_leaf) == "clock gate" or self.design.kind(capture_leaf) == "clock gate":
            return "through a clock gate"
        if self.gate(launch_leaf) != self.gate(capture_leaf):
            return "through a clock gate"
        return "other leaf"


# Stage logs
TABLE_FINAL = re.compile(r"^\s*final\s*\|")
DESIGN_TABLE = re.compile(r"^Iteration\s*\|\s*Area\s*\|\s*Resized\s*\|\s*Buffers\s*\|\s*Nets repaired")
SETUP_TABLE = re.compile(r"^\s*Iter\s*\|\s*Removed\s*\|")
HOLD_TABLE = re.compile(r"^Iteration\s*\|\s*Resized\s*\|\s*Buffers\s*\|\s*Cloned")
TABLE_END = re.compile(r"^\[INFO LPN-0001\] repair_|^Iteration\s*\||^\s*Iter\s*\|")
LOG_END = re.compile(r"^(Elapsed time:|ECO written to )")
FOUND = re.compile(r"^\[INFO (RSZ-\d+)\] Found (\d+) (.*?)\.?$")


class Command:
    def __init__(self, stage, name, prefixes, inserted, reason):
        self.stage = stage
        self.name = name
        self.prefixes = prefixes
        self.inserted = inserted
        self.reason = reason
        self.hold_inserted = 0
        self.facts = []

    def label(self):
        return f"{self.stage} {self.name}"

    def holds_logged(self):
        return self.hold_inserted if self.name.startswith("repair_timing (setup)") else self.inserted

    def capacity(self, prefix):
        """Group of a new cell and how many cells of that group the log gives the command."""
        if prefix in ("remap", "clone"):
            return "rebuilt", None
        if prefix == "hold":
            return "hold", self.holds_logged()
        return "buffers", self.inserted


def inner_hold_table(path, lines, index, command):
    """Read a hold table that a setup repair prints inside its own table."""
    end = index + 1
    while end < len(lines) and not TABLE_FINAL.match(lines[end]):
        if TABLE_END.match(lines[end]) or LOG_END.match(lines[end]):
            break
        end += 1
    columns = [value.strip() for value in lines[end].split("|")] if end < len(lines) else []
    if len(columns) != 8:
        fail(f"{path}: hold table at line {index + 1} inside {command.name} has no final row")
    inserted = int(columns[2])
    end += 1
    while end < len(lines) and (re.match(r"^-+$", lines[end]) or lines[end].startswith("[INFO RSZ-")):
        logged = re.match(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers", lines[end])
        if logged and int(logged.group(1)) != inserted:
            fail(f"{path}: line {end + 1} logs {logged.group(1)} hold buffers, the table above {inserted}")
        end += 1
    command.prefixes = command.prefixes | {"hold"}
    command.hold_inserted += inserted
    command.facts.append(f"hold buffers {inserted} from its inner hold table")
    return end


def table_facts(path, lines, index, command, width, column, summary):
    """Read a repair table's final row and the counts printed after it."""
    end = index + 1
    while end < len(lines):
        text = lines[end]
        # Read a hold table nested in the setup table
        # A setup repair can repair hold on its way and print that table
        # ahead of its own final row.
        if HOLD_TABLE.match(text) and command.inserted is None and "setup" in command.name:
            end = inner_hold_table(path, lines, end, command)
            continue
        if TABLE_END.match(text):
            break
        if TABLE_FINAL.match(text):
            columns = [value.strip() for value in text.split("|")]
            if len(columns) != width:
                fail(f"{path}: unparsed {command.name} row at line {end + 1}: {text}")
            command.inserted = int(columns[column])
            command.facts.append(summary(columns))
        found = FOUND.match(text)
        if found and "hold" not in found.group(3):
            command.facts.append(f"{found.group(3)} {found.group(2)}")
        rebuilt = re.match(r"^\[INFO RSZ-9903\] Rebuilt (\d+) cones", text)
        if rebuilt:
            command.facts.append(f"rebuilt cones {rebuilt.group(1)}")
        end += 1
    for text in lines[max(0, index - 3):index]:
        found = FOUND.match(text)
        if found and "hold" in found.group(3) and "hold" in command.name:
            command.facts.insert(0, f"{found.group(3)} {found.group(2)}")
    if command.inserted is None:
        fail(f"{path}: {command.name} table at line {index + 1} has no final row")
    if end == len(lines):
        fail(f"{path}: {command.name} table at line {index + 1} has no end")
    return end - 1


def read_logs(stage, paths):
    commands = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no log {path}")
        with open(path) as log:
            lines = [line.rstrip("\n") for line in log]
        if not any(LOG_END.match(line) for line in lines):
            fail(f"{path} is cut short: no closing line")
        print(f"  reading {path}")
        index = 0
        while index < len(lines):
            line = lines[index]
            match = re.match(r"^\[INFO RSZ-002([78])\] Inserted (\d+) \S+ (input|output) buffers", line)
            if match:
                commands.append(Command(stage, f"buffer_ports ({match.group(3)})", {match.group(3)},
                                        int(match.group(2)), "port buffering"))
            elif line.startswith("Scan link buffers removed:"):
                removed = re.match(r"^Scan link buffers removed: (\d+)$", line)
                if not removed:
                    fail(f"{path}: unparsed line {index + 1}: {line}")
                command = Command(stage, "scan chain order", set(), 0, "scan links")
                command.facts.append(f"scan link buffers removed {removed.group(1)}")
                commands.append(command)
            elif line.startswith("global_placement") and "-timing_driven" in line:
                command = Command(stage, "global_placement -timing_driven", REPAIR_PREFIXES, None,
                                  "design rules in timing-driven placement")
                end = index + 1
                while end < len(lines) and not lines[end].startswith("[INFO LPN-0001] global_placement"):
                    found = re.match(r"^\[INFO GPL-(0107|1013)\] (.*)$", lines[end])
                    if found:
                        command.facts.append(found.group(2))
                    end += 1
                if end == len(lines) or not command.facts:
                    fail(f"{path}: timing-driven placement without its repair lines or its end")
                commands.append(command)
                index = end
            elif DESIGN_TABLE.match(line):
                command = Command(stage, "repair_design", REPAIR_PREFIXES - {"rebuffer"}, None,
                                  "slew, capacitance, fanout, wire length")
                index = table_facts(path, lines, index, command, 6, 3,
                                    lambda c: f"area {c[1]}, resized {c[2]}, buffers {c[3]} in {c[4]} nets")
                commands.append(command)
            elif SETUP_TABLE.match(line):
                command = Command(stage, "repair_timing (setup)", {"rebuffer", "remap", "split", "load_slew",
                                                                    "max_length", "clone"}, None, "setup")
                index = table_facts(path, lines, index, command, 11, 3,
                                    lambda c: f"removed {c[1]}, resized {c[2]}, inserted {c[3]}, WNS {c[7]} ps after")
                commands.append(command)
            elif HOLD_TABLE.match(line):
                command = Command(stage, "repair_timing (hold)", {"hold"}, None, "hold")
                index = table_facts(path, lines, index, command, 8, 2,
                                    lambda c: f"resized {c[1]}, buffers {c[2]}, WNS {c[5]} ps after")
                commands.append(command)
            index += 1
    totals = collections.Counter(command.name for command in commands)
    seen = collections.Counter()
    for command in commands:
        if totals[command.name] > 1:
            seen[command.name] += 1
            command.name += f" #{seen[command.name]}"
    return commands


def assign(stage, new_cells, commands):
    """Give each new cell of a stage to the logged command that made it, in index order."""
    ordered = sorted(new_cells, key=lambda item: item[1])
    active = [command for command in commands
              if command.inserted is None or command.inserted > 0 or command.hold_inserted > 0]
    position = 0
    result = {}
    taken = collections.Counter()

    # Move on where a command has taken as many cells as its log says it made
    def full(command, prefix):
        group, limit = command.capacity(prefix)
        return limit is not None and taken[(id(command), group)] >= limit

    for name, index, prefix in ordered:
        while position < len(active) and (prefix not in active[position].prefixes
                                           or full(active[position], prefix)):
            position += 1
        if position == len(active):
            fail(f"{stage}: {name} ({prefix}) follows every logged command that makes {prefix} cells")
        result[name] = active[position]
        taken[(id(active[position]), active[position].capacity(prefix)[0])] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--stage", nargs="+", action="append", default=[], metavar=("NAME", "DUMP"))
    parser.add_argument("--partition-master", default="")
    parser.add_argument("--named", default="ex2_shr")
    parser.add_argument("--top", type=int, default=30)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"classifying buffers of {arguments.level}")
    final = Design(arguments.final, arguments.partition_master, True)
    stages = []
    for entry in arguments.stage:
        if len(entry) < 2:
            fail(f"stage {entry} needs a dump")
        name, dump, logs = entry[0], entry[1], entry[2:]
        print(f"  stage {name}")
        design = Design(dump, arguments.partition_master, name == "1_synth")
        stages.append((name, design, read_logs(name, logs)))
    if not stages or stages[0][0] != "1_synth":
        fail("the first stage must be 1_synth")
    synth = stages[0][1]
    if set(final.masters) != set(stages[-1][1].masters):
        fail(f"the last stage {stages[-1][0]} and the final database hold different instances")

    # Stage that added each final instance
    # A name that leaves and comes back would be given to the wrong command.
    first_stage = {}
    for name in final.masters:
        present = [name in design.masters for _, design, _ in stages]
        start = present.index(True) if True in present else len(present)
        if not all(present[start:]):
            fail(f"{name} leaves a stage and comes back by {stages[-1][0]}, so its stage is unknown")
        if start < len(stages):
            first_stage[name] = stages[start][0]

    # Logged command that made each new cell
    owner = {}
    for position, (stage, design, commands) in enumerate(stages):
        previous = stages[position - 1][1].masters if position else {}
        new_cells = []
        for name in design.masters:
            if name in previous or position == 0:
                continue
            match = INDEXED_NAME.match(name)
            if match and match.group(1) in REPAIR_PREFIXES | {"hold", "remap", "input", "output", "clone"}:
                new_cells.append((name, int(match.group(2)), match.group(1)))
        if new_cells:
            owner.update(assign(stage, new_cells, commands))

    lines = []
    write = lines.append
    placed = [name for name in final.masters if final.status[name] == "PLACED"]
    kinds = collections.Counter(final.kind(name) for name in placed)
    write(f"== {arguments.level}")
    write(f"placed instances {len(placed)} (without fill and tap {len(placed) - kinds['physical']}), "
          f"of {len(final.masters)} in {final.source}")
    spares = {name for name in final.masters if SPARE_NAME.match(name)}
    write(f"spare cells {len(spares)}, counted above and in no buffer class")

    clock = clock_cells(final)
    clock |= {name for name in final.masters if final.passes(name) and CLOCK_NAME.match(name)}
    holds = sorted(name for name in final.masters if re.match(r"^hold\d+$", name))
    for name in holds:
        if not final.passes(name):
            fail(f"hold cell {name} is a {final.masters[name]}, not a buffer")
        if name in clock:
            fail(f"hold buffer {name} drives a clock pin")

    # Hold buffers
    print(f"  {len(holds)} hold buffers")
    memo = {}
    tree = ClockTree(final)
    by_endpoint = collections.Counter()
    by_clock = collections.Counter()
    by_master = collections.Counter()
    by_stage = collections.Counter()
    by_hold_command = collections.Counter()
    by_endpoint_clock = collections.Counter()
    mixed_clock = 0
    reaching_scan = 0
    launch_memo = {}
    for name in holds:
        reached = endpoints(final, final.output_net(name), clock, memo)
        classes = sorted({endpoint_class(final, sink) for sink in reached}) or ["no load"]
        endpoint = " + ".join(classes)
        if "scan input SI" in classes:
            reaching_scan += 1
        driver, _ = root_driver(final, final.input_net(name), clock)
        if driver is None:
            sources = set()
        elif driver[0] == "PORT" or final.kind(driver[0]) in ("register", "latch", "macro", "partition"):
            sources = {driver}
        else:
            if driver not in launch_memo:
                launch_memo[driver] = launchers(final, final.output_net(driver[0]), clock)
            sources = launch_memo[driver]
        relations = {tree.relation(source, sink) for source in sources for sink in reached}
        if not relations:
            relations = {"other partition or top"}
        if len(relations) > 1:
            mixed_clock += 1
        relation = next(label for label in STAGE_PRIORITY if label in relations)
        by_endpoint[endpoint] += 1
        by_clock[relation] += 1
        by_endpoint_clock[(endpoint, relation)] += 1
        by_master[final.masters[name]] += 1
        by_stage[first_stage[name]] += 1
        command = owner.get(name)
        if command is None or command.stage != first_stage[name]:
            fail(f"hold buffer {name} of {first_stage[name]} has no logged command")
        by_hold_command[command] += 1
    for command, count in by_hold_command.items():
        logged = command.holds_logged()
        if logged is not None and count > logged:
            fail(f"{command.label()} keeps {count} hold buffers but its log says it inserted {logged}")
    for table in (by_endpoint, by_clock, by_master, by_stage, by_hold_command):
        if sum(table.values()) != len(holds):
            fail(f"hold buffer classes add up to {sum(table.values())}, not {len(holds)}")

    write("")
    write(f"hold buffers {len(holds)}")
    write("  endpoint class                           buffers")
    for label, count in by_endpoint.most_common():
        write(f"  {label:<40} {count:>7}")
    write(f"  (a class joined by + is a buffer whose loads end at pins of more than one class; "
          f"{reaching_scan} buffers reach a scan input SI)")
    write("  launch and capture clock                 buffers")
    for label in STAGE_PRIORITY:
        write(f"  {label:<40} {by_clock[label]:>7}")
    write(f"  ({mixed_clock} buffers reach launch and capture pairs of more than one class; "
          "each is counted under the first class of the list)")
    write("  endpoint class and clock                 buffers")
    for (endpoint, relation), count in sorted(by_endpoint_clock.items(), key=lambda item: -item[1]):
        write(f"  {endpoint + ', ' + relation:<60} {count:>7}")
    write("  cell                                     buffers")
    for label, count in by_master.most_common():
        write(f"  {label:<40} {count:>7}")
    write("  stage added                              buffers")
    for label, count in by_stage.items():
        write(f"  {label:<40} {count:>7}")
    write("  stage and command added                  buffers  kept/inserted by the log")
    for command, count in by_hold_command.items():
        logged = command.holds_logged()
        write(f"  {command.label():<40} {count:>7}  {count}/{logged}")

    # Hold chains per endpoint pin
    hold_set = set(holds)
    chains = collections.Counter()
    chain_classes = collections.defaultdict(collections.Counter)
    reached_pins = {sink for name in holds for sink in endpoints(final, final.output_net(name), clock, memo)}
    for sink in reached_pins:
        if sink[0] == "PORT":
            net = final.ports[sink[1]][1]
        else:
            net = next(net for pin, direction, net in final.pins[sink[0]] if pin == sink[1])
        _, passed = root_driver(final, net, clock)
        length = sum(1 for cell in passed if cell in hold_set)
        chains[length] += 1
        chain_classes[endpoint_class(final, sink)][length] += 1
    write("  hold buffers per endpoint pin            endpoints")
    for length in sorted(chains):
        write(f"  {length:<40} {chains[length]:>7}")
    write("  mean hold buffers per endpoint pin by class")
    for label, counter in sorted(chain_classes.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        total = sum(counter.values())
        mean = sum(length * count for length, count in counter.items()) / total
        write(f"  {label:<40} {total:>7} pins, mean {mean:.2f}, most {max(counter)}")

    # Repair buffers
    synth_names = set(synth.masters)
    repairs = []
    for name in final.masters:
        if not final.passes(name) or name in synth_names or name in hold_set or name in clock or name in spares:
            continue
        repairs.append(name)
    print(f"  {len(repairs)} repair buffers")
    counted = collections.Counter()
    rebuilt = collections.Counter()
    by_command = collections.defaultdict(collections.Counter)
    commands_seen = {}
    unowned = []
    for name in repairs:
        match = INDEXED_NAME.match(name)
        command = owner.get(name)
        if command is None or first_stage[name] != command.stage:
            unowned.append(name)
            continue
        commands_seen[command.label()] = command
        by_command[command.label()][(match.group(1), family(final.masters[name]))] += 1
        counted[command.label()] += 1
    for name, command in owner.items():
        if name in final.masters and name.startswith("remap") and not final.passes(name):
            rebuilt[command.label()] += 1
    if unowned:
        fail(f"{len(unowned)} repair buffers have no logged command, such as {unowned[:3]} "
             f"({[first_stage[name] for name in unowned[:3]]})")
    if sum(counted.values()) != len(repairs):
        fail(f"repair buffer classes add up to {sum(counted.values())}, not {len(repairs)}")
    for label, command in commands_seen.items():
        survivors = sum(count for (prefix, _), count in by_command[label].items() if prefix != "remap")
        if command.inserted is not None and survivors > command.inserted:
            fail(f"{label} keeps {survivors} buffers but its log says it inserted {command.inserted}")

    # Repair trees above the buffers
    roots = {}
    for name in repairs:
        driver, _ = root_driver(final, final.input_net(name), clock)
        roots[name] = driver
    block_fed = collections.Counter()
    for name in repairs:
        reached = endpoints(final, final.output_net(name), clock, memo)
        if any(sink[0] != "PORT" and final.kind(sink[0]) in ("macro", "partition") for sink in reached):
            block_fed[owner[name].label()] += 1

    write("")
    write(f"repair buffers {len(repairs)} (new buffers and inverters, less hold buffers, "
          f"{len(clock)} clock tree cells and the synthesized netlist's own)")
    write("  stage and command                        buffers  feeding a block  kept/inserted by the log")
    # List the buffering commands that kept nothing as well, in log order
    log_order = {}
    for stage_position, (_, _, commands) in enumerate(stages):
        for command_position, command in enumerate(commands):
            log_order[command.label()] = (stage_position, command_position)
            if command.prefixes - {"hold"}:
                commands_seen.setdefault(command.label(), command)
    for label, command in sorted(commands_seen.items(), key=lambda item: log_order[item[0]]):
        inserted = "area only" if command.inserted is None else str(command.inserted)
        write(f"  {label:<40} {counted[label]:>7} {block_fed[label]:>16}  {counted[label]}/{inserted}")
        for (prefix, cell), count in sorted(by_command[label].items(), key=lambda item: -item[1]):
            write(f"      {prefix + ' ' + cell:<36} {count:>7}")
        write(f"      reason: {command.reason}; log: {'; '.join(command.facts) or 'no counts'}")
    for label, count in rebuilt.items():
        write(f"  {label}: also {count} rebuilt logic cells (remap, not buffers, not counted above)")

    # Buffers that a later stage took out
    write("  stage removing buffers of earlier stages  buffers")
    for position in range(1, len(stages)):
        stage, design, commands = stages[position]
        previous = stages[position - 1][1]
        removed = collections.Counter()
        for name in previous.masters:
            if name in design.masters or not previous.passes(name):
                continue
            match = INDEXED_NAME.match(name)
            prefix = match.group(1) if match else ""
            removed[prefix if prefix in REPAIR_PREFIXES | {"hold", "remap", "input", "output", "clone"}
                    else "netlist or clock"] += 1
        if not removed:
            continue
        logged = [fact for command in commands if command.name.startswith("scan chain order")
                  for fact in command.facts]
        write(f"  {stage:<40} {sum(removed.values()):>7}  "
              f"({', '.join(f'{prefix} {count}' for prefix, count in removed.most_common())}"
              f"{'; log: ' + '; '.join(logged) if logged else ''})")

    # Drivers with the largest repair trees
    tree_size = collections.Counter(driver for driver in roots.values() if driver is not None)
    tree_commands = collections.defaultdict(collections.Counter)
    for name, driver in roots.items():
        tree_commands[driver][owner[name].name.split(" ")[0]] += 1
    synth_memo = {}
    synth_clock = clock_cells(synth)

    def synth_fanout(driver):
        if driver[0] == "PORT":
            net = synth.ports.get(driver[1], (None, None))[1]
        elif driver[0] in synth.masters:
            nets = [net for pin, direction, net in synth.pins[driver[0]] if direction == "OUTPUT"]
            named = [net for pin, direction, net in synth.pins[driver[0]] if pin == driver[1]]
            net = (named or nets or [None])[0]
        else:
            return "-", "-"
        if net is None:
            return "-", "-"
        return str(len(synth.sinks.get(net, []))), str(len(endpoints(synth, net, synth_clock, synth_memo)))

    def driver_row(driver):
        kind = final.kind(driver[0])
        pin = driver[1] if driver[0] == "PORT" else f"{driver[0]}/{driver[1]}"
        net = final.ports[driver[1]][1] if driver[0] == "PORT" else \
            next(net for p, direction, net in final.pins[driver[0]] if p == driver[1])
        loads = len(endpoints(final, net, clock, memo))
        direct, through = synth_fanout(driver)
        mix = ", ".join(f"{command} {count}" for command, count in tree_commands[driver].most_common())
        return f"  {tree_size[driver]:>6} {kind:<10} {direct:>6} {through:>8} {loads:>6}  {pin}  ({mix})"

    write("")
    write(f"drivers by repair buffers in their buffer and inverter tree, top {arguments.top}")
    write("  repair kind       synth  synth     final  driver pin (commands)")
    write("  bufs              fanout tree-out  loads")
    for driver, _ in tree_size.most_common(arguments.top):
        write(driver_row(driver))
    registers = [driver for driver in tree_size if driver[0] != "PORT" and final.kind(driver[0]) == "register"]
    write(f"  registers drive {sum(tree_size[d] for d in registers)} of the {len(repairs)} repair buffers "
          f"from {len(registers)} outputs")
    if arguments.named:
        named = [driver for driver in tree_size if arguments.named in driver[0]]
        write(f"  drivers named {arguments.named}: {len(named)}")
        for driver in sorted(named, key=lambda item: -tree_size[item]):
            write(driver_row(driver))
        sources = [name for name in final.masters if arguments.named in name and final.kind(name) == "register"]
        write(f"  {arguments.named} registers {len(sources)}, of which {len(named)} drive repair buffers")
    write("")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS: {arguments.level} classified into {arguments.out}")


if __name__ == "__main__":
    main()
