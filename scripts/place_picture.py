#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

# cell area over bin area, lightest first
DENSITY_CLASSES = [(0.10, 0xDCE9F5), (0.25, 0x9EC3E6), (0.40, 0x5B9BD5), (0.60, 0x2E6DAD), (9.99, 0x0B3A6E)]
MACRO_COLOUR = 0xB0B0B0
PIN_EDGE_COLOUR = 0xD03030
OUTLINE_COLOUR = 0x000000
BLOCKAGE_COLOUR = 0xE08020


def main():
    parser = argparse.ArgumentParser(description="Picture of the placed mcs from place_picture.tsv")
    parser.add_argument("table")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mcs")
    density_layers = [layout.layer(10 + index, 0) for index in range(len(DENSITY_CLASSES))]
    macro_layer = layout.layer(1, 0)
    pin_layer = layout.layer(2, 0)
    outline_layer = layout.layer(3, 0)
    blockage_layer = layout.layer(4, 0)

    die_height = 0
    for line in open(args.table):
        kind, *fields = line.split()
        if kind in ("die", "core"):
            x0, y0, x1, y1 = map(int, fields)
            top.shapes(outline_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                      db.Point(x0, y1), db.Point(x0, y0)], 200))
            die_height = max(die_height, y1)
        elif kind == "blockage":
            x0, y0, x1, y1 = map(int, fields)
            top.shapes(blockage_layer).insert(db.Box(x0, y0, x1, y1))
        elif kind == "macro":
            x0, y0, x1, y1 = map(int, fields[:4])
            top.shapes(macro_layer).insert(db.Box(x0, y0, x1, y1))
            # every macro has its pins on its west edge, mirrored ones on the east
            edge = x1 if fields[4] in ("MY", "R180") else x0
            top.shapes(pin_layer).insert(db.Box(edge - 400, y0, edge + 400, y1))
        elif kind == "density":
            x0, y0, size = map(int, fields[:3])
            value = float(fields[3])
            index = next(index for index, (limit, _) in enumerate(DENSITY_CLASSES) if value <= limit)
            top.shapes(density_layers[index]).insert(db.Box(x0, y0, x0 + size, y0 + size))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    styles = [(layer, colour, 0) for layer, (_, colour) in zip(density_layers, DENSITY_CLASSES)]
    styles += [(macro_layer, MACRO_COLOUR, 0), (pin_layer, PIN_EDGE_COLOUR, 0),
               (blockage_layer, BLOCKAGE_COLOUR, 5), (outline_layer, OUTLINE_COLOUR, 1)]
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


if __name__ == "__main__":
    main()
