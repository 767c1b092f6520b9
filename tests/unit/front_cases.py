"""Stimulus and expected tiles for the input side harness (front_tiles_tb)."""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.stripe import (BAND_LINES, LINE_WORDS, MARKER, SATURATED, TILES_PER_BAND, InputChecker,
                          Offset, ReferenceWord, apply_global, band_count, cut_tile, line_words,
                          pack_pixels)

GLOBAL_DX = 300
GLOBAL_DY = -200

# sums exactly at and just beyond the saturation limit
EDGES = {
    45: (1024 - GLOBAL_DX, -1024 - GLOBAL_DY),
    46: (1025 - GLOBAL_DX, -1025 - GLOBAL_DY),
    47: (-1024 - GLOBAL_DX, 1024 - GLOBAL_DY),
    48: (-1025 - GLOBAL_DX, 1025 - GLOBAL_DY),
    49: (2047, -2048),
}


def clean_stripe(rng, number, height, ended=True):
    words = []
    for y in range(height):
        pixels = [rng.randrange(256) for _ in range(200)]
        words += line_words(pixels, y == 0, ended and y == height - 1, number)
    return words


def faulty_stripe(rng, number, height):
    words = clean_stripe(rng, number, height)
    lines = [words[i:i + LINE_WORDS] for i in range(0, len(words), LINE_WORDS)]

    # early eol
    lines[10] = lines[10][:20]
    lines[10][-1].eol = True

    # over-long line
    lines[20] = lines[20] + [ReferenceWord(rng.getrandbits(64)) for _ in range(5)]
    lines[20][LINE_WORDS - 1].eol = False
    lines[20][-1].eol = True

    # sol inside a line
    lines[29] = lines[29][:15]

    # stray sos without sol
    lines[40][7].sos = True

    # word without sol between lines
    lines[50].insert(0, ReferenceWord(rng.getrandbits(64)))

    # one-word line
    lines[60] = lines[60][:1]
    lines[60][0].eol = True

    # last line short, with eos
    lines[-1] = lines[-1][:3]
    lines[-1][-1].eol = True
    lines[-1][-1].eos = True

    return [word for line in lines for word in line]


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)

    words = []
    words += [ReferenceWord(rng.getrandbits(64), eol=True)]
    words += faulty_stripe(rng, 0, 100)
    words += clean_stripe(rng, 1, 30)
    words += clean_stripe(rng, 2, 5)
    words += clean_stripe(rng, 3, 50, ended=False)
    words += clean_stripe(rng, 0, 26)

    checker = InputChecker()
    for word in words:
        checker.push(word)
    status = checker.status
    stripes = [s for s in checker.stripes if s.ended]

    offsets = []
    tiles = []
    claims = []
    wrong_sos = 40
    for stripe in stripes:
        image = np.array(stripe.lines, dtype=np.int64)
        height = len(image)
        bands = band_count(height)
        for band in range(bands):
            claims.append((min(BAND_LINES, height - BAND_LINES * band), band == 0, band == bands - 1))
            for column in range(TILES_PER_BAND):
                number = band * TILES_PER_BAND + column
                sos = number == 0
                if len(offsets) == wrong_sos:
                    sos = True
                if sos != (number == 0):
                    status |= MARKER
                offset = Offset(rng.randrange(-1300, 1300), rng.randrange(-1300, 1300), sos,
                                stripe.number)
                if len(offsets) in EDGES:
                    offset.dx, offset.dy = EDGES[len(offsets)]
                dx, dy, saturated = apply_global(offset, GLOBAL_DX, GLOBAL_DY)
                if saturated:
                    status |= SATURATED
                offsets.append(offset)
                tile = cut_tile(image, band, column) - 128
                tiles.append((band, column, dx & 0xFFF, dy & 0xFFF, tile.flatten() & 0xFF))

    with open(out / "ref.hex", "w") as handle:
        for word in words:
            handle.write(f"{word.pack():018x}\n")
    with open(out / "off.hex", "w") as handle:
        for offset in offsets:
            handle.write(f"{offset.pack():07x}\n")
    with open(out / "tiles_head.hex", "w") as handle:
        for band, column, dx, dy, _ in tiles:
            handle.write(f"{band:03x}{column:01x}{dx:03x}{dy:03x}\n")
    with open(out / "tiles_pix.hex", "w") as handle:
        for *_, pixels in tiles:
            for value in pixels:
                handle.write(f"{int(value):02x}\n")
    with open(out / "claims.hex", "w") as handle:
        for lines, first, last in claims:
            handle.write(f"{lines:02x}{int(first)}{int(last)}\n")
    with open(out / "counts.txt", "w") as handle:
        handle.write(f"+words={len(words)} +offsets={len(offsets)} +tiles={len(tiles)} "
                     f"+claims={len(claims)} +status={status} +global_dx={GLOBAL_DX & 0xFFF} "
                     f"+global_dy={GLOBAL_DY & 0xFFF}\n")


if __name__ == "__main__":
    main()
