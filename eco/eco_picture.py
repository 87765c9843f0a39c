#!/usr/bin/env python3
# Picture of the ECO's cells on the layout

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def cell_names(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    # Read the ECO's layout with the cells as their LEF outlines
    start = cell_names(args.start)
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
    if top is None or not start:
        sys.exit("eco_picture: nothing read")

    # Draw start cells pale, macros grey and the added cells red, grown so they show
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    old_layer, macro_layer, new_layer = picture.layer(200, 0), picture.layer(201, 0), picture.layer(202, 0)
    grow = int(0.8 / layout.dbu)
    added = 0
    for inst in top.each_inst():
        name = inst.property("name")
        if name is None or inst.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if inst.cell.bbox().width() * layout.dbu > 5.0:
            canvas.shapes(macro_layer).insert(inst.bbox())
        elif str(name).replace("\\", "") in start:
            canvas.shapes(old_layer).insert(inst.bbox())
        else:
            canvas.shapes(new_layer).insert(inst.bbox().enlarged(grow, grow))
            added += 1
    outline = picture.layer(199, 0)
    canvas.shapes(outline).insert(top.bbox())
    print(f"eco_picture: {added} added cells drawn")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for layer, colour, hollow in [(outline, 0x000000, True), (old_layer, 0xd8d8d8, False),
                                  (macro_layer, 0x909090, False), (new_layer, 0xd02020, False)]:
        props = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(canvas.dbbox())
    box = canvas.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
