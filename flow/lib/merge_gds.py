import os
import sys

import klayout.db as db


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"merge_gds: {name} is not set")
    return value


def main():
    tech_file = environment("MERGE_TECH")
    def_file = environment("MERGE_DEF")
    gds_file = environment("MERGE_GDS")
    lef_files = environment("LEF_FILES").split()
    cell_layouts = environment("CELL_GDS").split()
    for path in [tech_file, def_file] + lef_files + cell_layouts:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} is missing")

    # LEF pins and obstructions only place the cells; the drawn layouts of
    # the cells and macros replace them, so every cell is taken as foreign.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in cell_layouts]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("merge_gds: the DEF gave no top cell")

    # A placed cell without a drawn layout would leave a hole in the GDS.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    layout.write(gds_file)
    print(f"merge_gds: wrote {gds_file} with top cell {top.name} and {len(top.called_cells())} cells")


main()
