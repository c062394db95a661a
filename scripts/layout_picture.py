import re
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# the cell LEF names a GDS for every cell, so without this the cells stay empty
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.instance_property_name = "name"
wires = globals().get("routing", "0") == "1"
config.produce_routing = wires
config.produce_special_routing = wires

design = pya.Layout()
design.read(layout, options)
top = design.top_cell()

# cells by group
colors = {
    "shared": 0xc8c8c8,
    "head0": 0xe6194b,
    "head1": 0x3cb44b,
    "head2": 0x4363d8,
    "head3": 0xf58231,
    "head4": 0x911eb4,
    "head5": 0x00a0a0,
    "macro": 0x8c9aa8,
}
groups = {group: pya.Region() for group in colors}
head = re.compile(r"head\\?\[(\d)\\?\]\.")
for instance in top.each_inst():
    name = instance.property("name")
    cell = instance.cell.name
    if name is None or re.search(r"__(fill|decap|tapvpwrvgnd)_", cell):
        continue
    if not cell.startswith("sky130_fd_sc_hd__"):
        group = "macro"
    elif head.match(name):
        group = "head" + head.match(name).group(1)
    else:
        group = "shared"
    groups[group].insert(instance.bbox())

# drawing on its own layers
drawing = pya.Layout()
drawing.dbu = design.dbu
sheet = drawing.create_cell(top.name)
sheet.shapes(drawing.layer(0, 0)).insert(top.bbox())
met4 = design.find_layer("met4")
if met4 is not None:
    sheet.shapes(drawing.layer(1, 0)).insert(top.shapes(met4))
# gaps below 6 um are closed, so that each group reads as an area and not as single cells
for number, group in enumerate(colors):
    sheet.shapes(drawing.layer(2 + number, 0)).insert(groups[group].sized(3000).sized(-3000))

view = pya.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(layer, fill, frame, width=1, pattern=0):
    style = pya.LayerProperties()
    style.source = "%d/0" % layer
    style.fill_color = fill
    style.frame_color = frame
    style.width = width
    style.dither_pattern = pattern
    view.insert_layer(view.end_layers(), style)


# later layers are drawn on top
show(1, 0xd5deef, 0xd5deef, pattern=1)
for number, group in enumerate(colors):
    if group == "macro":
        show(2 + number, colors[group], 0x1e2833, width=3)
    else:
        show(2 + number, colors[group], colors[group])
show(0, 0x404040, 0x404040, pattern=1)

view.max_hier()
view.zoom_fit()
view.save_image_with_options(picture, int(width), int(height), 0, 2, 0, pya.DBox(), False)
