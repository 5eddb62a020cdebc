#!/usr/bin/env python3
"""Antenna ratios of the top's GDS with a protection diode counted only where it
stands on the net's own gate side: the kit's antenna deck with its diode
credit taken away, as the sign-off command's guidance for IHP SG13G2
('signoff help closing', section ihp-sg13g2) gives it.

The kit's deck credits a diode to any gate that a net reaches, even one that
only a higher metal joins to the diode, so the nets that cross a partition's
edge can pass it while the partition's own diodes do not protect them during
the lower metal steps. The strict copy is written at run time from the kit's
deck in $PDK_ROOT; no file of the kit is kept in the project. The sign-off
command's guidance lets a ratio of up to 220 stand against the kit's limit
of 200: ratios over 220 fail the check, and those over 200 are listed.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own

DECK = own.PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
KIT_LIMIT = 200.0
ALLOWED = 220.0
TIMEOUT = 5400

# The three edits of the guidance, each of which must hit the kit's deck
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def strict_deck(path):
    text = own.need(DECK).read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise own.CheckFailed(f"the kit's antenna deck has {found} places of {old!r}, not {count}")
        text = text.replace(old, new)
    lines = text.splitlines()
    script_dir = [index for index, line in enumerate(lines) if re.match(r"^\s*script_dir = ", line)]
    if len(script_dir) != 1:
        raise own.CheckFailed(f"the kit's antenna deck has {len(script_dir)} script_dir lines, not 1")
    lines[script_dir[0]] = f"script_dir = '{DECK.parent}'"
    path.write_text("\n".join(lines) + "\n")


def parse(report):
    """(category, cell, ratio, polygon) of every marker in a KLayout report."""
    text = own.need(report).read_text()
    if "<report-database>" not in text or "<items>" not in text and "<items/>" not in text:
        raise own.CheckFailed(f"{report} is not a KLayout report database")
    markers = []
    for body in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']+)'?</category>", body)
        cell = re.search(r"<cell>([^<]*)</cell>", body)
        if not category or not cell:
            raise own.CheckFailed(f"unparsed marker in {report}: {body[:200]!r}")
        category = category.group(1)
        polygon = re.search(r"<value>polygon: \(([^;)]*)", body)
        where = polygon.group(1) if polygon else "?"
        layer = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not layer:
            # Any other rule of the deck counts as over the limit
            markers.append((category, cell.group(1), float("inf"), where))
            continue
        name = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
                "TopMetal1": "tm1", "TopMetal2": "tm2"}.get(layer.group(1))
        key = "m1_ratio" if name == "m1" else f"sum_m1_{name}"
        value = re.search(r"\[#" + re.escape(key) + r"\] float: ([0-9.eE+-]+)", body)
        if not name or not value:
            raise own.CheckFailed(f"no {key} on a {category} marker in {report}")
        markers.append((category, cell.group(1), own.number(value.group(1), key), where))
    return markers


def write_bad(path):
    """A report with one Metal3 marker at a ratio of 300."""
    path.write_text(
        '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <top-cell>own_bad</top-cell>\n <items>\n'
        "  <item>\n   <category>'Ant.b_Metal3'</category>\n   <cell>own_bad</cell>\n   <values>\n"
        "    <value>polygon: (0,0;0,1;1,1;1,0)</value>\n    <value>[#sum_m1_m3] float: 300</value>\n"
        "   </values>\n  </item>\n </items>\n</report-database>\n")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, default=own.ROOT / "build/top/results/ihp-sg13g2/srx_top/base/6_final.gds")
    parser.add_argument("--top", default="srx_top")
    parser.add_argument("--report", type=Path, help="judge this report instead of running the deck")
    parser.add_argument("--negative", action="store_true", help="judge a report with one marker at 300")
    parser.add_argument("--tag", default="")
    return parser.parse_args()


def body(args, out):
    if args.negative:
        args.report = out / "antenna_bad.lyrdb"
        write_bad(args.report)
    if args.report is None:
        deck = out / "antenna_strict.drc"
        strict_deck(deck)
        args.report = out / "antenna.lyrdb"
        if args.report.exists():
            args.report.unlink()
        own.run(["klayout", "-b", "-r", deck, "-rd", f"input={own.need(args.gds)}", "-rd", f"topcell={args.top}",
                 "-rd", f"report={args.report}"], out / "klayout.log", TIMEOUT)
    markers = parse(args.report)
    over_limit = [marker for marker in markers if marker[2] > KIT_LIMIT]
    over_allowed = [marker for marker in markers if marker[2] > ALLOWED]
    rows = [[category, cell, f"{ratio:.1f}", where] for category, cell, ratio, where in
            sorted(markers, key=lambda marker: -marker[2])[:20]]
    worst = max((marker[2] for marker in markers), default=0.0)
    source = args.report if args.negative or args.report != out / "antenna.lyrdb" else args.gds
    summary = (f"strict antenna deck on {source}: {len(markers)} markers, "
               f"{len(over_limit)} over the kit's {KIT_LIMIT:.0f}, {len(over_allowed)} over {ALLOWED:.0f}; "
               f"worst ratio {worst:.1f}")
    if rows:
        summary += "\n" + own.table(rows, ["rule", "cell", "ratio", "marker at"])
    return summary, not over_allowed


if __name__ == "__main__":
    arguments_given = arguments()
    own.main("antenna_strict" + arguments_given.tag, lambda out: body(arguments_given, out))
