"""Static drop map of one supply net as a PNG, from the voltage at every pin."""

import struct
import zlib

GLYPHS = {
    "A": [".###.", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"],
    "B": ["####.", "#...#", "#...#", "####.", "#...#", "#...#", "####."],
    "C": [".###.", "#...#", "#....", "#....", "#....", "#...#", ".###."],
    "D": ["####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."],
    "E": ["#####", "#....", "#....", "####.", "#....", "#....", "#####"],
    "F": ["#####", "#....", "#....", "####.", "#....", "#....", "#...."],
    "G": [".###.", "#...#", "#....", "#.###", "#...#", "#...#", ".####"],
    "H": ["#...#", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"],
    "I": [".###.", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "J": ["..###", "...#.", "...#.", "...#.", "...#.", "#..#.", ".##.."],
    "K": ["#...#", "#..#.", "#.#..", "##...", "#.#..", "#..#.", "#...#"],
    "L": ["#....", "#....", "#....", "#....", "#....", "#....", "#####"],
    "M": ["#...#", "##.##", "#.#.#", "#.#.#", "#...#", "#...#", "#...#"],
    "N": ["#...#", "#...#", "##..#", "#.#.#", "#..##", "#...#", "#...#"],
    "O": [".###.", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."],
    "P": ["####.", "#...#", "#...#", "####.", "#....", "#....", "#...."],
    "Q": [".###.", "#...#", "#...#", "#...#", "#.#.#", "#..#.", ".##.#"],
    "R": ["####.", "#...#", "#...#", "####.", "#.#..", "#..#.", "#...#"],
    "S": [".####", "#....", "#....", ".###.", "....#", "....#", "####."],
    "T": ["#####", "..#..", "..#..", "..#..", "..#..", "..#..", "..#.."],
    "U": ["#...#", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."],
    "V": ["#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "W": ["#...#", "#...#", "#...#", "#.#.#", "#.#.#", "#.#.#", ".#.#."],
    "X": ["#...#", "#...#", ".#.#.", "..#..", ".#.#.", "#...#", "#...#"],
    "Y": ["#...#", "#...#", ".#.#.", "..#..", "..#..", "..#..", "..#.."],
    "Z": ["#####", "....#", "...#.", "..#..", ".#...", "#....", "#####"],
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
    ".": [".....", ".....", ".....", ".....", ".....", ".##..", ".##.."],
    ",": [".....", ".....", ".....", ".....", ".##..", "..#..", ".#..."],
    "-": [".....", ".....", ".....", "#####", ".....", ".....", "....."],
    "%": ["##...", "##..#", "...#.", "..#..", ".#...", "#..##", "...##"],
    "(": ["...#.", "..#..", ".#...", ".#...", ".#...", "..#..", "...#."],
    ")": [".#...", "..#..", "...#.", "...#.", "...#.", "..#..", ".#..."],
    "[": [".###.", ".#...", ".#...", ".#...", ".#...", ".#...", ".###."],
    "]": [".###.", "...#.", "...#.", "...#.", "...#.", "...#.", ".###."],
    ":": [".....", ".##..", ".##..", ".....", ".##..", ".##..", "....."],
    "_": [".....", ".....", ".....", ".....", ".....", ".....", "#####"],
    "/": [".....", "....#", "...#.", "..#..", ".#...", "#....", "....."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"],
    "u": [".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"],
    " ": ["....."] * 7,
}

BACKGROUND = (255, 255, 255)
EMPTY = (225, 225, 225)
INK = (0, 0, 0)
OUTLINE = (90, 90, 90)


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 200)), (0.6, (60, 200, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        x0 = max(x0, 0)
        x1 = min(x1, self.width)
        if x1 <= x0:
            return
        for y in range(max(y0, 0), min(y1, self.height)):
            self.pixels[y][3 * x0:3 * x1] = bytes(rgb) * (x1 - x0)

    def frame(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.dot(x, y0, rgb)
            self.dot(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.dot(x0, y, rgb)
            self.dot(x1, y, rgb)

    def text(self, x, y, words, scale=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
            for row, line in enumerate(glyph):
                for column, bit in enumerate(line):
                    if bit == "#":
                        self.box(x + column * scale, y + row * scale,
                                 x + (column + 1) * scale, y + (row + 1) * scale, INK)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            stream.write(chunk(b"IEND", b""))


def text_case(words):
    return "".join(c if c in "mu" else c.upper() for c in words)


def drop_map(path, title, die, points, worst, boxes, map_width=960, bin_px=4):
    """points: (x, y, drop_mv); die: (x0, y0, x1, y1) in um; boxes: (name, x0, y0, x1, y1)."""
    die_x0, die_y0, die_x1, die_y1 = die
    scale = map_width / (die_x1 - die_x0)
    map_height = int(round((die_y1 - die_y0) * scale))
    margin = 20
    top = 70
    canvas = Canvas(map_width + 2 * margin, top + map_height + 90)
    canvas.text(margin, 12, text_case(title[0]))
    if len(title) > 1:
        canvas.text(margin, 36, text_case(title[1]))

    # worst drop in each bin
    columns = (map_width + bin_px - 1) // bin_px
    rows = (map_height + bin_px - 1) // bin_px
    bins = {}
    for x, y, drop in points:
        column = int((x - die_x0) * scale) // bin_px
        row = int((die_y1 - y) * scale) // bin_px
        if 0 <= column < columns and 0 <= row < rows:
            key = (column, row)
            if drop > bins.get(key, -1.0):
                bins[key] = drop
    full_scale = worst[2] if worst[2] > 0 else 1.0
    canvas.box(margin, top, margin + map_width, top + map_height, EMPTY)
    for (column, row), drop in bins.items():
        x0 = margin + column * bin_px
        y0 = top + row * bin_px
        canvas.box(x0, y0, min(x0 + bin_px, margin + map_width), min(y0 + bin_px, top + map_height),
                   colour(drop / full_scale))

    # instance outlines and the die
    for name, x0, y0, x1, y1 in boxes:
        left = margin + int((x0 - die_x0) * scale)
        right = margin + int((x1 - die_x0) * scale)
        upper = top + int((die_y1 - y1) * scale)
        lower = top + int((die_y1 - y0) * scale)
        canvas.frame(left, upper, right, lower, OUTLINE)
        canvas.text(left + 4, upper + 4, name.upper(), scale=1)
    canvas.frame(margin, top, margin + map_width, top + map_height, INK)

    # cross at the worst pin
    wx = margin + int((worst[0] - die_x0) * scale)
    wy = top + int((die_y1 - worst[1]) * scale)
    for offset in range(-8, 9):
        for width in (-1, 0, 1):
            canvas.dot(wx + offset, wy + width, INK)
            canvas.dot(wx + width, wy + offset, INK)

    # colour bar
    bar_top = top + map_height + 20
    bar_width = map_width // 2
    for x in range(bar_width):
        canvas.box(margin + x, bar_top, margin + x + 1, bar_top + 16, colour(x / (bar_width - 1)))
    canvas.frame(margin, bar_top, margin + bar_width, bar_top + 16, INK)
    canvas.text(margin, bar_top + 26, "0 mV")
    label = text_case("%.2f mV" % full_scale)
    canvas.text(margin + bar_width - 12 * len(label), bar_top + 26, label)
    canvas.text(margin + bar_width + 30, bar_top + 2, text_case("GRAY: NO PIN OF THE NET"))
    canvas.save(path)
