#!/usr/bin/env python3
"""Idle over full-load standard-cell power of srx_top with its four partitions.

We run the testbench's idle and workload runs on the final netlists in
Verilator, with cell models made from the typical Liberty, and write the
activity of every net of the design to SAIF. sta then reads both levels'
netlists and typical SPEF with that activity and gives the power of each
leaf cell, which we sum by level without the SRAMs."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own

HERE = Path(__file__).resolve().parent
own.BUILD = own.setting("OWN_POWER_BUILD", "build/power")
TYPICAL = "typ_1p20V_25C"
LIBS = [own.STDCELL_LIB / f"sg13g2_stdcell_{TYPICAL}.lib", own.SRAM_DIR / "lib" / f"{own.SRAM}_{TYPICAL}.lib"]
SRAM_MODELS = [own.SRAM_DIR / "verilog" / f"{own.SRAM}.v",
               own.SRAM_DIR / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
LINKS = ["u_link0", "u_link1", "u_link2", "u_link3"]
LIMIT_PCT = 15.0

# Runs of the testbench. Each counts whole, from time 0 to the bench's
# $finish. The reset and lock-up at the start of the idle run add to idle,
# and the link alignment before the first line of the workload lowers full
# load, so both ends lean towards a higher ratio.
RUNS = {"idle": ["+test=idle"], "full": ["+test=workload"]}

# Clock rates that every SAIF must show at the bench's clock ports, in
# toggles a second, to catch a wrong time scale
CLOCK_TOGGLES = {"pclk": 2 / 10e-9, "aclk": 2 / 20e-9}


# Cell models from Liberty

def liberty_groups(text):
    """Nested (kind, arguments, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"]*)"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise own.CheckFailed(f"unparsed Liberty near {text[position:position + 60]!r}")
            break
        position = match.end()
        if match[1]:
            group = (match[1], match[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match[3]:
            stack[-1][2][match[3]] = match[4].strip().strip('"')
        elif match[7]:
            stack.pop()
            if not stack:
                raise own.CheckFailed("unbalanced braces in Liberty")
    if len(stack) != 1:
        raise own.CheckFailed("unbalanced braces in Liberty")
    return root


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text, names):
        self.tokens = re.findall(r"\w+|[!'()*&+|^]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise own.CheckFailed(f"unparsed Liberty function {text!r}")
        self.names = names
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise own.CheckFailed(f"unparsed Liberty function {' '.join(self.tokens)!r}")
        return result

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction(self):
        terms = [self.factor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor(self):
        token = self.peek()
        if token == "!":
            self.take()
            result = f"~{self.factor()}"
        elif token == "(":
            self.take()
            result = self.disjunction()
            if self.take() != ")":
                raise own.CheckFailed(f"unbalanced Liberty function {' '.join(self.tokens)!r}")
        elif token in ("0", "1"):
            self.take()
            result = f"1'b{token}"
        elif token is not None and re.match(r"\w+$", token):
            self.take()
            if token not in self.names:
                raise own.CheckFailed(f"Liberty function names {token}, which is no pin or state")
            result = self.names[token]
        else:
            raise own.CheckFailed(f"unparsed Liberty function {' '.join(self.tokens)!r}")
        while self.peek() == "'":
            self.take()
            result = f"~{result}"
        return result


def edge(text, names, what):
    """Event and active condition of a Liberty clock, clear or preset pin."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*('?)\s*", text)
    if not match or match[2] not in names:
        raise own.CheckFailed(f"{what} {text!r} is not a single pin")
    low = bool(match[1]) != bool(match[3])
    return ("negedge " if low else "posedge ") + match[2], ("~" if low else "") + match[2]


def cell_model(cell):
    name, attributes, children = cell[1], cell[2], cell[3]
    pins = [group for group in children if group[0] == "pin" and group[2].get("direction", "").strip('"') in ("input", "output", "inout")]
    ports = [(pin[1], pin[2]["direction"].strip('"'), pin[2]) for pin in pins]
    names = {port: port for port, _, _ in ports}
    lines = [f"module {name} ({', '.join(port for port, _, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction, _ in ports]
    state = [group for group in children if group[0] in ("ff", "latch", "statetable")]
    if len(state) > 1:
        raise own.CheckFailed(f"{name} has {len(state)} state groups")
    if state and state[0][0] in ("ff", "latch"):
        kind, variables, body = state[0][0], [part.strip() for part in state[0][1].split(",")], state[0][2]
        lines.append(f"  reg {variables[0]};")
        names[variables[0]] = variables[0]
        if len(variables) > 1:
            lines.append(f"  wire {variables[1]} = ~{variables[0]};")
            names[variables[1]] = variables[1]
        target = variables[0]
        clear = edge(body["clear"], names, f"{name} clear") if "clear" in body else None
        preset = edge(body["preset"], names, f"{name} preset") if "preset" in body else None
        if clear and preset and body.get("clear_preset_var1", "").strip('"') not in ("L", "H", ""):
            raise own.CheckFailed(f"{name}: clear and preset together give {body['clear_preset_var1']}")
        if kind == "ff":
            events = [edge(body["clocked_on"], names, f"{name} clock")[0]]
            events += [item[0] for item in (clear, preset) if item]
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear and preset:
                both = "1'b1" if body.get("clear_preset_var1", "L").strip('"') == "H" else "1'b0"
                branches.append((f"{clear[1]} & {preset[1]}", both))
            if clear:
                branches.append((clear[1], "1'b0"))
            if preset:
                branches.append((preset[1], "1'b1"))
            next_state = Expression(body["next_state"], names).parse()
            for index, (condition, value) in enumerate(branches):
                lines.append(f"    {'if' if index == 0 else 'else if'} ({condition}) {target} <= {value};")
            lines.append(f"    {'else ' if branches else ''}{target} <= {next_state};")
        else:
            enable = Expression(body["enable"], names).parse()
            data = Expression(body["data_in"], names).parse()
            lines.append("  always_latch")
            keyword = "if"
            if clear:
                lines.append(f"    if ({clear[1]}) {target} = 1'b0;")
                keyword = "else if"
            if preset:
                lines.append(f"    {keyword} ({preset[1]}) {target} = 1'b1;")
                keyword = "else if"
            lines.append(f"    {keyword} ({enable}) {target} = {data};")
    elif state:
        # Integrated clock gates: a latch open while the clock is low, with
        # the enable and test pins ORed, as the gate's type names them
        gate_type = attributes.get("clock_gating_integrated_cell", "").strip('"')
        if gate_type not in ("latch_posedge", "latch_posedge_precontrol"):
            raise own.CheckFailed(f"{name}: statetable of an unknown kind {gate_type!r}")
        clock = [port for port, _, pin in ports if pin.get("clock_gate_clock_pin", "").strip('"') == "true"]
        enables = [port for port, _, pin in ports if pin.get("clock_gate_enable_pin", "").strip('"') == "true"
                   or pin.get("clock_gate_test_pin", "").strip('"') == "true"]
        nodes = [group[2].get("internal_node", "").strip('"') for group in children if group[0] == "pin"
                 and group[2].get("direction", "").strip('"') == "internal"]
        if len(clock) != 1 or not enables or len(nodes) != 1:
            raise own.CheckFailed(f"{name}: clock gate pins not found")
        lines.append(f"  reg {nodes[0]};")
        lines.append(f"  always_latch if (~{clock[0]}) {nodes[0]} = {' | '.join(enables)};")
        names[nodes[0]] = nodes[0]
    for port, direction, pin in ports:
        function = pin.get("function", pin.get("state_function"))
        if direction == "output":
            if function is None:
                raise own.CheckFailed(f"{name}/{port} has no function")
            value = Expression(function.strip('"'), names).parse()
            if "three_state" in pin:
                value = f"({Expression(pin['three_state'].strip(chr(34)), names).parse()}) ? 1'bz : {value}"
            lines.append(f"  assign {port} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(out):
    """One Verilog module a cell of the typical Liberty."""
    path = own.need(LIBS[0])
    library = liberty_groups(path.read_text())
    cells = [group for top in library[3] if top[0] == "library" for group in top[3] if group[0] == "cell"]
    if len(cells) < 50:
        raise own.CheckFailed(f"only {len(cells)} cells found in {path}")
    models = out / "sg13g2_cells_from_liberty.v"
    models.write_text(f"// Generated by scripts/own/idle_power.py from {path}, one module a cell\n"
                      "/* verilator tracing_on */\n" + "\n\n".join(cell_model(cell) for cell in cells) + "\n")
    return models, len(cells)


# Simulation

def trace_config(bench, objects):
    """Verilator configuration that traces the design and none of the bench."""
    lines = bench.read_text().splitlines()
    start = [index + 1 for index, line in enumerate(lines) if re.match(r"\s*srx_top\s+dut\s*\(", line)]
    if len(start) != 1:
        raise own.CheckFailed(f"no single srx_top dut instance in {bench}")
    end = next((index + 1 for index in range(start[0], len(lines)) if re.search(r"\);", lines[index])), None)
    if end is None:
        raise own.CheckFailed(f"the dut instance in {bench} does not end")
    # Tracing the bench's variables stops version 5.046 in V3Localize at a
    # fork, and so does tracing the dut's ports while those variables can be
    # made local. Public variables are never made local.
    path = objects / "trace.vlt"
    path.write_text("`verilator_config\n"
                    "// Generated by scripts/own/idle_power.py: the dut instance is traced, the rest of the bench is not\n"
                    f'tracing_off -file "*/{bench.name}" -lines 1-{start[0] - 1}\n'
                    f'tracing_off -file "*/{bench.name}" -lines {end + 1}-{len(lines) + 1}\n'
                    'public_flat_rd -module "srx_tb" -var "*"\n')
    return path


def build(args, models, out):
    design = json.loads(own.need(own.DESIGN).read_text())
    bench = [own.need(own.ROOT / path) for path in design["bench"]["files"]]
    sources = bench + [own.need(args.top_netlist), own.need(args.link_netlist)]

    # One bench build serves every tag, rebuilt when an input changes
    objects = own.folder("idle_power_bench")

    # The SRAM models are not traced: their array is no pin, and the macros
    # are left out of the sum.
    sram = objects / "sram_models.v"
    sram.write_text("// Generated by scripts/own/idle_power.py: the kit's SRAM models, untraced\n/* verilator tracing_off */\n"
                    + "".join(f'`include "{own.need(path)}"\n' for path in SRAM_MODELS) + "/* verilator tracing_on */\n")
    main = own.need(HERE / "idle_power_main.cpp")
    window = trace_config(bench[-1], objects)
    inputs = sources + SRAM_MODELS + [models, main, window]
    stamp = hashlib.sha256(b"".join(Path(path).read_bytes() for path in inputs)).hexdigest()
    binary = objects / "bench"
    stamp_file = objects / "inputs.sha256"
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        return binary, "reused"
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
               "--trace-saif", "--trace-underscore", "--trace-max-array", "256",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", objects,
               "-O2", "--output-split", "20000", "-j", str(own.THREADS), "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1",
               "-I" + str(bench[-1].parent), "-I" + str(own.ROOT), window, main, sram, models] + sources
    own.run(command, out / "build.log", timeout=5400, cwd=own.ROOT)
    own.need(binary)
    stamp_file.write_text(stamp)
    (objects / "built_from.txt").write_text("\n".join(map(str, inputs)) + "\n")
    return binary, "built"


def simulate(binary, name, run, out):
    saif = out / f"{name}.saif"
    if saif.exists():
        saif.unlink()
    log = out / f"{name}_run.log"
    text = own.run([binary, *run, f"+power_saif={saif}", "+period_ns=10"],
                   log, timeout=7200, cwd=own.ROOT)
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise own.CheckFailed(f"the {name} run on the netlists did not pass; see {log}")
    if re.search(r"^BENCH FAIL", text, re.M):
        raise own.CheckFailed(f"the {name} run on the netlists failed; see {log}")
    window = re.findall(r"^POWER window (\S+) (\S+) ns$", text, re.M)
    if len(window) != 1:
        raise own.CheckFailed(f"the {name} run printed no activity window; see {log}")
    start, end = (own.number(value, "window") for value in window[0])
    return own.need(saif), start, end


def check_saif(path, name):
    """Duration of a SAIF file, and its clock toggle rates against the bench's clocks."""
    units = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    scale = duration = None
    toggles = {}
    depth = 0
    with path.open() as stream:
        for line in stream:
            if scale is None and (match := re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", line)):
                scale = int(match[1]) * units[match[2]]
            if duration is None and (match := re.search(r"\(DURATION\s+(\d+)\)", line)):
                duration = int(match[1])
            if line.lstrip().startswith("(INSTANCE"):
                depth += 1
            # The clock ports of srx_top, in the scope of dut
            if depth == 3 and (match := re.match(r"\s*\((\w+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)", line)):
                if match[1] in CLOCK_TOGGLES:
                    toggles[match[1]] = int(match[2])
            if len(toggles) == len(CLOCK_TOGGLES) or depth > 3:
                break
    if scale is None or duration is None:
        raise own.CheckFailed(f"no TIMESCALE or DURATION in {path}")
    seconds = duration * scale
    for clock, expected in CLOCK_TOGGLES.items():
        if clock not in toggles:
            raise own.CheckFailed(f"{clock} of srx_top not found in {path}")
        rate = toggles[clock] / seconds
        if abs(rate / expected - 1) > 0.01:
            raise own.CheckFailed(f"{clock} toggles {rate:.4g} a second in the {name} SAIF, not {expected:.4g}")
    return seconds


# Power

def power(args, name, saif, out):
    env = {"OWN_ROOT": str(own.ROOT), "OWN_LIBS": " ".join(str(own.need(lib)) for lib in LIBS),
           "OWN_TOP_NETLIST": str(args.top_netlist), "OWN_LINK_NETLIST": str(args.link_netlist),
           "OWN_SAIF": str(saif), "OWN_SCOPE": "TOP/srx_tb/dut", "OWN_REPORT": str(out / f"{name}_instances.txt")}
    if args.no_parasitics:
        env["OWN_PARASITICS"] = "none"
    else:
        env["OWN_TOP_SPEF"] = str(own.need(args.top_spef))
        env["OWN_LINK_SPEF"] = str(own.need(args.link_spef))
    log = out / f"{name}_power.log"
    text = own.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", own.need(HERE / "idle_power.tcl")],
                   log, timeout=3600, env=env)
    lines = own.own_lines(text, log)
    found = {line[0]: line[1:] for line in lines}
    if "instances" not in found:
        raise own.CheckFailed(f"no instance count in {log}")
    annotated, unannotated = annotation(out / f"{name}_instances.txt.unannotated")
    sums, macros, masters = levels(out / f"{name}_instances.txt", int(own.number(found["instances"][0], "instance count")))
    # The SRAM models are not traced, and their power is left out
    cells = [pin for pin in unannotated if masters.get(pin.rsplit("/", 1)[0]) != own.SRAM]
    if cells:
        raise own.CheckFailed(f"{len(cells)} cell pins have no activity from the {name} run, "
                              f"e.g. {' '.join(cells[:5])}; see {out / f'{name}_instances.txt.unannotated'}")
    return sums, macros, (annotated, len(unannotated))


def annotation(report):
    """Annotated pin count and unannotated pins of report_activity_annotation."""
    text = own.need(report).read_text()
    annotated = re.findall(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.findall(r"^unannotated\s+(\d+)$", text, re.M)
    if len(annotated) != 1 or len(unannotated) != 1:
        raise own.CheckFailed(f"no annotation counts in {report}")
    pins = [line.strip() for line in text.split("Unannotated pins:", 1)[-1].splitlines() if line.strip()]
    if len(pins) != int(unannotated[0]):
        raise own.CheckFailed(f"{report} counts {unannotated[0]} unannotated pins and lists {len(pins)}")
    return int(annotated[0]), pins


def levels(report, expected):
    """Standard-cell power by level from the per-instance listing, SRAMs apart."""
    sums = {level: [0.0, 0.0, 0.0, 0] for level in ["top"] + LINKS}
    macros = [0.0, 0]
    masters = {}
    count = 0
    for line in own.need(report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "cell":
            raise own.CheckFailed(f"unparsed line in {report}: {line!r}")
        _, instance, master, internal, switching, leakage = fields
        values = [own.number(value, "power") for value in (internal, switching, leakage)]
        masters[instance] = master
        count += 1
        if master == own.SRAM:
            macros[0] += sum(values)
            macros[1] += 1
            continue
        level = instance.split("/")[0] if "/" in instance and instance.split("/")[0] in LINKS else "top"
        for index, value in enumerate(values):
            sums[level][index] += value
        sums[level][3] += 1
    if count != expected:
        raise own.CheckFailed(f"{report} lists {count} instances, the design holds {expected}")
    if macros[1] != 16:
        raise own.CheckFailed(f"{macros[1]} SRAMs found, not 16")
    if any(sums[level][3] == 0 for level in sums):
        raise own.CheckFailed("a level holds no standard cell")
    return sums, macros, masters


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, default=own.TOP_OUT / "layout/final.v")
    parser.add_argument("--link-netlist", type=Path, default=own.LINK_OUT / "layout/final.v")
    parser.add_argument("--top-spef", type=Path, default=own.TOP_OUT / f"parasitics/{TYPICAL}.spef")
    parser.add_argument("--link-spef", type=Path, default=own.LINK_OUT / f"parasitics/{TYPICAL}.spef")
    parser.add_argument("--no-parasitics", action="store_true", help="try on netlists that are not routed (not a sign-off figure)")
    parser.add_argument("--negative", action="store_true", help="the workload's activity stands for idle too")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--tag", default="")
    return parser.parse_args()


def body(args, out):
    for path in (args.top_netlist, args.link_netlist):
        own.need(path)
    if not args.no_parasitics:
        own.need(args.top_spef)
        own.need(args.link_spef)
    models, cell_count = cell_models(own.folder("idle_power_bench"))
    binary, built = build(args, models, out)

    results, windows = {}, {}
    names = ["full"] if args.negative else ["idle", "full"]
    for name in names:
        saif, start, end = simulate(binary, name, RUNS[name], out)
        seconds = check_saif(saif, name)
        if abs(seconds - (end - start) * 1e-9) > 1e-8:
            raise own.CheckFailed(f"the {name} SAIF covers {seconds * 1e6:.3f} us, the window {(end - start) / 1e3:.3f} us")
        windows[name] = (start, end)
        results[name] = power(args, name, saif, out)
    if args.negative:
        results["idle"], windows["idle"] = results["full"], windows["full"]

    rows = []
    totals = {"idle": 0.0, "full": 0.0}
    for level in ["top"] + LINKS:
        idle, full = (sum(results[name][0][level][:3]) for name in ("idle", "full"))
        totals["idle"] += idle
        totals["full"] += full
        rows.append([level, results["full"][0][level][3], f"{idle * 1e3:.3f}", f"{full * 1e3:.3f}",
                     f"{100 * idle / full:.1f}" if full > 0 else "-"])
    if totals["full"] <= 0:
        raise own.CheckFailed("full-load standard-cell power is not above zero")
    ratio = 100 * totals["idle"] / totals["full"]
    rows.append(["all levels", sum(row[1] for row in rows), f"{totals['idle'] * 1e3:.3f}", f"{totals['full'] * 1e3:.3f}",
                 f"{ratio:.1f}"])
    split = []
    for name in ("idle", "full"):
        cells = [sum(results[name][0][level][index] for level in results[name][0]) * 1e3 for index in range(3)]
        split.append(f"{name}: internal {cells[0]:.3f}, switching {cells[1]:.3f}, leakage {cells[2]:.3f} mW; "
                     f"16 SRAMs {results[name][1][0] * 1e3:.3f} mW left out; "
                     f"{results[name][2][0]} pins annotated, {results[name][2][1]} SRAM pins not; "
                     f"window {windows[name][0] / 1e3:.1f} to {windows[name][1] / 1e3:.1f} us")
    source = (f"netlists {args.top_netlist} and {args.link_netlist} without parasitics (not a sign-off figure)"
              if args.no_parasitics else f"{args.top_netlist} and {args.link_netlist} with {TYPICAL} SPEF")
    summary = (f"idle_power: {source}; {cell_count} cell models from {LIBS[0].name}, bench of {own.DESIGN.name} {built}; "
               f"limit {args.limit:g}%{'; workload activity used as idle (negative case)' if args.negative else ''}\n"
               + own.table(rows, ["level", "cells", "idle mW", "full mW", "idle/full %"]) + "\n" + "\n".join(split))
    return summary, ratio <= args.limit


if __name__ == "__main__":
    arguments_given = arguments()
    own.main("idle_power" + arguments_given.tag, lambda out: body(arguments_given, out))
