import os
import sys

SIDES = ("north", "south", "west", "east")
PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL",
                "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")


def fail(message):
    print(f"port_table: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: port_table.py BLOCK.lef [VIEW.lib ...] OUTPUT.rst")
lef_path, view_paths, rst_path = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
if not os.path.isfile(lef_path):
    fail(f"{lef_path} not found")

# PIN CAPACITANCE OF THE TIMING VIEWS
# Each view is named by its corner, as make views writes it (griffon_bre_slow.lib).
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_loads import ViewError, read_pins  # noqa: E402

views = []
for path in view_paths:
    corner = os.path.basename(path).rsplit(".", 1)[0].rsplit("_", 1)[-1]
    try:
        views.append((corner, read_pins(path)))
    except ViewError as error:
        fail(str(error))

# MACRO AND PINS
# Only the one MACRO of the abstract is read. Inside a PIN every statement must be known,
# so that a pin that the writer changed shape of is not passed over.
macros = []
macro = None
pin = None
port = None
for number, raw in enumerate(open(lef_path), 1):
    words = raw.replace(";", " ; ").split()
    if not words or words[0].startswith("#"):
        continue
    where = f"{lef_path}:{number}"

    if macro is None:
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "pins": []}
            macros.append(macro)
        continue

    if pin is None:
        if words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                fail(f"{where}: unparsed SIZE")
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "line": where}
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        continue

    if port is not None:
        if words[0] == "LAYER":
            port["layer"] = words[1]
        elif words[0] == "RECT":
            if port["layer"] is None:
                fail(f"{where}: RECT of pin {pin['name']} before any LAYER")
            try:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
            except ValueError:
                fail(f"{where}: unparsed RECT of pin {pin['name']}")
            pin["shapes"].append((port["layer"], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "END":
            port = None
        else:
            fail(f"{where}: unparsed statement in a PORT of pin {pin['name']}: {raw.strip()}")
        continue

    if words[0] == "PORT":
        port = {"layer": None}
    elif words[0] == "END":
        if len(words) < 2 or words[1] != pin["name"]:
            fail(f"{where}: END of pin {pin['name']} does not name it")
        macro["pins"].append(pin)
        pin = None
    elif words[0] == "DIRECTION":
        pin["direction"] = words[1].lower()
    elif words[0] == "USE":
        pin["use"] = words[1]
    elif words[0] not in PIN_KEYWORDS:
        fail(f"{where}: unparsed statement in pin {pin['name']}: {raw.strip()}")

if pin is not None or port is not None or macro is not None:
    fail(f"{lef_path} ends inside a MACRO, PIN or PORT")
if len(macros) != 1:
    fail(f"{lef_path} holds {len(macros)} macros, not one")
macro = macros[0]
if macro["size"] is None:
    fail(f"macro {macro['name']} has no SIZE")
if not macro["pins"]:
    fail(f"macro {macro['name']} has no PIN")
width, height = macro["size"]

# SIGNAL PINS
# A pin's side is the die edge that its shape touches, and its position is the centre of
# that shape.
signals = []
supplies = []
for pin in macro["pins"]:
    if pin["direction"] is None:
        fail(f"{pin['line']}: pin {pin['name']} has no DIRECTION")
    if not pin["shapes"]:
        fail(f"{pin['line']}: pin {pin['name']} has no PORT with a RECT")
    if pin["use"] in ("POWER", "GROUND"):
        supplies.append(pin)
        continue
    if len(pin["shapes"]) != 1:
        fail(f"{pin['line']}: signal pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    touching = [side for side, touch in zip(SIDES, (y1 >= height, y0 <= 0, x0 <= 0, x1 >= width)) if touch]
    if len(touching) != 1:
        fail(f"{pin['line']}: pin {pin['name']} touches {len(touching)} edges of the outline")
    side = touching[0]
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    along = x if side in ("north", "south") else y
    signals.append((SIDES.index(side), along, pin["name"], pin["direction"], side, layer, x, y))
signals.sort()
if not supplies:
    fail(f"macro {macro['name']} has no supply pin")

# TABLES
for corner, pins in views:
    missing = sorted({row[2] for row in signals} ^ set(pins))
    if missing:
        fail(f"pins not in both the abstract and the {corner} view: {' '.join(missing[:5])}")
view_header = "".join(f", {corner} (fF)" for corner, _ in views)
lines = [
    ".. Generated by tools/port_table.py from the block abstract and timing views: python3 tools/port_table.py "
    f"{' '.join([lef_path] + view_paths + [rst_path])}",
    "",
    f".. csv-table:: Pins by side, abstract of {width:.2f} x {height:.2f} um",
    "   :header: side, pins, layers, first (um), last (um)",
    "",
]
for index, side in enumerate(SIDES):
    on_side = [row for row in signals if row[0] == index]
    if not on_side:
        continue
    layers = " ".join(sorted({row[5] for row in on_side}))
    lines.append(f"   {side}, {len(on_side)}, {layers}, {on_side[0][1]:.3f}, {on_side[-1][1]:.3f}")
lines += [
    "",
    ".. csv-table:: Signal pins, centre of each pin shape from the lower left corner of the outline, and the pin"
    " capacitance of each timing view (for an output, the load inside the block that the chip's load adds to)",
    f"   :header: port, direction, side, layer, x (um), y (um){view_header}",
    "",
]
for _, _, name, direction, side, layer, x, y in signals:
    figures = "".join(f", {pins[name][1]:.1f}" for _, pins in views)
    lines.append(f"   {name}, {direction}, {side}, {layer}, {x:.3f}, {y:.3f}{figures}")
lines += [
    "",
    ".. csv-table:: Supply pins, straps running north-south over the block",
    "   :header: net, layer, straps, width (um), first centre x (um), last centre x (um), pitch (um), y (um)",
    "",
]
for pin in sorted(supplies, key=lambda pin: pin["name"]):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
    centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
    pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    pitch = f"{pitches[0]:.2f}" if len(pitches) == 1 else f"{pitches[0]:.2f} to {pitches[-1]:.2f}" if pitches else "-"
    width_text = " and ".join(f"{value:.2f}" for value in widths)
    bottom = min(shape[2] for shape in pin["shapes"])
    top = max(shape[4] for shape in pin["shapes"])
    lines.append(f"   {pin['name']}, {' '.join(layers)}, {len(centres)}, {width_text}, {centres[0]:.3f}, "
                 f"{centres[-1]:.3f}, {pitch}, {bottom:.2f} to {top:.2f}")

with open(rst_path, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"port_table: {len(signals)} signal pins and {len(supplies)} supply pins of {macro['name']} to {rst_path}")
