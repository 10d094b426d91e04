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

# Drawing of --density: outlines of the die, the hardened blocks and the
# memories, and the standard cells' share of each bin in five steps
BOUNDARY_LAYER = (189, 4)
OUTLINE_LAYER = (1001, 0)
MACRO_LAYER = (1002, 0)
DENSITY_LAYERS = [(1010 + step, 0) for step in range(5)]
DENSITY_COLORS = [0xd4e4f4, 0x9ecae1, 0x4292c6, 0x2166ac, 0x08306b]
DENSITY_STYLE = [(*layer, color, color, 0) for layer, color in zip(DENSITY_LAYERS, DENSITY_COLORS)] + [
    (*MACRO_LAYER, 0x8c6d3f, 0xd9c08c, 0),
    (*OUTLINE_LAYER, 0x202020, 0xffffff, 1),
]


def block_sizes(lef_files):
    """Size in microns of every LEF macro, by name."""
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def is_logic_cell(name):
    """A standard cell that serves the logic, not fill or decap."""
    return name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", name)


def draw_density(layout, bin_size):
    """Outline the blocks and memories, and shade the standard cells' share of each bin."""
    top = layout.top_cell()
    die = top.dbbox()
    columns = int(die.width() // bin_size) + 1
    rows = int(die.height() // bin_size) + 1
    area = [[0.0] * columns for _ in range(rows)]
    outline_layer = layout.layer(*OUTLINE_LAYER)
    macro_layer = layout.layer(*MACRO_LAYER)
    top.shapes(outline_layer).insert(die)

    # Take each cell's placement boundary, which its drawn layers overhang
    boundary_layer = layout.find_layer(*BOUNDARY_LAYER)
    boundaries = {}
    for cell in layout.each_cell():
        box = cell.bbox_per_layer(boundary_layer) if boundary_layer is not None else db.Box()
        boundaries[cell.cell_index()] = cell.bbox() if box.empty() else box

    # Add up each cell's area into the bins it covers
    # Only the instances of the levels count, because the memories' own
    # layouts hold cells whose names start like the memories'.
    cells = 0
    walk = db.RecursiveInstanceIterator(layout, top)
    walk.max_depth = 1
    while not walk.at_end():
        cell = walk.inst_cell()
        if not walk.cell().name.startswith("mtc_"):
            walk.next()
            continue
        box = (walk.trans() * walk.inst_trans() * boundaries[cell.cell_index()]).to_dtype(layout.dbu)
        if cell.name.startswith("RM_IHPSG13"):
            top.shapes(macro_layer).insert(box)
        elif cell.name.startswith("mtc_"):
            top.shapes(outline_layer).insert(box)
        elif is_logic_cell(cell.name):
            cells += 1
            for row in range(int((box.bottom - die.bottom) // bin_size), int((box.top - die.bottom) // bin_size) + 1):
                for column in range(int((box.left - die.left) // bin_size), int((box.right - die.left) // bin_size) + 1):
                    bin_box = db.DBox(die.left + column * bin_size, die.bottom + row * bin_size,
                                      die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)
                    overlap = bin_box & box
                    if not overlap.empty():
                        area[row][column] += overlap.area()
        walk.next()

    shares = sorted(share / bin_size ** 2 for row in area for share in row if share > 0)
    if not shares:
        raise SystemExit("layout_image: no standard cell found for --density")
    print("layout_image: cell share of the occupied bins at the 10th, 50th and 90th percentile: " + ", ".join(
        f"{shares[int(len(shares) * fraction)]:.2f}" for fraction in (0.1, 0.5, 0.9)))

    # Shade each bin by its share, joining equal neighbours in a row
    steps = len(DENSITY_LAYERS)
    layers = [layout.layer(*layer) for layer in DENSITY_LAYERS]
    for row in range(rows):
        shades = [min(steps - 1, int(steps * share / bin_size ** 2)) if share > 0 else -1 for share in area[row]]
        column = 0
        while column < columns:
            end = column
            while end + 1 < columns and shades[end + 1] == shades[column]:
                end += 1
            if shades[column] >= 0:
                top.shapes(layers[shades[column]]).insert(db.DBox(
                    die.left + column * bin_size, die.bottom + row * bin_size,
                    die.left + (end + 1) * bin_size, die.bottom + (row + 1) * bin_size) & die)
            column = end + 1
    print(f"layout_image: {cells} logic cells in {bin_size:g} um bins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--layout", help="a merged GDS, drawn as it is, in place of --def")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--map")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--density", type=float, metavar="UM",
                        help="draw the standard cells as their share of square bins of this size")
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

    # Shade the logic density
    style = STYLE
    if args.density:
        draw_density(layout, args.density)
        style = DENSITY_STYLE

    # Show only the layers that tell the floorplan
    view.clear_layers()
    for layer, datatype, frame, fill, pattern in style:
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
