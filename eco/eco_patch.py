#!/usr/bin/env python3
"""Functional patch of the routed top from two synthesized netlists.

We compare every register's fan-in cone in the netlist synthesized from the
release's RTL with the one synthesized from the patched RTL, and write, as
Tcl lists for eco_apply.tcl, the cells of each changed or new register's new
cone and how they join the routed database. Register names match between the
two netlists; gate and net names don't, so a cone is compared by its
structure down to registers, ports and constants.
"""
import argparse
import re
import sys
from random import Random
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


class PatchError(Exception):
    pass


def liberty_pins(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            body = text[begin:end]
            name = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", body).group(1)
            pins = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*\"?(\w+)\"?", body))
            state = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            functions = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body))
            cells[name] = (pins, state, functions)
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[bh][01]", text):
        return "const:" + text[-1]
    return text


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            name = net_name(name)
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.instances = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "endmodule"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body + ",")}
            self.instances[name] = (master, pins)
            if master not in cells:
                continue
            for pin, net in pins.items():
                if cells[master][0].get(pin) == "output":
                    self.driver[net] = (name, pin)
        self.cells = cells
        self.registers = {register_name(name): name for name, (master, _) in self.instances.items()
                          if master in cells and cells[master][1] and master.startswith("sg13g2_") and "lgcp" not in master}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if master in cells and cells[master][0].get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.canonical = {}
        self.supports = {}

    def output_name(self, register):
        """The public net that a register drives, directly or through one inverter."""
        net = self.instances[self.registers[register]][1]["Q"]
        if not net.startswith("_"):
            return net
        loads = self.loads.get(net, [])
        for name, _ in loads:
            master, pins = self.instances[name]
            if master.startswith("sg13g2_inv_") and not pins["Y"].startswith("_"):
                return "~" + pins["Y"]
        return None

    def support(self, net):
        """The leaves of the net's cone, or None past the exhaustive limit."""
        if net in self.supports:
            return self.supports[net]
        self.supports[net] = None
        if net.startswith("const:"):
            result = frozenset()
        elif net in self.inputs:
            result = frozenset(["port:" + net])
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if self.cells[master][1]:
                result = frozenset([f"register:{self.canonical.get(register_name(name), register_name(name))}/{pin}"])
            else:
                result = frozenset()
                for pin_name, other in pins.items():
                    if self.cells[master][0].get(pin_name) != "input":
                        continue
                    inner = self.support(other)
                    if inner is None:
                        result = None
                        break
                    result = result | inner
                    if len(result) > EXACT_LEAVES:
                        result = None
                        break
        else:
            result = frozenset(["net:" + net])
        self.supports[net] = result
        return result

    def value(self, net, leaves, values):
        """The net's value over the sample vectors of its cone's leaves."""
        if net in values:
            return values[net]
        if net.startswith("const:"):
            result = MASK if net[-1] == "1" else 0
        elif net in self.inputs:
            result = leaves("port:" + net)
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if self.cells[master][1]:
                result = leaves(f"register:{self.canonical.get(register_name(name), register_name(name))}/{pin}")
            else:
                function = self.cells[master][2].get(pin)
                if function is None:
                    raise PatchError(f"no function for {master}/{pin}")
                inputs = {pin_name: self.value(other, leaves, values) for pin_name, other in pins.items()
                          if self.cells[master][0].get(pin_name) == "input"}
                result = evaluate(function, inputs)
        else:
            result = leaves("net:" + net)
        values[net] = result
        return result


# Sample vectors: each leaf of a cone gets the same random bits in both
# netlists, and a register whose next state differs in any bit has changed.
SAMPLES = 16384
MASK = (1 << SAMPLES) - 1
# A net of the release is taken for a new one only when a truth table over
# their common leaves proves them equal. In the first full trial, two nets
# that the samples alone had matched differed in one input pattern in about
# 16,000, and sign-off's equivalence check found both limited-width bits
# wrong.
EXACT_LEAVES = 16


def equal_exactly(first, first_net, second, second_net):
    leaves = first.support(first_net)
    if leaves is None or leaves != second.support(second_net):
        return False
    order = sorted(leaves)
    rows = 1 << len(order)
    patterns = {}
    for index, key in enumerate(order):
        pattern = 0
        for row in range(rows):
            if (row >> index) & 1:
                pattern |= 1 << row
        patterns[key] = pattern
    global MASK
    saved = MASK
    MASK = (1 << rows) - 1
    try:
        lookup = patterns.__getitem__
        return first.value(first_net, lookup, {}) == second.value(second_net, lookup, {})
    finally:
        MASK = saved


COMPILED = {}


def evaluate(function, inputs):
    if function not in COMPILED:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "ALL_ONES", re.sub(r"\b0\b", "ALL_ZEROS", expression))
        COMPILED[function] = compile(expression, function, "eval")
    return eval(COMPILED[function], {"__builtins__": {}, "ALL_ONES": MASK, "ALL_ZEROS": 0}, inputs) & MASK


def register_name(instance):
    return instance.split("$")[0]


def leaf(netlist, net):
    """How a net outside the copied cells is found in the routed database."""
    if net.startswith("const:"):
        return ["const", net[-1]]
    if net in netlist.inputs:
        return ["port", net]
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        master, _ = netlist.instances[name]
        if netlist.cells[master][1]:
            return ["register", netlist.canonical.get(register_name(name), register_name(name)), pin]
        return None
    raise PatchError(f"net {net} has no driver in the patched netlist")


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, list):
        return tcl_list(item)
    text = str(item)
    if re.fullmatch(r"[\w.:\[\]$/-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="final netlist of the release's routed top")
    parser.add_argument("--release", required=True, help="netlist synthesized from the release's RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file for eco_apply.tcl")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = liberty_pins(args.liberty)
    release = Netlist(args.routed, cells)
    synthesized = Netlist(args.release, cells)
    patched = Netlist(args.patched, cells)

    # Registers are matched by name, and where synthesis named one after
    # another of its nets, by the public net that it drives.
    matched = {name: name for name in set(patched.registers) & set(release.registers)}
    by_output = {}
    for name in set(release.registers) - set(matched.values()):
        output = release.output_name(name)
        if output is not None:
            by_output.setdefault(output, []).append(name)
    for name in sorted(set(patched.registers) - set(matched)):
        output = patched.output_name(name)
        if output is not None and len(by_output.get(output, [])) == 1:
            matched[name] = by_output.pop(output)[0]
    removed = sorted(set(release.registers) - set(matched.values()))
    if removed:
        raise PatchError(f"registers of the release with no match in the patched netlist: {' '.join(removed)}")
    patched.canonical = matched
    renamed = sorted((name, old) for name, old in matched.items() if name != old)
    added = sorted(set(patched.registers) - set(matched))
    random = Random(1)
    samples = {}

    def leaves(key):
        if key not in samples:
            samples[key] = random.getrandbits(SAMPLES)
        return samples[key]

    release_values = {}
    patched_values = {}
    changed = []
    for name in sorted(matched, key=lambda item: matched[item]):
        old_master, old_pins = release.instances[release.registers[matched[name]]]
        new_master, new_pins = patched.instances[patched.registers[name]]
        if release.value(old_pins["D"], leaves, release_values) != patched.value(new_pins["D"], leaves, patched_values):
            changed.append(name)

    # Nets of the routed release by their function, so that a new cone
    # takes what the release already computes and copies only the rest.
    # Of several equal nets the one that a logic gate drives is taken, not
    # a hold delay or a buffer copy.
    existing = {}
    for net in sorted(release.driver):
        if net in release.outputs:
            continue
        name, _ = release.driver[net]
        master, _ = release.instances[name]
        if release.cells[master][1]:
            continue
        rank = 1 if re.match(r"sg13g2_(buf|dlygate)", master) else 0
        value = release.value(net, leaves, release_values)
        if value not in existing or rank < existing[value][0]:
            existing[value] = (rank, net)

    # Cells of the new cones, each copied once, and the nets that join them
    copied = {}
    nets = {}
    reused = {}
    stack = []
    for name in changed + added:
        stack.append(patched.instances[patched.registers[name]][1]["D"])
    while stack:
        net = stack.pop()
        if net in nets or net in reused or leaf(patched, net) is not None:
            continue
        value = patched.value(net, leaves, patched_values)
        if value in existing and equal_exactly(patched, net, release, existing[value][1]):
            reused[net] = existing[value][1]
            continue
        driver, _ = patched.driver[net]
        nets[net] = f"eco_net_{len(nets)}"
        copied[driver] = f"eco_cell_{len(copied)}"
        master, pins = patched.instances[driver]
        for pin, other in pins.items():
            if cells[master][0].get(pin) == "input":
                stack.append(other)

    def reference(net):
        if net in nets:
            return ["net", nets[net]]
        if net in reused:
            return ["existing", reused[net]]
        return leaf(patched, net)

    cell_lines = []
    for driver, new_name in sorted(copied.items(), key=lambda item: int(item[1].split("_")[-1])):
        master, pins = patched.instances[driver]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append([pin, reference(net)])
        cell_lines.append([new_name, master, connections])

    register_lines = []
    for name in changed:
        register_lines.append([matched[name], ["D", reference(patched.instances[patched.registers[name]][1]["D"])]])

    # New registers take their clock and reset from a register that shares
    # those nets in the patched netlist and exists in the release.
    users = {}
    for name, instance in patched.registers.items():
        for pin, net in patched.instances[instance][1].items():
            users.setdefault(net, []).append((name, pin))
    new_lines = []
    for name in added:
        instance = patched.registers[name]
        master, pins = patched.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = cells[master][0].get(pin)
            if direction == "output":
                connections.append([pin, ["new", name]])
            elif pin == "D":
                connections.append([pin, reference(net)])
            else:
                like = sorted((matched[other], other_pin) for other, other_pin in users[net]
                              if other not in added)
                if not like:
                    raise PatchError(f"no register of the release shares {net} with {name}/{pin}")
                connections.append([pin, ["like", [f"{other}/{other_pin}" for other, other_pin in like]]])
        new_lines.append([instance, master, connections])

    # Register outputs that new cells read: the new registers' nets
    with open(args.out, "w") as stream:
        stream.write("# Generated by eco/eco_patch.py from the release's and the patched RTL's netlists\n")
        stream.write(f"set eco_changed {tcl_list([matched[name] for name in changed])}\n")
        stream.write(f"set eco_added {tcl_list(added)}\n")
        stream.write("set eco_cells {\n" + "".join("  " + tcl_list(line) + "\n" for line in cell_lines) + "}\n")
        stream.write("set eco_reconnect {\n" + "".join("  " + tcl_list(line) + "\n" for line in register_lines) + "}\n")
        stream.write("set eco_registers {\n" + "".join("  " + tcl_list(line) + "\n" for line in new_lines) + "}\n")

    # Cells of the release that drive only the changed registers' old cones
    load_count = {net: len(loads) for net, loads in release.loads.items()}
    for net in reused.values():
        load_count[net] = load_count.get(net, 0) + 1
    swept = set()
    work = []
    for name in changed:
        net = release.instances[release.registers[matched[name]]][1]["D"]
        load_count[net] -= 1
        work.append(net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in release.outputs or net not in release.driver:
            continue
        driver, _ = release.driver[net]
        master, pins = release.instances[driver]
        if driver in swept or cells[master][1]:
            continue
        swept.add(driver)
        for pin, other in pins.items():
            if cells[master][0].get(pin) == "input":
                load_count[other] -= 1
                work.append(other)
    new_nets = len(nets)
    swept_nets = {net for cell in swept for pin, net in release.instances[cell][1].items()
                  if cells[release.instances[cell][0]][0].get(pin) == "output"}
    losing = {net for cell in swept for pin, net in release.instances[cell][1].items()
              if cells[release.instances[cell][0]][0].get(pin) == "input" and net not in swept_nets}
    leaf_nets = set()
    for line in cell_lines + register_lines:
        for item in (line[2] if len(line) == 3 else [line[1]]):
            if item[1] is not None and item[1][0] in ("port", "register"):
                leaf_nets.add(tuple(item[1]))

    read_nets = set()
    for line in cell_lines:
        for _, ref in line[2]:
            if ref is not None and ref[0] in ("existing", "register", "port"):
                read_nets.add(tuple(ref))
    swept_buffers = sum(1 for cell in swept if re.match(r"sg13g2_(buf|dlygate)", release.instances[cell][0]))

    masters = {}
    for line in cell_lines:
        masters[line[1]] = masters.get(line[1], 0) + 1
    release_cells = sum(1 for master, _ in synthesized.instances.values() if master.startswith("sg13g2_"))
    patched_cells = sum(1 for master, _ in patched.instances.values() if master.startswith("sg13g2_"))
    lines = [
        f"registers changed: {len(changed)}",
        f"registers added: {len(added)} ({' '.join(added)})",
        f"cone cells copied: {len(cell_lines)}, nets of the release taken: {len(reused)}",
        f"cells synthesized: release {release_cells}, patched {patched_cells}, difference {patched_cells - release_cells}",
        f"estimate: cells added {len(cell_lines) + len(new_lines)}, {len(read_nets)} buffers for the release "
        f"nets that they read, and about {swept_buffers} repair and hold buffers, as many as the old cones "
        f"had, cells removed {len(swept)}, "
        f"nets rerouted {new_nets + len(read_nets) + len(leaf_nets | losing) + len(register_lines)} "
        f"({new_nets} new, {len(read_nets)} behind the buffers, {len(leaf_nets | losing)} register and port "
        f"nets that gain or lose loads, {len(register_lines)} register inputs)",
        "copied cells by kind: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
        f"registers renamed by synthesis: {len(renamed)}",
        "changed registers (release names): " + " ".join(matched[name] for name in changed),
    ]
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(2)
