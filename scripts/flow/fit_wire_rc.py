"""Fit per-layer wire resistance and capacitance to a sign-off extraction.

Reads the routed lengths that wire_lengths.py wrote and a SPEF of the same
layout at unit scale, fits capacitance and resistance per micron on each
routing layer by least squares over the nets, and writes set_layer_rc lines
for each corner at the sign-off command's capacitance scale.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_lengths(path):
    nets = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        values = dict(item.split("=") for item in fields[1:])
        nets[fields[0]] = {key: float(value) for key, value in values.items()}
    return nets


def read_spef(path):
    names = {}
    caps = {}
    resistances = {}
    scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2]) * scale
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name.strip().replace("\\", "")
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3])
    if scale is None:
        sys.exit("fit_wire_rc: no *C_UNIT in " + path)
    return caps, resistances


def lef_layer_rc(path, layer):
    """Resistance (ohm/um) and capacitance (fF/um) of a layer at its default width"""
    text = open(path).read()
    body = re.search(r"LAYER %s\b(.*?)END %s" % (layer, layer), text, re.S)
    if body is None:
        sys.exit(f"fit_wire_rc: no layer {layer} in {path}")
    values = {}
    for key, pattern in (("width", r"\bWIDTH\s+([0-9.eE+-]+)\s*;"),
                         ("rpersq", r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)"),
                         ("cpersq", r"CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)"),
                         ("edge", r"EDGECAPACITANCE\s+([0-9.eE+-]+)")):
        match = re.search(pattern, body.group(1))
        if match is None:
            sys.exit(f"fit_wire_rc: no {key} for {layer} in {path}")
        values[key] = float(match.group(1))
    resistance = values["rpersq"] / values["width"]
    capacitance = (values["cpersq"] * values["width"] + 2 * values["edge"]) * 1e3
    return resistance, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True, help="extraction at unit capacitance scale")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scales", default="slow:1.12,fast:0.88")
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--source", default="", help="what layout the lengths and SPEF are of, for the header")
    parser.add_argument("--lef", required=True, help="technology LEF, for layers too little used to fit")
    parser.add_argument("--min-share", type=float, default=0.01)
    parser.add_argument("--vias", default="Via1:20,Via2:20,Via3:20,Via4:20,TopVia1:4,TopVia2:2.2",
                        help="resistance of one cut in ohms, as the extraction sets it")
    arguments = parser.parse_args()

    lengths = read_lengths(arguments.lengths)
    caps, resistances = read_spef(arguments.spef)
    rows = []
    cap_values = []
    res_values = []
    for name, values in lengths.items():
        key = name.replace("\\", "")
        if key not in caps:
            continue
        total = sum(values.get(layer, 0.0) for layer in LAYERS)
        if total < arguments.min_length:
            continue
        rows.append([values.get(layer, 0.0) for layer in LAYERS] + [values.get("via", 0.0)])
        cap_values.append(caps[key])
        res_values.append(resistances[key])
    if len(rows) < 500:
        sys.exit(f"fit_wire_rc: only {len(rows)} nets matched between lengths and SPEF")
    matrix = numpy.array(rows)
    cap_values = numpy.array(cap_values)
    res_values = numpy.array(res_values)
    # A layer that carries under 1% of the routed length cannot be fitted: it
    # takes the technology LEF's values, and the fit covers the rest.
    shares = matrix[:, :len(LAYERS)].sum(axis=0) / matrix[:, :len(LAYERS)].sum()
    fixed = {}
    for index, layer in enumerate(LAYERS):
        if shares[index] < arguments.min_share:
            fixed[index] = lef_layer_rc(arguments.lef, layer)
    free = [index for index in range(len(LAYERS) + 1) if index not in fixed]
    cap_rest = cap_values - sum(matrix[:, index] * fixed[index][1] for index in fixed)
    res_rest = res_values - sum(matrix[:, index] * fixed[index][0] for index in fixed)
    cap_free, *_ = numpy.linalg.lstsq(matrix[:, free], cap_rest, rcond=None)
    res_free, *_ = numpy.linalg.lstsq(matrix[:, free], res_rest, rcond=None)
    cap_fit = numpy.zeros(len(LAYERS) + 1)
    res_fit = numpy.zeros(len(LAYERS) + 1)
    cap_fit[free] = cap_free
    res_fit[free] = res_free
    for index, (resistance, capacitance) in fixed.items():
        cap_fit[index] = capacitance
        res_fit[index] = resistance
    if (cap_fit[:len(LAYERS)] <= 0).any() or (res_fit[:len(LAYERS)] <= 0).any():
        sys.exit(f"fit_wire_rc: a layer fitted to a value of zero or less: {cap_fit} {res_fit}")
    cap_error = numpy.abs(matrix @ cap_fit - cap_values) / numpy.maximum(cap_values, 1e-3)

    # Placement estimates take one resistance and capacitance for all signal
    # wires and one for clock wires: the fit averaged over the length that
    # each kind has on each layer.
    clock = numpy.array([name.startswith(("clknet", "clkbuf", "delaynet", "clock_")) for name, values in lengths.items()
                         if name.replace("\\", "") in caps and
                         sum(values.get(layer, 0.0) for layer in LAYERS) >= arguments.min_length])
    averages = {}
    for kind, mask in (("signal", ~clock), ("clock", clock)):
        share = matrix[mask, :len(LAYERS)].sum(axis=0)
        if share.sum() <= 0:
            sys.exit(f"fit_wire_rc: no {kind} nets to average over")
        share = share / share.sum()
        averages[kind] = (float(share @ res_fit[:len(LAYERS)]), float(share @ cap_fit[:len(LAYERS)]))
    scales = [item.split(":") for item in arguments.scales.split(",")]
    with open(arguments.out, "w") as out:
        print("# Wire RC of the routing layers, fitted to the sign-off command's extraction", file=out)
        print(f"# Generated by scripts/flow/fit_wire_rc.py from {len(rows)} nets over {arguments.min_length:.0f} um;", file=out)
        print(f"# median error of the fitted net capacitance {numpy.median(cap_error) * 100:.1f}%.", file=out)
        if arguments.source:
            print(f"# Layout: {arguments.source}.", file=out)
        print("# Capacitance in pF/um and resistance in kohm/um, per corner at the extraction's", file=out)
        print("# scale (" + ", ".join(f"{corner} {scale}" for corner, scale in scales) + ").", file=out)
        for index in fixed:
            print(f"# {LAYERS[index]} carries under {arguments.min_share * 100:.0f}% of the length and takes the LEF's values.", file=out)
        print("# A session without one of the corners skips its lines.", file=out)
        for corner, scale in scales:
            print(f'if {{[sta::find_scene {corner}] ne "NULL"}} {{', file=out)
            for index, layer in enumerate(LAYERS):
                cap = cap_fit[index] * float(scale) * 1e-3
                res = res_fit[index] * 1e-3
                print(f"  set_layer_rc -corner {corner} -layer {layer} -resistance {res:.5e} -capacitance {cap:.5e}", file=out)
            for kind, (resistance, capacitance) in averages.items():
                print(f"  set_wire_rc -{kind} -corner {corner} -resistance {resistance * 1e-3:.5e} "
                      f"-capacitance {capacitance * float(scale) * 1e-3:.5e}", file=out)
            print("}", file=out)
        for item in arguments.vias.split(","):
            via, ohms = item.split(":")
            print(f"set_layer_rc -via {via} -resistance {float(ohms) * 1e-3:.5e}", file=out)
    for index, layer in enumerate(LAYERS):
        print(f"{layer}: {cap_fit[index]:.4f} fF/um, {res_fit[index]:.4f} ohm/um")
    for kind, (resistance, capacitance) in averages.items():
        print(f"{kind} average: {capacitance:.4f} fF/um, {resistance:.4f} ohm/um")
    print(f"via: {cap_fit[-1]:.4f} fF, {res_fit[-1]:.3f} ohm per cut")
    print(f"nets {len(rows)}, median capacitance error {numpy.median(cap_error) * 100:.1f}%, p90 {numpy.percentile(cap_error, 90) * 100:.1f}%")


if __name__ == "__main__":
    main()
