#!/usr/bin/env python3
# TX lane arc budget

import gzip
import itertools
import os
import re
import sys

CORNERS = ["SS", "FF"]
VTS = {"LVT": "L", "SLVT": "SL"}
LANE_BUDGET_PS = 35.0
OCV_DERATE = 0.05

# operating window of the lane cells
CLOCK_SLEWS_PS = [15.0, 20.0, 25.0]
FLOP_WIRE_FF = 0.5
GATE_WIRE_FF = 0.5
PIN_LOAD_FF = 10.0
PIN_WIRE_FF = 1.0
PIN_LOADS_FF = [PIN_LOAD_FF, PIN_LOAD_FF + PIN_WIRE_FF]

XOR_CELLS = ["XOR2xp5", "XOR2x1", "XOR2x2", "XNOR2xp5", "XNOR2x1", "XNOR2x2"]
BUFFER_CELLS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx6f"]
FLOP_CELLS = ["SDFHx1", "SDFLx1"]
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
LANE_RTL = os.path.join(ROOT, "rtl", "rvc_tx_lane.sv")
POST_CTS = os.path.join(ROOT, "flow", "post_cts.tcl")

LIBRARIES = {
    "SIMPLE": "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
}


def fail(message):
    print(f"lane_budget: error: {message}", file=sys.stderr)
    sys.exit(1)


def library_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(path):
        fail(f"no Liberty directory {path}")
    return path


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing Liberty file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    fail("unbalanced braces in Liberty text")


def groups(text, keyword):
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        body = group_body(text, match.end() - 1)
        yield match.group(1).strip(), body
        position = match.end() + len(body)


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def numbers(text, name):
    match = re.search(r"\b" + name + r"\s*\(([^)]*)\)", text, re.S)
    if not match:
        return None
    cleaned = match.group(1).replace("\\", " ").replace('"', " ").replace("\n", " ")
    return [float(value) for value in cleaned.split(",") if value.strip()]


class Library:
    def __init__(self, path):
        print(f"reading {os.path.basename(path)}", flush=True)
        self.path = path
        self.text = read_text(path)
        self.templates = {}
        for name, body in groups(self.text, "lu_table_template"):
            self.templates[name] = attribute(body, "variable_1")

    def cell(self, name):
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            fail(f"cell {name} not in {os.path.basename(self.path)}")
        return group_body(self.text, match.end() - 1)


EXTRAPOLATED = {}


class Table:
    def __init__(self, body, slew_first, where):
        self.rows = numbers(body, "index_1")
        self.columns = numbers(body, "index_2")
        values = numbers(body, "values")
        if not self.rows or not self.columns or not values:
            fail(f"incomplete table in {where}")
        if len(values) != len(self.rows) * len(self.columns):
            fail(f"table size mismatch in {where}")
        self.values = [values[i * len(self.columns):(i + 1) * len(self.columns)] for i in range(len(self.rows))]
        self.slew_first = slew_first
        self.cell = where.split()[0]

    def lookup(self, slew, load):
        x, y = (slew, load) if self.slew_first else (load, slew)
        names = ("slew", "load") if self.slew_first else ("load", "slew")
        i = bracket(self.rows, x, self.cell, names[0])
        j = bracket(self.columns, y, self.cell, names[1])
        x0, x1 = self.rows[i], self.rows[i + 1]
        y0, y1 = self.columns[j], self.columns[j + 1]
        tx = (x - x0) / (x1 - x0)
        ty = (y - y0) / (y1 - y0)
        low = self.values[i][j] * (1 - ty) + self.values[i][j + 1] * ty
        high = self.values[i + 1][j] * (1 - ty) + self.values[i + 1][j + 1] * ty
        return low * (1 - tx) + high * tx


def bracket(axis, value, cell, quantity):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index

    # Extrapolate linearly from the end interval, as the timer does, but no further than one interval. The
    # x2 lane gates' tables start at 1.44 fF, above the input of a BUFx6f at SS.
    if axis[0] - (axis[1] - axis[0]) <= value < axis[0]:
        key = (cell, quantity, "below", axis[0])
        EXTRAPOLATED[key] = min(value, EXTRAPOLATED.get(key, value))
        return 0
    if axis[-1] < value <= axis[-1] + (axis[-1] - axis[-2]):
        key = (cell, quantity, "above", axis[-1])
        EXTRAPOLATED[key] = max(value, EXTRAPOLATED.get(key, value))
        return len(axis) - 2
    fail(f"{quantity} {value:.2f} outside the table axis {axis[0]} to {axis[-1]} of {cell}")


def arcs(library, cell_name, output_pin, related_pin, kinds=("cell_rise", "cell_fall")):
    body = library.cell(cell_name)
    pins = dict(groups(body, "pin"))
    if output_pin not in pins:
        fail(f"{cell_name} has no pin {output_pin}")
    found = []
    for _, timing in groups(pins[output_pin], "timing"):
        if attribute(timing, "related_pin") != related_pin:
            continue
        for kind in kinds:
            tables = list(groups(timing, kind))
            if not tables:
                fail(f"{cell_name} {related_pin}->{output_pin} has no {kind}")
            template, table_body = tables[0]
            variable = library.templates.get(template)
            if variable is None:
                fail(f"unknown table template {template} in {cell_name}")
            slew_first = variable != "total_output_net_capacitance"
            found.append(Table(table_body, slew_first, f"{cell_name} {kind}"))
    if not found:
        fail(f"{cell_name} has no arc {related_pin}->{output_pin}")
    return found


def pin_capacitance(library, cell_name, pin_name):
    pins = dict(groups(library.cell(cell_name), "pin"))
    if pin_name not in pins:
        fail(f"{cell_name} has no pin {pin_name}")
    value = attribute(pins[pin_name], "capacitance")
    if value is None:
        fail(f"{cell_name} pin {pin_name} has no capacitance")
    return float(value)


def spread(tables, slews, loads):
    worst = 0.0
    for slew, load in itertools.product(slews, loads):
        delays = [table.lookup(slew, load) for table in tables]
        worst = max(worst, max(delays) - min(delays))
    return worst


def mean_delay(tables, slews, loads):
    delays = [table.lookup(slew, load) for table in tables for slew in slews for load in loads]
    return sum(delays) / len(delays)


def full_name(cell, vt):
    return f"{cell}_ASAP7_75t_{VTS[vt]}"


def output_slews(library, name, related_pins, slews, loads):
    values = []
    for related in related_pins:
        for table in arcs(library, name, "Y", related, ("rise_transition", "fall_transition")):
            values += [table.lookup(slew, load) for slew in slews for load in loads]
    return [min(values), max(values)]


def xor_figures(library, name, slews, loads):
    pin_a = arcs(library, name, "Y", "A")
    pin_b = arcs(library, name, "Y", "B")
    spread_a = spread(pin_a, slews, loads)
    spread_b = spread(pin_b, slews, loads)
    mean_a = mean_delay(pin_a, slews, loads)
    mean_b = mean_delay(pin_b, slews, loads)

    # Every lane, the clock lane included, switches through one input at the rising edge and the
    # other at the falling edge, so the budget takes the larger per-input spread. A pin swap would
    # cost the all-arcs figure.
    return {
        "spread_a": spread_a,
        "spread_b": spread_b,
        "input_difference": abs(mean_a - mean_b),
        "all_arcs": spread(pin_a + pin_b, slews, loads),
        "lane": max(spread_a, spread_b),
        "delay": (mean_a + mean_b) / 2,
        "slews": output_slews(library, name, ("A", "B"), slews, loads),
    }


def buffer_figures(library, name, slews):
    tables = arcs(library, name, "Y", "A")
    return {
        "lane": spread(tables, slews, PIN_LOADS_FF),
        "delay": mean_delay(tables, slews, PIN_LOADS_FF),
    }


def flop_figures(library, name, loads):
    tables = arcs(library, name, "QN", "CLK")
    transitions = arcs(library, name, "QN", "CLK", ("rise_transition", "fall_transition"))
    slews = [table.lookup(slew, load) for table in transitions for slew in CLOCK_SLEWS_PS for load in loads]
    return {
        "lane": spread(tables, CLOCK_SLEWS_PS, loads),
        "delay": mean_delay(tables, CLOCK_SLEWS_PS, loads),
        "slews": [min(slews), max(slews)],
    }


def read_source(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    with open(path) as handle:
        return handle.read()


def lane_cells(path):
    text = read_source(path, "lane RTL")
    roles = {}
    for cell, suffix in re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\w+\s*\(", text, re.M):
        vt = "SLVT" if suffix == "SL" else "LVT"

        # scan insertion swaps each plain flop for its scan twin, which is what the layout holds
        cell = re.sub(r"^DFF([HL])QNx(\d)$", r"SDF\1x\2", cell)
        if re.match(r"SDFH", cell):
            role = "rise flop"
        elif re.match(r"SDFL", cell):
            role = "fall flop"
        elif re.match(r"X(N)?OR2", cell):
            role = "join"
        elif re.match(r"BUF", cell):
            role = "pin buffer"
        else:
            fail(f"unexpected cell {cell} in {path}, a lane holds two flops, its lane gate and its pin buffer")
        if role in roles:
            fail(f"two cells for the {role} in {path}")
        roles[role] = (vt, cell)
    for role in ("rise flop", "fall flop", "join"):
        if role not in roles:
            fail(f"no {role} cell in {path}")
    if "pin buffer" not in roles:
        fail(f"no pin buffer in {path}, the port-buffer rule needs a buffer between the lane gate and the pin")

    # the rising flop must feed pin A of the lane gate in every lane
    join = re.search(r"X(?:N)?OR2\w+\s+\w+\s*\((.*?)\);", text, re.S).group(1)
    pins = dict(re.findall(r"\.(A|B|Y)\s*\(\s*(\w+)\s*\)", join))
    if pins.get("A") != "rise_qn" or pins.get("B") != "fall_qn":
        fail(f"the lane gate in {path} must take the rising flop on A and the falling flop on B")

    # the lane gate drives the pin buffer, and the pin buffer drives the port
    buffer = re.search(r"BUF\w+\s+\w+\s*\((.*?)\);", text, re.S).group(1)
    buffer_pins = dict(re.findall(r"\.(A|Y)\s*\(\s*(\w+)\s*\)", buffer))
    outputs = re.findall(r"\boutput\s+(?:logic\s+)?(\w+)", text)
    if buffer_pins.get("A") is None or buffer_pins.get("A") != pins.get("Y"):
        fail(f"the pin buffer in {path} is not driven by the lane gate")
    if buffer_pins.get("Y") not in outputs:
        fail(f"the pin buffer in {path} does not drive the lane's output port")
    return roles


def side_buffer(path):
    text = read_source(path, "flow script")
    match = re.search(r"set side_master \[\$db findMaster (\w+)_ASAP7_75t_(L|SL)\]", text)
    if not match:
        fail(f"no side buffer master in {path}")
    return ("SLVT" if match.group(2) == "SL" else "LVT", match.group(1))


def main():
    lane_rtl = sys.argv[1] if len(sys.argv) > 1 else LANE_RTL
    roles = lane_cells(lane_rtl)
    side_vt, side_cell = side_buffer(POST_CTS)
    print("lane cells, flops as their scan twins: "
          + ", ".join(full_name(cell, vt) for vt, cell in roles.values())
          + f", side buffer {full_name(side_cell, side_vt)} from post_cts.tcl", flush=True)

    directory = library_dir()
    libraries = {}
    for corner, vt in itertools.product(CORNERS, VTS):
        for key, pattern in LIBRARIES.items():
            libraries[corner, vt, key] = Library(os.path.join(directory, pattern.format(vt=vt, corner=corner)))

    # load each flop with its lane gate input, the side buffer and their wire
    join_vt, join_cell = roles["join"]
    buffer_vt, buffer_cell = roles["pin buffer"]
    flops = {}
    gate_slews = {}
    for corner in CORNERS:
        side_pin = pin_capacitance(libraries[corner, side_vt, "INVBUF"], full_name(side_cell, side_vt), "A")
        for role, gate_pin in (("rise flop", "A"), ("fall flop", "B")):
            gate = pin_capacitance(libraries[corner, join_vt, "SIMPLE"], full_name(join_cell, join_vt), gate_pin)
            loads = [gate + side_pin, gate + side_pin + FLOP_WIRE_FF]
            vt, cell = roles[role]
            flops[corner, role] = flop_figures(libraries[corner, vt, "SEQ"], full_name(cell, vt), loads)
            flops[corner, role]["loads"] = loads
        gate_slews[corner] = [min(flops[corner, role]["slews"][0] for role in ("rise flop", "fall flop")),
                              max(flops[corner, role]["slews"][1] for role in ("rise flop", "fall flop"))]

    # load the lane gate with its pin buffer input and their wire
    gate_loads = {}
    joins = {}
    buffers = {}
    for corner in CORNERS:
        buffer_pin = pin_capacitance(libraries[corner, buffer_vt, "INVBUF"], full_name(buffer_cell, buffer_vt), "A")
        gate_loads[corner] = [buffer_pin, buffer_pin + GATE_WIRE_FF]
        joins[corner] = xor_figures(libraries[corner, join_vt, "SIMPLE"], full_name(join_cell, join_vt),
                                    gate_slews[corner], gate_loads[corner])
        buffers[corner] = buffer_figures(libraries[corner, buffer_vt, "INVBUF"], full_name(buffer_cell, buffer_vt),
                                         joins[corner]["slews"])

    # sweep the launch flops
    print()
    print(f"Launch flops, CLK to QN at clock slew {CLOCK_SLEWS_PS[0]:.0f}-{CLOCK_SLEWS_PS[-1]:.0f} ps (ps, fF)")
    print(f"{'corner':6} {'role':9} {'cell':9} {'load':>9} {'spread':>7} {'delay':>6} {'QN slew':>11}")
    for corner, role in itertools.product(CORNERS, ("rise flop", "fall flop")):
        row = flops[corner, role]
        load = f"{row['loads'][0]:.2f}-{row['loads'][1]:.2f}"
        slew = f"{row['slews'][0]:.1f}-{row['slews'][1]:.1f}"
        print(f"{corner:6} {role:9} {roles[role][1]:9} {load:>9} {row['lane']:7.1f} {row['delay']:6.1f} {slew:>11}")

    # sweep the kit's XOR2 and XNOR2 arcs into the pin buffer
    print()
    print(f"XOR2 and XNOR2 into the {full_name(buffer_cell, buffer_vt)} pin buffer, "
          f"worst over the flops' QN slew (ps, fF)")
    print(f"{'corner':6} {'vt':4} {'cell':9} {'load':>9} {'A spread':>8} {'B spread':>8} {'A vs B':>7} "
          f"{'all arcs':>8} {'delay':>6}")
    for corner, vt, cell in itertools.product(CORNERS, VTS, XOR_CELLS):
        row = xor_figures(libraries[corner, vt, "SIMPLE"], full_name(cell, vt), gate_slews[corner], gate_loads[corner])
        load = f"{gate_loads[corner][0]:.2f}-{gate_loads[corner][1]:.2f}"
        print(f"{corner:6} {vt:4} {cell:9} {load:>9} {row['spread_a']:8.1f} {row['spread_b']:8.1f} "
              f"{row['input_difference']:7.1f} {row['all_arcs']:8.1f} {row['delay']:6.1f}")

    # sweep the kit's buffers on the pin behind the lane gate
    print()
    print(f"Pin buffers on the pin, {PIN_LOADS_FF[0]:.0f}-{PIN_LOADS_FF[-1]:.0f} fF, "
          f"behind the {full_name(join_cell, join_vt)} lane gate (ps, fF)")
    print(f"{'corner':6} {'vt':4} {'cell':9} {'A pin':>5} {'A slew':>9} {'gate':>6} {'spread':>7} {'delay':>6}")
    for corner, vt, cell in itertools.product(CORNERS, VTS, BUFFER_CELLS):
        buffer_pin = pin_capacitance(libraries[corner, vt, "INVBUF"], full_name(cell, vt), "A")
        join = xor_figures(libraries[corner, join_vt, "SIMPLE"], full_name(join_cell, join_vt),
                           gate_slews[corner], [buffer_pin, buffer_pin + GATE_WIRE_FF])
        row = buffer_figures(libraries[corner, vt, "INVBUF"], full_name(cell, vt), join["slews"])
        slew = f"{join['slews'][0]:.1f}-{join['slews'][1]:.1f}"
        print(f"{corner:6} {vt:4} {cell:9} {buffer_pin:5.2f} {slew:>9} {join['lane']:6.1f} "
              f"{row['lane']:7.1f} {row['delay']:6.1f}")

    # budget the cells of the lane
    print()
    print(f"Lane budget, {full_name(join_cell, join_vt)} into {full_name(buffer_cell, buffer_vt)} on the pin")
    print(f"{'corner':6} {'flop':>6} {'gate':>6} {'buffer':>6} {'arcs':>6} {'ocv':>6} {'left':>6}  "
          f"(ps, budget {LANE_BUDGET_PS:.0f})")
    over = []
    for corner in CORNERS:
        flop_lane = max(flops[corner, role]["lane"] for role in ("rise flop", "fall flop"))
        flop_delay = max(flops[corner, role]["delay"] for role in ("rise flop", "fall flop"))
        join = joins[corner]
        buffer = buffers[corner]
        arc = flop_lane + join["lane"] + buffer["lane"]

        # OCV is late on one lane and early on the other, so it costs twice the derate
        ocv = 2 * OCV_DERATE * (flop_delay + join["delay"] + buffer["delay"])
        left = LANE_BUDGET_PS - arc - ocv
        print(f"{corner:6} {flop_lane:6.1f} {join['lane']:6.1f} {buffer['lane']:6.1f} {arc:6.1f} {ocv:6.1f} {left:6.1f}")
        if left <= 0:
            over.append(corner)

    # name the tables read beyond their axes
    for (cell, quantity, side, end), value in sorted(EXTRAPOLATED.items()):
        print(f"note: {cell} {quantity} extrapolated to {value:.2f}, {side} the table's {end}")
    if over:
        fail(f"lane cells alone exceed the {LANE_BUDGET_PS:.0f} ps budget at {' and '.join(over)}")
    print("lane_budget: the lane cells fit the budget at " + " and ".join(CORNERS))


if __name__ == "__main__":
    main()
