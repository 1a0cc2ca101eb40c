"""PNG drawing"""

import struct
import zlib

# 3x5 glyphs, one string of three bits a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "-": ["000", "000", "111", "000", "000"],
    "%": ["101", "001", "010", "100", "101"],
    " ": ["000", "000", "000", "000", "000"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
    "V": ["101", "101", "101", "101", "010"],
    "m": ["000", "110", "111", "101", "101"],
    "u": ["000", "101", "101", "101", "111"],
    "p": ["000", "111", "101", "111", "100"],
    "a": ["000", "011", "101", "101", "011"],
    "r": ["000", "101", "110", "100", "100"],
    "t": ["010", "111", "010", "010", "011"],
    "o": ["000", "111", "101", "101", "111"],
    "e": ["000", "111", "111", "100", "111"],
    "s": ["000", "011", "110", "011", "110"],
    "l": ["110", "010", "010", "010", "111"],
    "v": ["000", "101", "101", "101", "010"],
    "i": ["010", "000", "010", "010", "010"],
    "n": ["000", "110", "101", "101", "101"],
    "c": ["000", "111", "100", "100", "111"],
    "d": ["001", "011", "101", "101", "011"],
    "x": ["000", "101", "010", "010", "101"],
    "b": ["100", "110", "101", "101", "110"],
    "f": ["011", "100", "110", "100", "100"],
    "k": ["100", "101", "110", "110", "101"],
    "h": ["100", "100", "111", "101", "101"],
    "w": ["000", "101", "101", "111", "111"],
    ",": ["000", "000", "000", "010", "100"],
}


class Image:
    def __init__(self, width, height, background=(0, 0, 0)):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(background) * width) for _ in range(height)]

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, left, top, width, height, colour):
        for y in range(top, top + height):
            for x in range(left, left + width):
                self.set(x, y, colour)

    def text(self, left, top, string, colour, scale=2):
        for index, character in enumerate(string):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(left + (4 * index + column) * scale, top + row * scale, scale, scale, colour)

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", header))
            file.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            file.write(chunk(b"IEND", b""))


# Blue through green and yellow to red
def heat(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]
