"""Static drop map of the top from sign-off's IR report, one panel per rail.

    python3 scripts/ir_map.py IR_FOLDER CONFIG PNG [FULL_SCALE_MV]

IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv of a run. Each pixel
shows the largest drop of the pins in it. A hardened block or a macro is one
node in the analysis, so its outline is filled with that node's drop. CONFIG's
feed points of each rail are drawn as white dots. The colour bar on the right
runs from 0 to FULL_SCALE_MV (default 45), with a tick every 10 mV.
"""
import csv
import re
import struct
import sys
import zlib

DIE = (598.752, 132.3)  # pcs_top, um
SUPPLY_V = 0.7
SCALE_PX = 2.0
BACKGROUND = (20, 20, 28)
POINT = (255, 255, 255)
TEXT = (230, 230, 230)
OUTLINES = {"pcs_port": (144.72, 73.44), "fakeregfile_128x64": (8.36, 33.6)}
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10101 10101",
    " ": "00000 00000 00000 00000 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
}


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (240, 220, 40)), (1.0, (230, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb, outline=False):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                if not outline or x in (x0, x1) or y in (y0, y1):
                    self.put(x, y, rgb)

    def text(self, x, y, string, rgb, size=2):
        for character in string:
            for row, bits in enumerate(GLYPHS[character].split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size, x + column * size + size - 1,
                                 y + row * size + size - 1, rgb)
            x += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def feed_points(config, rail):
    text = open(config).read()
    found = re.search(rf"sources\.{rail} = \[(.*?)\n\]", text, re.S)
    if not found:
        sys.exit(f"ir_map: {config} has no sources.{rail}")
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', found.group(1))]
    if not points:
        sys.exit(f"ir_map: sources.{rail} of {config} has no M9 points")
    return points


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    folder, config, png = sys.argv[1:4]
    full_mv = float(sys.argv[4]) if len(sys.argv) == 5 else 45.0
    panel_w, panel_h = int(DIE[0] * SCALE_PX), int(DIE[1] * SCALE_PX)
    margin, bar = 24, 60
    canvas = Canvas(panel_w + 2 * margin + bar, 2 * panel_h + 3 * margin)
    for index, rail in enumerate(("VDD", "VSS")):
        top = margin + index * (panel_h + margin)
        drop = {}
        blocks = []
        with open(f"{folder}/{rail}.voltage.csv") as table:
            rows = list(csv.DictReader(table))
        if not rows:
            sys.exit(f"ir_map: {folder}/{rail}.voltage.csv is empty")
        for row in rows:
            volts = float(row["Voltage"])
            millivolts = 1e3 * ((SUPPLY_V - volts) if rail == "VDD" else volts)
            x, y = float(row["X location"]), float(row["Y location"])
            name = row["Instance"]
            if name.startswith("u_port"):
                blocks.append(("pcs_port", x, y, millivolts))
            elif name.endswith("u_sram/u_macro"):
                blocks.append(("fakeregfile_128x64", x, y, millivolts))
            else:
                pixel = (int(x * SCALE_PX), int((DIE[1] - y) * SCALE_PX))
                drop[pixel] = max(drop.get(pixel, 0.0), millivolts)
        for (x, y), millivolts in drop.items():
            canvas.put(margin + x, top + y, colour(millivolts / full_mv))
        for master, x, y, millivolts in blocks:
            half_w, half_h = OUTLINES[master][0] / 2, OUTLINES[master][1] / 2
            canvas.box(margin + int((x - half_w) * SCALE_PX), top + int((DIE[1] - y - half_h) * SCALE_PX),
                       margin + int((x + half_w) * SCALE_PX), top + int((DIE[1] - y + half_h) * SCALE_PX),
                       colour(millivolts / full_mv))
        for x, y in feed_points(config, rail):
            px, py = margin + int(x * SCALE_PX), top + int((DIE[1] - y) * SCALE_PX)
            canvas.box(px, py, px + 1, py + 1, POINT)
        canvas.box(margin - 1, top - 1, margin + panel_w, top + panel_h, (120, 120, 130), outline=True)
        canvas.text(margin, top - 18, rail, TEXT)
        worst = max([*drop.values(), *(b[3] for b in blocks)])
        canvas.text(margin + 60, top - 18, f"{worst:.1f} mV", TEXT)

    # colour bar with ticks every 10 mV
    left = margin + panel_w + 16
    height = canvas.height - 2 * margin
    for y in range(height):
        canvas.box(left, margin + y, left + 12, margin + y, colour(1 - y / (height - 1)))
    for millivolts in range(0, int(full_mv) + 1, 10):
        y = margin + int((1 - millivolts / full_mv) * (height - 1))
        canvas.box(left + 13, y, left + 17, y, TEXT)
        canvas.text(left + 20, y - 7, str(millivolts), TEXT)
    canvas.write(png)


main()
