import argparse
import struct
import zlib

import numpy

from block_geometry import box, load_block

BACKGROUND = (255, 255, 255)
ROWS = (235, 235, 235)
MACRO = (120, 120, 140)
MACRO_PINS = (230, 150, 30)
CELL = (40, 110, 200)
SCAN_FLOP = (30, 160, 80)
BLOCKAGE = (220, 60, 60)
PIN = (0, 0, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    db, block = load_block(args.odb)
    die = box(block.getDieArea())
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    pixels = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    def paint(rect, color, outline_only=False):
        x0 = int((rect[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((rect[2] - die[0]) * scale))
        # image rows run from the north edge down
        y0 = height - max(int((rect[3] - die[1]) * scale), 1)
        y1 = max(y0 + 1, height - int((rect[1] - die[1]) * scale))
        x0, y0 = max(x0, 0), max(y0, 0)
        if outline_only:
            pixels[y0:y1, x0:x0 + 2] = color
            pixels[y0:y1, x1 - 2:x1] = color
            pixels[y0:y0 + 2, x0:x1] = color
            pixels[y1 - 2:y1, x0:x1] = color
        else:
            pixels[y0:y1, x0:x1] = color

    for row in block.getRows():
        paint(box(row.getBBox()), ROWS)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            paint(box(inst.getBBox()), MACRO)
            for iterm in inst.getITerms():
                if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None:
                    paint(box(iterm.getBBox()), MACRO_PINS)
        elif inst.isPlaced():
            paint(box(inst.getBBox()), SCAN_FLOP if master.getName().startswith("sg13g2_sdf") else CELL)
    for blockage in block.getBlockages():
        paint(box(blockage.getBBox()), BLOCKAGE, outline_only=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
                reach = round(6 / scale)
                paint((x - reach, y - reach, x + reach, y + reach), PIN)

    write_png(args.png, pixels)


if __name__ == "__main__":
    main()
