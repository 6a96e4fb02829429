"""Assembler for the Velvetleaf-MTP instruction set."""

OPCODES = {
    "nop": 0x00, "add": 0x01, "sub": 0x02, "and": 0x03, "or": 0x04,
    "xor": 0x05, "slt": 0x06, "sltu": 0x07, "sll": 0x08, "srl": 0x09,
    "sra": 0x0A, "mul": 0x0B,
    "addi": 0x11, "subi": 0x12, "andi": 0x13, "ori": 0x14, "xori": 0x15,
    "slti": 0x16, "sltiu": 0x17, "slli": 0x18, "srli": 0x19, "srai": 0x1A,
    "muli": 0x1B, "lui": 0x1C,
    "beq": 0x20, "bne": 0x21, "blt": 0x22, "bge": 0x23, "bltu": 0x24,
    "bgeu": 0x25, "jal": 0x26, "jalr": 0x27,
    "ld": 0x30, "st": 0x31, "ldfe": 0x32, "stef": 0x33, "ldff": 0x34,
    "drain": 0x38, "stop": 0x3F,
}
NAMES = {value: name for name, value in OPCODES.items()}

REGISTER_OPS = ("add", "sub", "and", "or", "xor", "slt", "sltu", "sll", "srl", "sra", "mul")
IMMEDIATE_OPS = ("addi", "subi", "andi", "ori", "xori", "slti", "sltiu", "slli", "srli", "srai", "muli")
BRANCH_OPS = ("beq", "bne", "blt", "bge", "bltu", "bgeu")
LOAD_OPS = ("ld", "ldfe", "ldff")
STORE_OPS = ("st", "stef")


def encode(op, rd=0, rs1=0, rs2=0, imm=0, wait=False):
    for register in (rd, rs1, rs2):
        if not 0 <= register < 32:
            raise ValueError(f"register r{register} out of range")
    if not -(1 << 31) <= imm < (1 << 32):
        raise ValueError(f"immediate {imm} does not fit 32 bits")
    return ((op & 0x3F) << 58) | (rd << 53) | (rs1 << 48) | (rs2 << 43) | (int(bool(wait)) << 42) | (imm & 0xFFFFFFFF)


def decode(word):
    imm = word & 0xFFFFFFFF
    return {
        "op": (word >> 58) & 0x3F,
        "rd": (word >> 53) & 0x1F,
        "rs1": (word >> 48) & 0x1F,
        "rs2": (word >> 43) & 0x1F,
        "wait": (word >> 42) & 1,
        "imm": imm,
        "simm": imm - (1 << 32) if imm & 0x80000000 else imm,
    }


def disassemble(word, pc=None):
    f = decode(word)
    name = NAMES.get(f["op"], f"op{f['op']:02x}")
    suffix = ".w" if f["wait"] and name in LOAD_OPS + STORE_OPS else ""
    if name in REGISTER_OPS:
        return f"{name} r{f['rd']}, r{f['rs1']}, r{f['rs2']}"
    if name in IMMEDIATE_OPS:
        return f"{name} r{f['rd']}, r{f['rs1']}, {f['simm']}"
    if name == "lui":
        return f"lui r{f['rd']}, 0x{f['imm']:x}"
    if name in BRANCH_OPS:
        target = f" -> {(pc + f['simm']) & 0x3FFFFFFF:#x}" if pc is not None else ""
        return f"{name} r{f['rs1']}, r{f['rs2']}, {f['simm']}{target}"
    if name == "jal":
        target = f" -> {(pc + f['simm']) & 0x3FFFFFFF:#x}" if pc is not None else ""
        return f"jal r{f['rd']}, {f['simm']}{target}"
    if name == "jalr":
        return f"jalr r{f['rd']}, r{f['rs1']}, {f['simm']}"
    if name in LOAD_OPS:
        return f"{name}{suffix} r{f['rd']}, {f['simm']}(r{f['rs1']})"
    if name in STORE_OPS:
        return f"{name}{suffix} r{f['rs2']}, {f['simm']}(r{f['rs1']})"
    return name


class Program:
    """Code and data of one case: instruction words by PC, data words by index.

    PCs and data indices share the 65536-word memory, since an instruction
    fill reads the word at byte address {PC, 3'b000}.
    """

    def __init__(self):
        self.pc = 0
        self.code = {}
        self.labels = {}
        self.fixups = []
        self.data = {}
        self.full = set()

    # placement
    def org(self, pc):
        self.pc = pc
        return self

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name} defined twice")
        self.labels[name] = self.pc
        return self.pc

    def here(self):
        return self.pc

    def emit(self, name, rd=0, rs1=0, rs2=0, imm=0, wait=False, target=None):
        if self.pc in self.code:
            raise ValueError(f"PC {self.pc:#x} assembled twice")
        if target is not None:
            self.fixups.append((self.pc, target, name))
        self.code[self.pc] = (name, rd, rs1, rs2, imm, wait)
        self.pc += 1

    # data
    def word(self, index, value, full=True):
        if not 0 <= index < 65536:
            raise ValueError(f"word index {index:#x} outside the memory")
        self.data[index] = value & ((1 << 64) - 1)
        if full:
            self.full.add(index)
        else:
            self.full.discard(index)

    def empty(self, index, value=0):
        self.word(index, value, full=False)

    # register forms
    def _reg(self, name, rd, rs1, rs2):
        self.emit(name, rd, rs1, rs2)

    def add(self, rd, rs1, rs2): self._reg("add", rd, rs1, rs2)
    def sub(self, rd, rs1, rs2): self._reg("sub", rd, rs1, rs2)
    def and_(self, rd, rs1, rs2): self._reg("and", rd, rs1, rs2)
    def or_(self, rd, rs1, rs2): self._reg("or", rd, rs1, rs2)
    def xor(self, rd, rs1, rs2): self._reg("xor", rd, rs1, rs2)
    def slt(self, rd, rs1, rs2): self._reg("slt", rd, rs1, rs2)
    def sltu(self, rd, rs1, rs2): self._reg("sltu", rd, rs1, rs2)
    def sll(self, rd, rs1, rs2): self._reg("sll", rd, rs1, rs2)
    def srl(self, rd, rs1, rs2): self._reg("srl", rd, rs1, rs2)
    def sra(self, rd, rs1, rs2): self._reg("sra", rd, rs1, rs2)
    def mul(self, rd, rs1, rs2): self._reg("mul", rd, rs1, rs2)

    # immediate forms
    def _imm(self, name, rd, rs1, imm):
        self.emit(name, rd, rs1, 0, imm)

    def addi(self, rd, rs1, imm): self._imm("addi", rd, rs1, imm)
    def subi(self, rd, rs1, imm): self._imm("subi", rd, rs1, imm)
    def andi(self, rd, rs1, imm): self._imm("andi", rd, rs1, imm)
    def ori(self, rd, rs1, imm): self._imm("ori", rd, rs1, imm)
    def xori(self, rd, rs1, imm): self._imm("xori", rd, rs1, imm)
    def slti(self, rd, rs1, imm): self._imm("slti", rd, rs1, imm)
    def sltiu(self, rd, rs1, imm): self._imm("sltiu", rd, rs1, imm)
    def slli(self, rd, rs1, imm): self._imm("slli", rd, rs1, imm)
    def srli(self, rd, rs1, imm): self._imm("srli", rd, rs1, imm)
    def srai(self, rd, rs1, imm): self._imm("srai", rd, rs1, imm)
    def muli(self, rd, rs1, imm): self._imm("muli", rd, rs1, imm)

    def lui(self, rd, imm):
        self.emit("lui", rd, 0, 0, imm)

    def li(self, rd, value, zero):
        """Load a 32-bit signed constant using a register known to hold zero."""
        self.addi(rd, zero, value)

    # control
    def _branch(self, name, rs1, rs2, target):
        self.emit(name, 0, rs1, rs2, 0, target=target)

    def beq(self, rs1, rs2, target): self._branch("beq", rs1, rs2, target)
    def bne(self, rs1, rs2, target): self._branch("bne", rs1, rs2, target)
    def blt(self, rs1, rs2, target): self._branch("blt", rs1, rs2, target)
    def bge(self, rs1, rs2, target): self._branch("bge", rs1, rs2, target)
    def bltu(self, rs1, rs2, target): self._branch("bltu", rs1, rs2, target)
    def bgeu(self, rs1, rs2, target): self._branch("bgeu", rs1, rs2, target)

    def jal(self, rd, target):
        self.emit("jal", rd, 0, 0, 0, target=target)

    def jalr(self, rd, rs1, imm=0):
        self.emit("jalr", rd, rs1, 0, imm)

    # memory; offsets are in bytes
    def ld(self, rd, rs1, offset=0, wait=False): self.emit("ld", rd, rs1, 0, offset, wait)
    def ldfe(self, rd, rs1, offset=0, wait=False): self.emit("ldfe", rd, rs1, 0, offset, wait)
    def ldff(self, rd, rs1, offset=0, wait=False): self.emit("ldff", rd, rs1, 0, offset, wait)
    def st(self, rs2, rs1, offset=0, wait=False): self.emit("st", 0, rs1, rs2, offset, wait)
    def stef(self, rs2, rs1, offset=0, wait=False): self.emit("stef", 0, rs1, rs2, offset, wait)

    def drain(self):
        self.emit("drain")

    def stop(self):
        self.emit("stop")

    def nop(self):
        self.emit("nop")

    # output
    def assemble(self):
        words = {}
        for pc, (name, rd, rs1, rs2, imm, wait) in self.code.items():
            words[pc] = encode(OPCODES[name], rd, rs1, rs2, imm, wait)
        for pc, target, name in self.fixups:
            address = self.labels[target] if isinstance(target, str) else target
            offset = address - pc
            name, rd, rs1, rs2, _, wait = self.code[pc]
            words[pc] = encode(OPCODES[name], rd, rs1, rs2, offset, wait)
        overlap = set(words) & set(self.data)
        if overlap:
            raise ValueError(f"code and data overlap at {min(overlap):#x}")
        return words
