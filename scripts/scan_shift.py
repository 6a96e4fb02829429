#!/usr/bin/env python3
"""Scan shift simulation through every chain of the gate-level mtp_tile and mtp."""
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TILE_NETLIST = "build/flow/tile/results/asap7/mtp_tile/base/6_final.v"
TOP_NETLIST = "build/flow/top/results/asap7/mtp/base/6_final.v"
OUT = os.path.join(ROOT, "build", "scan")
THREADS = 2

# Bits compared beyond the longest chain
MARGIN = 256

SCAN_FLOP = re.compile(r"^SDFH")
NON_SCAN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^INV")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
TILE_MODULE = "mtp_tile"
TOP_MODULE = "mtp"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# Structural Verilog as openroad writes it

class Parser:
    def __init__(self, text, known):
        self.tokens = TOKEN.findall(COMMENT.sub("", text))
        self.position = 0
        self.known = known

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bus = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.name(self.take())
            module.nets.add(name)
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    @staticmethod
    def bits(name, bus):
        msb, lsb = bus
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            match = re.match(r"(\d+)'([bBhHdDoO])(\w+)", token)
            if not match:
                raise NetlistError(f"{module.name}: unsized constant {token}")
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return self.bits(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            return self.bits(name, module.ranges[name])
        return [name]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        instance = Instance(cell, self.name(self.take()))
        definition = self.known.get(cell)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if definition is not None and pin in definition.ranges:
                pin_bits = self.bits(pin, definition.ranges[pin])
            elif len(bits) > 1:
                pin_bits = self.bits(pin, (len(bits) - 1, 0))
            else:
                pin_bits = [pin]
            if bits and len(bits) != len(pin_bits):
                raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a {len(pin_bits)}-bit pin")
            instance.pins.update(zip(pin_bits, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)


def read_netlist(path, known):
    with open(path) as source:
        return Parser(source.read(), known).modules()


# An instance named like a net is illegal Verilog, and the scan enable tree
# writes its buffers so. Such instances are renamed in a copy for the
# simulator.
def legal_copy(path, module, level):
    clashes = {instance.name for instance in module.instances} & module.nets
    if not clashes:
        return path
    copy = os.path.join(OUT, level, f"{module.name}_renamed.v")
    line_start = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
    renamed = 0
    with open(path) as source, open(copy, "w") as output:
        for line in source:
            match = line_start.match(line)
            if match and Parser.name(match.group(2).strip()) in clashes:
                name = match.group(2).strip()
                line = f"{match.group(1)}{name}_cell{' ' if name.startswith(chr(92)) else ''}{line[match.end(2):]}"
                renamed += 1
            output.write(line)
    if renamed != len(clashes):
        raise NetlistError(f"{path}: renamed {renamed} of {len(clashes)} instances named like nets")
    return copy


# Chain tracing
#
# From each scan_in port the chain is followed through buffers, inverters,
# assigns and, at the top, through the tiles' own chains, to the next SI pin
# or scan_out port. Each step must reach exactly one of those.

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.stages = []
        self.error = None


def trace(module, tile_chains):
    loads = defaultdict(list)
    for instance in module.instances:
        for pin, net in instance.pins.items():
            loads[net].append((instance, pin))
    aliases = defaultdict(list)
    for left, right in module.assigns:
        aliases[right].append(left)
    outputs = {port for port, kind in module.ports.items() if kind == "output"}
    out_ports = set()
    for port in outputs:
        out_ports.update(Parser.bits(port, module.ranges[port]) if port in module.ranges else [port])

    def successors(net):
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_ports and SCAN_OUT.match(net):
                sinks.append(("port", net, inversions))
            for left in aliases[net]:
                pending.append((left, inversions))
            for instance, pin in loads[net]:
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    sinks.append(("flop", instance, inversions))
                elif instance.cell == TILE_MODULE and SCAN_IN.match(pin):
                    sinks.append(("tile", (instance, int(SCAN_IN.match(pin).group(1))), inversions))
                elif pin == "A" and "Y" in instance.pins and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    pending.append((instance.pins["Y"], inversions + (1 if INVERTER.match(instance.cell) else 0)))
        return sinks

    scan_ins = sorted(int(SCAN_IN.match(bit).group(1))
                      for port in module.ports if port == "scan_in"
                      for bit in Parser.bits(port, module.ranges.get(port, (0, 0))))
    on_chain = set()
    tile_used = set()
    chains = {}
    for index in scan_ins:
        chain = Chain(index)
        chains[index] = chain
        net = f"scan_in[{index}]"
        where = f"scan_in[{index}]"
        while chain.error is None:
            sinks = successors(net)
            if not sinks:
                chain.error = f"cut after {where}"
                break
            if len(sinks) > 1:
                chain.error = f"branches after {where} to {', '.join(sink_name(sink) for sink in sinks[:4])}"
                break
            kind, target, inversions = sinks[0]
            chain.inversions += inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.error = f"ends on {target}"
                break
            if kind == "flop":
                if target.name in on_chain:
                    chain.error = f"meets {target.name} a second time"
                    break
                on_chain.add(target.name)
                chain.length += 1
                chain.inversions += 1
                chain.stages.append(target.name)
                where = target.name
                net = target.pins.get("QN")
                if net is None:
                    chain.error = f"{target.name} has no QN net"
            else:
                instance, tile_index = target
                inner = tile_chains.get(tile_index)
                if inner is None or inner.error:
                    chain.error = f"enters {instance.name} chain {tile_index}, which the tile does not pass"
                    break
                if (instance.name, tile_index) in tile_used:
                    chain.error = f"enters {instance.name} chain {tile_index} a second time"
                    break
                tile_used.add((instance.name, tile_index))
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.stages.append(f"{instance.name}/chain{tile_index} ({inner.length} flops)")
                where = f"{instance.name}/scan_out[{tile_index}]"
                net = instance.pins.get(f"scan_out[{tile_index}]")
                if net is None:
                    chain.error = f"{instance.name} scan_out[{tile_index}] is open"

    problems = []
    flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    loose = [instance.name for instance in flops if instance.name not in on_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    plain = [instance.name for instance in module.instances if NON_SCAN_FLOP.match(instance.cell)]
    if plain:
        problems.append(f"{len(plain)} flops or latches without scan, such as {', '.join(plain[:3])}")
    tiles = [instance for instance in module.instances if instance.cell == TILE_MODULE]
    for instance in tiles:
        for tile_index in tile_chains:
            if (instance.name, tile_index) not in tile_used:
                problems.append(f"{instance.name} chain {tile_index} is on no top chain")
    return chains, problems, len(flops), len(tiles)


def sink_name(sink):
    kind, target, _ = sink
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/scan_in[{target[1]}]"


# Tools

def run(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}, log {log}):\n  " + "\n  ".join(tail))


ODB_TO_VERILOG = """read_db $::env(SCAN_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


def netlist_from(path, level):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    if not path.endswith(".odb"):
        return path
    directory = os.path.join(OUT, level)
    os.makedirs(directory, exist_ok=True)
    script = os.path.join(directory, "odb_to_verilog.tcl")
    netlist = os.path.join(directory, "netlist.v")
    with open(script, "w") as output:
        output.write(ODB_TO_VERILOG)
    environment = dict(os.environ, SCAN_ODB=os.path.abspath(path), SCAN_NETLIST=netlist)
    run(["openroad", "-exit", "-no_splash", "-threads", "1", script], os.path.join(directory, "openroad.log"), environment)
    return netlist


# Cell models from the kit's Liberty. read_liberty leaves the clock gate
# out, so its model comes from tb/sim.
def cell_models():
    library = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    groups = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
              "SEQ_{}_TT_nldm_220123.lib", "SIMPLE_{}_TT_nldm_211120.lib.gz"]
    files = [os.path.join(library, "asap7sc7p5t_" + group.format(vt)) for vt in ("LVT", "RVT", "SLVT") for group in groups]
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"no Liberty file {path}")
    models = os.path.join(OUT, "cells.v")
    commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], os.path.join(OUT, "cells.log"))
    return models


def simulate(level, netlists, chains, models):
    directory = os.path.join(OUT, level)
    count = max(chains) + 1
    longest = max((chain.length for chain in chains.values() if not chain.error), default=0)
    cycles = longest + MARGIN
    table = os.path.join(directory, "chains.txt")
    with open(table, "w") as output:
        for index, chain in sorted(chains.items()):
            if not chain.error:
                output.write(f"{index} {chain.length} {chain.inversions}\n")

    sources = [models, os.path.join(ROOT, "tb", "sim", "asap7_icg.v")]
    sources += sorted(os.path.join(ROOT, "rtl", "models", name) for name in os.listdir(os.path.join(ROOT, "rtl", "models")))
    sources += netlists + [os.path.join(ROOT, "tb", "scan_shift_tb.sv")]
    build = os.path.join(directory, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
               f"-GCHAINS={count}", f"-GCYCLES={cycles}", "--Mdir", build, "-o", "scan_shift"]
    if level == TOP_MODULE:
        command.append("-DSCAN_TOP")
    run(command + sources, os.path.join(directory, "verilator.log"))

    log = os.path.join(directory, "simulation.log")
    run([os.path.join(build, "scan_shift"), f"+chains={table}"], log)
    results = {}
    done = False
    with open(log) as output:
        for line in output:
            match = re.match(r"SCAN chain (\d+) length (\d+) inversions (\d+) compared (\d+) mismatches (\d+) first (-?\d+) (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            done = done or line.startswith("SCAN DONE")
    if not done:
        raise NetlistError(f"simulation ended early (log {log})")
    return results, cycles


def check_level(level, netlists, tile_chains, models):
    start = time.time()
    os.makedirs(os.path.join(OUT, level), exist_ok=True)
    known = {}
    copies = []
    for path, name in zip(netlists, [TILE_MODULE, TOP_MODULE]):
        modules = read_netlist(path, known)
        if name not in modules:
            raise NetlistError(f"{path} holds no module {name}")
        known[name] = modules[name]
        copies.append(legal_copy(path, modules[name], level))
    chains, problems, flops, tiles = trace(known[level], tile_chains)
    if not chains:
        raise NetlistError(f"{level} has no scan_in port")

    with open(os.path.join(OUT, level, "order.txt"), "w") as output:
        for index, chain in sorted(chains.items()):
            output.write(f"chain {index}: {chain.length} flops, {chain.inversions} inversions"
                         f"{', ' + chain.error if chain.error else ''}\n")
            output.writelines(f"  {stage}\n" for stage in chain.stages)

    results, cycles = simulate(level, copies, chains, models)

    print(f"{level}: {netlists[-1]}")
    print(f"  {flops} scan flops of its own" + (f", {tiles} tiles" if tiles else "") + f", {len(chains)} chains, {cycles} shift cycles")
    print(f"  {'chain':>5} {'length':>7} {'inversions':>10} {'parity':>6} {'compared':>8}  result")
    failed = 0
    for index, chain in sorted(chains.items()):
        if chain.error:
            failed += 1
            print(f"  {index:>5} {chain.length:>7} {chain.inversions:>10} {'':>6} {'':>8}  FAIL: {chain.error}")
            continue
        result = results.get(index)
        if result is None:
            failed += 1
            print(f"  {index:>5} {chain.length:>7} {chain.inversions:>10} {chain.inversions % 2:>6} {'':>8}  FAIL: not simulated")
            continue
        length, inversions, compared, mismatches, first, verdict = result
        note = "" if verdict == "PASS" else f": {mismatches} of {compared} bits wrong, first at cycle {first}"
        failed += verdict != "PASS"
        print(f"  {index:>5} {chain.length:>7} {chain.inversions:>10} {chain.inversions % 2:>6} {compared:>8}  {verdict}{note}")
    for problem in problems:
        print(f"  FAIL: {problem}")
    passed = failed == 0 and not problems
    print(f"  {level}: {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
    return passed, chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of mtp_tile and mtp netlists")
    parser.add_argument("--tile", default=TILE_NETLIST, help="mtp_tile netlist, or an .odb to write one from")
    parser.add_argument("--top", default=TOP_NETLIST, help="mtp netlist, or an .odb to write one from")
    parser.add_argument("--level", choices=("tile", "top", "all"), default="all")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(OUT, exist_ok=True)
    passed = True
    try:
        tile = netlist_from(os.path.join(ROOT, arguments.tile), TILE_MODULE)
        top = netlist_from(os.path.join(ROOT, arguments.top), TOP_MODULE) if arguments.level != "tile" else None
        models = cell_models()

        # The top's trace needs the tile's chains, so the tile is traced
        # even when only the top is simulated.
        if arguments.level == "top":
            modules = read_netlist(tile, {})
            if TILE_MODULE not in modules:
                raise NetlistError(f"{tile} holds no module {TILE_MODULE}")
            tile_chains = trace(modules[TILE_MODULE], {})[0]
        else:
            passed, tile_chains = check_level(TILE_MODULE, [tile], {}, models)
        if top is not None:
            top_passed, _ = check_level(TOP_MODULE, [tile, top], tile_chains, models)
            passed = passed and top_passed
    except (NetlistError, OSError) as error:
        print(f"scan_shift: ERROR {error}")
        passed = False

    print(f"scan_shift: {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
