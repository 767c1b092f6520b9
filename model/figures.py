import math
import sys

import numpy as np

from model import images
from model.make_cases import build, register_gains
from model.numerics import Probe, RangeError, transform_tile
from model.stripe import OFFSET_LIMIT, apply_global, band_count, resample_stripe, TILES_PER_BAND

COMMAND = "python3 -m model.figures"
WIDTHS = (14, 15, 16)
FULL_SIGNED = np.fft.fftfreq(32, 1 / 32)


def factor_grid(dx, dy, gains=None):
    """Full 32x32 spectrum factor [v][u] in double precision, Nyquist bins by their cosine."""
    fx = np.exp(-2j * np.pi * FULL_SIGNED * dx / 8192)
    fy = np.exp(-2j * np.pi * FULL_SIGNED * dy / 8192)
    fx[16] = math.cos(math.pi * dx / 256)
    fy[16] = math.cos(math.pi * dy / 256)
    grid = np.outer(fy, fx)
    if gains is not None:
        radius = np.minimum(15, np.floor(np.sqrt(np.add.outer(FULL_SIGNED ** 2, FULL_SIGNED ** 2))
                                        + 1e-9)).astype(int)
        grid = grid * (np.array([min(g, 32768) for g in gains]) / 32768)[radius]
    return grid


def float_tile(tile, dx, dy, gains=None):
    x = np.asarray(tile, dtype=np.float64) - 128
    y = np.real(np.fft.ifft2(np.fft.fft2(x) * factor_grid(dx, dy, gains))) + 128
    return np.clip(y, 0, 4095 / 16)


def fixed_tile(width, gains=None):
    return lambda tile, dx, dy: np.asarray(transform_tile(tile.tolist(), dx, dy, gains, width)) / 16


def float_stripe(image, offsets, gains=None):
    return resample_stripe(image, offsets, lambda tile, dx, dy: float_tile(tile, dx, dy, gains))


def error_figures(pairs):
    errors = np.concatenate([(a - b).ravel() for a, b in pairs])
    return math.sqrt(np.mean(errors ** 2)), np.abs(errors).max()


def testbench_sets():
    sets = []
    for name, case in build(np.random.default_rng(2024)).items():
        if name == "errors":
            continue
        global_offset = case.get("global", (0, 0))
        for index, stripe in enumerate(case["stripes"]):
            offsets = [apply_global(o, *global_offset)[:2] for o in stripe["offsets"]]
            sets.append((f"{name} s{index}", stripe["image"], offsets,
                         register_gains(case.get("gains"))))
    return sets


def natural_sets():
    rng = np.random.default_rng(7)
    height = 48
    count = band_count(height) * TILES_PER_BAND
    offsets = [tuple(int(v) for v in rng.integers(-OFFSET_LIMIT, OFFSET_LIMIT + 1, 2))
               for _ in range(count)]
    scenes = [("natural", images.natural(rng, height)), ("gradient", images.gradient(height)),
              ("edges", images.edges(height)), ("lines", images.lines(height)),
              ("noise", images.noise(rng, height))]
    return [(name, image, offsets, None) for name, image in scenes]


def accuracy(report):
    groups = {"testbench": testbench_sets(), "natural": natural_sets()}
    references = {name: [float_stripe(image, offsets, gains) for _, image, offsets, gains in sets]
                  for name, sets in groups.items()}
    for width in WIDTHS:
        for name, sets in groups.items():
            pairs = []
            for (label, image, offsets, gains), reference in zip(sets, references[name]):
                fixed = resample_stripe(image, offsets, fixed_tile(width, gains))
                pairs.append((fixed, reference))
                rms, peak = error_figures([pairs[-1]])
                report(f"accuracy W={width} {name} {label}: rms {rms:.3f} peak {peak:.3f} steps")
            rms, peak = error_figures(pairs)
            report(f"accuracy W={width} {name} all: rms {rms:.3f} peak {peak:.3f} steps")


def impulse_sign_tile(dx, dy, gains, polarity):
    """Tile of 0 and 255 that drives output pixel (16, 16) to its extreme."""
    response = np.real(np.fft.ifft2(factor_grid(dx, dy, gains)))
    rows, columns = np.mgrid[0:32, 0:32]
    weight = response[(16 - rows) % 32, (16 - columns) % 32]
    return np.where(polarity * weight > 0, 255, 0)


def kernel_sum(dx):
    response = np.real(np.fft.ifft(factor_grid(dx, 0)[0]))
    return np.abs(response).sum()


ADVERSARIAL_GAINS = {
    "unity": None,
    "alternating": [32768 if r % 2 == 0 else 0 for r in range(16)],
    "high-pass": [0 if r < 6 else 32768 for r in range(16)],
    "band-pass": [32768 if 4 <= r <= 9 else 0 for r in range(16)],
    "single ring": [32768 if r == 8 else 0 for r in range(16)],
    "worst rings": [32768 if r in (0, 3, 4, 6, 8, 10, 12, 13, 15) else 0 for r in range(16)],
}
HEADROOM_OFFSETS = [(0, 0), (128, 128), (128, 0), (-128, 128), (64, 192), (1024, 1024),
                    (-1024, 384), (37, -301)]


def headroom_tiles():
    rows, columns = np.mgrid[0:32, 0:32]
    yield "all-0", np.zeros((32, 32), int), None
    yield "all-255", np.full((32, 32), 255), None
    yield "checkerboard 1", np.where((rows + columns) % 2 == 0, 255, 0), None
    yield "checkerboard 2", np.where((rows // 2 + columns // 2) % 2 == 0, 255, 0), None
    yield "columns 1", np.where(columns % 2 == 0, 255, 0), None
    yield "rows 1", np.where(rows % 2 == 0, 255, 0), None
    yield "step", np.where(columns < 16, 255, 0), None
    for gain_name, gains in ADVERSARIAL_GAINS.items():
        for dx, dy in HEADROOM_OFFSETS:
            for polarity in (1, -1):
                yield (f"kernel {gain_name} ({dx},{dy}) {'+' if polarity > 0 else '-'}",
                       impulse_sign_tile(dx, dy, gains, polarity), gains)


def headroom_run(width, unity_only):
    probe = Probe()
    overflows = []
    for name, tile, gains in headroom_tiles():
        if unity_only and gains is not None:
            continue
        if gains is not None:
            gain_sets = [gains]
        elif unity_only:
            gain_sets = [None]
        else:
            gain_sets = list(ADVERSARIAL_GAINS.values())
        for gain in gain_sets:
            for dx, dy in HEADROOM_OFFSETS:
                try:
                    transform_tile(tile.tolist(), dx, dy, gain, width, probe=probe)
                except RangeError as error:
                    overflows.append(f"{name} ({dx},{dy}): {error}")
    return probe.peak, overflows


def pass_of(stage):
    words = stage.split(" ")
    return " ".join(words[:2] if words[0] in ("forward", "inverse", "phase") else words[:1])


def headroom(report):
    report(f"headroom: half-pixel kernel absolute sum {kernel_sum(128):.3f}, "
           f"square {kernel_sum(128) ** 2:.2f}")
    for width in WIDTHS:
        full = 1 << (width - 1)
        for label, unity_only in (("unity gains", True), ("all gain tables", False)):
            peaks, overflows = headroom_run(width, unity_only)
            passes = {}
            for stage, value in peaks.items():
                limit = 2 * full if stage.endswith(" sum") else full
                if not unity_only:
                    report(f"headroom W={width} {stage}: peak {value} of {limit}, "
                           f"margin {limit / max(value, 1):.3f}")
                if not stage.endswith(" sum"):
                    passes[pass_of(stage)] = max(passes.get(pass_of(stage), 0), value)
            for name, value in passes.items():
                report(f"headroom W={width} {label} pass {name}: peak {value} of {full}, "
                       f"margin {full / max(value, 1):.3f}")
            report(f"headroom W={width} {label} overflows: {len(overflows)}")
            for line in overflows[:5]:
                report(f"headroom W={width} {label} overflow {line}")


def whole_stripe_shift(image, dx, dy, pad=32):
    padded = np.pad(np.asarray(image, dtype=np.float64) - 128, pad, mode="edge")
    height, width = padded.shape
    ky = np.fft.fftfreq(height, 1 / height)
    kx = np.fft.fftfreq(width, 1 / width)
    fy = np.exp(-2j * np.pi * ky * dy / 256 / height)
    fx = np.exp(-2j * np.pi * kx * dx / 256 / width)
    if height % 2 == 0:
        fy[height // 2] = math.cos(math.pi * dy / 256)
    if width % 2 == 0:
        fx[width // 2] = math.cos(math.pi * dx / 256)
    shifted = np.real(np.fft.ifft2(np.fft.fft2(padded) * np.outer(fy, fx))) + 128
    return np.clip(shifted[pad:-pad, pad:-pad], 0, 4095 / 16)


def edge_error(report):
    rng = np.random.default_rng(11)
    height = 48
    scenes = [("natural", images.natural(rng, height)), ("gradient", images.gradient(height)),
              ("edges", images.edges(height)), ("lines", images.lines(height)),
              ("noise", images.noise(rng, height))]
    count = band_count(height) * TILES_PER_BAND
    border = 8
    for dx, dy in ((0, 0), (128, 128), (64, -192), (1024, -1024), (-300, 77)):
        pairs, interior = [], []
        for name, image in scenes:
            tiled = float_stripe(image, [(dx, dy)] * count)
            whole = whole_stripe_shift(image, dx, dy)
            pairs.append((tiled, whole))
            interior.append((tiled[border:-border, border:-border],
                             whole[border:-border, border:-border]))
            rms, peak = error_figures([interior[-1]])
            report(f"edge error ({dx},{dy}) {name}: rms {rms:.3f} peak {peak:.3f} steps "
                   f"away from the stripe border")
        rms, peak = error_figures(pairs)
        inner_rms, inner_peak = error_figures(interior)
        report(f"edge error ({dx},{dy}) all: rms {inner_rms:.3f} peak {inner_peak:.3f} steps "
               f"away from the stripe border, rms {rms:.3f} peak {peak:.3f} steps with it")


def main():
    def report(line):
        print(line, flush=True)

    report(COMMAND)
    sections = sys.argv[1:] or ["accuracy", "headroom", "edge"]
    if "accuracy" in sections:
        accuracy(report)
    if "headroom" in sections:
        headroom(report)
    if "edge" in sections:
        edge_error(report)


if __name__ == "__main__":
    main()
