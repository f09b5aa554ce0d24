import os
import re
import sys

netlist_path, lengths_path = sys.argv[1], sys.argv[2]
cells_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

# OUTPUT PINS BY CELL
outputs = {}
module = None
for line in open(cells_path):
    match = re.match(r"\s*module\s+(\w+)", line)
    if match:
        module = match.group(1)
        outputs[module] = set()
    match = re.match(r"\s*output\s+([\w\s,]+);", line)
    if match and module:
        outputs[module].update(pin.strip() for pin in match.group(1).split(","))

# NETLIST
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist_path).read(), flags=re.S)
ports = set()
cell_of = {}
pins_of = {}
driver = {}
for statement in text.split(";"):
    statement = statement.strip()
    words = statement.split(None, 1)
    if not words or words[0] in ("module", "endmodule", "wire"):
        continue
    if words[0] in ("input", "output", "inout"):
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        name = match.group(5)
        if match.group(2):
            low, high = sorted((int(match.group(3)), int(match.group(4))))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
        continue
    if words[0] == "assign":
        target, source = (side.strip() for side in words[1].split("=", 1))
        driver[target] = ("assign", source)
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if not match:
        sys.exit(f"unparsed statement: {statement[:80]}")
    cell, instance = match.group(1), match.group(2)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
    cell_of[instance] = cell
    pins_of[instance] = pins
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            driver[net] = (instance, pin)

scan_flops = [instance for instance, pins in pins_of.items() if "SCD" in pins]


# Back through buffers to a flop or port
def source(net):
    inverted = 0
    for _ in range(1000):
        if net not in driver:
            return (net, inverted, None) if net in ports else (None, inverted, f"{net} has no driver")
        instance, pin = driver[net]
        if instance == "assign":
            net = pin
            continue
        cell = cell_of[instance]
        if "SCD" in pins_of[instance] and pin == "Q":
            return instance, inverted, None
        if re.match(r"sg13g2_(buf|dlygate|inv)", cell):
            inverted ^= cell.startswith("sg13g2_inv")
            net = pins_of[instance]["A"]
            continue
        return None, inverted, f"{net} is driven by {cell} {instance}"
    return None, inverted, f"{net} sits in a buffer loop"


# Back through the clock tree to a port
def clock_root(instance):
    net = pins_of[instance]["CLK"]
    for _ in range(1000):
        if net not in driver or driver[net][0] == "assign":
            return net if net in ports else None
        gate = driver[net][0]
        cell = cell_of[gate]
        if cell.startswith("sg13g2_slgcp"):
            net = pins_of[gate]["CLK"]
        elif re.match(r"sg13g2_(buf|inv)", cell):
            net = pins_of[gate]["A"]
        else:
            return None
    return None


# CHAINS
# Each chain is traced back from its scan_out port, because every flop has exactly one
# scan input while a Q may fan out.
failed = False
lengths = []
chained = 0
for chain in range(16):
    clock = "ctl_clk" if chain == 15 else "clk"
    node, inverted, problem = source(f"scan_out[{chain}]")
    flops = []
    while node in pins_of and node not in flops:
        flops.append(node)
        node, step, problem = source(pins_of[node]["SCD"])
        inverted ^= step
    clocks = sorted({str(clock_root(flop)) for flop in flops})
    if node in flops:
        problem = f"loop at {node}"
    elif problem is None and node != f"scan_in[{chain}]":
        problem = f"starts at {node}"
    elif problem is None and clocks != [clock]:
        problem = f"clocked by {' '.join(clocks)}"
    if problem:
        failed = True
        print(f"chain {chain} {clock} broken, {problem}")
        lengths.append(0)
        continue
    print(f"chain {chain} {clock} {len(flops)} flops{' inverted' if inverted else ''}")
    lengths.append(len(flops))
    chained += len(flops)

print(f"{chained} of {len(scan_flops)} scan flops on chains")
if chained != len(scan_flops):
    failed = True

with open(lengths_path, "w") as file:
    file.write(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
sys.exit(1 if failed else 0)
