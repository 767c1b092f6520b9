"""Frames and expected bins for the forward engine harness (forward_transform_tb)."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.numerics import (POINTS, SCALE_COLUMN_FORWARD, SCALE_ROW_FORWARD, RangeError,  # noqa: E402
                            forward)

GAPS = (0, 0, 0, 1, 2, 7, 15, 16, 17, 31, 45)


def random_frame(rng, row, limit):
    # the 14-bit engine must not overflow, so a frame the model rejects is drawn again
    while True:
        frame = [(int(re), int(im)) for re, im in rng.integers(-limit, limit, (POINTS, 2))]
        try:
            forward(frame, SCALE_ROW_FORWARD if row else SCALE_COLUMN_FORWARD)
        except RangeError:
            continue
        return frame


def frames(rng):
    # row frames of centred pixels, back to back as the tile former sends them
    for index in range(4):
        yield (3 if index == 0 else 0), 0, [(int(p), 0) for p in rng.integers(-128, 128, POINTS)]

    # row frames with imaginary parts, which only this harness sends
    # The first three give negative imaginary differences at F1, whose inputs in a tile's row pass are real.
    yield 0, 0, [(0, -1)] + [(0, 0)] * 15 + [(0, 1)] + [(0, 0)] * 15
    yield 5, 0, [(0, n) for n in range(POINTS)]
    yield 0, 0, [(16 - n, n - 16) for n in range(POINTS)]
    for _ in range(12):
        yield int(rng.choice(GAPS)), 0, random_frame(rng, True, 128)

    # column frames
    for _ in range(8):
        yield int(rng.choice(GAPS)), 1, random_frame(rng, False, 4096)

    # passes alternating frame by frame
    for index in range(10):
        row = index % 2 == 0
        yield 0, (0 if row else 1), random_frame(rng, row, 128 if row else 4096)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(12)

    headers = []
    samples = []
    expected = []
    for gap, column, frame in frames(rng):
        tag = int(rng.integers(0, 32))
        bins = forward(frame, SCALE_COLUMN_FORWARD if column else SCALE_ROW_FORWARD)
        headers.append(f"{gap:04x}{column:01x}{tag:02x}")
        samples += [f"{re & 0xFFFF:04x}{im & 0xFFFF:04x}" for re, im in frame]
        expected += [f"{re & 0xFFFF:04x}{im & 0xFFFF:04x}" for re, im in bins]

    (out / "frames.hex").write_text("\n".join(headers) + "\n")
    (out / "samples.hex").write_text("\n".join(samples) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    (out / "counts.txt").write_text(f"+frames={len(headers)}\n")


if __name__ == "__main__":
    main()
