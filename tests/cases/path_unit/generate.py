#!/usr/bin/env python3
"""Writes the transform_path unit cases: two tiles per case, inputs and the expected inverse row output."""

import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))

from model.numerics import transform_tile  # noqa: E402


def tiles(rng):
    noise = rng.integers(0, 256, (32, 32))
    # full-swing edges and a checkerboard stress the headroom
    pattern = np.where((np.arange(32)[:, None] // 3 + np.arange(32)[None, :] // 5) % 2, 255, 0)
    pattern[::7, :] = 255 - pattern[::7, :]
    return [noise, pattern]


def write_case(width, blur, rng):
    name = f"w{width}_{'blur' if blur else 'base'}"
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    offsets = [(int(rng.integers(-1024, 1025)), int(rng.integers(-1024, 1025))), (128, -1024)]
    gains = None
    if blur:
        gains = [[int(g) for g in rng.integers(0, 32769, 16)], [32768] * 15 + [16384]]
    pixel_lines = []
    offset_lines = []
    gain_lines = []
    expected_lines = []
    for index, tile in enumerate(tiles(rng)):
        dx, dy = offsets[index]
        gain = gains[index] if blur else None
        _, passes = transform_tile(tile, dx, dy, gain, width=width, passes=True)
        pixel_lines += [f"{(int(p) - 128) & 0xFF:02x}" for p in tile.flatten()]
        offset_lines += [f"{dx & 0xFFF:03x}", f"{dy & 0xFFF:03x}"]
        gain_lines += [f"{g:04x}" for g in (gain or [32768] * 16)]
        expected_lines += [f"{int(c) & 0xFFFF:04x}" for c in passes["real"].flatten()]
    (folder / "pixels.hex").write_text("\n".join(pixel_lines) + "\n")
    (folder / "offsets.hex").write_text("\n".join(offset_lines) + "\n")
    (folder / "gains.hex").write_text("\n".join(gain_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected_lines) + "\n")


rng = np.random.default_rng(20)
for width in (14, 15, 16):
    for blur in (False, True):
        write_case(width, blur, rng)
