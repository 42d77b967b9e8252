"""Draws a level's placement from its database as a PNG, cells coloured by the unit that holds them.

Run under openroad -python: openroad -python -no_init -exit scripts/layout_picture.py ODB PNG [--width PIXELS]
"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import odb

BACKGROUND = (255, 255, 255)
CORE = (246, 246, 246)
BLOCKAGE = (226, 226, 226)
MACRO_FILL = (214, 220, 228)
MACRO_EDGE = (40, 48, 64)
PIN = (20, 20, 20)
# cells that the flow added outside any unit: port, fanout and repair buffers, tie cells
FLOW_CELLS = (150, 150, 150)
UNIT_COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
    (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232), (255, 187, 120), (152, 223, 138),
    (255, 152, 150), (197, 176, 213), (196, 156, 148), (247, 182, 210), (219, 219, 141), (158, 218, 229),
]


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.scale = width / die.dx()
        self.width = width
        self.height = max(1, round(die.dy() * self.scale))
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def span(self, box):
        left = int((box.xMin() - self.x0) * self.scale)
        right = max(left + 1, round((box.xMax() - self.x0) * self.scale))
        # image rows run from the north edge down
        top = int(self.height - (box.yMax() - self.y0) * self.scale)
        bottom = max(top + 1, round(self.height - (box.yMin() - self.y0) * self.scale))
        return max(0, left), max(0, top), min(self.width, right), min(self.height, bottom)

    def fill(self, box, colour):
        left, top, right, bottom = self.span(box)
        if right <= left:
            return
        run = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(run)] = run

    def frame(self, box, colour, thickness):
        left, top, right, bottom = self.span(box)
        for edge in ((left, top, right, top + thickness), (left, bottom - thickness, right, bottom),
                     (left, top, left + thickness, bottom), (right - thickness, top, right, bottom)):
            self.fill_pixels(*edge, colour)

    def fill_pixels(self, left, top, right, bottom, colour):
        left, top = max(0, left), max(0, top)
        right, bottom = min(self.width, right), min(self.height, bottom)
        run = bytes(colour) * max(0, right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(run)] = run

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\0" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def unit_of(inst, top):
    """The first-level instance that holds a cell, from the database's hierarchy where it has one."""
    module = inst.getModule()
    if module is not None and top is not None:
        if module.getName() == top.getName():
            return None
        holder = module.getModInst()
        while holder is not None and holder.getParent().getName() != top.getName():
            holder = holder.getParent().getModInst()
        return holder.getName() if holder is not None else None
    # a flat database keeps the hierarchy in the names, where an escaped slash is part of a name
    parts = re.split(r"(?<!\\)/", inst.getName())
    return parts[0] if len(parts) > 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"error: {args.odb} holds no block")
    block = chip.getBlock()
    canvas = Canvas(block.getDieArea(), args.width)

    # core, channels and other placement blockages
    canvas.fill(block.getCoreArea(), CORE)
    for blockage in block.getBlockages():
        canvas.fill(blockage.getBBox(), BLOCKAGE)

    # hard macros and hardened engines below the cells, outlines drawn last
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        canvas.fill(inst.getBBox(), MACRO_FILL)

    cells = [inst for inst in block.getInsts()
             if inst.getMaster().isCore() and not inst.getMaster().isFiller() and inst.isPlaced()]
    top = block.getTopModule()
    holders = {inst.getName(): unit_of(inst, top) for inst in cells}
    units = sorted(set(holders.values()) - {None})
    colours = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(units)}
    for inst in cells:
        canvas.fill(inst.getBBox(), colours.get(holders[inst.getName()], FLOW_CELLS))

    edge = max(2, args.width // 400)
    for inst in macros:
        canvas.frame(inst.getBBox(), MACRO_EDGE, edge)

    # signal pins as small marks on the die edge
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            left, top, right, bottom = canvas.span(box)
            canvas.fill_pixels(left - 1, top - 1, right + 1, bottom + 1, PIN)

    out = Path(args.png)
    out.parent.mkdir(parents=True, exist_ok=True)
    canvas.write_png(out)
    print(f"{out}: {canvas.width} x {canvas.height} px, {len(cells)} cells, {len(macros)} macros")
    for unit in units:
        print("  unit {:<24} #{:02x}{:02x}{:02x}".format(unit, *colours[unit]))
    print("  flow cells               #{:02x}{:02x}{:02x}".format(*FLOW_CELLS))


if __name__ == "__main__":
    main()
