#!/usr/bin/env python3
"""Write the cells that the ECO swept into the [frozen] except list of its
sign-off configuration, between the marker lines, from eco_apply.tcl's list
of changes. Diodes are left out, since sign-off's placement check does not
count them."""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# swept cells: begin (written by eco/frozen_except.py)"
END = "# swept cells: end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="eco_changes.txt of an ECO run")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    args = parser.parse_args()

    removed = []
    count = None
    for line in Path(args.changes).read_text().splitlines():
        match = re.fullmatch(r"removed (\d+)", line)
        if match:
            count = int(match.group(1))
        elif line.startswith("removed "):
            removed.append(line.split(" ", 1)[1])
    if count is None or count != len(removed):
        sys.exit(f"frozen_except: {args.changes} has no complete list of removed cells")
    names = sorted(name for name in removed if not name.startswith("ANTENNA_"))

    text = Path(args.config).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen_except: {args.config} needs one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    lines = [BEGIN]
    for start in range(0, len(names), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
    lines.append("  " + END)
    Path(args.config).write_text(head + "\n".join(lines) + tail)
    print(f"frozen_except: {len(names)} swept cells listed in {args.config}")


if __name__ == "__main__":
    main()
