"""Deliberate test bug: shifts every fiftieth placed standard cell of a DEF by
one site, more than the ECO's 1%. Used to see the ECO count check fail."""
import re
import sys

path = sys.argv[1]
pattern = re.compile(r"^(\s*- \S+ (?!FILLER|DECAP|TAPCELL|fakeram)\S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+)( -?\d+ \) \w+)",
                     re.M)
text = open(path).read()
index = 0


def shift(match):
    global index
    index += 1
    if index % 50:
        return match.group(0)
    return f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"


moved, count = pattern.subn(shift, text)
if count < 50:
    sys.exit("move_cells: fewer than 50 placed cells in " + path)
open(path, "w").write(moved)
