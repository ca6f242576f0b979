import argparse
import os
import re
import sys

import numpy

from scan_trace import CHAINS, Connectivity, Tracer, latest_def, read_liberty

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# The specification's spare targets (Floorplan)
AREA_SHARE = 0.02
REACH = 80.0
LEAST_FLOPS = {"hclk": 4, "mclk": 1}

# Instances of a group are named spare_GROUP_PART by the layout flow.
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)$")
PHYSICAL_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
GRID_STEP = 2.0
REGION_FLOPS = 8


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": kind.group(1) == "BLOCK",
                             "physical": kind.group(2) in PHYSICAL_CLASSES}
    return masters


# DEF
def sections(lines, name):
    inside = False
    statement = []
    for line in lines:
        if line.startswith(name + " "):
            inside = True
            continue
        if line.startswith("END " + name):
            return
        if inside:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


class Design(Connectivity):
    def __init__(self, path):
        super().__init__()
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        self.units = float(next(re.match(r"UNITS DISTANCE MICRONS (\d+)", line).group(1)
                                for line in self.lines if line.startswith("UNITS DISTANCE")))
        self.rows = []
        for line in self.lines:
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for statement in sections(self.lines, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "orient": place.group(3) if place else None}
            self.instances[words[1]] = {"cell": words[2], "pins": {}}
        for statement in sections(self.lines, "PINS"):
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            if direction and direction.group(1) == "INPUT":
                self.inputs.add(statement.split()[1])
        for statement in sections(self.lines, "NETS"):
            net = statement.split()[1]
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]):
                if owner == "PIN":
                    self.join(net, pin)
                elif owner in self.instances:
                    self.instances[owner]["pins"][pin] = net


def core_box(design):
    heights = numpy.diff(sorted({row[1] for row in design.rows}))
    height = float(heights.min()) if len(heights) else 0.0
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + height)


def box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Boxes of one group, with cells that abut in a row joined into one box.
def merged(boxes):
    result = []
    for item in sorted(boxes, key=lambda item: (item[1], item[0])):
        last = result[-1] if result else None
        if last and abs(last[1] - item[1]) < 1e-6 and abs(last[3] - item[3]) < 1e-6 and item[0] <= last[2] + 1e-6:
            result[-1] = (last[0], last[1], max(last[2], item[2]), last[3])
        else:
            result.append(item)
    return result


# REACH
# Distance from every grid point of the core to the nearest and second nearest group.
def reach(core, groups):
    xs = numpy.append(numpy.arange(core[0], core[2], GRID_STEP), core[2])
    ys = numpy.append(numpy.arange(core[1], core[3], GRID_STEP), core[3])
    px, py = numpy.meshgrid(xs, ys)
    px = px.ravel()
    py = py.ravel()
    nearest = numpy.full(px.shape, numpy.inf)
    second = numpy.full(px.shape, numpy.inf)
    owner = numpy.full(px.shape, -1)
    for index, boxes in enumerate(groups):
        distance = numpy.full(px.shape, numpy.inf)
        for x0, y0, x1, y1 in boxes:
            dx = numpy.maximum(numpy.maximum(x0 - px, px - x1), 0.0)
            dy = numpy.maximum(numpy.maximum(y0 - py, py - y1), 0.0)
            distance = numpy.minimum(distance, numpy.hypot(dx, dy))
        closer = distance < nearest
        second = numpy.where(closer, nearest, numpy.minimum(second, distance))
        nearest = numpy.where(closer, distance, nearest)
        owner = numpy.where(closer, index, owner)
    return px, py, nearest, second, owner


# The group whose loss leaves some core point farthest from every other group.
def weakest_group(nearest, second, owner, count):
    worst = None
    for index in range(count):
        mine = owner == index
        if not mine.any():
            continue
        without = max(second[mine].max(), nearest[~mine].max())
        if worst is None or without > worst[1]:
            worst = (index, without)
    return worst


# BAD COPY
# The DEF without one group: its cells, their pins on every net and its own tie nets.
def write_without(lines, names, path):
    groups = {SPARE_NAME.match(name).group(1) for name in names}
    nets = {"spare_%s_%s" % (group, level) for group in groups for level in ("low", "high")}
    pins = re.compile(r"\( (?:%s) \S+ \) ?" % "|".join(re.escape(name) for name in names))
    result = []
    section = None
    statement = []
    for line in lines:
        if section is None:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                header = len(result)
                result.append(None)
                kept = 0
            else:
                result.append(line)
            continue
        if line.startswith("END " + section):
            result[header] = "%s %d ;" % (section, kept)
            result.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = " ".join(statement).split()
        name = words[1] if len(words) > 1 and words[0] == "-" else None
        if not (name in names or name in nets):
            if section == "NETS":
                statement = [pins.sub("", part) for part in statement]
            result.extend(statement)
            kept += 1
        statement = []
    with open(path, "w") as out:
        out.write("\n".join(result) + "\n")


# The DEF with one spare flop moved onto a leaf of its own: a copy of its leaf's buffer, beside
# it and fed from the same net, drives that flop alone.
def write_own_leaf(design, tracer, flop, path):
    leaf_net = design.instances[flop]["pins"]["CLK"]
    buffer, output = tracer.drivers[tracer.net(flop, "CLK")]
    kind = tracer.kind(buffer)
    if not kind or kind[0] != "buffer":
        sys.exit("FAIL %s's clock leaf is not driven by a buffer" % flop)
    feed_net = design.instances[buffer]["pins"][kind[1]]
    copy = "spare_leaf_copy"
    component = design.components[buffer]
    flop_pin = re.compile(r"\( %s CLK \) ?" % re.escape(flop))
    result = []
    section = None
    statement = []
    for line in design.lines:
        if section is None:
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                section = match.group(1)
                result.append("%s %d ;" % (section, int(match.group(2)) + 1))
                if section == "COMPONENTS":
                    result.append("- %s %s + PLACED ( %d %d ) %s ;" % (
                        copy, component["master"], round(component["x"] * design.units),
                        round(component["y"] * design.units), component["orient"]))
                else:
                    result.append("- spare_leaf_copy_net ( %s %s ) ( %s CLK ) + USE CLOCK ;" % (copy, output, flop))
            else:
                result.append(line)
            continue
        if line.startswith("END " + section):
            result.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = " ".join(statement).split()
        if section == "NETS" and len(words) > 1 and words[1] == leaf_net:
            statement = [flop_pin.sub("", part) for part in statement]
        elif section == "NETS" and len(words) > 1 and words[1] == feed_net:
            # The new pin goes ahead of the net's properties where they share its first line.
            head, plus, rest = statement[0].rstrip().partition(" + ")
            statement[0] = head + " ( %s %s )" % (copy, kind[1]) + (" + " + rest if plus else "")
        result.extend(statement)
        statement = []
    with open(path, "w") as out:
        out.write("\n".join(result) + "\n")


def is_scan(library, instance):
    kind = library[instance["cell"]]["kind"] if instance["cell"] in library else None
    return kind is not None and kind[0] == "scan"


# CHECKS
# AREA AND REACH
# The specification's one definition (Floorplan): spare gates and scan flops, tie cells left out,
# against every standard cell but physical ones (fill, taps, antenna diodes), spares included; and
# the distance from each core point, every GRID_STEP um, to the nearest spare gate or flop. The
# floorplan check takes its spare figures from here.
def area_and_reach(def_path):
    design = Design(def_path)
    library = read_liberty()
    macros = {component["master"] for component in design.components.values()
              if not component["master"].startswith("sg13g2_")}
    masters = read_lef([CELL_LEF] + [os.path.join(SRAM_LEF, macro + ".lef") for macro in sorted(macros)])
    unknown = {component["master"] for component in design.components.values()} - set(masters)
    if unknown:
        sys.exit("FAIL masters without a LEF: %s" % " ".join(sorted(unknown)))
    results = {}
    figures = {}

    # GROUPS AND AREA
    groups = {}
    cell_area = 0.0
    spare_area = 0.0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master["block"] or master["physical"]:
            continue
        area = master["width"] * master["height"]
        cell_area += area
        match = SPARE_NAME.match(name)
        if not match:
            continue
        groups.setdefault(int(match.group(1)), []).append(name)
        cell = library.get(component["master"], {"pins": {}})
        tie = not any(pin["direction"] == "input" for pin in cell["pins"].values())
        if not tie:
            spare_area += area
    share = spare_area / cell_area if cell_area else 0.0
    figures["groups"] = len(groups)
    figures["share"] = share
    results["area"] = (share >= AREA_SHARE,
                       "%d groups, %.0f um2 of %.0f um2 standard-cell area: %.2f%% (at least %.0f%%)"
                       % (len(groups), spare_area, cell_area, 100 * share, 100 * AREA_SHARE))

    # REACH
    core = core_box(design)
    numbers = sorted(groups)
    shapes = []
    for number in numbers:
        boxes = []
        for name in groups[number]:
            component = design.components[name]
            cell = library.get(component["master"], {"pins": {}})
            if any(pin["direction"] == "input" for pin in cell["pins"].values()):
                boxes.append(box(component, masters[component["master"]]))
        shapes.append(merged(boxes))
    px, py, nearest, second, owner = reach(core, shapes)
    figures["shapes"] = shapes
    worst = int(numpy.argmax(nearest))
    figures["worst"] = float(nearest[worst])
    figures["points"] = len(px)
    weakest = weakest_group(nearest, second, owner, len(numbers))
    figures["weakest"] = (numbers[weakest[0]], weakest[1]) if weakest else None
    results["reach"] = (nearest[worst] <= REACH,
                        "%d core points every %.0f um, %s: worst %.1f um at (%.1f, %.1f) from spare group %d (at most %.0f um)"
                        % (len(px), GRID_STEP, "(%.1f, %.1f) to (%.1f, %.1f)" % core, nearest[worst],
                           px[worst], py[worst], numbers[owner[worst]] if owner[worst] >= 0 else -1, REACH))
    return design, library, macros, groups, numbers, results, figures


def check(def_path):
    design, library, macros, groups, numbers, results, figures = area_and_reach(def_path)

    # SPARE FLOPS
    # Each on a complete chain, and on a clock that one of the nearest functional flops uses.
    tracer = Tracer(design, library, macros)
    chains = tracer.chains()
    chained = set()
    for chain in chains:
        if not chain["error"]:
            chained.update(chain["flops"])
    broken = ["chain %d: %s" % (chain["index"], chain["error"]) for chain in chains if chain["error"]]
    spare_flops = [name for number in numbers for name in groups[number] if is_scan(library, design.instances[name])]
    off_chain = [name for name in spare_flops if name not in chained]
    results["chain"] = (not off_chain and not broken,
                        "%d of %d spare flops on the %d complete chains%s"
                        % (len(spare_flops) - len(off_chain), len(spare_flops), CHAINS - len(broken),
                           "; " + "; ".join(broken[:3]) if broken else ""))

    functional = []
    leaves = {}
    for name, instance in design.instances.items():
        if not is_scan(library, instance) or SPARE_NAME.match(name):
            continue
        component = design.components[name]
        clock = tracer.clock_root(name)
        functional.append((component["x"], component["y"], clock))
        leaves.setdefault(tracer.net(name, "CLK"), set()).add(clock)
    for name, instance in design.instances.items():
        if instance["cell"] in macros:
            for pin in instance["pins"]:
                if pin.endswith("_CLK"):
                    leaves.setdefault(tracer.net(name, pin), set())
    positions = numpy.array([(x, y) for x, y, _ in functional])
    clocks = numpy.array([clock or "" for _, _, clock in functional])
    problems = []
    per_clock = {}
    own_leaves = {}
    for name in spare_flops:
        component = design.components[name]
        clock = tracer.clock_root(name)
        per_clock[clock] = per_clock.get(clock, 0) + 1
        leaf = tracer.net(name, "CLK")
        distance = numpy.hypot(positions[:, 0] - component["x"], positions[:, 1] - component["y"])
        region = set(clocks[numpy.argsort(distance)[:REGION_FLOPS]])
        if leaf not in leaves:
            own_leaves.setdefault(leaf, []).append(name)
        if clock is None:
            problems.append("%s has no clock port behind it" % name)
        elif clock not in region:
            problems.append("%s is on %s among %s flops" % (name, clock, " and ".join(sorted(region))))
    for clock, least in sorted(LEAST_FLOPS.items()):
        if per_clock.get(clock, 0) < least:
            problems.append("%d spare flops on %s, at least %d" % (per_clock.get(clock, 0), clock, least))
    figures["flops"] = per_clock
    results["clock"] = (not problems,
                        "spare flops by clock: %s%s" % (", ".join("%s %d" % item for item in sorted(per_clock.items(), key=str)),
                                                       "; " + "; ".join(problems[:4]) if problems else ""))
    # A leaf that clocks spares alone switches for nothing, and no functional path proves its timing.
    figures["own_leaves"] = own_leaves
    example = min(own_leaves) if own_leaves else None
    results["leaf"] = (not own_leaves,
                       "%d of %d spare flops on clock leaves that clock no functional flop%s"
                       % (sum(len(names) for names in own_leaves.values()), len(spare_flops),
                          ", on %d leaves such as %s (%s)" % (len(own_leaves), example, " ".join(own_leaves[example]))
                          if own_leaves else ""))

    # LEFT FOR A LATER CHANGE
    # A spare gate is free while its inputs sit on its group's tie nets and its output is open, and
    # a spare flop while its D input does. The reach is measured as above, to the groups that keep
    # a free gate.
    free_gates = {}
    free_flops = 0
    gate_count = 0
    for number in numbers:
        ties = {"spare_%d_low" % number, "spare_%d_high" % number}
        for name in groups[number]:
            instance = design.instances[name]
            cell = library.get(instance["cell"], {"pins": {}})
            inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            if not inputs:
                continue
            if is_scan(library, instance):
                free_flops += instance["pins"].get("D") in ties
                continue
            gate_count += 1
            if all(instance["pins"].get(pin) in ties for pin in inputs) and \
                    not any(instance["pins"].get(pin) for pin in outputs):
                free_gates.setdefault(number, []).append(name)
    kept = [figures["shapes"][numbers.index(number)] for number in sorted(free_gates)]
    if kept:
        px, py, nearest, _, owner = reach(core_box(design), kept)
        farthest = int(numpy.argmax(nearest))
        where = "farthest core point %.1f um from a group with a free gate, at (%.1f, %.1f)" % (
            nearest[farthest], px[farthest], py[farthest])
        figures["left_reach"] = float(nearest[farthest])
    else:
        where = "no group keeps a free gate"
    used = gate_count - sum(len(names) for names in free_gates.values())
    figures["left_gates"] = gate_count - used
    figures["left_flops"] = free_flops
    print("left for a later change: %d of %d spare gates and %d of %d spare flops free, %s"
          % (gate_count - used, gate_count, free_flops, len(spare_flops), where))
    return design, groups, results, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", nargs="?", help="placed DEF (default: the latest stage in --flow)")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "spares"))
    parser.add_argument("--remove-group", action="store_true",
                        help="check a copy without the group whose loss hurts reach most, and expect failure")
    parser.add_argument("--own-leaf", action="store_true",
                        help="check a copy in which one spare flop has a clock leaf of its own, and expect failure")
    arguments = parser.parse_args()

    def_path = arguments.def_path or latest_def(arguments.flow)
    print("DEF: %s" % os.path.relpath(def_path, ROOT))
    design, groups, results, figures = check(def_path)
    if arguments.remove_group:
        number, without = figures["weakest"]
        os.makedirs(arguments.build, exist_ok=True)
        copy = os.path.join(arguments.build, "without_group_%d.def" % number)
        write_without(design.lines, set(groups[number]), copy)
        print("copy without spare group %d (worst reach without it %.1f um): %s"
              % (number, without, os.path.relpath(copy, ROOT)))
        design, groups, results, figures = check(copy)
    if arguments.own_leaf:
        library = read_liberty()
        macros = {component["master"] for component in design.components.values()
                  if not component["master"].startswith("sg13g2_")}
        tracer = Tracer(design, library, macros)
        flop = min(name for name in design.instances
                   if SPARE_NAME.match(name) and is_scan(library, design.instances[name]))
        os.makedirs(arguments.build, exist_ok=True)
        copy = os.path.join(arguments.build, "own_leaf_%s.def" % flop)
        write_own_leaf(design, tracer, flop, copy)
        print("copy with %s on a clock leaf of its own: %s" % (flop, os.path.relpath(copy, ROOT)))
        design, groups, results, figures = check(copy)

    # A bad case labels its item lines, whose failures are the ones it expects.
    label = "bad case, failures expected: " if arguments.remove_group or arguments.own_leaf else ""
    for name in ("area", "reach", "chain", "clock", "leaf"):
        passed, detail = results[name]
        print("%s%s %s: %s" % (label, "PASS" if passed else "FAIL", name, detail))
    failed = [name for name in results if not results[name][0]]
    if arguments.own_leaf:
        if failed == ["leaf"]:
            print("SPARE CHECK BAD CASE PASS: a spare flop on a leaf of its own fails leaf alone")
            return 0
        print("SPARE CHECK BAD CASE FAIL: expected leaf alone to fail, failed %s" % (failed or "none"))
        return 1
    if arguments.remove_group:
        expected = ["reach", "chain"]
        if all(name in failed for name in expected):
            print("SPARE CHECK BAD CASE PASS: a missing group fails %s" % " and ".join(expected))
            return 0
        print("SPARE CHECK BAD CASE FAIL: expected %s to fail, failed %s" % (expected, failed or "none"))
        return 1
    print("SPARE CHECK %s" % ("PASS" if not failed else "FAIL: " + " ".join(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
