import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# The kit's antenna deck gives a net credit for a diode that only a higher metal joins. This copy
# gives no diode credit at all, so that a long net into a gate fails even where the kit passes it.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"{kit_deck}: expected one '{old}', found {text.count(old)}; the deck has changed")
        text = text.replace(old, new)
    lines = text.split("\n")
    script_lines = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(script_lines) != 1:
        sys.exit(f"{kit_deck}: expected one script_dir line, found {len(script_lines)}")
    lines[script_lines[0]] = f"script_dir = '{kit_deck.parent}'"
    out.write_text("\n".join(lines))


def bad_layout(stdcell_gds, out):
    # An inverter whose input carries 300 um2 of Metal1 and no diode.
    layout = db.Layout()
    layout.read(str(stdcell_gds))
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"{stdcell_gds}: no sg13g2_inv_1")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(8, 0)
    unit = 1 / layout.dbu
    for x0, y0, x1, y1 in ((-300.0, 1.2, 0.0, 2.2), (-0.01, 1.55, 0.5, 1.8)):
        top.shapes(metal1).insert(db.Box(round(x0 * unit), round(y0 * unit), round(x1 * unit), round(y1 * unit)))
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in (top.cell_index(), inverter.cell_index()) and cell.is_top():
            cell.delete()
    layout.write(str(out))


def main():
    parser = argparse.ArgumentParser(description="The kit's antenna deck without diode credit, on a GDS.")
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--top", default="fyne_eq")
    parser.add_argument("--work", required=True, help="folder for the deck copy and the report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true",
                        help="check an inverter with a long input wire instead, which must fail")
    args = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_strict.drc"
    strict_deck(kit / "libs.tech/klayout/tech/drc/rule_decks/antenna.drc", deck)

    if args.bad:
        gds = work / "antenna_bad.gds"
        bad_layout(kit / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", gds)
        top = "antenna_bad"
    else:
        if not args.gds:
            sys.exit("--gds is needed unless --bad is given")
        gds = Path(args.gds).resolve()
        top = args.top
    report = work / f"{top}_antenna.lyrdb"
    report.unlink(missing_ok=True)
    log = work / f"{top}_antenna.log"
    with open(log, "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                 "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.exists():
        print(f"STRICT ANTENNA ERROR: the deck stopped with {status} or wrote no report (see {log})")
        return 2

    database = rdb.ReportDatabase("antenna")
    database.load(str(report))
    categories = list(database.each_category())
    if not categories:
        print(f"STRICT ANTENNA ERROR: {report} holds no rule")
        return 2
    failed = [(category.name(), category.num_items()) for category in categories if category.num_items()]
    print(f"{len(categories)} antenna rules run on {gds.name} ({top})")
    for name, count in failed:
        print(f"  {name}: {count} markers")
    if args.bad:
        if failed:
            print("STRICT ANTENNA BAD CASE PASS: the long input wire fails the deck")
            return 0
        print("STRICT ANTENNA BAD CASE FAIL: the long input wire passed the deck")
        return 1
    if failed:
        print(f"STRICT ANTENNA FAIL: {sum(count for _, count in failed)} markers")
        return 1
    print("STRICT ANTENNA PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
