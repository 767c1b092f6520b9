import argparse
import struct
import zlib

import numpy
from klayout.db import Point, TextGenerator, Vector

from block_geometry import box, cell_regions, corridor, keepout_blockage, load_block, macros

BACKGROUND = (255, 255, 255)
ROWS = (238, 238, 238)
REGIONS = {
    "spine": ("spine", (40, 110, 200)),
    "channel1": ("channel 1", (30, 160, 80)),
    "channel2": ("channel 2", (150, 80, 190)),
    "channel3": ("channel 3", (215, 140, 20)),
}
OTHER_CELL = (150, 150, 150)
MACRO = (70, 70, 70)
MACRO_PINS = (220, 30, 30)
KEEPOUT = (60, 60, 60)
CORRIDOR = (0, 150, 160)
DIE = (0, 0, 0)
PIN = (0, 0, 0)
MARGIN = 8
LEGEND_HEIGHT = 26
TEXT_SIZE = 13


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


def pin_edge(inst):
    # the signal pins of the SRAM sit on one long edge; the edge nearest most pin shapes is taken
    macro = box(inst.getBBox())
    pins = [box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    votes = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in pins:
        distances = {"south": pin[1] - macro[1], "north": macro[3] - pin[3],
                     "west": pin[0] - macro[0], "east": macro[2] - pin[2]}
        votes[min(distances, key=distances.get)] += 1
    edge = max(votes, key=votes.get)
    if edge in ("south", "north"):
        span = (min(pin[0] for pin in pins), max(pin[2] for pin in pins))
    else:
        span = (min(pin[1] for pin in pins), max(pin[3] for pin in pins))
    return edge, span


def text_mask(text):
    # the font is drawn in eighths of a pixel and the coverage of each pixel kept as its shade
    step = 8
    shapes = TextGenerator.default_generator().text(text, 1 / step, TEXT_SIZE)
    extent = shapes.bbox()
    columns, lines = extent.right // step + 1, extent.top // step + 1
    coverage = numpy.array(shapes.rasterize(Point(0, 0), Vector(step, step), columns, lines))
    return numpy.clip(coverage[::-1] / step**2, 0, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    db, block = load_block(args.odb)
    die = box(block.getDieArea())
    scale = (args.width - 2 * MARGIN) / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    height = die_height + 2 * MARGIN + LEGEND_HEIGHT
    pixels = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    def corners(rect):
        x0 = MARGIN + int((rect[0] - die[0]) * scale)
        x1 = max(x0 + 1, MARGIN + int((rect[2] - die[0]) * scale))
        # image rows run from the north edge down
        y0 = MARGIN + die_height - max(int((rect[3] - die[1]) * scale), 1)
        y1 = max(y0 + 1, MARGIN + die_height - int((rect[1] - die[1]) * scale))
        return max(x0, 0), max(y0, 0), x1, y1

    def paint(rect, color):
        x0, y0, x1, y1 = corners(rect)
        pixels[y0:y1, x0:x1] = color

    def hatch(rect, color):
        x0, y0, x1, y1 = corners(rect)
        lines = numpy.add.outer(numpy.arange(y0, y1), numpy.arange(x0, x1)) % 10 == 0
        pixels[y0:y1, x0:x1][lines] = color

    def frame(rect, color, thickness=2):
        x0, y0, x1, y1 = corners(rect)
        pixels[y0:y1, x0:x0 + thickness] = color
        pixels[y0:y1, x1 - thickness:x1] = color
        pixels[y0:y0 + thickness, x0:x1] = color
        pixels[y1 - thickness:y1, x0:x1] = color

    # rows and cells by region
    for row in block.getRows():
        paint(box(row.getBBox()), ROWS)
    areas = cell_regions(block)
    others = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        cell = box(inst.getBBox())
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        region = next((name for name, area in areas.items()
                       if area[0] <= x < area[2] and area[1] <= y < area[3]), None)
        if region is None:
            others += 1
        paint(cell, REGIONS[region][1] if region in REGIONS else OTHER_CELL)

    # macros with their pin edges
    bar = max(1, round(4 / scale))
    for inst in macros(block):
        macro = box(inst.getBBox())
        frame(macro, MACRO)
        edge, span = pin_edge(inst)
        if edge == "south":
            paint((span[0], macro[1], span[1], macro[1] + bar), MACRO_PINS)
        elif edge == "north":
            paint((span[0], macro[3] - bar, span[1], macro[3]), MACRO_PINS)
        elif edge == "west":
            paint((macro[0], span[0], macro[0] + bar, span[1]), MACRO_PINS)
        else:
            paint((macro[2] - bar, span[0], macro[2], span[1]), MACRO_PINS)

    # keep-out, corridor, die and pins
    keepout = keepout_blockage(block)
    if keepout is None:
        print(f"layout_picture: no blockage in the north-east corner of {args.odb}")
    else:
        hatch(keepout, KEEPOUT)
        frame(keepout, KEEPOUT)
    frame(corridor(block), CORRIDOR)
    frame(die, DIE, thickness=1)
    reach = round(3 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
                paint((x - reach, y - reach, x + reach, y + reach), PIN)

    # legend
    entries = [(label, color, "fill") for label, color in REGIONS.values()]
    if others:
        entries.append(("other cells", OTHER_CELL, "fill"))
    entries += [("macro", MACRO, "frame"), ("macro pins", MACRO_PINS, "fill"),
                ("keep-out", KEEPOUT, "hatch"), ("corridor", CORRIDOR, "frame")]
    swatch = 12
    top = height - LEGEND_HEIGHT + (LEGEND_HEIGHT - swatch) // 2 - 2
    x = MARGIN
    for label, color, style in entries:
        mask = text_mask(label)
        lines, columns = mask.shape
        if x + swatch + 6 + columns > args.width:
            break
        pixels[top:top + swatch, x:x + swatch] = color
        if style != "fill":
            pixels[top + 2:top + swatch - 2, x + 2:x + swatch - 2] = BACKGROUND
        if style == "hatch":
            inside = pixels[top + 2:top + swatch - 2, x + 2:x + swatch - 2]
            inside[numpy.add.outer(numpy.arange(swatch - 4), numpy.arange(swatch - 4)) % 4 == 0] = color
        x += swatch + 6
        y = top + (swatch - lines) // 2
        region = pixels[y:y + lines, x:x + columns]
        region[:] = (region * (1 - mask[..., None])).astype(numpy.uint8)
        x += columns + 18

    write_png(args.png, pixels)
    print(f"layout_picture: {args.odb} drawn into {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
