#!/usr/bin/env python3
"""Prepares a netlist of griffon_bre and its SDF for Icarus, and writes the testbenches' taps on the two sets and
on the snapshot request's synchronizer."""
import re
import sys

# (instance, port, bits) from the most significant field down, as the testbench packs a set
COMMITTED = [("regfile", "committed_w_half", range(7, -1, -1)), ("regfile", "committed_s", range(9, -1, -1)),
             ("regfile", "committed_threshold", range(17, -1, -1)),
             ("regfile", "committed_nco_start", range(31, -1, -1)),
             ("regfile", "committed_nco_spacing", range(31, -1, -1)),
             ("regfile", "committed_quant", range(3, -1, -1)), ("regfile", "committed_uw_i", range(31, -1, -1)),
             ("regfile", "committed_uw_q", range(31, -1, -1))]
ACTIVE = [("clk_config", "cfg_w", range(8, 0, -1)), ("clk_config", "cfg_s", range(9, -1, -1)),
          ("clk_config", "cfg_threshold", range(17, -1, -1)), ("clk_config", "cfg_nco_start", range(31, -1, -1)),
          ("clk_config", "cfg_nco_spacing", range(31, -1, -1)), ("clk_config", "cfg_quant", range(3, -1, -1)),
          ("clk_config", "cfg_uw_i", range(31, -1, -1)), ("clk_config", "cfg_uw_q", range(31, -1, -1))]
SET_BITS = 168
# (testbench signal, instance, net) of single registers: the snapshot request's synchronizer in the clk domain
SNAPSHOT = [("snap_first", "clk_config", "snap_req_synchronizer.first_stage"),
            ("snap_sync", "clk_config", "snap_req_sync")]


SDF_KEYWORDS = {
    "absolute", "arrival", "ccond", "cell", "celltype", "cond", "condelse", "date", "delay", "delayfile",
    "departure", "design", "device", "diff", "divider", "exception", "hold", "increment", "instance",
    "interconnect", "iopath", "label", "name", "negedge", "nochange", "path", "pathconstraint", "pathpulse",
    "pathpulsepercent", "period", "periodconstraint", "port", "posedge", "process", "program", "recovery",
    "recrem", "removal", "retain", "scond", "sdfversion", "setup", "setuphold", "skew", "skewconstraint", "slack",
    "sum", "temperature", "timescale", "timingcheck", "timingenv", "vendor", "version", "voltage", "waveform",
    "width",
}


class Names:
    """Icarus finds no SDF instance whose escaped name holds a dot or a bracket, or whose name is an SDF
    keyword, so those names get plain ones in the netlist and the SDF."""

    def __init__(self, text):
        self.plain = {}
        taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_]\w*", text))
        self.keywords = set(re.findall(r"^\s*\\?\S+\s+([A-Za-z_]\w*)\s*\(", text, re.M)) & SDF_KEYWORDS
        for name in sorted(self.keywords) + sorted(set(re.findall(r"\\(\S+)", text))):
            base = "esc_" + re.sub(r"\W", "_", name)
            plain = base
            count = 0
            while plain in taken:
                count += 1
                plain = f"{base}_{count}"
            taken.add(plain)
            self.plain[name] = plain

    def netlist(self, text):
        for name in self.keywords:
            text = re.sub(rf"^(\s*\\?\S+\s+){name}(\s*\()", rf"\g<1>{self.plain[name]}\2", text, flags=re.M)
        return re.sub(r"\\(\S+)", lambda match: self.plain[match.group(1)], text)

    def path(self, path):
        segments = re.split(r"(?<!\\)/", path)
        return "/".join(self.plain.get(re.sub(r"\\(.)", r"\1", segment), segment) for segment in segments)


def sdf(text, names, shared):
    # Cell delays at the slow corner only: wire delays and timing checks are left out, and the
    # max value of each min::max pair stands for all three
    text = re.sub(r"^\s*\((VOLTAGE|PROCESS|TEMPERATURE) [^\n]*\n", "", text, flags=re.M)
    text = re.sub(r"^\s*\(INTERCONNECT [^\n]*\n", "", text, flags=re.M)
    text = re.sub(r"\(([-\d.]+)::([-\d.]+)\)", lambda m: f"({m.group(2)}:{m.group(2)}:{m.group(2)})", text)
    text = re.sub(r"^\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)\s*\n", "", text, flags=re.M)
    text = re.sub(r"\(DELAY\s*\(ABSOLUTE\s*\)\s*\)", "", text)
    text = without(r"\(CELL\s*\(CELLTYPE \"RM_", without(r"\(TIMINGCHECK\b", text))
    text = without(r"\(CELL\s*\(CELLTYPE \"[^\"]*\"\)\s*\(INSTANCE ([^)]*)\)", text,
                   lambda match: re.sub(r"\\(.)", r"\1", match.group(1).strip()) in shared)
    return re.sub(r"\(INSTANCE ([^)]+)\)", lambda m: f"(INSTANCE {names.path(m.group(1).strip())})", text)


def shared_inputs(netlist):
    """Instances that have one net on two of their pins, as the tied spare cells. Icarus merges
    such ports and then matches no SDF path from the second of them."""
    found = set()
    for match in re.finditer(r"^\s*\w+\s+(\S+)\s*\((.*?)\);", netlist, re.S | re.M):
        nets = [net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(2)) if net.strip()]
        if len(nets) != len(set(nets)):
            found.add(match.group(1).lstrip("\\"))
    return found


def without(start_pattern, text, dropped=lambda match: True):
    """Drops every parenthesised group that starts with the pattern, where dropped() agrees. The
    SRAM models have no delays to annotate."""
    kept = []
    start = 0
    for match in re.finditer(start_pattern, text):
        if match.start() < start or not dropped(match):
            continue
        depth = 0
        for end in range(match.start(), len(text)):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            if depth == 0:
                break
        kept.append(text[start:match.start()])
        start = end + 1
    kept.append(text[start:])
    return "".join(kept)


def taps(text, names):
    match = re.search(r"^module\s+griffon_bre\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit("prepare: no module griffon_bre in the netlist")
    top = match.group(0)
    wires = set(re.findall(r"^\s*(?:wire|input|output)\s+\\(\S+)\s*;", top, re.M))
    buses = set(re.findall(r"^\s*(?:wire|input|output)\s+\[\d+:\d+\]\s+(\w+)\s*;", top, re.M))
    instances = set(re.findall(r"^\s*\\?\S+\s+(\w+)\s*\(", top, re.M))

    def tap(instance, port, bit):
        for name in (f"{instance}.{port}[{bit}]", f"{port}[{bit}]"):
            if name in wires:
                return f"dut.{names.plain[name]}"
        if port in buses:
            return f"dut.{port}[{bit}]"
        if instance in instances:
            return f"dut.{instance}.{port}[{bit}]"
        sys.exit(f"prepare: no net for {instance}.{port}[{bit}] in the netlist")

    lines = []
    for target, fields in (("committed", COMMITTED), ("active", ACTIVE)):
        bits = [tap(instance, port, bit) for instance, port, bits in fields for bit in bits]
        if len(bits) != SET_BITS:
            sys.exit(f"prepare: {len(bits)} bits for the {target} set, expected {SET_BITS}")
        lines.append(f"  assign {target} = {{\n    " + ",\n    ".join(bits) + "\n  };")
    return "\n".join(lines) + "\n"


def net_taps(text, names):
    """The flat netlist has each register's net in the top as an escaped name with the instance's path;
    the synthesised one keeps the instance as a module, with the net inside it."""
    match = re.search(r"^module\s+griffon_bre\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit("prepare: no module griffon_bre in the netlist")
    top = match.group(0)
    wires = set(re.findall(r"^\s*wire\s+\\(\S+)\s*;", top, re.M))
    instances = set(re.findall(r"^\s*\\?\S+\s+(\w+)\s*\(", top, re.M))
    lines = []
    for signal, instance, net in SNAPSHOT:
        flat = [name for name in (f"{instance}/{net}", f"{instance}.{net}") if name in wires]
        if flat:
            lines.append(f"  assign {signal} = dut.{names.plain[flat[0]]};")
            continue
        module = re.search(rf"^\s*(\\\S+|\w+)\s+{instance}\s*\(", top, re.M)
        body = re.search(rf"^module\s+{re.escape(module.group(1))}\s*\(.*?^endmodule", text, re.S | re.M) if module else None
        if instance not in instances or not body:
            sys.exit(f"prepare: no net for {instance}.{net} in the netlist")
        if re.search(rf"^\s*wire\s+{re.escape(net)}\s*;", body.group(0), re.M):
            lines.append(f"  assign {signal} = dut.{instance}.{net};")
        elif re.search(rf"^\s*wire\s+\\{re.escape(net)}\s*;", body.group(0), re.M):
            lines.append(f"  assign {signal} = dut.{instance}.{names.plain[net]};")
        else:
            sys.exit(f"prepare: no net for {instance}.{net} in the netlist")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: prepare.py NETLIST SDF OUTDIR")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    with open(sys.argv[2]) as delays:
        delay_text = delays.read()
    names = Names(text)
    out = sys.argv[3]
    with open(f"{out}/set_taps.vh", "w") as file:
        file.write(taps(text, names))
    with open(f"{out}/snap_taps.vh", "w") as file:
        file.write(net_taps(text, names))
    with open(f"{out}/netlist.v", "w") as file:
        file.write(names.netlist(text))
    with open(f"{out}/delays.sdf", "w") as file:
        file.write(sdf(delay_text, names, shared_inputs(text)))


if __name__ == "__main__":
    main()
