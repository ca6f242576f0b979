#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# MACROS
# Each SRAM's outline and the edge that its pins face, read from the placed DEF and the LEF sizes.
def macros(def_path, sizes):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        width, height = sizes[master]
        x0, y0 = int(x) / scale, int(y) / scale
        facing = "north" if orient in ("MX", "FS", "S") else "south"
        found.append((name.replace("\\", ""), (x0, y0, x0 + width, y0 + height), facing))
    if not found:
        sys.exit("FAIL %s: no SRAM placed" % def_path)
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# BANDS
def band_figures(cells, box):
    values = [value for x0, y0, x1, y1, value in cells
              if x0 >= box[0] - 1e-6 and x1 <= box[2] + 1e-6 and y0 >= box[1] - 1e-6 and y1 <= box[3] + 1e-6]
    if not values:
        sys.exit("FAIL no gcell inside the band %s" % (box,))
    return len(values), sum(values) / len(values), max(values), sum(value > 100.0 for value in values)


def main():
    parser = argparse.ArgumentParser(description="Routing congestion in bands along the south edge and the SRAM pin edges.")
    parser.add_argument("--map", required=True, help="congestion map as CSV (x0, y0, x1, y1, percent)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--band", type=float, default=30.0, help="band depth in um")
    arguments = parser.parse_args()

    with open(arguments.map) as handle:
        rows = list(csv.reader(handle))
    if not rows or not rows[0][0].startswith("x0"):
        sys.exit("FAIL %s: not a congestion map" % arguments.map)
    cells = [tuple(float(value) for value in row) for row in rows[1:] if row]
    die_x1 = max(cell[2] for cell in cells)
    depth = arguments.band

    bands = [("south edge, whole width", (0.0, 0.0, die_x1, depth))]
    for name, box, facing in macros(arguments.def_path, lef_sizes(arguments.lef)):
        if facing == "south":
            bands.append(("%s, pin edge (south)" % name, (box[0], box[1] - depth, box[2], box[1])))
        else:
            bands.append(("%s, pin edge (north)" % name, (box[0], box[3], box[2], box[3] + depth)))
        if box[1] < 2 * depth:
            bands.append(("south edge under %s" % name, (box[0], 0.0, box[2], box[1])))
    print("%-58s %7s %8s %8s %6s" % ("band (%.0f um deep)" % depth, "gcells", "mean %", "max %", ">100%"))
    for label, box in bands:
        count, mean, peak, over = band_figures(cells, box)
        print("%-58s %7d %8.1f %8.1f %6d" % (label, count, mean, peak, over))
    return 0


if __name__ == "__main__":
    sys.exit(main())
