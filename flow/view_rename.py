#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_rename.py   gives the hand-off views another cell name
# ---------------------------------------------------------------------------
"""The speed grade is laid out and signed off as module npdfe, because the
released testbench instantiates that name, and is handed off as npdfe_fast.
Each view names the cell in its own way, and every such name is replaced,
the GDS top cell through KLayout.  A view in which the old name is not found
where it must be fails the step."""

import argparse
import re
import sys
from pathlib import Path

# view suffix: patterns whose first group is the cell name, each of which
# must match at least once
TEXT_RULES = {
    ".v": [r"^(?:\s*)module\s+({old})\b"],
    ".lef": [r"^MACRO\s+({old})\s*$", r"^\s*FOREIGN\s+({old})\b", r"^END\s+({old})\s*$"],
    ".lib": [r"^\s*cell\s*\(\s*\"?({old})\"?\s*\)"],
    ".spef": [r"^\*DESIGN\s+\"?({old})\"?\s*$"],
    ".sdc": [r"^current_design\s+({old})\s*$"],
}


def fail(message):
    sys.exit(f"view_rename.py: {message}")


def rename_text(path, old, new):
    text = path.read_text()
    for rule in TEXT_RULES[path.suffix]:
        pattern = re.compile(rule.format(old=re.escape(old)), re.MULTILINE)
        count = 0

        def replace(match):
            nonlocal count
            count += 1
            start, end = match.span(1)
            whole = match.group(0)
            return whole[:start - match.start()] + new + whole[end - match.start():]

        text = pattern.sub(replace, text)
        if count == 0:
            fail(f"{path} has no {rule.format(old=old)!r}")
    path.write_text(text)


def rename_gds(path, old, new):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(old)
    if cell is None:
        fail(f"{path} has no cell {old}")
    if layout.cell(new) is not None:
        fail(f"{path} already has a cell {new}")
    cell.name = new
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("views", nargs="+", type=Path)
    arguments = parser.parse_args()
    for path in arguments.views:
        if not path.is_file():
            fail(f"{path} is missing")
        if path.suffix == ".gds":
            rename_gds(path, arguments.old, arguments.new)
        elif path.suffix in TEXT_RULES:
            rename_text(path, arguments.old, arguments.new)
        else:
            fail(f"no rule for {path}")
        print(f"view_rename.py: {path.name} now names {arguments.new}")


if __name__ == "__main__":
    main()
