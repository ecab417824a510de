#!/usr/bin/env python3
"""Counts the cells that the late kit release bans in gate-level netlists."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam", "specify", "timescale"}


class NetlistError(Exception):
    pass


def instances(path):
    """(module, cell, instance) of every cell instance in a structural netlist."""
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)
    found, module, index = [], None, 0

    def skip_to(token, start):
        depth = 0
        for position in range(start, len(tokens)):
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
            elif tokens[position] == token and depth == 0:
                return position
        raise NetlistError(f"{path}: no {token!r} after {' '.join(tokens[start:start + 6])}")

    while index < len(tokens):
        word = tokens[index]
        if module is None:
            if word != "module":
                raise NetlistError(f"{path}: {word!r} outside a module")
            module = tokens[index + 1] if index + 1 < len(tokens) else None
            index = skip_to(";", index) + 1
        elif word == "endmodule":
            module = None
            index += 1
        elif word in DECLARATIONS:
            index = skip_to(";", index) + 1
        elif re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", word):
            position = index + 1
            if tokens[position:position + 1] == ["#"]:
                position = skip_to(")", position + 2) + 1
            name = tokens[position] if position < len(tokens) else ""
            if tokens[position + 1:position + 2] != ["("]:
                raise NetlistError(f"{path}: cannot read the statement at {' '.join(tokens[index:index + 6])}")
            found.append((module, word, name.lstrip("\\")))
            index = skip_to(";", position) + 1
        else:
            raise NetlistError(f"{path}: cannot read the statement at {' '.join(tokens[index:index + 6])}")
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")
    if not found:
        raise NetlistError(f"{path}: no cell instance")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--release", type=Path, default=ROOT / "eco/kit_update.toml")
    parser.add_argument("--list", type=Path, help="every banned instance, one a line")
    arguments = parser.parse_args()

    try:
        banned = set(tomllib.loads(arguments.release.read_text())["banned_cells"])
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"banned_cells: FAILED: cannot read the banned cells from {arguments.release}: {error}")

    unreadable, hits = 0, []
    for path in arguments.netlists:
        try:
            cells = instances(path)
        except NetlistError as error:
            print(f"banned_cells: FAILED: {error}")
            unreadable += 1
            continue
        found = [(module, cell, name) for module, cell, name in cells if cell in banned]
        hits += [(path, *hit) for hit in found]
        modules = sorted({module for module, _, _ in cells})
        print(f"{path}: {len(cells)} instances in {', '.join(modules)}, {len(found)} banned")
        for cell, count in sorted(Counter(cell for _, cell, _ in found).items()):
            print(f"  {cell:24} {count:6}")

    if arguments.list:
        arguments.list.write_text("".join(f"{path}\t{module}\t{cell}\t{name}\n" for path, module, cell, name in hits))
    if unreadable:
        sys.exit(2)
    if hits:
        print(f"banned_cells: FAILED: {len(hits)} banned instances")
        sys.exit(1)
    print("banned_cells: no banned cell")


if __name__ == "__main__":
    main()
