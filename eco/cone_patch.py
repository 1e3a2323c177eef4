#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cone_patch.py
# Changed register cones of a resynthesized netlist
# ----------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402

SIZE_AND_VT = re.compile(r"^(.*?)x\d\w*_ASAP7_75t_[A-Z]+$")


def function_of(master):
    """Cell function without drive strength and threshold voltage."""
    match = SIZE_AND_VT.match(master)
    return match.group(1) if match else master


# ----------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------

SEGMENT = 2048
PATTERNS = 4 * SEGMENT
MASK = (1 << PATTERNS) - 1
TIES = {"TIELO": 0, "TIEHI": MASK}


def liberty_cells(libraries):
    """Output pins and their functions of every cell and macro."""
    cells = {}
    for path in libraries:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                cells[cell].setdefault(pin, None)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if cell and pin and match and pin in cells[cell]:
                cells[cell][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda {', '.join(names) or 'unused=0'}: ({expression})")


def leaf_value(key):
    """Values of one register, macro or port bit in every pattern."""
    seed = int(hashlib.sha1(key.encode()).hexdigest()[:16], 16)
    generator = random.Random(seed)

    def word():
        return generator.getrandbits(SEGMENT)

    uniform = word()
    mostly_one = word() | word() | word()
    mostly_zero = word() & word() & word()
    rare_flip = word() & word() & word() & word() & word() & word()
    return (uniform | mostly_one << SEGMENT | mostly_zero << 2 * SEGMENT
            | (BASE ^ rare_flip) << 3 * SEGMENT)


BASE = random.Random(1).getrandbits(SEGMENT)


class Simulation:
    def __init__(self, path, cells, free=()):
        self.netlist = gatesim.Netlist(path)
        self.cells = cells
        self.free = free
        self.driver = {}
        self.functions = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.netlist.instances.items():
            if master not in cells:
                if pins:
                    raise CheckError(f"{path}: no Liberty for {master} ({name})")
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if pin in cells[master]:
                        self.driver[self.netlist.resolve(net)] = (name, pin_bit)
        self.values = {}
        self.supports = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def is_free(self, name):
        """Cells whose outputs a later release may change in metal."""
        return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in self.free)

    def is_leaf_cell(self, name):
        """Registers, macros and clock gates end a cone."""
        master = self.master(name)
        if function_of(master) in TIES:
            return False
        return not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or \
            function_of(master).startswith(("DFF", "SDF", "ICG"))

    def inputs_of(self, name):
        master, pins = self.netlist.instances[name]
        for pin, nets in sorted(pins.items()):
            if pin in self.cells[master]:
                continue
            for index, net in enumerate(nets):
                pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                yield pin_bit, self.netlist.resolve(net)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].get(pin)
            if text is None:
                raise CheckError(f"no function for {master}/{pin}")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise CheckError(f"{self.netlist.path}: undriven net {current}")
            name, pin = driver
            if name == "port":
                self.values[current] = leaf_value(f"port:{pin}")
                stack.pop()
                continue
            if self.is_leaf_cell(name):
                self.values[current] = leaf_value(f"leaf:{plain(name)}/{pin}")
                stack.pop()
                continue
            if self.is_free(name):
                self.values[current] = leaf_value(f"free:{plain(name)}/{pin}")
                stack.pop()
                continue
            tie = TIES.get(function_of(self.master(name)))
            if tie is not None:
                self.values[current] = tie
                stack.pop()
                continue
            inputs = dict(self.inputs_of(name))
            pending = [net_in for net_in in inputs.values() if net_in not in self.values]
            if pending:
                stack.extend(pending)
                continue
            names, evaluate = self.function(self.master(name), pin)
            self.values[current] = evaluate(*(self.values[inputs[n]] for n in names)) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Registers, macros and ports that a net depends on."""
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "port":
                self.supports[current] = frozenset([f"port:{pin}"])
                stack.pop()
                continue
            if self.is_leaf_cell(name):
                self.supports[current] = frozenset([f"leaf:{plain(name)}/{pin}"])
                stack.pop()
                continue
            if self.is_free(name):
                self.supports[current] = frozenset([f"free:{plain(name)}/{pin}"])
                stack.pop()
                continue
            inputs = [net_in for _, net_in in self.inputs_of(name)]
            pending = [net_in for net_in in inputs if net_in not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def sinks(self):
        """Input pins of registers, macros and clock gates, and output ports."""
        result = {}
        for name, (master, pins) in self.netlist.instances.items():
            if pins and self.is_leaf_cell(name):
                for pin, net in self.inputs_of(name):
                    result[(plain(name), pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", port)] = self.netlist.resolve(port)
        return result


def plain(name):
    """Instance name without Verilog escaping."""
    return name[1:].rstrip() if name.startswith("\\") else name


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inserted", action="append", default=[],
                        help="ports that the layout adds or rewires, such as scan_out*")
    parser.add_argument("--free", action="append", default=[],
                        help="cells whose outputs count as free values, kept by name, such as "
                             "revision cells")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers whose data cones are taken as changed, for a change "
                             "that random patterns seldom reach")
    parser.add_argument("--out", required=True, help="patch, as JSON")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    new = Simulation(arguments.new, cells, arguments.free)
    layout = Simulation(arguments.layout, cells)

    new_sinks = new.sinks()
    layout_sinks = layout.sinks()
    new_names = {plain(name): name for name in new.netlist.instances}
    layout_names = {plain(name) for name in layout.netlist.instances}
    new_registers = sorted({name for name, _ in new_sinks
                            if name != "port" and name not in layout_names})

    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink[0] in new_registers:
            continue
        if sink[0] == "port" and any(fnmatch.fnmatchcase(sink[1], pattern)
                                     for pattern in arguments.inserted):
            continue
        if sink not in layout_sinks:
            raise CheckError(f"pin {sink[0]}/{sink[1]} is not in the layout")
        # Correlated patterns can hide a new register, so a cone that reads one
        # is taken as changed
        if new.value(net) != layout.value(layout_sinks[sink]) or \
                any(leaf.split(":", 1)[1].rsplit("/", 1)[0] in new_registers
                    for leaf in new.support(net) if leaf.startswith("leaf:")) or \
                sink[1] != "CLK" and any(fnmatch.fnmatchcase(sink[0], pattern)
                                         for pattern in arguments.changed):
            changed.append(sink)

    # Layout nets by their values, driven by logic where there is a choice
    by_value = {}
    for net, driver in layout.driver.items():
        if driver[0] == "port" or layout.is_leaf_cell(driver[0]):
            continue
        value = layout.value(net)
        if value in (0, MASK):
            continue
        buffered = function_of(layout.master(driver[0])).startswith(("BUF", "HB"))
        by_value.setdefault(value, []).append((buffered, plain(driver[0]), driver[1], net))

    def match(net):
        """A layout net with the same values and inputs, driven by logic if possible."""
        for candidate in sorted(by_value.get(new.value(net), [])):
            if layout.support(candidate[3]) == new.support(net):
                return [candidate[1], candidate[2]]
        return None

    references = {}
    cone_cells = []

    def reference(net):
        net = new.netlist.resolve(net)
        if net in references:
            return references[net]
        name, pin = new.driver[net]
        if name == "port":
            references[net] = {"port": pin}
        elif new.is_leaf_cell(name):
            references[net] = {"pin": [plain(name), pin]}
        elif new.is_free(name) and plain(name) in layout_names:
            # A free cell that the layout already holds is read in place
            references[net] = {"pin": [plain(name), pin]}
        elif match(net):
            references[net] = {"pin": match(net)}
        else:
            references[net] = {"new": f"{arguments.prefix}_net_{len(cone_cells)}"}
            cone_cells.append(name)
        return references[net]

    stack = [new_sinks[sink] for sink in changed]
    stack += [net for sink, net in new_sinks.items() if sink[0] in new_registers]
    visited = set()
    while stack:
        net = new.netlist.resolve(stack.pop())
        if net in visited:
            continue
        visited.add(net)
        if "new" in reference(net):
            stack.extend(net_in for _, net_in in new.inputs_of(new.driver[net][0]))

    new_cells = []
    for index, name in enumerate(cone_cells):
        master, pins = new.netlist.instances[name]
        connections = {}
        for pin, nets in pins.items():
            net = new.netlist.resolve(nets[0])
            if pin in cells[master]:
                if net in references and "new" in references[net]:
                    connections[pin] = references[net]
            else:
                connections[pin] = reference(net)
        cell_name = plain(name) if new.is_free(name) else f"{arguments.prefix}_{index}"
        new_cells.append({"name": cell_name, "source": plain(name),
                          "master": master, "pins": connections})

    registers = []
    for name in new_registers:
        master, pins = new.netlist.instances[new_names[name]]
        connections = {}
        for pin, nets in pins.items():
            if pin not in cells[master]:
                connections[pin] = reference(nets[0])
        clock = new.value(pins["CLK"][0])
        peers = [plain(other) for other, (_, other_pins) in new.netlist.instances.items()
                 if plain(other) in layout_names and other_pins.get("CLK")
                 and new.value(other_pins["CLK"][0]) == clock]
        stem = name.split("[")[0]
        peers.sort(key=lambda other: (-len(common_prefix(other, stem)), other))
        if not peers:
            raise CheckError(f"no register shares the clock of {name}")
        registers.append({"name": name, "master": master, "pins": connections,
                          "clock_peer": peers[0]})

    patch = {
        "changed_pins": [{"inst": sink[0], "pin": sink[1], "net": reference(new_sinks[sink])}
                         for sink in changed],
        "new_registers": registers,
        "new_cells": new_cells,
    }

    # Free cells that no cone reads, such as the unused half of a revision
    # cell, are added by name without connections
    if arguments.free:
        in_cones = {plain(name) for name in cone_cells}
        patch["unread_free_cells"] = [
            {"name": plain(name), "master": master}
            for name, (master, _) in sorted(new.netlist.instances.items())
            if new.is_free(name) and plain(name) not in in_cones
            and plain(name) not in layout_names]
    Path(arguments.out).write_text(json.dumps(patch, indent=1, sort_keys=True) + "\n")
    Path(arguments.out).with_suffix(".tcl").write_text(
        "# Generated by eco/cone_patch.py from the netlists it names. Do not edit.\n"
        f"set patch {tcl_value(patch)}\n")

    functions = {}
    for cell in new_cells:
        functions[function_of(cell["master"])] = functions.get(function_of(cell["master"]), 0) + 1
    reused = sum(1 for ref in references.values() if "new" not in ref)
    touched = {json.dumps(reference, sort_keys=True) for cell in new_cells + registers
               for reference in cell["pins"].values()}
    lines = [
        f"new netlist        {arguments.new}",
        f"layout netlist     {arguments.layout}",
        f"patterns           {PATTERNS}",
        f"changed pins       {len(changed)}",
        f"new registers      {len(registers)}",
        f"new logic cells    {len(new_cells)}",
        *([f"unread free cells  {len(patch['unread_free_cells'])}"] if arguments.free else []),
        f"cone nets reused   {reused}",
        f"nets of the change {len(touched)}",
        "",
        "changed pins:",
        *[f"  {sink[0]}/{sink[1]}" for sink in changed],
        "new registers:",
        *[f"  {register['name']} ({register['master']}, clock as {register['clock_peer']})"
          for register in registers],
        "new logic cells by function:",
        *[f"  {function:10s} {count}" for function, count in sorted(functions.items())],
    ]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


def tcl_value(value):
    """A JSON value as a Tcl dict or list, with every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}"
                              for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(char in text for char in "{}\\"):
        raise CheckError(f"name {text} cannot be braced in Tcl")
    return "{" + text + "}"


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"cone_patch: {error}", file=sys.stderr)
        sys.exit(1)
