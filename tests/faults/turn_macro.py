"""Deliberate test bug: turns the first landing SRAM of a DEF to R0, so that its
pin edge no longer faces its channel. Used to see the floorplan check fail."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(- \S*landing\S* fakeram7_64x256 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)")
turned, count = pattern.subn(lambda match: match.group(1) + "N", text, count=1)
if count != 1:
    sys.exit("turn_macro: no landing SRAM found in " + path)
open(path, "w").write(turned)
