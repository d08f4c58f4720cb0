#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts: $PYTHON_EXE flow/gds.py DEF GDS"""

import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    # LEF/DEF READER
    # The technology's map file puts wires, pins and labels on the kit's layers; LEF paths are
    # given whole, since the technology would take them relative to the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = [os.path.join(platform, "lef", name + ".lef")
                        for name in ["sg13g2_tech", "sg13g2_stdcell"] + SRAMS]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The reader leaves each library cell as its LEF outline and pins; those are emptied and the
    # kit's layouts are read over them by name. The router's own vias stay.
    abstract = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            abstract.add(cell.name)
            cell.clear()
    sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    sources += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]
    for source in sources:
        layout.read(source)

    # EVERY CELL DRAWN
    empty = sorted(name for name in abstract
                   if layout.cell(name) is not None and layout.cell(name).is_empty()
                   and layout.cell(name).child_cells() == 0)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    extra_tops = [cell.name for cell in layout.top_cells() if cell.name != top.name]
    for name in extra_tops:
        layout.cell(name).prune_cell()

    layout.write(gds_path)
    print(f"gds: {gds_path} from {def_path}, top {top.name}, {len(abstract)} library cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
