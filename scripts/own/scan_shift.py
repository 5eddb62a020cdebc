#!/usr/bin/env python3
"""Scan shift simulation through every chain of the netlist with scan inserted."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
PASS_THROUGH = {"A": ("X", False), "Y": None}
CHAINS = {"top": 14, "link": 3}


def parse(path):
    """{module: (instances, assigns, ports)} of a structural netlist."""
    text = own.need(path).read_text()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        instances = []
        for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("input", "output", "wire", "assign", "inout"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    connections[pin] = [net.strip() for net in value[1:-1].split(",")]
                else:
                    connections[pin] = [value]
            instances.append((cell, instance, {pin: [clean(net) for net in nets] for pin, nets in connections.items()}))
        assigns = [(clean(left), clean(right)) for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
        modules[name] = (instances, assigns)
    if not modules:
        raise own.CheckFailed(f"no module in {path}")
    return modules


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def bit_of(nets, width, index, pin):
    if len(nets) == width:
        return nets[width - 1 - index]
    if len(nets) == 1 and width > 1:
        return f"{nets[0]}[{index}]"
    raise own.CheckFailed(f"pin {pin} has {len(nets)} nets, not {width}")


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.chained = {name: set() for name in modules}
        self.loads = {}
        for name, (instances, assigns) in modules.items():
            loads = {}
            for index, (cell, _, pins) in enumerate(instances):
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        loads.setdefault(net, []).append((index, pin, len(nets) - 1 - position))
            for left, right in assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[name] = loads

    def trace(self, module, net, end):
        """Flops, inversion and the net at which a chain from net reaches end."""
        instances, _ = self.modules[module]
        flops, invert, seen = 0, False, set()
        while net != end:
            if net in seen:
                raise own.CheckFailed(f"{module}: the chain loops at {net}")
            seen.add(net)
            found = []
            frontier = [(net, False, 0)]
            while frontier:
                current, flipped, depth = frontier.pop()
                if current == end:
                    found.append(("end", current, flipped))
                    continue
                for index, pin, bit in self.loads[module].get(current, []):
                    if index is None:
                        frontier.append((pin, flipped, depth + 1))
                        continue
                    cell, name, pins = instances[index]
                    if cell.startswith("sg13g2_sdf") and pin == "SCD":
                        found.append(("flop", (name, pins["Q"][0]), flipped))
                    elif cell == "srx_link" and pin == "scan_in":
                        found.append(("link", (name, bit), flipped))
                    elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A" and depth < 16:
                        frontier.append((pins["X"][0], flipped, depth + 1))
                    elif re.match(r"sg13g2_inv", cell) and pin == "A" and depth < 16:
                        frontier.append((pins["Y"][0], not flipped, depth + 1))
            if len(found) != 1:
                raise own.CheckFailed(f"{module}: {len(found)} scan successors of net {net}")
            kind, target, flipped = found[0]
            invert ^= flipped
            if kind == "end":
                break
            if kind == "flop":
                flops += 1
                self.chained[module].add(target[0])
                net = target[1]
            else:
                name, bit = target
                inner, inner_invert = self.trace("srx_link", f"scan_in[{bit}]", f"scan_out[{bit}]")
                flops += inner
                invert ^= inner_invert
                pins = next(pins for cell, instance, pins in instances if instance == name)
                net = bit_of(pins["scan_out"], CHAINS["link"], bit, f"{name}/scan_out")
        return flops, invert

    def unchained(self, module):
        """Flops of a module that no traced chain passes through."""
        instances, _ = self.modules[module]
        return [name for cell, name, _ in instances
                if re.match(r"sg13g2_s?df", cell) and name not in self.chained[module]]


def patched_models(out):
    """A run-time copy of the kit's cell models in which flop outputs change 0.1 ns after the clock.

    With zero delay, a flop behind a deeper clock branch took the new value of its neighbour."""
    text = own.need(own.CELL_MODELS).read_text()
    patched, count = re.subn(r"(ihp_dff\w*\s*\((\w+),.*?\n(?:.*\n)*?)(\s*)buf \((\w+), \2\);",
                             lambda match: f"{match[1]}{match[3]}buf #0.1 ({match[4]}, {match[2]});", text)
    if count == 0:
        raise own.CheckFailed("no flop output found to delay in the kit's cell models")
    path = out / "sg13g2_stdcell_delayed_q.v"
    path.write_text(f"// Generated by scripts/own/scan_shift.py from {own.CELL_MODELS} ({count} flop outputs delayed)\n" + patched)
    return path, count


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "link"], default="top")
    parser.add_argument("--top-netlist", type=Path, default=own.TOP_OUT / "layout/final.v")
    parser.add_argument("--link-netlist", type=Path, default=own.LINK_OUT / "layout/final.v")
    parser.add_argument("--negative", action="store_true", help="expect every chain one flop longer than traced")
    parser.add_argument("--tag", default="")
    return parser.parse_args()


def body(args, out):
    modules = parse(args.link_netlist)
    netlists = [args.link_netlist]
    if args.level == "top":
        modules.update(parse(args.top_netlist))
        netlists.insert(0, args.top_netlist)
    top = "srx_top" if args.level == "top" else "srx_link"
    if top not in modules or "srx_link" not in modules:
        raise own.CheckFailed(f"the netlists do not define {top} and srx_link")
    chains = Chains(modules)
    lengths = [chains.trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS[args.level])]
    if any(flops == 0 for flops, _ in lengths):
        raise own.CheckFailed("a chain holds no flop")

    models, delayed = patched_models(out)
    sram = [own.SRAM_DIR / "verilog" / f"{own.SRAM}.v", own.SRAM_DIR / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    image = out / "scan_shift.vvp"
    defines = ["-DOWN_LINK"] if args.level == "link" else []
    own.run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-o", image, "-s", "scan_shift_tb", BENCH, *netlists,
             *map(own.need, sram), models, own.need(own.CELL_MODELS.with_name("sg13g2_udp.v"))],
            out / "build.log", timeout=900)
    extra = 1 if args.negative else 0
    plusargs = [f"+length{chain}={flops + extra}" for chain, (flops, _) in enumerate(lengths)]
    plusargs += [f"+invert{chain}={int(invert)}" for chain, (_, invert) in enumerate(lengths)]

    rows, passed = [], True
    for reset in ("reset_high", "reset_low"):
        log = out / f"{reset}.log"
        text = own.run(["vvp", "-n", image, f"+{reset}", *plusargs], log, timeout=3600)
        result = re.findall(r"^chains (\d+) longest (\d+) checked (\d+) errors (\d+)$", text, re.M)
        verdict = re.findall(r"^SCAN_SHIFT (PASS|FAIL)", text, re.M)
        if len(result) != 1 or len(verdict) != 1:
            raise own.CheckFailed(f"the bench gave no verdict; see {log}")
        failing = sorted({int(chain) for chain in re.findall(r"^chain (\d+) cycle", text, re.M)})
        ok = verdict[0] == "PASS"
        passed &= ok
        rows.append([f"rst_n {'low' if reset == 'reset_low' else 'high'}", result[0][2], result[0][3],
                     " ".join(map(str, failing)) or "-", "pass" if ok else "FAIL"])
    lengths_text = ", ".join(f"{chain}: {flops}{' inverted' if invert else ''}" for chain, (flops, invert) in enumerate(lengths))

    # Flops off the chains are listed without failing the check, since the
    # byte-strobe ECO adds four plain ones
    off_chain = []
    for module in dict.fromkeys([top, "srx_link"]):
        names = [clean(name) for name in chains.unchained(module)]
        listed = f" ({', '.join(names[:8])}{', ...' if len(names) > 8 else ''})" if names else ""
        off_chain.append(f"{module} {len(names)}{listed}")
    summary = (f"scan_shift on {' and '.join(map(str, netlists))}: chain lengths {lengths_text}"
               f"{'; expected one flop longer (negative case)' if args.negative else ''}; "
               f"{delayed} flop outputs of the cell models given 0.1 ns\n"
               f"flops on no chain: {'; '.join(off_chain)}\n"
               + own.table(rows, ["shift with", "bits checked", "errors", "chains with errors (first 20 reports)", "verdict"]))
    return summary, passed


if __name__ == "__main__":
    arguments_given = arguments()
    own.main("scan_shift" + arguments_given.tag, lambda out: body(arguments_given, out))
