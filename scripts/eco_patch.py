#!/usr/bin/env python3
"""Find the metal-only patch that turns release 1.1's routed netlist into the new RTL's.

Both netlists are simulated with the same random values on every register output, macro
output and input port, with scan_en at 0. Registers whose next state differs are the
change. For each context bank the patch rewires one net of the event push and one net of
the dropped condition through spare cells: the push gains the bank's error completions
(an AO22 spare, (completion & error) | push), and the dropped condition loses them (an
AND2 spare with the error register's inverted output, or an OR2 spare with its true
value, whichever polarity the net has). The net to rewire is searched in the fan-in of
the changed registers, and a net counts only if rewiring it alone makes every register
of that bank's change equal to the new netlist and leaves every other register, macro
input and output port as it was. The whole patch is then simulated again with fresh
values and must match the new netlist everywhere.

Each patch gate takes the nearest unused spare of its kind (Manhattan distance from the
spare's centre to the mean of the pins it connects). Writes the router's patch script,
the list of spares used and a report.
"""
import argparse
import collections
import csv
import glob
import gzip
import hashlib
import os
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
KIND_MASTER = {"ao22": "AO22x1_ASAP7_75t_L", "and2": "AND2x2_ASAP7_75t_L", "or2": "OR2x2_ASAP7_75t_L"}
BANKS = 4


def fail(message):
    print(f"eco_patch: FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    pins, sizes = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                    pins[macro] = {}
                elif fields[0] == "SIZE" and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = fields[1]
    return pins, sizes


def read_functions(paths):
    functions = {}
    cell_start = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = list(cell_start.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    outputs[pin.group(1)] = function.group(1)
            functions[match.group(1)] = outputs
    if not functions:
        fail("no cell functions read from the Liberty files")
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression).strip()
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, pins):
        with open(path) as source:
            text = source.read()
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            fail(f"{path}: no module")
        body = text[header.end():]
        self.outputs = []
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                self.outputs += [f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                self.outputs.append(match.group(4))
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[left.lstrip("\\")] = right.lstrip("\\")
        self.insts = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in statement.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
                continue
            if cell not in pins:
                fail(f"{path}: no LEF for cell {cell} of {name}")
            connected = {}
            for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections.strip() + ",", re.S):
                net = net.strip()
                if net.startswith("{"):
                    parts = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                    for bit, part in enumerate(parts):
                        connected[f"{pin}[{len(parts) - 1 - bit}]"] = part
                elif net:
                    connected[pin] = net.lstrip("\\")
            self.insts[name.lstrip("\\")] = (cell, connected)
        if not self.insts:
            fail(f"{path}: no instances")
        self.pins = pins
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connected) in self.insts.items():
            for pin, net in connected.items():
                if self.direction(cell, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, cell, pin):
        direction = self.pins[cell].get(pin)
        if direction is None:
            fail(f"cell {cell} has no pin {pin} in its LEF")
        return direction

    def sequential(self, name):
        return self.insts[name][0].startswith(SEQUENTIAL)

    def gates(self):
        return [name for name in self.insts if not self.sequential(name)]


def source_value(key, salt):
    seed = hashlib.sha256(f"{salt}/{key}".encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Bit-parallel values of every net for one set of source values."""

    def __init__(self, netlist, functions, salt, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.code = {}
        self.salt = salt
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.overrides = overrides or {}
        for name, (cell, connected) in netlist.insts.items():
            if not netlist.sequential(name):
                continue
            for pin, net in connected.items():
                if netlist.direction(cell, pin) == "OUTPUT":
                    self.value[net] = 0 if cell.startswith("ICG") else source_value(f"{name}/{pin}", salt)
        self.order = self.topological(netlist.gates())
        for gate in self.order:
            self.evaluate(gate)

    def net(self, net):
        if net not in self.value:
            if net in self.netlist.assigns:
                self.value[net] = self.net(self.netlist.assigns[net])
            elif net in self.netlist.driver:
                fail(f"net {net} read before its driver was evaluated")
            else:
                self.value[net] = 0 if net == "scan_en" else source_value(f"port/{net}", self.salt)
        return self.value[net]

    def topological(self, gates):
        netlist = self.netlist
        waiting = {}
        users = collections.defaultdict(list)
        for gate in gates:
            cell, connected = netlist.insts[gate]
            inputs = {net for pin, net in connected.items() if netlist.direction(cell, pin) != "OUTPUT"}
            driven = [net for net in inputs if net in netlist.driver and not netlist.sequential(netlist.driver[net][0])]
            waiting[gate] = len(driven)
            for net in driven:
                users[net].append(gate)
        ready = sorted(gate for gate, count in waiting.items() if count == 0)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            cell, connected = netlist.insts[gate]
            for pin, net in connected.items():
                if netlist.direction(cell, pin) == "OUTPUT":
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(order) != len(gates):
            fail(f"{len(gates) - len(order)} gates lie on a combinational loop")
        return order

    def evaluate(self, gate):
        cell, connected = self.netlist.insts[gate]
        if cell not in self.functions:
            fail(f"no Liberty function for {cell}")
        inputs = {pin: self.net(net) for pin, net in connected.items()
                  if self.netlist.direction(cell, pin) != "OUTPUT"}
        for pin, text in self.functions[cell].items():
            if pin not in connected:
                continue
            key = (cell, pin)
            if key not in self.code:
                self.code[key] = compile_function(text)
            net = connected[pin]
            if net in self.overrides:
                self.value[net] = self.overrides[net](self, eval(self.code[key], {}, {"v": inputs}) & MASK)
            else:
                self.value[net] = eval(self.code[key], {}, {"v": inputs}) & MASK

    def observed(self):
        """Next state of each register, each macro input and each output port but the scan outputs, which
        the RTL ties low and the chains drive."""
        netlist = self.netlist
        points = {}
        for name, (cell, connected) in netlist.insts.items():
            if cell.startswith(("DFF", "SDF")):
                if cell.startswith("SDF") and self.net(connected["SE"]) != 0:
                    fail(f"{name}: scan enable not held at 0")
                points[name] = self.net(connected["D"])
            elif cell.startswith("fakeram"):
                for pin, net in connected.items():
                    if netlist.direction(cell, pin) != "OUTPUT" and pin != "clk":
                        points[f"{name}/{pin}"] = self.net(net)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                points[f"port/{port}"] = self.net(port)
        return points


def read_components(path):
    components = {}
    dbu = None
    in_components = False
    statement = ""
    with open(path) as source:
        for line in source:
            if dbu is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    dbu = float(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 statement, re.S)
                if match:
                    components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / dbu,
                                                                    int(match.group(4)) / dbu)
                statement = ""
    if not components:
        fail(f"{path}: no placed components")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch script for the router")
    parser.add_argument("--use", required=True, help="list of the spares used")
    parser.add_argument("--run", default="", help="the run named in the list")
    args = parser.parse_args()

    pins, sizes = read_lef(args.lef)
    functions = read_functions(args.lib)
    start = Netlist(args.start, pins)
    new = Netlist(args.new, pins)
    components = read_components(args.def_path)

    # the change
    start_sim = Simulation(start, functions, "first")
    new_sim = Simulation(new, functions, "first")
    start_points, new_points = start_sim.observed(), new_sim.observed()
    missing = sorted(point for point in new_points if point not in start_points)
    if missing:
        fail(f"{len(missing)} registers or pins of the new netlist are not in the start, such as {missing[0]}")
    changed = sorted(point for point in new_points if start_points[point] != new_points[point])
    print(f"eco_patch: {len(new_points)} registers, macro inputs and output ports compared, {len(changed)} differ")

    push_targets = {bank: [p for p in changed if p.startswith(f"u_qctx.g_bank[{bank}].u_bank.u_events.")]
                    for bank in range(BANKS)}
    drop_targets = {bank: [p for p in changed if re.match(rf"u_qctx\.dropped_held\[(\d+)\]", p)
                           and int(re.match(r"u_qctx\.dropped_held\[(\d+)\]", p).group(1)) // 8 == bank]
                    for bank in range(BANKS)}
    handled = {p for bank in range(BANKS) for p in push_targets[bank] + drop_targets[bank]}
    others = [p for p in changed if p not in handled]
    if others:
        fail(f"{len(others)} changed points lie outside the banks' event buffers and dropped counts, "
             f"such as {others[0]}")
    for bank in range(BANKS):
        if not push_targets[bank] or not drop_targets[bank]:
            fail(f"bank {bank}: no change found in its event buffer or its dropped count")

    def register_value(name):
        for instance, (cell, connected) in start.insts.items():
            if instance.startswith(name + "$"):
                return (~start_sim.net(connected["QN"])) & MASK
        fail(f"no register {name} in the start")

    index = collections.defaultdict(list)
    for net, value in start_sim.value.items():
        if net in start.driver:
            index[value].append(net)

    def location(instance):
        if instance not in components:
            fail(f"{instance} is not placed in the start's DEF")
        master, x, y = components[instance]
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    def net_pins(net):
        pins_of_net = list(start.loads.get(net, []))
        if net in start.driver:
            pins_of_net.append(start.driver[net])
        return pins_of_net

    # spares by kind
    spares = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r"(spare_(?:x\d+|\d+_\d+))_(\w+?)_(\d+)$", name)
        if match:
            spares[match.group(2)].append((name, match.group(1), master))
    used = set()

    def nearest_spare(kind, points):
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        best = None
        for name, group, master in sorted(spares[kind]):
            if name in used:
                continue
            if master != KIND_MASTER[kind]:
                fail(f"{name} is a {master}, not a {KIND_MASTER[kind]}")
            x, y = location(name)
            distance = abs(x - centre_x) + abs(y - centre_y)
            if best is None or distance < best[0]:
                best = (distance, name, group)
        if best is None:
            fail(f"no unused {kind} spare is left")
        used.add(best[1])
        return best

    def fanin_cone(points, depth):
        nets = []
        seen = set()
        frontier = []
        for point in points:
            cell, connected = start.insts[point]
            frontier.append(connected["D"])
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen or net not in start.driver:
                    continue
                seen.add(net)
                instance, _ = start.driver[net]
                if start.sequential(instance):
                    continue
                nets.append(net)
                cell, connected = start.insts[instance]
                following += [n for p, n in connected.items() if start.direction(cell, p) != "OUTPUT"]
            frontier = following
        return nets

    def fanout_gates(net):
        cone = set()
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                for instance, _ in start.loads.get(current, []):
                    if start.sequential(instance) or instance in cone:
                        continue
                    cone.add(instance)
                    cell, connected = start.insts[instance]
                    following += [n for p, n in connected.items() if start.direction(cell, p) == "OUTPUT"]
            frontier = following
        return cone

    position = {gate: number for number, gate in enumerate(start_sim.order)}

    def fixes(net, change, targets):
        """Whether the changed net makes the targets new and leaves all else in its fan-out as it was."""
        saved = dict(start_sim.value)
        try:
            start_sim.value[net] = change(start_sim.value[net])
            for gate in sorted(fanout_gates(net), key=position.get):
                start_sim.evaluate(gate)
            observed = start_sim.observed()
            return all(observed[point] == (new_points[point] if point in targets else start_points[point])
                       for point in new_points)
        finally:
            start_sim.value = saved

    patches = []
    for bank in range(BANKS):
        prefix = f"u_qctx.g_bank[{bank}].u_bank."
        valid = register_value(prefix + "s1_valid")
        kind0 = register_value(prefix + "s1_kind[0]")
        kind1 = register_value(prefix + "s1_kind[1]")
        error = register_value(prefix + "s1_error")
        completion = valid & ~kind0 & ~kind1 & MASK
        completion_nets = sorted(index.get(completion, []))
        error_nets = sorted(index.get(error, []))
        inverted_error_nets = sorted(index.get(~error & MASK, []))
        if not completion_nets or not error_nets or not inverted_error_nets:
            fail(f"bank {bank}: no net carries the completion, the error or its inverse")

        # push
        found = None
        for net in sorted(fanin_cone(push_targets[bank], 8), key=lambda n: (len(start.loads[n]), n)):
            if fixes(net, lambda value: value | (completion & error), push_targets[bank]):
                found = net
                break
        if found is None:
            fail(f"bank {bank}: no single net of the push fixes the event buffer")
        patches.append({"bank": bank, "use": f"bank {bank} event push", "kind": "ao22", "net": found,
                        "new_net": f"eco_bank{bank}_push", "aux": {"A1": completion_nets, "A2": error_nets},
                        "tie": ["B1", "B2"], "output": "Y"})

        # dropped condition
        found = None
        for net in sorted(fanin_cone(drop_targets[bank], 8), key=lambda n: (len(start.loads[n]), n)):
            if fixes(net, lambda value: value & ~error & MASK, drop_targets[bank]):
                found = (net, "and2", inverted_error_nets)
                break
            if fixes(net, lambda value: value | error, drop_targets[bank]):
                found = (net, "or2", error_nets)
                break
        if found is None:
            fail(f"bank {bank}: no single net of the dropped condition fixes the dropped count")
        net, kind, aux = found
        patches.append({"bank": bank, "use": f"bank {bank} dropped condition", "kind": kind, "net": net,
                        "new_net": f"eco_bank{bank}_dropped", "aux": {"B": aux}, "tie": ["A"], "output": "Y"})

    # spares and the auxiliary nets nearest to them
    for patch in patches:
        net = patch["net"]
        points = [location(instance) for instance, _ in net_pins(net)]
        distance, spare, group = nearest_spare(patch["kind"], points)
        spare_x, spare_y = location(spare)
        patch["spare"], patch["group"], patch["distance"] = spare, group, distance
        connections = {pin: net for pin in patch["tie"]}
        for pin, candidates in patch["aux"].items():
            def reach(candidate):
                x, y = location(start.driver[candidate][0])
                return (abs(x - spare_x) + abs(y - spare_y), candidate)
            connections[pin] = min(candidates, key=reach)
        connections[patch["output"]] = patch["new_net"]
        patch["connections"] = connections
        patch["moved"] = sorted(start.loads[net])

    # the whole patch against the new netlist, with fresh values
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(start.__dict__)
    patched.insts = dict(start.insts)
    for patch in patches:
        for instance, pin in patch["moved"]:
            cell, connected = patched.insts[instance]
            connected = dict(connected)
            connected[pin] = patch["new_net"]
            patched.insts[instance] = (cell, connected)
        patched.insts[patch["spare"]] = (KIND_MASTER[patch["kind"]], dict(patch["connections"]))
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for name, (cell, connected) in patched.insts.items():
        for pin, net in connected.items():
            if patched.direction(cell, pin) == "OUTPUT":
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    for salt in ("second", "third"):
        patched_points = Simulation(patched, functions, salt).observed()
        fresh_points = Simulation(new, functions, salt).observed()
        wrong = sorted(point for point in fresh_points if patched_points.get(point) != fresh_points[point])
        if wrong:
            fail(f"the patched netlist differs from the new one at {len(wrong)} points, such as {wrong[0]}")
    print(f"eco_patch: the patched netlist equals the new one at all {len(new_points)} points "
          f"over two more sets of {PATTERNS} random values")

    # router's patch script
    with open(args.tcl, "w") as script:
        script.write("# generated by scripts/eco_patch.py\n")
        for patch in patches:
            script.write(f"eco_connect {{{patch['spare']}}} {{{patch['group']}_lo}} {{{patch['new_net']}}} "
                         f"{{{patch['net']}}} {{")
            script.write(" ".join(f"{{{pin} {net}}}" for pin, net in sorted(patch["connections"].items())))
            script.write("} {")
            script.write(" ".join(f"{{{instance} {pin}}}" for instance, pin in patch["moved"]))
            script.write("}\n")

    with open(args.use, "w", newline="") as listing:
        listing.write("# Spares used by the metal-only ECO of release 1.2: generated by scripts/eco_patch.py "
                      f"(make spare-use-list){' from ' + args.run if args.run else ''}\n")
        writer = csv.writer(listing, lineterminator="\n")
        writer.writerow(["instance", "cell", "group", "x_um", "y_um", "use", "pins"])
        for patch in patches:
            master, x, y = components[patch["spare"]]
            writer.writerow([patch["spare"], master, patch["group"], f"{x:.3f}", f"{y:.3f}", patch["use"],
                             " ".join(f"{pin}={net}" for pin, net in sorted(patch["connections"].items()))])

    for patch in patches:
        print(f"eco_patch: {patch['use']}: net {patch['net']} ({len(patch['moved'])} loads) through "
              f"{patch['spare']} ({patch['kind']}, {patch['distance']:.1f} um from its pins) to {patch['new_net']}, "
              + ", ".join(f"{pin}={net}" for pin, net in sorted(patch["connections"].items())))


if __name__ == "__main__":
    main()
