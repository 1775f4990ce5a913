# klayout -zz -r flow/hit_buffer/picture_gds.py -rd gds=FILE -rd image=FILE.png -rd width=1500 -rd height=360
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

# routing layers only, met1 to met5, so that fill and cell layouts don't hide the wiring
colors = {(68, 20): 0x3060c0, (69, 20): 0xc03030, (70, 20): 0x30a030, (71, 20): 0xc08000, (72, 20): 0x8030c0}
layout = view.cellview(index).layout()
view.clear_layers()
for info in layout.layer_infos():
    key = (info.layer, info.datatype)
    if key not in colors:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colors[key]
    node.frame_color = colors[key]
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(image, int(width), int(height))
