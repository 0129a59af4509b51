#!/usr/bin/env python3
"""Per-layer wire R and C fitted to an extracted SPEF, against the flow's estimate."""

import argparse
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_def(path):
    """Routed length per layer (um) and via count per cut layer, by net."""
    nets = {}
    units = None
    in_nets = False
    name = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    text = ""
                text += " " + stripped
                if stripped.endswith(";"):
                    nets[name] = parse_routes(text, units)
    if units is None or not nets:
        sys.exit(f"rc_correlation: no nets or no units in {path}")
    return nets


def parse_routes(text, units):
    use = re.search(r"\+ USE (\w+)", text)
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        previous = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                x, y = tokens[position + 1], tokens[position + 2]
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    if layer in lengths:
                        length = abs(x - previous[0]) + abs(y - previous[1])
                        lengths[layer] += length / units
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
                position = close + 1
            elif token == "RECT":
                position = tokens.index(")", position) + 1
            elif token.startswith("+") or token == ";":
                break
            else:
                via = re.match(r"VIA(\d)\d", token)
                if via and f"V{via.group(1)}" in vias:
                    vias[f"V{via.group(1)}"] += 1
                position += 1
    return {"use": use.group(1) if use else "SIGNAL", "lengths": lengths, "vias": vias}


def read_spef(path):
    """Total wire capacitance (fF) and summed resistance (ohm), by net."""
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * cap_scale[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * res_scale[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_unit
    if not nets:
        sys.exit(f"rc_correlation: no *D_NET in {path}")
    return nets


def read_layer_rc(path):
    """set_layer_rc values of a Tcl file, in fF/um and ohm/um (or ohm per via)."""
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(fields[1::2], fields[2::2]))
            layer = options.get("-layer", options.get("-via"))
            values[layer] = (float(options.get("-resistance", 0)) * 1e3,
                             float(options.get("-capacitance", 0)))
    missing = [name for name in LAYERS[1:] + CUTS if name not in values]
    if missing:
        sys.exit(f"rc_correlation: {path} sets no RC for {' '.join(missing)}")
    return values


def nnls(matrix, target):
    """Lawson-Hanson non-negative least squares."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    for _ in range(10 * columns):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = numpy.where(~active & (gradient > 1e-12))[0]
        if len(candidates) == 0:
            break
        active[candidates[numpy.argmax(gradient[candidates])]] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            negative = active & (trial <= 0)
            step = numpy.min(solution[negative] / (solution[negative] - trial[negative]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-15
    return solution


def spread(ratios):
    p10, p50, p90 = numpy.percentile(ratios, [10, 50, 90])
    return f"{p50:.3f} ({p10:.3f} to {p90:.3f}, {numpy.mean(ratios < 0.8):5.1%} below 0.8)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same database")
    parser.add_argument("--layer-rc", required=True, help="Tcl file with the estimate's set_layer_rc lines")
    parser.add_argument("--estimate", action="append", default=[], metavar="NAME=SPEF",
                        help="SPEF of estimate_parasitics -global_routing")
    parser.add_argument("--min-length", type=float, default=50.0, help="routed length in um")
    parser.add_argument("--check", metavar="NAME",
                        help="fail unless this estimate's median capacitance ratio, overall and by main layer, is within 10%%")
    args = parser.parse_args()

    routes = read_def(args.def_file)
    extracted = read_spef(args.spef)
    current = read_layer_rc(args.layer_rc)

    # Long signal nets
    names = sorted(name for name, route in routes.items()
                   if route["use"] == "SIGNAL" and name in extracted
                   and sum(route["lengths"].values()) > args.min_length)
    if len(names) < 20:
        sys.exit(f"rc_correlation: only {len(names)} signal nets over {args.min_length} um")
    lengths = numpy.array([[routes[name]["lengths"][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[routes[name]["vias"][cut] for cut in CUTS] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])

    # Fit per layer
    # Via resistance stays at the current values and is taken off first, and
    # M1 carries too little length to fit, so it keeps its current values.
    via_res = vias @ numpy.array([current[cut][0] for cut in CUTS])
    m1_res = lengths[:, 0] * current["M1"][0]
    m1_cap = lengths[:, 0] * current["M1"][1]
    cap_fit = nnls(lengths[:, 1:], cap - m1_cap)
    res_fit = nnls(lengths[:, 1:], res - via_res - m1_res)
    free_fit = nnls(numpy.hstack([lengths[:, 1:], vias]), res - m1_res)

    print(f"{len(names)} signal nets over {args.min_length:g} um routed, "
          f"{lengths.sum():.0f} um in all\n")
    print("Layer  Share  R now   R fit   ratio  C now   C fit   ratio")
    for index, layer in enumerate(LAYERS[1:]):
        share = lengths[:, index + 1].sum() / lengths.sum()
        r_now, c_now = current[layer]
        print(f"{layer:5}  {share:5.1%}  {r_now:6.2f}  {res_fit[index]:6.2f}  "
              f"{res_fit[index] / r_now:5.2f}  {c_now:.4f}  {cap_fit[index]:.4f}  "
              f"{cap_fit[index] / c_now:5.2f}")
    print("(R in ohm/um, C in fF/um, ratio is fit over now)\n")
    print("Via resistance fitted freely beside the layers (ohm per cut):")
    print("  " + "  ".join(f"{cut} {free_fit[6 + index]:.1f} (now {current[cut][0]:.1f})"
                           for index, cut in enumerate(CUTS)))
    print("  with layer R " + " ".join(f"{value:.2f}" for value in free_fit[:6]) + "\n")

    # One average layer for placement
    # Placement estimates have no vias, so their resistance goes into the wire.
    total = lengths.sum(axis=1)
    wire_cap = nnls(total[:, None], cap)[0]
    wire_res = nnls(total[:, None], res)[0]
    print(f"One layer for all of these nets, vias included: {wire_res:.2f} ohm/um, {wire_cap:.4f} fF/um")
    clock = [name for name, route in routes.items()
             if route["use"] == "CLOCK" and name in extracted]
    if clock:
        clock_lengths = numpy.array([sum(routes[name]["lengths"].values()) for name in clock])
        clock_cap = nnls(clock_lengths[:, None], numpy.array([extracted[name][0] for name in clock]))[0]
        clock_res = nnls(clock_lengths[:, None], numpy.array([extracted[name][1] for name in clock]))[0]
        print(f"One layer for {len(clock)} clock nets ({clock_lengths.sum():.0f} um), vias included: "
              f"{clock_res:.2f} ohm/um, {clock_cap:.4f} fF/um")
    print()

    # Proposed settings
    for index, layer in enumerate(LAYERS[1:]):
        print(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1e3:.4e} "
              f"-capacitance {cap_fit[index]:.4e}")
    print(f"set_wire_rc -signal -resistance {wire_res / 1e3:.4e} -capacitance {wire_cap:.4e}\n")

    # Agreement with extraction
    print("Estimate over extraction, median (10th to 90th percentile, share of nets below 0.8)")
    print(f"  layer RC times routed length    C {spread((lengths @ numpy.array([current[layer][1] for layer in LAYERS])) / cap)}"
          f"   R {spread((lengths @ numpy.array([current[layer][0] for layer in LAYERS]) + via_res) / res)}")
    print(f"  fitted RC times routed length   C {spread((lengths[:, 1:] @ cap_fit + m1_cap) / cap)}"
          f"   R {spread((lengths[:, 1:] @ res_fit + via_res + m1_res) / res)}")
    main_layer = numpy.argmax(lengths, axis=1)
    groups = [(layer, main_layer == index) for index, layer in enumerate(LAYERS)
              if (main_layer == index).sum() >= 50]
    status = 0
    for item in args.estimate:
        label, path = item.split("=", 1)
        estimate = read_spef(path)
        matched = [index for index, name in enumerate(names) if name in estimate]
        if len(matched) < 0.99 * len(names):
            print(f"rc_correlation: {label} has only {len(matched)} of {len(names)} nets")
            status = 1
        cap_ratio = numpy.array([estimate[names[index]][0] for index in matched]) / cap[matched]
        res_ratio = numpy.array([estimate[names[index]][1] for index in matched]) / res[matched]
        print(f"  global route, {label:15} C {spread(cap_ratio)}   R {spread(res_ratio)}"
              f"   ({len(matched)} nets)")
        # By the layer that holds most of a net
        worst = abs(numpy.median(cap_ratio) - 1)
        for layer, members in groups:
            selected = [position for position, index in enumerate(matched) if members[index]]
            print(f"    mostly {layer} ({len(selected):4} nets)          "
                  f"C {spread(cap_ratio[selected])}   R {spread(res_ratio[selected])}")
            worst = max(worst, abs(numpy.median(cap_ratio[selected]) - 1))
        if label == args.check:
            verdict = "PASS" if worst <= 0.1 else "FAIL"
            print(f"rc_correlation: {verdict} {label}, median capacitance ratio off by up to "
                  f"{worst:.1%} overall and by main layer (limit 10%)")
            status |= verdict == "FAIL"
    if args.check and args.check not in [item.split("=", 1)[0] for item in args.estimate]:
        print(f"rc_correlation: FAIL no estimate named {args.check}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
