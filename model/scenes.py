"""Seeded test scenes for the DMSC block, as raw 12-bit sensor frames."""

import numpy as np

WIDTH = 2048
KINDS = ("mixed", "texture", "rectangles", "gradient", "edges", "flat")
KEY_PIXELS = (0x3E9, 0xC5A)


def gratings(rng, height, width, count, period_low, period_high):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    field = np.zeros((height, width))
    for _ in range(count):
        angle = rng.uniform(0, np.pi)
        period = rng.uniform(period_low, period_high)
        phase = rng.uniform(0, 2 * np.pi)
        weight = rng.uniform(0.3, 1.0)
        field += weight * np.sin(2 * np.pi * (x * np.cos(angle) + y * np.sin(angle))
                                 / period + phase)
    field -= field.min()
    return field / max(field.max(), 1e-9)


def tint(rng, height, width, variation=0.25):
    """Slowly varying colour balance, one factor a channel."""
    x = np.arange(width, dtype=np.float64)
    factors = np.empty((height, width, 3))
    for channel in range(3):
        base = rng.uniform(0.5, 1.0)
        swing = rng.uniform(0, variation)
        period = rng.uniform(200, 900)
        phase = rng.uniform(0, 2 * np.pi)
        factors[:, :, channel] = base + swing * np.sin(2 * np.pi * x / period + phase)
    return factors


def textured(rng, height, width):
    luma = 0.1 + 0.8 * gratings(rng, height, width, 4, 6, 120)
    return luma[:, :, None] * tint(rng, height, width)


def rectangles(rng, height, width):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    background = 0.2 + 0.5 * x / width + 0.1 * y / max(height, 1)
    rgb = background[:, :, None] * tint(rng, height, width)
    for _ in range(width // 24):
        top = rng.integers(-4, height)
        left = rng.integers(-16, width)
        rgb[max(top, 0):top + rng.integers(2, height + 4),
            max(left, 0):left + rng.integers(3, 80)] = rng.uniform(0.0, 1.0, 3)
    return rgb


def gradient(rng, height, width):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    angle = rng.uniform(0, 2 * np.pi)
    ramp = (x * np.cos(angle) + 40 * y * np.sin(angle)) / width
    ramp = (ramp - ramp.min()) / max(np.ptp(ramp), 1e-9)
    return (0.05 + 0.9 * ramp)[:, :, None] * tint(rng, height, width)


def border_edges(rgb, height, width, rng):
    """Hard stripes on the stripe's outer columns and the first and last tile rows."""
    bright = rng.uniform(0.85, 1.0, 3)
    for column in (0, 2, width - 3, width - 1):
        rgb[:, column] = bright
    for column in (1, 3, width - 4, width - 2):
        rgb[:, column] = 0.0
    columns = slice(4, width - 4)
    rgb[0, columns] = bright
    rgb[1, columns] *= 0.1
    rgb[2, columns] = bright * 0.9
    rgb[height - 1, columns] = 0.0
    rgb[height - 2, columns] = bright
    rgb[height - 3, columns] *= 0.05
    rgb[height - 4, columns] = bright * 0.8
    edge = rng.integers(8, 40)
    rgb[:, 4:4 + edge] = rgb[:, 4:4 + edge] * 0.1
    rgb[:, width - 4 - edge:width - 4] = np.maximum(rgb[:, width - 4 - edge:width - 4], 0.9)
    return rgb


def mixed(rng, height, width):
    rgb = textured(rng, height, width)
    quiet = np.zeros((height, width), dtype=bool)
    cuts = np.sort(rng.choice(np.arange(16, width // 4 - 16), 7, replace=False)) * 4
    bands = list(zip(np.concatenate(([0], cuts)), np.concatenate((cuts, [width]))))
    order = ["texture", "rectangles", "flat", "saturated", "black", "constant_pan",
             "gradient", "texture"]
    for (left, right), kind in zip(bands, order):
        span = right - left
        if kind == "rectangles":
            rgb[:, left:right] = rectangles(rng, height, span)
        elif kind == "gradient":
            rgb[:, left:right] = gradient(rng, height, span)
        elif kind == "flat":
            rgb[:, left:right] = rng.uniform(0.2, 0.7, 3)
            quiet[:, left:right] = True
        elif kind == "saturated":
            rgb[:, left:right] = 2.0
        elif kind == "black":
            rgb[:, left:right] = 0.0
            quiet[:, left:right] = True
        elif kind == "constant_pan":
            x = np.arange(span, dtype=np.float64)
            hue = 2 * np.pi * x / rng.uniform(30, 200)
            level = rng.uniform(0.3, 0.6)
            for channel in range(3):
                rgb[:, left:right, channel] = level * (
                    1 + 0.4 * np.sin(hue + 2 * np.pi * channel / 3))
            quiet[:, left:right] = True
    return border_edges(rgb, height, width, rng), quiet


def flat(rng, height, width):
    rgb = np.empty((height, width, 3))
    quiet = np.ones((height, width), dtype=bool)
    cuts = np.sort(rng.choice(np.arange(4, width // 4 - 4), 5, replace=False)) * 4
    levels = [rng.uniform(0.0, 1.0, 3), np.zeros(3), np.full(3, 2.0),
              rng.uniform(0.0, 1.0, 3), np.full(3, 2.0), rng.uniform(0.0, 0.2, 3)]
    for (left, right), level in zip(zip(np.concatenate(([0], cuts)),
                                        np.concatenate((cuts, [width]))), levels):
        rgb[:, left:right] = level
    return rgb, quiet


def generate(kind, rng, height, width):
    if kind == "mixed":
        return mixed(rng, height, width)
    if kind == "flat":
        return flat(rng, height, width)
    quiet = np.zeros((height, width), dtype=bool)
    if kind == "texture":
        return textured(rng, height, width), quiet
    if kind == "rectangles":
        return rectangles(rng, height, width), quiet
    if kind == "gradient":
        return gradient(rng, height, width), quiet
    if kind == "edges":
        return border_edges(textured(rng, height, width), height, width, rng), quiet
    raise ValueError("unknown scene kind %s" % kind)


def sensor(rgb, quiet, rng, black_level):
    """Raw frame: colour sites see one channel, clear sites their sum."""
    height, width, _ = rgb.shape
    colour_codes = 2400.0 * rgb
    pan_codes = 0.6 * colour_codes.sum(axis=2)
    codes = pan_codes.copy()
    row_phase = np.arange(height) % 4
    column_phase = np.arange(width) % 4
    for (dy, dx), channel in (((1, 1), 0), ((1, 2), 1), ((2, 1), 1), ((2, 2), 2)):
        rows = row_phase == dy
        columns = column_phase == dx
        codes[np.ix_(rows, columns)] = colour_codes[np.ix_(rows, columns)][:, :, channel]
    noise = rng.normal(0, 1, codes.shape) * np.sqrt(4 + 0.25 * np.maximum(codes, 0))
    codes = np.where(quiet, codes, codes + noise)
    raw = np.clip(np.rint(codes) + black_level, 0, 4095).astype(np.int64)
    return avoid_key(raw)


def avoid_key(raw):
    """Move a pixel pair off the packet key, so a stray line start is never a packet."""
    pairs = raw.reshape(raw.shape[0], -1, 2)
    hits = (pairs[:, :, 0] == KEY_PIXELS[0]) & (pairs[:, :, 1] == KEY_PIXELS[1])
    pairs[:, :, 0][hits] += 1
    return raw


def scene(kind, height, seed, black_level=0):
    rng = np.random.default_rng([seed, KINDS.index(kind), height])
    rgb, quiet = generate(kind, rng, height, WIDTH)
    return sensor(rgb, quiet, rng, black_level)


def corrected(raw, black_level=0):
    return np.maximum(np.asarray(raw, dtype=np.int64) - black_level, 0)
