import argparse
import re
import sys

POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+)")


# DEF
# The text ahead of NETS (cells, pins, supply wiring) and each net's statement, joined into one line.
def read_def(path):
    head = []
    nets = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not section:
                if line.startswith("NETS "):
                    section = True
                else:
                    head.append(line)
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                nets[text.split()[1]] = text
    if not nets:
        sys.exit(f"{path}: no NETS section")
    return head, nets


# Pieces of routing: a wire of two or more points, a patch (RECT) or a via from its lower layer.
def pieces(text):
    result = []
    routing = text.partition("+ ROUTED ")[2]
    for chunk in re.split(r" NEW ", routing):
        words = chunk.split()
        if not words:
            continue
        points = POINT.findall(chunk.split(" RECT ")[0])
        if "RECT" in words:
            kind = "patch"
        elif len(points) >= 2:
            kind = "wire"
        else:
            kind = "via"
        result.append((kind, words[0], points))
    return result


def length(text):
    total = 0
    for kind, _, points in pieces(text):
        if kind != "wire":
            continue
        x0, y0 = points[0]
        for x, y in points[1:]:
            x = x0 if x == "*" else x
            y = y0 if y == "*" else y
            total += abs(int(x) - int(x0)) + abs(int(y) - int(y0))
            x0, y0 = x, y
    return total


# The box around a piece's points, a star taking the value of the point before.
def box(piece):
    xs, ys = [], []
    for x, y in piece[2]:
        xs.append(xs[-1] if x == "*" else int(x))
        ys.append(ys[-1] if y == "*" else int(y))
    return min(xs), min(ys), max(xs), max(ys)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description="Wiring of the A1 ECO against A0, from the two DEFs.")
    parser.add_argument("--a0", required=True, help="A0's routed DEF")
    parser.add_argument("--a1", required=True, help="A1's routed DEF")
    parser.add_argument("--nets", required=True, help="nets that the ECO rerouted, one a line")
    parser.add_argument("--layers", default="Metal2-Metal5", help="signal layers, lowest and highest")
    parser.add_argument("--units", type=float, default=1000.0, help="database units per micron")
    parser.add_argument("--neighbour-reach", type=float, default=5.0,
                        help="how far from the ECO's wiring a neighbour's wire may move, in um")
    args = parser.parse_args()

    a0_head, a0_nets = read_def(args.a0)
    a1_head, a1_nets = read_def(args.a1)
    with open(args.nets) as handle:
        rerouted = set(handle.read().split())
    problems = []

    # Cells, pins and supply wiring
    changed = [pair for pair in zip(a0_head, a1_head) if pair[0] != pair[1]]
    print(f"ahead of NETS: {len(a0_head)} lines in A0, {len(a1_head)} in A1, {len(changed)} differ")
    if changed or len(a0_head) != len(a1_head):
        problems.append("cells, pins or supply wiring changed")

    # Nets
    added = sorted(set(a1_nets) - set(a0_nets))
    removed = sorted(set(a0_nets) - set(a1_nets))
    differ = sorted(name for name in set(a0_nets) & set(a1_nets) if a0_nets[name] != a1_nets[name])
    others = [name for name in differ + added if name not in rerouted]
    print(f"nets: {len(a0_nets)} in A0, {len(a1_nets)} in A1, {len(added)} added, {len(removed)} removed")
    print(f"rerouted by the ECO: {len(rerouted)} listed, {len(added)} new and {len(differ)} changed")
    print(f"other nets whose wiring changed: {len(others)}")
    if removed:
        problems.append(f"{len(removed)} nets removed")

    # The router may push a neighbour's wire aside. Such a net keeps its connections, and every piece
    # that it gained or lost lies within reach of the ECO's own wiring; any other change fails.
    eco_boxes = [box(piece) for name in rerouted & set(a1_nets) for piece in pieces(a1_nets[name])]
    reach = args.neighbour_reach * args.units
    for name in others:
        if name in added or a0_nets[name].partition("+ ROUTED")[0] != a1_nets[name].partition("+ ROUTED")[0]:
            problems.append(f"{name}, outside the ECO, changed its connections")
            continue
        before_pieces = set(map(repr, pieces(a0_nets[name])))
        after_pieces = set(map(repr, pieces(a1_nets[name])))
        moved = [piece for piece in pieces(a0_nets[name]) + pieces(a1_nets[name])
                 if repr(piece) not in before_pieces & after_pieces]
        far = [piece for piece in moved if min(gap(box(piece), eco) for eco in eco_boxes) > reach]
        extra = (length(a1_nets[name]) - length(a0_nets[name])) / args.units
        print(f"  {name}: {len(moved)} pieces moved, {extra:+.2f} um of wire, "
              f"{'all' if not far else 'not all'} within {args.neighbour_reach:g} um of the ECO's wiring")
        if far:
            problems.append(f"{name}, outside the ECO, changed farther than {args.neighbour_reach:g} um from it")
    missing = sorted(rerouted - set(a1_nets))
    if missing:
        problems.append(f"{len(missing)} listed nets are not in A1: {' '.join(missing[:5])}")

    # Layers and length of the rerouted wiring. Wires and patches must lie on the signal layers;
    # a via may start one layer lower, where it lands on a cell pin.
    low, high = (int(name[len("Metal"):]) for name in args.layers.split("-"))
    per_layer = {}
    for name in sorted(rerouted & set(a1_nets)):
        if "+ ROUTED" not in a1_nets[name]:
            problems.append(f"{name} has no wiring")
        for kind, layer, _ in pieces(a1_nets[name]):
            per_layer[(layer, kind)] = per_layer.get((layer, kind), 0) + 1
            number = re.match(r"Metal(\d+)$", layer)
            lowest = low - 1 if kind == "via" else low
            highest = high - 1 if kind == "via" else high
            if not number or not lowest <= int(number.group(1)) <= highest:
                problems.append(f"{name} has a {kind} on {layer}")
    before = sum(length(a0_nets[name]) for name in rerouted & set(a0_nets)) / args.units
    after = sum(length(a1_nets[name]) for name in rerouted & set(a1_nets)) / args.units
    print("rerouted pieces by layer: " + ", ".join(f"{layer} {kind} {count}"
                                                  for (layer, kind), count in sorted(per_layer.items())))
    print(f"rerouted wire length: {before:.1f} um in A0, {after:.1f} um in A1")

    if problems:
        print("A1 WIRES FAIL: " + "; ".join(problems[:10]))
        return 1
    print("A1 WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
