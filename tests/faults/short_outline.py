"""Deliberate test bug: takes 36 rows (9.72 um) out of the middle band of a
placed DEF and closes the gap, so that the core is 121.50 um tall, under the
121.6 um that engine columns with the cache beside the landing pair need.
Used to see the floorplan check fail on its height target alone."""
import glob
import os
import re
import sys

ROW_HEIGHT = 270
CUT_ROWS = 36
CUT_FROM_ROW = 214

path = sys.argv[1]
lines = open(path).read().split("\n")

# the rows, and the band to cut; rows are spaced one row height apart
row_ys = sorted({int(match.group(1)) for line in lines
                 for match in [re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line)] if match})
if len(row_ys) <= CUT_FROM_ROW + CUT_ROWS:
    sys.exit("short_outline: %d rows in %s, too few to cut" % (len(row_ys), path))
cut_low = row_ys[CUT_FROM_ROW]
cut_high = cut_low + CUT_ROWS * ROW_HEIGHT
shift = cut_high - cut_low

units = 1000
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))

# macro heights from the platform's LEF views, as the floorplan check reads them
macro_heights = {}
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
for lef in glob.glob(os.path.join(platform, "fakeram*.lef")):
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE \S+ BY (\S+) ;", line)
        if match and name:
            macro_heights[name] = round(float(match.group(1)) * units)
if not macro_heights:
    sys.exit("short_outline: no SRAM LEF views in " + platform)


def moved(y, height=0):
    """Where a shape that starts at y ends up: above the band it moves down,
    inside it it goes to the band's foot, and a macro that spans the band
    moves with the upper part."""
    if y >= cut_high or (y < cut_low and y + height > cut_high):
        return y - shift
    if y >= cut_low:
        return cut_low
    return y


out = []
section = None
component = None
for line in lines:
    if re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None

    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
    if match:
        x0, y0, x1, y1 = map(int, match.groups())
        out.append("DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x1, y1 - shift))
        continue

    match = re.match(r"(ROW \S+ \S+ -?\d+ )(-?\d+)( .*)", line)
    if match:
        y = int(match.group(2))
        if cut_low <= y < cut_high:
            continue
        out.append("%s%d%s" % (match.group(1), moved(y), match.group(3)))
        continue

    if section in ("COMPONENTS", "PINS"):
        match = re.match(r"\s*- \S+ (\S+)", line)
        if match and section == "COMPONENTS":
            component = match.group(1)
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
        if match:
            y = int(match.group(3))
            height = macro_heights.get(component, 0) if section == "COMPONENTS" else 0
            line = line[:match.start(3)] + str(moved(y, height)) + line[match.end(3):]
    out.append(line)

open(path, "w").write("\n".join(out))
print("short_outline: cut rows %.2f to %.2f um, core %.2f um shorter"
      % (cut_low / units, cut_high / units, shift / units))
