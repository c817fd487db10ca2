#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import shutil
import subprocess
import sys

# targets of the floorplan, from the plan
DIE_UM = (155.683, 231.525)
DIE_AREA_MAX_UM2 = 36045.0
ASPECT_RATIO = 1.5
MAX_PLACED_UTILIZATION = 70.0
SOUTHEAST_CLOCK_UM = 10.0
LANE_DISTANCE_UM = 6.0
CHAINS = 8
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ("M2", "M7")
POWER_ONLY_LAYERS = {"M8", "M9"}
UPRIGHT = {"R0", "MX", "MY", "R180"}
EDGES = {
    "west": ["ret_", "evict_", "probe_"],
    "north": ["rx0_", "rx1_", "tx0_", "tx1_", "rx_fclk", "tx_fclk", "rst_rx0_n", "rst_rx1_n"],
    "south": ["cfg_", "scan_", "rst_core_n", "rst_cfg_n", "clk_cfg_out", "clk_core"],
}
SCAN_EXCEPTION = re.compile(r"^DFFASRHQN")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
SPARE = re.compile(r"^spare_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings):
    try:
        die = [float(value) for value in settings.get("DIE_AREA", "").split()]
        core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    except ValueError:
        die, core = [], []
    if len(die) != 4 or len(core) != 4:
        fail("DIE_AREA and CORE_AREA must each give four coordinates")
    else:
        width, height = die[2] - die[0], die[3] - die[1]
        if abs(width - DIE_UM[0]) > 0.001 or abs(height - DIE_UM[1]) > 0.001 or width * height > DIE_AREA_MAX_UM2:
            fail(f"die {width:.3f} x {height:.3f} um is not the frozen outline {DIE_UM[0]} x {DIE_UM[1]} um")
        else:
            passed(f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
        aspect = (core[3] - core[1]) / (core[2] - core[0])
        if abs(aspect - ASPECT_RATIO) > 0.01:
            fail(f"core aspect ratio is {aspect:.3f}, the plan has {ASPECT_RATIO}")
        else:
            passed(f"core aspect ratio {aspect:.3f}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        fail(f"signal routing layers are {layers[0]} to {layers[1]}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    else:
        passed(f"signal routing on {layers[0]} to {layers[1]}")
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(settings.get(key, "0")) <= 0:
            fail(f"{key} gives the macros no halo")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_area(block, insts):
    core = box_of(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(height / width - ASPECT_RATIO) > 0.03 * ASPECT_RATIO:
        fail(f"core is {width:.1f} by {height:.1f} um, not {ASPECT_RATIO} times as tall as wide")
    else:
        passed(f"core {width:.1f} by {height:.1f} um")
    area = 0.0
    for inst in insts:
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * area / (width * height)
    if utilization > MAX_PLACED_UTILIZATION:
        fail(f"placed utilization {utilization:.1f}% is over {MAX_PLACED_UTILIZATION}%")
    else:
        passed(f"placed utilization {utilization:.1f}%")


def check_macros(block, insts, settings):
    halo = (float(settings.get("MACRO_ROWS_HALO_X", "0")), float(settings.get("MACRO_ROWS_HALO_Y", "0")))
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    if len(macros) != 8:
        fail(f"{len(macros)} macros placed, the plan has 8")
    boxes = {}
    for macro in macros:
        name = macro.getName()
        if macro.getOrient() not in UPRIGHT:
            fail(f"{name} is rotated ({macro.getOrient()})")
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is not fixed ({macro.getPlacementStatus()})")
        boxes[name] = box_of(block, macro.getBBox())
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                fail(f"macros {first} and {second} overlap")
    keepouts = {name: (b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]) for name, b in boxes.items()}
    intruders = 0
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        cell = box_of(block, inst.getBBox())
        for name, keepout in keepouts.items():
            if overlaps(cell, keepout):
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies inside the halo of {name}")
    if not intruders:
        passed(f"{len(macros)} macros upright, apart, and clear of cells within {halo[0]} by {halo[1]} um")

    # mirror banks face each other in pairs across a soft blockage
    mirrors = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x128"), key=lambda m: boxes[m.getName()][0])
    soft = [box_of(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    for left, right in zip(mirrors[0::2], mirrors[1::2]):
        if (left.getOrient(), right.getOrient()) != ("MY", "R0"):
            fail(f"mirror banks {left.getName()} and {right.getName()} do not face each other")
            continue
        channel = (boxes[left.getName()][2], boxes[left.getName()][1], boxes[right.getName()][0], boxes[left.getName()][3])
        if not any(abs(s[0] - channel[0]) < 0.5 and abs(s[2] - channel[2]) < 0.5 for s in soft):
            fail(f"no soft blockage in the channel between {left.getName()} and {right.getName()}")
        else:
            passed(f"mirror banks {left.getName()} and {right.getName()} face each other across a {channel[2] - channel[0]:.1f} um channel")


def pin_box(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box_of(block, box), box.getTechLayer().getName()
    return None, None


def check_pins(block):
    die = box_of(block, block.getDieArea())
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(block, bterm)
        if box is None:
            fail(f"port {bterm.getName()} is not placed")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
        places[bterm.getName()] = (min(distances, key=distances.get), centre, layer)
    wrong = 0
    for name, (edge, centre, layer) in sorted(places.items()):
        expected = [side for side, prefixes in EDGES.items() if any(name.startswith(p) for p in prefixes)]
        if not expected:
            fail(f"port {name} has no edge in the plan")
        elif edge != expected[0]:
            wrong += 1
            fail(f"port {name} is on the {edge} edge, the plan puts it {expected[0]}")
        if int(layer[1:]) > int(SIGNAL_LAYERS[1][1:]):
            fail(f"port {name} is on {layer}, above the signal layers")
    if not wrong:
        passed(f"{len(places)} ports on their edges")

    # order along the edges
    def mean(prefix, axis):
        values = [c[axis] for n, (e, c, l) in places.items() if n.startswith(prefix)]
        return sum(values) / len(values) if values else float("nan")

    west = [mean(p, 1) for p in ("ret_", "evict_", "probe_")]
    if not west[0] > west[1] > west[2]:
        fail("west edge is not ret_, evict_, probe_ from north to south")
    north = [mean(p, 0) for p in ("rx0_", "rx1_", "tx0_", "tx1_")]
    if not north[0] < north[1] < north[2] < north[3]:
        fail("north edge is not RX0, RX1, TX0, TX1 from west to east")
    for lanes, clock in (("rx0_", "rx_fclk0"), ("rx1_", "rx_fclk1"), ("tx0_", "tx_fclk0"), ("tx1_", "tx_fclk1")):
        xs = sorted(c[0] for n, (e, c, l) in places.items() if n.startswith(lanes))
        clock_x = places[clock][1][0] if clock in places else float("nan")
        below = sum(1 for x in xs if x < clock_x)
        if abs(below - len(xs) / 2) > 1:
            fail(f"{clock} is not in the middle of its lanes ({below} of {len(xs)} to its west)")
    if "clk_core" in places:
        corner = places["clk_core"][1]
        if die[2] - corner[0] > SOUTHEAST_CLOCK_UM:
            fail(f"clk_core is {die[2] - corner[0]:.1f} um from the southeast corner")
        else:
            passed("clk_core at the southeast corner")


def check_lanes(block):
    far = 0
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not re.match(r"^(tx[01]_|tx_fclk)", name):
            continue
        box, layer = pin_box(block, bterm)
        driver = [it.getInst() for it in bterm.getNet().getITerms() if it.isOutputSignal()]
        if len(driver) != 1:
            fail(f"{name} has {len(driver)} drivers")
            continue
        cell = box_of(block, driver[0].getBBox())
        distance = abs((cell[0] + cell[2]) / 2 - (box[0] + box[2]) / 2) + abs((cell[1] + cell[3]) / 2 - (box[1] + box[3]) / 2)
        count += 1
        if distance > LANE_DISTANCE_UM or driver[0].getPlacementStatus() != "FIRM":
            far += 1
            fail(f"the pin driver of {name} is {distance:.1f} um from its pin ({driver[0].getPlacementStatus()})")
    if count and not far:
        passed(f"{count} TX lane pin drivers fixed within {LANE_DISTANCE_UM} um of their pins")
    elif not count:
        fail("no TX lane found")


def check_scan(block, insts):
    scan = 0
    plain = []
    exceptions = []
    spares = []
    for inst in insts:
        master = inst.getMaster().getName()
        if SPARE.match(inst.getName()) and PLAIN_FLOP.match(master):
            spares.append(inst)
        elif master.startswith("SDF"):
            scan += 1
            if inst.findITerm("SE").getNet() is None:
                fail(f"{inst.getName()} has no scan enable")
        elif PLAIN_FLOP.match(master):
            plain.append(inst.getName())
        elif SCAN_EXCEPTION.match(master):
            exceptions.append(inst.getName())
    for name in plain[:5]:
        fail(f"{name} is a flop without scan")

    # Spare flops stay off the chains, with their clock and data on a tie cell.
    loose = []
    for inst in spares:
        for pin in ("CLK", "D"):
            net = inst.findITerm(pin).getNet()
            drivers = [it.getInst().getMaster().getName() for it in net.getITerms() if it.isOutputSignal()] if net else []
            if not drivers or not drivers[0].startswith("TIE"):
                loose.append(f"{inst.getName()}/{pin}")
    for name in loose[:5]:
        fail(f"spare flop input {name} is not on a tie cell")
    if spares and not loose:
        passed(f"{len(spares)} spare flops outside the chains, clock and data tied")
    if not scan:
        fail("no scan flop in the design")
    elif not plain:
        passed(f"{scan} scan flops, {len(exceptions)} flops with an asynchronous clear kept as scan exceptions")
    # Walk each chain back from its scan output, through buffers and lockup latches, to its scan input.
    lengths = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_out[{index}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"scan_out[{index}] is missing or unconnected")
            continue
        net = bterm.getNet()
        flops = 0
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF"):
                flops += 1
                net = inst.findITerm("SI").getNet()
            elif master.startswith(("BUF", "DLL", "DHL", "INV")):
                net = inst.findITerm("A" if not master.startswith(("DLL", "DHL")) else "D").getNet()
            else:
                break
        reaches_input = net is not None and any(b.getName() == f"scan_in[{index}]" for b in net.getBTerms())
        if not reaches_input:
            fail(f"chain {index} does not reach scan_in[{index}] ({flops} flops traced)")
        lengths.append(flops)
    if len(lengths) == CHAINS and not any(f.startswith("chain") or f.startswith("scan_out") for f in failures):
        spread = max(lengths) - min(lengths)
        if spread > CHAIN_SPREAD:
            fail(f"chains differ by {spread} flops (lengths {min(lengths)} to {max(lengths)})")
        elif sum(lengths) != scan:
            fail(f"the chains hold {sum(lengths)} flops, the design has {scan} scan flops")
        else:
            passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, from scan_in to scan_out")


def check_power(block):
    layers_by_net = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None:
                    layers_by_net.setdefault(layer.getName(), set()).add((net.getName(), net.getSigType()))
    for layer in sorted(POWER_ONLY_LAYERS):
        nets = layers_by_net.get(layer, set())
        kinds = {kind for _, kind in nets}
        if not nets:
            fail(f"no power mesh on {layer}")
        elif kinds - {"POWER", "GROUND"}:
            fail(f"{layer} carries signal nets {sorted(n for n, k in nets if k not in ('POWER', 'GROUND'))}")
        else:
            passed(f"{layer} carries only {sorted(n for n, _ in nets)}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1

    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL openroad is not on PATH")
            return 1
        print("check_floorplan: running under openroad -python")
        return subprocess.call([openroad, "-python", "-exit", os.path.abspath(__file__), "--odb", args.odb, "--config", args.config])

    print(f"check_floorplan: reading {args.config}")
    settings = read_config(args.config)
    check_settings(settings)

    print(f"check_floorplan: reading {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        print(f"FAIL {args.odb} holds no design")
        return 1
    block = database.getChip().getBlock()
    insts = list(block.getInsts())
    unplaced = [inst.getName() for inst in insts if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, {unplaced[:3]}")
    check_area(block, insts)
    check_macros(block, insts, settings)
    check_pins(block)
    check_lanes(block)
    check_scan(block, insts)
    check_power(block)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
