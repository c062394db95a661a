import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
# wires only where asked for, since a routed DEF takes minutes to draw
wires = globals().get("routing", "0") == "1"
config.produce_routing = wires
config.produce_special_routing = wires

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
