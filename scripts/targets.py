#!/usr/bin/env python3
"""Hatfield-STSV targets that sign-off does not judge, from sign-off's reports and the project's own checks."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("stsv_corr", "stsv_top")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

START_UTILIZATION_PCT = 52.0
START_TOLERANCE_PCT = 4.0
CHANNEL_MAX_UM = 25.0
IR_DROP_SHARE_PCT = {"stsv_corr": 1.5, "stsv_top": 1.5}
IR_DROP_TOTAL_PCT = 3.0
VERDICT_LATENCY_MAX_CYCLES = 360
BEAT_RATE_MIN_MBEAT_S = 70.0
INSERTION_MAX_NS = 5.1
PARTITION_INSERTION_MAX_NS = 2.7
SKEW_MAX_NS = 0.7


class Table:
    def __init__(self):
        self.misses = 0

    def row(self, name, value, limit, good, unit=""):
        if value is None:
            shown = "absent"
            good = False
        else:
            shown = f"{round(value, 3):g}{unit}"
        if not good:
            self.misses += 1
        print(f"{'ok' if good else 'MISS':4}  {name:52} {shown:>14}   {limit}")


def by_level(pairs, default):
    paths = {level: ROOT / default.format(level=level) for level in LEVELS}
    for pair in pairs or []:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"targets: {pair} is not LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        paths[level] = Path(path)
    return paths


def report_figures(path):
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"targets: cannot read figures from {path}: {error}")
        return None


def floorplan_figures(path):
    """Name and value of every figure line that check_floorplan.py printed."""
    try:
        text = path.read_text()
    except OSError as error:
        print(f"targets: cannot read {path}: {error}")
        return None
    figures = []
    for line in text.splitlines():
        found = re.match(r"^(ok|MISS)\s+(.+?)\s{2,}(\S+(?: %)?)\s+target ", line)
        if found:
            figures.append((found.group(2).strip(), found.group(3)))
    return figures


def number(text):
    found = re.match(r"-?\d+(\.\d+)?", text or "")
    return float(found.group(0)) if found else None


def flat_figures(paths):
    figures = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            print(f"targets: cannot read {path}: {error}")
            continue
        for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
            figures.setdefault(name, []).append(float(value))
    # The worst of the corners: least slack, most delay
    return {name: min(values) if name.endswith("wns_ns") else max(values) for name, values in figures.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", metavar="LEVEL=PATH",
                        help="sign-off's report.json, build/signoff/LEVEL/report.json by default")
    parser.add_argument("--floorplan", action="append", metavar="LEVEL=PATH",
                        help="output of check_floorplan.py, build/checks/floorplan_LEVEL.log by default")
    parser.add_argument("--flat", nargs="+", default=[str(ROOT / f"build/checks/flat_timing_{mode}_{corner}.log")
                                                        for mode in MODES for corner in CORNERS],
                        help="output of flat_timing.tcl in each mode at each corner")
    args = parser.parse_args()

    reports = {level: report_figures(path)
               for level, path in by_level(args.report, "build/signoff/{level}/report.json").items()}
    floorplans = {level: floorplan_figures(path)
                  for level, path in by_level(args.floorplan, "build/checks/floorplan_{level}.log").items()}
    table = Table()

    # Floorplan
    for level in LEVELS:
        figures = dict(floorplans[level] or [])
        start = number(figures.get("utilization at the floorplan"))
        table.row(f"{level} utilization at the floorplan", start,
                  f"{START_UTILIZATION_PCT:g} +- {START_TOLERANCE_PCT:g} %",
                  start is not None and abs(start - START_UTILIZATION_PCT) <= START_TOLERANCE_PCT, " %")
    channels = [number(value) for name, value in floorplans["stsv_top"] or []
                if name == "channel between partitions (um)"]
    if len(channels) != 3:
        table.row("channels between partitions", None, "3 channels", False)
    else:
        widest = max(channels)
        table.row("widest channel between partitions", widest, f"<= {CHANNEL_MAX_UM:g} um",
                  0 < min(channels) and widest <= CHANNEL_MAX_UM, " um")

    # Static IR drop, shared between the levels
    drops = {}
    for level in LEVELS:
        drops[level] = (reports[level] or {}).get("ir_drop_pct")
        share = IR_DROP_SHARE_PCT[level]
        table.row(f"{level} IR drop", drops[level], f"<= {share:g} %",
                  drops[level] is not None and drops[level] <= share, " %")
    total = sum(drops.values()) if None not in drops.values() else None
    table.row("IR drop of both levels", total, f"<= {IR_DROP_TOTAL_PCT:g} %",
              total is not None and total <= IR_DROP_TOTAL_PCT, " %")

    # Function at speed
    latency = (reports["stsv_top"] or {}).get("bench_max_verdict_latency_cycles")
    table.row("verdict latency (worst frame)", latency, f"<= {VERDICT_LATENCY_MAX_CYCLES} cycles",
              latency is not None and latency <= VERDICT_LATENCY_MAX_CYCLES)
    for level in LEVELS:
        rate = (reports[level] or {}).get("bench_beat_rate_mbeat_s")
        table.row(f"{level} beat rate", rate, f">= {BEAT_RATE_MIN_MBEAT_S:g} Mbeat/s",
                  rate is not None and rate >= BEAT_RATE_MIN_MBEAT_S)

    # Flat clock tree and timing
    flat = flat_figures(args.flat)
    slacks = [(f"flat_{kind}_{mode}_{corner}_wns_ns", ">= 0 ns", lambda value: value >= 0)
              for mode in MODES for corner in CORNERS for kind in ("setup", "hold")]
    for name, limit, good in slacks + [
            ("flat_insertion_ns", f"<= {INSERTION_MAX_NS:g} ns", lambda value: value <= INSERTION_MAX_NS),
            ("flat_partition_insertion_ns", f"<= {PARTITION_INSERTION_MAX_NS:g} ns",
             lambda value: value <= PARTITION_INSERTION_MAX_NS),
            ("flat_skew_ns", f"<= {SKEW_MAX_NS:g} ns", lambda value: value <= SKEW_MAX_NS)]:
        value = flat.get(name)
        table.row(name, value, limit, value is not None and good(value))

    print(f"targets: {table.misses} misses")
    sys.exit(1 if table.misses else 0)


if __name__ == "__main__":
    main()
