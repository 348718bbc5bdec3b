"""Drop map of one supply net from sign-off's voltage report.

python3 scripts/drop_map.py VOLTAGES.csv NET VOLTS LIMIT_PCT OUT.png TITLE

Each pixel is a 1 um square of the die coloured by the worst drop of the
cell pins in it, from no drop (blue) to the limit (red); pins over the limit
are white. The picture is written as PPM and turned into PNG by ImageMagick;
its caption, with the worst point, is printed.
"""
import csv
import subprocess
import sys

STOPS = [(0.0, (20, 30, 120)), (0.25, (30, 120, 220)), (0.5, (40, 190, 90)),
         (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return STOPS[-1][1]


def main():
    path, net, volts, limit_pct, out, title = sys.argv[1:7]
    volts, limit = float(volts), float(volts) * float(limit_pct) / 100.0
    worst = {}
    top = None
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected columns {header} in {path}")
        for row in rows:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            drop = volts - voltage if net == "VDD" else voltage
            key = (int(x), int(y))
            worst[key] = max(worst.get(key, 0.0), drop)
            if top is None or drop > top[0]:
                top = (drop, row[0], x, y)
    if not worst:
        sys.exit(f"drop_map: no pins in {path}")
    width = max(x for x, _ in worst) + 1
    height = max(y for _, y in worst) + 1
    pixels = bytearray()
    for y in reversed(range(height)):
        for x in range(width):
            drop = worst.get((x, y))
            pixels += bytes((0, 0, 0) if drop is None else colour(drop / limit))
    ppm = f"P6 {width} {height} 255\n".encode() + bytes(pixels)
    caption = (f"{title}: {net} worst {1000 * top[0]:.1f} mV ({100 * top[0] / volts:.2f}%) "
               f"at ({top[2]:.1f}, {top[3]:.1f}) um; red = {float(limit_pct):g}% ({1000 * limit:.0f} mV)")
    subprocess.run(["magick", "ppm:-", "-scale", "200%", out], input=ppm, check=True)
    print(caption)


if __name__ == "__main__":
    main()
