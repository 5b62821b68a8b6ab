# ----------------------------------------------------------------------------
# gds.py    Final DEF streamed to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

# def_file, gds_file, png_file, tech_file, lef_files, cell_gds_files and
# allow_empty come from klayout -rd. The lists are separated by spaces.
lefs = [os.path.abspath(path) for path in lef_files.split()]
cell_gds = [os.path.abspath(path) for path in cell_gds_files.split()]
empty_allowed = [re.compile(pattern) for pattern in allow_empty.split()]


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# LEF paths count from the DEF's folder, and a LEF that is not found costs the
# DEF its vias with a warning only. Run 15 streamed every net without its
# 2,150,862 vias that way, so the paths are made absolute and checked.
missing_lefs = [path for path in lefs if not os.path.isfile(path)]
if missing_lefs:
    fail(f"LEF not found: {' '.join(missing_lefs)}")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gives no top cell")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each LEF macro's abstract is replaced by its layout from the kit. The SRAM
# abstracts have none and are streamed as empty cells.
def lef_names(pattern):
    names = set()
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                found = re.match(pattern, line)
                if found:
                    names.add(found.group(1))
    return names


macros = lef_names(r"\s*MACRO\s+(\S+)")

used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        used.add(cell.name)

for path in cell_gds:
    layout.read(path)

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not any(pattern.fullmatch(name) for pattern in empty_allowed):
        missing.append(name)
if missing:
    fail(f"no layout for {' '.join(missing)}")

# Every via of the LEFs that the DEF uses must have come through as a cell.
lef_vias = lef_names(r"VIA\s+(\S+)")
with open(def_file) as handle:
    def_text = handle.read()
used_vias = {name for name in lef_vias if re.search(rf"\s{re.escape(name)}(\s|$)", def_text)}
prefix = options.lefdef_config.via_cellname_prefix
lost_vias = sorted(name for name in used_vias if not layout.has_cell(prefix + name))
if not used_vias or lost_vias:
    fail(f"{def_file} was read without the vias {' '.join(lost_vias) or 'of any LEF'}")
vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name not in macros)

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

# Only the design's hierarchy is written, not every cell of the kit's files.
save = technology.save_layout_options
save.format = "GDS2"
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(gds_file, save)

print(f"gds: {gds_file} written, top cell {top.name}, {len(used)} cell masters, {vias} via cells")
empty = [name for name in sorted(used) if layout.cell(name).is_empty()]
print(f"gds: streamed empty: {' '.join(empty) if empty else 'none'}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Routing layers only, found by name in the layer map of the technology file.
with open(tech_file) as handle:
    tech_text = handle.read()
colours = {"M1": 0xb0b0b0, "M2": 0xa8bce0, "M3": 0x30a030, "M4": 0xe08020,
           "M5": 0xc03030, "M6": 0x8040b0, "M7": 0x806040}

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, colour in colours.items():
    found = re.search(rf"'{name} : (\d+)/(\d+)'", tech_text)
    if not found:
        fail(f"the layer map of {tech_file} lacks {name}")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{found.group(1)}/{found.group(2)}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
