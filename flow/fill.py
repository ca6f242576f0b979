import argparse
import multiprocessing
import os
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_fill  # noqa: E402

# LAYERS
FILL = 22
NOFILL = 23
BOUNDARY = (189, 4)
SRAM_MARKER = (25, 0)
EDGE_SEAL = (39, 0)
TOP_METAL2 = 134
LAYERS = {
    "Activ": 1, "GatPoly": 5,
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
}

# The SRAMs draw Metal1 to Metal4 and carry no nofill layer of their own, so those layers get no
# fill over a macro. Metal5 and TopMetal1 only carry the grid over them and are filled there.
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

DIE_MARGIN = 1.0  # um of the die edge kept free of fill
SEAL_WIDTH = 5.0  # um of scratch seal ring outside the fill area
TOP_METAL_FILL_SPACE = 3.0  # um between TopMetal1 fill shapes (TM1Fil.b)
TOP_METAL_SPACE = 3.05  # the TopMetal macro's own distance between its fill shapes
OWN_METALS = tuple(metal_fill.METALS)  # Metal1 to Metal5: the own fill of flow/metal_fill.py

# KIT MACROS AND PASSES
# Activ and GatPoly, and TopMetal1, take the kit's macros. They lay their fill on a grid fixed to
# the origin, and most of the free area of a routed core lies in gaps that one grid misses. Each
# later pass places the layout at another offset under the macro (quarter turns, x and y in um), so
# that the grid lands on space left free by the passes before it.
# TopMetal1 runs turned by a quarter. Unturned, the 5 x 10 um shape fits one column between two
# north-south straps, placed so that it blocks a second one. Turned, each gap takes one shape
# across, and the later offsets reach the gaps that the first grid missed.
MACROS = {
    "ActGatP": {
        "layers": ("Activ", "GatPoly"),
        "passes": ((0, 0.0, 0.0),),
    },
    "TopMetal": {
        "layers": ("TopMetal1",),
        "passes": ((1, 0.0, 0.0), (1, 0.0, 4.35), (1, 0.0, 8.7), (1, 0.0, 2.175), (1, 0.0, 6.525)),
    },
}
STEPS = {"base": ("ActGatP",), "metal": ("TopMetal",)}
RUNNER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_macro.py")


def step_layers(step):
    own = OWN_METALS if step == "metal" else ()
    return list(own) + [name for macro in STEPS[step] for name in MACROS[macro]["layers"]]


# DESIGN
class Design:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                sys.exit(f"{path}: no cell {top_name}")
        elif len(tops) == 1:
            self.top = tops[0]
        else:
            sys.exit(f"{path}: {len(tops)} top cells, give --top")
        if len(tops) != 1 or tops[0].cell_index() != self.top.cell_index():
            sys.exit(f"{path}: {self.top.name} is not the only top cell")
        self.dbu = self.layout.dbu

        # The DEF's die area is the top cell's own boundary shape.
        boundary = self.layout.find_layer(*BOUNDARY)
        die = db.Region(self.top.shapes(boundary)) if boundary is not None else db.Region()
        if die.count() != 1 or not die.is_box():
            sys.exit(f"{path}: expected one die boundary on {BOUNDARY[0]}/{BOUNDARY[1]} in {self.top.name}")
        self.die = die.bbox()
        if not self.top.bbox().inside(self.die):
            sys.exit(f"{path}: shapes outside the die {self.die.to_dtype(self.dbu)}")
        margin = self.units(DIE_MARGIN)
        self.inner = db.Region(self.die.enlarged(-margin, -margin))

        # Every placed master but the router's vias has a boundary. A master that holds the SRAM
        # marker is a macro.
        sram = self.layout.find_layer(*SRAM_MARKER)
        outline_of = {}
        macro_masters = set()
        for index in self.top.each_child_cell():
            cell = self.layout.cell(index)
            shapes = db.Region(cell.begin_shapes_rec(boundary))
            if shapes.is_empty():
                if not cell.name.startswith("VIA_"):
                    sys.exit(f"{path}: master {cell.name} has no boundary")
                continue
            outline_of[index] = shapes.bbox()
            if sram is not None and not db.Region(cell.begin_shapes_rec(sram)).is_empty():
                macro_masters.add(index)

        self.outlines = db.Region()
        self.macros = db.Region()
        self.macro_count = 0
        for instance in self.top.each_inst():
            box = outline_of.get(instance.cell_index)
            if box is None:
                continue
            if instance.is_regular_array():
                sys.exit(f"{path}: array of {instance.cell.name} in {self.top.name}")
            placed = box.transformed(instance.cplx_trans)
            self.outlines.insert(placed)
            if instance.cell_index in macro_masters:
                self.macros.insert(placed)
                self.macro_count += 1
        self.outlines.merge()
        self.macros.merge()
        if not self.macro_count:
            sys.exit(f"{path}: no SRAM macro found")

    def units(self, microns):
        return int(round(microns / self.dbu))

    def layer(self, number, datatype):
        return self.layout.layer(number, datatype)

    def check_unfilled(self, path):
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.datatype == FILL and not db.Region(self.top.begin_shapes_rec(index)).is_empty():
                sys.exit(f"{path}: already holds fill on {info}")


# SCRATCH LAYOUT
# The kit's macros fill only the holes of the seal ring, so the scratch copy gets a ring whose hole
# is the die less its margin, and nofill shapes where the block takes no fill.
def add_markers(design, step):
    top = design.top
    ring = db.Region(design.die.enlarged(design.units(SEAL_WIDTH))) - design.inner
    top.shapes(design.layer(*EDGE_SEAL)).insert(ring)
    if step == "base":
        for name in MACROS["ActGatP"]["layers"]:
            top.shapes(design.layer(LAYERS[name], NOFILL)).insert(design.outlines)
    else:
        top.shapes(design.layer(TOP_METAL2, NOFILL)).insert(db.Region(design.die))


# A later pass sees the fill made so far. The Metal macro keeps its spacing to fill shapes, while
# the TopMetal macro only avoids overlapping them, so TopMetal1 fill also goes onto the nofill
# layer, enlarged by the macro's own spacing.
def write_scratch(design, path, placement, boxes):
    top = design.top
    top.transform(placement)
    added = []
    for name, layer_boxes in boxes.items():
        fill = top.shapes(design.layer(LAYERS[name], FILL))
        for box in layer_boxes:
            fill.insert(box.transformed(placement))
        added.append(fill)
        if name == "TopMetal1":
            keep = design.units(TOP_METAL_SPACE)
            nofill = top.shapes(design.layer(LAYERS[name], NOFILL))
            for box in layer_boxes:
                nofill.insert(box.transformed(placement).enlarged(keep, keep))
            added.append(nofill)
    design.layout.write(path)
    for shapes in added:
        shapes.clear()
    top.transform(placement.inverted())


# KIT MACRO RUNS
# Each macro runs in a KLayout process of its own, as many side by side as threads allow.
def run_macros(jobs, work, threads):
    environment = dict(os.environ)
    kit_root = environment.get("PDK_ROOT")
    if not kit_root:
        sys.exit("PDK_ROOT is not set")
    environment["PDK"] = "ihp-sg13g2"
    environment["KLAYOUT_PATH"] = os.path.join(kit_root, "ihp-sg13g2", "libs.tech", "klayout")
    waiting = list(jobs)
    running = {}
    failed = []
    while waiting or running:
        while waiting and len(running) < threads:
            label, scratch, output = waiting.pop(0)
            if os.path.exists(output):
                os.remove(output)
            log = open(os.path.join(work, f"{label}.log"), "w")
            macro = label.split("_")[0]
            command = ["klayout", "-n", "sg13g2", "-zz", "-r", RUNNER,
                       "-rd", f"macro={macro}", "-rd", f"output={output}", scratch]
            running[label] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment),
                              log, output, time.time())
        for label, (process, log, output, start) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[label]
            print(f"{label}: exit {process.returncode} after {time.time() - start:.0f} s", flush=True)
            if process.returncode != 0 or not os.path.isfile(output):
                failed.append(label)
        time.sleep(0.5)
    if failed:
        for label in failed:
            with open(os.path.join(work, f"{label}.log")) as log:
                print("".join(log.readlines()[-10:]), file=sys.stderr)
        sys.exit(f"fill macros failed: {' '.join(failed)}")


# FILL SHAPES
def read_fill(path, names, placement):
    layout = db.Layout()
    layout.read(path)
    back = placement.inverted()
    boxes = {}
    for name in names:
        boxes[name] = set()
        index = layout.find_layer(LAYERS[name], FILL)
        if index is None:
            continue
        for top in layout.top_cells():
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                if not polygon.is_box():
                    sys.exit(f"{path}: fill shape on {name} is not a rectangle: {polygon}")
                boxes[name].add(polygon.bbox().transformed(back))
    return {name: sort_boxes(layer_boxes) for name, layer_boxes in boxes.items()}


def sort_boxes(boxes):
    def key(shape):
        box = shape.bbox()
        return (box.bottom, box.left, box.top, box.right, str(shape))
    return sorted(boxes, key=key)


def write_fill(boxes, design, path):
    layout = db.Layout()
    layout.dbu = design.dbu
    top = layout.create_cell(design.top.name)
    for name in LAYERS:
        if name in boxes:
            shapes = top.shapes(layout.layer(LAYERS[name], FILL))
            for box in boxes[name]:
                shapes.insert(box)
    write_plain(layout, path)


def write_plain(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def load_fill(path, step, design):
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - design.dbu) > 1e-9:
        sys.exit(f"{path}: database unit {layout.dbu} against {design.dbu}")
    if layout.cells() != 1 or layout.top_cell().child_instances():
        sys.exit(f"{path}: fill must be plain shapes in one cell")
    top = layout.top_cell()
    owned = {(LAYERS[name], FILL): name for name in step_layers(step)}
    boxes = {name: [] for name in owned.values()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        name = owned.get((info.layer, info.datatype))
        if name is None:
            sys.exit(f"{path}: shapes on {info}, which the {step} fill does not own")
        for shape in shapes.each():
            if name in OWN_METALS and (shape.is_box() or shape.is_polygon()):
                boxes[name].append(shape.polygon)
                continue
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                sys.exit(f"{path}: fill on {info} holds shapes other than rectangles")
            boxes[name].append(shape.bbox())
    return boxes


# CHECKS
def check_fill(boxes, design, step, own_metals=True):
    problems = []
    for name, layer_boxes in boxes.items():
        if name in OWN_METALS and not own_metals:
            continue
        if not layer_boxes:
            problems.append(f"{name}: no fill")
            continue
        region = db.Region()
        for box in layer_boxes:
            region.insert(box)
        outside = region - design.inner
        if not outside.is_empty():
            problems.append(f"{name}: {outside.count()} fill shapes closer than {DIE_MARGIN} um to the die edge")
        if step == "base":
            over = region & design.outlines
            if not over.is_empty():
                problems.append(f"{name}: fill over instance outlines at {over.bbox().to_dtype(design.dbu)}")
            continue
        if name in OWN_METALS:
            number = LAYERS[name]
            drawn = metal_fill.drawn_metal(design.layout, design.top, number)
            trans = design.layout.find_layer(*metal_fill.TRANS)
            trans = db.Region() if trans is None else db.Region(design.top.begin_shapes_rec(trans))
            problems += metal_fill.fill_problems(name, region, drawn, design.inner, design.macros,
                                                 name in MACRO_LAYERS, trans, design.dbu)
            continue
        close = region.space_check(design.units(TOP_METAL_FILL_SPACE))
        if not close.is_empty():
            problems.append(f"{name}: {close.count()} pairs of fill shapes closer than {TOP_METAL_FILL_SPACE} um")
    return problems


def report_counts(boxes, design):
    die_area = design.die.area()
    for name, layer_boxes in boxes.items():
        area = sum(box.area() for box in layer_boxes)
        print(f"{name:10s} {LAYERS[name]:3d}/{FILL}: {len(layer_boxes):8d} shapes, "
              f"{area * design.dbu ** 2:11.1f} um2, {100.0 * area / die_area:5.2f}% of the die")


# OWN METAL FILL
# Each of Metal1 to Metal5 in a process of its own, which reads the routed GDS and writes its
# layer's fill to the work folder.
def own_metal_layer(job):
    gds, top_name, name, output = job
    start = time.time()
    design = Design(gds, top_name)
    number = LAYERS[name]
    free = metal_fill.free_area(design.layout, design.top, number, design.inner, design.macros,
                                name in MACRO_LAYERS, metal_fill.KEEP_OFF)
    fill = metal_fill.pattern(free, design.die, design.dbu)
    layout = db.Layout()
    layout.dbu = design.dbu
    layout.create_cell(design.top.name).shapes(layout.layer(number, FILL)).insert(fill)
    write_plain(layout, output)
    return (f"{name}: free area {100.0 * free.area() / design.die.area():.2f}% of the die, {fill.count()} shapes "
            f"covering {100.0 * fill.area() / design.die.area():.2f}% of the die, {time.time() - start:.0f} s")


def own_metal_fill(args, top_name):
    jobs = [(args.gds, top_name, name, os.path.join(args.work, f"own_{name}.gds")) for name in OWN_METALS]
    with multiprocessing.get_context("spawn").Pool(min(args.threads, len(jobs))) as pool:
        for line in pool.imap(own_metal_layer, jobs):
            print(line, flush=True)
    boxes = {}
    for _, _, name, output in jobs:
        layout = db.Layout()
        layout.read(output)
        index = layout.find_layer(LAYERS[name], FILL)
        boxes[name] = [] if index is None else list(db.Region(layout.top_cell().begin_shapes_rec(index)).each())
    return boxes


# STEPS
def make_fill(args):
    os.makedirs(args.work, exist_ok=True)
    design = Design(args.gds, args.top)
    design.check_unfilled(args.gds)
    print(f"{args.gds}: top {design.top.name}, die {design.die.to_dtype(design.dbu)}, "
          f"{design.macro_count} SRAM macros", flush=True)

    boxes = {name: [] for name in step_layers(args.step)}
    if args.step == "metal":
        metal_fill.check_kit_rules()
        boxes.update(own_metal_fill(args, design.top.name))
    add_markers(design, args.step)
    macros = STEPS[args.step]
    passes = max(len(MACROS[macro]["passes"]) for macro in macros)
    for index in range(passes):
        jobs = []
        for macro in macros:
            if index >= len(MACROS[macro]["passes"]):
                continue
            quarter_turns, x, y = MACROS[macro]["passes"][index]
            placement = db.Trans(quarter_turns, False, design.units(x), design.units(y))
            label = f"{macro}_{index}"
            scratch = os.path.join(args.work, f"scratch_{macro}.gds")
            own = {name: boxes[name] for name in MACROS[macro]["layers"]}
            write_scratch(design, scratch, placement, own)
            jobs.append((label, scratch, os.path.join(args.work, f"{label}.gds"), macro, placement))
        run_macros([job[:3] for job in jobs], args.work, args.threads)
        for label, scratch, output, macro, placement in jobs:
            boxes.update(read_fill(output, MACROS[macro]["layers"], placement))
            shapes = sum(len(boxes[name]) for name in MACROS[macro]["layers"])
            print(f"{label}: {shapes} fill shapes after this pass", flush=True)

    # The scratch shapes went into the layout in memory, so the checks read the input again. The
    # rules of the own metal fill are checked where it is merged.
    design = Design(args.gds, args.top)
    problems = check_fill(boxes, design, args.step, own_metals=False)
    if problems:
        sys.exit("\n".join(problems))
    write_fill(boxes, design, args.out)
    report_counts(boxes, design)
    print(f"wrote {args.out}")


def merge(args):
    design = Design(args.gds, args.top)
    design.check_unfilled(args.gds)
    problems = []
    fills = {}
    for step, path in (("base", args.base), ("metal", args.metal)):
        fills[step] = load_fill(path, step, design)
        problems += [f"{path}: {problem}" for problem in check_fill(fills[step], design, step)]
    if problems:
        sys.exit("\n".join(problems))

    for step in ("base", "metal"):
        for name, boxes in fills[step].items():
            shapes = design.top.shapes(design.layer(LAYERS[name], FILL))
            for box in sort_boxes(boxes):
                shapes.insert(box)
        report_counts(fills[step], design)
    write_plain(design.layout, args.out)
    print(f"wrote {args.out}")


# BAD CASE OF THE FILL CHECK
# Metal2 fill with one fault of each kind that the check knows, each in a place of its own. The case
# passes only when the check names every fault.
BAD_FAULTS = ("(MFil.a1)", "(MFil.a2)", "(MFil.b)", "(MFil.c)", "over SRAM macros", "off the 0.005 um grid")


def check_bad(args):
    design = Design(args.gds, args.top)
    fill = load_fill(args.metal, "metal", design)["Metal2"]
    u = design.units
    drawn = metal_fill.drawn_metal(design.layout, design.top, LAYERS["Metal2"])
    squares = [index for index, shape in enumerate(fill)
               if shape.is_box() and shape.bbox().width() == u(5.0) and shape.bbox().height() == u(5.0)]
    if len(squares) < 4:
        sys.exit(f"{args.metal}: fewer than four full Metal2 fill squares to break")
    picked = [squares[len(squares) * k // 5] for k in range(1, 5)]
    boxes = [fill[index].bbox() for index in picked]
    kept = [shape for index, shape in enumerate(fill) if index not in picked]
    narrow, wide, crowded, shifted = boxes
    faults = [
        db.Box(narrow.left, narrow.bottom, narrow.left + u(0.6), narrow.bottom + u(3.0)),
        db.Box(wide.left, wide.bottom, wide.left + u(5.5), wide.top),
        crowded, db.Box(crowded.right + u(0.2), crowded.bottom, crowded.right + u(1.4), crowded.bottom + u(1.2)),
        shifted.moved(1, 0),
    ]
    wire = next(drawn.each()).bbox().center()
    faults.append(db.Box(wire.x - u(0.5), wire.y - u(0.5), wire.x + u(0.5), wire.y + u(0.5)))
    macro = next(design.macros.each()).bbox().center()
    faults.append(db.Box(macro.x - u(0.5), macro.y - u(0.5), macro.x + u(0.5), macro.y + u(0.5)))
    problems = check_fill({"Metal2": kept + [db.Polygon(box) for box in faults]}, design, "metal")
    for problem in problems:
        print(f"expected in the bad case: {problem}")
    missed = [fault for fault in BAD_FAULTS if not any(fault in problem for problem in problems)]
    if missed:
        sys.exit(f"FILL CHECK BAD CASE FAIL: the check did not name {', '.join(missed)}")
    print(f"FILL CHECK BAD CASE PASS: the check named all {len(BAD_FAULTS)} faults")


def main():
    parser = argparse.ArgumentParser(description="Fill the routed GDS: the kit's macros for Activ, GatPoly and "
                                     "TopMetal1, fill sized to the free area for Metal1 to Metal5.")
    steps = parser.add_subparsers(dest="step", required=True)
    for step, text in (("base", "Activ and GatPoly fill"), ("metal", "Metal1 to Metal5 and TopMetal1 fill")):
        command = steps.add_parser(step, help=text)
        command.add_argument("--gds", required=True, help="routed GDS without fill")
        command.add_argument("--top", help="top cell, if the GDS has several")
        command.add_argument("--out", required=True, help="GDS of the fill shapes alone")
        command.add_argument("--work", required=True, help="folder for the scratch layouts and the macros' logs")
        command.add_argument("--threads", type=int, default=2, help="fill processes run side by side")
    command = steps.add_parser("merge", help="the routed GDS with both fills")
    command.add_argument("--gds", required=True, help="routed GDS without fill")
    command.add_argument("--top", help="top cell, if the GDS has several")
    command.add_argument("--base", required=True, help="base fill GDS")
    command.add_argument("--metal", required=True, help="metal fill GDS")
    command.add_argument("--out", required=True, help="filled GDS")
    command = steps.add_parser("check-bad", help="the metal fill check on a copy of the Metal2 fill with faults")
    command.add_argument("--gds", required=True, help="routed GDS without fill")
    command.add_argument("--top", help="top cell, if the GDS has several")
    command.add_argument("--metal", required=True, help="metal fill GDS")
    args = parser.parse_args()

    if args.step == "merge":
        merge(args)
    elif args.step == "check-bad":
        check_bad(args)
    elif args.threads < 1:
        sys.exit("--threads must be at least 1")
    else:
        make_fill(args)


if __name__ == "__main__":
    main()
