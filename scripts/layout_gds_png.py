#!/usr/bin/env python3
"""Render the metal layers of a routed GDS to a PNG in the kit's layer colours."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BACKGROUND = 0xFFFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"layout_gds_png: no GDS at {args.gds}")

    # Layout and top cell
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "1")
    cellview = view.cellview(view.load_layout(args.gds, True))
    if not cellview.layout().has_cell(args.top):
        sys.exit(f"layout_gds_png: no cell {args.top} in {args.gds}")
    cellview.cell_name = args.top
    top = cellview.cell

    # Metal layers in the kit's colours
    layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(layer_file):
        sys.exit(f"layout_gds_png: no layer properties at {layer_file}")
    view.load_layer_props(layer_file, False)
    shown = {f"{metal}.drawing" for metal in METALS}
    node = view.begin_layers()
    while not node.at_end():
        node.current().visible = node.current().name in shown
        node.next()

    # Metal check, before the outlines are drawn
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    pixels = view.get_pixels_with_options(args.width, height, 0, 1)
    drawn = 0
    for y in range(height):
        for x in range(args.width):
            if pixels.pixel(x, y) & 0xFFFFFF != BACKGROUND:
                drawn += 1
    share = drawn / (args.width * height)
    if share < 0.01:
        sys.exit(f"layout_gds_png: {args.top} in {args.gds} rendered {drawn} metal pixels ({100 * share:.2f} %)")

    # Partitions and SRAMs are hard to tell from the routing at this scale, so we outline
    # them. A block is a cell placed in the top that holds cells of its own, and it is
    # outlined in the top and one level down (the partitions' SRAMs). The outline layer
    # exists only in memory and is never written to the GDS.
    blocks = [index for index in top.each_child_cell() if cellview.layout().cell(index).child_cells() > 0]
    outline = cellview.layout().layer(db.LayerInfo("block_outline"))
    instances = top.begin_instances_rec()
    instances.targets = blocks
    instances.max_depth = 1
    for found in instances.each():
        top.shapes(outline).insert(found.trans() * found.inst_trans() * found.inst_cell().bbox())
    frame = lay.LayerPropertiesNode()
    frame.source = "block_outline"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    frame.width = 2
    view.insert_layer(view.end_layers(), frame)

    # Picture
    pixels = view.get_pixels_with_options(args.width, height, 0, 2)
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    pixels.write_png(args.png)
    print(f"layout_gds_png: {args.png} {args.width}x{height}, {100 * share:.1f} % metal")


if __name__ == "__main__":
    main()
