#!/usr/bin/env python3
"""Add the global router's over-capacity cells of a congestion report to a layout_boxes.py file."""
import argparse
import json
import re

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("report")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.boxes) as source:
        boxes = json.load(source)
    with open(args.report) as source:
        entries = source.read().split("violation type:")[1:]
    overflow = []
    for entry in entries:
        match = BOX.search(entry)
        if not match:
            raise SystemExit(f"congestion_boxes: an entry of {args.report} has no bbox: {entry.strip()[:80]}")
        overflow.append([float(value) for value in match.groups()])
    if not overflow:
        raise SystemExit(f"congestion_boxes: no congestion entries in {args.report}")
    boxes["overflow"] = overflow
    with open(args.out, "w") as out:
        json.dump(boxes, out)
    print(f"congestion_boxes: {len(overflow)} cells over capacity")


if __name__ == "__main__":
    main()
