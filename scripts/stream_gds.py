import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# The router stops the top's wires short of shapes that are pins only, so the block's pin shapes
# are copied from the pin datatype (16) to the drawing datatype (20) of their metal.
copied = 0
for metal in (68, 69, 70, 71, 72):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print("pin shapes copied to datatype 20: %d" % copied)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if missing:
    raise SystemExit("cells without a layout: %s" % " ".join(sorted(missing)[:20]))

layout.write(gds)
print("wrote %s" % gds)
