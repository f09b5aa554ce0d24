import csv
import struct
import sys
import zlib

SUPPLY = 1.2
LIMIT_PCT = 1.6
DIE = (3764.16, 960.12)
UM_PER_PIXEL = 5.0
TAPS = (374.22, 1127.02, 1879.82, 2632.62, 3385.42)


def read_drops(path, nominal):
    drops = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            drops.append((x, y, abs(nominal - float(row["Voltage"]))))
    if not drops:
        raise SystemExit(f"{path} holds no voltage")
    return drops


def colour(drop):
    share = min(drop / (SUPPLY * LIMIT_PCT / 100), 2.0)
    if share <= 1.0:
        return (int(255 * share), int(255 * share), int(255 * (1 - share)))
    return (255, int(255 * (2.0 - share)), 0)


def png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# DROP PER PIXEL
# Each pixel shows the worst drop among the pins in it. The scale runs from blue (none)
# through yellow at the limit to red at twice the limit.
width = int(DIE[0] / UM_PER_PIXEL) + 1
height = int(DIE[1] / UM_PER_PIXEL) + 1
maps = []
for net, path, nominal in (("VDD", sys.argv[1], SUPPLY), ("VSS", sys.argv[2], 0.0)):
    worst = [[None] * width for _ in range(height)]
    drops = read_drops(path, nominal)
    for x, y, drop in drops:
        column = int(x / UM_PER_PIXEL)
        row = height - 1 - int(y / UM_PER_PIXEL)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = [[(255, 255, 255) if drop is None else colour(drop) for drop in row] for row in worst]
    for tap in TAPS:
        column = int(tap / UM_PER_PIXEL)
        for row in range(height // 2 - 3, height // 2 + 4):
            for offset in range(-3, 4):
                pixels[row][column + offset] = (0, 0, 0)
    maps.append(pixels)

    # HOT SPOTS
    # The worst pin, and the worst drop in each 200 um stretch of the strip
    x, y, drop = max(drops, key=lambda item: item[2])
    print(f"{net} worst drop {1000 * drop:.2f} mV ({100 * drop / SUPPLY:.2f}%) at ({x:.0f}, {y:.0f}) um, {len(drops)} pins")
    stretches = {}
    for x, y, drop in drops:
        start = int(x // 200) * 200
        if drop > stretches.get(start, (0.0, 0.0))[0]:
            stretches[start] = (drop, y)
    print(f"{net} worst drop by 200 um stretch, mV: " + " ".join(f"{start}:{1000 * stretches[start][0]:.1f}" for start in sorted(stretches)))

gap = [[(255, 255, 255)] * width for _ in range(4)]
png(sys.argv[3], maps[0] + gap + maps[1])
