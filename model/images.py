import numpy as np

from model.stripe import STRIPE_WIDTH


def _blur(image, passes=2):
    for _ in range(passes):
        image = (np.roll(image, 1, 0) + 2 * image + np.roll(image, -1, 0)) / 4
        image = (np.roll(image, 1, 1) + 2 * image + np.roll(image, -1, 1)) / 4
    return image


def natural(rng, height, width=STRIPE_WIDTH):
    """Pattern-like scene: shaded background, blurred rectangles, discs, lines and grain."""
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    image = 90 + 40 * np.sin(x / 37 + rng.uniform(0, 6)) + 30 * np.cos(y / 23 + rng.uniform(0, 6))
    for _ in range(6):
        x0, y0 = rng.uniform(0, width), rng.uniform(0, height)
        w, h = rng.uniform(6, 50), rng.uniform(4, 30)
        image[(abs(x - x0) < w / 2) & (abs(y - y0) < h / 2)] = rng.uniform(20, 240)
    for _ in range(4):
        x0, y0, r = rng.uniform(0, width), rng.uniform(0, height), rng.uniform(3, 14)
        image[(x - x0) ** 2 + (y - y0) ** 2 < r * r] = rng.uniform(0, 255)
    pitch = rng.uniform(3, 7)
    band = (y > height * 0.4) & (y < height * 0.6)
    image[band] += 40 * np.sign(np.sin(2 * np.pi * x[band] / pitch))
    image = _blur(image, 1) + rng.normal(0, 3, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def gradient(height, width=STRIPE_WIDTH):
    y, x = np.mgrid[0:height, 0:width]
    return np.clip(x * 255 // (width - 1) * 3 // 4 + y * 2, 0, 255).astype(np.int64)


def edges(height, width=STRIPE_WIDTH):
    y, x = np.mgrid[0:height, 0:width]
    image = np.where(((x // 17) + (y // 11)) % 2 == 0, 16, 240)
    image[(x + 2 * y) % 50 < 4] = 128
    return image.astype(np.int64)


def lines(height, width=STRIPE_WIDTH):
    y, x = np.mgrid[0:height, 0:width]
    image = np.where(x % 4 < 2, 30, 220)
    image[y % 6 == 0] = 250
    image[:, 100:] = np.where(((x + y) % 3 == 0)[:, 100:], 0, 200)
    return image.astype(np.int64)


def noise(rng, height, width=STRIPE_WIDTH):
    return rng.integers(0, 256, (height, width)).astype(np.int64)
