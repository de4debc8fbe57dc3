"""GDS of the routed block: the final DEF streamed with the kit's layer map, each cell and memory taken from the kit's GDS."""
import os
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
memory = os.environ["SRAM_CELL"]

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", memory + ".lef"),
]
layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", memory + ".gds"),
]

# wires, vias, pins and their labels by the kit's layer map; cells from the kit's layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

# every placed cell must have come from the kit's GDS, not from a LEF outline
masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(name for name in masters if layout.cell(layout.cell_by_name(name)).is_empty())
if empty:
    sys.exit("gds: cells without layout: " + " ".join(empty))

layout.write(os.path.join(build, "final.gds"))
print(f"gds: top {top.name}, {len(masters)} masters, {top.child_instances()} instances")
