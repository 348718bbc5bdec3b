#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its top module taken off.

A removed output stays as an internal wire. A removed input becomes a wire
tied to 0, so whatever it fed still has a driver.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"strip_ports: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no end")
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        fail(f"{args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.ports]

    ties = []
    for port in args.ports:
        declaration = re.compile(
            r"^[ \t]*(input|output|inout)\b[ \t]*(?:wire\b)?[ \t]*(\[[^\]]+\])?[ \t]*"
            + re.escape(port) + r"[ \t]*;[ \t]*\n", re.M)
        found = declaration.search(body)
        if not found:
            fail(f"no declaration of {port} on its own line")
        direction, bus = found.group(1), found.group(2) or ""
        if direction == "inout":
            fail(f"{port} is an inout port")
        wire = re.search(r"^[ \t]*wire\b[ \t]*" + re.escape(bus) + r"[ \t]*" + re.escape(port) + r"[ \t]*;",
                         body, re.M)
        replacement = "" if wire else f"  wire {bus + ' ' if bus else ''}{port};\n"
        body = body[:found.start()] + replacement + body[found.end():]
        if direction == "input":
            bounds = re.findall(r"-?\d+", bus)
            width = abs(int(bounds[0]) - int(bounds[1])) + 1 if bus else 1
            ties.append(f"  assign {port} = {width}'b0;\n")

    new_header = f"module {args.top}({', '.join(kept)});"
    result = text[:header.start()] + new_header + body + "".join(ties) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(result)
    if args.ports:
        print(f"strip_ports: {args.top} without {', '.join(args.ports)}, {len(kept)} ports left")
    else:
        print(f"strip_ports: {args.top} copied with all {len(kept)} ports")


if __name__ == "__main__":
    main()
