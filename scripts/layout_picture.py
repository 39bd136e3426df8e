#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="PNG of a routed layout, with the kit's layer colours")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--hide", nargs="*", default=["M8", "M9", "V8"],
                        help="layer names left out, by default the power mesh that hides the rest")
    args = parser.parse_args()

    if not os.path.isfile(args.gds) or not os.path.isfile(args.layers):
        sys.exit(f"FAIL missing input: {args.gds} or {args.layers}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    hidden = 0
    for layer in view.each_layer():
        words = layer.name.upper().split()
        if any(name.upper() in words for name in args.hide):
            layer.visible = False
            hidden += 1
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png}: {args.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um, "
          f"{hidden} layers hidden")


if __name__ == "__main__":
    main()
