import argparse
import os
import re
import sys

import klayout.db as db

# routing vias of the signal layers; each must be present once the DEF's vias resolve
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the kit's cells kept as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--lef-root", help="folder that the LEF paths count from; the DEF's own by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout resolves the .lyt's LEF paths from the DEF's folder, so they are written relative to it
    root = os.path.realpath(args.lef_root or os.path.dirname(os.path.abspath(args.def_file)))
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.relpath(os.path.realpath(lef), root) for lef in args.lef]

    errors = []
    for lef in options.lefdef_config.lef_files:
        if not os.path.exists(os.path.join(os.path.dirname(os.path.abspath(args.def_file)), lef)):
            errors.append(f"{lef} is not found from the DEF's folder")

    layout = db.Layout()
    layout.read(args.def_file, options)

    # every LEF via that the DEF names must come in as a via cell, or its shapes were dropped with a warning only
    lef_vias = set()
    for lef in args.lef:
        with open(lef) as handle:
            lef_vias.update(re.findall(r"^VIA\s+(\S+)", handle.read(), re.MULTILINE))
    with open(args.def_file) as handle:
        used = lef_vias & set(re.findall(r"\b(" + "|".join(map(re.escape, sorted(lef_vias))) + r")\b", handle.read()))
    cells = {cell.name for cell in layout.each_cell()}
    for via in sorted(used):
        if f"VIA_{via}" not in cells:
            errors.append(f"via {via} of the DEF was lost, check the LEF paths")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # the LEF views are dropped for the kit's layouts; vias and fill stay as read
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in streamed.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"{cell.name} has no layout in the GDS files")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"{cell.name} is placed nowhere")
    streamed_top = streamed.cell(args.top)
    for name, number in VIA_LAYERS.items():
        index = streamed.find_layer(number, 0)
        count = 0 if index is None else sum(1 for _ in streamed_top.begin_shapes_rec(index))
        print(f"gds: {count} shapes on {name}")
        if count == 0:
            errors.append(f"no {name} shapes: the DEF's vias were lost, check the LEF paths")
    instances = sum(1 for _ in streamed_top.each_inst())
    print(f"gds: {instances} instances in {args.top}")

    for error in errors:
        print(f"gds: ERROR {error}")
    if errors:
        sys.exit(1)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    streamed.write(args.out + ".tmp", save)
    os.replace(args.out + ".tmp", args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
