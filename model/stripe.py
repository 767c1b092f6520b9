from dataclasses import dataclass, field

import numpy as np

from model.numerics import TRANSFORM_WIDTH, transform_tile

STRIPE_WIDTH = 200
LINE_WORDS = 25
OUTPUT_LINE_WORDS = 50
BAND_LINES = 24
TILES_PER_BAND = 9
TILE = 32
MARGIN = 4
OFFSET_LIMIT = 1024

SATURATED = 1
LINE_LENGTH = 2
MARKER = 4


@dataclass
class ReferenceWord:
    data: int
    sol: bool = False
    eol: bool = False
    sos: bool = False
    eos: bool = False
    stripe: int = 0

    def pack(self):
        return (self.data | self.sol << 64 | self.eol << 65 | self.sos << 66 | self.eos << 67
                | (self.stripe & 3) << 68)


@dataclass
class Offset:
    dx: int
    dy: int
    sos: bool = False
    stripe: int = 0

    def pack(self):
        return ((self.dx & 0xFFF) | (self.dy & 0xFFF) << 12 | self.sos << 24
                | (self.stripe & 3) << 25)


@dataclass
class OutputWord:
    data: int
    sol: bool = False
    eol: bool = False
    sos: bool = False
    eos: bool = False

    def pack(self):
        return self.data | self.sol << 48 | self.eol << 49 | self.sos << 50 | self.eos << 51


@dataclass
class Stripe:
    number: int
    lines: list = field(default_factory=list)
    ended: bool = False


def pack_pixels(pixels):
    return sum(int(p) << (8 * i) for i, p in enumerate(pixels))


def unpack_pixels(data):
    return [(data >> (8 * i)) & 0xFF for i in range(8)]


def line_words(pixels, first=False, last=False, number=0):
    words = [ReferenceWord(pack_pixels(pixels[8 * w:8 * w + 8])) for w in range(LINE_WORDS)]
    words[0].sol = True
    words[-1].eol = True
    if first:
        words[0].sos = True
        words[0].stripe = number
    if last:
        words[-1].eos = True
    return words


def stripe_words(image, number):
    words = []
    for y, row in enumerate(image):
        words += line_words(row, y == 0, y == len(image) - 1, number)
    return words


class InputChecker:
    """Line and stripe checks of the reference port."""

    def __init__(self):
        self.stripes = []
        self.status = 0
        self.stripe = None
        self.line = None
        self.overlong = False

    def _close_line(self):
        if len(self.line) < LINE_WORDS:
            self.status |= LINE_LENGTH
            self.line += [0] * (LINE_WORDS - len(self.line))
        pixels = []
        for data in self.line:
            pixels += unpack_pixels(data)
        self.stripe.lines.append(pixels)
        self.line = None
        self.overlong = False

    def _close_stripe(self):
        self.stripe.ended = True
        self.stripe = None

    def push(self, word):
        sos, eos = word.sos, word.eos

        # markers that need their line marker are ignored
        if sos and not word.sol:
            self.status |= MARKER
            sos = False
        if eos and not word.eol:
            self.status |= MARKER
            eos = False

        # sol inside a line ends that line as a short one
        if word.sol and self.line is not None:
            self._close_line()

        if sos:
            if self.stripe is not None:
                self.status |= MARKER
                self._close_stripe()
            self.stripe = Stripe(word.stripe)
            self.stripes.append(self.stripe)

        if self.stripe is None or (self.line is None and not word.sol):
            self.status |= MARKER
            return

        if word.sol:
            self.line = []
        if len(self.line) < LINE_WORDS:
            self.line.append(word.data)
        elif not self.overlong:
            self.overlong = True
            self.status |= LINE_LENGTH

        if word.eol:
            self._close_line()
            if eos:
                self._close_stripe()


def apply_global(offset, global_dx, global_dy):
    saturated = False
    values = []
    for value in (offset.dx + global_dx, offset.dy + global_dy):
        if abs(value) > OFFSET_LIMIT:
            saturated = True
            value = max(-OFFSET_LIMIT, min(OFFSET_LIMIT, value))
        values.append(value)
    return values[0], values[1], saturated


def band_count(line_count):
    return -(-line_count // BAND_LINES)


def cut_tile(image, band, tile):
    height = image.shape[0]
    rows = np.clip(np.arange(TILE) + BAND_LINES * band - MARGIN, 0, height - 1)
    columns = np.clip(np.arange(TILE) + BAND_LINES * tile - MARGIN, 0, STRIPE_WIDTH - 1)
    return image[np.ix_(rows, columns)]


def resample_stripe(image, offsets, transform):
    """Tiled resampling of one stripe; transform(tile, dx, dy) returns 32x32 values."""
    image = np.asarray(image)
    height = image.shape[0]
    output = np.zeros((height, STRIPE_WIDTH), dtype=np.float64)
    index = 0
    for band in range(band_count(height)):
        lines = min(BAND_LINES, height - BAND_LINES * band)
        for tile in range(TILES_PER_BAND):
            dx, dy = offsets[index]
            index += 1
            result = np.asarray(transform(cut_tile(image, band, tile), dx, dy))
            columns = min(BAND_LINES, STRIPE_WIDTH - BAND_LINES * tile)
            output[BAND_LINES * band:BAND_LINES * band + lines,
                   BAND_LINES * tile:BAND_LINES * tile + columns] = \
                result[MARGIN:MARGIN + lines, MARGIN:MARGIN + columns]
    return output


def output_words(output):
    words = []
    height = len(output)
    for y, row in enumerate(output):
        for w in range(OUTPUT_LINE_WORDS):
            data = sum(int(row[4 * w + i]) << (12 * i) for i in range(4))
            words.append(OutputWord(data, sol=w == 0, eol=w == OUTPUT_LINE_WORDS - 1,
                                    sos=y == 0 and w == 0,
                                    eos=y == height - 1 and w == OUTPUT_LINE_WORDS - 1))
    return words


def run_stripes(words, offsets, global_offset=(0, 0), gains=None, width=TRANSFORM_WIDTH):
    """Whole reference and offset streams as the design processes them.

    Returns the output words of every ended stripe, one list per stripe, and the STATUS flags.
    """
    checker = InputChecker()
    for word in words:
        checker.push(word)
    status = checker.status

    results = []
    queue = list(offsets)
    for stripe in checker.stripes:
        if not stripe.ended or not stripe.lines:
            continue
        image = np.array(stripe.lines, dtype=np.int64)
        tiles = band_count(len(image)) * TILES_PER_BAND
        taken, queue = queue[:tiles], queue[tiles:]
        if len(taken) < tiles:
            raise ValueError("fewer offsets than tiles")
        effective = []
        for number, offset in enumerate(taken):
            if offset.sos != (number == 0):
                status |= MARKER
            dx, dy, saturated = apply_global(offset, *global_offset)
            if saturated:
                status |= SATURATED
            effective.append((dx, dy))
        output = resample_stripe(
            image, effective,
            lambda tile, dx, dy: transform_tile(tile.tolist(), dx, dy, gains, width))
        results.append(output_words(output.astype(np.int64)))
    return results, status
