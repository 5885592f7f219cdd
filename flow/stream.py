"""Stream a routed DEF to GDS with the cells' layout merged in. Run with klayout -zz -r, variables by -rd."""

import os
import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The technology's LEF paths count from the DEF's folder, so the LEFs are named here instead.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_name = layout.top_cell().name

    # cells come from the kit's GDS, vias from the DEF
    for cell in layout.each_cell():
        if cell.name != top_name and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split(","):
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    errors = 0
    allowed = re.compile(empty)
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != top_name:
            if allowed.match(cell.name):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1

    result.write(out)
    print(f"stream: {out}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
