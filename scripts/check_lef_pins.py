import argparse
import re
import sys

TOLERANCE = 0.005


# SPECIFICATION
# The grade's outline and pin groups from the integration notes, and each edge's layer from the
# specification's pin table.
def section_text(path, title):
    text = open(path).read()
    match = re.search(r"^%s\n[-~=^]+\n(.*?)(?=^\S[^\n]*\n[-~=^]{3,}\n|\Z)" % re.escape(title), text, re.M | re.S)
    if not match:
        sys.exit("FAIL no section '%s' in %s" % (title, path))
    return match.group(1)


def list_rows(text):
    rows = []
    for block in re.split(r"^\s*\* - ", text, flags=re.M)[1:]:
        block = re.split(r"\n\s*\n(?=\S)", block)[0]
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"^\s*- ", block, flags=re.M)]
        rows.append(cells)
    return rows


def expand(group):
    names = []
    for item in re.findall(r"``([^`]+)``", group):
        match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += ["%s[%d]" % (match.group(1), index) for index in range(first, last + step, step)]
        else:
            names.append(item)
    return names


def read_specification(notes, plan):
    outline = section_text(notes, "Outline and pins")
    size = re.search(r"The block is ([\d.]+) x ([\d.]+) um", outline)
    if not size:
        sys.exit("FAIL no block size in the integration notes' section Outline and pins")
    groups = []
    for row in list_rows(outline)[1:]:
        edge = row[0].split(",")[0].strip()
        position = re.fullmatch(r"([xy]) ([\d.]+) to ([\d.]+)", row[2])
        if edge not in ("south", "west") or not position:
            sys.exit("FAIL unread pin row: %s" % " | ".join(row))
        groups.append({"edge": edge, "names": expand(row[1]), "axis": position.group(1),
                       "first": float(position.group(2)), "last": float(position.group(3))})
    pins_text = section_text(plan, "Pins at four lanes")
    spacing = re.search(r"Pins are ([\d.]+) to ([\d.]+) um apart in the AHB group and ([\d.]+) to ([\d.]+) um apart in "
                        r"the other south groups", re.sub(r"\s+", " ", pins_text))
    if not spacing:
        sys.exit("FAIL no pin spacing in the specification's section Pins at four lanes")
    low_ahb, high_ahb, low_other, high_other = (float(value) for value in spacing.groups())
    for group in groups:
        if group["edge"] == "south":
            group["spacing"] = (low_ahb, high_ahb) if "hsel" in group["names"] else (low_other, high_other)
    layers = {}
    for row in list_rows(pins_text)[1:]:
        edge, layer = [part.strip() for part in row[0].split(",")]
        layers[edge] = layer
    if not groups or set(layers) != {"south", "west"}:
        sys.exit("FAIL the specification gave no pin groups or no layer for each edge")
    return (float(size.group(1)), float(size.group(2))), groups, layers


# LEF AND DEF PINS
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit("FAIL no macro in %s" % path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        port = body.split("PORT", 1)[-1]
        layer = re.search(r"LAYER (\S+)", port)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port)
        if not layer or not rect:
            sys.exit("FAIL pin %s has no shape in %s" % (name, path))
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins[name] = (layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return (float(size.group(1)), float(size.group(2))), pins


def read_def_pins(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for block in body.split(";"):
        name = re.search(r"- (\S+) \+ NET \S+(.*)", block, re.S)
        if not name or re.search(r"USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            pins[name.group(1).replace("\\", "")] = (layer.group(1), (int(place.group(1)) + (x0 + x1) / 2) / scale,
                                                     (int(place.group(2)) + (y0 + y1) / 2) / scale)
    return pins


# CHECKS
def check(size, pins, def_pins, specification):
    spec_size, groups, layers = specification
    failures = []
    if abs(size[0] - spec_size[0]) > TOLERANCE or abs(size[1] - spec_size[1]) > TOLERANCE:
        failures.append("outline %.2f x %.2f um, the specification gives %.2f x %.2f" % (size + spec_size))

    listed = set()
    for group in groups:
        names = group["names"]
        listed.update(names)
        missing = [name for name in names if name not in pins]
        if missing:
            failures.append("pins missing from the LEF: %s" % " ".join(missing[:6]))
            continue
        for name in names:
            layer, x, y = pins[name]
            across = y if group["edge"] == "south" else x
            if layer != layers[group["edge"]] or across > 1.0:
                failures.append("%s on %s at %.3f, %.3f, not on the %s edge in %s" % (
                    name, layer, x, y, group["edge"], layers[group["edge"]]))
        along = [pins[name][1 if group["axis"] == "x" else 2] for name in names]
        if abs(along[0] - group["first"]) > TOLERANCE or abs(along[-1] - group["last"]) > TOLERANCE:
            failures.append("%s to %s at %s %.2f to %.2f, the specification gives %.2f to %.2f" % (
                names[0], names[-1], group["axis"], along[0], along[-1], group["first"], group["last"]))
        steps = [b - a for a, b in zip(along, along[1:])]
        ascending = group["first"] <= group["last"]
        if any((step <= 0) if ascending else (step >= 0) for step in steps):
            failures.append("%s to %s are not in the specification's order" % (names[0], names[-1]))
        if "spacing" in group:
            low, high = group["spacing"]
            odd = [(names[index], names[index + 1], step) for index, step in enumerate(steps)
                   if not low - TOLERANCE <= abs(step) <= high + TOLERANCE]
            if odd:
                failures.append("%d pins of %s to %s outside %.2f to %.2f um apart, first %s to %s at %.2f um" % (
                    len(odd), names[0], names[-1], low, high, *odd[0]))

    extra = sorted(set(pins) - listed)
    if extra:
        failures.append("LEF pins in no group of the specification: %s" % " ".join(extra[:6]))
    differ = [name for name in sorted(set(pins) | set(def_pins)) if name not in pins or name not in def_pins
              or pins[name][0] != def_pins[name][0]
              or any(abs(a - b) > TOLERANCE for a, b in zip(pins[name][1:], def_pins[name][1:]))]
    if differ:
        failures.append("LEF and final DEF differ at %d pins: %s" % (len(differ), " ".join(differ[:6])))
    return failures, len(listed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the LEF was written from")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--shift", metavar="PIN", help="bad case: move this pin one site east in the LEF as read")
    arguments = parser.parse_args()

    specification = read_specification(arguments.notes, arguments.plan)
    size, pins = read_lef(arguments.lef)
    def_pins = read_def_pins(arguments.def_file)
    if arguments.shift:
        if arguments.shift not in pins:
            sys.exit("FAIL bad case: no pin %s" % arguments.shift)
        layer, x, y = pins[arguments.shift]
        pins[arguments.shift] = (layer, x + 0.48, y)
        print("bad case: %s moved from x %.2f to %.2f" % (arguments.shift, x, x + 0.48))
    failures, count = check(size, pins, def_pins, specification)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        verdict = "LEF PINS FAIL"
    else:
        verdict = "LEF PINS PASS"
        print("outline %.2f x %.2f um and %d signal pins in %d groups as the specification gives, equal to the final DEF"
              % (size + (count, len(specification[1]))))
    if arguments.shift:
        print("LEF PINS BAD CASE %s" % ("PASS: the moved pin fails" if failures else "FAIL: the moved pin passes"))
        return 0 if failures else 1
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
