#!/usr/bin/env python3
"""Four-state Icarus simulation of srx_top: no control output unknown after reset."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "LINK"), type=Path,
                        default=[own.TOP_OUT / "layout/final.v", own.LINK_OUT / "layout/final.v"])
    parser.add_argument("--negative", action="store_true", help="leave the chip reset off (+no_reset)")
    parser.add_argument("--rtl-only", action="store_true", help="leave out the netlist")
    parser.add_argument("--tag", default="")
    return parser.parse_args()


def simulate(name, sources, out, plusargs):
    models = [own.SRAM_DIR / "verilog" / f"{own.SRAM}.v", own.SRAM_DIR / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              own.CELL_MODELS, own.CELL_MODELS.with_name("sg13g2_udp.v")]
    for path in sources + models:
        own.need(path)
    image = out / f"{name}.vvp"
    own.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "reset_x_tb", BENCH] + sources + models,
            out / f"{name}_build.log", timeout=900)
    text = own.run(["vvp", "-n", image] + plusargs, out / f"{name}.log", timeout=1800)
    counts = re.findall(r"^samples (\d+) unknown (\d+)$", text, re.M)
    verdicts = re.findall(r"^X_CHECK (PASS|FAIL)$", text, re.M)
    if len(counts) != 1 or len(verdicts) != 1:
        raise own.CheckFailed(f"the bench gave no verdict; see {out / f'{name}.log'}")
    samples, unknown = int(counts[0][0]), int(counts[0][1])
    signals = sorted(set(re.findall(r"^unknown (\S+) at", text, re.M)))
    return [name, samples, unknown, " ".join(signals) or "-", "pass" if verdicts[0] == "PASS" else "FAIL"]


def body(args, out):
    design = json.loads(own.need(own.DESIGN).read_text())
    plusargs = ["+no_reset"] if args.negative else []
    rtl = [own.ROOT / path for path in design["files"]]
    rows = [simulate("rtl", rtl, out, plusargs)]
    top, link = args.netlists
    if args.rtl_only:
        return f"x_check: srx_top RTL of {own.DESIGN.name} alone{', reset left off' if args.negative else ''}\n" \
            + own.table(rows, ["design", "pclk samples", "unknown bits", "unknown outputs (first 40 reports)", "verdict"]), \
            rows[0][-1] == "pass"
    try:
        rows.append(simulate("netlist", [top, link], out, plusargs))
    except own.CheckFailed as error:
        raise own.CheckFailed(f"{error} (the RTL run gave {rows[0][2]} unknown bits: {rows[0][-1]})")
    summary = (f"x_check: srx_top RTL of {own.DESIGN.name} and the netlists {top} and {link}, reset 300 ns, "
               "then 4 us of idle links"
               f"{' with the reset left off' if args.negative else ''}\n"
               + own.table(rows, ["design", "pclk samples", "unknown bits", "unknown outputs (first 40 reports)", "verdict"]))
    return summary, all(row[-1] == "pass" for row in rows)


if __name__ == "__main__":
    arguments_given = arguments()
    own.main("x_check" + arguments_given.tag, lambda out: body(arguments_given, out))
