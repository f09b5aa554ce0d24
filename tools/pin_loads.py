import re
import sys

INPUT_LIMIT_FF = 10.0  # largest input capacitance that the chip can count on
CLOCK_LIMIT_FF = 25.0  # clock pins, which take a clock buffer at the pin
OUTPUT_LIMIT_FF = 10.0  # largest load inside the block at an output pin


class ViewError(Exception):
    pass


def read_pins(path):
    """Signal pins of a one-cell timing view: {name: (direction, capacitance in fF, clock)}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    if not unit or unit.group(2).lower() not in ("pf", "ff"):
        raise ViewError(f"{path}: no capacitive_load_unit in pF or fF")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")

    # A bus group carries no capacitance of its own, so only pin groups count, and every pin
    # must state its direction and capacitance outside its timing groups.
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        body = None
        for index in range(match.end() - 1, len(text)):
            depth += (text[index] == "{") - (text[index] == "}")
            if depth == 0:
                body = text[match.end():index]
                break
        if body is None:
            raise ViewError(f"{path}: pin {match.group(1)} is not closed")
        top = body
        while re.search(r'\{[^{}]*\}', top):
            top = re.sub(r'\{[^{}]*\}', '', top)
        direction = re.search(r'\bdirection\s*:\s*(\w+)\s*;', top)
        capacitance = re.search(r'\bcapacitance\s*:\s*([-\d.eE+]+)\s*;', top)
        if not direction or not capacitance:
            raise ViewError(f"{path}: pin {match.group(1)} lacks a direction or a capacitance")
        clock = re.search(r'\bclock\s*:\s*true\s*;', top) is not None
        name = match.group(1)
        if name in ("VDD", "VSS"):
            continue
        if direction.group(1) not in ("input", "output"):
            raise ViewError(f"{path}: pin {name} has direction {direction.group(1)}")
        pins[name] = (direction.group(1), float(capacitance.group(1)) * scale, clock)
    if not pins:
        raise ViewError(f"{path}: no signal pin")
    return pins


def limit(direction, clock):
    return CLOCK_LIMIT_FF if clock else INPUT_LIMIT_FF if direction == "input" else OUTPUT_LIMIT_FF


def main():
    if len(sys.argv) < 2:
        print("usage: pin_loads.py VIEW.lib ...", file=sys.stderr)
        return 1
    misses = 0
    for path in sys.argv[1:]:
        try:
            pins = read_pins(path)
        except ViewError as error:
            print(f"pin_loads: {error}", file=sys.stderr)
            return 1
        for name, (direction, capacitance, clock) in sorted(pins.items()):
            if capacitance > limit(direction, clock):
                misses += 1
                print(f"FAIL {path}: {direction} {name} {capacitance:.1f} fF, limit {limit(direction, clock):.1f} fF")
        inputs = [(capacitance, name) for name, (direction, capacitance, clock) in pins.items()
                  if direction == "input" and not clock]
        outputs = [(capacitance, name) for name, (direction, capacitance, clock) in pins.items() if direction == "output"]
        print(f"{path}: {len(pins)} pins, largest input {max(inputs)[1]} {max(inputs)[0]:.1f} fF, "
              f"largest output {max(outputs)[1]} {max(outputs)[0]:.1f} fF")
    if misses:
        print(f"PIN LOADS FAIL: {misses} pins over their limit")
        return 1
    print("PIN LOADS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
