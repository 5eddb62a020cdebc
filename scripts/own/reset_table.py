#!/usr/bin/env python3
"""Recovery and removal tables in reStructuredText from the own reset timing check."""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DOMAINS = ["pclk", "aclk", "lclk0", "lclk1", "lclk2", "lclk3"]
CORNERS = ["slow", "fast"]
ROLES = ["recovery", "removal", "bounded"]


class BadInput(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, default=ROOT / "build/own/reset_timing",
                        help="output folder of flat_sta.py reset_timing")
    return parser.parse_args()


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BadInput(f"missing: {path}")
    return path.read_text(errors="replace")


def session(folder, mode, corner):
    """Worst slack and pin by (role, clock), and the pin counts, of one sta session."""
    path = folder / f"{mode}_{corner}.log"
    lines = [line.split()[1:] for line in read(path).splitlines() if line.startswith("OWN ")]
    if any(line[:1] == ["error"] for line in lines):
        raise BadInput(f"{path}: the session reported an error")
    if not lines or lines[-1] != ["done"]:
        raise BadInput(f"{path}: the session did not finish its report")
    worst = {}
    totals = None
    for line in lines[:-1]:
        if line[0] == "reset":
            if len(line) != 9 or line[3] != "slack" or line[5] != "pins" or line[7] != "worst":
                raise BadInput(f"{path}: unparsed line: OWN {' '.join(line)}")
            try:
                worst[(line[1], line[2])] = (float(line[4]), int(line[6]), line[8])
            except ValueError:
                raise BadInput(f"{path}: unparsed figures: OWN {' '.join(line)}")
        elif line[0] == "pins":
            if len(line) != 7 or line[1::2] != ["total", "held", "untimed"]:
                raise BadInput(f"{path}: unparsed line: OWN {' '.join(line)}")
            try:
                totals = {name: int(value) for name, value in zip(line[1::2], line[2::2])}
            except ValueError:
                raise BadInput(f"{path}: unparsed pin counts: OWN {' '.join(line)}")
    if totals is None:
        raise BadInput(f"{path}: no pin count")
    return worst, totals


def list_table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text)


def main():
    args = arguments()
    summary = read(args.folder / "summary.txt").splitlines()
    if not summary[0].startswith("reset_timing on ") or summary[-1] not in ("OWN reset_timing PASS",
                                                                            "OWN reset_timing FAIL"):
        raise BadInput(f"{args.folder / 'summary.txt'}: not a finished reset_timing summary")

    recovery_rows, bound_rows, counts = [], [], []
    for corner in CORNERS:
        worst, totals = session(args.folder, "func", corner)
        for domain in DOMAINS:
            for role in ROLES:
                if (role, domain) not in worst:
                    raise BadInput(f"func_{corner}.log: no {role} figure for {domain}")
        for domain in DOMAINS:
            recovery, pins, recovery_pin = worst[("recovery", domain)]
            removal, removal_pins, removal_pin = worst[("removal", domain)]
            if removal_pins != pins:
                raise BadInput(f"func_{corner}.log: {domain} has {pins} recovery and {removal_pins} removal pins")
            recovery_rows.append([f"``{domain}``", corner, f"{pins:,}", f"{recovery:+.3f}", f"``{recovery_pin}``",
                                  f"{removal:+.3f}", f"``{removal_pin}``"])
        for domain in DOMAINS:
            bound, pins, bound_pin = worst[("bounded", domain)]
            bound_rows.append([f"``{domain}``", corner, str(pins), f"{bound:+.3f}", f"``{bound_pin}``"])
        counts.append((corner, totals))

    for corner in CORNERS:
        shift_path = args.folder / f"shift_{corner}.log"
        _, totals = session(args.folder, "shift", corner)
        if totals["held"] != totals["total"]:
            raise BadInput(f"{shift_path}: {totals['total'] - totals['held']} reset pins not held in shift")

    source = args.folder.relative_to(ROOT) if args.folder.is_relative_to(ROOT) else args.folder
    pin_counts = "; ".join(f"func {corner}: {totals['total']:,} reset pins, {totals['held']:,} tied or held, "
                           f"{totals['untimed']} untimed" for corner, totals in counts)
    print(f".. Printed by scripts/own/reset_table.py from {source} ({summary[-1]}; {pin_counts})")
    print()
    print(list_table(["domain", "corner", "reset pins", "recovery (ns)", "worst recovery pin",
                      "removal (ns)", "worst removal pin"], recovery_rows))
    print()
    print(list_table(["domain", "corner", "synchronizer pins", "slack to 10 ns (ns)", "worst pin"], bound_rows))


if __name__ == "__main__":
    try:
        main()
    except BadInput as error:
        print(f"reset_table: {error}", file=sys.stderr)
        sys.exit(2)
