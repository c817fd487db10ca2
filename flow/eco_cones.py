#!/usr/bin/env python3
"""Functional ECO cones"""

# Compares the release's synthesized netlist with the patched RTL's, endpoint by endpoint, and writes the
# edits that bring the changed cones into the release's final database (flow/eco_function.tcl reads them).
# Synthesis keeps register and gate names, and the flow keeps every synthesized gate but the buffers, so an
# unchanged part of a cone is taken from the release database by the name of its driver, and only gates
# whose cone is new are added.

import argparse
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}


def progress(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: FAIL, {message}", flush=True)
    sys.exit(1)


def base_type(cell_type):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell_type)


def function_type(cell_type):
    # the cell's function, without its drive strength and Vt, which synthesis picks anew on every run
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", base_type(cell_type))


def netlist_json(netlist, libs, work, tag):
    # write the netlist as JSON, with the cells' pin directions from their Liberty
    out = os.path.join(work, f"{tag}.json")
    script = os.path.join(work, f"{tag}.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write(f"read_verilog {netlist}\nhierarchy -top rvc\nwrite_json {out}\n")
    log = os.path.join(work, f"{tag}.yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys exited with {status} on {netlist}, see {log}")
    with open(out) as handle:
        return json.load(handle)["modules"]["rvc"]


def liberty_functions(libs):
    # output pin functions of every cell, as Python expressions over the input pin names
    functions = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        cell = None
        pin = None
        with opener(lib, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.macros = macros
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} of type {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.hashes = {}
        self.values = {}
        self.alias = {}

    def kind(self, name):
        cell_type = base_type(self.cells[name]["type"])
        if self.cells[name]["type"] in self.macros or SEQUENTIAL.match(cell_type):
            return "boundary"
        if BUFFER.match(cell_type):
            return "buffer"
        if cell_type in TIE:
            return "tie"
        return "gate"

    def source(self, bit):
        # the driver of a bit, through buffers
        while True:
            if isinstance(bit, str):
                return ("const", bit)
            driver = self.driver.get(bit)
            if driver is None:
                fail(f"net bit {bit} has no driver")
            if driver[0] == "port":
                return driver
            name = driver[1]
            kind = self.kind(name)
            if kind == "buffer":
                bit = self.cells[name]["connections"]["A"][0]
                continue
            if kind == "tie":
                return ("const", TIE[base_type(self.cells[name]["type"])])
            return driver

    def key(self, bit):
        source = self.source(bit)
        return source if source[0] != "cell" else source[:4]

    def node_hash(self, key):
        if key[0] in ("const", "port") or self.kind(key[1]) == "boundary":
            named = key if key[0] != "cell" else ("cell", self.alias.get(key[1], key[1]), *key[2:])
            return hashlib.sha1(repr(named).encode()).hexdigest()
        cell = self.cells[key[1]]
        parts = [function_type(cell["type"]), key[2]]
        for pin in self.inputs(key[1]):
            for input_bit in cell["connections"][pin]:
                parts.append(f"{pin}={self.hashes[self.key(input_bit)]}")
        return hashlib.sha1("|".join(parts).encode()).hexdigest()

    def inputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")

    def bit_hash(self, bit):
        # a name-free digest of the logic cone of a bit, down to registers, macros, ports and constants
        root = self.key(bit)
        if root in self.hashes:
            return self.hashes[root]
        open_keys = set()
        stack = [(root, False)]
        while stack:
            key, expanded = stack.pop()
            if key in self.hashes:
                continue
            leaf = key[0] in ("const", "port") or self.kind(key[1]) == "boundary"
            if expanded or leaf:
                self.hashes[key] = self.node_hash(key)
                open_keys.discard(key)
                continue
            if key in open_keys:
                fail(f"combinational loop through {key[1]}")
            open_keys.add(key)
            stack.append((key, True))
            for pin in self.inputs(key[1]):
                for input_bit in self.cells[key[1]]["connections"][pin]:
                    input_key = self.key(input_bit)
                    if input_key not in self.hashes:
                        stack.append((input_key, False))
        return self.hashes[root]

    def simulate(self, bit, functions, width):
        # the bit's value on `width` random patterns, one pattern a bit of an integer, drawn by boundary name
        mask = (1 << width) - 1
        root = self.key(bit)
        if root in self.values:
            return self.values[root]
        stack = [(root, False)]
        while stack:
            key, expanded = stack.pop()
            if key in self.values:
                continue
            if key[0] == "const":
                self.values[key] = mask if key[1] == "1" else 0
                continue
            if key[0] == "port" or self.kind(key[1]) == "boundary":
                named = key if key[0] != "cell" else ("cell", self.alias.get(key[1], key[1]), *key[2:])
                self.values[key] = random.Random(repr(named)).getrandbits(width)
                continue
            cell = self.cells[key[1]]
            inputs = [(pin, cell["connections"][pin][0]) for pin in self.inputs(key[1])]
            if not expanded:
                stack.append((key, True))
                stack.extend((self.key(input_bit), False) for _, input_bit in inputs if self.key(input_bit) not in self.values)
                continue
            function = functions.get(cell["type"], {}).get(key[2])
            if function is None:
                fail(f"no Liberty function for pin {key[2]} of {cell['type']}")
            names = {pin: self.values[self.key(input_bit)] for pin, input_bit in inputs}
            self.values[key] = eval(function, {}, names) & mask
        return self.values[root]

    def endpoints(self):
        # inputs of registers, clock gates and macros, and the output ports
        found = {}
        for name, cell in self.cells.items():
            if self.kind(name) != "boundary":
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[("cell", name, pin, index, len(bits))] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index, len(port["bits"]))] = bit
        return found


def pin_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


def check_same(args, old, new, new_endpoints, changed):
    # A register that the patch leaves alone must have the same next state in both synthesized netlists, and
    # the ECO's final netlist must keep its cone gate for gate from the release's final netlist.
    progress(f"reading {args.final_old} and {args.final_new}")
    macros = set(args.macro)
    final_old = Netlist(netlist_json(args.final_old, args.lib, args.work, "final_old"), macros)
    final_new = Netlist(netlist_json(args.final_new, args.lib, args.work, "final_new"), macros)
    changed_names = {key[1] for key in changed}
    synthesized = {key[1] for key in new_endpoints}
    failures = 0
    for given in args.same:
        # a register is named as synthesis names its cell, or as the RTL names it
        matches = sorted(name for name in synthesized if name == given or name.startswith(given + "$"))
        if len(matches) != 1:
            progress(f"  {given}: FAIL, {len(matches)} registers of the synthesized netlists have this name")
            failures += 1
            continue
        register = matches[0]
        if register not in synthesized:
            progress(f"  {register}: FAIL, not a register of the synthesized netlists")
            failures += 1
            continue
        if register in changed_names:
            progress(f"  {register}: FAIL, the patch changes its next state")
            failures += 1
            continue
        if register not in final_old.cells or register not in final_new.cells:
            progress(f"  {register}: FAIL, not in both final netlists")
            failures += 1
            continue
        old_cone = final_old.bit_hash(final_old.cells[register]["connections"]["D"][0])
        new_cone = final_new.bit_hash(final_new.cells[register]["connections"]["D"][0])
        if old_cone != new_cone:
            progress(f"  {register}: FAIL, its cone in the ECO's final netlist is not the release's")
            failures += 1
            continue
        progress(f"  {register}: same next state on {args.patterns} random patterns of the two synthesized netlists, "
                 "and the same cone, gate for gate, in both final netlists")
    if failures:
        fail(f"{failures} of {len(args.same)} registers")
    progress(f"PASS, {len(args.same)} registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--macro", action="append", default=[], help="macro cell names")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for the functional compare")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="Tcl edit list for flow/eco_function.tcl")
    parser.add_argument("--same", nargs="+", default=[], metavar="REGISTER",
                        help="registers whose cones the ECO must leave as they are: checked, and no edits written")
    parser.add_argument("--final-old", help="the release's final netlist, for --same")
    parser.add_argument("--final-new", help="the ECO's final netlist, for --same")
    args = parser.parse_args()
    if not args.same and not args.edits:
        fail("give --edits, or --same with --final-old and --final-new")
    if args.same and not (args.final_old and args.final_new):
        fail("--same needs --final-old and --final-new")
    os.makedirs(args.work, exist_ok=True)

    progress(f"reading {args.old} and {args.new}")
    old = Netlist(netlist_json(args.old, args.lib, args.work, "old"), set(args.macro))
    new = Netlist(netlist_json(args.new, args.lib, args.work, "new"), set(args.macro))

    # Pair the registers that synthesis named differently, such as one of two merged registers. A register
    # of the patched netlist takes the name of the release's register whose inputs it matches.
    functions = liberty_functions(args.lib)
    old_registers = {name for name in old.cells if old.kind(name) == "boundary"}
    new_registers = {name for name in new.cells if new.kind(name) == "boundary"}
    only_new = sorted(new_registers - old_registers)
    only_old = sorted(old_registers - new_registers)
    if len(only_new) != len(only_old):
        fail(f"{len(only_new)} registers only in the patched netlist against {len(only_old)} only in the release's")
    if len(only_new) > 7:
        fail(f"{len(only_new)} registers named differently, too many to pair")

    # Try each pairing of like cells at once, since the renamed registers can lie in each other's cones.
    def pairing_holds(pairing):
        new.alias = dict(pairing)
        new.values = {}
        for name, candidate in pairing.items():
            for pin, direction in new.cells[name]["port_directions"].items():
                if direction == "input" and new.simulate(new.cells[name]["connections"][pin][0], functions, args.patterns) \
                        != old.simulate(old.cells[candidate]["connections"][pin][0], functions, args.patterns):
                    return False
        return True

    found = None
    for order in itertools.permutations(only_old):
        pairing = dict(zip(only_new, order))
        if any(function_type(new.cells[name]["type"]) != function_type(old.cells[candidate]["type"])
               for name, candidate in pairing.items()):
            continue
        if pairing_holds(pairing):
            found = pairing
            break
    if found is None:
        fail(f"the registers {', '.join(only_new)} of the patched netlist match none of {', '.join(only_old)}")
    new.alias = found
    for name, candidate in found.items():
        progress(f"register {name} of the patched netlist is {candidate} of the release")
    new.hashes = {}
    new.values = {}

    # endpoints whose cone changed
    old_endpoints = old.endpoints()
    new_endpoints = {}
    for key, bit in new.endpoints().items():
        new_endpoints[(key[0], new.alias.get(key[1], key[1]), *key[2:])] = bit
    # An endpoint whose cone synthesis built differently is changed if its value differs on random patterns.
    # The sign-off's equivalence of the final netlist with the patched netlist proves the result.
    restructured = 0
    changed = []
    for key, bit in sorted(new_endpoints.items(), key=lambda item: repr(item[0])):
        if key not in old_endpoints:
            fail(f"endpoint {key} is new: the ECO adds no register, macro or port")
        if new.bit_hash(bit) == old.bit_hash(old_endpoints[key]):
            continue
        restructured += 1
        if new.simulate(bit, functions, args.patterns) != old.simulate(old_endpoints[key], functions, args.patterns):
            changed.append(key)
    progress(f"{restructured} endpoints with a cone that synthesis built differently")
    for key in old_endpoints:
        if key not in new_endpoints:
            fail(f"endpoint {key} is gone: the ECO removes no register, macro or port")
    progress(f"{len(new_endpoints)} endpoints, {len(changed)} with a changed cone")
    for key in changed:
        progress(f"  changed {key[1]}/{pin_name(key[2], key[3], key[4])}" if key[0] == "cell" else f"  changed port {key}")
    if args.same:
        check_same(args, old, new, new_endpoints, changed)
        return

    # every gate of the release's netlist by the digest of its output
    old_by_hash = {}
    old_by_value = {}
    for name, cell in old.cells.items():
        if old.kind(name) != "gate":
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for index, bit in enumerate(bits):
                    old_by_hash.setdefault(old.bit_hash(bit), (name, pin_name(pin, index, len(bits))))
                    old_by_value.setdefault(old.simulate(bit, functions, args.patterns), (name, pin_name(pin, index, len(bits))))

    # A net whose values on the random patterns equal a release gate's is taken from that gate too, where
    # both values come up often enough to tell functions apart: a wide OR is 1 on nearly every pattern.
    def distinct(value):
        ones = bin(value).count("1")
        return args.patterns // 64 <= ones <= args.patterns - args.patterns // 64

    # resolve the new cones: a net that the release has is taken from it, any other gate is added
    lines = []
    added = {}
    reused = set()
    matched_by_value = set()
    counter = [0]

    def reference(bit):
        source = new.source(bit)
        if source[0] == "const":
            if source[1] not in ("0", "1"):
                fail(f"undefined constant {source[1]} in a changed cone")
            return f"const {source[1]}"
        if source[0] == "port":
            return f"port {{{pin_name(source[1], source[2], len(new.ports[source[1]]['bits']))}}}"
        name, pin, index = source[1], source[2], source[3]
        width = len(new.cells[name]["connections"][pin])
        if new.kind(name) == "boundary":
            return f"inst {{{new.alias.get(name, name)}}} {pin_name(pin, index, width)}"
        digest = new.bit_hash(bit)
        if digest in old_by_hash:
            old_name, old_pin = old_by_hash[digest]
            reused.add(old_name)
            return f"inst {{{old_name}}} {old_pin}"
        value = new.simulate(bit, functions, args.patterns)
        if distinct(value) and value in old_by_value:
            old_name, old_pin = old_by_value[value]
            reused.add(old_name)
            matched_by_value.add(old_name)
            return f"inst {{{old_name}}} {old_pin}"
        if name not in added:
            counter[0] += 1
            instance = f"eco_s7_{counter[0]}"
            added[name] = instance
            cell = new.cells[name]
            connections = []
            for cell_pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][cell_pin] == "input":
                    for input_index, input_bit in enumerate(bits):
                        connections.append((pin_name(cell_pin, input_index, len(bits)), reference(input_bit)))
            lines.append(f"eco_add_inst {instance} {cell['type']}")
            for cell_pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][cell_pin] == "output":
                    for output_index, _ in enumerate(bits):
                        lines.append(f"eco_add_output {instance} {pin_name(cell_pin, output_index, len(bits))}")
            for cell_pin, ref in connections:
                lines.append(f"eco_connect {instance} {cell_pin} {ref}")
        return f"inst {added[name]} {pin_name(pin, index, width)}"

    sys.setrecursionlimit(100000)
    for key in changed:
        if key[0] != "cell":
            fail(f"output port {key[1]} changed: the edit list drives no port")
        lines.append(f"eco_reconnect {{{key[1]}}} {pin_name(key[2], key[3], key[4])} {reference(new_endpoints[key])}")

    with open(args.edits, "w") as handle:
        handle.write("# generated by flow/eco_cones.py from the release's and the patched RTL's synthesized netlists\n")
        handle.write(f"# {len(changed)} endpoints changed, {len(added)} gates added, {len(reused)} release gates drive the new cones "
                     f"({len(matched_by_value)} matched by their values on {args.patterns} random patterns)\n")
        handle.write("\n".join(lines) + "\n")
    progress(f"{len(added)} gates to add, {len(reused)} nets of release gates taken ({len(matched_by_value)} by their values), "
             f"edits in {args.edits}")
    for name, instance in sorted(added.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        progress(f"  {instance} = {new.cells[name]['type']} ({name} of the patched netlist)")


if __name__ == "__main__":
    main()
