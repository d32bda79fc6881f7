import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
import gds_names  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer-map", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gds", dest="gds_files", required=True)
    parser.add_argument("--lef", dest="lef_files", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library, platform_names = gds_names.platform_library(arguments.platform, arguments.gds_files,
                                                         arguments.lef_files)
    platform_gds = gds_names.platform_files(arguments.gds_files, arguments.platform)
    partition_gds = [path for path in arguments.gds_files.split() if path not in platform_gds]
    errors = []

    # PARTITION FILES
    # Each partition's own cells must carry names of their own (gds_names.py),
    # since cells of one name read from two files would merge.
    partitions = {}
    for path in partition_gds:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"{path}: {len(tops)} top cells")
        partitions[tops[0].name] = (path, layout)
    owners = {}
    for name, (path, layout) in partitions.items():
        for cell in layout.each_cell():
            if cell.name not in platform_names:
                owners.setdefault(cell.name, []).append(path)
    for cell_name, paths in sorted(owners.items()):
        if len(paths) > 1:
            errors.append(f"cell {cell_name} is drawn in {' and '.join(paths)}")
    if errors:
        raise SystemExit("[ERROR] " + "\n[ERROR] ".join(errors))

    # DEF
    # As in the flow's own merge: the top's wires and vias from the DEF, every
    # other cell emptied to be filled from a GDS file.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    if arguments.layer_map:
        options.lefdef_config.map_file = arguments.layer_map
    main_layout = db.Layout()
    main_layout.read(arguments.def_file, options)
    top = main_layout.cell(arguments.top)
    for cell in main_layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for name, (path, layout) in partitions.items():
        if not main_layout.has_cell(name):
            raise SystemExit(f"{path}: the DEF places no {name}")
        clashes = sorted(cell.name for cell in layout.each_cell()
                         if cell.name != name and cell.name not in platform_names
                         and main_layout.has_cell(cell.name))
        if clashes:
            raise SystemExit(f"{path}: cells named as cells of the top: {' '.join(clashes)}")

    # PLATFORM CELLS
    for path in platform_gds:
        main_layout.read(path)

    # PARTITIONS
    # A cell that is already present is skipped, so the partitions' copies of
    # platform cells are dropped. The emptied partition cells are marked as
    # ghost cells, which the reader fills whatever the mode.
    for name in partitions:
        main_layout.cell(name).ghost_cell = True
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for name, (path, layout) in partitions.items():
        main_layout.read(path, skip)

    # TOP TREE
    merged = db.Layout()
    merged.dbu = main_layout.dbu
    merged.create_cell(arguments.top).copy_tree(main_layout.cell(arguments.top))

    # FLOW CHECKS
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and allowed and allowed.match(cell.name):
            print(f"[INFO] cell {cell.name} is empty, as {arguments.allow_empty} allows")
        elif cell.is_empty():
            errors.append(f"cell {cell.name} is empty")
        if cell.name != arguments.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is an orphan")

    # PLATFORM AND PARTITION DRAWINGS
    differing = gds_names.differing_platform_cells(merged, library, platform_names)
    errors.extend(f"platform cell {name} is not drawn as in the platform" for name in differing)
    for name, (path, layout) in partitions.items():
        own = [cell for cell in layout.each_cell() if cell.name not in platform_names]
        for cell in own:
            copy = merged.cell(cell.name)
            if copy is None:
                errors.append(f"cell {cell.name} of {path} is missing")
            elif not gds_names.same_cell(merged, copy, layout, cell):
                errors.append(f"cell {cell.name} is not drawn as in {path}")
        print(f"[INFO] {name}: {len(own)} cells as drawn in {path}")
    platform_used = [cell.name for cell in merged.each_cell() if cell.name in platform_names]
    print(f"[INFO] {len(platform_used)} platform cells as drawn in the platform")
    if errors:
        raise SystemExit("[ERROR] " + "\n[ERROR] ".join(errors))

    merged.write(arguments.out)
    print(f"[INFO] wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
