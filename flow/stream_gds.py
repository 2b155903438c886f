"""Stream a routed level from its DEF into GDS, cells kept as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND LEFS
    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read
    # from elsewhere then loses its vias with only a warning. The LEFs are
    # given here by absolute path instead.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        print(f"ERROR: no cell {args.design} in {args.def_file}")
        return 1

    # The LEF abstracts of the cells give way to their layouts. Vias and
    # the top's own wiring stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    # A hardened block's GDS holds the same standard cells again, so cells
    # that already exist are overwritten rather than doubled.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path, merge)

    # BLOCK PLACEMENT
    # The DEF reader places a mirrored hardened block as if its cell were
    # empty, so its outline lands one width west of its DEF location. Each
    # block instance is moved so that its outline starts at the DEF's
    # placement point again.
    placements = {}
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.search(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    placements[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = 1000.0
    points = {(x, y) for master, x, y in placements.values()}
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        if child.is_empty() or not child.name.startswith("prx_"):
            continue
        disp = inst.dcplx_trans.disp
        point = (round(disp.x * units), round(disp.y * units))
        if point not in points:
            print(f"ERROR: block {child.name} at {disp.x:.3f} {disp.y:.3f} um has no DEF placement there")
            return 1
        box = inst.dbbox()
        shift = db.DVector(point[0] / units - box.left, point[1] / units - box.bottom)
        if shift.length() > 0.0005:
            print(f"block {child.name} at {disp.x:.3f} {disp.y:.3f} um moved by {shift.x:.3f} um to its DEF outline")
            inst.dcplx_trans = db.DCplxTrans(shift) * inst.dcplx_trans

    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.design)
    output_top.copy_tree(layout.cell(args.design))

    # CHECKS
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in output.each_cell():
        if cell.cell_index() == output_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} (no layout in the kit)")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    for cell in output.top_cells():
        if cell.cell_index() != output_top.cell_index():
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    output.write(args.out)

    # The written file must open and have the design as its only top cell.
    check = db.Layout()
    check.read(args.out)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [args.design]:
        print(f"ERROR: {args.out} has top cells {tops}")
        return 1
    placed = check.cell(args.design).each_inst()
    count = sum(1 for _ in placed)
    print(f"{args.out}: top cell {args.design}, {count} instances, {check.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
