import json
import os
import re
import sys

import klayout.db as db

# KIT RULES
# Metal(n):filler, n = 1 to 5, in um, and the density bars as fractions. They are typed from the
# layout rules (sections 5.16 to 5.18) and checked against the kit's own at run time.
RULES = {
    "MFil.a1": 1.00,   # min. filler width (extra rules)
    "MFil.a2": 5.00,   # max. filler width: the bounding box of each shape
    "MFil.b": 0.42,    # min. filler space (extra rules)
    "MFil.c": 0.42,    # min. filler space to drawn metal of the same layer
    "MFil.d": 1.00,    # min. filler space to TRANS (extra rules)
    "MFil.h": 0.25,    # min. coverage of any 800 x 800 um window
    "MFil.k": 0.75,    # max. coverage of any 800 x 800 um window
    "MFil.h_w": 800.0,  # window edge
    "M1.j": 0.35, "Mn.j": 0.35,  # min. global density
    "M1.k": 0.60, "Mn.k": 0.60,  # max. global density
}
# The same values as the kit's rule table names them.
KIT_KEYS = {"MFil.a2": "MFil_a2", "MFil.c": "MFil_c", "MFil.h": "MFil_h", "MFil.k": "MFil_k",
            "MFil.h_w": "MFil_h_w", "M1.j": "M1_j", "Mn.j": "Mn_j", "M1.k": "M1_k", "Mn.k": "Mn_k"}
# The extra-rule deck states these in its output lines, one for each metal.
EXTRA_DECK_LINES = {"MFil.a1": r'"M(\d)Fil\.a1", "Min\. Metal\d:filler width = ([\d.]+)"',
                    "MFil.b": r'"M(\d)Fil\.b", "Min\. Metal\d:filler space = ([\d.]+)"',
                    "MFil.d": r'"M(\d)Fil\.d", "Min\. Metal\d:filler space to TRANS = ([\d.]+)"'}

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TRANS = (26, 0)
FILL = 22
NOFILL = 23
GRID = 0.005  # um, the kit's drawing grid

# DESIGN CHOICES
# Fill is kept 0.8 um from drawn metal instead of the rule's 0.42 um, because a wire's side coupling
# to fill falls with the distance. The free area left still meets every window (release 1.1 run
# record, section Ceiling).
KEEP_OFF = 0.80


def kit_rule_problems(kit_root):
    """Differences between the values above and the kit's own rule table and extra-rule deck."""
    problems = []
    decks = os.path.join(kit_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    table = os.path.join(decks, "sg13g2_tech_default.json")
    try:
        with open(table) as handle:
            kit = json.load(handle)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        return [f"cannot read the kit's rule table {table}: {error}"]
    for name, key in KIT_KEYS.items():
        if key not in kit:
            problems.append(f"{name}: the kit's rule table has no {key}")
        elif abs(float(kit[key]) - RULES[name]) > 1e-9:
            problems.append(f"{name}: {RULES[name]} here, {kit[key]} in the kit's rule table")
    extra = os.path.join(decks, "sg13g2_maximal.drc")
    try:
        with open(extra) as handle:
            text = handle.read()
    except OSError as error:
        return problems + [f"cannot read the kit's extra-rule deck {extra}: {error}"]
    for name, pattern in EXTRA_DECK_LINES.items():
        found = {int(metal): float(value) for metal, value in re.findall(pattern, text)}
        if sorted(found) != [1, 2, 3, 4, 5]:
            problems.append(f"{name}: the extra-rule deck states it for metals {sorted(found)}, not 1 to 5")
        for metal, value in found.items():
            if abs(value - RULES[name]) > 1e-9:
                problems.append(f"M{metal}Fil.{name.split('.')[1]}: {RULES[name]} here, {value} in the extra-rule deck")
    return problems


def check_kit_rules():
    kit_root = os.environ.get("PDK_ROOT")
    if not kit_root:
        sys.exit("PDK_ROOT is not set")
    problems = kit_rule_problems(kit_root)
    if problems:
        sys.exit("fill rules differ from the kit's:\n" + "\n".join(problems))


# REGIONS
def units(dbu, microns):
    return int(round(microns / dbu))


def drawn_metal(layout, top, number):
    """Every shape on the layer but fill and nofill: drawn metal, pins and the macros' own purposes."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in (FILL, NOFILL):
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def drawn_only(layout, top, number):
    """The layer's drawn purpose alone, as the density deck counts it."""
    index = layout.find_layer(number, 0)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def keep_out(layout, top, number, inner, macros, on_macros, keep_off):
    """Where fill may not go on one layer."""
    dbu = layout.dbu
    blocked = drawn_metal(layout, top, number).sized(units(dbu, keep_off))
    trans = layout.find_layer(*TRANS)
    if trans is not None:
        blocked += db.Region(top.begin_shapes_rec(trans)).sized(units(dbu, RULES["MFil.d"]))
    if on_macros:
        blocked += macros
    outside = db.Region(top.bbox().enlarged(units(dbu, 10.0), units(dbu, 10.0))) - inner
    return (blocked + outside).merged()


def free_area(layout, top, number, inner, macros, on_macros, keep_off):
    """The area that can take fill, on the drawing grid and opened to the smallest width."""
    dbu = layout.dbu
    free = inner - keep_out(layout, top, number, inner, macros, on_macros, keep_off)
    grid = units(dbu, GRID)
    free = free.sized(-grid).snapped(grid, grid) & free
    half = units(dbu, RULES["MFil.a1"] / 2.0)
    return free.sized(-half).sized(half)


def grid_lines(box, dbu, width_max, space):
    """Lines one space wide at a pitch of the largest width plus the space, so that no piece left
    between them is wider than the largest fill shape."""
    pitch = units(dbu, width_max + space)
    gap = units(dbu, space)
    lines = db.Region()
    x = box.left
    while x < box.right:
        lines.insert(db.Box(x, box.bottom, x + gap, box.top))
        x += pitch
    y = box.bottom
    while y < box.top:
        lines.insert(db.Box(box.left, y, box.right, y + gap))
        y += pitch
    return lines


def pattern(free, box, dbu, width_max=None, space=None):
    """Fill shapes in the free area, rectangles and rectilinear polygons."""
    width_max = RULES["MFil.a2"] if width_max is None else width_max
    space = RULES["MFil.b"] if space is None else space
    half = units(dbu, RULES["MFil.a1"] / 2.0)
    pieces = (free - grid_lines(box, dbu, width_max, space)).sized(-half).sized(half)
    pieces.merged_semantics = True
    shapes = db.Region(list(pieces.each_merged()))
    shapes = split_broken(shapes, dbu, space)
    return drop_narrow(space_apart(shapes, dbu, space), dbu)


# Shapes are split into rectangles where the opening has left parts that meet only at a corner or
# across a short diagonal, or a notch narrower than the space. The deck's width check is Euclidean
# and takes such a corner as narrower than the smallest width.
def split_broken(shapes, dbu, space):
    a1 = units(dbu, RULES["MFil.a1"])
    gap = units(dbu, space)
    markers = shapes.width_check(a1).polygons() + shapes.notch_check(gap).polygons()
    if markers.is_empty():
        return shapes
    broken = shapes.interacting(markers)
    kept = shapes.not_interacting(markers)
    for polygon in broken.each():
        for rectangle in rectangles_of(polygon, a1, gap):
            kept.insert(rectangle)
    return kept


def rectangles_of(polygon, smallest, gap):
    best = []
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        boxes = [part.bbox() for part in polygon.decompose_trapezoids(mode)]
        boxes = [box for box in boxes if box.width() >= smallest and box.height() >= smallest]
        chosen = []
        for box in sorted(boxes, key=lambda box: -box.area()):
            if all(apart(box, other, gap) for other in chosen):
                chosen.append(box)
        if sum(box.area() for box in chosen) > sum(box.area() for box in best):
            best = chosen
    return best


def apart(first, second, gap):
    dx = max(second.left - first.right, first.left - second.right, 0)
    dy = max(second.bottom - first.top, first.bottom - second.top, 0)
    return dx * dx + dy * dy >= gap * gap


def drop_narrow(shapes, dbu):
    """Shapes that still give a width marker are left out, such as one whose two inner corners lie
    just under the width apart. Such a marker joins two corner points, so it is widened by one
    database unit to have an area."""
    markers = shapes.width_check(units(dbu, RULES["MFil.a1"])).polygons(1)
    if markers.is_empty():
        return shapes
    return shapes.not_interacting(markers)


def space_apart(shapes, dbu, space):
    """Shapes that break the space are put back one at a time where they fit, because the grid does
    not separate pieces that lie in one cell."""
    gap = units(dbu, space)
    markers = shapes.space_check(gap).polygons()
    if markers.is_empty():
        return shapes
    offenders = shapes.interacting(markers)
    kept = shapes.not_interacting(markers)
    for polygon in sorted(offenders.each(), key=lambda polygon: -polygon.area()):
        near = kept.interacting(db.Region(polygon.bbox().enlarged(gap, gap)))
        if near.is_empty() or db.Region(polygon).separation_check(near, gap).is_empty():
            kept.insert(polygon)
    return kept


# RULE CHECK OF THE FILL
def fill_problems(name, fill, drawn, inner, macros, on_macros, trans, dbu):
    """The fill rules of one metal on its fill shapes, each a list of offending places."""
    problems = []
    if fill.is_empty():
        return [f"{name}: no fill"]
    a1 = units(dbu, RULES["MFil.a1"])
    a2 = units(dbu, RULES["MFil.a2"])
    fill = fill.dup()
    fill.merged_semantics = True
    width = fill.width_check(a1)
    if not width.is_empty():
        problems.append(f"{name}: {width.count()} places narrower than {RULES['MFil.a1']} um (MFil.a1), "
                        f"first at {width.bbox().to_dtype(dbu)}")
    wide = [polygon for polygon in fill.each_merged() if max(polygon.bbox().width(), polygon.bbox().height()) > a2]
    if wide:
        problems.append(f"{name}: {len(wide)} shapes wider than {RULES['MFil.a2']} um (MFil.a2), "
                        f"first at {wide[0].bbox().to_dtype(dbu)}")
    space = fill.space_check(units(dbu, RULES["MFil.b"]))
    if not space.is_empty():
        problems.append(f"{name}: {space.count()} pairs closer than {RULES['MFil.b']} um (MFil.b), "
                        f"first at {space.bbox().to_dtype(dbu)}")
    near = drawn.separation_check(fill, units(dbu, RULES["MFil.c"]))
    touching = drawn & fill
    if not near.is_empty() or not touching.is_empty():
        problems.append(f"{name}: {near.count() + touching.count()} places closer than {RULES['MFil.c']} um to "
                        f"drawn metal (MFil.c), first at {(near.bbox() + touching.bbox()).to_dtype(dbu)}")
    if not trans.is_empty():
        close = trans.separation_check(fill, units(dbu, RULES["MFil.d"])).polygons() + (trans & fill)
        if not close.is_empty():
            problems.append(f"{name}: fill within {RULES['MFil.d']} um of TRANS (MFil.d)")
    outside = fill - inner
    if not outside.is_empty():
        problems.append(f"{name}: {outside.count()} pieces of fill outside the die less its margin")
    if on_macros:
        over = fill & macros
        if not over.is_empty():
            problems.append(f"{name}: fill over SRAM macros at {over.bbox().to_dtype(dbu)}")
    grid = units(dbu, GRID)
    off = fill.dup()
    off.merged_semantics = False
    offgrid = [polygon for polygon in off.each()
               if any(point.x % grid or point.y % grid for point in polygon.each_point_hull())]
    if offgrid:
        problems.append(f"{name}: {len(offgrid)} shapes off the {GRID} um grid")
    return problems


# DENSITY WINDOWS
def windows(box, dbu, size=None, step=None):
    """The windows as the density deck steps them, with the last row and column flush with the die."""
    size = units(dbu, RULES["MFil.h_w"] if size is None else size)
    step = size // 2 if step is None else step
    xs = list(range(box.left, box.right - size + 1, step)) or [box.left]
    ys = list(range(box.bottom, box.top - size + 1, step)) or [box.bottom]
    if xs[-1] + size < box.right:
        xs.append(box.right - size)
    if ys[-1] + size < box.top:
        ys.append(box.top - size)
    return [db.Box(x, y, min(x + size, box.right), min(y + size, box.top)) for y in ys for x in xs]
