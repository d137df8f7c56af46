"""Writes an RGB picture, a list of rows of (r, g, b) from the top down, as a PNG file."""

import struct
import zlib


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    """A picture of a block's die, width pixels across, on which boxes in database units are filled."""

    def __init__(self, block, width, background):
        self.die = block.getDieArea()
        self.width = width
        self.scale = width / self.die.dx()
        self.height = int(self.die.dy() * self.scale) + 1
        self.pixels = [[background] * width for _ in range(self.height)]

    def fill(self, box, colour, frame=None):
        x0 = max(0, int((box.xMin() - self.die.xMin()) * self.scale))
        x1 = min(self.width - 1, int((box.xMax() - self.die.xMin()) * self.scale))
        y0 = max(0, int((box.yMin() - self.die.yMin()) * self.scale))
        y1 = min(self.height - 1, int((box.yMax() - self.die.yMin()) * self.scale))
        for y in range(y0, y1 + 1):
            row = self.pixels[self.height - 1 - y]
            for x in range(x0, x1 + 1):
                edge = frame and (x in (x0, x1) or y in (y0, y1))
                row[x] = frame if edge else colour

    def fill_pins(self, block, colour):
        """The block's signal pins; supply pins are left out."""
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    self.fill(box, colour)

    def write(self, path):
        write_png(path, self.pixels)
