#!/usr/bin/env python3
import argparse
import re
import sys


def modules(path):
    found, name = {}, None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            found[name] = {"cells": 0, "macros": 0, "children": {}}
            continue
        if name is None or name == "design hierarchy":
            continue
        total = re.match(r"\s+(\d+)\s+[\d.]+ cells$", line)
        cell = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if total:
            found[name]["cells"] = int(total.group(1))
        elif cell and cell.group(2).startswith("RM_"):
            found[name]["macros"] += int(cell.group(1))
        elif child and child.group(2) not in ("ports", "port", "submodules"):
            found[name]["children"][child.group(2)] = int(child.group(1))
    return found


def per_unit(path, top):
    found = modules(path)
    units = {}

    def visit(name, copies):
        base = re.sub(r"(\$\d+|__[0-9a-f]{8})+$", "", name)
        unit = units.setdefault(base, {"instances": 0, "cells": 0, "macros": 0})
        unit["instances"] += copies
        unit["cells"] += copies * (found[name]["cells"] - found[name]["macros"])
        unit["macros"] += copies * found[name]["macros"]
        for child, count in found[name]["children"].items():
            visit(child, copies * count)

    visit(top, 1)
    return units


def flat_total(path):
    text = open(path).read()
    total = re.search(r"^\s+(\d+)\s+[\d.]+ cells$", text, re.M)
    macros = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+[\d.]+\s+RM_\S+$", text, re.M))
    return int(total.group(1)) - macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fyne_eq")
    parser.add_argument("--build", nargs=3, action="append", metavar=("LANES", "HIERARCHY_REPORT", "FLAT_REPORT"), required=True)
    args = parser.parse_args()

    builds = [(lanes, per_unit(hierarchy, args.top), flat_total(flat)) for lanes, hierarchy, flat in args.build]
    names = sorted({name for _, units, _ in builds for name in units}, key=lambda name: (name != args.top, name))
    header = ["unit"] + ["LANES=%s instances" % lanes for lanes, _, _ in builds] + ["LANES=%s cells" % lanes for lanes, _, _ in builds]
    rows = []
    for name in names:
        rows.append([name + (" (own logic)" if name == args.top else "")] +
                    [str(units.get(name, {}).get("instances", 0)) for _, units, _ in builds] +
                    ["{:,}".format(units.get(name, {}).get("cells", 0)) for _, units, _ in builds])
    rows.append(["sum of units"] + [""] * len(builds) +
                 ["{:,}".format(sum(unit["cells"] for unit in units.values())) for _, units, _ in builds])
    rows.append(["flat build"] + [""] * len(builds) + ["{:,}".format(total) for _, _, total in builds])
    rows.append(["SRAM macros, not in the counts above"] +
                [str(sum(unit["macros"] for unit in units.values())) for _, units, _ in builds] + [""] * len(builds))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, value in enumerate(row):
            print(("   %s %s" % ("* -" if index == 0 else "  -", value)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
