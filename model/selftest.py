import argparse
import re
import sys
from pathlib import Path

import numpy as np

from model import numerics, stripe
from model.numerics import BITREV, forward, inverse, transform_tile

# limits on a zero-offset tile, in input steps
ZERO_OFFSET_LIMIT = {14: (1.5, 16.0), 15: (0.8, 8.0), 16: (0.4, 4.0)}


def as_complex(frame):
    return np.array([re + 1j * im for re, im in frame])


def random_frames(rng, count, amplitude):
    for _ in range(count):
        yield (rng.integers(-amplitude, amplitude, 32)
               + 1j * rng.integers(-amplitude, amplitude, 32))


def check_exact_engines(rng, failures):
    worst_forward = worst_inverse = 0.0
    for x in random_frames(rng, 50, 1000):
        frame = [(float(v.real), float(v.imag)) for v in x]
        spectrum = as_complex(forward(frame, (0,) * 5, exact=True))
        worst_forward = max(worst_forward, np.abs(spectrum - np.fft.fft(x)[BITREV]).max())
        shuffled = [(float(v.real), float(v.imag)) for v in x[BITREV]]
        samples = as_complex(inverse(shuffled, (0,) * 5, exact=True))
        worst_inverse = max(worst_inverse, np.abs(samples - 32 * np.fft.ifft(x)).max())
    print(f"exact forward against numpy fft: {worst_forward:.2e}")
    print(f"exact inverse against 32 ifft: {worst_inverse:.2e}")
    if worst_forward > 1e-9 or worst_inverse > 1e-9:
        failures.append("exact engine differs from numpy")


def check_integer_engines(rng, failures):
    # rounding of 13 products and no scaling stays within a few counts
    worst_forward = worst_inverse = 0.0
    for x in random_frames(rng, 200, 400):
        frame = [(int(v.real), int(v.imag)) for v in x]
        spectrum = as_complex(forward(frame, (0,) * 5))
        worst_forward = max(worst_forward, np.abs(spectrum - np.fft.fft(x)[BITREV]).max())
        samples = as_complex(inverse([frame[p] for p in BITREV], (0,) * 5))
        worst_inverse = max(worst_inverse, np.abs(samples - 32 * np.fft.ifft(x)).max())
    print(f"integer forward against numpy fft: {worst_forward:.2f} counts")
    print(f"integer inverse against 32 ifft: {worst_inverse:.2f} counts")
    if worst_forward > 6 or worst_inverse > 6:
        failures.append("integer engine error above 6 counts")


def check_tables(failures):
    for e, (re, im) in enumerate(numerics.TWIDDLE):
        angle = 2 * np.pi * e / 32
        if abs(re - 16384 * np.cos(angle)) > 0.5 or abs(im - 16384 * np.sin(angle)) > 0.5:
            failures.append(f"twiddle {e} is not the rounded value")
    for phase in range(0, 8192, 7):
        re, im = numerics.phasor(phase)
        angle = 2 * np.pi * phase / 8192
        if abs(re - 16384 * np.cos(angle)) > 2 or abs(im + 16384 * np.sin(angle)) > 2:
            failures.append(f"phasor {phase} off by more than 2 counts")
            break


def check_zero_offset(rng, failures):
    y, x = np.mgrid[0:32, 0:32]
    tiles = [rng.integers(0, 256, (32, 32)),
             np.clip(128 + 100 * np.sin(x / 5.0) * np.cos(y / 7.0), 0, 255).astype(int),
             (8 * x).clip(0, 255)]
    for width, (rms_limit, peak_limit) in ZERO_OFFSET_LIMIT.items():
        errors = np.concatenate([
            (np.array(transform_tile(tile.tolist(), 0, 0, width=width)) / 16 - tile).ravel()
            for tile in tiles])
        rms, peak = np.sqrt(np.mean(errors ** 2)), np.abs(errors).max()
        print(f"zero offset W={width}: rms {rms:.3f} peak {peak:.3f} steps")
        if rms > rms_limit or peak > peak_limit:
            failures.append(f"zero-offset tile at W={width} beyond {rms_limit} rms or {peak_limit} peak")


def check_unity_gain(rng, failures):
    tile = rng.integers(0, 256, (32, 32)).tolist()
    for dx, dy in ((0, 0), (128, -128), (-1024, 1024), (37, -301)):
        base = transform_tile(tile, dx, dy)
        blur = transform_tile(tile, dx, dy, gains=[32768] * 16)
        if base != blur:
            failures.append(f"unity gains differ from the base revision at ({dx}, {dy})")


def check_overflow_detected(failures):
    try:
        forward([(16383, 0)] * 32, (0,) * 5)
    except numerics.RangeError:
        print("overflow of a full-scale frame is detected")
        return
    failures.append("overflow passed unnoticed")


def check_stripe_rules(failures):
    image = np.arange(4 * 200).reshape(4, 200) % 251
    words = stripe.stripe_words(image, 2)

    def run(stream):
        checker = stripe.InputChecker()
        for word in stream:
            checker.push(word)
        return checker

    clean = run(words)
    if clean.status or len(clean.stripes) != 1 or clean.stripes[0].lines != image.tolist():
        failures.append("clean stripe not taken as sent")

    short = run(words[:20] + [stripe.ReferenceWord(0, eol=True)] + words[25:])
    padded = image[0].tolist()[:160] + [0] * 40
    if short.status != stripe.LINE_LENGTH or short.stripes[0].lines[0] != padded:
        failures.append("short line not padded with zero pixels")

    extra = [stripe.ReferenceWord(0xFF) for _ in range(5)]
    long = run(words[:24] + [stripe.ReferenceWord(words[24].data)] + extra[:4]
               + [stripe.ReferenceWord(0xFF, eol=True)] + words[25:])
    if long.status != stripe.LINE_LENGTH or long.stripes[0].lines != image.tolist():
        failures.append("long line not cut after 25 words")

    stray = run(words[:25] + [stripe.ReferenceWord(0x55)] + words[25:] + [words[3]])
    if stray.status != stripe.MARKER or stray.stripes[0].lines != image.tolist():
        failures.append("word outside a line or a stripe not dropped")

    marked = [stripe.ReferenceWord(w.data, w.sol, w.eol, w.sos, w.eos, w.stripe) for w in words]
    marked[30].eos = True
    marked[40].sos = True
    ignored = run(marked)
    if ignored.status != stripe.MARKER or ignored.stripes[0].lines != image.tolist():
        failures.append("sos without sol or eos without eol not ignored")

    if stripe.apply_global(stripe.Offset(1000, -1000), 25, -24) != (1024, -1024, True):
        failures.append("offset saturation")
    if stripe.apply_global(stripe.Offset(1000, -1000), 24, -24) != (1024, -1024, False):
        failures.append("offset at the limit flagged")
    print("stripe rules checked")


def check_width(failures):
    package = Path(__file__).resolve().parent.parent / "rtl" / "kinoite_pkg.sv"
    match = re.search(r"TRANSFORM_WIDTH\s*=\s*(\d+)", package.read_text())
    if match is None:
        failures.append("TRANSFORM_WIDTH not found in the RTL package")
    elif int(match.group(1)) != numerics.TRANSFORM_WIDTH:
        failures.append(f"TRANSFORM_WIDTH is {match.group(1)} in the RTL and {numerics.TRANSFORM_WIDTH} in the model")
    print("width checked against the RTL package")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.selftest")
    parser.add_argument("--fault", choices=["twiddle", "line"],
                        help="corrupt one twiddle factor or the line length to show that the test fails")
    arguments = parser.parse_args()
    if arguments.fault == "twiddle":
        numerics.TWIDDLE[3] = (numerics.TWIDDLE[3][0] + 300, numerics.TWIDDLE[3][1])
    if arguments.fault == "line":
        stripe.LINE_WORDS = 24

    rng = np.random.default_rng(20)
    failures = []
    check_width(failures)
    check_tables(failures)
    check_exact_engines(rng, failures)
    check_integer_engines(rng, failures)
    check_zero_offset(rng, failures)
    check_unity_gain(rng, failures)
    check_overflow_detected(failures)
    check_stripe_rules(failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print("selftest", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
