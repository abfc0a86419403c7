"""Fit layer capacitance per um to extracted wire capacitance.

Reads the routed DEF of a layout and the table from flow/wire_caps.tcl
(net, estimated and extracted wire capacitance in F), fits each net's
extracted capacitance as a sum of its routed length on Metal2 to Metal5
times a capacitance per um and of its vias times a capacitance per via, and
prints the fit with its error by size class.
"""
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_lengths(def_path):
    lengths = {}
    units = 1000.0
    net = None
    in_nets = False
    for line in open(def_path):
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
            net = text.split()[1].replace("\\", "")
            lengths[net] = dict.fromkeys(LAYERS + ["vias"], 0.0)
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
        if not match or net is None or "RECT" in match.group(2):
            continue
        layer, points = match.group(1), POINT.findall(match.group(2))
        if re.search(r"\)\s+Via\w+", match.group(2)):
            lengths[net]["vias"] += 1
        if len(points) < 2 or layer not in LAYERS:
            continue
        (x0, y0), (x1, y1) = points[0], points[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        lengths[net][layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
    return lengths


def main(def_path, caps_path):
    lengths = routed_lengths(def_path)
    rows = []
    for line in open(caps_path):
        name, estimated, extracted = line.split()
        name = name.replace("\\", "")
        if name not in lengths:
            sys.exit(f"fit_wire_rc: net {name} is not in {def_path}")
        if float(extracted) > 0 and float(estimated) > 0:
            rows.append((lengths[name], float(estimated) * 1e15, float(extracted) * 1e15))
    if len(rows) < 1000:
        sys.exit(f"fit_wire_rc: only {len(rows)} nets with both capacitances")
    matrix = numpy.array([[length[key] for key in LAYERS + ["vias"]] for length, _, _ in rows])
    extracted = numpy.array([row[2] for row in rows])
    estimated = numpy.array([row[1] for row in rows])
    fit, *_ = numpy.linalg.lstsq(matrix, extracted, rcond=None)
    print(f"nets {len(rows)}")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer} {value / 1000:.4E} pF/um")
    print(f"via {fit[-1]:.4f} fF")
    predicted = matrix @ fit
    print("estimate (fF)  nets  extracted/fit  extracted/estimate")
    for low, high in [(0, 5), (5, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)]:
        chosen = (estimated >= low) & (estimated < high)
        if chosen.any():
            print(f"{low:>4}-{high:<5g} {chosen.sum():7d}  {numpy.median(extracted[chosen] / predicted[chosen]):.2f}"
                  f"  {numpy.median(extracted[chosen] / estimated[chosen]):.2f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
