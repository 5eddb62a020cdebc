# Floorplan and scan targets of srx_link, held against its placed database,
# and the channels of srx_top's row of partitions
# openroad -python -no_init -exit scripts/check_floorplan.py --odb ODB --netlist V --config MK
#   --top-config MK --top-row TCL [--top-odb ODB] [--self-test]

import argparse
import copy
import re
import subprocess
import sys

import odb

SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

EXPECTED = {
    "utilization_max_pct": 52.0,
    "utilization_min_pct": 35.0,
    "pin_halo_um": 40.0,
    "spine_halo_um": 10.0,
    "orient_north": "R0",
    "orient_south": "MX",
    "north_ports": ["link_data*", "link_ctrl*", "link_valid", "link_lock", "lclk"],
    "min_layer": "Metal2",
    "max_layer": "Metal5",
    "supply_pin_layer": "TopMetal1",
    "chains": [("scan_in[0]", "scan_out[0]", "lclk"),
               ("scan_in[1]", "scan_out[1]", "lclk"),
               ("scan_in[2]", "scan_out[2]", "pclk")],
    "first_stage": "*stage1*",
    "scan_enable": "scan_en",
    "clock_gate": "sg13g2_slgcp_1",
    "top_channel_max_um": 25.0,
    "track_grid_um": 0.48,
}

VERBOSE = [True]


def note(text):
    if VERBOSE[0]:
        print(text)


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Design:
    def __init__(self, odb_path, netlist_path, config_path, top=None):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, odb_path) is None:
            raise RuntimeError(f"can't read {odb_path}")
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.srams = [i for i in self.block.getInsts() if i.getMaster().getName() == SRAM]
        self.settings = read_config(config_path)
        with open(netlist_path) as handle:
            self.netlist = handle.read()
        self.top = top

    def um(self, value):
        return value / self.dbu


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    for key in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise RuntimeError(f"{path} sets no {key}")
    return settings


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def via_layers(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    low = LAYER_ORDER.index(via.getBottomLayer().getName())
    high = LAYER_ORDER.index(via.getTopLayer().getName())
    return LAYER_ORDER[low:high + 1]


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or \
        master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


# Die, core and routing layers as the flow sets them
def check_settings(design, expected):
    faults = []
    die = [float(v) for v in design.settings["DIE_AREA"].split()]
    core = [float(v) for v in design.settings["CORE_AREA"].split()]
    if [round(design.um(v), 3) for v in box(design.die)] != [round(v, 3) for v in die]:
        faults.append(f"die {box(design.die)} differs from DIE_AREA {die}")
    built = [design.um(v) for v in box(design.core)]
    if any(abs(a - b) > 0.005 for a, b in zip(built, core)):
        faults.append(f"core {built} differs from CORE_AREA {core}")
    if design.settings["MIN_ROUTING_LAYER"] != expected["min_layer"]:
        faults.append(f"MIN_ROUTING_LAYER is {design.settings['MIN_ROUTING_LAYER']}")
    if design.settings["MAX_ROUTING_LAYER"] != expected["max_layer"]:
        faults.append(f"MAX_ROUTING_LAYER is {design.settings['MAX_ROUTING_LAYER']}")

    low = LAYER_ORDER.index(expected["min_layer"])
    high = LAYER_ORDER.index(expected["max_layer"])
    for bterm in design.block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer().getName()
                if supply:
                    if layer != expected["supply_pin_layer"]:
                        faults.append(f"supply pin {bterm.getName()} on {layer}")
                elif layer not in LAYER_ORDER or not low <= LAYER_ORDER.index(layer) <= high:
                    faults.append(f"pin {bterm.getName()} on {layer}")
    supplies = [b for b in design.block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    if len(supplies) < 2:
        faults.append("the partition has no supply pins")
    wired = 0
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        for layer in wire_layers(net.getWire()):
            if LAYER_ORDER.index(layer) > high:
                faults.append(f"net {net.getName()} routed on {layer}")
                break
    note(f"  {wired} signal nets carry wiring")
    return faults


# The top's row of partitions: from the top's placed database when one is
# given, else from the top's floorplan settings and the origin rule of its
# macro placement, with this partition's width
def top_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def top_row(design):
    top = design.top
    if top.get("odb"):
        db = odb.dbDatabase.create()
        if odb.read_db(db, top["odb"]) is None:
            raise RuntimeError(f"can't read {top['odb']}")
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        links = sorted((i for i in block.getInsts() if i.getMaster().getName() == "srx_link"),
                       key=lambda inst: inst.getBBox().xMin())
        spans = [(i.getBBox().xMin() / dbu, i.getBBox().xMax() / dbu) for i in links]
        return spans, block.getDieArea().xMax() / dbu, f"placed in {top['odb']}"

    settings = top_settings(top["config"])
    width = design.um(design.die.xMax() - design.die.xMin())
    values = {"SIDE_MARGIN": float(settings["SIDE_MARGIN"]), "LINK_SPACING": float(settings["LINK_SPACING"]),
              "LINK_WIDTH": width}
    formula = re.fullmatch(r'\$\(shell python3 -c "print\((.*)\)"\)', settings["DIE_WIDTH"])
    if formula is None:
        raise RuntimeError(f"DIE_WIDTH of {top['config']} is not a formula that this check reads")
    expression = re.sub(r"\$\((\w+)\)", lambda m: repr(values[m.group(1)]), formula.group(1))
    if not re.fullmatch(r"[0-9.+*/() e-]+", expression):
        raise RuntimeError(f"DIE_WIDTH reads {expression}")
    die_width = eval(expression)
    script = f"source {top['row']}; puts [link_origins 4 {width} {values['SIDE_MARGIN']} {values['LINK_SPACING']} 0.48]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh: {result.stderr.strip()}")
    origins = [float(v) for v in result.stdout.split()]
    return [(x, x + width) for x in origins], die_width, f"from {top['config']} and {top['row']}"


def check_top_channels(design, expected):
    if design.top is None:
        return ["no top row given (--top-config and --top-row, or --top-odb)"]
    spans, die_width, source = top_row(design)
    if len(spans) != 4:
        return [f"{len(spans)} partitions in the row, {source}"]
    edges = [0.0] + [v for span in spans for v in span] + [die_width]
    widths = [edges[2 * k + 1] - edges[2 * k] for k in range(5)]
    note(f"  row {source}: origins {', '.join(f'{x:.2f}' for x, _ in spans)} um, "
         f"margins and channels {', '.join(f'{w:.2f}' for w in widths)} um")
    faults = []
    for k, width in enumerate(widths):
        name = "west margin" if k == 0 else "east margin" if k == 4 else f"channel {k}"
        if width < 0.0 or width > expected["top_channel_max_um"] + 1e-6:
            faults.append(f"{name} is {width:.3f} um, limit {expected['top_channel_max_um']} um")
    grid = expected["track_grid_um"]
    for x, _ in spans:
        if abs(x / grid - round(x / grid)) > 1e-6:
            faults.append(f"partition origin {x:.3f} um is off the {grid} um track grid")
    return faults


# Standard-cell area over the core less the SRAM footprints
def check_utilization(design, expected):
    cells = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        cells += master.getWidth() * master.getHeight()
    core = design.core.dx() * design.core.dy()
    macros = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in design.srams)
    percent = 100.0 * cells / (core - macros)
    rows = 0
    for row in design.block.getRows():
        rows += row.getBBox().dx() * row.getBBox().dy()
    note(f"  utilization {percent:.1f}% of the core less the SRAMs, "
          f"{100.0 * cells / rows:.1f}% of the rows; cells {cells / design.dbu ** 2:.0f} um2")
    faults = []
    if not expected["utilization_min_pct"] <= percent <= expected["utilization_max_pct"]:
        faults.append(f"utilization {percent:.1f}% outside {expected['utilization_min_pct']} "
                      f"to {expected['utilization_max_pct']}%")
    return faults


def sram_side(design, inst):
    bbox = inst.getBBox()
    north = bbox.yMax() == design.core.yMax()
    west = bbox.xMin() == design.core.xMin()
    return north, west


# Four SRAMs flush with the core corners, north R0 and south MX, pins facing the channel
def check_macros(design, expected):
    faults = []
    if len(design.srams) != 4:
        return [f"{len(design.srams)} SRAMs, not 4"]
    corners = set()
    middle = (design.core.yMin() + design.core.yMax()) / 2
    for inst in design.srams:
        bbox = inst.getBBox()
        north = bbox.yMax() == design.core.yMax()
        south = bbox.yMin() == design.core.yMin()
        west = bbox.xMin() == design.core.xMin()
        east = bbox.xMax() == design.core.xMax()
        if not (north or south) or not (west or east):
            faults.append(f"{inst.getName()} is not flush with a core corner")
            continue
        corners.add((north, west))
        want = expected["orient_north"] if north else expected["orient_south"]
        if inst.getOrient() != want:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not {want}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    point = odb.Point(geometry.xMin(), geometry.yMin())
                    transform.apply(point)
                    edge = bbox.yMin() if north else bbox.yMax()
                    if abs(point.y() - edge) > 1000 or (north and edge < middle) or (south and edge > middle):
                        faults.append(f"{inst.getName()}/{mterm.getName()} is not on the edge facing the channel")
                        break
    if len(corners) != 4:
        faults.append("the SRAMs don't take all four corners")
    return faults


def halo_boxes(design, inst, expected):
    """Keep-out bands: the pin edge across the SRAM, and the spine side."""
    bbox = inst.getBBox()
    north, west = sram_side(design, inst)
    pin = int(expected["pin_halo_um"] * design.dbu)
    spine = int(expected["spine_halo_um"] * design.dbu)
    if north:
        pin_band = (bbox.xMin(), bbox.yMin() - pin, bbox.xMax(), bbox.yMin())
    else:
        pin_band = (bbox.xMin(), bbox.yMax(), bbox.xMax(), bbox.yMax() + pin)
    if west:
        spine_band = (bbox.xMax(), bbox.yMin(), bbox.xMax() + spine, bbox.yMax())
    else:
        spine_band = (bbox.xMin() - spine, bbox.yMin(), bbox.xMin(), bbox.yMax())
    return pin_band, spine_band


# Halos free of cells and rows, and the pin edges free of blockages
def check_keepouts(design, expected):
    faults = []
    bands = []
    for inst in design.srams:
        halo = inst.getHalo()
        if halo is None:
            faults.append(f"{inst.getName()} has no halo")
        else:
            if min(halo.yMin(), halo.yMax()) < expected["pin_halo_um"] * design.dbu:
                faults.append(f"{inst.getName()} halo on its pin edge is under {expected['pin_halo_um']} um")
            if min(halo.xMin(), halo.xMax()) < expected["spine_halo_um"] * design.dbu:
                faults.append(f"{inst.getName()} halo on its spine side is under {expected['spine_halo_um']} um")
        pin_band, spine_band = halo_boxes(design, inst, expected)
        bands.append((inst.getName(), "pin edge", pin_band))
        bands.append((inst.getName(), "spine side", spine_band))

    for row in design.block.getRows():
        for name, side, band in bands:
            if overlaps(box(row.getBBox()), band):
                faults.append(f"row {row.getName()} enters the {side} halo of {name}")
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        for name, side, band in bands:
            if overlaps(box(inst.getBBox()), band):
                faults.append(f"{inst.getName()} lies in the {side} halo of {name}")
                break

    signal_layers = LAYER_ORDER[:LAYER_ORDER.index(expected["max_layer"]) + 1]
    for blockage in design.block.getBlockages():
        for name, side, band in bands:
            if side == "pin edge" and overlaps(box(blockage.getBBox()), band):
                faults.append(f"a placement blockage covers the pin edge of {name}")
    for obstruction in design.block.getObstructions():
        for name, side, band in bands:
            if side == "pin edge" and overlaps(box(obstruction.getBBox()), band):
                faults.append(f"a routing obstruction covers the pin edge of {name}")
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    layers = via_layers(shape)
                else:
                    layers = [shape.getTechLayer().getName()]
                if not any(layer in signal_layers for layer in layers):
                    continue
                for name, side, band in bands:
                    if side == "pin edge" and overlaps(box(shape), band):
                        faults.append(f"{net.getName()} wiring on {layers} covers the pin edge of {name}")
                        break
    return faults


# Link pins in the north spine, every other signal pin in the south spine
def check_pins(design, expected):
    faults = []
    west_sram = max(i.getBBox().xMax() for i in design.srams if sram_side(design, i)[1])
    east_sram = min(i.getBBox().xMin() for i in design.srams if not sram_side(design, i)[1])
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        north = any(glob(p, name) for p in expected["north_ports"])
        pins = bterm.getBPins()
        if not pins:
            faults.append(f"{name} is not placed")
            continue
        for bpin in pins:
            if bpin.getPlacementStatus() == "NONE":
                faults.append(f"{name} is not placed")
                continue
            pin_box = bpin.getBBox()
            edge = design.die.yMax() if north else design.die.yMin()
            touches = pin_box.yMax() == edge if north else pin_box.yMin() == edge
            if not touches:
                faults.append(f"{name} is not on the {'north' if north else 'south'} edge")
            elif not (west_sram < pin_box.xMin() and pin_box.xMax() < east_sram):
                faults.append(f"{name} at x {design.um(pin_box.xMin()):.2f} um is outside the spine")
    return faults


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "lgcp" in master:
            iterm = inst.findITerm("CLK")
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def buffered_root(iterm):
    """The port behind a pin, through buffers only."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            return None
        iterm = drivers[0].getInst().findITerm("A")
    return None


def shift_loads(net, scan_out):
    """Scan flops whose SCD a net reaches through buffers and delay cells,
    and whether it reaches the chain's scan_out port."""
    reached = []
    ends = False
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        if any(b.getName() == scan_out for b in net.getBTerms()):
            ends = True
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_sdf") and iterm.getMTerm().getName() == "SCD":
                reached.append(inst)
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                output = [i for i in inst.getITerms() if i.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
    return reached, ends


# Chains traced from scan_in to scan_out: one clock domain each, every scan
# flop in exactly one, none ending on a synchronizer's first stage
def check_chains(design, expected):
    faults = []
    flops = [i for i in design.block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [i for i in design.block.getInsts() if re.match(r"sg13g2_(df|dl[hl])", i.getMaster().getName())]
    if plain:
        faults.append(f"{len(plain)} flops or latches are not scan flops, such as {plain[0].getName()}")
    seen = {}
    for scan_in, scan_out, clock in expected["chains"]:
        bterm = design.block.findBTerm(scan_in)
        out = design.block.findBTerm(scan_out)
        if bterm is None or out is None:
            faults.append(f"port {scan_in} or {scan_out} is missing")
            continue
        net = bterm.getNet()
        chain = []
        while True:
            if net is None:
                faults.append(f"chain {scan_in} breaks after {len(chain)} flops")
                break
            reached, ends = shift_loads(net, scan_out)
            if ends:
                break
            if len(reached) != 1:
                faults.append(f"chain {scan_in} forks or ends after {len(chain)} flops, short of {scan_out}")
                break
            inst = reached[0]
            if inst.getName() in seen:
                faults.append(f"{inst.getName()} is in {seen[inst.getName()]} and {scan_in}")
                break
            seen[inst.getName()] = scan_in
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        if not chain:
            faults.append(f"chain {scan_in} holds no flop")
            continue
        roots = {clock_root(i.findITerm("CLK")) for i in chain}
        if roots != {clock}:
            faults.append(f"chain {scan_in} is clocked by {sorted(map(str, roots))}, not {clock} alone")
        if glob(expected["first_stage"], chain[-1].getName()):
            faults.append(f"chain {scan_in} ends on the synchronizer first stage {chain[-1].getName()}")
        enables = {buffered_root(i.findITerm("SCE")) for i in chain}
        if enables != {expected["scan_enable"]}:
            faults.append(f"chain {scan_in} shifts on {sorted(map(str, enables))}, not {expected['scan_enable']}")
        note(f"  {scan_in} -> {scan_out}: {len(chain)} flops on {clock}, last {chain[-1].getName()}")
    missing = [i.getName() for i in flops if i.getName() not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    return faults


# Clock gates instantiated in the RTL are all kept
def check_clock_gates(design, expected):
    cell = expected["clock_gate"]
    synthesized = len(re.findall(rf"^\s*{cell}\s", design.netlist, re.M))
    placed = sum(1 for i in design.block.getInsts() if i.getMaster().getName() == cell)
    note(f"  clock gates: {placed} placed, {synthesized} synthesized")
    if synthesized == 0:
        return [f"the synthesized netlist has no {cell}"]
    if placed != synthesized:
        return [f"{placed} {cell} placed against {synthesized} synthesized"]
    return []


CHECKS = [
    ("settings", check_settings),
    ("utilization", check_utilization),
    ("macros", check_macros),
    ("keep-outs", check_keepouts),
    ("pins", check_pins),
    ("chains", check_chains),
    ("clock gates", check_clock_gates),
    ("top channels", check_top_channels),
]

# One wrong expectation for each check, for --self-test
WRONG = {
    "settings": {"max_layer": "Metal4"},
    "utilization": {"utilization_max_pct": 20.0},
    "macros": {"orient_north": "MX"},
    "keep-outs": {"pin_halo_um": 60.0},
    "pins": {"north_ports": ["rd_data*"]},
    "chains": {"chains": [("scan_in[0]", "scan_out[0]", "pclk")]},
    "clock gates": {"clock_gate": "sg13g2_lgcp_1"},
    "top channels": {"top_channel_max_um": 24.5},
}


def run(design, expected, quiet=False):
    failed = []
    for name, check in CHECKS:
        try:
            faults = check(design, expected)
        except Exception as error:
            faults = [f"could not run: {error!r}"]
        if not quiet or faults:
            print(f"{'FAIL' if faults else 'PASS'}  {name}")
        for fault in faults[:20]:
            print(f"        {fault}")
        if len(faults) > 20:
            print(f"        and {len(faults) - 20} more")
        if faults:
            failed.append(name)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top-config")
    parser.add_argument("--top-row")
    parser.add_argument("--top-odb")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    top = None
    if args.top_odb or (args.top_config and args.top_row):
        top = {"config": args.top_config, "row": args.top_row, "odb": args.top_odb}
    design = Design(args.odb, args.netlist, args.config, top)
    failed = run(design, EXPECTED)
    if failed:
        print(f"check_floorplan: FAIL ({', '.join(failed)})")
        return 1
    if not args.self_test:
        print("check_floorplan: PASS")
        return 0

    # Each wrong expectation must fail its own check
    missed = []
    for name, change in WRONG.items():
        expected = copy.deepcopy(EXPECTED)
        expected.update(change)
        print(f"self-test: {name} against {change}")
        VERBOSE[0] = False
        failed = run(design, expected, quiet=True)
        if name not in failed:
            missed.append(name)
    if missed:
        print(f"check_floorplan self-test: FAIL, no failure on a wrong {', '.join(missed)}")
        return 1
    print(f"check_floorplan self-test: PASS, all {len(WRONG)} wrong expectations failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
