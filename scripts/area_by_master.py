#!/usr/bin/env python3
# Standard cell area of one database, or the change between two, by master (run with openroad -python)
import argparse
import collections
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def counts(block):
    per_micron = block.getDbUnitsPerMicron()
    found = collections.Counter()
    sizes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        found[master.getName()] += 1
        sizes[master.getName()] = master.getWidth() * master.getHeight() / per_micron ** 2
    return found, sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", help="one database, or the one before and the one after")
    parser.add_argument("--top", type=int, default=30, help="masters listed")
    arguments = parser.parse_args()
    if len(arguments.databases) > 2:
        sys.exit("area_by_master: one or two databases")

    before, sizes = counts(load(arguments.databases[0]))
    after = collections.Counter()
    if len(arguments.databases) == 2:
        after, more_sizes = counts(load(arguments.databases[1]))
        sizes.update(more_sizes)

    rows = []
    for name in set(before) | set(after):
        if len(arguments.databases) == 2:
            rows.append((name, before[name], after[name], (after[name] - before[name]) * sizes[name]))
        else:
            rows.append((name, before[name], before[name], before[name] * sizes[name]))
    rows.sort(key=lambda row: -abs(row[3]))

    print(f"{'master':28} {'before':>8} {'after':>8} {'area um2':>12}")
    for name, first, second, change in rows[:arguments.top]:
        print(f"{name:28} {first:8d} {second:8d} {change:12.1f}")
    print(f"{'all':28} {sum(before.values()):8d} {sum(after.values()) or sum(before.values()):8d} "
          f"{sum(row[3] for row in rows):12.1f}")


main()
