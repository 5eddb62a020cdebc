#!/usr/bin/env python3
"""Read the hand-off views of both levels back and hold them to the sign-off figures.

Exit 1 when a view or figure fails, 2 when the check cannot run.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("srx_link", "srx_top")
MODES = ("func", "shift")

# Short name, the sign-off command's name, the SRAM view's name and the
# capacitance scale of the sign-off command's extraction
CORNERS = (
    ("slow", "slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    ("typ", "typ_1p20V_25C", "typ_1p20V_25C", 1.0),
    ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
)

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TIMEOUT = 1200


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, environment, log):
    """Runs a tool session, keeps its log and returns the lines that start with VIEW."""
    merged = dict(os.environ, **environment)
    try:
        result = subprocess.run(command, env=merged, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(log)}: timed out after {TIMEOUT} s")
    with open(log, "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0 or "VIEW done" not in result.stdout:
        raise Failure(f"{os.path.basename(log)}: the session stopped (exit {result.returncode}), see {log}")
    return result.stdout


class Check:
    def __init__(self, options):
        self.options = options
        self.rows = []
        self.failures = []
        self.notes = []
        self.replaced = dict(item.split("=", 1) for item in options.replace)
        self.logs = os.path.join(options.views, "readback")
        os.makedirs(self.logs, exist_ok=True)

    def fail(self, text):
        self.failures.append(text)

    def view(self, level, name):
        """The path of a hand-off view, or of its stand-in for a negative case."""
        if name in self.replaced:
            return self.replaced[name]
        return os.path.join(self.options.views, level, name)

    def expected(self, level):
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_synth_prescan.v"]
        for short, *_ in CORNERS:
            names += [f"{level}_{short}.lib", f"{level}_{short}.spef"]
            names += [f"{level}_{mode}_{short}.sdc" for mode in MODES]
        return names

    def libraries(self, level, corner):
        """Cell libraries that a level reads at a corner, below its own view."""
        short, name, sram, _ = corner
        libs = [os.path.join(self.options.platform_libs, f"sg13g2_stdcell_{name}.lib")]
        if level == "srx_link":
            libs.append(f"{self.options.sram_lib}_{sram}.lib")
        else:
            libs.append(self.partition_lib(short))
        return libs

    def partition_lib(self, short):
        return os.path.join(self.options.top_link_libs, f"srx_link_{short}.lib")

    def report(self, level):
        path = os.path.join(self.options.signoff[level], "report.json")
        if not os.path.isfile(path):
            raise Failure(f"missing: {path}")
        with open(path) as stream:
            return json.load(stream)

    # Files and sections

    def files(self):
        for level in LEVELS:
            for name in self.expected(level):
                path = self.view(level, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    self.fail(f"{level}: {name} missing or empty")

    def relative(self, path):
        return os.path.normpath(os.path.relpath(os.path.abspath(path), self.options.root))

    def manifest(self):
        """Copies equal their source, and any source the sign-off command recorded equals its record."""
        path = os.path.join(self.options.views, "manifest.txt")
        if not os.path.isfile(path):
            self.fail("manifest.txt missing")
            return
        recorded = {}
        for level in LEVELS:
            for key, value in self.report(level)["inputs"].items():
                recorded.setdefault(self.relative(key), set()).add(value)
        sources = {}
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                view, kind, source = line.split()
                source = self.relative(source)
                sources[view] = source
                level, name = view.split("/")
                copy = self.view(level, name)
                if kind == "copy":
                    if os.path.isfile(copy) and sha256(copy) != sha256(source):
                        self.fail(f"{view} differs from its source {source}")
                    self.signed(copy, source, recorded, view)
                else:
                    self.signed(source, source, recorded, f"{view}, written from {source}")
        # The partition Liberty that the top's views are written from
        views = self.relative(self.options.views)
        for short, *_ in CORNERS:
            lib = self.partition_lib(short)
            source = self.relative(lib)
            if source.startswith(views + os.sep):
                source = sources.get(source[len(views) + 1:], source)
            if source not in recorded:
                self.fail(f"the top's sign-off did not read {source}, which the top's views are written from")
            self.signed(lib, source, recorded, f"partition Liberty {short} read by the top")

    def signed(self, path, source, recorded, label):
        key = os.path.normpath(source)
        if key in recorded and os.path.isfile(path) and sha256(path) not in recorded[key]:
            if path.endswith(".sdc") and self.comments_only(path, key, recorded[key]):
                note = f"{source} differs from the file that the sign-off command judged in comments only"
                if note not in self.notes:
                    self.notes.append(note)
            else:
                self.fail(f"{label}: not the {source} that the sign-off command judged")
        if key in recorded:
            self.judged += 1

    def comments_only(self, path, key, hashes):
        """The committed file is the judged one, and the working copy differs from it in comments only."""
        committed = subprocess.run(["git", "-C", self.options.root, "show", f"HEAD:{key}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.DEVNULL)
        if committed.returncode != 0 or hashlib.sha256(committed.stdout).hexdigest() not in hashes:
            return False

        def statements(text):
            return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]

        with open(path) as stream:
            return statements(stream.read()) == statements(committed.stdout.decode())

    def spef(self, level):
        for short, _, _, scale in CORNERS:
            path = self.view(level, f"{level}_{short}.spef")
            if not os.path.isfile(path):
                continue
            header = {}
            nets = 0
            with open(path, errors="replace") as stream:
                for line in stream:
                    if line.startswith("*D_NET"):
                        nets += 1
                    elif nets == 0:
                        match = re.match(r"\*(DESIGN|C_UNIT)\s+(.*)", line)
                        if match:
                            header[match.group(1)] = match.group(2).strip()
            if header.get("DESIGN", "").strip('"') != level:
                self.fail(f"{level}_{short}.spef: design {header.get('DESIGN')}, not {level}")
            unit = header.get("C_UNIT", "").split()
            if len(unit) != 2 or abs(float(unit[0]) - scale) > 1e-6 or unit[1] != "PF":
                self.fail(f"{level}_{short}.spef: *C_UNIT {' '.join(unit)}, not the {short} extraction ({scale} PF)")
            if nets == 0:
                self.fail(f"{level}_{short}.spef: no *D_NET section")

    def gds(self, level):
        """The stream holds a structure named after the level."""
        path = self.view(level, f"{level}.gds")
        if not os.path.isfile(path):
            return
        names = set()
        with open(path, "rb") as stream:
            data = stream.read()
        at = 0
        ended = False
        while at + 4 <= len(data):
            length = int.from_bytes(data[at:at + 2], "big")
            record = data[at + 2:at + 4]
            if length < 4:
                break
            if record == b"\x06\x06":
                names.add(data[at + 4:at + length].rstrip(b"\0").decode(errors="replace"))
            if record == b"\x04\x00":
                ended = True
                break
            at += length
        if not ended:
            self.fail(f"{level}.gds: stream ends without ENDLIB")
        if level not in names:
            self.fail(f"{level}.gds: no structure {level}")

    def sdc(self, level):
        for mode in MODES:
            for short, *_ in CORNERS:
                name = f"{level}_{mode}_{short}.sdc"
                path = self.view(level, name)
                if not os.path.isfile(path):
                    continue
                with open(path) as stream:
                    text = stream.read()
                for word in ("source", "at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "SIGNOFF_"):
                    if re.search(rf"(^|\W){re.escape(word)}", text, re.M):
                        self.fail(f"{name}: still refers to '{word}', so it needs the sign-off helper")
                if "create_clock" not in text:
                    self.fail(f"{name}: no clock")
                held = 1 if mode == "shift" else 0
                for port in ("scan_en", "test_mode"):
                    if f"set_case_analysis {held} [get_ports {{{port}}}]" not in text:
                        self.fail(f"{name}: {port} is not held at {held} in {mode} mode")

    def liberty(self, level):
        """Each corner's model reads, and its delays order slow, typical, fast."""
        averages = {}
        for short, *_ in CORNERS:
            name = f"{level}_{short}.lib"
            path = self.view(level, name)
            if not os.path.isfile(path):
                continue
            output = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "read_liberty.tcl")],
                         {"VIEW_LIB": path, "VIEW_DESIGN": level},
                         os.path.join(self.logs, f"liberty_{level}_{short}.log"))
            match = re.search(r"^VIEW liberty (\S+) (\d+)", output, re.M)
            if not match or int(match.group(2)) == 0:
                self.fail(f"{name}: no cell {level} with pins")
            with open(path) as stream:
                text = stream.read()
            values = []
            for table in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(([^)]*)\)", text):
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table.group(1))]
            if not values:
                self.fail(f"{name}: no delay tables")
                continue
            averages[short] = sum(values) / len(values)
        if len(averages) == 3:
            line = ", ".join(f"{short} {averages[short]:.4f} ns" for short in averages)
            self.notes.append(f"{level} Liberty mean cell delay: {line}")
            if not averages["slow"] > averages["typ"] > averages["fast"]:
                self.fail(f"{level} Liberty: delays do not order slow > typ > fast ({line})")

    def lef(self):
        pairs = []
        for level in LEVELS:
            path = self.view(level, f"{level}.lef")
            if os.path.isfile(path):
                pairs += [path, level]
        output = run(["openroad", "-no_init", "-no_splash", "-threads", str(self.options.threads), "-exit",
                      os.path.join(SCRIPTS, "read_lef.tcl")],
                     {"VIEW_TECH_LEF": self.options.tech_lef, "VIEW_LEFS": " ".join(pairs)},
                     os.path.join(self.logs, "lef.log"))
        found = {}
        for match in re.finditer(r"^VIEW lef (\S+) (.*)$", output, re.M):
            found[match.group(1)] = match.group(2).split()
        for level in LEVELS:
            fields = found.get(level)
            if not fields or fields[0] == "missing":
                self.fail(f"{level}.lef: no macro {level}")
                continue
            kind, width, height, signals, supplies = fields
            if kind != "BLOCK" or float(width) <= 0 or float(height) <= 0 or int(signals) == 0:
                self.fail(f"{level}.lef: {kind} {width} x {height} um, {signals} signal pins")
            self.notes.append(f"{level}.lef: {kind} {width} x {height} um, {signals} signal and {supplies} supply pins")
            self.lef_pins[level] = int(signals)

    def netlists(self, level):
        """The final netlist is stitched and the synthesized one is not, and both link."""
        typ = CORNERS[1]
        for name, stitched in ((f"{level}.v", True), (f"{level}_synth_prescan.v", False)):
            path = self.view(level, name)
            if not os.path.isfile(path):
                continue
            output = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "read_netlist.tcl")],
                         {"VIEW_LIBS": " ".join(self.libraries(level, typ)), "VIEW_NETLIST": path, "VIEW_DESIGN": level},
                         os.path.join(self.logs, f"netlist_{name}.log"))
            if re.search(r"^(Warning|Error).*(not found|unresolved|undefined)", output, re.M):
                self.fail(f"{name}: does not link against its libraries")
            match = re.search(r"^VIEW netlist (\d+) (\d+) (\d+)", output, re.M)
            total, scan, ports = (int(group) for group in match.groups())
            self.notes.append(f"{name}: {total} instances, {scan} scan flops, {ports} ports")
            if stitched and scan == 0:
                self.fail(f"{name}: no scan flop, so not the netlist as built")
            if not stitched and scan != 0:
                self.fail(f"{name}: {scan} scan flops, so not the netlist before scan")
            if stitched and level in self.lef_pins and self.lef_pins[level] != ports:
                self.fail(f"{name}: {ports} ports against {self.lef_pins[level]} signal pins in {level}.lef")

    # Timing

    def session(self, level, mode, corner):
        short, name, _, _ = corner
        log = os.path.join(self.logs, f"timing_{level}_{mode}_{short}.log")
        output = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "read_back.tcl")],
                     {"VIEW_LIBS": " ".join(self.libraries(level, corner)),
                      "VIEW_NETLIST": self.view(level, f"{level}.v"), "VIEW_DESIGN": level,
                      "VIEW_SPEF": self.view(level, f"{level}_{short}.spef"),
                      "VIEW_SDC": self.view(level, f"{level}_{mode}_{short}.sdc")}, log)
        spef_part = output.split("VIEW spef", 1)[1].split("VIEW sdc", 1)[0]
        sdc_part = output.split("VIEW sdc", 1)[1].split("VIEW sdc read", 1)[0]
        worst = {side: float(value) for side, value in re.findall(r"^VIEW worst (max|min) (\S+)", output, re.M)}
        return spef_part, sdc_part, worst

    def diodes(self, level):
        """Antenna diodes of the layout, from the netlist that the sign-off command wrote of it."""
        path = os.path.join(self.options.signoff[level], "layout", "final.v")
        if not os.path.isfile(path):
            raise Failure(f"missing: {path}")
        with open(path) as stream:
            return set(re.findall(r"^\s*sg13g2_antenna\w*\s+(\S+)\s*\(", stream.read(), re.M))

    def timing(self):
        reports = {level: self.report(level) for level in LEVELS}
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.options.jobs) as pool:
            for level in LEVELS:
                for mode in MODES:
                    for corner in CORNERS:
                        jobs[(level, mode, corner)] = pool.submit(self.session, level, mode, corner)
        tolerance = self.options.tolerance_ps
        for (level, mode, corner), job in jobs.items():
            short, name, _, _ = corner
            try:
                spef_part, sdc_part, worst = job.result()
            except Failure as failure:
                self.fail(str(failure))
                continue
            missing = set(re.findall(r"^Warning.* (?:instance|net|pin) (\S+?)(?::\S+)? not found", spef_part, re.M))
            others = sorted(missing - self.diodes(level))
            if others:
                self.fail(f"{level} {mode} {short}: {len(others)} SPEF names not in the netlist, first: {others[0]}")
            if missing and mode == "func" and short == "slow":
                self.notes.append(f"{level}.v: {len(missing)} antenna diodes of the layout and SPEF are not in it")
            unmatched = [line for line in sdc_part.splitlines() if re.match(r"(Warning|Error)", line)]
            if unmatched:
                self.fail(f"{level}_{mode}_{short}.sdc: {len(unmatched)} warnings on reading, first: {unmatched[0]}")
            figures = reports[level]["figures"]
            for check, side in (("setup", "max"), ("hold", "min")):
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    self.fail(f"{level}: the sign-off report has no {key}")
                    continue
                if side not in worst:
                    self.fail(f"{level} {mode} {short}: no {check} slack read back")
                    continue
                signed = figures[key]
                difference = (worst[side] - signed) * 1000
                verdict = "pass" if abs(difference) <= tolerance else "FAIL"
                self.rows.append((mode, short, level, check, signed, worst[side], difference, verdict))
                if verdict == "FAIL":
                    self.fail(f"{level} {mode} {short} {check}: {worst[side]:.4f} ns read back against "
                              f"{signed:.4f} ns at sign-off ({difference:+.2f} ps)")

    def run(self):
        self.lef_pins = {}
        self.judged = 0
        self.files()
        self.manifest()
        self.notes.append(f"{self.judged} views or their sources carry the sign-off command's record of them")
        for level in LEVELS:
            self.spef(level)
            self.gds(level)
            self.sdc(level)
            self.liberty(level)
        self.lef()
        for level in LEVELS:
            self.netlists(level)
        self.timing()

    def write(self, stream):
        print(f"Hand-off views in {self.options.views} read back against the sign-off runs "
              f"{self.options.signoff['srx_link']} and {self.options.signoff['srx_top']}, "
              f"tolerance {self.options.tolerance_ps:g} ps (flow/scripts/views/check_views.py)", file=stream)
        print("", file=stream)
        header = ("mode", "corner", "level", "check", "sign-off ns", "view ns", "difference ps", "verdict")
        rows = [header] + [(mode, corner, level, check, f"{signed:.4f}", f"{view:.4f}", f"{difference:+.2f}", verdict)
                           for mode, corner, level, check, signed, view, difference, verdict in sorted(self.rows)]
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        for index, row in enumerate(rows):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), file=stream)
            if index == 0:
                print("  ".join("-" * width for width in widths), file=stream)
        print("", file=stream)
        for note in self.notes:
            print(f"note: {note}", file=stream)
        for failure in self.failures:
            print(f"FAIL: {failure}", file=stream)
        verdict = "FAIL" if self.failures else "PASS"
        print(f"VIEWS {verdict}: {len(self.rows)} figures, {len(self.failures)} failures", file=stream)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="the project's root")
    parser.add_argument("--views", required=True, help="hand-off folder with srx_link/ and srx_top/")
    parser.add_argument("--link-signoff", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--top-link-libs", required=True, help="folder of the partition Liberty that the top reads")
    parser.add_argument("--platform-libs", required=True, help="folder of the standard-cell Liberty")
    parser.add_argument("--sram-lib", required=True, help="SRAM Liberty path without its corner suffix")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4, help="threads of each openroad session")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at a time")
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=PATH",
                        help="read PATH in place of the view NAME (negative cases)")
    parser.add_argument("--out", required=True, help="the read-back table")
    options = parser.parse_args()
    options.signoff = {"srx_link": options.link_signoff, "srx_top": options.top_signoff}

    check = Check(options)
    status = 0
    try:
        check.run()
    except Failure as failure:
        check.fail(str(failure))
        status = 2
    except Exception as error:
        check.fail(f"the check stopped: {type(error).__name__}: {error}")
        status = 2
    with open(options.out, "w") as stream:
        check.write(stream)
    check.write(sys.stdout)
    if status == 0 and check.failures:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
