#!/usr/bin/env python3
# Layout picture from DEF

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell groups by instance name, first match wins, with their colours
GROUPS = [
    ("macros", None, 0x909090),
    ("lane0", re.compile(r"^u_lane0[./]"), 0x2f6fd0),
    ("lane1", re.compile(r"^u_lane1[./]"), 0x2aa05a),
    ("lane2", re.compile(r"^u_lane2[./]"), 0xd08a20),
    ("lane3", re.compile(r"^u_lane3[./]"), 0xa040b0),
    ("register_file", re.compile(r"^u_register_file[./]"), 0xd03030),
    ("calendar", re.compile(r"^u_calendar[./]"), 0x20a0a0),
    ("clock", re.compile(r"(^|[./])(clkbuf|clkload|cts)|^clk_", re.I), 0x000000),
    ("other", re.compile(r""), 0xb0b0b0),
]

# Routing layers drawn over the cells
WIRES = [("M2", 0x6080ff), ("M3", 0x40c080), ("M4", 0xe0b040), ("M5", 0xe07040),
         ("M6", 0xc050c0), ("M7", 0x8060e0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--wires", action="store_true", help="draw the signal routing too")
    args = parser.parse_args()

    # Read the design with the cells as their LEF outlines
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: nothing read from {args.def_file}")

    # Draw each instance as a box on its group's layer, in a layout of its own
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(200 + index, 0) for index, (name, _, _) in enumerate(GROUPS)}
    counts = {name: 0 for name, _, _ in GROUPS}
    for inst in top.each_inst():
        cell = inst.cell
        name = inst.property("name")
        if name is None or cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if cell.bbox().width() * layout.dbu > 5.0:
            group = "macros"
        else:
            group = next(g for g, pattern, _ in GROUPS[1:] if pattern.search(str(name)))
        canvas.shapes(layers[group]).insert(inst.bbox())
        counts[group] += 1
    print("layout_picture: " + ", ".join(f"{name} {count}" for name, count in counts.items() if count))

    # Copy the top-level wires and pins
    copied = []
    wanted = [name for name, _ in WIRES] if args.wires else []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name in wanted or info.name in ("M4.PIN", "M5.PIN"):
            target = picture.layer(info.layer, info.datatype)
            canvas.shapes(target).insert(top.shapes(layer))
            colour = dict(WIRES).get(info.name, 0x000000)
            copied.append((target, colour, info.name in wanted))
    outline = picture.layer(199, 0)
    canvas.shapes(outline).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.clear_layers()

    def add_layer(layer, colour, hollow=False):
        info = picture.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    add_layer(outline, 0x000000, hollow=True)
    for name, _, colour in GROUPS:
        add_layer(layers[name], colour)
    for layer, colour, hollow in copied:
        add_layer(layer, colour, hollow)

    view.zoom_box(canvas.dbbox())
    box = canvas.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
