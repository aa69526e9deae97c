"""Holds a placed database and the flow's settings to the floorplan and scan targets: python3 scripts/check_floorplan.py DATABASE"""

import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    # Plain Python has no database reader, so we run again inside OpenROAD.
    sys.exit(subprocess.call(["openroad", "-python", "-no_splash", "-exit", *sys.argv]))

# Targets of the specification
UTILISATION_PCT = 46.0
UTILISATION_TOLERANCE_PCT = 2.0
RESERVED_FRACTION = 1.0 / 3.0
CHANNEL_MAX_UM = 12.0
SCAN_CHAINS = {"scout_slice": {"core_clk": 4}, "scout_unit": {"core_clk": 1, "ring_clk": 1}}
PIN_EDGES = {
    "scout_slice": [("in_", "south"), ("link_", "north"), ("ring_", "west"), ("wc_", "west"),
                    ("core_", "west"), ("scan_", "west")],
    "scout_unit": [("trig", "south"), ("link", "north"), ("idx_", "north"), ("ring_", "west"),
                   ("core_", "west"), ("scan_", "west")],
}
BUFFERS = re.compile(r"^(BUF|HB)")

failures = []


def fail(message):
    failures.append(message)
    print("check_floorplan: FAIL " + message)


def note(message):
    print("check_floorplan: " + message)


def flow_settings(design):
    """The block's setup.tcl, read by Tcl itself, as a dict of its scalar variables."""
    script = (
        "set env(FLOW_HOME) {%s}\n"
        "source flow/lib/platform.tcl\nsource flow/%s/setup.tcl\n"
        "foreach name [info vars] { if {![array exists $name] && $name ni {env argv argv0 argc tcl_interactive}} "
        "{ puts \"$name\\t[set $name]\" } }\n" % (os.environ.get("FLOW_HOME", "/opt/orfs/flow"), design)
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def microns(value):
    return value / block.getDbUnitsPerMicron()


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def through_buffers(net, wanted):
    """Sink pins that a net reaches directly or through buffers, for which wanted(iterm) holds."""
    found, seen, nets = [], set(), [net]
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if BUFFERS.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        nets.append(output.getNet())
            elif wanted(iterm):
                found.append(iterm)
    return found


def driver_through_buffers(net):
    """The pin or port that drives a net, looking back through buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        if not BUFFERS.match(inst.getMaster().getName()):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def clock_root(iterm):
    """The input port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFERS.match(name) or name.startswith("INV"):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def check_settings(design, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    if settings.get("max_layer") != top_layer:
        fail(f"setup: max_layer {settings.get('max_layer')} differs from the top routing layer {top_layer}")
    if design == "scout_slice":
        if abs(float(settings["utilisation_target"]) - UTILISATION_PCT) > 1e-6:
            fail(f"setup: utilisation_target {settings['utilisation_target']} is not {UTILISATION_PCT}")
        if float(settings["reserved_fraction"]) < RESERVED_FRACTION - 1e-6:
            fail(f"setup: reserved_fraction {settings['reserved_fraction']} is under a third")
        if settings.get("reserved_layer") != "M6":
            fail("setup: the reserved tracks are not on M6")
    expected = " ".join(f"{clock} {count}" for clock, count in SCAN_CHAINS[design].items())
    found = settings.get("scan_chains", "")
    pairs = re.findall(r"(\w+) \{?([\d ]+)\}?", found)
    counts = " ".join(f"{clock} {len(indices.split())}" for clock, indices in pairs)
    if counts != expected:
        fail(f"setup: scan chains {found} are not one group per clock domain as {expected}")


def check_utilisation(design):
    if design != "scout_slice":
        return
    area = 0
    filled = False
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            filled = True
            continue
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    share = 100.0 * area / (core.dx() * core.dy())
    note(f"utilisation {share:.1f}% of the core, macros and taps included")
    # The target is the placement's; the clock tree, hold buffers and fill of a routed database come on top of it.
    if filled:
        note("utilisation not judged on a routed database")
        return
    if abs(share - UTILISATION_PCT) > UTILISATION_TOLERANCE_PCT:
        fail(f"utilisation {share:.1f}% is off the target of {UTILISATION_PCT}% by more than {UTILISATION_TOLERANCE_PCT}")


def check_keepouts(settings):
    halo = round(float(settings.get("macro_halo", "0")) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in map(box_of, macros)]
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_of(inst)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if any(zone[0] < centre[0] < zone[2] and zone[1] < centre[1] < zone[3] for zone in zones):
            intruders += 1
    if intruders:
        fail(f"keep-outs: {intruders} cells have their centre within a macro's halo of {microns(halo):.2f} um")
    else:
        note(f"keep-outs: no cell within {microns(halo):.2f} um of {len(macros)} macros")


def check_reserved_band(settings):
    layer = settings["reserved_layer"]
    die = block.getDieArea()
    covered = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == layer and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            covered.append((box.yMin(), box.yMax()))
    height = sum(top - bottom for bottom, top in covered)
    fraction = height / die.dy()
    if fraction < RESERVED_FRACTION - 1e-3:
        fail(f"keep-outs: blockages keep {100 * fraction:.1f}% of {layer} free across the slice, under a third")
        return
    used = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer:
                    continue
                if any(box.yMin() < top and box.yMax() > bottom for bottom, top in covered):
                    used += 1
    if used:
        fail(f"keep-outs: {used} supply shapes on {layer} lie in the band kept for the top")
    note(f"keep-outs: {100 * fraction:.1f}% of the {layer} tracks are kept for the top")


def edge_of(bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            side = min(sides, key=sides.get)
            centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            return side, centre, box.getTechLayer().getName()
    return None, None, None


def check_pins(design, settings):
    rules = PIN_EDGES[design]
    allowed_layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    wrong, buses = 0, {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centre, layer = edge_of(bterm)
        expected = next((edge for prefix, edge in rules if name.startswith(prefix)), None)
        if side is None:
            fail(f"pins: {name} is not placed")
            continue
        if expected and side != expected:
            wrong += 1
            fail(f"pins: {name} is on the {side} edge, not the {expected}")
        if layer not in allowed_layers:
            fail(f"pins: {name} is on {layer}")
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            along = centre[0] if side in ("south", "north") else centre[1]
            buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
    disordered = [bus for bus, bits in buses.items()
                  if [along for _, along in sorted(bits)] != sorted(along for _, along in bits)]
    for bus in disordered:
        fail(f"pins: the bits of {bus} are not in order along their edge")
    if not wrong and not disordered:
        note(f"pins: {len(buses)} buses in bit order on their edges")


def check_buffer_macros(settings):
    lane_pattern = re.compile(settings["buffer_macro_lane"])
    bank_pattern = re.compile(settings["buffer_macro_bank"])
    core = block.getCoreArea()
    channel = round(float(settings["lane_channel"]) * block.getDbUnitsPerMicron())
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["buffer_macro"]:
            continue
        lane_match = lane_pattern.search(inst.getName())
        bank_match = bank_pattern.search(inst.getName())
        if not lane_match or not bank_match:
            fail(f"macros: no lane and bank in {inst.getName()}")
            continue
        lane, bank = int(lane_match.group(1)), int(bank_match.group(1))
        expected = "MY" if bank == 0 else "R0"
        if inst.getOrient() != expected:
            fail(f"macros: {inst.getName()} is {inst.getOrient()}, not {expected}")
        x0, y0, x1, y1 = box_of(inst)
        if (y0 + y1) / 2 < (core.yMin() + core.yMax()) / 2 or y1 < core.yMax() - (y1 - y0) / 10:
            fail(f"macros: {inst.getName()} is not in the northern half")
        lanes.setdefault(lane, {})[bank] = (x0, x1)
    order = []
    for lane in sorted(lanes):
        pair = lanes[lane]
        if set(pair) != {0, 1}:
            fail(f"macros: lane {lane} has banks {sorted(pair)}")
            continue
        if pair[1][0] - pair[0][1] != channel:
            fail(f"macros: the channel of lane {lane} is {microns(pair[1][0] - pair[0][1]):.2f} um, "
                 f"not {microns(channel):.2f}")
        order.append(pair[0][0])
    if order != sorted(order):
        fail("macros: the lanes do not run west to east")
    note(f"macros: {sum(len(pair) for pair in lanes.values())} buffer macros in {len(lanes)} mirrored pairs")


def check_top_floorplan(settings):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "scout_slice"),
                    key=lambda inst: box_of(inst)[0])
    names = [inst.getName() for inst in slices]
    if names != [f"u_slice{k}" for k in range(len(slices))]:
        fail(f"macros: slices from west to east are {names}")
    die = block.getDieArea()
    for west, east in zip(slices, slices[1:]):
        gap = microns(box_of(east)[0] - box_of(west)[2])
        if gap > CHANNEL_MAX_UM:
            fail(f"macros: the channel between {west.getName()} and {east.getName()} is {gap:.2f} um")
    for inst in slices:
        if die.yMax() - box_of(inst)[3] > (die.dy()) / 10:
            fail(f"macros: {inst.getName()} is not on the north side")
    centre = (die.xMin() + die.xMax()) / 2
    index = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings.get("index_macro")]
    for inst in index:
        x0, y0, x1, y1 = box_of(inst)
        if y0 - die.yMin() > die.dy() / 4 or abs((x0 + x1) / 2 - centre) > die.dx() / 8:
            fail(f"macros: {inst.getName()} is not at the south centre")
    note(f"macros: {len(slices)} slices in a row, {len(index)} index macros")


def check_scan(design, settings):
    enable = block.findBTerm(settings["scan_enable"])
    if enable is None:
        fail("scan: no scan enable port")
        return
    enabled = {(iterm.getInst().getName(), iterm.getMTerm().getName())
               for iterm in through_buffers(enable.getNet(), lambda term: term.getMTerm().getName() == "SE")}
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in flops + gates:
        if (inst.getName(), "SE") not in enabled:
            fail(f"scan: {inst.getName()}/SE is not on {settings['scan_enable']}")
    async_inputs = set(settings.get("async_inputs", "").split())
    feeds = {}
    for port in block.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getNet() is not None:
            source = driver_through_buffers(port.getNet())
            if isinstance(source, odb.dbITerm):
                feeds.setdefault(source.getNet().getName(), port.getName())
    chained, domains = {}, {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        index = match.group(1)
        net, members, end = bterm.getNet(), [], None
        while True:
            sinks = through_buffers(net, lambda term: term.getMTerm().getName() == "SI")
            if len(sinks) > 1:
                fail(f"scan: chain {index} forks at {net.getName()}")
                break
            if not sinks:
                end = feeds.get(net.getName()) if net is not None else None
                break
            flop = sinks[0].getInst()
            if flop.getName() in chained:
                fail(f"scan: {flop.getName()} is on chains {chained[flop.getName()]} and {index}")
                break
            chained[flop.getName()] = index
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        if not members:
            continue
        if end != f"scan_out[{index}]":
            fail(f"scan: chain {index} ends at {end}, not scan_out[{index}]")
        roots = {clock_root(flop.findITerm("CLK")) for flop in members}
        if len(roots) != 1:
            fail(f"scan: chain {index} mixes clocks {sorted(map(str, roots))}")
        domains.setdefault(roots.pop(), []).append(index)
        last = members[-1]
        source = driver_through_buffers(last.findITerm("D").getNet())
        if isinstance(source, odb.dbBTerm) and source.getName() in async_inputs:
            fail(f"scan: chain {index} ends on {last.getName()}, a synchroniser's first stage")
        elif isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("SDFH"):
            if clock_root(source.getInst().findITerm("CLK")) != clock_root(last.findITerm("CLK")):
                fail(f"scan: chain {index} ends on {last.getName()}, a synchroniser's first stage")
        note(f"scan: chain {index} has {len(members)} flops on {clock_root(last.findITerm('CLK'))}")
    unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
    if unchained:
        fail(f"scan: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    counts = {clock: len(indices) for clock, indices in domains.items()}
    if counts != SCAN_CHAINS[design]:
        fail(f"scan: chains by clock {counts}, not {SCAN_CHAINS[design]}")


def check_layers(settings):
    tech = block.getTech()
    top = tech.findLayer(settings["max_layer"]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top and bterm.getSigType() not in ("POWER", "GROUND"):
                    high.add(bterm.getName())
    if high:
        fail(f"layers: {len(high)} signal nets or pins above {settings['max_layer']}, such as {sorted(high)[0]}")
    else:
        note(f"layers: no signal wire or pin above {settings['max_layer']}")


if len(sys.argv) != 2:
    sys.exit("usage: check_floorplan.py DATABASE")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
design = block.getName()
if design not in SCAN_CHAINS:
    sys.exit(f"check_floorplan: no targets for {design}")
settings = flow_settings(design)
with open(f"signoff/{design}.limits.toml", "rb") as file:
    limits = tomllib.load(file)

check_settings(design, settings, limits)
check_utilisation(design)
check_keepouts(settings)
check_pins(design, settings)
if design == "scout_slice":
    check_reserved_band(settings)
    check_buffer_macros(settings)
else:
    check_top_floorplan(settings)
check_scan(design, settings)
check_layers(settings)

if failures:
    sys.exit(f"check_floorplan: {len(failures)} failures in {design}")
print(f"check_floorplan: {design} meets the floorplan and scan targets")
