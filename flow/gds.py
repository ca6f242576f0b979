import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER SETTINGS
    # The kit's technology gives the DEF reader's defaults; the layer map places wires, vias, pins
    # (drawn metal, pin purpose and name labels) and the outline on the kit's layers.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # CELL LAYOUTS
    # Every cell and macro takes its drawn layout from the kit's GDS, not its LEF abstract.
    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    # CHECKS
    # Each placed master must come from a drawn layout, or the GDS would hold only its abstract.
    # The DEF's vias (VIA_*) are built from their own geometry.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed - drawn if not name.startswith("VIA_"))
    if missing:
        sys.exit(f"no drawn layout for {len(missing)} masters: {' '.join(missing[:10])}")

    # The only top cell is the design, with no stray cells from the libraries.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.out)
    print(f"{args.out}: {len(placed)} masters placed, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
