import csv
import glob
import os
import sys

MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"port_slack: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: port_slack.py PORT_TIMING_DIR SIGNOFF_TIMING_DIR OUTPUT.rst")
views_dir, signoff_dir, output_path = sys.argv[1:]


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed slack {text}")


# VIEWS
# One row a port: mode, corner, port, direction, setup, hold, note.
views = {}
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(views_dir, f"port_timing_{mode}_{corner}.tsv")
        if not os.path.isfile(path):
            fail(f"{path} not found")
        rows = {}
        for line_number, row in enumerate(csv.reader(open(path), delimiter="\t"), 1):
            if len(row) != 7 or row[0] != mode or row[1] != corner:
                fail(f"{path}:{line_number}: unparsed line")
            rows[row[2]] = {"direction": row[3], "max": number(row[4], path), "min": number(row[5], path), "note": row[6]}
        if not rows:
            fail(f"{path} holds no port")
        views[mode, corner] = rows

# SIGN-OFF
# Its timing facts list every endpoint once, with its worst path. An output's slack is that of
# its own endpoint; an input's is the worst of the endpoints whose worst path starts at it.
signoff = {}
for mode in MODES:
    for corner in CORNERS:
        found = glob.glob(os.path.join(signoff_dir, mode, f"{corner}_*", "sta.tsv"))
        if len(found) != 1:
            fail(f"{len(found)} timing facts of sign-off for {mode} at {corner} under {signoff_dir}")
        ports = views[mode, corner]
        slacks = {}
        ended = False
        for line_number, row in enumerate(csv.reader(open(found[0]), delimiter="\t", quoting=csv.QUOTE_NONE), 1):
            if row and row[0] == "end":
                ended = True
            if not row or row[0] != "slack":
                continue
            if len(row) != 7 or row[1] not in ("max", "min"):
                fail(f"{found[0]}:{line_number}: unparsed slack line")
            side, value, end, start = row[1], float(row[4]), row[5], row[6]
            for port in (end, start):
                if port in ports:
                    key = (port, side)
                    if key not in slacks or value < slacks[key]:
                        slacks[key] = value
        if not ended:
            fail(f"{found[0]} has no end line, so sign-off's run was cut short")
        signoff[mode, corner] = slacks

# RECORD
# Outputs compare exactly. An input's figure from sign-off is that of a path from it, which can
# lie above the port's own worst, so only a views figure above it shows a difference of method.
# Inputs under a maximum delay are kept apart, because the views fold the clock latency into
# their arcs, which -ignore_clock_latency then cannot take out.
largest = {"output": None, "input": None, "max delay": None}
given = 0
total = 0
tables = []
for mode in MODES:
    for corner in CORNERS:
        rows = views[mode, corner]
        slacks = signoff[mode, corner]
        table = [
            f".. csv-table:: Port slack in ns, mode {mode}, {corner} corner",
            "   :header: port, dir, views setup, sign-off setup, difference, views hold, sign-off hold, difference, note",
            "",
        ]
        for port in sorted(rows, key=lambda name: (name.split("[")[0], int(name.split("[")[1][:-1]) if "[" in name else -1)):
            row = rows[port]
            kind = "max delay" if "max delay" in row["note"] else row["direction"]
            cells = [port, row["direction"][:3]]
            for side in ("max", "min"):
                view = row[side]
                other = slacks.get((port, side))
                total += 1
                difference = ""
                if view is not None and other is not None:
                    given += 1
                    difference = f"{view - other:+.3f}"
                    measure = view - other if kind == "input" else abs(view - other)
                    if largest[kind] is None or measure > largest[kind][0]:
                        largest[kind] = (measure, view - other, port, mode, corner, "setup" if side == "max" else "hold", view, other)
                cells += ["-" if view is None else f"{view:.3f}", "-" if other is None else f"{other:.3f}", difference]
            cells.append(row["note"])
            table.append("   " + ", ".join(f'"{cell}"' if "," in cell else cell for cell in cells))
        tables.append("\n".join(table))

summary = [f"{given} of {total} port sides have a slack in both the views and sign-off"]
for kind, label in (("output", "outputs"), ("input", "inputs with a budget, views above sign-off"),
                    ("max delay", "inputs under a maximum delay")):
    if largest[kind] is None:
        fail(f"no {label} with a slack in both the views and sign-off")
    _, difference, port, mode, corner, side, view, other = largest[kind]
    summary.append(f"largest difference of {label}: {difference:+.3f} ns at {port} {side}, mode {mode}, "
                   f"{corner} corner (views {view:.3f}, sign-off {other:.3f})")
for line in summary:
    print(f"port_slack: {line}")
with open(output_path, "w") as output:
    output.write(f".. Generated by tools/port_slack.py: python3 tools/port_slack.py {views_dir} {signoff_dir} {output_path}\n\n")
    output.write("\n".join(f"- {line}" for line in summary) + "\n\n")
    output.write("\n\n".join(tables) + "\n")
