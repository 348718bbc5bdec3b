#!/usr/bin/env python3
"""Count the base cells that an ECO resized, moved or removed, from the DEF of
the base and of the ECO, and fail above the limit (a percentage of the base's
standard cells, rounded down). Fill, tap and decap cells and macros are left
out; added cells are listed but not counted."""

import argparse
import re
import sys

LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            cells[name] = (master, location)
    if not inside:
        sys.exit(f"eco_count: no COMPONENTS in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--percent", type=float, default=1.0)
    parser.add_argument("--list", type=int, default=20, help="changed cells to print")
    args = parser.parse_args()

    base = {name: cell for name, cell in components(args.base).items() if not LEFT_OUT.match(cell[0])}
    eco = {name: cell for name, cell in components(args.eco).items() if not LEFT_OUT.match(cell[0])}
    limit = int(len(base) * args.percent / 100)

    resized, moved, removed = [], [], []
    for name, (master, location) in base.items():
        if name not in eco:
            removed.append(name)
            continue
        if eco[name][0] != master:
            resized.append(name)
        if eco[name][1] != location:
            moved.append(name)
    added = sorted(name for name in eco if name not in base)
    masters = {}
    for name in added:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1

    changed = len(set(resized) | set(moved) | set(removed))
    print(f"eco_count: base {len(base)} standard cells, limit {limit} ({args.percent:g}%)")
    print(f"eco_count: resized {len(resized)}, moved {len(moved)}, removed {len(removed)}, "
          f"{changed} cells changed")
    print(f"eco_count: added {len(added)}: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    for label, names in (("resized", resized), ("moved", moved), ("removed", removed)):
        for name in names[:args.list]:
            print(f"  {label} {name}")
    if changed > limit:
        print(f"ECO-COUNT FAIL: {changed} changed cells exceed {limit}")
        sys.exit(1)
    print(f"ECO-COUNT PASS: {changed} of {limit}")


if __name__ == "__main__":
    main()
