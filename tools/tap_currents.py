import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
VIA = "TopVia2"
DBU = 1000

# Static analysis is linear in the cell currents, so every tap current scales with the power.
SCALE = 1.25


def fail(message):
    print(f"tap_currents: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        return stream.read()


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--ir", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tolerance-pct", type=float, default=0.5)
options = parser.parse_args()

# A table left from an earlier run must not outlive a failing one.
if os.path.exists(options.out):
    os.remove(options.out)

# SOURCES OF THE CONFIGURATION
try:
    config = tomllib.loads(read_text(options.config))
except tomllib.TOMLDecodeError as error:
    fail(f"{options.config}: {error}")
sources = config.get("power", {}).get("sources", {})
if not sources:
    fail(f"{options.config} has no [power] sources")

# RAIL POWER
try:
    power_mw = float(json.loads(read_text(options.report))["figures"]["power_mw"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{options.report}: no power_mw figure ({error})")

# VIA ABOVE THE STRAPS
lef = read_text(options.tech_lef)
block = re.search(rf"^LAYER {VIA}\s*$(.*?)^END {VIA}\s*$", lef, re.S | re.M)
if block is None:
    fail(f"{options.tech_lef}: no LAYER {VIA}")
via = {}
for key, pattern in (("width", r"WIDTH\s+(\S+)\s*;"), ("spacing", r"SPACING\s+(\S+)\s*;"),
                     ("enclosure", r"ENCLOSURE\s+BELOW\s+(\S+)\s+\S+\s*;"), ("ohms", r"RESISTANCE\s+(\S+)\s*;"),
                     ("limit", r"DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;")):
    found = re.search(pattern, block.group(1))
    try:
        via[key] = float(found.group(1))
    except (AttributeError, ValueError):
        fail(f"{options.tech_lef}: LAYER {VIA} has no readable {key} value")


def cuts_along(length):
    return max(0, math.floor((length - 2 * via["enclosure"] + via["spacing"]) / (via["width"] + via["spacing"])))


rails = []
problems = []
for net, points in sources.items():

    # LANDINGS AS SIGN-OFF MODELLED THEM
    # Sign-off turns each source point into a pin box on the strap, and its solver holds
    # every grid node in that box at the supply. The boxes are read from its own script.
    script = os.path.join(options.ir, f"{net}.tcl")
    text = read_text(script)
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    if line is None or volts is None:
        fail(f"{script}: no ::so::sources or ::so::volts line")
    if f'set ::so::net "{net}"' not in text:
        fail(f"{script} is not the analysis of {net}")
    try:
        supply = float(volts.group(1))
    except ValueError:
        fail(f"{script}: unparsed ::so::volts line")
    box_pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    if not re.fullmatch(rf"\[list(?: {box_pattern})*\]", line.group(1)):
        fail(f"{script}: unparsed ::so::sources line")
    boxes = [(layer, tuple(int(value) for value in corners))
             for layer, *corners in re.findall(box_pattern, line.group(1))]
    if len(boxes) != len(points):
        fail(f"{script}: {len(boxes)} source boxes for {len(points)} sources of {net} in {options.config}")

    if not all(len(point) == 3 and isinstance(point[0], str)
               and all(isinstance(value, (int, float)) for value in point[1:]) for point in points):
        fail(f"{options.config}: sources.{net} is not a list of [layer, x, y]")
    taps = []
    for layer, x, y in sorted(points, key=lambda point: point[1]):
        point = (round(x * DBU), round(y * DBU))
        matches = [box for box in boxes if box[0] == layer
                   and box[1][0] <= point[0] <= box[1][2] and box[1][1] <= point[1] <= box[1][3]]
        if len(matches) != 1:
            fail(f"{script}: {len(matches)} source boxes hold the {net} source at ({x}, {y}) on {layer}")
        taps.append({"x": x, "y": y, "layer": layer, "box": matches[0][1], "amps": 0.0, "segments": 0,
                     "nodes": set()})

    # SEGMENTS ACROSS EACH LANDING
    # The file gives magnitudes only. A segment that carried current back into a landing
    # would add instead of cancel, and the check against the rail total catches that.
    def landing(layer, x, y):
        point = (round(float(x) * DBU), round(float(y) * DBU))
        for index, tap in enumerate(taps):
            box = tap["box"]
            if layer == tap["layer"] and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return index
        return None

    path = os.path.join(options.ir, f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path}:1: unexpected header")
        for row in reader:
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                first = landing(row[0], row[1], row[2])
                second = landing(row[3], row[4], row[5])
                amps = float(row[6])
                if not math.isfinite(amps):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{reader.line_num}: unparsed line {','.join(row)!r}")
            rows += 1
            if first is not None:
                taps[first]["nodes"].add(float(row[2]))
            if second is not None:
                taps[second]["nodes"].add(float(row[5]))
            if first != second:
                for index in (first, second):
                    if index is not None:
                        taps[index]["amps"] += abs(amps)
                        taps[index]["segments"] += 1
    if rows == 0:
        fail(f"{path} holds no segment")

    # SUM AGAINST THE RAIL
    total = power_mw / 1000 / supply
    carried = sum(tap["amps"] for tap in taps)
    miss_pct = 100 * (carried - total) / total
    for number, tap in enumerate(taps, 1):
        if tap["segments"] == 0:
            problems.append(f"tap {number} of {net} at x = {tap['x']:.3f} um: no segment crosses its landing")
    if abs(miss_pct) > options.tolerance_pct:
        problems.append(f"{net} taps carry {1000 * carried:.3f} mA, {miss_pct:+.3f}% off the rail's "
                        f"{1000 * total:.3f} mA (at most {options.tolerance_pct}%)")
    print(f"{net}: {rows} segments, taps carry {1000 * carried:.3f} mA, rail {power_mw:.3f} mW / "
          f"{supply} V = {1000 * total:.3f} mA, difference {miss_pct:+.4f}%")
    rails.append((net, taps, carried, total, miss_pct))

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    print("TAP CURRENTS FAIL")
    sys.exit(1)

# TABLES
lines = [
    "Tap currents",
    "============",
    "",
    f"Written by tools/tap_currents.py from {options.ir} and {options.report}",
    f"({power_mw:.1f} mW). The currents at {SCALE} times the power are the measured ones times {SCALE}.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - rail",
    "     - tap",
    "     - x (um)",
    "     - landing held at the supply (um)",
    "     - current (mA)",
    f"     - at {SCALE} times (mA)",
]
for net, taps, carried, total, miss_pct in rails:
    for number, tap in enumerate(taps, 1):
        x0, y0, x1, y1 = (value / DBU for value in tap["box"])
        lines += [
            f"   * - {net}",
            f"     - {number}",
            f"     - {tap['x']:.2f}",
            f"     - {tap['layer']} {x1 - x0:.3f} x {y1 - y0:.3f}, y {y0:.3f} to {y1:.3f}, strap node{'s' if len(tap['nodes']) > 1 else ''} at y "
            + ", ".join(f"{node:.3f}" for node in sorted(tap["nodes"])),
            f"     - {1000 * tap['amps']:.2f}",
            f"     - {1000 * SCALE * tap['amps']:.2f}",
        ]
    lines += [
        f"   * - {net}",
        "     - all",
        "     -",
        f"     - rail total {1000 * total:.2f} mA, taps {miss_pct:+.3f}% from it",
        f"     - {1000 * carried:.2f}",
        f"     - {1000 * SCALE * carried:.2f}",
    ]

area = via["width"] ** 2
lines += [
    "",
    f"{VIA} in the technology LEF: {via['width']} um cuts at {via['spacing']} um spacing, "
    f"{via['enclosure']} um enclosure, {via['ohms']} ohm a cut,",
    f"DC limit {via['limit']} mA per square um of cut ({via['limit'] * area:.2f} mA a cut). "
    f"Figures at {SCALE} times the power.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - rail",
    "     - tap",
    "     - cuts in the landing",
    "     - density (mA/um2)",
    "     - cuts at the limit",
    "     - length of one column (um)",
    "     - drop across them (mV)",
]
for net, taps, carried, total, miss_pct in rails:
    for number, tap in enumerate(taps, 1):
        x0, y0, x1, y1 = (value / DBU for value in tap["box"])
        fitted = cuts_along(x1 - x0) * cuts_along(y1 - y0)
        amps = SCALE * tap["amps"]
        needed = math.ceil(1000 * amps / (via["limit"] * area))
        length = needed * via["width"] + (needed - 1) * via["spacing"] + 2 * via["enclosure"]
        density = f"{1000 * amps / (fitted * area):.1f}" if fitted else "no cut fits"
        lines += [
            f"   * - {net}",
            f"     - {number}",
            f"     - {fitted}",
            f"     - {density}",
            f"     - {needed}",
            f"     - {length:.2f}",
            f"     - {1000 * amps * via['ohms'] / needed:.1f}",
        ]

os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
with open(options.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"wrote {options.out}")
print("TAP CURRENTS PASS")
