#!/usr/bin/env python3
"""Edits for the late change, from the frozen and the patched synthesis netlists."""

import argparse
import glob
import os
import random
import re
import sys
from collections import defaultdict

# Patterns per net: half unbiased, a quarter sparse and a quarter dense
WIDTH = 2048


# Liberty: directions and functions of the cells in use

def read_liberty(folder):
    cells = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lib"))):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        if match.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                        elif match.group(1) == "input" and pin not in cell["inputs"]:
                            cell["inputs"].append(pin)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        for function in cell["outputs"].values():
            if function is None or re.search(r"\bIQN?\b", function):
                cell["sequential"] = True
    return cells


def compile_function(function, inputs):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    return eval("lambda MASK, ZERO, %s: %s" % (", ".join(inputs) or "_unused=0", text))


# Flat netlist as written by Yosys (write_verilog -noattr, split nets)

class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
            if match:
                name = match.group(5).lstrip("\\")
                msb = int(match.group(3)) if match.group(2) else None
                lsb = int(match.group(4)) if match.group(2) else None
                self.widths[name] = (msb, lsb)
                if match.group(1) != "wire":
                    bits = [name] if msb is None else ["%s[%d]" % (name, i) for i in self.range(msb, lsb)]
                    (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("module", "endmodule"):
                continue
            if statement.startswith("assign"):
                raise SystemExit("eco_cones: assign statements are not expected: " + statement[:80])
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S):
                pins[pin] = self.bits(value.strip())
            self.cells[match.group(2).lstrip("\\")] = (match.group(1), pins)

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def bits(self, value):
        if not value:
            return []
        if value.startswith("{"):
            out = []
            for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[^\s,{}]+(?:\s*\[\d+\])?", value[1:-1]):
                out.extend(self.bits(part.strip()))
            return out
        match = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ]+)$", value)
        if match:
            width = int(match.group(1))
            number = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(width))]
        match = re.match(r"(\\\S+|[^\s\[]+)\s*(\[(\d+)\])?$", value)
        name = match.group(1).lstrip("\\")
        if match.group(2):
            return ["%s[%s]" % (name, match.group(3))]
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        return ["%s[%d]" % (name, i) for i in self.range(msb, lsb)]


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [("%s[%d]" % (pin, len(nets) - 1 - i), net) for i, net in enumerate(nets)]


class Design:
    """Drivers, loads, values and structure of one netlist."""

    def __init__(self, netlist, library, leaf_values, tag, seed=""):
        self.netlist = netlist
        self.library = library
        self.tag = tag
        self.driver = {}
        self.sinks = []
        self.leaf_of = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in library:
                raise SystemExit("eco_cones: no Liberty for %s (%s)" % (master, name))
            cell = library[master]
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets):
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, bit)
                        if cell["sequential"]:
                            self.leaf_of[net] = "%s/%s" % (name, bit)
                    elif cell["sequential"]:
                        self.sinks.append((name, bit, net))
        for port in netlist.inputs:
            self.leaf_of[port] = "port:" + port
        for port in netlist.outputs:
            self.sinks.append(("port", port, port))
        self.leaf_values = leaf_values
        self.values = {"1'b0": 0, "1'b1": (1 << WIDTH) - 1}
        self.shapes = {"1'b0": ("const", 0), "1'b1": ("const", 1)}
        self.supports = {}
        self.functions = {}
        self.cut_source = None
        self.seed = seed

    def leaf_value(self, leaf):
        # A cut net carries its patched value on both sides, as it will once
        # the ECO is made, so that its cones see the values it really takes.
        if leaf.startswith("cut:") and self.cut_source is not None:
            if leaf not in self.leaf_values:
                self.leaf_values[leaf] = self.cut_source.driven(leaf[4:])
            return self.leaf_values[leaf]
        if leaf not in self.leaf_values:
            generator = random.Random(self.seed + leaf)
            plain = generator.getrandbits(WIDTH // 2)
            sparse = generator.getrandbits(WIDTH // 4) & generator.getrandbits(WIDTH // 4) & generator.getrandbits(WIDTH // 4)
            dense = generator.getrandbits(WIDTH // 4) | generator.getrandbits(WIDTH // 4) | generator.getrandbits(WIDTH // 4)
            self.leaf_values[leaf] = plain | sparse << (WIDTH // 2) | dense << (3 * WIDTH // 4)
        return self.leaf_values[leaf]

    def inputs_of(self, net):
        name, _ = self.driver[net]
        master, pins = self.netlist.cells[name]
        return [(pin, pins[pin][0]) for pin in self.library[master]["inputs"] if pin in pins]

    def evaluate(self, target):
        """Value and structure of a net, iteratively over its cone."""
        stack = [target]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in self.leaf_of or net not in self.driver:
                leaf = self.leaf_of.get(net, "undriven:%s:%s" % (self.tag, net))
                self.values[net] = self.leaf_value(leaf) if net in self.leaf_of else 0
                self.shapes[net] = ("leaf", leaf)
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            waiting = [source for _, source in inputs if source not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            name, pin = self.driver[net]
            master = self.netlist.cells[name][0]
            key = (master, pin)
            if key not in self.functions:
                cell = self.library[master]
                self.functions[key] = compile_function(cell["outputs"][pin], [p for p, _ in inputs])
            mask = (1 << WIDTH) - 1
            self.values[net] = self.functions[key](mask, 0, *[self.values[s] for _, s in inputs]) & mask
            self.shapes[net] = hash((master, pin) + tuple((p, self.shapes[s]) for p, s in inputs))
            stack.pop()
        return self.values[target]

    def evaluate_with(self, target, overrides, cache=None):
        """Value of a net with some leaves given other values. Cut nets
        follow the leaves they read, through their patched cones."""
        if cache is None:
            cache = {}
        values = cache.setdefault(self.tag, {"1'b0": 0, "1'b1": (1 << WIDTH) - 1})
        stack = [target]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in self.leaf_of or net not in self.driver:
                leaf = self.leaf_of.get(net)
                if leaf in overrides:
                    values[net] = overrides[leaf]
                elif leaf is not None and leaf.startswith("cut:") and self.cut_source is not None:
                    values[net] = self.cut_source.driven(leaf[4:], overrides, cache)
                else:
                    values[net] = self.evaluate(net)
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            waiting = [source for _, source in inputs if source not in values]
            if waiting:
                stack.extend(waiting)
                continue
            self.evaluate(net)
            name, pin = self.driver[net]
            function = self.functions[(self.netlist.cells[name][0], pin)]
            mask = (1 << WIDTH) - 1
            values[net] = function(mask, 0, *[values[s] for _, s in inputs]) & mask
            stack.pop()
        return values[target]

    def driven(self, net, overrides=None, cache=None):
        """Value of a cut net from its driver, past the leaf that stands for it."""
        name, pin = self.driver[net]
        inputs = self.inputs_of(net)
        if overrides is not None and cache is None:
            cache = {}
        values = [self.evaluate(source) if overrides is None else self.evaluate_with(source, overrides, cache)
                  for _, source in inputs]
        key = (self.netlist.cells[name][0], pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[key[0]]["outputs"][pin], [p for p, _ in inputs])
        return self.functions[key]((1 << WIDTH) - 1, 0, *values) & ((1 << WIDTH) - 1)

    def driven_support(self, net):
        support = frozenset()
        for _, source in self.inputs_of(net):
            support = support | self.support(source)
        return support

    def support(self, target):
        stack = [target]
        while stack:
            net = stack[-1]
            if net in self.supports:
                stack.pop()
                continue
            if net in self.leaf_of or net not in self.driver:
                self.supports[net] = frozenset([self.leaf_of[net]]) if net in self.leaf_of else frozenset()
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            waiting = [source for _, source in inputs if source not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            support = frozenset()
            for _, source in inputs:
                support = support | self.supports[source]
            self.supports[net] = support
            stack.pop()
        return self.supports[target]


class Layout:
    """Drivers and loads of the frozen final netlist, to follow nets through
    the buffers that the frozen flow added."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets):
                    self.pin_net[(name, bit)] = net
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    def is_buffer(self, name):
        cell = self.library.get(self.netlist.cells[name][0])
        return (cell is not None and not cell["sequential"] and len(cell["inputs"]) == 1
                and list(cell["outputs"].values()) == [cell["inputs"][0]])

    def source(self, net):
        """The gate or register output that drives a net through buffers."""
        seen = 0
        while net in self.driver:
            name, pin = self.driver[net]
            if not self.is_buffer(name) or seen > 64:
                return (name, pin), net
            net = self.netlist.cells[name][1][self.library[self.netlist.cells[name][0]]["inputs"][0]][0]
            seen += 1
        return None, net

    def terminals(self, net):
        """Loads of a net past any buffers; an output port counts as one."""
        out = []
        stack = [net]
        outputs = set(self.netlist.outputs)
        while stack:
            current = stack.pop()
            if current in outputs:
                out.append(("port", current))
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name):
                    master = self.netlist.cells[name][0]
                    output = next(iter(self.library[master]["outputs"]))
                    stack.append(self.netlist.cells[name][1][output][0])
                else:
                    out.append((name, pin))
        return out


def register_net(name):
    return "eco_net_" + re.sub(r"[\[\]]", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the frozen final database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-map", help="patched nets at module ports, each with the frozen compare point of the same function")
    parser.add_argument("--refuted", help="compare points that sign-off's equivalence check refuted in an earlier ECO")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    leaf_values = {}
    frozen = Design(Netlist(args.frozen), library, leaf_values, "frozen")
    patched = Design(Netlist(args.patched), library, leaf_values, "patched")
    print("eco_cones: %d cells frozen, %d cells patched" % (len(frozen.netlist.cells), len(patched.netlist.cells)))

    # Leaf instances that only one side has
    def leaf_cells(design):
        return {name for name, (master, _) in design.netlist.cells.items() if library[master]["sequential"]}
    new_leaves = sorted(leaf_cells(patched) - leaf_cells(frozen))
    gone_leaves = sorted(leaf_cells(frozen) - leaf_cells(patched))
    for name in new_leaves:
        master = patched.netlist.cells[name][0]
        if not master.startswith("DFF"):
            raise SystemExit("eco_cones: new %s %s is not a plain flop, which this ECO cannot place" % (master, name))

    # Cut nets
    # A net that keeps its name in both synthesis netlists, driven by a gate
    # in both, is most often a port between two modules, which ABC maps
    # apart. Such a net is a leaf of every cone behind it, on both sides
    # alike, and a compare point of its own. A change then stays in front of
    # the module port that it reaches, such as the command queue's input or
    # a memory's write data, instead of spreading to every register behind
    # it. A changed cut net gets its patched cone, and its frozen loads are
    # rewired to that. It is only taken where the layout has its frozen
    # driver and exactly its frozen loads past buffers, so that rewiring
    # those loads reaches every gate that reads it.
    layout = Layout(Netlist(args.layout), library)
    present = set(layout.netlist.cells)
    frozen_loads = defaultdict(list)
    for name, (master, pins) in frozen.netlist.cells.items():
        for pin, nets in pins.items():
            if pin not in library[master]["outputs"]:
                for bit, net in pin_bits(pin, nets):
                    frozen_loads[net].append((name, bit))
    ports = set(frozen.netlist.inputs) | set(frozen.netlist.outputs) | set(patched.netlist.inputs) | set(patched.netlist.outputs)
    cuts = []
    for net in sorted(frozen.driver):
        if (re.match(r"_\d+_$", net) or net in ports or net not in patched.driver
                or net in frozen.leaf_of or net in patched.leaf_of):
            continue
        gate, pin = frozen.driver[net]
        if (library[frozen.netlist.cells[gate][0]]["sequential"] or frozen.netlist.cells[gate][0].startswith("TIE")
                or patched.netlist.cells[patched.driver[net][0]][0].startswith("TIE")):
            continue
        if gate not in present or (gate, pin) not in layout.pin_net or not frozen_loads[net]:
            continue
        loads = set(frozen_loads[net])
        if set(layout.terminals(layout.pin_net[(gate, pin)])) != loads or any(load not in present for load, _ in loads):
            continue
        cuts.append(net)
    cut_frozen = {net: net for net in cuts}

    # Cut nets that the patched RTL names at a module port of its own, each
    # with the frozen compare point whose data net carries the same function
    # (eco/cut_map.txt). The check below still compares the two, and a pair
    # that differs is a changed cut net like any other.
    frozen_sink_nets = {(name, pin): net for name, pin, net in frozen.sinks}
    if args.cut_map:
        for line in open(args.cut_map):
            line = line.split("#")[0].strip()
            if not line:
                continue
            net, point = line.split()
            name, pin = point.rsplit("/", 1)
            old = frozen_sink_nets.get((name, pin))
            if net not in patched.driver or net in patched.leaf_of or old is None or old in frozen.leaf_of:
                raise SystemExit("eco_cones: cut map %s %s names no patched gate net or no frozen data net" % (net, point))
            gate, gate_pin = frozen.driver[old]
            if (gate not in present or (gate, gate_pin) not in layout.pin_net
                    or set(layout.terminals(layout.pin_net[(gate, gate_pin)])) != set(frozen_loads[old])):
                raise SystemExit("eco_cones: cut map %s: the layout does not keep the frozen net of %s" % (net, point))
            cut_frozen[net] = old
            if net not in cuts:
                cuts.append(net)
    # A cut net carries its patched value on both sides (Design.leaf_value),
    # so a cone that reads the net on one side and its logic on the other
    # still compares equal where nothing changed.
    for net in cuts:
        patched.leaf_of[net] = "cut:" + net
        frozen.leaf_of[cut_frozen[net]] = "cut:" + net
    for design in (frozen, patched):
        design.cut_source = patched
    cuts = sorted(cuts)
    print("eco_cones: %d cut nets" % len(cuts))

    # Compare points
    new_leaf_names = set()
    for name in new_leaves:
        for pin in library[patched.netlist.cells[name][0]]["outputs"]:
            new_leaf_names.add("%s/%s" % (name, pin))
    frozen_sinks = {(name, pin): net for name, pin, net in frozen.sinks}
    changed = []
    restructured = 0
    for name, pin, net in patched.sinks:
        if name in new_leaves:
            if pin != "CLK":
                changed.append((name, pin, net, "new register"))
            continue
        old = frozen_sinks.get((name, pin))
        if old is None:
            raise SystemExit("eco_cones: compare point %s/%s has no frozen counterpart" % (name, pin))
        if patched.evaluate(net) != frozen.evaluate(old):
            changed.append((name, pin, net, "value"))
        else:
            # A cone that reaches more leaves than before has changed if its
            # value follows them. Leaves that restructuring only left in a
            # cone have no effect, and such a point is unchanged.
            extra = patched.support(net) - frozen.support(old)
            if extra & new_leaf_names:
                changed.append((name, pin, net, "reads a new register"))
                continue
            overrides = {leaf: random.Random("flip " + leaf).getrandbits(WIDTH) for leaf in extra if not leaf.startswith("cut:")}
            if extra:
                cache = {}
                if patched.evaluate_with(net, overrides, cache) != frozen.evaluate_with(old, overrides, cache):
                    changed.append((name, pin, net, "new leaves"))
                    continue
            if patched.shapes[net] != frozen.shapes[old]:
                restructured += 1
            continue
    changed_cuts = []
    for net in cuts:
        old = frozen.driven(cut_frozen[net])
        if patched.driven(net) != old:
            changed_cuts.append((net, "value"))
            continue
        extra = patched.driven_support(net) - frozen.driven_support(cut_frozen[net])
        if extra & new_leaf_names:
            changed_cuts.append((net, "reads a new register"))
            continue
        overrides = {leaf: random.Random("flip " + leaf).getrandbits(WIDTH) for leaf in extra if not leaf.startswith("cut:")}
        if extra:
            cache = {}
            if patched.driven(net, overrides, cache) != frozen.driven(cut_frozen[net], overrides, cache):
                changed_cuts.append((net, "new leaves"))
    changed_cut_nets = {net for net, _ in changed_cuts}
    # Frozen nets that no copied cone may take: those behind a rewired
    # frozen gate, and those found on a loop (below). A cut net among them
    # is copied as if it had changed, and a structure match is refused.
    behind_changed = set()

    def mark_behind(nets):
        stack = list(nets)
        behind_changed.update(stack)
        while stack:
            net = stack.pop()
            for name, _ in frozen_loads[net]:
                master = frozen.netlist.cells[name][0]
                if library[master]["sequential"]:
                    continue
                for pin, nets in frozen.netlist.cells[name][1].items():
                    if pin in library[master]["outputs"]:
                        for _, out in pin_bits(pin, nets):
                            if out not in behind_changed:
                                behind_changed.add(out)
                                stack.append(out)
        return changed_cut_nets | {net for net in cuts if cut_frozen[net] in behind_changed}

    expanded_cut_nets = set(changed_cut_nets)
    cut_frozen_nets = set(cut_frozen.values())
    cut_load_pins = {load for net in changed_cut_nets for load in frozen_loads[cut_frozen[net]]}
    print("eco_cones: %d cut nets changed" % len(changed_cuts))

    # Refuted points
    # Random patterns decide which points changed and which frozen gate input
    # serves one, and a change that shows only on rare values escapes them.
    # Sign-off's equivalence check of the ECO's netlist names the compare
    # points where such a choice was wrong. A point in the list is taken as
    # changed and gets its patched cone copied, never a rewired frozen gate.
    # A register named without a pin stands for all its data pins.
    refuted = set()
    if args.refuted:
        for line in open(args.refuted):
            line = line.split("#")[0].strip()
            if line:
                refuted.add(line)
    changed_keys = {(name, pin) for name, pin, _, _ in changed}
    refuted_points = set()
    for name, pin, net in patched.sinks:
        if "%s/%s" % (name, pin) in refuted or (name in refuted and pin != "CLK"):
            refuted_points.add((name, pin))
            if (name, pin) not in changed_keys:
                changed.append((name, pin, net, "refuted"))
    print("eco_cones: %d refuted compare points, %d of them not found changed by the patterns"
          % (len(refuted_points), sum(1 for item in changed if item[3] == "refuted")))
    print("eco_cones: %d compare points, %d changed, %d equal in value but restructured"
          % (len(patched.sinks), len(changed), restructured))
    for name, pin, _, reason in changed:
        if pin == "CLK" and reason != "new register":
            raise SystemExit("eco_cones: clock of %s changed, which this ECO cannot rewire" % name)
        if name == "port":
            raise SystemExit("eco_cones: output port %s changed, which this ECO cannot rewire" % pin)
        if reason != "new register" and library[patched.netlist.cells[name][0]]["outputs"].keys() & {"GCLK"}:
            raise SystemExit("eco_cones: clock gate %s changed, which this ECO cannot rewire" % name)

    # Frozen nets by structure, on gates that the layout still has. A net
    # whose values only agree with a frozen net's on the patterns is not
    # taken: run record r24 found such choices wrong.
    by_shape = {}
    for net in frozen.driver:
        frozen.evaluate(net)
    for net, shape in frozen.shapes.items():
        if net in frozen.driver and net not in frozen.leaf_of and frozen.driver[net][0] in present:
            by_shape.setdefault(shape, net)

    edits = []
    references = {}
    copied = {}
    stats = defaultdict(int)

    def reference(kind, *where):
        key = (kind,) + where
        if key not in references:
            references[key] = "eco_ref_%d" % len(references)
            edits.append(" ".join(("ref", references[key], kind) + where))
        return references[key]

    def frozen_net(net):
        name, pin = frozen.driver[net]
        return reference("pin", name, pin)

    def frozen_match(net):
        """A frozen net of the layout with the same structure."""
        patched.evaluate(net)
        if patched.netlist.cells[patched.driver[net][0]][0].startswith("TIE"):
            return None, None
        match = by_shape.get(patched.shapes[net])
        if match in behind_changed:
            return None, None
        if match is not None:
            return "structure", match
        return None, None

    def copy_cost(target, limit):
        """Cells that provide() would copy for a net, counted up to a limit."""
        seen = set()
        stack = [target]
        while stack and len(seen) <= limit:
            net = stack.pop()
            if net in seen or net in copied or net in patched.leaf_of or net not in patched.driver:
                continue
            if frozen_match(net)[1] is not None:
                continue
            seen.add(net)
            stack.extend(source for _, source in patched.inputs_of(net))
        return len(seen)

    def provide(target):
        """Edits that give the patched net `target` in the database; returns its edit name."""
        stack = [target]
        while stack:
            net = stack[-1]
            if net in copied:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1") or (net not in patched.driver and net not in patched.leaf_of):
                raise SystemExit("eco_cones: cone reaches a constant or undriven net %s" % net)
            if net in patched.leaf_of and net not in expanded_cut_nets:
                leaf = patched.leaf_of[net]
                if leaf.startswith("cut:"):
                    copied[net] = frozen_net(cut_frozen[net])
                elif leaf.startswith("port:"):
                    copied[net] = reference("port", leaf[5:])
                else:
                    name, pin = leaf.split("/")
                    copied[net] = register_net(name) if name in new_leaves else reference("pin", name, pin)
                stack.pop()
                continue
            master = patched.netlist.cells[patched.driver[net][0]][0]
            how, match = frozen_match(net) if net not in expanded_cut_nets else (None, None)
            if match is not None:
                stats["taken by " + how] += 1
                copied[net] = frozen_net(match)
                stack.pop()
                continue
            inputs = patched.inputs_of(net)
            waiting = [source for _, source in inputs if source not in copied]
            if waiting:
                stack.extend(waiting)
                continue
            name, pin = patched.driver[net]
            cell_name = "eco_" + name.strip("_").replace("\\", "")
            edits.append("cell %s %s" % (cell_name, master))
            edits.append("net eco_net_%s" % cell_name[4:])
            edits.append("conn %s %s eco_net_%s" % (cell_name, pin, cell_name[4:]))
            for input_pin, source in inputs:
                edits.append("conn %s %s %s" % (cell_name, input_pin, copied[source]))
            copied[net] = "eco_net_" + cell_name[4:]
            stats["cells copied"] += 1
            stack.pop()
        return copied[target]

    # New registers first, since cones may read them
    for name in new_leaves:
        master, pins = patched.netlist.cells[name]
        edits.append("cell %s %s" % (name, master))
        edits.append("net " + register_net(name))
        for pin in library[master]["outputs"]:
            edits.append("conn %s %s %s" % (name, pin, register_net(name)))
        # The clock comes from a frozen register on the same clock source,
        # preferably one that the new register reads or feeds.
        clock = pins["CLK"][0]
        neighbours = sorted(patched.support(pins["D"][0]))
        candidates = [leaf.split("/")[0] for leaf in neighbours if "/" in leaf and leaf.split("/")[0] not in new_leaves]
        candidates += sorted(n for n, (m, p) in frozen.netlist.cells.items()
                             if m.startswith("DFF") and n.split(".")[0] == name.split(".")[0])
        source = None
        for candidate in candidates:
            cell = frozen.netlist.cells.get(candidate)
            if cell and cell[0].startswith("DFF") and cell[1]["CLK"][0] == clock:
                source = candidate
                break
        if source is None:
            raise SystemExit("eco_cones: no frozen register shares the clock %s of %s" % (clock, name))
        edits.append("conn %s CLK %s" % (name, reference("pin", source, "CLK")))
        stats["registers added"] += 1

    # One input of the frozen gate in front of a changed compare point
    # If the layout's gate that drives a changed point (through buffers only)
    # drives nothing else, and giving one of its inputs a patched net makes
    # the point's patched value, only that input is rewired. The gate keeps
    # its place and the other wires, and no cone is copied above the net.
    mask = (1 << WIDTH) - 1
    synth_output = {where: net for net, where in frozen.driver.items()}

    def layout_value(net):
        source, root = layout.source(net)
        if source is None:
            return frozen.evaluate(root) if root in frozen.leaf_of else None
        synth_net = synth_output.get(source)
        return None if synth_net is None else frozen.evaluate(synth_net)

    def cone_nets(net, limit=400):
        found = []
        seen = {net}
        queue = [net]
        while queue and len(found) < limit:
            current = queue.pop(0)
            found.append(current)
            if current in patched.driver and current not in patched.leaf_of:
                for _, source in patched.inputs_of(current):
                    if source not in seen and source not in ("1'b0", "1'b1"):
                        seen.add(source)
                        queue.append(source)
        return found[1:] + found[:1]

    def input_rewire(name, pin, net):
        point_net = layout.pin_net.get((name, pin))
        if point_net is None:
            return None
        source, _ = layout.source(point_net)
        if source is None:
            return None
        gate, gate_pin = source
        cell = library[layout.netlist.cells[gate][0]]
        if cell["sequential"] or gate in rewired_gates:
            return None
        # A gate that drives a cut net keeps its function: other cones take
        # that net as it is.
        if synth_output.get(source) in cut_frozen_nets:
            return None
        # The gate may feed several points, such as the same write data bit
        # of the four macros of a bank, if each of them changes alike.
        target = patched.evaluate(net)
        points = layout.terminals(layout.pin_net[(gate, gate_pin)])
        for point in points:
            if point not in changed_nets or patched.evaluate(changed_nets[point]) != target:
                return None
        inputs = [(p, layout.pin_net[(gate, p)]) for p in cell["inputs"] if (gate, p) in layout.pin_net]
        values = [layout_value(n) for _, n in inputs]
        if None in values or len(inputs) != len(cell["inputs"]):
            return None
        function = compile_function(cell["outputs"][gate_pin], [p for p, _ in inputs])
        if function(mask, 0, *values) & mask != frozen.evaluate(frozen_sinks[(name, pin)]):
            return None
        candidates = cone_nets(net)
        best = None
        for index, (input_pin, _) in enumerate(inputs):
            if (gate, input_pin) in cut_load_pins:
                continue
            high = function(mask, 0, *(values[:index] + [mask] + values[index + 1:])) & mask
            low = function(mask, 0, *(values[:index] + [0] + values[index + 1:])) & mask
            sensitive = high ^ low
            if (low ^ target) & ~sensitive & mask or bin(sensitive).count("1") < 32:
                continue
            need = ~(high ^ target) & sensitive & mask
            if need == 0 or need == sensitive:
                continue
            for candidate in candidates:
                if patched.evaluate(candidate) & sensitive == need:
                    cost = copy_cost(candidate, best[0] - 1 if best else 1000)
                    if best is None or cost < best[0]:
                        best = (cost, gate, input_pin, candidate, points)
        if best is not None:
            return gate, [(best[2], best[3])], points
        # Otherwise, if the patched point is driven by a gate of the same
        # function, each input of the frozen gate whose value differs takes
        # the patched gate's input net.
        if net not in patched.driver or net in patched.leaf_of:
            return None
        twin, twin_pin = patched.driver[net]
        twin_master, twin_pins = patched.netlist.cells[twin]
        twin_cell = library[twin_master]
        if (twin_cell["inputs"] != cell["inputs"] or twin_pin != gate_pin
                or twin_cell["outputs"].get(twin_pin) != cell["outputs"][gate_pin]):
            return None
        rewires = []
        for (input_pin, _), value in zip(inputs, values):
            source = twin_pins[input_pin][0]
            if patched.evaluate(source) != value:
                rewires.append((input_pin, source))
        if any((gate, input_pin) in cut_load_pins for input_pin, _ in rewires):
            return None
        return (gate, rewires, points) if rewires else None

    changed_nets = {(name, pin): net for name, pin, net, _ in changed if name not in new_leaves}
    rewired_gates = set()
    served = set()

    def decide():
        nonlocal expanded_cut_nets
        rewired_gates.clear()
        served.clear()
        behind_changed.clear()
        decisions = []
        for name, pin, net, reason in changed:
            if name in new_leaves:
                decisions.append(("register", name, pin, net))
                continue
            if (name, pin) in served:
                continue
            found = None if (name, pin) in refuted_points else input_rewire(name, pin, net)
            if found is not None:
                gate, rewires, points = found
                decisions.append(("gate", gate, rewires, points))
                rewired_gates.add(gate)
                served.update(points)
                continue
            decisions.append(("point", name, pin, net))
        # A rewired frozen gate gives a new value, so no copied cone may
        # take its output or anything behind it as a frozen net.
        expanded_cut_nets = mark_behind([net for net, (gate, _) in frozen.driver.items() if gate in rewired_gates])
        return decisions

    def generate(decisions):
        for decision in decisions:
            if decision[0] == "register":
                _, name, pin, net = decision
                edits.append("conn %s %s %s" % (name, pin, provide(net)))
            elif decision[0] == "gate":
                _, gate, rewires, points = decision
                for input_pin, source in rewires:
                    edits.append("rewire %s %s %s" % (gate, input_pin, provide(source)))
                stats["gates with inputs rewired"] += 1
                stats["gate inputs rewired"] += len(rewires)
                stats["points served by rewired gate inputs"] += len(points)
            else:
                _, name, pin, net = decision
                edits.append("rewire %s %s %s" % (name, pin, provide(net)))
                stats["compare points rewired"] += 1

        for net, _ in changed_cuts:
            driver = provide(net)
            for name, pin in frozen_loads[cut_frozen[net]]:
                edits.append("rewire %s %s %s" % (name, pin, driver))
                stats["cut net loads rewired"] += 1


    # Loops
    # A frozen net behind a changed cut net carries the patched function
    # once the cut net's loads are rewired, so a copied cone may take it.
    # But the cut net's own cone must not, nor any cone that such a net
    # feeds in turn. The edits are therefore made, the netlist that they
    # give is searched for loops, and the frozen nets that copied cones take
    # on a loop are refused in the next round, until none is left.
    frozen_pin_net = {}
    for name, (master, pins) in frozen.netlist.cells.items():
        for pin, nets in pins.items():
            for bit, net in pin_bits(pin, nets):
                frozen_pin_net[(name, bit)] = net

    def loop_nets(lines):
        """Frozen nets that the edits take and that lie on a loop."""
        refs = {}
        rewired = {}
        new_cells = defaultdict(dict)
        masters = {}
        for line in lines:
            words = line.split()
            if words[0] == "ref" and words[2] == "pin":
                refs[words[1]] = frozen_pin_net.get((words[3], words[4]))
            elif words[0] == "rewire":
                rewired[(words[1], words[2])] = words[3]
            elif words[0] == "conn":
                new_cells[words[1]][words[2]] = words[3]
            elif words[0] == "cell":
                masters[words[1]] = words[2]
        resolve = lambda net: refs.get(net, net)
        fanout = defaultdict(list)
        for name, (master, pins) in frozen.netlist.cells.items():
            cell = library[master]
            if cell["sequential"]:
                continue
            outs = [net for pin in cell["outputs"] if pin in pins for _, net in pin_bits(pin, pins[pin])]
            for pin in cell["inputs"]:
                if pin in pins:
                    for bit, net in pin_bits(pin, pins[pin]):
                        source = resolve(rewired.get((name, bit), net))
                        fanout[source].extend(outs)
        for name, master in masters.items():
            pins = new_cells[name]
            cell = library[master]
            if cell["sequential"]:
                continue
            outs = [resolve(pins[pin]) for pin in cell["outputs"] if pin in pins]
            for pin in cell["inputs"]:
                if pin in pins:
                    fanout[resolve(pins[pin])].extend(outs)
        # Strongly connected nets, iteratively (Tarjan)
        index = {}
        low = {}
        on_stack = set()
        stack = []
        found = set()
        counter = 0
        for root in list(fanout):
            if root in index:
                continue
            work = [(root, 0)]
            while work:
                node, child = work.pop()
                if child == 0:
                    index[node] = low[node] = counter
                    counter += 1
                    stack.append(node)
                    on_stack.add(node)
                successors = fanout.get(node, [])
                if child < len(successors):
                    work.append((node, child + 1))
                    nxt = successors[child]
                    if nxt not in index:
                        work.append((nxt, 0))
                    elif nxt in on_stack:
                        low[node] = min(low[node], index[nxt])
                    continue
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    if len(component) > 1 or node in fanout.get(node, []):
                        found.update(component)
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
        taken = {net for net in refs.values() if net is not None}
        return found & taken

    # Second patterns
    # The frozen netlist with the edits made is simulated against the
    # patched one on patterns of another seed. A compare point that differs
    # was served by a choice that the first patterns allowed, and is then
    # taken as refuted: copied whole, never a rewired frozen gate.
    def second_patterns(lines):
        eco = Netlist.__new__(Netlist)
        eco.widths = dict(frozen.netlist.widths)
        eco.inputs = list(frozen.netlist.inputs)
        eco.outputs = list(frozen.netlist.outputs)
        eco.cells = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                     for name, (master, pins) in frozen.netlist.cells.items()}
        refs = {}

        def set_bit(name, bit, net):
            pins = eco.cells[name][1]
            match = re.match(r"(\w+)\[(\d+)\]$", bit)
            if match and len(pins.get(match.group(1), [])) > 1:
                nets = pins[match.group(1)]
                nets[len(nets) - 1 - int(match.group(2))] = net
            else:
                pins[bit] = [net]
        for line in lines:
            words = line.split()
            if words[0] == "ref":
                refs[words[1]] = frozen_pin_net[(words[3], words[4])] if words[2] == "pin" else words[3]
            elif words[0] == "cell":
                eco.cells[words[1]] = (words[2], {})
            elif words[0] in ("conn", "rewire"):
                net = refs.get(words[3], words[3])
                if words[0] == "conn" and words[1] not in frozen.netlist.cells:
                    eco.cells[words[1]][1][words[2]] = [net]
                else:
                    set_bit(words[1], words[2], net)
        values = {}
        check_patched = Design(patched.netlist, library, values, "patched", "second ")
        check_eco = Design(eco, library, values, "eco", "second ")
        eco_sinks = {(name, pin): net for name, pin, net in check_eco.sinks}
        return [(name, pin) for name, pin, net in check_patched.sinks
                if pin != "CLK" and check_patched.evaluate(net) != check_eco.evaluate(eco_sinks[(name, pin)])]

    base_edits = list(edits)
    base_references = dict(references)
    base_stats = dict(stats)
    second_refuted = []
    for attempt in range(5):
        decisions = decide()
        for loop_round in range(20):
            edits[:] = base_edits
            references.clear()
            references.update(base_references)
            copied.clear()
            stats.clear()
            stats.update(base_stats)
            generate(decisions)
            on_loops = loop_nets(edits)
            print("eco_cones: round %d of the loop search, %d frozen nets taken on loops" % (loop_round + 1, len(on_loops)))
            if not on_loops:
                break
            behind_changed.update(on_loops)
            expanded_cut_nets = changed_cut_nets | {net for net in cuts if cut_frozen[net] in behind_changed}
        else:
            raise SystemExit("eco_cones: the edits still close loops after 20 rounds")
        differ = second_patterns(edits)
        print("eco_cones: %d compare points differ on the second patterns" % len(differ))
        if not differ:
            break
        again = [point for point in differ if point in refuted_points]
        if again:
            raise SystemExit("eco_cones: %s differs on the second patterns although copied whole" % "/".join(again[0]))
        for name, pin in differ:
            refuted_points.add((name, pin))
            second_refuted.append("%s/%s" % (name, pin))
            if (name, pin) not in changed_nets:
                net = next(net for n, p, net in patched.sinks if (n, p) == (name, pin))
                changed.append((name, pin, net, "second patterns"))
                changed_nets[(name, pin)] = net
    else:
        raise SystemExit("eco_cones: compare points still differ on the second patterns after 5 rounds")
    for point in second_refuted:
        print("eco_cones: refuted by the second patterns %s" % point)

    with open(args.out, "w") as out:
        out.write("# ECO edits written by scripts/eco_cones.py from %s and %s\n" % (args.frozen, args.patched))
        for line in edits:
            out.write(line + "\n")

    for name, pin, _, reason in changed:
        print("eco_cones: changed %s/%s (%s)" % (name, pin, reason))
    for net, reason in changed_cuts:
        print("eco_cones: changed cut net %s (%s)" % (net, reason))
    for name in gone_leaves:
        print("eco_cones: frozen register %s has no patched counterpart and stays" % name)
    for key in ("registers added", "gates with inputs rewired", "gate inputs rewired", "points served by rewired gate inputs", "compare points rewired", "cut net loads rewired", "cells copied", "taken by structure"):
        print("eco_cones: %s %d" % (key, stats[key]))
    print("eco_cones: %d frozen nets referenced" % len(references))


if __name__ == "__main__":
    sys.exit(main())
