#!/usr/bin/env python3
import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

# drop as a share of the supply, lightest first
DROP_CLASSES = [(0.5, 0xFFF5D6), (1.0, 0xFDD49E), (1.5, 0xFC8D59), (2.0, 0xE34A33), (2.5, 0xB30000), (99.0, 0x4A0000)]
MACRO_COLOUR = 0x808080
OUTLINE_COLOUR = 0x000000
SOURCE_COLOUR = 0x2060D0


def main():
    parser = argparse.ArgumentParser(description="Worst static drop per square, from a voltage file of analyze_power_grid")
    parser.add_argument("voltages", help="voltage file: instance, terminal, layer, x, y, voltage")
    parser.add_argument("table", help="picture table of place_report.tcl, for the die and the macros")
    parser.add_argument("image")
    parser.add_argument("--net", required=True, help="VDD or VSS")
    parser.add_argument("--toml", help="sign-off configuration whose power sources of the net are drawn")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--square", type=float, default=4.0, help="um")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    worst = {}
    for row in csv.DictReader(open(args.voltages)):
        volts = float(row["Voltage"])
        drop = volts if args.net == "VSS" else args.supply - volts
        key = (int(float(row["X location"]) // args.square), int(float(row["Y location"]) // args.square))
        worst[key] = max(worst.get(key, 0.0), 100.0 * drop / args.supply)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    drop_layers = [layout.layer(10 + index, 0) for index in range(len(DROP_CLASSES))]
    macro_layer = layout.layer(1, 0)
    outline_layer = layout.layer(3, 0)
    source_layer = layout.layer(4, 0)

    die_height = 0
    for line in open(args.table):
        kind, *fields = line.split()
        if kind in ("die", "core"):
            x0, y0, x1, y1 = map(int, fields)
            top.shapes(outline_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                      db.Point(x0, y1), db.Point(x0, y0)], 200))
            die_height = max(die_height, y1)
        elif kind == "macro":
            x0, y0, x1, y1 = map(int, fields[:4])
            top.shapes(macro_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                    db.Point(x0, y1), db.Point(x0, y0)], 300))

    size = int(args.square * 1000)
    for (column, row), percent in worst.items():
        index = next(index for index, (limit, _) in enumerate(DROP_CLASSES) if percent <= limit)
        top.shapes(drop_layers[index]).insert(db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
    if args.toml:
        block = re.search(rf"sources\.{args.net} = \[(.*?)\n\]", open(args.toml).read(), re.S).group(1)
        for x, y in re.findall(r'\["\w+", ([\d.]+), ([\d.]+)\]', block):
            x, y = int(float(x) * 1000), int(float(y) * 1000)
            top.shapes(source_layer).insert(db.Box(x - 700, y - 700, x + 700, y + 700))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    styles = [(layer, colour, 0) for layer, (_, colour) in zip(drop_layers, DROP_CLASSES)]
    styles += [(macro_layer, MACRO_COLOUR, 1), (outline_layer, OUTLINE_COLOUR, 1), (source_layer, SOURCE_COLOUR, 0)]
    for layer, colour, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = args.width
    height = int(width * die_height / max(1, top.bbox().width()))
    view.save_image(args.image, width, height)
    print(f"{args.net}: worst {max(worst.values()):.2f}% of the supply")


if __name__ == "__main__":
    main()
