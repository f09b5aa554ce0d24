# Run as python3 tests/cases/tap_currents_bad_ir.py RUN BAD_RUN lost-tap|bad-line|power, with RUN a sign-off run folder (report.json, ir/), then tools/tap_currents.py on BAD_RUN must fail.
import json
import os
import re
import sys

run, bad_run, fault = sys.argv[1:4]
os.makedirs(os.path.join(bad_run, "ir"), exist_ok=True)
for name in ("VDD.tcl", "VSS.tcl", "VSS.current.csv"):
    target = os.path.join(bad_run, "ir", name)
    if not os.path.lexists(target):
        os.symlink(os.path.abspath(os.path.join(run, "ir", name)), target)

# RAIL POWER
# The power fault raises the figure by 5%, so the taps no longer add up to the rail.
report = json.load(open(os.path.join(run, "report.json")))
if fault == "power":
    report["figures"]["power_mw"] *= 1.05
json.dump(report, open(os.path.join(bad_run, "report.json"), "w"))

# VDD SEGMENTS
# The lost tap drops every segment with a node in the third VDD landing, as if the strap
# were cut there. The bad line replaces the current of the tenth segment with text.
script = open(os.path.join(run, "ir", "VDD.tcl")).read()
boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                   re.search(r"^set ::so::sources (.*)$", script, re.M).group(1))
layer, *corners = boxes[2]
x0, y0, x1, y1 = (int(value) for value in corners)


def in_landing(fields):
    x = round(float(fields[1]) * 1000)
    y = round(float(fields[2]) * 1000)
    return fields[0] == layer and x0 <= x <= x1 and y0 <= y <= y1


dropped = 0
with open(os.path.join(run, "ir", "VDD.current.csv")) as source, \
        open(os.path.join(bad_run, "ir", "VDD.current.csv"), "w") as target:
    target.write(source.readline())
    for number, line in enumerate(source, 1):
        fields = line.rstrip("\n").split(",")
        if fault == "lost-tap" and (in_landing(fields[0:3]) or in_landing(fields[3:6])):
            dropped += 1
            continue
        if fault == "bad-line" and number == 10:
            line = ",".join(fields[:6] + ["n/a"]) + "\n"
        target.write(line)
print(f"{fault}: {dropped} segments dropped")
