#!/usr/bin/env python3
"""Applies the late kit release to a copy of the flow's IHP SG13G2 platform and to the extraction rules that sign-off reads."""

import argparse
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = "ihp-sg13g2"
SUMMARY = "summary.txt"


class KitError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise KitError(f"{where}: {text!r} is not a number") from None


# Release settings

def read_release(path):
    try:
        release = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise KitError(f"{path}: {error}") from None
    for key, kind in (("banned_cells", list), ("capacitance_scale", float), ("raised_layers", list), ("substitutes", dict)):
        if not isinstance(release.get(key), kind) or not release[key]:
            raise KitError(f"{path}: {key} is missing or not a {kind.__name__}")
    banned = set(release["banned_cells"])
    for cell, substitute in release["substitutes"].items():
        if cell not in banned or substitute in banned:
            raise KitError(f"{path}: substitute {cell} = {substitute} must take a banned cell to an allowed one")
    return release


# Make files

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?\?=|\?=|:=|\+=|=)(.*)$", re.S)


def logical_lines(text):
    """(first line index, last line index, joined text) of each line with its continuations."""
    lines = text.split("\n")
    found, start = [], 0
    while start < len(lines):
        end = start
        while lines[end].endswith("\\") and end + 1 < len(lines):
            end += 1
        joined = " ".join(line.rstrip("\\") for line in lines[start:end + 1])
        found.append((start, end, joined))
        start = end + 1
    return lines, found


def assignments(text):
    lines, logical = logical_lines(text)
    for start, end, joined in logical:
        if joined.lstrip().startswith("#"):
            continue
        match = ASSIGNMENT.match(joined)
        if match:
            yield start, end, match.group(1), match.group(2), match.group(3).split()


def variable_kind(name):
    if name == "DONT_USE_CELLS":
        return "dont_use"
    if name.endswith(("_LIST", "_CELLS")):
        return "list"
    if name.endswith(("_CELL", "_CELL_AND_PORT", "_CELL_AND_PORTS", "_CELL_NAME")):
        return "single"
    return None


def update_platform_config(path, release, report):
    text = path.read_text()
    banned = release["banned_cells"]
    lines, _ = logical_lines(text)
    edits, dont_use_end, seen = {}, None, set()
    for start, end, name, operator, words in assignments(text):
        seen.add(name)
        kind = variable_kind(name)
        if kind == "dont_use":
            dont_use_end = end
            continue
        named = [word for word in words if word in banned]
        if not named:
            continue
        where = f"{path.name}:{start + 1} {name}"
        if kind == "list":
            kept = [word for word in words if word not in banned]
            if not kept:
                raise KitError(f"{where}: every cell of the list is banned")
            new_words = kept
        elif kind == "single":
            missing = [word for word in named if word not in release["substitutes"]]
            if missing:
                raise KitError(f"{where}: names {missing[0]}, which has no substitute in the release settings")
            new_words = [release["substitutes"].get(word, word) for word in words]
        else:
            raise KitError(f"{where}: names {', '.join(named)} in a variable whose use is not known")
        edits[start] = (end, f"export {name} {operator} {' '.join(new_words)}")
        report.append(f"  {name:26} {' '.join(words)}  ->  {' '.join(new_words)}")

    for name in ("DONT_USE_CELLS", "MIN_BUF_CELL_AND_PORTS", "RCX_RULES"):
        if name not in seen:
            raise KitError(f"{path}: no assignment of {name}")
    rules = [words for _, _, name, _, words in assignments(text) if name == "RCX_RULES"]
    if not all(words and words[0].startswith("$(PLATFORM_DIR)/") for words in rules):
        raise KitError(f"{path}: RCX_RULES does not point into $(PLATFORM_DIR), so the flow would not read the raised rules")

    output = ["# Late kit release applied by scripts/kit_update.py of Hatfield-STSV"]
    index = 0
    while index < len(lines):
        if index in edits:
            end, replacement = edits[index]
            output.append(replacement)
            index = end + 1
        else:
            output.append(lines[index])
            index += 1
        if index - 1 == dont_use_end:
            output += ["", "# Cells banned by the late kit release", "export DONT_USE_CELLS += \\"]
            output += [f"{cell} \\" for cell in banned[:-1]] + [banned[-1]]
    dont_use = [word for _, _, name, _, words in assignments(text) if name == "DONT_USE_CELLS" for word in words]
    report.append(f"  {'DONT_USE_CELLS':26} {' '.join(dont_use)}  +  {' '.join(cell for cell in banned if cell not in dont_use)}")
    path.write_text("\n".join(output))


def project_cells(release, report):
    """Where the project's own flow names a banned cell, for the ECO to override."""
    pattern = re.compile(r"(?<![\w])(" + "|".join(map(re.escape, release["banned_cells"])) + r")(?![\w])")
    files = [ROOT / "Makefile", ROOT / "flow/common.mk", *sorted(ROOT.glob("flow/*/config.mk")), *sorted(ROOT.glob("flow/**/*.tcl")),
             *sorted(ROOT.glob("constraints/*.sdc")), *sorted(ROOT.glob("scripts/*.tcl")), *sorted(ROOT.glob("scripts/*.sh"))]
    if not (ROOT / "flow/common.mk").exists():
        raise KitError(f"{ROOT / 'flow/common.mk'} is missing")
    hits = []
    for path in files:
        for line_number, line in enumerate(path.read_text().splitlines(), 1):
            if pattern.search(line):
                hits.append(f"  {path.relative_to(ROOT)}:{line_number}: {line.strip()}")
    for path in [ROOT / "flow/common.mk", *sorted(ROOT.glob("flow/*/config.mk"))]:
        for start, _, name, _, words in assignments(path.read_text()):
            if variable_kind(name) in ("list", "single") and name != "FILL_CELLS":
                hits.append(f"  {path.relative_to(ROOT)}:{start + 1}: sets {name} = {' '.join(words)}, which the ECO must check")
    report += hits or ["  none: no banned cell is named, and no cell variable but FILL_CELLS is set"]


# Layer values for the flow (set_layer_rc, set_wire_rc)

def raise_layer_rc(path, release, expected, report):
    scale, raised = release["capacitance_scale"], release["raised_layers"]
    output, found = [], set()
    for index, line in enumerate(path.read_text().split("\n"), 1):
        command = line.split(";")[0].split()
        if not command or command[0].startswith("#"):
            output.append(line)
            continue
        where = f"{path.name}:{index}"
        if command[0] not in ("set_layer_rc", "set_wire_rc") or len(command) % 2 == 0 and command[0] == "set_layer_rc":
            raise KitError(f"{where}: cannot parse {line.strip()!r}")
        options = dict(zip(command[1::2], command[2::2])) if command[0] == "set_layer_rc" else {}
        if command[0] == "set_wire_rc":
            flags = [word for word in command[1:] if word in ("-signal", "-clock")]
            values = [word for word in command[1:] if word not in flags]
            options = dict(zip(values[::2], values[1::2]))
            label = "wire " + " ".join(flag[1:] for flag in flags)
        else:
            label = options.get("-layer")
        if not options or not set(options) <= {"-layer", "-via", "-resistance", "-capacitance", "-corner"}:
            raise KitError(f"{where}: cannot parse {line.strip()!r}")
        takes_raise = command[0] == "set_wire_rc" or options.get("-layer") in raised
        if takes_raise and "-capacitance" in options:
            old = options["-capacitance"]
            new = number(old, where) * scale
            line = re.sub(r"(-capacitance\s+)" + re.escape(old), lambda match: match.group(1) + f"{new:.5E}", line, count=1)
            report.append(f"  {label:26} capacitance {old} -> {new:.5E} pF/um")
            found.add(options.get("-layer"))
        output.append(line)
    missing = [layer for layer in expected if layer not in found]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {', '.join(missing)}")
    note = f"# Capacitance of {', '.join(raised)} raised by {scale:.2f} by scripts/kit_update.py (late kit release)"
    return "\n".join([note] + output)


def routing_layers(tech_lef):
    layers, current = [], None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif current and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(current)
        elif words[:1] == ["END"] and words[1:2] == [current]:
            current = None
    if not layers:
        raise KitError(f"{tech_lef}: no routing layer found")
    return layers


def raise_tech_lef(path, release, report):
    scale, raised = release["capacitance_scale"], release["raised_layers"]
    output, current, found = [], None, {}
    for index, line in enumerate(path.read_text().split("\n"), 1):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif words[:1] == ["END"] and words[1:2] == [current]:
            current = None
        elif current in raised and words[:1] in (["CAPACITANCE"], ["EDGECAPACITANCE"]):
            key = " ".join(words[:-2])
            if words[-1] != ";" or key not in ("CAPACITANCE CPERSQDIST", "EDGECAPACITANCE"):
                raise KitError(f"{path.name}:{index}: cannot parse {line.strip()!r}")
            old = words[-2]
            new = number(old, f"{path.name}:{index}") * scale
            line = line.replace(old, f"{new:.4E}", 1)
            found.setdefault(current, []).append(key)
            unit = "pF/um2" if key.startswith("CAPACITANCE") else "pF/um"
            report.append(f"  {current:26} {key} {old} -> {new:.4E} {unit}")
        output.append(line)
    for layer in raised:
        if sorted(found.get(layer, [])) != ["CAPACITANCE CPERSQDIST", "EDGECAPACITANCE"]:
            raise KitError(f"{path}: layer {layer} lacks CAPACITANCE CPERSQDIST or EDGECAPACITANCE")
    path.write_text("\n".join(output))


# OpenRCX rules

TABLE_GROUP = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) (\d+)|OVER (\d+) UNDER (\d+))$")
DIST = re.compile(r"^DIST count (\d+) width (\S+)$")
HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d.\s]+|"
                    r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*)$")


def raise_rules(path, text, levels, layer_count, scale):
    """Capacitance columns (coupling, fringe) of the wires on the given levels, times scale. Resistance stays."""
    lines = text.split("\n")
    stats = {level: {"tables": 0, "entries": 0, "coupling": [0.0, 0.0], "fringe": [0.0, 0.0]} for level in levels}
    models, seen_levels, declared = set(), set(), None
    index = 0

    def fail(message):
        raise KitError(f"{path}:{index + 1}: {message}")

    while index < len(lines):
        line = lines[index].strip()
        if not line or HEADER.match(line):
            if line.startswith("LayerCount"):
                declared = int(line.split()[1])
            elif line.startswith("DensityModel"):
                models.add(line.split()[1])
            index += 1
            continue
        if TABLE_GROUP.match(line):
            seen_levels.add(int(TABLE_GROUP.match(line).group(1)))
            index += 1
            continue
        table = TABLE.match(line)
        if not table:
            fail(f"cannot parse {line!r}")
        level = int(table.group(1))
        capacitance = table.group(2) != "RESOVER"
        dist = DIST.match(lines[index + 1].strip()) if index + 1 < len(lines) else None
        if not dist:
            fail(f"table {line!r} has no DIST line after it")
        count = int(dist.group(1))
        if level in stats and capacitance:
            stats[level]["tables"] += 1
        for row in range(index + 2, index + 2 + count):
            words = lines[row].split() if row < len(lines) else []
            if len(words) != 4:
                message = f"expected 4 numbers in row {row - index - 1} of {line!r}, {count} rows declared"
                index = row
                fail(message)
            values = [number(word, f"{path}:{row + 1}") for word in words]
            if level in stats and capacitance:
                new = values[:1] + [value * scale for value in values[1:3]] + values[3:]
                for column, key in ((1, "coupling"), (2, "fringe")):
                    stats[level][key][0] += values[column]
                    stats[level][key][1] += float(f"{new[column]:.6g}")
                stats[level]["entries"] += 1
                lines[row] = " ".join([words[0], f"{new[1]:.6g}", f"{new[2]:.6g}", words[3]])
        end = index + 2 + count
        if end >= len(lines) or lines[end].strip() != "END DIST":
            index = min(end, len(lines) - 1)
            fail(f"table {line!r} does not end with END DIST after {count} rows")
        index = end + 1

    if declared is None or not models:
        raise KitError(f"{path}: no LayerCount or DensityModel, so not OpenRCX rules")
    if declared != layer_count or seen_levels != set(range(1, layer_count + 1)):
        raise KitError(f"{path}: {declared} layers with tables for {sorted(seen_levels)}, but the technology has {layer_count} routing layers")
    for level, figures in stats.items():
        if not figures["entries"]:
            raise KitError(f"{path}: no capacitance entry for routing level {level}")
    return "\n".join(lines), stats


def write_rules(source, target, tech_lef, release, report):
    try:
        text = source.read_text()
    except OSError as error:
        raise KitError(f"{source}: {error}") from None
    layers = routing_layers(tech_lef)
    levels = {}
    for layer in release["raised_layers"]:
        if layer not in layers:
            raise KitError(f"{tech_lef}: no routing layer {layer}")
        levels[layers.index(layer) + 1] = layer
    raised, stats = raise_rules(source, text, levels, len(layers), release["capacitance_scale"])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(raised)
    for level, figures in stats.items():
        coupling, fringe = figures["coupling"], figures["fringe"]
        report.append(f"  {levels[level]:8} (Metal {level}) {figures['tables']:3} tables {figures['entries']:4} rows   "
                      f"coupling sum {coupling[0]:.6g} -> {coupling[1]:.6g}   fringe sum {fringe[0]:.6g} -> {fringe[1]:.6g}   "
                      f"ratio {(coupling[1] + fringe[1]) / (coupling[0] + fringe[0]):.4f}")


# Main

def min_routing_layer():
    for _, _, name, _, words in assignments((ROOT / "flow/common.mk").read_text()):
        if name == "MIN_ROUTING_LAYER" and words:
            return words[0]
    raise KitError("flow/common.mk sets no MIN_ROUTING_LAYER")


def clear(folder):
    """Removes an earlier result, which only a folder of this script's own may hold."""
    if folder.exists():
        if not (folder / SUMMARY).exists() and any(folder.iterdir()):
            raise KitError(f"{folder} holds files that this script did not write; give another --out")
        shutil.rmtree(folder)


def update(arguments):
    release = read_release(arguments.release)
    out = arguments.out
    staging = out.with_name(out.name + ".partial")
    clear(out)
    clear(staging)
    staging.mkdir(parents=True)
    (staging / SUMMARY).write_text("incomplete\n")
    report = [f"Late kit release from {arguments.release.relative_to(ROOT) if arguments.release.is_relative_to(ROOT) else arguments.release}",
              f"banned: {' '.join(release['banned_cells'])}",
              f"capacitance per unit length times {release['capacitance_scale']:.2f} on {' '.join(release['raised_layers'])}",
              ""]

    platform = staging / PLATFORM
    if not (arguments.platform / "config.mk").exists():
        raise KitError(f"{arguments.platform} is not a platform folder (no config.mk)")
    shutil.copytree(arguments.platform, platform, symlinks=True)
    report.append(f"platform {arguments.platform} copied to {out / PLATFORM}")

    report += ["", f"{PLATFORM}/config.mk (cells by variable)"]
    update_platform_config(platform / "config.mk", release, report)

    report += ["", f"{PLATFORM}/setRC.tcl (flow's layer values)"]
    set_rc = platform / "setRC.tcl"
    set_rc.write_text(raise_layer_rc(set_rc, release, release["raised_layers"], report))

    report += ["", f"{PLATFORM}/lef/sg13g2_tech.lef (technology LEF)"]
    tech_lef = platform / "lef/sg13g2_tech.lef"
    raise_tech_lef(tech_lef, release, report)

    rules = platform / "rcx_patterns.rules"
    rules_file = rules.resolve() if rules.is_symlink() else rules
    if not rules_file.is_relative_to(platform.resolve()):
        raise KitError(f"{rules} points outside the platform copy")
    report += ["", f"{PLATFORM}/{rules_file.name} (flow's extraction, RCX_RULES)"]
    write_rules(arguments.platform / rules_file.name, rules_file, tech_lef, release, report)

    # Sign-off spreads its nominal IHP rules into the slow and fast corners, and knows
    # the file by the kit's name, so the raised copy keeps that name.
    signoff_rules = staging / "openrcx" / arguments.signoff_rules.name
    report += ["", f"openrcx/{signoff_rules.name} (sign-off's extraction at every corner, from {arguments.signoff_rules})"]
    write_rules(arguments.signoff_rules, signoff_rules, tech_lef, release, report)

    fitted = staging / "layer_rc.tcl"
    layers = routing_layers(tech_lef)
    lowest = min_routing_layer()
    expected = [layer for layer in release["raised_layers"] if layers.index(layer) >= layers.index(lowest)]
    report += ["", f"layer_rc.tcl (the top's fitted values, from {arguments.fitted_rc})"]
    fitted.write_text(raise_layer_rc(arguments.fitted_rc, release, expected, report))

    report += ["", "project flow files that name a banned cell or a cell list"]
    project_cells(release, report)

    text = "\n".join(report) + "\n"
    (staging / SUMMARY).write_text(text)
    staging.rename(out)
    print(text, end="")
    print(f"kit_update: written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, default=ROOT / "eco/kit_update.toml")
    parser.add_argument("--platform", type=Path, default=FLOW_HOME / "platforms" / PLATFORM)
    parser.add_argument("--signoff-rules", type=Path,
                        default=PDK_ROOT / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
    parser.add_argument("--fitted-rc", type=Path, default=ROOT / "flow/stsv_top/layer_rc.tcl")
    parser.add_argument("--out", type=Path, default=ROOT / "build/kit_update")
    arguments = parser.parse_args()
    arguments.out = arguments.out.absolute()
    try:
        update(arguments)
    except (KitError, OSError) as error:
        staging = arguments.out.with_name(arguments.out.name + ".partial")
        if staging.exists() and (staging / SUMMARY).exists():
            shutil.rmtree(staging)
        sys.exit(f"kit_update: FAILED: {error}")


if __name__ == "__main__":
    main()
