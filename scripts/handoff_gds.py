#!/usr/bin/env python3
"""Checks that the top's GDS holds the four partitions with exactly the partition's own layout."""

import argparse
import sys

import klayout.db as db

PARTITION = "stsv_corr"
COPIES = 4


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    arguments = parser.parse_args()

    top = db.Layout()
    top.read(arguments.top)
    partition = db.Layout()
    partition.read(arguments.partition)
    problems = []

    top_cell = top.top_cell()
    copies = sum(1 for instance in top_cell.each_inst() if instance.cell.name == PARTITION)
    print(f"handoff_gds: {top_cell.name} places {copies} copies of {PARTITION}")
    if copies != COPIES:
        problems.append(f"{copies} copies of {PARTITION} in {top_cell.name}, expected {COPIES}")
    inside = top.cell(PARTITION)
    own = partition.cell(PARTITION)
    if inside is None or own is None:
        problems.append(f"no cell {PARTITION} in {arguments.top if inside is None else arguments.partition}")
    elif top.dbu != partition.dbu:
        problems.append(f"database units differ: {top.dbu} and {partition.dbu}")
    else:
        # Geometry is compared merged, layer by layer, because the flow's merge can give a
        # library cell the same shape twice when two GDS files both define that cell
        for layer in partition.layer_indexes():
            info = partition.get_info(layer)
            found = top.find_layer(info)
            ours = db.Region(inside.begin_shapes_rec(found)) if found is not None else db.Region()
            theirs = db.Region(own.begin_shapes_rec(layer))
            difference = ours ^ theirs
            if not difference.is_empty():
                problems.append(f"layer {info}: {difference.count()} polygons, {difference.area() * top.dbu ** 2:.3f} um2 differ")
        print(f"handoff_gds: {PARTITION} in the top compared with {arguments.partition} on {len(partition.layer_indexes())} layers")

        doubled = []
        for cell in partition.each_cell():
            other = top.cell(cell.name)
            if other is not None and cell.name != PARTITION and shape_count(top, other) == 2 * shape_count(partition, cell) > 0:
                doubled.append(cell.name)
        if doubled:
            print(f"note: {len(doubled)} library cells carry each shape twice in the top's GDS (for example {doubled[0]})")

    for problem in problems:
        print(f"handoff_gds: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("handoff_gds: PASS")


if __name__ == "__main__":
    main()
