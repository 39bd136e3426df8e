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
SIGNAL_PIN_COLOUR = 0x208020
STRAP_COLOURS = {"VDD": 0xF4D2B4, "VSS": 0xD8D8D8}


def main():
    parser = argparse.ArgumentParser(description="Picture of mcs from the table of place_report.tcl or layout_picture.tcl")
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
    signal_pin_layer = layout.layer(5, 0)
    strap_layers = {net: layout.layer(6 + index, 0) for index, net in enumerate(STRAP_COLOURS)}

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
        elif kind == "pin":
            # a signal pin, drawn larger than it is so that it shows
            x0, y0, x1, y1 = map(int, fields)
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            top.shapes(signal_pin_layer).insert(db.Box(x - 600, y - 600, x + 600, y + 600))
        elif kind == "strap":
            # an M9 supply strap, drawn as its centre line
            x0, y0, x1, y1 = map(int, fields[:4])
            x = (x0 + x1) // 2
            top.shapes(strap_layers[fields[4]]).insert(db.Box(x - 100, y0, x + 100, y1))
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
    # listed first, drawn underneath
    styles = [(layer, STRAP_COLOURS[net], 0) for net, layer in strap_layers.items()]
    styles += [(layer, colour, 0) for layer, (_, colour) in zip(density_layers, DENSITY_CLASSES)]
    styles += [(macro_layer, MACRO_COLOUR, 0), (pin_layer, PIN_EDGE_COLOUR, 0),
               (blockage_layer, BLOCKAGE_COLOUR, 5), (outline_layer, OUTLINE_COLOUR, 1)]
    styles += [(signal_pin_layer, SIGNAL_PIN_COLOUR, 0)]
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
