"""Helpers shared by the project's own sign-off checks."""
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def setting(name, default):
    """A path from the environment, taken from the project's root, or its default."""
    return ROOT / (os.environ.get(name) or default)


# Where results go, and the design whose RTL and bench the simulations
# read. The ECO's targets point these and the sign-off folders below at
# release 1.1.
BUILD = setting("OWN_BUILD", "build/own")
DESIGN = setting("OWN_DESIGN", "design.json")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib"
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# Timing corners of the specification, with the names that signoff gives
# their parasitics
CORNERS = {
    "slow": {"spef": "slow_1p08V_125C",
             "libs": [STDCELL_LIB / "sg13g2_stdcell_slow_1p08V_125C.lib",
                      SRAM_DIR / "lib" / f"{SRAM}_slow_1p08V_125C.lib"]},
    "fast": {"spef": "fast_1p32V_m40C",
             "libs": [STDCELL_LIB / "sg13g2_stdcell_fast_1p32V_m40C.lib",
                      SRAM_DIR / "lib" / f"{SRAM}_fast_1p32V_m55C.lib"]},
}
MODES = ["func", "shift"]

# signoff's whole run of each level, and the files it leaves there
LINK_OUT = setting("OWN_LINK_OUT", "build/link/so_full")
TOP_OUT = setting("OWN_TOP_OUT", "build/top/so_full")
THREADS = 2


class CheckFailed(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"missing: {path}")
    return path


def folder(name):
    path = BUILD / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def run(command, log, timeout, env=None, cwd=None):
    """Run a tool to completion; a time-out or a non-zero exit fails the check."""
    full_env = dict(os.environ)
    full_env.update(env or {})
    log = Path(log)
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    env=full_env, cwd=cwd or ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} timed out after {timeout} s; see {log}")
        except FileNotFoundError:
            raise CheckFailed(f"missing: tool {command[0]}")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckFailed(f"{Path(str(command[0])).name} exited with {result.returncode}; see {log}\n{tail}")
    return text


def parallel(function, items):
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        return list(pool.map(function, items))


def own_lines(text, log):
    """The OWN lines of a session that ended with OWN done."""
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("OWN ")]
    errors = [" ".join(line[1:]) for line in lines if line[0] == "error"]
    if errors:
        raise CheckFailed(f"{errors[0]}; see {log}")
    if not lines or lines[-1] != ["done"]:
        raise CheckFailed(f"the session did not finish its report; see {log}")
    return lines[:-1]


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckFailed(f"unparsed {what}: {text!r}")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main(name, body):
    """Run a check body, which returns its summary and verdict (True passes)."""
    # Exit 1 is a measured failure and 2 a check that could not run, so
    # that a negative case counts only the first.
    out = folder(name)
    status = 0
    try:
        summary, passed = body(out)
        status = 0 if passed else 1
    except CheckFailed as error:
        summary, status = f"{name}: cannot run: {error}", 2
    except Exception as error:
        summary, status = f"{name}: crashed: {error!r}", 2
    verdict = f"OWN {name} {['PASS', 'FAIL', 'FAIL (cannot run)'][status]}"
    (out / "summary.txt").write_text(summary + "\n" + verdict + "\n")
    print(summary)
    print(verdict)
    sys.exit(status)
