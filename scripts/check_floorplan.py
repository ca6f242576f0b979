#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

# Test ports stand on the west edge with the clocks and resets. The south edge carries the
# traffic groups in this order from west to east.
WEST_PORTS = ("mclk", "mrst_n", "hclk", "hresetn", "scan_mode", "scan_en", "scan_in[", "scan_out[")
SOUTH_GROUPS = (
    ("AHB", ("hsel", "haddr[", "htrans[", "hwrite", "hsize[", "hwdata[", "hready", "hreadyout", "hresp", "hrdata[", "irq")),
    ("front end", ("fe_",)),
    ("forwarded", ("fwd_",)),
    ("twin", ("tw_",)),
    ("symbols", ("sym_",)),
)
UTILIZATION_GROWTH = 0.10  # buffers, repair and spares on top of the starting utilization


# SETTINGS
def read_settings(path):
    script = (
        "set ::env(FLOW_DIR) . ; set ::env(FLOW_SDC) none ; source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive auto_path} || [string match tcl* $name]} continue\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts [list $name [string map {\"\\n\" \" \"} [set ::$name]]]\n"
        "}\n" % path
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = tcl_list(value)[0] if value.startswith("{") else value
    return settings


def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# LEF
def read_lef(paths):
    masters, layers = {}, []
    for path in paths:
        text = open(path).read()
        for name, kind in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+(\S+)", text, re.M):
            if kind == "ROUTING":
                layers.append(name)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
            pins, low, high = {}, 0, 0
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body).group(1)
                use = re.search(r"USE\s+(\S+)", pin_body)
                pins[pin] = direction
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                for rect in re.findall(r"RECT ([-\d. ]+);", pin_body):
                    y0, y1 = float(rect.split()[1]), float(rect.split()[3])
                    if (y0 + y1) / 2 < height / 2:
                        low += 1
                    else:
                        high += 1
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = {"width": width, "height": height, "pins": pins, "block": block,
                             "pin_edge": "bottom" if low >= high else "top"}
    return masters, layers


# DEF
def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    design["expect"] = re.findall(r"^# expect: (\S+)", text, re.M)
    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][name] = {
            "net": re.search(r"\+ NET (\S+)", item).group(1),
            "direction": re.search(r"\+ DIRECTION (\S+)", item).group(1),
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", item)),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "box": [int(value) / scale for value in shape.groups()[1:]] if shape else [0, 0, 0, 0],
        }
    design["nets"] = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        body = item.split("+ ROUTED")[0]
        design["nets"][name] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", body),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", item)),
        }
    design["special_layers"] = set()
    for item in statements(text, "SPECIALNETS"):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        design["special_layers"] |= set(re.findall(r"\+ RECT (\S+)", item))
    return design


# GEOMETRY
def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows)]


def component_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def facing(master, orient):
    flipped = orient in ("S", "FS")
    bottom = (master["pin_edge"] == "bottom") != flipped
    return "south" if bottom else "north"


# CHECKS
class Report:
    # A case that must fail labels its lines, so that its expected failures are not read as the
    # layout's.
    def __init__(self, quiet, label=""):
        self.quiet, self.failed, self.results, self.label = quiet, [], [], label

    def item(self, name, passed, detail):
        self.results.append((name, passed))
        if not passed:
            self.failed.append(name)
        if not self.quiet or not passed:
            print("%s%s %s: %s" % (self.label, "PASS" if passed else "FAIL", name, detail))

    def skip(self, name, reason):
        if not self.quiet:
            print("SKIP %s: %s" % (name, reason))


def check_outline(design, masters, settings, report):
    die, core = design["die"], core_box(design)
    margin_x, margin_y = float(settings["die_margin_x"]), float(settings["die_margin_y"])
    expected = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x]
    width, height = core[2] - core[0], (core[3] - core[1]) + float(settings["row_height"])
    aspect = width / height
    target = float(settings["core_aspect"])
    passed = all(abs(a - b) < 0.01 for a, b in zip(core, expected)) and abs(aspect / target - 1) < 0.05
    detail = "core %.2f x %.2f um, width over height %.2f (target %.1f, long edge south)" % (width, height, aspect, target)
    frozen = tcl_list(settings["frozen_cores"])
    frozen = {int(count): [float(value) for value in tcl_list(size)] for count, size in zip(frozen[::2], frozen[1::2])}
    tap_banks = sum(1 for c in design["components"].values() if c["master"] == settings["tap_bank_master"])
    if tap_banks in frozen:
        passed = passed and all(abs(a - b) < 0.01 for a, b in zip((width, height), frozen[tap_banks]))
        detail += ", frozen at %.2f x %.2f um for %d tap banks" % (*frozen[tap_banks], tap_banks)
    report.item("outline", passed, detail)
    return [core[0], core[1], core[2], core[1] + height]


def check_utilization(design, masters, core, settings, report):
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    target = float(settings["core_utilization"])
    report.item("utilization", target - 0.01 <= utilization <= target + UTILIZATION_GROWTH,
                "%.1f%% of the core, from %.0f%% at the floorplan plus at most %.0f points of repair and spares"
                % (100 * utilization, 100 * target, 100 * UTILIZATION_GROWTH))


def check_macros(design, masters, core, settings, report):
    tap, pilot = settings["tap_bank_master"], settings["pilot_buffer_master"]
    grid = 0.005
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    problems = []
    kinds = [c["master"] for c in macros.values()]
    if kinds.count(pilot) != 2 or kinds.count(tap) not in (3, 4) or len(kinds) != kinds.count(pilot) + kinds.count(tap):
        problems.append("macros are %s" % sorted(kinds))
    middle = (core[1] + core[3]) / 2
    boxes = {}
    for name, component in macros.items():
        master = masters[component["master"]]
        box = boxes[name] = component_box(component, master)
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box[:2]):
            problems.append("%s is off the manufacturing grid" % name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("%s lies outside the core" % name)
        wanted = "north" if component["master"] == pilot or (box[1] + box[3]) / 2 < middle else "south"
        if facing(master, component["orient"]) != wanted:
            problems.append("%s (%s) has its pins facing %s, not %s" % (name, component["orient"], facing(master, component["orient"]), wanted))
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                problems.append("%s overlaps %s" % (first, second))
    pilots = sorted((boxes[name] for name in names if macros[name]["master"] == pilot), key=lambda box: box[0])
    if len(pilots) == 2 and (abs(pilots[0][2] - pilots[1][0]) > 1e-6 or pilots[0][1] != pilots[1][1]):
        problems.append("the pilot buffers do not abut on their short edges")
    report.item("macros", not problems, "; ".join(problems) or
                "%d tap banks and 2 pilot buffers, on the grid, pins facing the logic" % kinds.count(tap))
    return boxes


def check_halos(design, masters, boxes, core, settings, report):
    halo_x, halo_y = float(settings["halo_short_edge"]), float(settings["halo_long_edge"])
    rows = int(settings["edge_rows"]) * float(settings["row_height"])
    problems = []
    for name, box in boxes.items():
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        inside = [other for other, c in design["components"].items()
                  if not masters[c["master"]]["block"] and c["x"] is not None
                  and overlap(keep_out, component_box(c, masters[c["master"]]))]
        if inside:
            problems.append("%d cells inside the halo of %s, such as %s" % (len(inside), name, inside[0]))
        gaps = (box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3])
        needs = (halo_x + rows, halo_x + rows, halo_y + rows, halo_y + rows)
        for gap, need, side in zip(gaps, needs, ("west", "east", "south", "north")):
            if gap < need - 1e-6:
                problems.append("%s is %.2f um from the %s core edge, under %.2f" % (name, gap, side, need))
    report.item("halos", not problems, "; ".join(problems[:6]) or
                "no cell within %.1f um of a short edge or %.2f um of a long edge; edge macros clear by three rows" % (halo_x, halo_y))


def pin_edge(pin, die):
    box = [pin["x"] + pin["box"][0], pin["y"] + pin["box"][1], pin["x"] + pin["box"][2], pin["y"] + pin["box"][3]]
    sides = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(sides, key=sides.get)
    return side if sides[side] < 1e-6 else "inside"


def check_pins(design, report):
    problems, spans = [], {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            problems.append("%s is not placed" % name)
            continue
        side = pin_edge(pin, design["die"])
        wanted = "west" if name.startswith(WEST_PORTS) and (name in WEST_PORTS or "[" in name) else "south"
        if side != wanted:
            problems.append("%s is on the %s edge, not the %s" % (name, side, wanted))
        for index, (group, prefixes) in enumerate(SOUTH_GROUPS):
            if name.startswith(prefixes) and side == "south":
                low, high = spans.get(index, (math.inf, -math.inf))
                spans[index] = (min(low, pin["x"]), max(high, pin["x"]))
    order = [spans[index] for index in sorted(spans)]
    for (first, second), index in zip(zip(order, order[1:]), sorted(spans)):
        if first[1] >= second[0]:
            problems.append("south groups out of order at %s" % SOUTH_GROUPS[index][0])
    report.item("pin_sides", not problems, "; ".join(problems[:6]) or
                "clocks, resets and scan west; AHB, front end, forwarded, twin and symbols south, west to east")


# A signal pin under a macro that stands at the south edge would lead its net through the
# three-row strip under the macro, shared with spare rows, so no pin may lie in such a macro's span.
def check_pins_clear(design, masters, boxes, core, settings, report):
    clearance = float(settings["halo_long_edge"]) + int(settings["edge_rows"]) * float(settings["row_height"])
    edge_macros = {name: box for name, box in boxes.items() if box[1] - core[1] < clearance + float(settings["row_height"])}
    problems = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None or pin_edge(pin, design["die"]) != "south":
            continue
        centre = pin["x"] + (pin["box"][0] + pin["box"][2]) / 2
        for macro, box in sorted(edge_macros.items()):
            if box[0] <= centre <= box[2]:
                problems.append("%s at x %.2f lies under %s" % (name, centre, macro))
    report.item("pins_clear", not problems, "; ".join(problems[:4]) or
                "no south signal pin under the %d macros at the south edge" % len(edge_macros))


# BAD CASE
# The level's own layout with its easternmost south signal pin moved under the middle of a macro at
# the south edge, which the pin check must fail.
def move_pin_under_macro(design, masters):
    south = [(pin["x"], name) for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None and pin_edge(pin, design["die"]) == "south"]
    edge = [component_box(c, masters[c["master"]]) for c in design["components"].values()
            if masters[c["master"]]["block"] and c["x"] is not None]
    if not south or not edge:
        sys.exit("FAIL bad case: no south pin or no macro to move it under")
    box = min(edge, key=lambda box: box[1])
    name = max(south)[1]
    design["pins"][name]["x"] = (box[0] + box[2]) / 2
    design["expect"] = ["pins_clear"]
    print("bad case: %s moved to x %.2f, under the macro at %.2f to %.2f" % (name, design["pins"][name]["x"], box[0], box[2]))


def check_layers(design, layers, settings, report):
    order = {name: index for index, name in enumerate(layers)}
    top_signal = settings["signal_layers"].split("-")[1]
    problems = []
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if order.get(layer, 99) > order[top_signal]]
        if high:
            problems.append("net %s is routed on %s" % (name, ",".join(sorted(high))))
    for name, pin in design["pins"].items():
        limit = "TopMetal1" if pin["use"] in ("POWER", "GROUND") else top_signal
        high = [layer for layer in pin["layers"] if order.get(layer, 99) > order[limit]]
        if high:
            problems.append("pin %s is on %s" % (name, ",".join(sorted(high))))
    high = [layer for layer in design["special_layers"] if order.get(layer, -1) > order["TopMetal1"]]
    if high:
        problems.append("supply wires on %s" % ",".join(sorted(high)))
    report.item("routing_layers", not problems, "; ".join(problems[:6]) or
                "signals on %s at most, supply on TopMetal1 at most" % top_signal)


# SCAN CHAINS
def connectivity(design, masters):
    net_of, loads, driver = {}, {}, {}
    for name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            if owner == "PIN":
                direction = design["pins"][pin]["direction"]
                (driver.__setitem__(name, ("PIN", pin)) if direction == "INPUT" else loads.setdefault(name, []).append(("PIN", pin)))
                continue
            net_of[(owner, pin)] = name
            direction = masters[design["components"][owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[name] = (owner, pin)
            else:
                loads.setdefault(name, []).append((owner, pin))
    return net_of, loads, driver


def clock_of(flop, design, net_of, driver):
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        owner, pin = driver[net]
        if owner == "PIN":
            return pin
        for through in ("CLK", "A"):
            if (owner, through) in net_of:
                net = net_of[(owner, through)]
                break
        else:
            return None
    return None


def next_in_chain(net, design, loads, net_of, seen, inverted=False):
    # Repair may put buffers and pairs of inverters between one flop and the next.
    for owner, pin in loads.get(net, []):
        if owner == "PIN" or pin == "SCD":
            return (owner, pin, inverted)
    for owner, pin in loads.get(net, []):
        master = design["components"][owner]["master"]
        kind = re.match(r"sg13g2_(buf|inv)_\d+$", master)
        if pin == "A" and kind and owner not in seen:
            seen.add(owner)
            output = net_of.get((owner, "X" if kind.group(1) == "buf" else "Y"))
            found = next_in_chain(output, design, loads, net_of, seen, inverted != (kind.group(1) == "inv"))
            if found:
                return found
    return None


def check_chains(design, masters, settings, report):
    flops = [name for name, c in design["components"].items() if "SCD" in masters[c["master"]]["pins"]]
    net_of, loads, driver = connectivity(design, masters)
    if not any((flop, "SCD") in net_of for flop in flops):
        report.skip("scan_chains", "not stitched yet")
        return
    plan = tcl_list(settings["scan_chains"])
    clocks = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        clocks += [clock] * int(count)
    first_stage = settings["synchronizer_first_stage"]
    problems, lengths, chained = [], {}, set()
    for index, clock in enumerate(clocks):
        port = "scan_in[%d]" % index
        if port not in design["pins"]:
            problems.append("no port %s" % port)
            continue
        net, chain, seen = design["pins"][port]["net"], [], set()
        while True:
            found = next_in_chain(net, design, loads, net_of, seen)
            if found is None:
                problems.append("chain %d breaks after %d flops" % (index, len(chain)))
                break
            owner, pin, inverted = found
            if inverted:
                problems.append("chain %d inverts before %s" % (index, owner if owner != "PIN" else pin))
            if owner == "PIN":
                if pin != "scan_out[%d]" % index:
                    problems.append("chain %d ends on %s" % (index, pin))
                break
            if owner in chained:
                problems.append("chain %d loops at %s" % (index, owner))
                break
            chain.append(owner)
            chained.add(owner)
            net = net_of.get((owner, "Q"))
        mixed = [flop for flop in chain if clock_of(flop, design, net_of, driver) != clock]
        if mixed:
            problems.append("chain %d on %s holds %d flops of another clock, such as %s" % (index, clock, len(mixed), mixed[0]))
        if chain and fnmatch.fnmatchcase(chain[-1], first_stage):
            problems.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
        for position, flop in enumerate(chain[:-1]):
            if fnmatch.fnmatchcase(flop, first_stage):
                follower = [owner for owner, pin in loads.get(net_of.get((flop, "Q")), []) if pin == "D"]
                if follower != [chain[position + 1]]:
                    problems.append("synchronizer stage %s feeds more than its second stage" % flop)
        lengths.setdefault(clock, []).append(len(chain))
    missing = [flop for flop in flops if flop not in chained]
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > max(2, 0.02 * max(counts)):
            problems.append("%s chains are unbalanced: %s" % (clock, counts))
    report.item("scan_chains", not problems, "; ".join(problems[:6]) or
                ", ".join("%s %s" % (clock, "/".join(map(str, counts))) for clock, counts in lengths.items()) + " flops, one clock a chain")


# The spare figures are the spare check's (scripts/check_spares.py), on the same DEF, so that both
# scripts give one figure for one layout; the bars are the floorplan settings'.
def check_spares(def_path, settings, report):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_spares import area_and_reach
    _, _, _, groups, _, results, figures = area_and_reach(def_path)
    reach, share = float(settings["spare_reach"]), float(settings["spare_area_share"])
    if not groups:
        report.item("spares", False, "no spare groups")
        return
    report.item("spares", figures["worst"] <= reach and figures["share"] >= share,
                "%d groups, farthest core point %.1f um from a spare gate or flop (limit %.0f), spare area %.2f%% "
                "(least %.0f%%), as the spare check counts them"
                % (len(groups), figures["worst"], reach, 100 * figures["share"], 100 * share))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--pin-under-macro", action="store_true", help="bad case: move a south pin under a macro")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    masters, layers = read_lef([os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] +
                               [os.path.join(sram, name + ".lef") for name in tcl_list(settings["macro_masters"])])
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        print("FAIL masters: unknown masters %s" % unknown)
        return 1

    if args.pin_under_macro:
        move_pin_under_macro(design, masters)
    report = Report(args.quiet, "bad case, failures expected: " if design["expect"] else "")
    core = check_outline(design, masters, settings, report)
    check_utilization(design, masters, core, settings, report)
    boxes = check_macros(design, masters, core, settings, report)
    check_halos(design, masters, boxes, core, settings, report)
    check_pins(design, report)
    check_pins_clear(design, masters, boxes, core, settings, report)
    check_layers(design, layers, settings, report)
    check_chains(design, masters, settings, report)
    check_spares(args.def_file, settings, report)

    missed = [name for name in design["expect"] if name not in report.failed]
    if design["expect"]:
        print("expected failures %s: %s" % (", ".join(design["expect"]), "seen" if not missed else "missed " + ", ".join(missed)))
        return 0 if not missed else 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
