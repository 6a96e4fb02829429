"""Reference model of Velvetleaf-MTP: 128 streams, full/empty memory, retries."""

import heapq
import random
from collections import deque

from asm import disassemble

MASK64 = (1 << 64) - 1
MASK48 = (1 << 48) - 1
MASK30 = (1 << 30) - 1
WORDS = 65536
STREAMS = 128
GROUPS = 8
ENTRIES = 16
SLOTS = 8
REQ_QUEUE_DEPTH = 8
MREQ_CREDITS = 2

# opcodes
NOP, ADD, SUB, AND, OR, XOR, SLT, SLTU, SLL, SRL, SRA, MUL = range(0x00, 0x0C)
ADDI, SUBI, ANDI, ORI, XORI, SLTI, SLTIU, SLLI, SRLI, SRAI, MULI, LUI = range(0x11, 0x1D)
BEQ, BNE, BLT, BGE, BLTU, BGEU, JAL, JALR = range(0x20, 0x28)
LD, ST, LDFE, STEF, LDFF = range(0x30, 0x35)
DRAIN = 0x38
STOP = 0x3F

LOADS = (LD, LDFE, LDFF)
SYNCS = (LDFE, STEF, LDFF)
MEMORY = (LD, ST, LDFE, STEF, LDFF)


class SoftwareRuleError(Exception):
    """A program broke a rule that software must keep."""


class ModelError(Exception):
    """The run cannot go on: bad address, store into code, or no progress."""


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def alu(op, a, b, imm):
    if op >= ADDI:
        if op in (ANDI, ORI, XORI):
            b = imm
        elif op in (SLLI, SRLI, SRAI):
            b = imm & 63
        else:
            b = (imm - (1 << 32) if imm >> 31 else imm) & MASK64
        op -= 0x10
    if op == ADD:
        return (a + b) & MASK64
    if op == SUB:
        return (a - b) & MASK64
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    if op == SLT:
        return int(signed(a) < signed(b))
    if op == SLTU:
        return int(a < b)
    if op == SLL:
        return (a << (b & 63)) & MASK64
    if op == SRL:
        return a >> (b & 63)
    if op == SRA:
        return (signed(a) >> (b & 63)) & MASK64
    if op == MUL:
        return (a * b) & MASK64
    raise AssertionError(op)


def branch_taken(op, a, b):
    if op == BEQ:
        return a == b
    if op == BNE:
        return a != b
    if op == BLT:
        return signed(a) < signed(b)
    if op == BGE:
        return signed(a) >= signed(b)
    if op == BLTU:
        return a < b
    return a >= b


class Reference:
    __slots__ = ("stream", "slot", "op", "address", "data", "rd", "ready")

    def __init__(self, stream, slot, op, address, data, rd, ready):
        self.stream = stream
        self.slot = slot
        self.op = op
        self.address = address
        self.data = data
        self.rd = rd
        self.ready = ready


class Stream:
    __slots__ = ("index", "group", "entry", "pc", "regs", "running", "free_at",
                 "counter", "slots", "sync_out", "retry_wait", "held", "waiting",
                 "unfenced", "outstanding", "issued", "retired", "muls", "started")

    def __init__(self, index):
        self.index = index
        self.group = index & 7
        self.entry = index >> 3
        self.pc = 0
        self.regs = [None] * 32
        self.running = False
        self.started = False
        self.free_at = 0
        self.counter = 0
        self.slots = [None] * SLOTS
        self.sync_out = False
        self.retry_wait = False
        self.held = False
        self.waiting = False
        self.unfenced = set()
        self.outstanding = {}
        self.issued = 0
        self.retired = 0
        self.muls = 0

    def stopped(self):
        return (not self.running and self.free_at is not None and self.counter == 0
                and not self.retry_wait and not self.held)


class Tile:
    __slots__ = ("queue", "retry", "retry_pointer", "retry_count", "prefer_retry",
                 "credits", "buffer", "responses")

    def __init__(self):
        self.queue = deque()
        self.retry = [None] * ENTRIES
        self.retry_pointer = ENTRIES - 1
        self.retry_count = 0
        self.prefer_retry = False
        self.credits = MREQ_CREDITS
        self.buffer = deque()
        self.responses = deque()


class Fill:
    __slots__ = ("line", "received", "waiters", "slots_left")

    def __init__(self, line):
        self.line = line
        self.received = 0
        self.waiters = []
        self.slots_left = 2


class Config:
    """Latency is ("fixed", cycles) or ("random", low, high) drawn per request."""

    def __init__(self, latency=("fixed", 20), seed=1, mul_step=8, max_cycles=400_000,
                 stall=None):
        self.latency = latency
        self.seed = seed
        self.mul_step = mul_step
        self.max_cycles = max_cycles
        self.stall = stall

    def describe(self):
        if self.latency[0] == "fixed":
            text = f"fixed {self.latency[1]}"
        else:
            text = f"random {self.latency[1]}-{self.latency[2]} seed {self.seed}"
        if self.stall:
            text += f", req_ready low {self.stall[1]} from {self.stall[0]}"
        return text


class Result:
    pass


class Model:
    """Cycle model of the block with its issue rules and a bench memory.

    The pick is a two-level round-robin over ready streams, a bank takes one
    issue in four cycles, and an instruction is in flight 12 cycles (a
    multiply 64/MUL_STEP - 1 more). The memory applies a reference when its
    response is produced, so random latencies also reorder the effects.
    """

    def __init__(self, memory, full, starts, config=None, code=None):
        self.config = config or Config()
        self.rng = random.Random(self.config.seed)
        self.memory = [0] * WORDS
        self.full = bytearray(WORDS)
        self.defined = bytearray(WORDS)
        for index, value in memory.items():
            self.memory[index] = value & MASK64
            self.defined[index] = 1
        for index in full:
            self.full[index] = 1
        self.code = frozenset(code if code is not None else ())
        self.decoded = {}
        self.mul_cycles = 64 // self.config.mul_step

        self.streams = [Stream(index) for index in range(STREAMS)]
        self.members = [[] for _ in range(GROUPS)]
        for index, pc in starts.items():
            stream = self.streams[index]
            stream.pc = pc & MASK30
            stream.running = True
            stream.started = True
        for group in range(GROUPS):
            self.members[group] = [self.streams[entry * 8 + group] for entry in range(ENTRIES)]

        self.tiles = [Tile() for _ in range(GROUPS)]
        self.bank_free = [0] * GROUPS
        self.group_pointer = GROUPS - 1
        self.entry_pointer = [ENTRIES - 1] * GROUPS
        self.source_pointer = GROUPS

        self.tags = [None] * 128
        self.fills = {}
        self.fill_queue = deque()
        self.line_writes = deque()
        self.fill_blocked = []

        self.network = []
        self.sequence = 0
        self.response_port = deque()
        self.events = {}

        self.cycle = 0
        self.last_change = 0
        self.issue_trace = bytearray()
        self.stats = dict(issued=0, muls=0, requests=0, responses=0, fills=0, misses=0,
                          retries=0, held=0, fail_responses=0)

    # instruction words
    def fetch(self, pc):
        entry = self.decoded.get(pc)
        if entry is None:
            word = self.memory[pc] if pc < WORDS else 0
            imm = word & 0xFFFFFFFF
            entry = ((word >> 58) & 0x3F, (word >> 53) & 0x1F, (word >> 48) & 0x1F,
                     (word >> 43) & 0x1F, (word >> 42) & 1, imm,
                     imm - (1 << 32) if imm >> 31 else imm)
            self.decoded[pc] = entry
        return entry

    def schedule(self, when, action, argument):
        self.events.setdefault(when, []).append((action, argument))

    def latency(self):
        kind = self.config.latency
        if kind[0] == "fixed":
            return kind[1]
        return self.rng.randint(kind[1], kind[2])

    def fault(self, stream, text):
        instruction = disassemble(self.memory[stream.pc], stream.pc) if stream.pc < WORDS else "?"
        return SoftwareRuleError(f"stream {stream.index} at pc {stream.pc:#x} ({instruction}): {text}")

    # operand read with the software rules
    def read(self, stream, register):
        if register in stream.unfenced:
            raise self.fault(stream, f"reads r{register}, the destination of a load without wait, before a waiting reference or DRAIN completed")
        value = stream.regs[register]
        if value is None:
            raise self.fault(stream, f"reads r{register} before it was written")
        return value

    def write_check(self, stream, register):
        if register in stream.unfenced:
            raise self.fault(stream, f"writes r{register}, the destination of a load without wait, before a waiting reference or DRAIN completed")

    # P9: the tile executes
    def execute(self, stream, t):
        op, rd, rs1, rs2, wait, imm, simm = self.fetch(stream.pc)
        pc = stream.pc
        stream.issued += 1
        self.stats["issued"] += 1
        self.last_change = t

        if op in MEMORY:
            if op in SYNCS and stream.sync_out:
                stream.held = True
                stream.free_at = None
                self.stats["held"] += 1
                return
            self.memory_reference(stream, op, rd, rs1, rs2, wait, simm, t)
            stream.pc = (pc + 1) & MASK30
            stream.retired += 1
            return

        stream.retired += 1
        stream.free_at = t + 3
        next_pc = (pc + 1) & MASK30
        if ADD <= op <= MUL:
            a = self.read(stream, rs1)
            b = self.read(stream, rs2)
            self.write_check(stream, rd)
            stream.regs[rd] = alu(op, a, b, 0)
            if op == MUL:
                stream.muls += 1
                self.stats["muls"] += 1
                stream.free_at = t + 3 + self.mul_cycles - 1
        elif ADDI <= op <= MULI:
            a = self.read(stream, rs1)
            self.write_check(stream, rd)
            stream.regs[rd] = alu(op, a, 0, imm)
            if op == MULI:
                stream.muls += 1
                self.stats["muls"] += 1
                stream.free_at = t + 3 + self.mul_cycles - 1
        elif op == LUI:
            self.write_check(stream, rd)
            stream.regs[rd] = imm << 32
        elif BEQ <= op <= BGEU:
            if branch_taken(op, self.read(stream, rs1), self.read(stream, rs2)):
                next_pc = (pc + simm) & MASK30
        elif op == JAL:
            self.write_check(stream, rd)
            stream.regs[rd] = (pc + 1) & MASK30
            next_pc = (pc + simm) & MASK30
        elif op == JALR:
            a = self.read(stream, rs1)
            self.write_check(stream, rd)
            stream.regs[rd] = (pc + 1) & MASK30
            next_pc = (a + simm) & MASK30
        elif op == DRAIN:
            if stream.counter:
                stream.waiting = True
                stream.free_at = None
            else:
                stream.unfenced.clear()
        elif op == STOP:
            stream.running = False
        stream.pc = next_pc

    def memory_reference(self, stream, op, rd, rs1, rs2, wait, simm, t):
        base = self.read(stream, rs1)
        data = self.read(stream, rs2) if op in (ST, STEF) else 0
        if op in LOADS:
            self.write_check(stream, rd)
        address = ((base + simm) & MASK48) & ~7
        if address >> 19:
            raise ModelError(f"stream {stream.index} at pc {stream.pc:#x}: address {address:#x} outside the bench memory")
        word = address >> 3

        # Requests of one stream may be reordered by the network, so two
        # outstanding references to one word must both be plain loads or
        # both plain stores (the final value of the latter is checked by
        # comparing runs).
        earlier = stream.outstanding.get(word)
        if earlier:
            if not ((op == LD and all(e == LD for e in earlier)) or (op == ST and all(e == ST for e in earlier))):
                raise self.fault(stream, f"references word {word:#x} while its own earlier reference there is outstanding")
            earlier.append(op)
        else:
            stream.outstanding[word] = [op]

        slot = stream.slots.index(None)
        reference = Reference(stream, slot, op, address, data, rd, t + 1)
        stream.slots[slot] = reference
        stream.counter += 1
        self.tiles[stream.group].queue.append(reference)
        if op in SYNCS:
            stream.sync_out = True
        if op in LOADS and not wait:
            stream.unfenced.add(rd)
        if wait:
            stream.waiting = True
            stream.free_at = None
        else:
            stream.free_at = t + 3

    # memory of the bench
    def access(self, reference):
        word = reference.address >> 3
        op = reference.op
        full = self.full
        if op == ST or (op == STEF and not full[word]):
            if word in self.code:
                raise ModelError(f"stream {reference.stream.index} stores into code at {word:#x}")
            self.memory[word] = reference.data
            self.defined[word] = 1
            full[word] = 1
            return reference.data, False
        if op == STEF or (op != LD and not full[word]):
            return reference.data, True

        # a word missing from the image would be unknown to the bench
        if not self.defined[word]:
            raise ModelError(f"stream {reference.stream.index} loads word {word:#x}, which is neither in the image nor written")
        if op == LDFE:
            full[word] = 0
        return self.memory[word], False

    # response at the tile
    def respond(self, reference, data, fail, t):
        stream = reference.stream
        tile = self.tiles[stream.group]
        self.last_change = t
        if stream.slots[reference.slot] is not reference:
            raise ModelError(f"stray response for stream {stream.index}")
        if fail:
            stream.retry_wait = True
            reference.ready = t + 1
            tile.retry[stream.entry] = reference
            tile.retry_count += 1
            self.stats["fail_responses"] += 1
            return
        if reference.op in LOADS:
            stream.regs[reference.rd] = data
        stream.slots[reference.slot] = None
        stream.counter -= 1
        word = reference.address >> 3
        earlier = stream.outstanding[word]
        earlier.remove(reference.op)
        if not earlier:
            del stream.outstanding[word]
        if reference.op in SYNCS:
            stream.sync_out = False
            stream.retry_wait = False
            if stream.held:
                stream.held = False
                stream.free_at = t + 2
        if stream.counter == 0 and stream.waiting:
            stream.waiting = False
            stream.unfenced.clear()
            stream.free_at = t + 2

    # fetch
    def miss(self, stream, t):
        line = stream.pc >> 3
        index = line & 127
        fill = self.fills.get(index)
        if fill is not None:
            fill.waiters.append(stream)
        elif len(self.fills) < 2:
            fill = Fill(line)
            fill.waiters.append(stream)
            self.fills[index] = fill
            self.stats["fills"] += 1
            for word in range(8):
                self.fill_queue.append((line << 3) | word)
        else:
            self.fill_blocked.append(stream)

    def fill_word(self, pc, t):
        fill = self.fills[(pc >> 3) & 127]
        fill.received += 1
        if fill.received == 8:
            self.line_writes.append(fill)

    def finish_fill(self, fill, t):
        index = fill.line & 127
        self.tags[index] = fill.line
        del self.fills[index]
        for stream in fill.waiters + self.fill_blocked:
            stream.free_at = t + 2
        self.fill_blocked = []

    # one clock cycle
    def step(self, t):
        events = self.events.pop(t, None)

        # network: memory effect when the response is produced
        network = self.network
        while network and network[0][0] <= t:
            _, _, kind, item = heapq.heappop(network)
            if kind == 0:
                data, fail = self.access(item)
                self.response_port.append((0, item, data, fail))
            else:
                self.response_port.append((1, item, 0, False))

        # response port: one transfer per cycle
        if self.response_port:
            kind, item, data, fail = self.response_port.popleft()
            self.stats["responses"] += 1
            if kind == 0:
                self.tiles[item.stream.group].responses.append((t + 3, item, data, fail))
                if fail:
                    self.stats["retries"] += 1
            else:
                self.schedule(t + 2, "fill", item)

        # tiles: one response each
        for tile in self.tiles:
            if tile.responses and tile.responses[0][0] <= t:
                _, item, data, fail = tile.responses.popleft()
                self.respond(item, data, fail, t)

        if events:
            for action, argument in events:
                if action == "execute":
                    self.execute(argument, t)
                elif action == "miss":
                    self.miss(argument, t)
                else:
                    self.fill_word(argument, t)

        # tile request ports: retries alternate with the queue head
        for group, tile in enumerate(self.tiles):
            if not tile.credits:
                continue
            head = tile.queue[0] if tile.queue and tile.queue[0].ready <= t else None
            retry = None
            if tile.retry_count:
                for step in range(1, ENTRIES + 1):
                    entry = (tile.retry_pointer + step) & 15
                    candidate = tile.retry[entry]
                    if candidate is not None and candidate.ready <= t:
                        retry = entry
                        break
            if head is None and retry is None:
                continue
            if retry is not None and (head is None or tile.prefer_retry):
                reference = tile.retry[retry]
                tile.retry[retry] = None
                tile.retry_count -= 1
                tile.retry_pointer = retry
                tile.prefer_retry = False
            else:
                reference = tile.queue.popleft()
                tile.prefer_retry = True
            tile.credits -= 1
            tile.buffer.append((t + 1, reference))

        # request arbiter over eight tiles and the fill source
        stall = self.config.stall
        if not (stall and stall[0] <= t < stall[0] + stall[1]):
            for step in range(1, GROUPS + 2):
                source = (self.source_pointer + step) % (GROUPS + 1)
                if source == GROUPS:
                    if self.fill_queue:
                        pc = self.fill_queue.popleft()
                        self.send(1, pc, t)
                        self.source_pointer = source
                        break
                else:
                    tile = self.tiles[source]
                    if tile.buffer and tile.buffer[0][0] <= t:
                        _, reference = tile.buffer.popleft()
                        tile.credits += 1
                        self.send(0, reference, t)
                        self.source_pointer = source
                        break

        self.pick(t)

    def send(self, kind, item, t):
        self.stats["requests"] += 1
        self.sequence += 1
        heapq.heappush(self.network, (t + max(1, self.latency()), self.sequence, kind, item))

    # P0: two-level round-robin pick
    def pick(self, t):
        if self.line_writes:
            fill = self.line_writes[0]
            fill.slots_left -= 1
            if not fill.slots_left:
                self.line_writes.popleft()
                self.finish_fill(fill, t)
            self.issue_trace.append(0)
            return
        for step in range(1, GROUPS + 1):
            group = (self.group_pointer + step) & 7
            if self.bank_free[group] > t or len(self.tiles[group].queue) > REQ_QUEUE_DEPTH - 4:
                continue
            members = self.members[group]
            start = self.entry_pointer[group]
            for offset in range(1, ENTRIES + 1):
                entry = (start + offset) & 15
                stream = members[entry]
                if (stream.running and stream.free_at is not None and stream.free_at <= t
                        and not stream.retry_wait and stream.counter < SLOTS):
                    self.issue(stream, group, entry, t)
                    return
        self.issue_trace.append(0)

    def issue(self, stream, group, entry, t):
        self.group_pointer = group
        self.entry_pointer[group] = entry
        stream.free_at = None
        op = self.fetch(stream.pc)[0]
        busy = 4
        if op in (MUL, MULI) and self.mul_cycles > 4:
            busy = self.mul_cycles
        self.bank_free[group] = t + busy
        line = stream.pc >> 3
        if self.tags[line & 127] != line:
            self.stats["misses"] += 1
            self.schedule(t + 3, "miss", stream)
            self.issue_trace.append(0)
            return
        self.schedule(t + 9, "execute", stream)
        self.issue_trace.append(2 if op in (MUL, MULI) else 1)

    def run(self):
        limit = self.config.max_cycles
        t = 0
        streams = self.streams
        while True:
            self.step(t)
            t += 1
            if (t & 31) == 0 and not self.events and all(s.stopped() for s in streams):
                break
            if t >= limit:
                busy = [s for s in streams if not s.stopped()]
                detail = ", ".join(
                    f"{s.index}@{s.pc:#x}{' retry' if s.retry_wait else ''}{' held' if s.held else ''}{' wait' if s.waiting else ''} c{s.counter}"
                    for s in busy[:12])
                raise ModelError(f"no end after {limit} cycles: {len(busy)} streams busy ({detail})")
        return self.result()

    def result(self):
        result = Result()
        result.cycles = self.last_change + 3
        result.memory = self.memory
        result.full = self.full
        result.stats = dict(self.stats)
        result.issued = [s.issued for s in self.streams]
        result.retired = [s.retired for s in self.streams]
        result.muls = [s.muls for s in self.streams]
        result.trace = self.issue_trace[:result.cycles]
        result.mul_cycles = self.mul_cycles
        return result


def window_rate(trace, first, last):
    """Issues per cycle and multiplies per cycle over trace[first:last]."""
    span = trace[first:last]
    if not span:
        return 0.0, 0.0
    return (len(span) - span.count(0)) / len(span), span.count(2) / len(span)


def run(memory, full, starts, config=None, code=None):
    return Model(memory, full, starts, config, code).run()
