#!/usr/bin/env python3
"""Floorplan, scan, routing-layer and Vt targets of mtp_tile or mtp.

Runs under `openroad -python`. CHECK_LEVEL names the level (mtp_tile or
mtp) and CHECK_ODB the database; a .def is read with the LEFs named by
TECH_LEF, SC_LEF and ADDITIONAL_LEFS. CHECK_STAGE=final adds the checks of
the routed wires. The flow's settings come from the environment that the
flow exports. Exits non-zero on any miss.
"""
import os
import re
import sys

import odb

TILE_ASPECT = 1.6
TILE_ASPECT_TOLERANCE = 0.05
TILE_UTILIZATION = 54.0
TILE_UTILIZATION_TOLERANCE = 3.0
TILE_CHAINS = 4
M6_SHARE = 1.0 / 3.0
M6_SHARE_TOLERANCE = 0.02
CHANNEL_LIMIT = 12.0
SPINE_MARGIN = 6.0
HALO_LIMIT = 6.0
TOP_CHAINS = {"clk": list(range(32, 40)), "aclk": [40]}
TILE_PORT_CHAINS = list(range(32))
CLOCK_CENTRE_TOLERANCE = 2.0
GRID_TOLERANCE = 0.01
SLVT_LIMIT = 28.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"

NON_SCAN = re.compile(r"^(DFF|DHL|DLL|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^INV")
SUPPLY = ("POWER", "GROUND")
NOT_COUNTED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# dbWireDecoder has no Python form of getRect, so patches are read from the
# raw opcode stream (opcode 14, then three operands).
WIRE_RECT = 14
WIRE_OPCODE_MASK = 0x1F

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def load():
    db = odb.dbDatabase.create()
    path = os.environ["CHECK_ODB"]
    if path.endswith(".def"):
        lefs = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(),
                *os.environ.get("ADDITIONAL_LEFS", "").split()]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def bbox(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_signal(bterm):
    return bterm.getSigType() not in SUPPLY


def pin_side(block, bterm):
    """Edge of the die that a placed pin touches."""
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides[0] if len(sides) == 1 else "corner" if sides else "inside"


def pin_layers(bterm):
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
    return layers


def standard_cells(block):
    """Placed standard cells, without fill, decap, taps and end caps."""
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and master.getType() not in NOT_COUNTED:
            yield inst


def check_vt(block, level):
    flavours = {}
    for inst in standard_cells(block):
        flavour = inst.getMaster().getName().rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    share = 100.0 * flavours.get("SL", 0) / total if total else float("nan")
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    report(f"{level} SLVT share", total > 0 and share <= SLVT_LIMIT,
           f"{share:.1f}% of {total} standard cells ({mix}; limit {SLVT_LIMIT:.0f}%)")


def via_shapes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            yield layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def routed_shapes(wire):
    """Metal of a routed net: segments, via enclosures and patches."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    width = None
    virtual = False
    patches = None
    patch_count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
            width = None
            virtual = opcode == odb.dbWireDecoder.VWIRE
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = (decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2]
            if point is not None and not virtual:
                half = (width or layer.getWidth()) // 2
                yield layer, (min(x, point[0]) - half, min(y, point[1]) - half,
                              max(x, point[0]) + half, max(y, point[1]) + half)
            virtual = False
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            yield from via_shapes(via, *point)
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            if patches is None:
                patches = [index for index in range(wire.length())
                           if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
            index = patches[patch_count]
            patch_count += 1
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                yield from via_shapes(via, *box.getViaXY())
            else:
                yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def net_shapes(net):
    """Every metal shape of a net, as (layer, (x0, y0, x1, y1))."""
    wire = net.getWire()
    if wire is not None:
        yield from routed_shapes(wire)
    yield from special_shapes(net)


def touches(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def inside(rect, box):
    return box[0] <= rect[0] and rect[2] <= box[2] and box[1] <= rect[1] and rect[3] <= box[3]


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def where(block, net, layer, rect):
    return f"{net.getName()} {layer.getName()} at ({um(block, rect[0]):.3f}, {um(block, rect[1]):.3f})"


def listing(items):
    return "; " + ", ".join(items[:4]) if items else ""


def routed_signal_nets(block):
    nets = [net for net in block.getNets() if net.getSigType() not in SUPPLY]
    routed = sum(1 for net in nets if net.getWire() is not None)
    report("signal nets routed", routed > 0, f"{routed} of {len(nets)} signal nets carry wires")


def check_tile_routing(block, m6_bands):
    die = block.getDieArea()
    m6 = block.getTech().findLayer("M6")
    grid = block.findTrackGrid(m6)
    tracks = [y for y in grid.getGridY() if die.yMin() < y < die.yMax()] if grid else []
    in_bands = [y for y in tracks if any(band.yMin() < y < band.yMax() for band in m6_bands)]
    core = block.getCoreArea()
    in_core = [y for y in tracks if core.yMin() < y < core.yMax()]
    report("M6 band tracks", tracks and 3 * len(in_bands) >= len(tracks),
           f"{len(in_bands)} of {len(tracks)} M6 tracks over the die in the bands, "
           f"{100.0 * len(in_bands) / max(len(tracks), 1):.1f}% (target at least a third; "
           f"{100.0 * len(in_bands) / max(len(in_core), 1):.1f}% of the {len(in_core)} in the core)")

    top_level = block.getTech().findLayer(TILE_TOP_LAYER).getRoutingLevel()
    bands = [box_tuple(band) for band in m6_bands]
    in_band = []
    above = []
    for net in block.getNets():
        signal = net.getSigType() not in SUPPLY
        for layer, rect in net_shapes(net):
            if layer.getRoutingLevel() > top_level:
                above.append(where(block, net, layer, rect))
            elif signal and layer.getName() == "M6" and any(touches(rect, band) for band in bands):
                in_band.append(where(block, net, layer, rect))
    report("no tile signal wire in an M6 band", not in_band, f"{len(in_band)} shapes in a band" + listing(in_band))
    report("tile wires on M1 to M6", not above, f"{len(above)} shapes above {TILE_TOP_LAYER}" + listing(above))


def place_rect(inst, rect):
    """Master coordinates to die coordinates for the unrotated orientations."""
    box = inst.getBBox()
    orient = inst.getOrient()
    x0, y0, x1, y1 = rect
    if orient in ("MY", "R180"):
        x0, x1 = box.xMax() - x1, box.xMax() - x0
    else:
        x0, x1 = box.xMin() + x0, box.xMin() + x1
    if orient in ("MX", "R180"):
        y0, y1 = box.yMax() - y1, box.yMax() - y0
    else:
        y0, y1 = box.yMin() + y0, box.yMin() + y1
    return (x0, y0, x1, y1)


def abstract_obstructions(block):
    """Obstructions of the tile's full abstract (TILE_ABSTRACT_LEF) by layer,
    in database units of the tile's own frame."""
    path = os.environ.get("TILE_ABSTRACT_LEF", "")
    if not os.path.isfile(path):
        report("tile abstract", False, f"no full tile abstract in TILE_ABSTRACT_LEF ({path or 'unset'})")
        return {}
    dbu = block.getDbUnitsPerMicron()
    rects = {}
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obs = True
            elif words[:1] == ["END"]:
                in_obs = False
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and in_obs:
                rects.setdefault(layer, []).append(tuple(round(float(value) * dbu) for value in words[1:5]))
    return rects


def abstract_m6(block):
    """M6 obstruction of the tile's full abstract. The top's flow reads the
    tile without it up to global routing and blocks M6 over each tile itself
    (flow/top/tile_abstract.tcl)."""
    rects = abstract_obstructions(block).get("M6", [])
    if not rects:
        report("tile abstract", False, f"no M6 obstruction in {os.environ.get('TILE_ABSTRACT_LEF', '')}")
    return sorted(rects, key=lambda rect: rect[1])


def tile_bands(tile, blocked_rects):
    """Open M6 bands of a placed tile: the gaps in its abstract's M6 obstruction."""
    master = tile.getMaster()
    blocked = sorted((rect[1], rect[3]) for rect in blocked_rects)
    bands = []
    y = 0
    for low, high in blocked:
        if low > y:
            bands.append(place_rect(tile, (0, y, master.getWidth(), low)))
        y = max(y, high)
    if y < master.getHeight():
        bands.append(place_rect(tile, (0, y, master.getWidth(), master.getHeight())))
    return bands


def tile_pins(tile):
    """Pin shapes of a placed tile by net and layer, grown by a track for the wire ends."""
    pins = {}
    for iterm in tile.getITerms():
        net = iterm.getNet()
        if net is None:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer.getType() != "ROUTING":
                    continue
                grow = layer.getPitch()
                x0, y0, x1, y1 = place_rect(tile, box_tuple(box))
                pins.setdefault((net.getId(), layer.getName()), []).append((x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    return pins


def edge_depth(part, box, port_side):
    """The tile edge along which a shape inside the tile lies, and the depth
    of the strip along that edge that holds it."""
    reach = {"north": box[3] - part[1], "south": part[3] - box[1], "west": part[2] - box[0], "east": box[2] - part[0]}
    side = min(reach, key=reach.get)
    outer = {"north": "south", "south": "north"}[port_side]
    name = "port" if side == port_side else "outer" if side == outer else side
    return name, reach[side]


def check_top_routing(block, tiles):
    tech = block.getTech()
    m6_level = tech.findLayer("M6").getRoutingLevel()
    top_level = tech.findLayer(TOP_TOP_LAYER).getRoutingLevel()
    covers = []
    blocked_rects = abstract_m6(block)
    for tile in tiles:
        bands = tile_bands(tile, blocked_rects)
        if len(bands) != 3:
            report("tile bands in the abstract", False, f"{tile.getName()} has {len(bands)} open M6 bands")
        name = tile.getName().replace("\\", "")
        nets = {iterm.getNet().getId() for iterm in tile.getITerms() if iterm.getNet() is not None}
        covers.append((name, box_tuple(tile.getBBox()), bands, tile_pins(tile), nets, macro_pin_edge(tile)))

    # A top wire over a tile on M1 to M5 is a fault unless it lies on a pin
    # of the tile on its own net. Each fault is placed by the tile edge it
    # lies along and the depth of the strip that holds it.
    low = []
    by_edge = {}
    by_tile = {}
    own_net = 0
    deepest = 0
    outside = []
    banded = 0
    on_pins = {}
    above = []
    supply_layers = set()
    for net in block.getNets():
        signal = net.getSigType() not in SUPPLY
        for layer, rect in net_shapes(net):
            level = layer.getRoutingLevel()
            if level > top_level:
                if signal:
                    above.append(where(block, net, layer, rect))
                else:
                    supply_layers.add((net.getSigType(), layer.getName()))
            if level > m6_level:
                continue
            for name, box, bands, pins, nets, port_side in covers:
                if not touches(rect, box):
                    continue
                part = clip(rect, box)
                if any(inside(part, pin) for pin in pins.get((net.getId(), layer.getName()), [])):
                    on_pins[layer.getName()] = on_pins.get(layer.getName(), 0) + 1
                    continue
                if level < m6_level:
                    edge, depth = edge_depth(part, box, port_side)
                    by_edge[edge] = by_edge.get(edge, 0) + 1
                    by_tile[name] = by_tile.get(name, 0) + 1
                    own_net += net.getId() in nets
                    deepest = max(deepest, depth)
                    low.append(where(block, net, layer, rect) +
                               f" over {name}, within {um(block, depth):.2f} um of its {edge} edge")
                elif any(band[1] <= part[1] and part[3] <= band[3] for band in bands):
                    banded += 1
                else:
                    outside.append(where(block, net, layer, rect) + f" over {name}")
    edges = ", ".join(f"{count} at {edge} edges" for edge, count in sorted(by_edge.items()))
    spread = ", ".join(f"{name} {count}" for name, count in sorted(by_tile.items()))
    pinned = ", ".join(f"{layer} {count}" for layer, count in sorted(on_pins.items()))
    report("no top wire on M1 to M5 over a tile away from its pins", not low,
           f"{len(low)} shapes" + (f" ({edges}, none deeper than {um(block, deepest):.2f} um; {own_net} on nets of "
                                   f"that tile; {spread})" if low else "") +
           f"; {sum(on_pins.values())} shapes lie on a tile pin of their own net ({pinned or 'none'})" + listing(low))
    report("top M6 over a tile only in its bands", not outside,
           f"{banded} shapes in bands, {len(outside)} outside" + listing(outside))

    power = {layer for kind, layer in supply_layers if kind == "POWER"}
    ground = {layer for kind, layer in supply_layers if kind == "GROUND"}
    carried = {"M8", "M9"} <= power and {"M8", "M9"} <= ground
    report("top signals on M1 to M7, M8 and M9 supply only", not above and carried,
           f"{len(above)} signal shapes above {TOP_TOP_LAYER}, supply on {', '.join(sorted(power | ground))}" +
           listing(above))


def net_loads(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return loads, list(net.getBTerms())


def forward(net):
    """Loads reached from a net through buffers and inverters."""
    found = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        loads, bterms = net_loads(current)
        ports.extend(bterm for bterm in bterms if bterm.getIoType() == "OUTPUT")
        for iterm in loads:
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                found.append(iterm)
    return found, ports


def clock_root(block, inst):
    """Port that clocks a register, traced back through buffers and gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        iterm = driver.findITerm("CLK") or driver.findITerm("A")
    return None


def trace_chains(block, indices):
    """Follow each chain from scan_in[i] to scan_out[i]; returns {i: flops} or a failure text."""
    chains = {}
    problems = []
    for index in indices:
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            problems.append(f"chain {index} has no ports")
            continue
        flops = []
        net = scan_in.getNet()
        while True:
            loads, ports = forward(net)
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if scan_out in ports and not scan_loads:
                chains[index] = flops
                break
            if len(scan_loads) != 1:
                problems.append(f"chain {index} forks or breaks after {len(flops)} flops")
                break
            flop = scan_loads[0].getInst()
            if flop.getName() in {inst.getName() for inst in flops}:
                problems.append(f"chain {index} loops at {flop.getName()}")
                break
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} stops at {flop.getName()}")
                break
    return chains, problems


def chain_settings(text):
    """SCAN_CHAINS as {clock: [indices]}, from CLOCK:FIRST-LAST or CLOCK:INDEX entries."""
    chains = {}
    for entry in text.split():
        match = re.fullmatch(r"(\w+):(\d+)(?:-(\d+))?", entry)
        if not match:
            return None
        first = int(match.group(2))
        last = int(match.group(3)) if match.group(3) else first
        chains.setdefault(match.group(1), []).extend(range(first, last + 1))
    return chains


def any_scan_input_connected(block):
    return any(inst.findITerm("SI").getNet() is not None for inst in block.getInsts()
               if SCAN_FLOP.match(inst.getMaster().getName()))


def check_scan_flops(block):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts() if NON_SCAN.match(inst.getMaster().getName())]
    report("scan flops", not plain and flops,
           f"{len(flops)} SDFH, {len(plain)} registers without scan {plain[:3]}")
    return flops


def check_chain_settings(block, expected, text):
    """Chains that the flow stitches on the built clock tree: the flops, ports and settings before then."""
    flops = check_scan_flops(block)

    indices = sorted(index for chain_list in expected.values() for index in chain_list)
    missing = [index for index in indices
               if block.findBTerm(f"scan_in[{index}]") is None or block.findBTerm(f"scan_out[{index}]") is None]
    settings = chain_settings(text)
    report("scan chains set for the clock tree", settings == expected and not missing and len(flops) >= len(indices),
           f"not stitched yet; SCAN_CHAINS '{text}' (target " +
           ", ".join(f"{clock}:{min(chain_list)}-{max(chain_list)}" for clock, chain_list in expected.items()) +
           f"), {len(indices) - len(missing)} of {len(indices)} port pairs")


def check_scan(block, expected, first_stage_pattern):
    flops = check_scan_flops(block)

    indices = sorted(index for chain_list in expected.values() for index in chain_list)
    chains, problems = trace_chains(block, indices)
    report("scan chains", not problems and len(chains) == len(indices),
           f"{len(chains)} of {len(indices)} chains traced" + (f"; {problems[:3]}" if problems else ""))

    on_chains = [flop.getName() for chain in chains.values() for flop in chain]
    missing = {flop.getName() for flop in flops} - set(on_chains)
    report("every flop on a chain", not missing and len(on_chains) == len(set(on_chains)),
           f"{len(set(on_chains))} of {len(flops)} scan flops on chains, {len(on_chains) - len(set(on_chains))} twice")

    mixed = []
    for clock, chain_list in expected.items():
        for index in chain_list:
            roots = {clock_root(block, flop) for flop in chains.get(index, [])}
            if roots and roots != {clock}:
                mixed.append(f"chain {index}: {sorted(str(root) for root in roots)}")
    report("chains in one clock domain", not mixed, "; ".join(mixed) if mixed else
           ", ".join(f"{clock}: {len(chain_list)} chains" for clock, chain_list in expected.items()))

    if first_stage_pattern:
        pattern = re.compile(first_stage_pattern.replace("*", ".*"))
        ends = [chain[-1].getName() for chain in chains.values() if chain and pattern.fullmatch(chain[-1].getName())]
        report("no chain ends on a synchronizer's first stage", not ends, f"{ends}" if ends else "none")
    return chains


def check_tile(block, settings):
    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    aspect = width / height
    report("tile aspect", abs(aspect / TILE_ASPECT - 1) <= TILE_ASPECT_TOLERANCE,
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {TILE_ASPECT}:1 within 5%)")

    cell_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                    for inst in standard_cells(block))
    utilization = 100.0 * cell_area / (width * height)
    report("tile utilization", abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% (target {TILE_UTILIZATION}% within {TILE_UTILIZATION_TOLERANCE} points)")

    bterms = [bterm for bterm in block.getBTerms() if is_signal(bterm)]
    off = [bterm.getName() for bterm in bterms if pin_side(block, bterm) != "north" or pin_layers(bterm) != {"M5"}]
    report("tile pins on the north edge on M5", not off, f"{len(bterms) - len(off)} of {len(bterms)}" +
           (f"; off: {off[:5]}" if off else ""))

    m6_bands = [bbox(obs) for obs in block.getObstructions() if obs.getBBox().getTechLayer().getName() == "M6"]
    full = all(box.xMin() <= die.xMin() and box.xMax() >= die.xMax() for box in m6_bands)
    share = sum(um(block, box.dy()) for box in m6_bands) / height
    report("M6 bands", len(m6_bands) == 3 and full and abs(share - M6_SHARE) <= M6_SHARE_TOLERANCE,
           f"{len(m6_bands)} bands, full width {full}, {100 * share:.1f}% of the core height (target 33.3%)")

    crossing = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M6":
                    continue
                if any(wire.yMin() < band.yMax() and band.yMin() < wire.yMax() for band in m6_bands):
                    crossing.append(net.getName())
    report("M6 straps outside the bands", not crossing, f"{len(crossing)} straps in a band")

    report("tile routing layers", settings.get("MAX_ROUTING_LAYER") == "M6",
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (target M6)")

    if settings.get("CHECK_STAGE") == "final":
        routed_signal_nets(block)
        check_tile_routing(block, m6_bands)
    check_vt(block, "tile")

    expected = {"clk": list(range(TILE_CHAINS))}
    if settings.get("CHECK_STAGE") != "final" and not any_scan_input_connected(block):
        check_chain_settings(block, expected, settings.get("SCAN_CHAINS", ""))
    else:
        check_scan(block, expected, settings.get("SCAN_FIRST_STAGES", ""))


def macro_pin_edge(inst):
    """Side of the placed macro on which its signal pins lie."""
    box = bbox(inst)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in SUPPLY:
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
        ys.append((shape.yMin() + shape.yMax()) / 2)
    if not xs:
        return "none"
    x = sum(xs) / len(xs) - (box.xMin() + box.xMax()) / 2
    y = sum(ys) / len(ys) - (box.yMin() + box.yMax()) / 2
    if abs(x) / box.dx() > abs(y) / box.dy():
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def check_top(block, settings):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = [inst for inst in macros if inst.getMaster().getName() == "mtp_tile"]
    srams = [inst for inst in macros if inst.getMaster().getName() != "mtp_tile"]
    report("macros", len(tiles) == 8 and len(srams) == 15, f"{len(tiles)} tiles, {len(srams)} SRAMs")

    middle = (die.yMin() + die.yMax()) / 2
    south = sorted((tile for tile in tiles if bbox(tile).yMax() < middle), key=lambda inst: bbox(inst).xMin())
    north = sorted((tile for tile in tiles if bbox(tile).yMin() > middle), key=lambda inst: bbox(inst).xMin())
    wrong = [tile.getName() for tile in south if tile.getOrient() != "R0" or macro_pin_edge(tile) != "north"]
    wrong += [tile.getName() for tile in north if tile.getOrient() != "MX" or macro_pin_edge(tile) != "south"]
    report("tile rows and orientation", len(south) == 4 and len(north) == 4 and not wrong,
           f"{len(south)} south R0 facing north, {len(north)} north MX facing south" + (f"; wrong: {wrong}" if wrong else ""))

    spine_low = min(bbox(inst).yMin() for inst in srams) if srams else die.yMax()
    spine_high = max(bbox(inst).yMax() for inst in srams) if srams else die.yMin()
    in_spine = all(bbox(inst).yMin() >= spine_low and bbox(inst).yMax() <= spine_high for inst in srams)
    facing = []
    for sram in srams:
        edge = macro_pin_edge(sram)
        box = bbox(sram)
        strip = odb.Rect(box.xMax(), box.yMin(), box.xMax() + 2000, box.yMax()) if edge == "east" else \
            odb.Rect(box.xMin() - 2000, box.yMin(), box.xMin(), box.yMax())
        blocked = [other.getName() for other in macros if other.getName() != sram.getName() and overlap(bbox(other), strip)]
        if sram.getOrient() not in ("R0", "MY") or edge not in ("east", "west") or blocked:
            facing.append(sram.getName())
    report("SRAM orientation", in_spine and not facing,
           f"{len(srams) - len(facing)} of {len(srams)} in the spine with pins facing free logic area" +
           (f"; wrong: {facing}" if facing else ""))

    gaps = []
    for row in (south, north):
        for west, east in zip(row, row[1:]):
            gaps.append(um(block, bbox(east).xMin() - bbox(west).xMax()))
    if south and srams:
        gaps.append(um(block, spine_low - max(bbox(tile).yMax() for tile in south)) - SPINE_MARGIN)
    if north and srams:
        gaps.append(um(block, min(bbox(tile).yMin() for tile in north) - spine_high) - SPINE_MARGIN)
        gaps.append(um(block, block.getCoreArea().yMax() - max(bbox(tile).yMax() for tile in north)))
    report("channel widths", gaps and max(gaps) <= CHANNEL_LIMIT + GRID_TOLERANCE,
           f"widest {max(gaps):.2f} um (limit {CHANNEL_LIMIT} um)" if gaps else "no channels found")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    intruders = 0
    dbu = block.getDbUnitsPerMicron()
    halos = [odb.Rect(bbox(inst).xMin() - int(halo_x * dbu), bbox(inst).yMin() - int(halo_y * dbu),
                      bbox(inst).xMax() + int(halo_x * dbu), bbox(inst).yMax() + int(halo_y * dbu))
             for inst in macros]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = bbox(inst)
        if any(overlap(box, halo) for halo in halos):
            intruders += 1
    report("macro halos", halo_x <= HALO_LIMIT and halo_y <= HALO_LIMIT and intruders == 0,
           f"{halo_x} x {halo_y} um (limit {HALO_LIMIT}), {intruders} cells inside a halo")

    sides = {"north": ("req_", "rsp_"), "west": ("s_axi_", "aclk", "aresetn"),
             "south": ("clk", "rst_n", "test_mode", "scan_")}
    wrong = []
    for bterm in block.getBTerms():
        if not is_signal(bterm):
            continue
        name = bterm.getName()
        want = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), None)
        if want is None or pin_side(block, bterm) != want:
            wrong.append(name)
    clock = block.findBTerm("clk")
    centre = um(block, (die.xMin() + die.xMax()) / 2)
    clock_x = um(block, (clock.getBBox().xMin() + clock.getBBox().xMax()) / 2) if clock else float("nan")
    report("top pin sides", not wrong and abs(clock_x - centre) <= CLOCK_CENTRE_TOLERANCE,
           f"{len(wrong)} pins off their side {wrong[:5]}, clk {clock_x - centre:+.2f} um from the centre")

    report("top routing layers", settings.get("MAX_ROUTING_LAYER") == "M7",
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (target M7)")

    # The tile's abstract in the top
    # Up to global routing the tiles use the copy without the M6 obstruction
    # and the top blocks the same rectangles itself; from detailed routing on
    # the tiles use the full abstract and the top blocks nothing over them.
    m6_rects = set(abstract_m6(block))
    expected = set()
    for tile in tiles:
        expected |= {place_rect(tile, rect) for rect in m6_rects}
    found = {box_tuple(obs.getBBox()) for obs in block.getObstructions()
             if obs.getBBox().getTechLayer().getName() == "M6"}
    master_m6 = [{box_tuple(box) for box in tile.getMaster().getObstructions() if box.getTechLayer().getName() == "M6"}
                 for tile in tiles]
    full = sum(1 for rects in master_m6 if rects == m6_rects)
    detail = (f"{len(found & expected)} of {len(expected)} abstract M6 rectangles blocked by the top, "
              f"{len(found - expected)} other M6 obstructions, the abstract's M6 obstruction in {full} of "
              f"{len(tiles)} tiles")
    if settings.get("CHECK_STAGE") == "final":
        report("full tile abstract in the routed top", m6_rects and full == len(tiles) and not found & expected,
               detail)
    else:
        report("M6 over the tiles", expected and found == expected and not any(master_m6), detail)

    # M1 to M5 blocked over the whole tile
    short = []
    for master in {tile.getMaster().getName(): tile.getMaster() for tile in tiles}.values():
        outline = (0, 0, master.getWidth(), master.getHeight())
        for level in range(1, 6):
            boxes = [box_tuple(box) for box in master.getObstructions() if box.getTechLayer().getName() == f"M{level}"]
            if not any(inside(outline, box) for box in boxes):
                gaps = ", ".join(f"({um(block, box[0]):.3f}, {um(block, box[1]):.3f}) to "
                                 f"({um(block, box[2]):.3f}, {um(block, box[3]):.3f})" for box in boxes)
                short.append(f"M{level} blocked only at {gaps or 'nothing'}")
    report("tile abstract blocks M1 to M5 over the whole tile", not short,
           f"{len(short)} layers short of the outline" + listing(short))

    if settings.get("CHECK_STAGE") == "final":
        routed_signal_nets(block)
        check_top_routing(block, tiles)
    check_vt(block, "top")

    if settings.get("CHECK_STAGE") != "final" and not any_scan_input_connected(block):
        check_chain_settings(block, TOP_CHAINS, settings.get("SCAN_CHAINS", ""))
    else:
        check_scan(block, TOP_CHAINS, settings.get("SCAN_FIRST_STAGES", ""))

    open_ports = []
    for index in TILE_PORT_CHAINS:
        for port, direction in ((f"scan_in[{index}]", "in"), (f"scan_out[{index}]", "out")):
            bterm = block.findBTerm(port)
            net = bterm.getNet() if bterm else None
            reached = False
            if net is not None and direction == "in":
                loads, _ = forward(net)
                reached = any(load.getInst().getMaster().getName() == "mtp_tile" for load in loads)
            elif net is not None:
                pending = [net]
                for _ in range(16):
                    drivers = [item for current in pending for item in current.getITerms() if item.isOutputSignal()]
                    if any(driver.getInst().getMaster().getName() == "mtp_tile" for driver in drivers):
                        reached = True
                        break
                    pending = [item.getNet() for driver in drivers for item in driver.getInst().getITerms()
                               if item.isInputSignal() and item.getNet() is not None]
            if not reached:
                open_ports.append(port)
    report("tile chains at the top ports", not open_ports,
           f"{2 * len(TILE_PORT_CHAINS) - len(open_ports)} of {2 * len(TILE_PORT_CHAINS)} ports reach a tile" +
           (f"; open: {open_ports[:4]}" if open_ports else ""))


def main():
    level = os.environ.get("CHECK_LEVEL")
    stage = os.environ.get("CHECK_STAGE", "placed")
    if level not in ("mtp_tile", "mtp") or "CHECK_ODB" not in os.environ or stage not in ("placed", "final"):
        print("FAIL setup: set CHECK_LEVEL to mtp_tile or mtp, CHECK_ODB to a database "
              "and CHECK_STAGE, if at all, to placed or final")
        sys.exit(1)
    if not os.path.isfile(os.environ["CHECK_ODB"]):
        print(f"FAIL setup: no database {os.environ['CHECK_ODB']}")
        sys.exit(1)
    db, block = load()
    print(f"Checking the {stage} {level} in {os.environ['CHECK_ODB']}")
    if level == "mtp_tile":
        check_tile(block, os.environ)
    else:
        check_top(block, os.environ)
    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
