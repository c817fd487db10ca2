# Layout picture

import collections
import json
import os
import re
import sys

UNITS = ["u_probe", "u_tx", "u_rx", "u_lookup", "u_evict", "u_ret", "u_regs", "u_link", "u_clkrst"]
COLOURS = {
    "u_probe": "#e07b39",
    "u_tx": "#d64550",
    "u_rx": "#3a8fd6",
    "u_lookup": "#55a868",
    "u_evict": "#8d6cc4",
    "u_ret": "#c9a227",
    "u_regs": "#2bb0a8",
    "u_link": "#e377c2",
    "u_clkrst": "#7f7f7f",
    "other": "#c8c8c8",
}
SPARE_COLOUR = "#000000"
SYNTHESIZED = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_(\w+?)_(inv|buf|nand2|nor2|aoi21|oai21|ao22|oai22|xor2|dff|tielo)_\d+$")
TRUNK_SINKS = 600


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else None


def pin_group(name):
    base = name.split("[")[0]
    for group in ("rx0", "rx1", "tx0", "tx1"):
        if base.startswith(group + "_") or base in (f"{group[:2]}_fclk{group[2]}", f"rst_{group}_n"):
            return group
    if base.startswith("rst_"):
        return "rst"
    if base == "clk_cfg_out":
        return "cfg"
    return base.split("_")[0] if base != "clk_core" else "clk_core"


def dump(odb_path, json_path):
    import odb

    # read the routed database
    print(f"image.py: reading {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    # Give a synthesized cell, whose flat name lost its unit, the unit that most of its neighbours have.
    # Cells that repair and the tree builder added keep no unit, and are drawn grey.
    cells = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox())})
        elif master.getType() == "CORE":
            cells[inst.getName()] = inst
    units = {name: unit_of(name) for name in cells}
    for sweep in range(6):
        changed = 0
        for name, inst in cells.items():
            if units[name] or not SYNTHESIZED.match(name):
                continue
            votes = collections.Counter()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    unit = units.get(other.getInst().getName())
                    if unit:
                        votes[unit] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        print(f"image.py: sweep {sweep}, {changed} synthesized cells given a unit")
        if not changed:
            break
    placed = [[units[name] or "other"] + box(inst.getBBox()) for name, inst in cells.items() if not SPARE.match(name)]

    # spare cells by group, as written by flow/spares.tcl
    spares = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            spares.setdefault(match.group(1), []).append(box(inst.getBBox()))
    print(f"image.py: {sum(len(boxes) for boxes in spares.values())} spare cells in {len(spares)} groups")

    # Follow clk_core through buffers, inverters and clock gates, and count the registers under each net.
    def clock_out(inst):
        master = inst.getMaster().getName()
        if not re.match(r"(BUF|INV|ICG|CKINV|HB)", master):
            return None
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm.getNet()
        return None

    sinks = {}
    children = {}

    def walk(net, depth):
        total = 0
        children[net.getName()] = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            child = clock_out(iterm.getInst())
            if child is not None and depth < 40:
                children[net.getName()].append(child.getName())
                total += walk(child, depth + 1)
            else:
                total += 1
        sinks[net.getName()] = total
        return total

    root = block.findBTerm("clk_core").getNet()
    sys.setrecursionlimit(10000)
    walk(root, 0)

    # Draw the nets that carry at least TRUNK_SINKS registers by their routed shapes.
    trunk = []
    for name, count in sinks.items():
        if count < TRUNK_SINKS:
            continue
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    trunk.append([count] + box(shape.shape))
    print(f"image.py: {len(placed)} cells, {len(macros)} macros, {len(trunk)} trunk shapes from "
          f"{sum(1 for c in sinks.values() if c >= TRUNK_SINKS)} clock nets")

    # group the pins
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            pins.append([pin_group(bterm.getName())] + box(bpin.getBBox()))

    with open(json_path, "w") as out:
        json.dump({"die": box(die), "cells": placed, "macros": macros, "trunk": trunk, "pins": pins,
                   "spares": spares}, out)
    print(f"image.py: wrote {json_path}")


def draw(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(json_path) as source:
        data = json.load(source)
    dbu = 0.001
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell("rvc")
    styles = []

    def layer(name, frame, fill, pattern=0, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, frame, fill, pattern, width))
        return index

    def rect(values):
        return kdb.DBox(*values)

    # The bitmap font ignores text alignment, so shift each label by its width at this scale.
    char_width = 1.75

    def centred(label, x, y, align=1):
        return kdb.DText(label, x - align * len(label) * char_width / 2, y - char_width)

    # core cells by unit
    counts = collections.Counter(cell[0] for cell in data["cells"])
    for unit in list(UNITS) + ["other"]:
        index = layer(unit, COLOURS[unit], COLOURS[unit])
        for cell in data["cells"]:
            if cell[0] == unit:
                top.shapes(index).insert(rect(cell[1:]))
    print("image.py: " + ", ".join(f"{unit} {counts[unit]}" for unit in list(UNITS) + ["other"]))

    # die and macros, named
    die = rect(data["die"])
    outline = layer("die", "#000000", "#ffffff", 1, 2)
    top.shapes(outline).insert(die)
    macro_layer = layer("macro", "#303030", "#f2e6c9", 0, 2)
    text_layer = layer("text", "#000000", "#000000")
    for macro in data["macros"]:
        shape = rect(macro["box"])
        top.shapes(macro_layer).insert(shape)
        name = macro["name"].replace("\\", "")
        words = [part[2:] for part in name.split(".")[:-1] if part.startswith("u_")]
        label = " ".join(words[-2:]) if words[-1] in ("buffer", "table") else words[-1]
        label += "".join(f" {index}" for index in re.findall(r"\[(\d+)\]", name))
        top.shapes(text_layer).insert(centred(label, shape.center().x, shape.center().y))

    # clock trunk, wider towards the root
    trunk_layer = layer("trunk", "#000000", "#000000", 0, 1)
    for count, *values in data["trunk"]:
        shape = rect(values)
        grow = 0.5 if count > 4000 else 0.3
        top.shapes(trunk_layer).insert(shape.enlarged(grow, grow))

    # pin groups, drawn outside the edge and labelled
    pin_layer = layer("pins", "#000000", "#000000")
    spans = {}
    for group, *values in data["pins"]:
        if group in ("VDD", "VSS"):
            continue
        shape = rect(values)
        spans[group] = spans.get(group, kdb.DBox()) + shape
        if shape.left <= die.left + 0.5:
            mark = kdb.DBox(die.left - 2.5, shape.bottom, die.left - 0.5, shape.top)
        elif shape.right >= die.right - 0.5:
            mark = kdb.DBox(die.right + 0.5, shape.bottom, die.right + 2.5, shape.top)
        elif shape.top >= die.top - 0.5:
            mark = kdb.DBox(shape.left, die.top + 0.5, shape.right, die.top + 2.5)
        else:
            mark = kdb.DBox(shape.left, die.bottom - 2.5, shape.right, die.bottom - 0.5)
        top.shapes(pin_layer).insert(mark)
    south = sorted((span.center().x, group) for group, span in spans.items()
                   if span.bottom <= die.bottom + 0.5 and span.left > die.left + 0.5)
    for group, span in spans.items():
        centre = span.center()
        if span.left <= die.left + 0.5:
            label = centred(group, die.left - 4, centre.y, 2)
        elif span.top >= die.top - 0.5:
            label = centred(group, centre.x, die.top + 6)
        elif span.right >= die.right - 0.5:
            label = centred(group, die.right + 4, centre.y, 0)
        else:
            row = [name for _, name in south].index(group) % 3
            label = centred(group, centre.x, die.bottom - 6 - 6 * row)
        top.shapes(text_layer).insert(label)

    # spare groups: their cells, an outline and the group's name above it
    spare_layer = layer("spare", SPARE_COLOUR, SPARE_COLOUR)
    spare_outline = layer("spare group", SPARE_COLOUR, "#ffffff", 1, 2)
    for group, boxes in data.get("spares", {}).items():
        extent = kdb.DBox()
        for values in boxes:
            shape = rect(values)
            top.shapes(spare_layer).insert(shape)
            extent += shape
        extent = extent.enlarged(1.5, 1.5)
        top.shapes(spare_outline).insert(extent)
        top.shapes(text_layer).insert(centred(group, extent.center().x, extent.top + 3))

    # legend beside the die
    legend_x = die.right + 10
    shown = [unit for unit in list(UNITS) + ["other"] if counts[unit]]
    for row, unit in enumerate(shown):
        y = die.top - 6 - row * 9
        top.shapes(layout.layer(list(UNITS).index(unit) + 1 if unit in UNITS else len(UNITS) + 1, 0)).insert(
            kdb.DBox(legend_x, y, legend_x + 5, y + 5))
        top.shapes(text_layer).insert(kdb.DText(unit.replace("u_", "") if unit != "other" else "no unit",
                                                legend_x + 7, y + 2.5))
    if data.get("spares"):
        y = die.top - 6 - len(shown) * 9
        top.shapes(spare_outline).insert(kdb.DBox(legend_x, y, legend_x + 5, y + 5))
        top.shapes(spare_layer).insert(kdb.DBox(legend_x + 1.5, y + 1.5, legend_x + 3.5, y + 3.5))
        top.shapes(text_layer).insert(kdb.DText("spare group", legend_x + 7, y + 2.5))

    # render
    oas_path = png_path + ".oas"
    layout.write(oas_path)
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "5")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    view.load_layout(oas_path, True)
    view.clear_layers()
    for index, frame, fill, pattern, width in styles:
        info = layout.get_info(index)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = kdb.DBox(die.left - 30, die.bottom - 22, die.right + 50, die.top + 10)
    view.zoom_box(frame)
    height = 900
    width = int(height * frame.width() / frame.height())
    view.save_image(png_path, width, height)
    os.remove(oas_path)
    print(f"image.py: wrote {png_path} ({width} x {height})")


if os.environ.get("IMAGE_STAGE") == "dump":
    dump(os.environ["ODB"], os.environ["IMAGE_JSON"])
else:
    draw(os.environ["IMAGE_JSON"], os.environ["IMAGE_PNG"])
