# Vision array reference model

PES = 64
RING_LINES = 64
SLOTS = 4
LINE_BYTES = 256

CTRL, START, LOAD, LUT, WINDOW, STATUS, DROPS, FLAGS, LINES = range(9)
ID = 0x0F

# Block code, all-layer release 1.2 and metal revision 0
ID_VALUE = 0x5641_1300

NOP, MOV, ADD, SUB, AND, OR, XOR, MUL, MAC, MSU, LDACC, RDACC, CMP, MORPH, \
    OUT, STORE, LUTLD = range(17)

HALT, WAIT, LOOP, REPEAT, SETLS, NOPS, LUT_CONTROL = range(7)

USES_A = {MOV, ADD, SUB, AND, OR, XOR, MUL, MAC, MSU, LDACC, CMP, MORPH, OUT}
USES_B = {ADD, SUB, AND, OR, XOR, MUL, MAC, MSU, CMP, MORPH}
WRITES_DEST = {MOV, ADD, SUB, AND, OR, XOR, RDACC, MORPH}
UNCONDITIONAL = {NOP, STORE, LUTLD}

SOURCE_LS = 9
SOURCE_IMMEDIATE = 10
SOURCE_REGISTERS = {0: "R0", 1: "R1", 2: "R2", 3: "R3", 4: "X", 5: "X",
                    6: "X", 7: "X", 8: "X", 11: "W", 12: "WR"}
DEST_REGISTERS = {0: "R0", 1: "R1", 2: "R2", 3: "R3", 4: "X", 5: "WR",
                  6: "W"}

# Result latencies in issue cycles
LATENCY = 3
STORE_LATENCY = 5

ISSUE_LIMIT = 10_000_000

DROP_EARLY = 2
DROP_COUNT_MODULO = 1 << 16


class ProgramError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def extend(byte, sign):
    return signed(byte, 8) if sign else byte


def shift(value, amount, right):
    if right:
        return value >> amount
    return signed(value << amount, 24)


def saturate(value, mode, high_byte):
    if mode == 0:
        return value & 0xFF
    if mode == 1:
        return clamp(value, 0, 255)
    if mode == 2:
        return clamp(value, -128, 127) & 0xFF
    half = clamp(value, -32768, 32767) & 0xFFFF
    return half >> 8 if high_byte else half & 0xFF


def relation(code, left, right):
    return [left == right, left != right, left < right, left <= right,
            left > right, left >= right, True, False][code]


def morph(lut, a, b, w):
    result = 0
    for j in range(8):
        index = (((w >> j) & 1) << 4 | ((a >> j) & 1) << 3
                 | ((b >> j) & 1) << 2 | ((a >> ((j + 7) % 8)) & 1) << 1
                 | ((a >> ((j + 1) % 8)) & 1))
        result |= ((lut >> index) & 1) << j
    return result


def decode_operation(word):
    if (word >> 8) & 3:
        raise ProgramError(f"reserved bits 9:8 set in {word:010x}")
    return {
        "opcode": (word >> 34) & 0xF, "cond": (word >> 31) & 7,
        "dest": (word >> 28) & 7, "srca": (word >> 24) & 0xF,
        "breg": (word >> 22) & 3, "bimm": (word >> 21) & 1,
        "signa": (word >> 20) & 1, "signb": (word >> 19) & 1,
        "shamt": (word >> 15) & 0xF, "shr": (word >> 14) & 1,
        "sat": (word >> 12) & 3, "bsel": (word >> 11) & 1,
        "lsinc": (word >> 10) & 1, "imm": word & 0xFF,
    }


def number_lines(kept):
    """Number the lines opened since a core reset.

    kept has one entry per pixel_first, true when the FIFO kept the line. The
    lines dropped before a kept line skip as many line numbers, counted modulo
    65,536 (the range of the line numbers), and a skipped number marks its ring
    position lost. Returns the line number of each opened line (None for a
    dropped line that no kept line follows yet, or whose number the modulo
    folded away) and, for each line number, its ring position and lost mark.
    """
    numbers = []
    marks = []
    run = []
    for is_kept in kept:
        if not is_kept:
            run.append(len(numbers))
            numbers.append(None)
            continue
        skipped = len(run) % DROP_COUNT_MODULO
        for index in run[len(run) - skipped:]:
            numbers[index] = len(marks)
            marks.append((len(marks) % RING_LINES, True))
        run = []
        numbers.append(len(marks))
        marks.append((len(marks) % RING_LINES, False))
    return numbers, marks


def lost_flag(marks, base, window):
    """LOST bit of a set issued at line base with WINDOW."""
    window = max(1, window)
    return int(any(marks[number][1] for number in range(max(0, base - window + 1), base + 1)))


class VisionModel:
    def __init__(self, program, register_writes=(), edges=(0, 0), lines=(), dropped=()):
        self.program = list(program)
        if len(self.program) > 2048:
            raise ProgramError("program larger than the instruction store")

        # Opened lines; a dropped line is cut short by the next pixel_first
        self.lines = [bytes(line) for line in lines]
        self.dropped = set(dropped)
        for number, line in enumerate(self.lines):
            if number in self.dropped:
                if not 0 < len(line) < LINE_BYTES or len(line) % 16:
                    raise ProgramError(f"dropped ingress line {number} is not 1 to 15 beats")
            elif len(line) != LINE_BYTES:
                raise ProgramError(f"ingress line {number} is not 256 bytes")
        if self.dropped and max(self.dropped) >= len(self.lines) - 1:
            raise ProgramError("the last ingress line must be kept")
        numbers, self.marks = number_lines(
            [index not in self.dropped for index in range(len(self.lines))])
        self.numbered = [None] * len(self.marks)
        for index, number in enumerate(numbers):
            if number is not None and index not in self.dropped:
                self.numbered[number] = self.lines[index]
        self.west, self.east = edges

        # Control registers after the program load
        self.registers = {CTRL: 0, START: 0, LOAD: len(self.program) & 0x7FF,
                          LUT: 0, WINDOW: 1,
                          DROPS: DROP_EARLY if self.dropped else 0}
        for address, data in register_writes:
            self.write_register(address, data)

        # Processing elements
        self.general = [[0] * PES for _ in range(4)]
        self.exchange = [0] * PES
        self.store_register = [0] * PES
        self.work = [0] * PES
        self.accumulator = [0] * PES
        self.flags = [[0] * PES, [0] * PES]
        self.lut = 0

        # Line store words, None until written, and ring positions of skipped lines
        self.ring = [[None] * SLOTS for _ in range(RING_LINES)]
        self.ring_lost = [False] * RING_LINES

        # Sequencer
        self.base = -1
        self.offset = 0
        self.slot = 0
        self.loops = [None, None]
        self.cycle = 0
        self.last_write = {}
        self.halted = False

        # Results
        self.egress = []
        self.out_cycles = []
        self.issue_counts = [0] * 17
        self.line_store_uses = 0

    def write_register(self, address, data):
        masks = {CTRL: 1, START: 0x7FF, LOAD: 0x7FF, LUT: 0xFFFFFFFF,
                 WINDOW: 0x3F}
        if address in masks:
            self.registers[address] = data & masks[address]
        elif address == DROPS:
            self.registers[DROPS] &= ~data

    def read_register(self, address):
        if address == STATUS:
            running = int(not self.halted)
            return ((self.base & 0xFFFF) << 16) | (int(self.halted) << 1) | running
        if address == FLAGS:
            return int(any(self.flags[0])) | int(any(self.flags[1])) << 1
        if address == LINES:
            return len(self.marks) & 0xFFFF
        if address == ID:
            return ID_VALUE
        return self.registers.get(address, 0)

    def window(self):
        return max(1, self.registers[WINDOW])

    # Hazard checks on the issue-cycle timeline

    def read(self, resource, latency=LATENCY):
        written = self.last_write.get(resource)
        if written is not None and self.cycle - written < latency:
            raise ProgramError(
                f"cycle {self.cycle} pc {self.pc}: {resource} read "
                f"{self.cycle - written} cycles after its write, "
                f"needs {latency}")

    def write(self, resource):
        self.last_write[resource] = self.cycle

    # Operand access

    def neighbour(self, pe):
        if 0 <= pe < PES:
            return self.exchange[pe]
        return {-1: self.west & 0xFF, -2: self.west >> 8 & 0xFF,
                PES: self.east & 0xFF, PES + 1: self.east >> 8 & 0xFF}[pe]

    def line_store_address(self):
        if self.offset >= self.window():
            raise ProgramError(
                f"cycle {self.cycle} pc {self.pc}: line-store offset "
                f"{self.offset} outside the window of {self.window()} lines")
        return (self.base - self.offset) % RING_LINES, self.slot

    def operand_a(self, fields, pe, line_word):
        source = fields["srca"]
        if source < 4:
            return self.general[source][pe]
        offsets = {4: 0, 5: -1, 6: -2, 7: 1, 8: 2}
        if source in offsets:
            return self.neighbour(pe + offsets[source])
        if source == SOURCE_LS:
            return line_word[pe]
        if source == SOURCE_IMMEDIATE:
            return fields["imm"]
        if source == 11:
            return self.work[pe]
        if source == 12:
            return self.store_register[pe]
        return 0

    def operand_b(self, fields, pe):
        if fields["bimm"]:
            return fields["imm"]
        return self.general[fields["breg"]][pe]

    def condition(self, cond, pe):
        if not cond & 4:
            return True
        return self.flags[(cond >> 1) & 1][pe] != (cond & 1)

    # One issue of an operation

    def issue_operation(self, fields):
        opcode = fields["opcode"]
        self.issue_counts[opcode] += 1
        if opcode == NOP:
            self.step_pointer(fields)
            self.cycle += 1
            return

        # Check the distances to the results read
        reads_line_store = opcode in USES_A and fields["srca"] == SOURCE_LS
        if opcode in USES_A and fields["srca"] in SOURCE_REGISTERS:
            self.read(SOURCE_REGISTERS[fields["srca"]])
        if opcode in USES_B and not fields["bimm"]:
            self.read(f"R{fields['breg']}")
        if opcode not in UNCONDITIONAL and fields["cond"] & 4:
            self.read(f"F{(fields['cond'] >> 1) & 1}")
        if opcode == MORPH:
            self.read("W")
            self.read("LUT")
        if opcode == STORE:
            self.read("WR", STORE_LATENCY)

        # Fetch the line-store word; an OUT of a lost position outputs undefined bytes
        line_word = None
        if reads_line_store or opcode == STORE:
            self.line_store_uses += 1
            position, slot = self.line_store_address()
            line_word = self.ring[position][slot]
            if reads_line_store and self.ring_lost[position]:
                if opcode != OUT:
                    raise ProgramError(
                        f"cycle {self.cycle} pc {self.pc}: operation reads the lost "
                        f"ring position {position}")
                line_word = [None] * PES
            elif reads_line_store and line_word is None:
                raise ProgramError(
                    f"cycle {self.cycle} pc {self.pc}: line-store word "
                    f"{position}.{slot} read before any write")

        if opcode == STORE:
            self.ring[position][slot] = list(self.store_register)
        elif opcode == LUTLD:
            byte = fields["dest"] & 3
            self.lut = (self.lut & ~(0xFF << 8 * byte)) | fields["imm"] << 8 * byte
            self.write("LUT")
        elif opcode == OUT:
            self.capture(fields, line_word)
        else:
            self.execute(fields, line_word)

        self.step_pointer(fields)
        self.cycle += 1

    def execute(self, fields, line_word):
        opcode = fields["opcode"]
        results = {}
        for pe in range(PES):
            if not self.condition(fields["cond"], pe):
                continue
            a = self.operand_a(fields, pe, line_word) if opcode in USES_A else 0
            b = self.operand_b(fields, pe) if opcode in USES_B else 0
            a9 = extend(a, fields["signa"])
            b9 = extend(b, fields["signb"])
            amount = fields["shamt"]
            right = fields["shr"]

            if opcode in (MOV, ADD, SUB, AND, OR, XOR, RDACC):
                value = {MOV: a9, ADD: a9 + b9, SUB: a9 - b9, AND: a & b,
                         OR: a | b, XOR: a ^ b,
                         RDACC: self.accumulator[pe]}[opcode]
                results[pe] = saturate(shift(value, amount, right),
                                       fields["sat"], fields["bsel"])
            elif opcode == MORPH:
                results[pe] = morph(self.lut, a, b, self.work[pe])
            elif opcode == CMP:
                code = fields["sat"] << 1 | fields["bsel"]
                results[pe] = int(relation(code, a9, b9))
            else:
                value = a9 if opcode == LDACC else a9 * b9
                product = shift(value, amount, right)
                if opcode == MAC:
                    product += self.accumulator[pe]
                elif opcode == MSU:
                    product = self.accumulator[pe] - product
                results[pe] = signed(product, 24)

        # Write back after every PE has read its operands
        if opcode == CMP:
            flag = fields["dest"] & 1
            self.write(f"F{flag}")
            target = self.flags[flag]
        elif opcode in WRITES_DEST:
            dest = fields["dest"]
            if dest == 7:
                return
            self.write(DEST_REGISTERS[dest])
            target = {0: self.general[0], 1: self.general[1],
                      2: self.general[2], 3: self.general[3],
                      4: self.exchange, 5: self.store_register,
                      6: self.work}[dest]
        else:
            target = self.accumulator
        for pe, value in results.items():
            target[pe] = value

    def capture(self, fields, line_word):
        self.out_cycles.append(self.cycle)
        flagged = [pe for pe in range(PES) if self.condition(fields["cond"], pe)]
        stream = [self.operand_a(fields, pe, line_word) for pe in flagged]
        lost = lost_flag(self.marks, self.base, self.window())
        header = (sum(1 << pe for pe in flagged) | (self.base & 0xFFFF) << 64
                  | lost << 80)
        self.egress.append((int(not stream), 0xFFFF, header))

        # The data of a set with LOST 1 is undefined, given as None
        for start in range(0, len(stream), 16):
            chunk = stream[start:start + 16]
            keep = (1 << len(chunk)) - 1
            last = int(start + 16 >= len(stream))
            if lost:
                self.egress.append((last, keep, None))
                continue
            data = sum(byte << 8 * index for index, byte in enumerate(chunk))
            self.egress.append((last, keep, data))

    def step_pointer(self, fields):
        if not fields["lsinc"]:
            return
        if self.slot == 3:
            self.slot = 0
            self.offset = (self.offset - 1) % RING_LINES
        else:
            self.slot += 1

    # Sequencer

    def fetch(self, address):
        if not 0 <= address < len(self.program):
            raise ProgramError(f"fetch from address {address} outside the program")
        return self.program[address]

    def run(self):
        self.pc = self.registers[START]
        while not self.halted:
            if self.cycle > ISSUE_LIMIT:
                raise ProgramError("program does not halt")
            word = self.fetch(self.pc)
            last = self.pc
            if word >> 38:
                last = self.control(word)
            else:
                self.issue_operation(decode_operation(word))
            if self.halted:
                break
            self.pc = self.next_address(last)
        return self

    def next_address(self, last):
        for index in (1, 0):
            active = self.loops[index]
            if active is None or last != active["end"]:
                continue
            if active["remaining"]:
                active["remaining"] -= 1
                return active["start"]
            self.loops[index] = None
        return last + 1

    def control(self, word):
        code = (word >> 34) & 0xF
        used = {LOOP: (1 << 34) - (1 << 22) | 0xFFFF, REPEAT: 0xFF, SETLS: 0xFF,
                NOPS: 0xFF}.get(code, 0)
        if word & ((1 << 34) - 1) & ~used:
            raise ProgramError(f"pc {self.pc}: unused bits set in {word:010x}")
        if code == HALT:
            self.cycle += 1
            self.halted = True
        elif code == WAIT:
            self.cycle += 2
            self.take_line()
        elif code == LOOP:
            self.cycle += 1
            self.start_loop((word >> 33) & 1, (word >> 22) & 0x7FF, word & 0xFFFF)
        elif code == REPEAT:
            self.cycle += 1
            target = self.fetch(self.pc + 1)
            if target >> 38:
                raise ProgramError(f"pc {self.pc}: REPEAT of a control instruction")
            fields = decode_operation(target)
            for _ in range((word & 0xFF) + 1):
                self.issue_operation(fields)
            return self.pc + 1
        elif code == SETLS:
            self.cycle += 1
            self.offset = (word >> 2) & 0x3F
            self.slot = word & 3
        elif code == NOPS:
            self.cycle += (word & 0xFF) + 1
        elif code == LUT_CONTROL:
            for byte in range(4):
                self.issue_operation({
                    "opcode": LUTLD, "cond": 0, "dest": byte, "srca": 0,
                    "breg": 0, "bimm": 0, "signa": 0, "signb": 0, "shamt": 0,
                    "shr": 0, "sat": 0, "bsel": 0, "lsinc": 0,
                    "imm": (self.registers[LUT] >> 8 * byte) & 0xFF})
        else:
            self.cycle += 1
        return self.pc

    def take_line(self):
        line = self.base + 1
        if line >= len(self.marks):
            raise ProgramError(f"pc {self.pc}: WAIT for line {line}, which never arrives")
        position, lost = self.marks[line]
        self.ring_lost[position] = lost
        if not lost:
            for slot in range(SLOTS):
                self.ring[position][slot] = [self.numbered[line][4 * pe + slot]
                                             for pe in range(PES)]
        self.base = line

    def start_loop(self, index, end, count):
        start = self.pc + 1
        if end < self.pc + 2:
            raise ProgramError(f"pc {self.pc}: loop body shorter than two instructions")
        if end >= len(self.program):
            raise ProgramError(f"pc {self.pc}: loop end {end} outside the program")
        if self.loops[index] is not None:
            raise ProgramError(f"pc {self.pc}: loop {index} started while active")
        if index == 0 and self.loops[1] is not None:
            raise ProgramError(f"pc {self.pc}: loop 0 started inside loop 1")
        if index == 1 and self.loops[0] is not None and end >= self.loops[0]["end"]:
            raise ProgramError(f"pc {self.pc}: loop 1 does not end inside loop 0")

        # Keep a REPEAT unit off the loop end
        for address in (end, end - 1):
            word = self.program[address]
            if address >= start and word >> 38 and (word >> 34) & 0xF == REPEAT:
                raise ProgramError(f"pc {self.pc}: loop ends in a REPEAT unit")
        self.loops[index] = {"start": start, "end": end, "remaining": count}

    def check_lines(self):
        limit = self.base - self.window() + RING_LINES
        if len(self.marks) - 1 > limit:
            raise ProgramError(
                f"ingress line {len(self.marks) - 1} can never be written "
                f"with base {self.base} and window {self.window()}")

    def final_registers(self):
        if not self.halted:
            raise ProgramError("program has not halted")
        self.check_lines()
        return {address: self.read_register(address)
                for address in (CTRL, START, LOAD, LUT, WINDOW, STATUS, DROPS,
                                FLAGS, LINES)}
