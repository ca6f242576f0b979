import argparse
import re
import statistics
import sys

AHB_GROUPS = {
    "hsel, htrans, hwrite, hsize, hready": ("hsel", "htrans", "hwrite", "hsize", "hready"),
    "haddr": ("haddr",),
    "hwdata": ("hwdata",),
    "hrdata": ("hrdata",),
    "hreadyout, hresp, irq": ("hreadyout", "hresp", "irq"),
}
UNITS = ("u_ahb_regs", "u_cdc_bridge")
SEQUENTIAL = re.compile(r"dfrbp|sdfrbp|dllr|dlhq|dlhr|lgcp|^RM_")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK")
MAX_DEPTH = 24


# DEF READING
def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("FAIL no %s section in the DEF" % name)
    return match.group(1)


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS"), re.M):
        cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)

    ports = {}
    for block in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            ports[unescape(name.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    terms = {}
    for block in section(text, "NETS").split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head:
            body = re.split(r"\+ ROUTED|\+ USE", block)[0]
            terms[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return cells, ports, terms


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# CONES
# The registers that a port reaches through logic alone: forward from an input to register and
# SRAM inputs, back from an output to register outputs.
def cone(port, cells, terms, instance_nets, forward):
    start = [net for net, pins in terms.items() if ("PIN", port) in pins]
    if len(start) > 1:
        sys.exit("FAIL port %s is on %d nets" % (port, len(start)))
    registers = set()
    frontier = start
    seen = set(frontier)
    for _ in range(MAX_DEPTH):
        following = []
        for net in frontier:
            for inst, pin in terms[net]:
                if inst == "PIN" or (pin in OUTPUT_PINS) == forward:
                    continue
                if SEQUENTIAL.search(cells[inst][0]):
                    registers.add(inst)
                    continue
                following += [other for other_pin, other in instance_nets[inst]
                              if (other_pin in OUTPUT_PINS) == forward and other not in seen]
        seen.update(following)
        frontier = following
        if not frontier:
            return registers
    sys.exit("FAIL the cone of %s is deeper than %d levels" % (port, MAX_DEPTH))


def centre(inst, cells, sizes):
    master, x, y = cells[inst]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--under", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True,
                        help="the area under TB2 in um")
    parser.add_argument("--middle", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True,
                        help="the south-middle in um")
    arguments = parser.parse_args()

    cells, ports, terms = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    if not cells or not ports or not terms:
        sys.exit("FAIL the DEF gave no cells, pins or nets")
    instance_nets = {}
    for net, pins in terms.items():
        for inst, pin in pins:
            if inst != "PIN":
                instance_nets.setdefault(inst, []).append((pin, net))

    inside = lambda point, box: box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    # UNIT REGISTERS
    print("unit  registers  under TB2  south-middle  elsewhere  centre (um)  box (um)")
    for unit in UNITS:
        registers = [inst for inst, (master, _, _) in cells.items()
                     if inst.startswith(unit + ".") and SEQUENTIAL.search(master)]
        if not registers:
            sys.exit("FAIL no registers of %s" % unit)
        points = [centre(inst, cells, sizes) for inst in registers]
        under = sum(inside(point, arguments.under) for point in points)
        middle = sum(inside(point, arguments.middle) for point in points)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        print("%s  %d  %d  %d  %d  %.0f, %.0f  x %.0f to %.0f, y %.0f to %.0f" % (
            unit, len(points), under, middle, len(points) - under - middle, statistics.mean(xs),
            statistics.mean(ys), min(xs), max(xs), min(ys), max(ys)))

    # PIN TO REGISTER
    # For each pin the nearest and the farthest register of its cone, in um along x plus y.
    print("group  pins  nearest register (median, max)  farthest register (median, max)  farthest of all")
    for label, prefixes in AHB_GROUPS.items():
        names = sorted(name for name in ports if re.sub(r"\[\d+\]$", "", name) in prefixes)
        if not names:
            sys.exit("FAIL no pins of %s" % label)
        nearest = []
        farthest = []
        worst = (0.0, "", "")
        unused = []
        for name in names:
            forward = not any(name.startswith(prefix) for prefix in ("hreadyout", "hresp", "hrdata", "irq"))
            registers = cone(name, cells, terms, instance_nets, forward)
            if not registers:
                unused.append(name)
                continue
            pin = ports[name]
            distances = sorted((abs(centre(inst, cells, sizes)[0] - pin[0]) + abs(centre(inst, cells, sizes)[1] - pin[1]),
                                inst) for inst in registers)
            nearest.append(distances[0][0])
            farthest.append(distances[-1][0])
            if distances[-1][0] > worst[0]:
                worst = (distances[-1][0], name, distances[-1][1])
        print("%s  %d  %.0f, %.0f  %.0f, %.0f  %.0f (%s to %s)" % (
            label, len(nearest), statistics.median(nearest), max(nearest), statistics.median(farthest),
            max(farthest), worst[0], worst[1], worst[2]))
        if unused:
            print("    no register: %s" % " ".join(unused))
    return 0


if __name__ == "__main__":
    sys.exit(main())
