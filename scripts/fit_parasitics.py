#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to a routed layout's extraction.

Reads a routed DEF (wire length of each net by layer) and the SPEF of the same layout
(total capacitance and the sum of the resistors of each net), fits by least squares

    C_net = sum over layers (c_layer * length_layer) + c_pin * pins
    R_net = sum over layers (r_layer * length_layer) + r_pin * pins

over the nets with at least --min-length um of wire, and writes a Tcl file for the flow's
LAYER_PARASITICS_FILE: the platform's own settings first, then set_layer_rc for the routing
layers and set_wire_rc -signal for placement, both scaled by --scale to the sign-off corner
that the repairs must meet (sign-off takes max RC as the nominal extraction times 1.12).
A capacitance is written only where the scaled fit exceeds the platform's (--platform-rc), and
every resistance stays the platform's, which is higher than the fit on every layer: the
estimates then grow more pessimistic where they fell short, and nowhere less.

The signal estimate for placement counts per unit of the half perimeter of two-pin nets,
since placement estimates a net by its Steiner tree, which for two pins is that length.

    python3 scripts/fit_parasitics.py --def 6_final.def --spef 6_final.spef --out flow/lombok_ste/parasitics.tcl
"""
import argparse
import collections
import re
import statistics
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"FIT PARASITICS FAIL {message}")
    sys.exit(1)


def read_def(path):
    lengths, pins, boxes = {}, {}, {}
    units = None
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths[name] = collections.Counter()
                pins[name] = text.count("(")
                boxes[name] = []
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or name is None:
                continue
            points = POINT.findall(match.group(2))
            if len(points) < 2:
                continue
            x1, y1 = float(points[0][0]), float(points[0][1])
            x2 = x1 if points[1][0] == "*" else float(points[1][0])
            y2 = y1 if points[1][1] == "*" else float(points[1][1])
            lengths[name][match.group(1)] += abs(x2 - x1) + abs(y2 - y1)
            boxes[name].append((x1, y1, x2, y2))
    if units is None or not in_nets:
        fail(f"{path}: no UNITS or NETS section")
    for name in lengths:
        for layer in lengths[name]:
            lengths[name][layer] /= units
        xs = [v for box in boxes[name] for v in (box[0], box[2])]
        ys = [v for box in boxes[name] for v in (box[1], box[3])]
        boxes[name] = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / units if xs else 0.0
    return lengths, pins, boxes


def read_spef(path):
    names, caps, resistance = {}, {}, {}
    section = None
    net = None
    cap_unit = res_unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split()[:2]
                names[key] = value.replace("\\", "")
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], parts[1].replace("\\", ""))
                caps[net] = float(parts[2]) * cap_unit
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None if line.startswith("*END") else "other"
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    resistance[net] += float(parts[3]) * res_unit
    if cap_unit is None or res_unit is None or not caps:
        fail(f"{path}: no units or no nets")
    return caps, resistance


def least_squares(rows, values):
    # normal equations, solved by Gaussian elimination: no third-party module needed
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            fail("the fit is singular: some layer carries no wire")
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        vector[col], vector[pivot] = vector[pivot], vector[col]
        for row in range(size):
            if row != col:
                factor = matrix[row][col] / matrix[col][col]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[col])]
                vector[row] -= factor * vector[col]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--source", default="the routed layout")
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--top-layer", default=LAYERS[-1], choices=LAYERS, help="the level's top routing layer")
    args = parser.parse_args()
    LAYERS[:] = LAYERS[: LAYERS.index(args.top_layer) + 1]

    lengths, pins, spans = read_def(args.def_path)
    caps, resistance = read_spef(args.spef)
    rows, cap_values, res_values = [], [], []
    for name, by_layer in lengths.items():
        if sum(by_layer.values()) < args.min_length or name not in caps:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS] + [pins[name]])
        cap_values.append(caps[name])
        res_values.append(resistance[name])
    if len(rows) < 100:
        fail(f"only {len(rows)} nets of {args.min_length} um or more are both routed and extracted")
    totals = [sum(row[i] for row in rows) for i in range(len(LAYERS))]
    for layer, total in zip(LAYERS, totals):
        if total < 1000.0:
            fail(f"{layer} carries only {total:.0f} um of the fitted nets' wire")
    cap_fit = least_squares(rows, cap_values)
    res_fit = least_squares(rows, res_values)
    for layer, c, r in zip(LAYERS, cap_fit, res_fit):
        if c <= 0 or r <= 0:
            fail(f"{layer}: the fit gives {c:.4f} fF/um and {r:.4f} ohm/um")

    # placement: two-pin nets of 300 um or more, per um of their half perimeter
    per_span_cap, per_span_res = [], []
    for name, by_layer in lengths.items():
        if pins[name] == 2 and name in caps and spans[name] >= 300.0:
            per_span_cap.append(caps[name] / spans[name])
            per_span_res.append(resistance[name] / spans[name])
    if len(per_span_cap) < 50:
        fail(f"only {len(per_span_cap)} two-pin nets of 300 um or more")
    signal_cap = statistics.median(per_span_cap)
    signal_res = statistics.median(per_span_res)

    platform = {}
    with open(args.platform_rc) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("set_layer_rc", "set_wire_rc"):
                key = words[2] if words[1] == "-layer" else words[1]
                rest = words[3:] if words[1] == "-layer" else words[2:]
                values = dict(zip(rest[0::2], rest[1::2]))
                if key in LAYERS + ["-signal"]:
                    platform[key] = (float(values["-resistance"]), float(values["-capacitance"]))
    if "-signal" not in platform:
        fail(f"{args.platform_rc} sets no signal wire RC")

    scale = args.scale
    lines = [
        "# generated by scripts/fit_parasitics.py; do not edit",
        f"# fit over {len(rows)} nets of {args.min_length:.0f} um or more of {args.source},"
        f" scaled by {scale} to sign-off's max RC",
        "# nominal fit per layer (fF/um, ohm/um, um of wire in the fit):",
    ]
    for layer, c, r, total in zip(LAYERS, cap_fit, res_fit, totals):
        lines.append(f"#   {layer:9s} {c:.4f} {r:.4f} {total:.0f}")
    lines.append(f"# two-pin nets of 300 um or more ({len(per_span_cap)}), per um of half perimeter:"
                 f" {signal_cap:.4f} fF/um, {signal_res:.4f} ohm/um")
    lines.append("source $::env(PLATFORM_DIR)/setRC.tcl")
    for layer, c, r in zip(LAYERS, cap_fit, res_fit):
        # OpenROAD takes kilohm and picofarad per um
        own_res, own_cap = platform.get(layer, (r * scale / 1000, 0.0))
        if r * scale / 1000 > own_res:
            own_res = r * scale / 1000
        if c * scale / 1000 > own_cap:
            lines.append(f"set_layer_rc -layer {layer} -resistance {own_res:.5E} -capacitance {c * scale / 1000:.5E}")
    own_res, own_cap = platform["-signal"]
    if signal_cap * scale / 1000 > own_cap:
        lines.append(f"set_wire_rc -signal -resistance {max(own_res, signal_res * scale / 1000):.5E}"
                     f" -capacitance {signal_cap * scale / 1000:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
