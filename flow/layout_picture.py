import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props("/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()

# about 800 px wide at the die's aspect ratio
box = view.box()
width = 800
view.save_image(png, width, int(width * box.height() / box.width()))
