"""Layout picture of a placed level, from its DEF and the cells' GDS."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype, frame and fill color, dither pattern; drawn bottom first
STYLE = [
    (1, 0, 0x8a9bb3, 0x8a9bb3, 0),      # Activ: cells and macro arrays
    (67, 0, 0xd08a2a, 0xd08a2a, 0),     # Metal5 straps
    (126, 0, 0xb03030, 0xb03030, 0),    # TopMetal1 straps
    (134, 0, 0x6a3d9a, 0x6a3d9a, 0),    # TopMetal2 straps
    (189, 4, 0x000000, 0xffffff, 1),    # die outline
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the design with each cell's own layout
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.map
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.produce_labels = False
    print(f"layout_image: reading {args.def_file}")
    view = lay.LayoutView()
    index = view.load_layout(args.def_file, options, True)
    layout = view.cellview(index).layout()

    # Show only the layers that tell the floorplan
    view.clear_layers()
    for layer, datatype, frame, fill, pattern in STYLE:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)

    # Save the whole die
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_image: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
