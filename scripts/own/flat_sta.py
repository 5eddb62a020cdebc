#!/usr/bin/env python3
"""Flat timing, clock tree, reset and clock slew checks across the hierarchy."""
import argparse
import re
from pathlib import Path

import own

TARGETS = {
    # clock pattern: skew limit, insertion limit, where insertion starts
    "lclk": (0.6, 2.7, "partition pin"),
    "aclk": (0.6, 2.7, "block pin"),
    "pclk": (0.8, 5.1, "block pin"),
}
SCRIPTS = {"flat_timing": "flat_timing.tcl", "clock_tree": "clock_tree.tcl",
           "reset_timing": "reset_timing.tcl", "clock_slew": "clock_tree.tcl"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(SCRIPTS))
    parser.add_argument("--level", choices=["top", "link"], default="top",
                        help="top: the flat design of srx_top and four srx_link copies; link: the partition alone")
    parser.add_argument("--top-out", type=Path, default=own.TOP_OUT, help="signoff out folder of the top")
    parser.add_argument("--link-out", type=Path, default=own.LINK_OUT, help="signoff out folder of the partition")
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "LINK"), type=Path,
                        help="try on netlists without parasitics (not a sign-off figure)")
    parser.add_argument("--extra-sdc", type=Path, help="constraints read last (negative cases)")
    parser.add_argument("--sdc-dir", type=Path, default=own.ROOT / "constraints", help="where clock slew limits are looked for")
    parser.add_argument("--tag", default="", help="suffix of the output folder")
    parser.add_argument("--modes", nargs="+", default=own.MODES)
    return parser.parse_args()


def sessions(args, out):
    """One sta session a mode and corner; returns {(mode, corner): OWN lines}."""
    if args.netlists:
        top_netlist, link_netlist = args.netlists
    else:
        top_netlist, link_netlist = args.top_out / "layout/final.v", args.link_out / "layout/final.v"
    files = [link_netlist] + ([top_netlist] if args.level == "top" else [])
    for path in files:
        own.need(path)
    jobs = []
    for mode in args.modes:
        for corner, setting in own.CORNERS.items():
            env = {"OWN_LEVEL": args.level, "OWN_MODE": mode, "OWN_CORNER": corner, "OWN_ROOT": str(own.ROOT),
                   "OWN_LIBS": " ".join(str(own.need(lib)) for lib in setting["libs"]),
                   "OWN_TOP_NETLIST": str(top_netlist), "OWN_LINK_NETLIST": str(link_netlist),
                   "OWN_EXTRA_SDC": str(args.extra_sdc or "")}
            if args.netlists:
                env["OWN_PARASITICS"] = "none"
            else:
                env["OWN_LINK_SPEF"] = str(own.need(args.link_out / f"parasitics/{setting['spef']}.spef"))
                if args.level == "top":
                    env["OWN_TOP_SPEF"] = str(own.need(args.top_out / f"parasitics/{setting['spef']}.spef"))
            jobs.append((mode, corner, env))

    def one(job):
        mode, corner, env = job
        log = out / f"{mode}_{corner}.log"
        text = own.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", own.ROOT / "scripts/own" / SCRIPTS[args.check]],
                       log, timeout=3600, env=env)
        return (mode, corner), (own.own_lines(text, log), text)

    return dict(own.parallel(one, jobs))


def source_note(args):
    if args.netlists:
        return f"netlists {args.netlists[0]} and {args.netlists[1]} without parasitics (not a sign-off figure)"
    return f"final netlists and SPEF of {args.top_out if args.level == 'top' else ''} {args.link_out}".replace("  ", " ")


def flat_timing(args, out):
    rows, passed = [], True
    for (mode, corner), (lines, _) in sessions(args, out).items():
        found = {line[0]: line for line in lines}
        for check in ("setup", "hold"):
            if check not in found:
                raise own.CheckFailed(f"no {check} line in {mode} {corner}")
            line = found[check]
            wns, tns, count = own.number(line[2], "wns"), own.number(line[4], "tns"), int(line[6])
            ok = wns >= 0.0
            passed &= ok
            rows.append([mode, corner, check, f"{wns:.3f}", f"{tns:.3f}", count, "pass" if ok else "FAIL"])
    return rows, ["mode", "corner", "check", "WNS ns", "TNS ns", "negative endpoints", "verdict"], passed


def reset_timing(args, out):
    rows, passed = [], True
    for (mode, corner), (lines, _) in sessions(args, out).items():
        totals = [line for line in lines if line[0] == "pins"]
        if len(totals) != 1:
            raise own.CheckFailed(f"no pin count in {mode} {corner}")
        total, held, untimed = int(totals[0][2]), int(totals[0][4]), int(totals[0][6])
        if untimed:
            passed = False
            rows.append([mode, corner, "untimed", "-", "-", untimed, "FAIL"])
        for line in lines:
            if line[0] != "reset":
                continue
            if len(line) != 9:
                raise own.CheckFailed(f"unparsed line: {' '.join(line)}")
            role, clock, slack, pins, worst = line[1], line[2], own.number(line[4], "slack"), int(line[6]), line[8]
            ok = slack >= 0.0
            passed &= ok
            rows.append([mode, corner, role, clock, f"{slack:.3f}", pins, "pass" if ok else "FAIL", worst])
        rows.append([mode, corner, "tied or held", "-", "-", held, "-", f"of {total} reset pins"])
    return rows, ["mode", "corner", "check", "clock", "worst slack ns", "pins", "verdict", "worst pin"], passed


def target(clock):
    for prefix, value in TARGETS.items():
        if clock.startswith(prefix):
            return value
    raise own.CheckFailed(f"clock {clock} has no target")


def clock_tree(args, out):
    rows, passed = [], True
    for (mode, corner), (lines, _) in sessions(args, out).items():
        clocks = {line[1]: line for line in lines if line[0] == "clock"}
        parts = [line for line in lines if line[0] == "part"]
        if not clocks:
            raise own.CheckFailed(f"no clock measured in {mode} {corner}")
        for name, line in sorted(clocks.items()):
            skew_limit, insertion_limit, start = target(name)
            low, high, source = own.number(line[7], "min"), own.number(line[9], "max"), own.number(line[5], "source")
            skew = high - low
            if start == "partition pin":
                entries = [own.number(part[6], "entry") for part in parts if part[1] == name and part[2] != "top"]
                if args.level == "link":
                    entries = [source]
                if len(entries) != 1:
                    raise own.CheckFailed(f"{name} enters {len(entries)} partitions, not one")
                insertion = high - entries[0]
            else:
                insertion = high - source
            ok = skew <= skew_limit and insertion <= insertion_limit
            passed &= ok
            rows.append([mode, corner, name, int(line[3]), f"{skew:.3f} / {skew_limit}",
                         f"{insertion:.3f} / {insertion_limit} from the {start}", "pass" if ok else "FAIL"])
    return rows, ["mode", "corner", "clock", "sinks", "skew ns / limit", "insertion ns / limit", "verdict"], passed


def slew_limits(sdc_dir):
    """{clock or '*': limit} from every set_max_transition -clock_path in the SDCs."""
    files = sorted(sdc_dir.glob("*.sdc"))
    if not files:
        raise own.CheckFailed(f"missing: no SDC in {sdc_dir}")
    limits = {}
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            code = line.split("#", 1)[0]
            if "set_max_transition" not in code:
                continue
            if "-clock_path" not in code:
                continue
            match = re.fullmatch(r"\s*set_max_transition\s+(?:-clock_path\s+)?([\d.]+)\s+(?:-clock_path\s+)?"
                                 r"\[(all_clocks|get_clocks\s+\{?([\w\s*]+)\}?)\]\s*", code)
            if not match:
                raise own.CheckFailed(f"unparsed line in {path.name}: {line.strip()}")
            value = float(match[1])
            for clock in (["*"] if match[2] == "all_clocks" else match[3].split()):
                limits[clock] = min(value, limits.get(clock, value))
    return files, limits


def clock_slew(args, out):
    files, limits = slew_limits(args.sdc_dir)
    if not limits:
        note = (f"no set_max_transition -clock_path in {', '.join(path.name for path in files)}; "
                "there is no clock slew limit to measure against")
        return [[path.name, "no -clock_path limit"] for path in files], ["SDC read", "finding"], True, note
    rows, passed = [], True
    for (mode, corner), (lines, text) in sessions(args, out).items():
        worst = {}
        for line in text.splitlines():
            if not line.startswith("slew "):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise own.CheckFailed(f"unparsed line: {line}")
            clock, pin, value = fields[1], fields[2], own.number(fields[3], f"slew at {fields[2]}")
            if clock not in worst or value > worst[clock][0]:
                worst[clock] = (value, pin, worst.get(clock, (0, 0, 0))[2] + 1)
            else:
                worst[clock] = (worst[clock][0], worst[clock][1], worst[clock][2] + 1)
        clocks = {line[1] for line in lines if line[0] == "clock"}
        if not clocks or clocks != set(worst):
            raise own.CheckFailed(f"slew lines do not cover every clock in {mode} {corner}")
        for clock, (value, pin, count) in sorted(worst.items()):
            limit = limits.get(clock, limits.get("*"))
            if limit is None:
                continue
            ok = value <= limit
            passed &= ok
            rows.append([mode, corner, clock, count, f"{value:.3f}", limit, "pass" if ok else "FAIL", pin])
    return rows, ["mode", "corner", "clock", "tree pins", "worst slew ns", "limit ns", "verdict", "worst pin"], passed, ""


def main():
    args = arguments()

    def body(out):
        result = globals()[args.check](args, out)
        rows, header, passed = result[:3]
        note = result[3] if len(result) > 3 else ""
        if note:
            text = f"{args.check}: {note}\n"
        else:
            text = f"{args.check} on {source_note(args)}, level {args.level}\n"
        return text + own.table(rows, header), passed

    own.main(args.check + args.tag, body)


if __name__ == "__main__":
    main()
