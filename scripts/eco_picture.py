#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py
# PNG of a metal-only ECO's routed nets
# ==============================================================================

import argparse
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import read_masters

WIRE_COLORS = [
    ("Metal1",    "#7f4f24"),
    ("Metal2",    "#1f4fd0"),
    ("Metal3",    "#d62728"),
    ("Metal4",    "#1a9a3a"),
    ("Metal5",    "#d46a00"),
    ("TopMetal1", "#8e3fb0"),
    ("TopMetal2", "#008b8b"),
]
VIA_LAYERS  = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
VIA_COLOR   = "#101010"
CELL_COLOR  = "#cccccc"
CELL_LAYER  = db.LayerInfo(1000, 0, "CELLS")
WIRE_WIDTH  = 4
NET_NAME    = 1
SOLID       = 0
HOLLOW      = 1
LEGEND_ROW  = 20


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def load(view, args):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.net_property_name = NET_NAME

    # Ordinary routing and vias only, over empty cells
    config.produce_routing = True
    config.produce_via_geometry = True
    config.produce_special_routing = False
    config.produce_cell_outlines = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False

    view.load_layout(args.def_file, options, False)
    return view.cellview(0).layout()


def outline_cells(layout, top, lef_files):
    """Give every placed master a box of its LEF size on the cell layer."""
    masters = read_masters(lef_files)
    layer = layout.layer(CELL_LAYER)
    outlined = []
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.name not in masters or masters[cell.name]["size"] is None:
            missing.append(cell.name)
            continue
        width, height = masters[cell.name]["size"]
        cell.shapes(layer).insert(db.DBox(0, 0, width, height))
        cell.ghost_cell = False
        outlined.append(cell.name)
    if missing or not outlined:
        sys.exit(f"eco_picture: no LEF size for {len(missing)} masters, such as {sorted(missing)[:5]}")
    return len(outlined)


def wire_regions(layout, top):
    """Net names, bounding box and per-layer region of the top cell's wires."""
    names = set()
    box = db.Box()
    regions = {}
    for info in layout.layer_infos():
        shapes = top.shapes(layout.layer(info))
        if shapes.is_empty():
            continue
        regions[layout.layer(info)] = db.Region(shapes)
        for shape in shapes.each():
            name = shape.property(NET_NAME)
            if name is None:
                sys.exit(f"eco_picture: a wire on {info.name} at {shape.bbox()} has no net")
            names.add(str(name).replace("\\", ""))
            box += shape.bbox()
    return names, box, regions


def keep_eco_vias(top, regions):
    """Delete the vias that touch no wire of the ECO's nets."""
    kept = 0
    dropped = 0
    for instance in list(top.each_inst()):
        if not instance.cell.name.startswith("VIA_"):
            continue
        touches = False
        for layer, region in regions.items():
            pads = instance.cell.shapes(layer)
            if pads.is_empty():
                continue
            if not region.interacting(db.Region(pads).transformed(instance.cplx_trans)).is_empty():
                touches = True
                break
        if touches:
            kept += 1
        else:
            instance.delete()
            dropped += 1
    return kept, dropped


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def add_layer(view, info, color, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def legend(layout_width, title, wires, window):
    left = layout_width + 16
    commands = ["-font", "DejaVu-Sans-Bold", "-pointsize", "14", "-fill", "black",
                "-annotate", f"+{left}+24", title, "-font", "DejaVu-Sans", "-pointsize", "12"]
    top = 44
    for name, color in wires:
        commands += ["-fill", color, "-draw", f"rectangle {left},{top} {left + 22},{top + 5}",
                     "-fill", "black", "-annotate", f"+{left + 30}+{top + 8}", name]
        top += LEGEND_ROW
    commands += ["-fill", VIA_COLOR, "-draw", f"rectangle {left + 8},{top - 1} {left + 14},{top + 5}",
                 "-fill", "black", "-annotate", f"+{left + 30}+{top + 8}", "Via"]
    top += LEGEND_ROW
    commands += ["-fill", "none", "-stroke", CELL_COLOR, "-draw", f"rectangle {left},{top - 3} {left + 22},{top + 8}",
                 "-stroke", "none", "-fill", "black", "-annotate", f"+{left + 30}+{top + 8}", "Cell"]
    top += LEGEND_ROW + 10
    commands += ["-fill", "gray35", "-pointsize", "11",
                 "-annotate", f"+{left}+{top}", f"{window.width():.0f} x {window.height():.0f} um"]
    return commands, top + 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=500, help="largest layout width in pixels")
    parser.add_argument("--height", type=int, default=700, help="largest layout height in pixels")
    parser.add_argument("--margin", type=float, default=20.0, help="um around the wires")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Nets of the ECO
    with open(args.nets) as handle:
        expected = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not expected:
        sys.exit(f"eco_picture: {args.nets} names no net")

    # The view is editable, or the supply grid's vias could not be deleted
    view = lay.LayoutView(True)
    layout = load(view, args)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco_picture: {len(tops)} top cells in {args.def_file}")
    top = tops[0]
    masters = outline_cells(layout, top, args.lef)

    # The DEF of the ECO's routing session holds wires on the changed nets
    # alone, so any other net means the wrong file
    found, box, regions = wire_regions(layout, top)
    if found != expected:
        sys.exit(f"eco_picture: nets without wires {sorted(expected - found)}, "
                 f"wires of other nets {sorted(found - expected)}")

    # The supply grid's vias come in although its stripes do not
    kept, dropped = keep_eco_vias(top, regions)
    if kept == 0:
        sys.exit(f"eco_picture: no via on the nets of {args.nets}")

    # Window around the wires, which reach every pin of the nets
    margin = int(round(args.margin / layout.dbu))
    window = box.enlarged(margin, margin).to_dtype(layout.dbu)
    scale = min(args.width / window.width(), args.height / window.height())
    width = int(round(window.width() * scale))
    height = int(round(window.height() * scale))
    print(f"eco_picture: {len(found)} nets, {kept} vias ({dropped} others left out), "
          f"{masters} masters, window {window} um, {width} x {height} pixels")

    # Layer styles. Pads on a layer that holds no wire (Metal1 at the pins)
    # are not drawn, so every colour drawn is in the legend.
    infos = {info.name: info for info in layout.layer_infos()}
    wired = {layout.get_info(layer).name for layer in regions}
    cuts = {layout.get_info(layer).name for layer in layout.layer_indexes()
            if not top.begin_shapes_rec(layer).at_end()} & VIA_LAYERS
    view.clear_layers()
    add_layer(view, CELL_LAYER, CELL_COLOR, HOLLOW, 1)
    wires = []
    for name, color in WIRE_COLORS:
        if name in wired:
            add_layer(view, infos[name], color, SOLID, WIRE_WIDTH)
            wires.append((name, color))
    for name in sorted(cuts):
        add_layer(view, infos[name], VIA_COLOR, SOLID, 1)

    # Picture
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(window)
    pixels = view.get_pixels_with_options(width, height, 0, 2, 0, window)

    # Legend to the right of the layout
    text, legend_height = legend(width, args.title, wires, window)
    subprocess.run(["convert", "png:-", "-background", "white", "-gravity", "northwest",
                    "-extent", f"{width + 170}x{max(height, legend_height)}", "+gravity"]
                   + text + [args.output], input=pixels.to_png_data(), check=True)


if __name__ == "__main__":
    main()
