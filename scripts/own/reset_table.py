#!/usr/bin/env python3
"""Recovery and removal tables in reStructuredText from the own reset timing check."""
import argparse
import datetime
import os
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DOMAINS = ["pclk", "aclk", "lclk0", "lclk1", "lclk2", "lclk3"]
CORNERS = ["slow", "fast"]
ROLES = ["recovery", "removal", "bounded"]
BEGIN = ".. reset tables: begin"
END = ".. reset tables: end"


class BadInput(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, default=ROOT / "build/own/reset_timing",
                        help="output folder of flat_sta.py reset_timing")
    parser.add_argument("--note", type=Path,
                        help="write the tables between the note's marker lines instead of printing them")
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


def shorter(path):
    """A path inside the checkout, relative to it."""
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def tables(folder):
    summary_path = folder / "summary.txt"
    summary = read(summary_path).splitlines()
    if not summary[0].startswith("reset_timing on ") or summary[-1] not in ("OWN reset_timing PASS",
                                                                            "OWN reset_timing FAIL"):
        raise BadInput(f"{summary_path}: not a finished reset_timing summary")

    recovery_rows, bound_rows, counts = [], [], []
    for corner in CORNERS:
        worst, totals = session(folder, "func", corner)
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
        shift_path = folder / f"shift_{corner}.log"
        _, totals = session(folder, "shift", corner)
        if totals["held"] != totals["total"]:
            raise BadInput(f"{shift_path}: {totals['total'] - totals['held']} reset pins not held in shift")

    # The run is named by its summary's first line and the time the summary was written
    run = summary[0].replace(f"{ROOT}/", "")
    written = datetime.datetime.fromtimestamp(summary_path.stat().st_mtime, datetime.timezone.utc)
    pin_counts = "; ".join(f"func {corner}: {totals['total']:,} reset pins, {totals['held']:,} tied or held, "
                           f"{totals['untimed']} untimed" for corner, totals in counts)
    return "\n".join([
        f".. Generated by scripts/own/reset_table.py (make reset-tables) from {shorter(folder)}, the run of",
        f"   {run}, summary written {written:%Y-%m-%d %H:%M} UTC ({summary[-1]}; {pin_counts}).",
        "   Run make reset-tables again rather than editing these tables by hand.",
        "",
        list_table(["domain", "corner", "reset pins", "recovery (ns)", "worst recovery pin",
                    "removal (ns)", "worst removal pin"], recovery_rows),
        "",
        list_table(["domain", "corner", "synchronizer pins", "slack to 10 ns (ns)", "worst pin"], bound_rows),
    ])


def write_note(note, text):
    """Replace what stands between the note's marker lines, and leave the note alone on any fault."""
    lines = read(note).splitlines()
    begins = [n for n, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [n for n, line in enumerate(lines) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise BadInput(f"{note}: needs one '{BEGIN}' line and one '{END}' line after it")
    lines[begins[0] + 1:ends[0]] = ["", text, ""]
    handle, temporary = tempfile.mkstemp(dir=note.parent, prefix=f".{note.name}.")
    with os.fdopen(handle, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.chmod(temporary, note.stat().st_mode & 0o777)
    os.replace(temporary, note)


def main():
    args = arguments()
    text = tables(args.folder)
    if args.note:
        write_note(args.note, text)
        print(f"reset_table: tables from {shorter(args.folder)} written into {shorter(args.note)}")
    else:
        print(text)


if __name__ == "__main__":
    try:
        main()
    except BadInput as error:
        print(f"reset_table: {error}", file=sys.stderr)
        sys.exit(2)
