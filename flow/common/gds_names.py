import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def platform_files(paths, platform):
    root = Path(platform).resolve()
    return [path for path in paths.split() if Path(path).resolve().is_relative_to(root)]


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.MULTILINE))
    return names


def platform_library(platform, gds_files, lef_files):
    """The platform's drawn cells, and the names of every cell the platform defines."""
    library = db.Layout()
    for path in platform_files(gds_files, platform):
        library.read(path)
    names = {cell.name for cell in library.each_cell()} | lef_macros(platform_files(lef_files, platform))
    if not names:
        raise SystemExit(f"no platform cell found under {platform}")
    return library, names


# Shapes on each layer, and instances with their transformations, so that
# cells of two layouts compare by content rather than by name.
def cell_content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        found = []
        for shape in cell.shapes(index).each():
            found.append("text " + str(shape.dtext) if shape.is_text() else str(shape.dpolygon))
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = sorted(found)
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} "
                       f"{instance.na} {instance.nb} {instance.da} {instance.db}"
                       for instance in cell.each_inst())
    return shapes, instances


def same_cell(layout, cell, reference_layout, reference_cell):
    return cell_content(layout, cell) == cell_content(reference_layout, reference_cell)


def differing_platform_cells(layout, library, names):
    """Platform cells of a layout whose drawing is not the platform's (a LEF-only macro must be empty)."""
    differing = []
    for cell in layout.each_cell():
        if cell.name not in names:
            continue
        reference = library.cell(cell.name)
        if reference is None:
            if not cell.is_empty():
                differing.append(cell.name)
        elif not same_cell(layout, cell, library, reference):
            differing.append(cell.name)
    return differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gds", dest="gds_files", required=True)
    parser.add_argument("--lef", dest="lef_files", required=True)
    arguments = parser.parse_args()

    library, names = platform_library(arguments.platform, arguments.gds_files, arguments.lef_files)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise SystemExit(f"{arguments.gds}: top cells {tops}, expected {arguments.top}")

    # RENAME
    prefix = arguments.top + "_"
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name == arguments.top or cell.name in names or cell.name.startswith(prefix):
            continue
        if layout.has_cell(prefix + cell.name):
            raise SystemExit(f"{arguments.gds}: {prefix + cell.name} exists already")
        layout.rename_cell(cell.cell_index(), prefix + cell.name)
        renamed += 1

    # PLATFORM CELLS
    platform_cells = [cell.name for cell in layout.each_cell() if cell.name in names]
    differing = differing_platform_cells(layout, library, names)
    if differing:
        raise SystemExit(f"{arguments.gds}: platform cells drawn otherwise than the platform's: "
                         + " ".join(sorted(differing)))

    temporary = arguments.gds + ".names"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(temporary, options)
    os.replace(temporary, arguments.gds)
    print(f"{arguments.gds}: {renamed} cells renamed with prefix {prefix}, "
          f"{len(platform_cells)} platform cells as drawn in the platform")
    return 0


if __name__ == "__main__":
    sys.exit(main())
