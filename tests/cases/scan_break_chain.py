# Run as python3 tests/cases/scan_break_chain.py GOOD_NETLIST BROKEN_NETLIST [FLOP], then tests/scan/run.sh BROKEN_NETLIST must report SCAN FAIL on that flop's chain.
import re
import sys

good_path, broken_path = sys.argv[1], sys.argv[2]
text = open(good_path).read()

# SCAN FLOP TO BREAK
# The flop's scan input moves to the net on its D pin, a stitching fault that leaves the
# netlist complete and well formed.
flops = re.finditer(r"sg13g2_sdfrbpq?_\d+\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S)
for flop in flops:
    if len(sys.argv) < 4 or flop.group(1).strip() == sys.argv[3]:
        break
else:
    sys.exit("no such scan flop")

pins = flop.group(2)
data = re.search(r"\.D\(\s*(.*?)\s*\)", pins).group(1)
scan_data = re.search(r"\.SCD\(\s*(.*?)\s*\)", pins).group(1)
broken_pins = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda match: f".SCD({data} )", pins)
open(broken_path, "w").write(text[:flop.start(2)] + broken_pins + text[flop.end(2):])
print(f"{flop.group(1).strip()} scan input moved from {scan_data} to {data}")
