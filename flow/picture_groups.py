import argparse
import re
import sys
from collections import Counter, defaultdict

# UNITS
# Picture groups in legend order, each with the top-level instances whose registers it holds.
UNITS = {
    "lanes": ("g_lane", "u_lane_adder"),
    "lines": ("u_main_line", "u_cross_line", "u_slot_timer"),
    "carrier": ("u_nco", "u_rotator", "u_slicer", "u_error", "u_phase_detector", "u_loop_filter",
                "u_lock_monitor"),
    "fll": ("u_fll",),
    "bus": ("u_ahb_regs", "u_cdc_bridge", "u_modem_reset", "u_fabric_reset"),
}

# Placement fences of the four-lane floorplan. Only the centre column and the FLL are fenced, but
# every unit takes part in the spread, so that the lanes and the AHB slave keep their own logic.
REGIONS = {
    "lanes": ("g_lane",),
    "centre": ("u_main_line", "u_cross_line", "u_slot_timer", "u_lane_adder", "u_nco", "u_rotator", "u_slicer",
               "u_error", "u_phase_detector", "u_loop_filter", "u_lock_monitor"),
    "fll": ("u_fll",),
    "bus": ("u_ahb_regs", "u_cdc_bridge", "u_modem_reset", "u_fabric_reset"),
}

SPARE = re.compile(r"spare_\d+_\d+$")
CLOCK_BUFFER = re.compile(r"clkbuf_")
# Scan chains run from unit to unit, so a scan data pin says nothing about where its cell belongs.
IGNORED_PINS = {"SCD"}


# DEF
def statements(handle, section):
    inside = False
    text = []
    for line in handle:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            if text:
                yield " ".join(text)
            return
        stripped = line.strip()
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        text.append(stripped)
    raise SystemExit("FAIL no END %s in the DEF" % section)


def read_def(path):
    masters = {}
    nets = []
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            fields = statement.split()
            masters[fields[1]] = fields[2]
        for statement in statements(handle, "NETS"):
            head = re.split(r"\s\+\s|;", statement, maxsplit=1)[0]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets.append([name for name, pin in terms if name != "PIN" and pin not in IGNORED_PINS])
    if not masters or not nets:
        raise SystemExit("FAIL %s has no components or no nets" % path)
    return masters, nets


# NAMED CELLS
# Registers, clock gates and macros keep their hierarchical names, whose first part is the unit.
def named_group(name, owner):
    if SPARE.match(name):
        return "spares"
    if CLOCK_BUFFER.match(name):
        return "clock"
    if "." not in name:
        return None
    top = re.sub(r"\\?\[.*", "", name.split(".", 1)[0])
    if top not in owner:
        raise SystemExit("FAIL %s belongs to no group (top-level instance %s)" % (name, top))
    return owner[top]


# UNNAMED CELLS
# Groups spread outward from their named cells one net at a time. A cell reached in a step takes
# the group most common among its neighbours labelled in the step before, so that it follows the
# registers nearest to it. A tie goes to the group first in legend order.
def spread(groups, frontier, nets, cell_nets, order):
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for index in cell_nets[cell]:
                for other in nets[index]:
                    if other not in groups:
                        votes[other][groups[cell]] += 1
        frontier = []
        for cell, counts in votes.items():
            best = max(counts.values())
            groups[cell] = next(group for group in order if counts[group] == best)
            frontier.append(cell)


# Units spread first. Spares then take the buffers that only their own scan path reaches, and
# clock buffers pass their group on to no cell. Cells on no net (fillers) are left out, and
# connected cells that no group reaches are "other".
def assign(masters, nets, units=UNITS):
    owner = {prefix: unit for unit, prefixes in units.items() for prefix in prefixes}
    order = list(units) + ["spares", "clock", "other"]
    cell_nets = defaultdict(list)
    for index, cells in enumerate(nets):
        for cell in cells:
            cell_nets[cell].append(index)

    groups = {}
    for name in masters:
        group = named_group(name, owner)
        if group:
            groups[name] = group
    for seeds in (units, ("spares",)):
        spread(groups, [name for name, group in groups.items() if group in seeds], nets, cell_nets, order)
    for name in cell_nets:
        groups.setdefault(name, "other")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Picture group of every connected cell of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--regions", action="store_true", help="placement regions in place of picture groups")
    parser.add_argument("--summary", action="store_true", help="counts per group on stderr")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    units = REGIONS if args.regions else UNITS
    groups = assign(masters, nets, units)
    for name in sorted(groups):
        print(groups[name], name)
    if args.summary:
        counts = Counter(groups.values())
        for group in list(units) + ["spares", "clock", "other"]:
            print("%-8s %6d" % (group, counts[group]), file=sys.stderr)


if __name__ == "__main__":
    main()
