"""Layout picture of a placed level, from its DEF and the cells' GDS."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype, frame and fill color, dither pattern; drawn bottom first
STYLE = [
    (1, 0, 0x8a9bb3, 0x8a9bb3, 0),      # Activ: cells and macro arrays
    (67, 0, 0xd08a2a, 0xd08a2a, 0),     # Metal5 straps
    (126, 0, 0xb03030, 0xb03030, 0),    # TopMetal1 straps
    (134, 0, 0xb9a6d6, 0xb9a6d6, 1),    # TopMetal2 straps, outlined only
    (1000, 0, 0x3a4a60, 0xdfe5ee, 0),   # hardened blocks without a layout
    (189, 4, 0x707070, 0xffffff, 1),    # cell and die outlines
]

BLOCK_LAYER = (1000, 0)


def block_sizes(lef_files):
    """Size in microns of every LEF macro, by name."""
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--layout", help="a merged GDS, drawn as it is, in place of --def")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--map")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.layout):
        parser.error("give either --def with --lef, --gds and --map, or --layout")
    if args.def_file and not (args.lef and args.gds and args.map):
        parser.error("--def needs --lef, --gds and --map")

    # Read the design with each cell's own layout
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.map
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = True
    source = args.def_file or args.layout
    print(f"layout_image: reading {source}")
    view = lay.LayoutView()
    index = view.load_layout(source, options if args.def_file else db.LoadLayoutOptions(), True)
    layout = view.cellview(index).layout()

    # Draw each block that has no layout as a filled box
    sizes = block_sizes(args.lef)
    block_layer = layout.layer(*BLOCK_LAYER)
    for cell in layout.each_cell():
        if cell.bbox().empty() and cell.name in sizes:
            width, height = sizes[cell.name]
            cell.shapes(block_layer).insert(db.DBox(0, 0, width, height))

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
