import re
import sys

import klayout.db as db
import klayout.lay as lay

# Only M4 to M7 are drawn, each in one solid colour. The lower layers fill
# the lanes solid at this scale, and the M8 and M9 supply mesh covers the
# whole die.
SHOWN = re.compile(r"^(M[4-7]) drawing$")
COLOURS = {"M4": 0x4060c0, "M5": 0x40a060, "M6": 0xe08020, "M7": 0xc02020}


def main(gds_path, layer_properties, png_path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("draw-empty-cells", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(layer_properties)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        label = properties.name.split(None, 3)[-1] if properties.name else ""
        shown = SHOWN.match(label)
        properties.visible = bool(shown)
        if shown:
            properties.fill_color = COLOURS[shown.group(1)]
            properties.frame_color = COLOURS[shown.group(1)]
            properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()

    width = 2000
    box = view.active_cellview().cell.dbbox()
    view.save_image_with_options(png_path, width, int(width * box.height() / box.width()), 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main(*sys.argv[1:4])
