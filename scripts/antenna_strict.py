#!/usr/bin/env python3
"""Antenna ratios of a GDS with diodes counted layer by layer.

The kit's antenna deck counts a net as protected when any diffusion joins it, even one
that only a higher metal joins. A gate whose driver is inside a partition and reaches its
pin over Metal4 or Metal5 then passes, although its wire is floating while Metal2 and
Metal3 are etched. This check runs a copy of the kit's deck, written at run time into the
build folder, in which a diode counts for a layer only where it is joined at or below that
layer, and no net counts as protected as a whole.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's rules are 200 for metal and 20 for vias. The router's antenna model and the
# deck measure areas differently, and nets that the router repaired read up to a few
# percent over the rule here, so the check fails above 110 % of the rule and lists every
# marker above the rule.
METAL_RULE = 200.0
VIA_RULE = 20.0
ALLOWANCE = 1.10

# (pattern, replacement, expected matches) on the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METAL_STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def write_deck(kit_deck, out_path):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            sys.exit(f"antenna_strict: '{pattern}' matched {count} times in {kit_deck}, expected {expected}")
    deck_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_strict: script_dir set {count} times in {kit_deck}, expected 1")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box|edge)", text):
                shape = text
            else:
                sys.exit(f"antenna_strict: unread value '{text}' in {category}")
        markers.append((category, shape, values))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, f"{args.top}_antenna_strict.lyrdb")
    log = os.path.join(args.out, f"{args.top}_antenna_strict.log")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    if not os.path.exists(args.gds):
        sys.exit(f"antenna_strict: no GDS {args.gds}")

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"antenna_strict: klayout ended with {result.returncode}, see {log}")

    # One line for each gate shape, at the lowest layer that flags it, since the cumulative
    # ratio flags it again at every layer above
    gates = {}
    worst = 0.0
    for category, shape, values in read_markers(report):
        rule_name = category.split("_", 1)
        if rule_name[0] in ("Ant.b", "Ant.d"):
            layer = rule_name[1]
            key, rule = (METAL_STEPS[layer], METAL_RULE) if layer in METAL_STEPS else (VIA_STEPS[layer], VIA_RULE)
            if key not in values:
                sys.exit(f"antenna_strict: {category} marker without {key}")
            ratio = values[key]
            worst = max(worst, ratio / rule)
            failed = ratio > rule * ALLOWANCE
            text = f"{category} {ratio:.1f} (rule {rule:.0f})"
        else:
            # Every other rule of the deck stands as the kit gives it
            failed = True
            text = category
        if (rule_name[0], shape) not in gates:
            gates[(rule_name[0], shape)] = (failed, text)

    failures = sum(1 for failed, _ in gates.values() if failed)
    print(f"antenna_strict: {args.top}, {len(gates)} gate shapes over the rule, {failures} over the check's bar")
    for (_, shape), (failed, text) in gates.items():
        print(f"  {'FAIL' if failed else 'over'} {text} at {shape}")
    print(f"FIGURE antenna_strict_worst_ratio_of_rule {worst:.3f}")
    print("ANTENNA-STRICT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
