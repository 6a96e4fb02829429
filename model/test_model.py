"""Directed checks of the reference model."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import mtp_model  # noqa: E402
from mtp_model import Config, ModelError, SoftwareRuleError  # noqa: E402

DATA = 0x8000
WIDE = [Config(("fixed", 20)), Config(("random", 1, 400), seed=5), Config(("random", 1, 400), seed=6)]


def run(program, starts, config=None):
    words = program.assemble()
    memory = dict(words)
    memory.update(program.data)
    return mtp_model.run(memory, program.full, starts, config or Config(), code=words.keys())


def setup(p):
    p.lui(31, 0)
    p.addi(1, 31, DATA * 8)


def expect_error(kind, program, starts):
    try:
        run(program, starts)
    except kind as error:
        return str(error)
    raise AssertionError(f"no {kind.__name__}")


def test_drain_gives_loaded_value():
    for config in WIDE:
        p = asm.Program()
        setup(p)
        p.word(DATA, 0x1111)
        p.ld(2, 1, 0)
        p.drain()
        p.addi(3, 2, 1)
        p.st(3, 1, 8, wait=True)
        p.stop()
        assert run(p, {0: 0}, config).memory[DATA + 1] == 0x1112


def test_waiting_load_covers_earlier_loads():
    for seed in range(8):
        p = asm.Program()
        setup(p)
        p.word(DATA, 5)
        p.word(DATA + 1, 7)
        p.ld(2, 1, 0)
        p.ld(3, 1, 8, wait=True)
        p.add(4, 2, 3)
        p.st(4, 1, 16, wait=True)
        p.stop()
        assert run(p, {0: 0}, Config(("random", 1, 400), seed=seed)).memory[DATA + 2] == 12


def test_read_before_drain_is_reported():
    p = asm.Program()
    setup(p)
    p.word(DATA, 1)
    p.ld(2, 1, 0)
    p.add(3, 2, 2)
    p.stop()
    assert "reads r2" in expect_error(SoftwareRuleError, p, {0: 0})


def test_overwrite_before_drain_is_reported():
    p = asm.Program()
    setup(p)
    p.word(DATA, 1)
    p.ld(2, 1, 0)
    p.addi(2, 31, 4)
    p.stop()
    assert "writes r2" in expect_error(SoftwareRuleError, p, {0: 0})


def test_unwritten_register_is_reported():
    p = asm.Program()
    p.add(2, 3, 3)
    p.stop()
    assert "before it was written" in expect_error(SoftwareRuleError, p, {0: 0})


def test_load_after_own_store_is_reported():
    p = asm.Program()
    setup(p)
    p.st(1, 1, 0)
    p.ld(2, 1, 0, wait=True)
    p.stop()
    assert "outstanding" in expect_error(SoftwareRuleError, p, {0: 0})


def test_unknown_word_is_reported():
    p = asm.Program()
    setup(p)
    p.ld(2, 1, 0, wait=True)
    p.stop()
    assert "neither in the image" in expect_error(ModelError, p, {0: 0})


def test_second_sync_is_held_back():
    p = asm.Program()
    setup(p)
    p.word(DATA, 3)
    p.word(DATA + 1, 4)
    p.ldff(2, 1, 0)
    p.ldff(3, 1, 8)
    p.drain()
    p.add(4, 2, 3)
    p.st(4, 1, 16, wait=True)
    p.stop()
    result = run(p, {0: 0})
    assert result.stats["held"] >= 1
    assert result.memory[DATA + 2] == 7


def test_failed_sync_retries_until_filled():
    p = asm.Program()
    setup(p)
    p.empty(DATA)
    p.ldfe(2, 1, 0, wait=True)
    p.st(2, 1, 8, wait=True)
    p.stop()
    p.org(0x40)
    setup(p)
    p.addi(3, 31, 30)
    p.label("delay")
    p.addi(3, 3, -1)
    p.bne(3, 31, "delay")
    p.addi(4, 31, 99)
    p.stef(4, 1, 0, wait=True)
    p.stop()
    result = run(p, {0: 0, 9: 0x40})
    assert result.stats["fail_responses"] > 0
    assert result.memory[DATA + 1] == 99
    assert result.full[DATA] == 0


def test_timing_dependent_memory_shows_up():
    finals = set()
    for config in [Config(("random", 1, 400), seed=seed) for seed in range(12)]:
        p = asm.Program()
        setup(p)
        p.addi(2, 31, 1)
        p.st(2, 1, 0, wait=True)
        p.stop()
        p.org(0x40)
        setup(p)
        p.addi(2, 31, 2)
        p.st(2, 1, 0, wait=True)
        p.stop()
        finals.add(run(p, {0: 0, 1: 0x40}, config).memory[DATA])
    assert finals == {1, 2}


def test_instruction_semantics():
    p = asm.Program()
    setup(p)
    p.addi(2, 31, -8)
    p.srai(3, 2, 1)
    p.srli(4, 2, 60)
    p.slti(5, 2, 0)
    p.sltiu(6, 31, -1)
    p.andi(7, 2, -1)
    p.lui(8, 0x12345678)
    p.mul(9, 2, 2)
    p.addi(10, 31, 0)
    p.bltu(10, 2, "taken")
    p.addi(10, 31, 1)
    p.label("taken")
    p.jal(11, "after")
    p.label("after")
    for k, register in enumerate(range(3, 12)):
        p.st(register, 1, 8 * k)
    p.drain()
    p.stop()
    memory = run(p, {0: 0}).memory
    expected = [(1 << 64) - 4, 0xF, 1, 1, 0xFFFFFFF8, 0x12345678 << 32, 64, 0, 14]
    assert memory[DATA:DATA + 9] == expected, [hex(value) for value in memory[DATA:DATA + 9]]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__}: ok")
