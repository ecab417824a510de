#!/usr/bin/env python3
"""Draw the boxes from layout_boxes.py (die, blocks, SRAMs, cells, pins) into a PNG for the run records."""
import argparse
import json

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": ("#ffffff", "#000000", 1),
    "block": ("#dfe8f5", "#2b5797", 0),
    "cell": ("#6aa84f", "#6aa84f", 0),
    "sram": ("#e69138", "#7f4000", 0),
    "pin": ("#cc0000", "#cc0000", 0),
    "overflow": ("#cc00cc", "#cc00cc", 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    with open(args.boxes) as source:
        boxes = json.load(source)
    missing = [kind for kind in ("die", "cell") if not boxes.get(kind)]
    if missing:
        raise SystemExit(f"layout_png: no {', '.join(missing)} boxes in {args.boxes}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {}
    for number, kind in enumerate(STYLE):
        layers[kind] = layout.layer(number + 1, 0)
        for x1, y1, x2, y2 in boxes.get(kind, []):
            top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{STYLE_INDEX[kind]}/0@{index + 1}"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    die = boxes["die"][0]
    height = max(1, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(args.png, args.width, height)


STYLE_INDEX = {kind: number + 1 for number, kind in enumerate(STYLE)}

if __name__ == "__main__":
    main()
