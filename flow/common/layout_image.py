import pya

# Run by klayout -zz with -rd layout_def, lef_files and image.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# OUTLINES AND PORTS
# Cells taller than two rows are macros, and their outlines go on a layer of
# their own. The die outline and the signal pins of the top cell get layers too.
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
macro = layout.layer(pya.LayerInfo("MACRO"))
die = layout.layer(pya.LayerInfo("DIE"))
port = layout.layer(pya.LayerInfo("PORT"))
row_height = 0.27 / layout.dbu
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.bbox().height() > 2 * row_height:
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for name in ("M4.PIN", "M5.PIN"):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is not None:
        top.shapes(port).insert(pya.Region(top.shapes(index)).sized(int(0.2 / layout.dbu)))

# LAYERS
# Standard cells, macros, blockages, M5 straps and ports. A routed picture
# (-rd wires=1) shows the wires of M3 to M6 over the cells instead of the
# blockages; the M2 rails would cover every row.
view.clear_layers()
styles = [
    ("OUTLINE", 0x6f9f6f, 0),
    ("MACRO", 0x3f6fbf, 0),
    ("PLACEMENT_BLK", 0xe08030, 5),
    ("M5", 0xb8b8b8, 0),
    ("PORT", 0xc00000, 0),
    ("DIE", 0x202020, 1),
]
if globals().get("wires"):
    styles = [
        ("OUTLINE", 0xc8dcc8, 0),
        ("MACRO", 0x9fb4d8, 0),
        ("M3", 0xd08020, 0),
        ("M4", 0x2f6fcf, 0),
        ("M5", 0xa03fa0, 0),
        ("M6", 0xa0a0a0, 9),
        ("PORT", 0xc00000, 0),
        ("DIE", 0x202020, 1),
    ]
for name, color, pattern in styles:
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 2400 if box.width() > 2 * box.height() else 1600
view.save_image(image, width, int(width * box.height() / box.width()) + 20)
