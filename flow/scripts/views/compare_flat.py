#!/usr/bin/env python3
"""Compare the top's timing through the partition abstract with the flat timing of the whole design."""

import argparse
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flat_figures(folder):
    """{(mode, corner, check): slack} from the flat timing check's summary."""
    path = os.path.join(folder, "summary.txt")
    figures = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"(func|shift)\s+(slow|fast)\s+(setup|hold)\s+(-?\d+\.\d+)", line)
            if match:
                figures[match.groups()[:3]] = float(match.group(4))
    return figures


def flat_worst(folder, mode, corner, check):
    """Start and end of the worst path in the flat check's log."""
    path = os.path.join(folder, f"{mode}_{corner}.log")
    with open(path) as stream:
        text = stream.read()
    wanted = "max" if check == "setup" else "min"
    found = None
    for block in re.split(r"\n(?=Startpoint:)", text)[1:]:
        kind = re.search(r"Path Type: (\w+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not kind or not slack or kind.group(1) != wanted:
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        if found is None or float(slack.group(1)) < found[0]:
            found = (float(slack.group(1)), start, end)
    return found


def abstract_worst(folder, mode, corner, check):
    """Start and end of the worst path in the sign-off command's timing facts."""
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    side = "max" if check == "setup" else "min"
    found = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            slack = float(fields[4])
            if found is None or slack < found[0]:
                found = (slack, fields[6], fields[5])
    return found


def where(start, end):
    """Where a flat path runs relative to the partition copies."""
    inside = [re.match(r"(u_link\d+)/", pin) for pin in (start, end)]
    if all(inside) and inside[0].group(1) == inside[1].group(1):
        return f"inside {inside[0].group(1)}"
    if any(inside):
        return "across a partition edge"
    return "top logic only"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="the flat timing check's result folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(os.path.join(options.top_signoff, "report.json")) as stream:
        figures = json.load(stream)["figures"]
    flat = flat_figures(options.flat)

    rows = []
    paths = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures or (mode, corner, check) not in flat:
                    print(f"missing: {key} or the flat figure of {mode} {corner} {check}", file=sys.stderr)
                    return 2
                abstract = figures[key]
                whole = flat[(mode, corner, check)]
                rows.append((mode, corner, check, f"{abstract:.3f}", f"{whole:.3f}", f"{(whole - abstract) * 1000:+.0f}"))
                inside = abstract_worst(options.top_signoff, mode, corner, check)
                across = flat_worst(options.flat, mode, corner, check)
                paths.append((mode, corner, check, inside, across))

    header = ("mode", "corner", "check", "abstract ns", "flat ns", "flat - abstract ps")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    with open(options.out, "w") as stream:
        print("srx_top timing through the partition abstract against flat timing "
              "(flow/scripts/views/compare_flat.py)", file=stream)
        print("", file=stream)
        print(f"Abstract: the top's sign-off run {options.top_signoff}, which times each srx_link copy by its "
              "Liberty view and so stops at the partition pins.", file=stream)
        print(f"Flat: the project's flat timing check in {options.flat}, which reads the final netlists and "
              "SPEF of both levels and times the paths inside the four copies too. Its figures were read, "
              "not run again.", file=stream)
        print("", file=stream)
        for index, row in enumerate(table):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), file=stream)
            if index == 0:
                print("  ".join("-" * width for width in widths), file=stream)
        print("", file=stream)
        print("Worst paths", file=stream)
        for mode, corner, check, inside, across in paths:
            print(f"  {mode} {corner} {check}", file=stream)
            print(f"    abstract {inside[0]:.3f} ns  {inside[1]} -> {inside[2]}", file=stream)
            if across:
                print(f"    flat     {across[0]:.3f} ns  {across[1]} -> {across[2]}  ({where(across[1], across[2])})",
                      file=stream)
            else:
                print("    flat     no path report in the log", file=stream)
    with open(options.out) as stream:
        sys.stdout.write(stream.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
