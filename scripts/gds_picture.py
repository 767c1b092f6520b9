"""Picture of a layout stream: the top cell drawn to a PNG, with the metal layers only.

usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [--width PIXELS]
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals, bottom to top, and a colour for each
METALS = {
    8: ("Metal1", 0x8080a0),
    10: ("Metal2", 0x3060d0),
    30: ("Metal3", 0x30a050),
    50: ("Metal4", 0xd0a020),
    67: ("Metal5", 0xc04040),
    126: ("TopMetal1", 0x808080),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_picture: {args.gds} has no single top cell")
    view.clear_layers()
    drawn = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METALS and info.datatype == 0:
            name, colour = METALS[info.layer]
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.name = name
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            props.transparent = True
            view.insert_layer(view.end_layers(), props)
            drawn += 1
    if drawn == 0:
        sys.exit(f"gds_picture: no metal layer in {args.gds}")
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {drawn} layers of {top.name} drawn into {args.png}")


if __name__ == "__main__":
    main()
