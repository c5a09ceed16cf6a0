#!/usr/bin/env python3
"""Static drop from the top's M7 straps to every partition's M6 supply pins.

Each partition's current is spread evenly along its M6 supply stripes, which
the partition's own grid feeds at a 5.4 um pitch, and leaves them through the
M6-M7 via arrays of the top's DEF into the M7 straps, taken as ideal sources
as the sign-off command takes them. The partition's own drop from its pins to
its cells comes from its own sign-off run and is added for the drop at its
cells. Results go out as PASS or FAIL lines.
"""

import argparse
import json
import os
import re
import sys

# The matrices are small, and threads only wait on each other.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy


def read_lef_pins(path, macro):
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M6":
                pins.setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or set(pins) != {"VDD", "VSS"}:
        sys.exit(f"{path}: no M6 VDD and VSS pins of {macro}")
    return size, pins


def read_def(path, cell):
    units = None
    instances = {}
    vias = {}
    placements = {"VDD": [], "VSS": []}
    section = None
    net = None
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    via_point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$")
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                name = words[1]
                rows = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", line)
                layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if rows and layers:
                    vias[name] = (layers.group(2), int(rows.group(1)) * int(rows.group(2)))
                else:
                    cuts = re.findall(r"RECT\s+(V\d)\s", line)
                    if cuts:
                        vias[name] = (cuts[0], len(cuts))
            elif section == "COMPONENTS":
                match = component.search(line)
                if match and match.group(2) == cell:
                    instances[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in placements else None
                elif net:
                    match = via_point.search(line.rstrip(" ;\n"))
                    if match and match.group(3) in vias:
                        placements[net].append((int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None or not instances:
        sys.exit(f"{path}: no units or no {cell} instance")
    return units, instances, vias, placements


def read_resistances(rc_path, tech_lef):
    per_um = {}
    with open(rc_path) as rc:
        for line in rc:
            match = re.search(r"set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                per_um[match.group(1)] = float(match.group(2))
    width = None
    with open(tech_lef) as lef:
        layer = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer == "M6" and words and words[0] == "WIDTH":
                width = float(words[1])
                break
    if "M6" not in per_um or "V6" not in per_um or width is None:
        sys.exit("no M6 or V6 resistance, or no M6 width")
    # The platform gives kilohms: per um of a minimum-width wire, and per cut.
    sheet = per_um["M6"] * 1000.0 * width
    return sheet, per_um["V6"] * 1000.0


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("S", "R180"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient not in ("N", "R0"):
        sys.exit(f"orientation {orient} not handled")
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def stripe_drop(stripe, taps, current, sheet, step):
    """Worst drop along one stripe with its current spread evenly, in volts."""
    x0, y0, x1, y1 = stripe
    count = max(2, int(round((x1 - x0) / step)) + 1)
    xs = numpy.linspace(x0, x1, count)
    segment = (x1 - x0) / (count - 1)
    conductance = (y1 - y0) / (sheet * segment)
    matrix = numpy.zeros((count, count))
    load = numpy.full(count, current / (count - 1))
    load[0] /= 2
    load[-1] /= 2
    for i in range(count - 1):
        matrix[i, i] += conductance
        matrix[i + 1, i + 1] += conductance
        matrix[i, i + 1] -= conductance
        matrix[i + 1, i] -= conductance
    for x, ohms in taps:
        node = int(numpy.argmin(abs(xs - x)))
        matrix[node, node] += 1.0 / ohms
    return float(numpy.linalg.solve(matrix, load).max())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--rc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.5, help="the top's share, in percent")
    parser.add_argument("--total-limit", type=float, default=3.0, help="both levels, in percent")
    parser.add_argument("--cell", default="bpu_part")
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    size, pins = read_lef_pins(args.lef, args.cell)
    units, instances, vias, placements = read_def(args.def_file, args.cell)
    sheet, cut_ohms = read_resistances(args.rc, args.tech_lef)
    with open(args.report) as report:
        figures = json.load(report)["figures"]
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        sys.exit(f"{args.report}: no power_mw or ir_drop_pct")
    current = figures["power_mw"] / 1000.0 / args.supply
    own_pct = figures["ir_drop_pct"]

    # M6-M7 via arrays of each net: x, y in um and resistance
    arrays = {}
    for net in ("VDD", "VSS"):
        found = [(vx / units, vy / units, cut_ohms / vias[via][1])
                 for vx, vy, via in placements[net] if vias[via][0] == "V6"]
        arrays[net] = numpy.array(found).reshape(-1, 3)

    lines = []
    worst = (0.0, "")
    for name, (x, y, orient) in sorted(instances.items()):
        origin = (x / units, y / units)
        for net in ("VDD", "VSS"):
            # Each stripe carries the current of its length, so a short pin,
            # such as the stub over the checkpoint pair, takes a short share.
            stripes = [place(rect, origin, orient, size) for rect in pins[net]]
            length = sum(stripe[2] - stripe[0] for stripe in stripes)
            drops = []
            via_count = 0
            for stripe in stripes:
                px, py, ohms = arrays[net].T
                on = (px >= stripe[0]) & (px <= stripe[2]) & (py >= stripe[1]) & (py <= stripe[3])
                taps = list(zip(px[on], ohms[on]))
                via_count += len(taps)
                if not taps:
                    drops.append(float("inf"))
                    continue
                share = current * (stripe[2] - stripe[0]) / length
                drops.append(stripe_drop(stripe, taps, share, sheet, 0.5))
            drop = max(drops)
            pct = 100.0 * drop / args.supply
            lines.append(f"figure {args.name}.{name}.{net}  {1000 * drop:.3f} mV at the pins, "
                         f"{via_count} via arrays on {len(stripes)} stripes, {1000 * current:.1f} mA")
            if pct > worst[0] or not worst[1]:
                worst = (pct, f"{name} {net}")

    pin_pct, where = worst
    total_pct = pin_pct + own_pct
    pin_verdict = "PASS" if pin_pct <= args.limit else "FAIL"
    total_verdict = "PASS" if total_pct <= args.total_limit else "FAIL"
    lines.append(f"{pin_verdict} {args.name}.partition_pin_drop_pct  {pin_pct:.3f}% at {where}, "
                 f"from the M7 straps to the M6 pins (at most {args.limit})")
    lines.append(f"{total_verdict} {args.name}.partition_cell_drop_pct  {total_pct:.3f}% at {where}, "
                 f"{pin_pct:.3f}% to the pins and {own_pct:.3f}% inside the partition (at most {args.total_limit})")
    lines.append(f"note {args.name}: each partition draws {figures['power_mw']:.1f} mW at {args.supply} V, "
                 f"spread evenly along its M6 supply stripes")
    with open(args.results, "w") as results:
        results.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
