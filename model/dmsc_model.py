"""Bit-exact reference model of the DMSC block."""

import bisect
import sys

import numpy as np

K = 58
KEY = 0xC5A3E9
WIDTH = 2048
TILES = 512
BEATS = 1024
FLUSH_LINES = 12

LINE_ERROR = 1
FRAME_ERROR = 2
CONFIG_ERROR = 4
ERROR_DELAY = 3
RESET_SETTLE = 2

FRAME_LINES = 1
LINE_PERIOD = 2
BLACK_LEVEL = 3
VAR_EPSILON = 4

RESET_VALUES = {FRAME_LINES: 16, LINE_PERIOD: 1024, BLACK_LEVEL: 0, VAR_EPSILON: 64}

COLOUR_SITES = ((1, 1), (1, 2), (2, 1), (2, 2))
DIRECTIONS = ((0, 1), (1, 0), (1, 1), (1, -1))


def sat(value, low, high):
    return max(low, min(high, value))


def is_colour(y, x):
    return (y % 4, x % 4) in COLOUR_SITES


def legal(address, value):
    if address == FRAME_LINES:
        return 16 <= value <= 8192 and value % 4 == 0
    if address == LINE_PERIOD:
        return 1024 <= value <= 65535
    if address == BLACK_LEVEL:
        return 0 <= value <= 4095
    if address == VAR_EPSILON:
        return 0 <= value <= 65535
    return False


# Directional infill

def edge_access(E):
    """Edge-extended pixel access from a callable or a 2-D array."""
    if callable(E):
        return E
    image = np.asarray(E)
    last_row = image.shape[0] - 1
    last_column = image.shape[1] - 1

    def access(y, x):
        return int(image[sat(y, 0, last_row), sat(x, 0, last_column)])
    return access


def list_access(image):
    """Faster edge-extended access for whole-frame work."""
    rows = [list(map(int, row)) for row in image]
    last_row = len(rows) - 1
    last_column = len(rows[0]) - 1

    def access(y, x):
        return rows[sat(y, 0, last_row)][sat(x, 0, last_column)]
    return access


def infill_site(E, y, x):
    access = edge_access(E)
    if not is_colour(y, x):
        return access(y, x)

    best_gradient = None
    best_estimate = None
    for dy, dx in DIRECTIONS:
        samples = [(k, access(y + k * dy, x + k * dx))
                   for k in (-2, -1, 1, 2)
                   if not is_colour(y + k * dy, x + k * dx)]
        gradient = sum(abs(samples[i + 1][1] - samples[i][1])
                       for i in range(len(samples) - 1))
        ka, a = max(s for s in samples if s[0] < 0)
        kb, b = min(s for s in samples if s[0] > 0)
        da, db = -ka, kb
        if da == 1 and db == 1:
            estimate = (a + b + 1) >> 1
        elif da == 1 and db == 2:
            estimate = (2 * a + b + 1) // 3
        elif da == 2 and db == 1:
            estimate = (a + 2 * b + 1) // 3
        else:
            raise AssertionError("no pan neighbour pair at (%d, %d)" % (y, x))
        if best_gradient is None or gradient < best_gradient:
            best_gradient = gradient
            best_estimate = estimate
    return best_estimate


def dense_pan(img):
    image = np.asarray(img, dtype=np.int64)
    height = image.shape[0]
    access = list_access(image)
    pan = image.copy()
    for y in range(height):
        if y % 4 not in (1, 2):
            continue
        for tx in range(TILES):
            for x in (4 * tx + 1, 4 * tx + 2):
                pan[y, x] = infill_site(access, y, x)
    return pan


# Tile statistics

def stats_tile(img, T, tx):
    access = edge_access(img)
    last_row = 4 * T + 3

    def four_rows(y, x):
        return access(min(y, last_row), x)

    y0 = 4 * T + 1
    x0 = 4 * tx + 1
    red = access(y0, x0)
    blue = access(y0 + 1, x0 + 1)
    green = (access(y0, x0 + 1) + access(y0 + 1, x0) + 1) >> 1
    pan = (infill_site(access, y0, x0) + infill_site(access, y0, x0 + 1)
           + infill_site(four_rows, y0 + 1, x0)
           + infill_site(four_rows, y0 + 1, x0 + 1) + 2) >> 2
    return red, green, blue, pan


def stats_frame(img):
    image = np.asarray(img, dtype=np.int64)
    access = list_access(image)
    return [[stats_tile(access, T, tx) for tx in range(TILES)]
            for T in range(image.shape[0] // 4)]


def stats_word(R, G, B, P):
    return (R & 0xFFF) | (G & 0xFFF) << 12 | (B & 0xFFF) << 24 | (P & 0xFFF) << 36


# Regression solver

def recip(dn):
    if dn == 0:
        dn = 1
    e = dn.bit_length() - 1
    M = dn >> (e - 15) if e >= 15 else dn << (15 - e)
    index = (M >> 9) & 63
    S0 = (1 << 23) // (129 + 2 * index)
    error = (1 << 31) - M * S0
    assert -32768 <= error >> 10 <= 32767, "ERR >> 10 out of 16 bits"
    S1 = min(S0 + ((S0 * (error >> 10)) >> 21), 65535)
    return e, M, S1


def solve_window(stats9, var_epsilon):
    assert len(stats9) == 9
    pans = [s[3] for s in stats9]
    sum_p = sum(pans)
    sum_pp = sum(p * p for p in pans)
    variance = 9 * sum_pp - sum_p * sum_p
    e, _, S1 = recip(variance + var_epsilon)

    slopes = []
    offsets = []
    for colour in range(3):
        values = [s[colour] for s in stats9]
        sum_c = sum(values)
        sum_cp = sum(c * p for c, p in zip(values, pans))
        covariance = 9 * sum_cp - sum_c * sum_p
        if e >= 13:
            CN = sat(covariance >> (e - 13), -32768, 32767)
        else:
            CN = sat(covariance << (13 - e), -32768, 32767)
        slope = sat((CN * S1 + (1 << 19)) >> 20, -1024, 1023)
        offset = sat((512 * sum_c - slope * sum_p + 18432) // 36864, -512, 511)
        slopes.append(slope)
        offsets.append(offset)
    return slopes, offsets


def window(stats_rows, T, tx):
    last_row = len(stats_rows) - 1
    return [stats_rows[sat(row, 0, last_row)][sat(column, 0, TILES - 1)]
            for row in (T - 1, T, T + 1)
            for column in (tx - 1, tx, tx + 1)]


def solve_tile(stats_rows, T, tx, var_epsilon):
    return solve_window(window(stats_rows, T, tx), var_epsilon)


def solve_frame(stats_rows, var_epsilon):
    return [[coef_word(*solve_tile(stats_rows, T, tx, var_epsilon))
             for tx in range(TILES)]
            for T in range(len(stats_rows))]


# Coefficient word

SLOPE_FIELDS = ((0, 11), (11, 11), (22, 11))
OFFSET_FIELDS = ((33, 10), (43, 10), (53, 10))


def coef_word(slopes, offsets):
    word = 0
    for value, (low, bits) in zip(list(slopes) + list(offsets),
                                   SLOPE_FIELDS + OFFSET_FIELDS):
        assert -(1 << (bits - 1)) <= value < (1 << (bits - 1))
        word |= (value & ((1 << bits) - 1)) << low
    return word


def signed_field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def coef_unpack(word):
    slopes = [signed_field(word, low, bits) for low, bits in SLOPE_FIELDS]
    offsets = [signed_field(word, low, bits) for low, bits in OFFSET_FIELDS]
    return slopes, offsets


# Pan-sharpening

def coef_fields(coefs):
    """Array [T, tx, field] of SL R, G, B and OF R, G, B, from rows of words."""
    if isinstance(coefs, np.ndarray) and coefs.ndim == 3:
        return coefs
    fields = np.zeros((len(coefs), TILES, 6), dtype=np.int64)
    for T, row in enumerate(coefs):
        for tx, entry in enumerate(row):
            slopes, offsets = coef_unpack(entry) if isinstance(entry, int) else entry
            fields[T, tx, :] = list(slopes) + list(offsets)
    return fields


def weights(position, last_tile):
    tile_a = (position - 2) // 4
    weight_b = 2 * ((position - 2) % 4) + 1
    return (sat(tile_a, 0, last_tile), sat(tile_a + 1, 0, last_tile),
            8 - weight_b, weight_b)


def full_pixel(pan, red, green, blue):
    return pan | red << 12 | green << 24 | blue << 36


def sharpen_pixel(coefs, D, y, x, H):
    if isinstance(coefs, np.ndarray) and coefs.ndim == 3:
        def field(T, tx):
            return [int(v) for v in coefs[T, tx]]
    else:
        def field(T, tx):
            entry = coefs[T][tx]
            slopes, offsets = coef_unpack(entry) if isinstance(entry, int) else entry
            return list(slopes) + list(offsets)
    tA, tB, wA, wB = weights(y, H // 4 - 1)
    uA, uB, vA, vB = weights(x, TILES - 1)
    fAA, fBA, fAB, fBB = field(tA, uA), field(tB, uA), field(tA, uB), field(tB, uB)
    h = [vA * (wA * fAA[k] + wB * fBA[k]) + vB * (wA * fAB[k] + wB * fBB[k])
         for k in range(6)]
    pan = int(D[y][x])
    colours = [sat((h[c] * pan + h[c + 3] * 4096 + (1 << 14)) >> 15, 0, 4095)
               for c in range(3)]
    return full_pixel(pan, *colours)


COLUMN_WEIGHTS = [weights(x, TILES - 1) for x in range(WIDTH)]
U_A = np.array([w[0] for w in COLUMN_WEIGHTS])
U_B = np.array([w[1] for w in COLUMN_WEIGHTS])
V_A = np.array([w[2] for w in COLUMN_WEIGHTS], dtype=np.int64)[:, None]
V_B = np.array([w[3] for w in COLUMN_WEIGHTS], dtype=np.int64)[:, None]


def sharpen_row(coefs, D, y, H):
    """Row y as a list of 2,048 full pixels {B, G, R, pan}."""
    fields = coef_fields(coefs)
    tA, tB, wA, wB = weights(y, H // 4 - 1)
    h = (V_A * (wA * fields[tA, U_A] + wB * fields[tB, U_A])
         + V_B * (wA * fields[tA, U_B] + wB * fields[tB, U_B]))
    pan = np.asarray(D[y], dtype=np.int64)
    colours = np.clip((h[:, :3] * pan[:, None] + h[:, 3:] * 4096 + (1 << 14)) >> 15,
                      0, 4095)
    words = pan | colours[:, 0] << 12 | colours[:, 1] << 24 | colours[:, 2] << 36
    return [int(w) for w in words]


# Whole frame

def process_frame(img, var_epsilon):
    image = np.asarray(img, dtype=np.int64)
    height = image.shape[0]
    pan = dense_pan(image)
    stats_rows = stats_frame(image)
    fields = coef_fields(solve_frame(stats_rows, var_epsilon))
    rows = [sharpen_row(fields, pan, y, height) for y in range(height)]
    return {"pan": pan, "stats": stats_rows, "coefs": fields, "rows": rows}


def beat_word(row, j):
    return row[2 * j] | row[2 * j + 1] << 48


# Per-clock stream model

def expand(records):
    """Per-clock (rst_n, tvalid, tuser, tlast, tdata) from stimulus records."""
    for record in records:
        kind = record[0]
        if kind == "B":
            yield (1, 1, record[1], record[2], record[3])
        elif kind == "I":
            for _ in range(record[1]):
                yield (1, 0, 0, 0, 0)
        elif kind == "R":
            for _ in range(record[1]):
                yield (0, 0, 0, 0, 0)
        else:
            raise ValueError("unknown record %r" % (record,))


class Frame:
    def __init__(self, start, registers):
        self.start = start
        self.lines = registers[FRAME_LINES]
        self.period = registers[LINE_PERIOD]
        self.black_level = registers[BLACK_LEVEL]
        self.var_epsilon = registers[VAR_EPSILON]
        self.end = start + (self.lines - 1) * self.period + BEATS - 1
        self.image = np.zeros((self.lines, WIDTH), dtype=np.int64)
        self.ended = False

    def blanking_end(self):
        return self.start + (self.lines + FLUSH_LINES - 1) * self.period + BEATS + K

    def row_clock(self, y):
        return self.start + (y + FLUSH_LINES) * self.period + K

    def beat(self, t, valid, last, data):
        offset = t - self.start
        line, j = divmod(offset, self.period)
        if j >= BEATS:
            return LINE_ERROR if valid else 0
        if j == 0:
            self.ended = False
        if self.ended or not valid:
            return LINE_ERROR
        for half in range(2):
            raw = (data >> (12 * half)) & 0xFFF
            self.image[line, 2 * j + half] = max(raw - self.black_level, 0)
        if last:
            self.ended = True
            return 0
        return LINE_ERROR if j == BEATS - 1 else 0


def run_stream(records):
    """Expected port behaviour of a stimulus.

    Returns a dict with "clocks" (number of clocks), "frames" (list of
    (start, lines, period)), "rows" (list of (clock, y, beats) where beats is
    the list of 96-bit words that leave, shorter than 1,024 only where a
    reset cuts the row) and "errors" (sorted list of (clock, bits)).
    """
    inputs = list(expand(records))
    clocks = len(inputs)
    reset_clocks = [t for t, value in enumerate(inputs) if not value[0]]

    def next_reset(t):
        index = bisect.bisect_left(reset_clocks, t)
        return reset_clocks[index] if index < len(reset_clocks) else clocks

    shadow = dict(RESET_VALUES)
    frame = None
    last_frame = None
    packet = None
    packet_allowed = False
    settle = 0
    frames = []
    finished = []
    causes = {}

    def finish(current, cut):
        frames.append((current.start, current.lines, current.period))
        finished.append((current, cut))

    for t, (rst_n, valid, user, last, data) in enumerate(inputs):
        if not rst_n:
            if frame is not None:
                finish(frame, t)
            shadow = dict(RESET_VALUES)
            frame = None
            last_frame = None
            packet = None
            packet_allowed = False
            settle = RESET_SETTLE + 1
            continue
        # The ignored clocks leave packet_allowed low, so the first beat taken
        # never starts a packet. Reset may end in mid-line, where a pixel pair
        # can equal the key.
        if settle:
            settle -= 1
            if settle:
                continue

        if frame is not None and t > frame.end:
            finish(frame, None)
            frame = None

        errors = 0
        if frame is not None:
            if valid and user:
                errors |= FRAME_ERROR
            errors |= frame.beat(t, valid, last, data)
        else:
            start = False
            if packet is not None:
                if not valid:
                    errors |= CONFIG_ERROR
                    packet = None
                elif user:
                    errors |= CONFIG_ERROR
                    packet = None
                    start = True
                else:
                    packet["beats"] += 1
                    address, value = data >> 16, data & 0xFFFF
                    packet["writes"][address] = value
                    if last:
                        if all(legal(a, v) for a, v in packet["writes"].items()):
                            shadow.update(packet["writes"])
                        else:
                            errors |= CONFIG_ERROR
                        packet = None
                    elif packet["beats"] == 16:
                        errors |= CONFIG_ERROR
                        packet = None
            elif valid and user:
                start = True
            elif valid and data == KEY and packet_allowed:
                if not last:
                    packet = {"beats": 1, "writes": {}}
            elif valid:
                errors |= FRAME_ERROR

            if start:
                if last_frame is None or t >= last_frame.blanking_end():
                    frame = Frame(t, shadow)
                    last_frame = frame
                    errors |= frame.beat(t, valid, last, data)
                else:
                    errors |= FRAME_ERROR

        packet_allowed = (not valid) or bool(last)
        if errors:
            causes[t] = errors

    if frame is not None:
        finish(frame, None)

    # error pulses, lost when reset comes within the pipeline
    errors = {}
    for t, bits in causes.items():
        pulse = t + ERROR_DELAY
        if pulse < clocks and next_reset(t) > pulse:
            errors[pulse] = errors.get(pulse, 0) | bits

    rows = []
    for current, cut in finished:
        stop = min(cut if cut is not None else clocks,
                   next_reset(current.start))
        if current.row_clock(0) >= stop:
            continue
        result = process_frame(current.image, current.var_epsilon)
        for y in range(current.lines):
            clock = current.row_clock(y)
            if clock >= stop:
                break
            row = result["rows"][y]
            count = min(BEATS, stop - clock)
            rows.append((clock, y, [beat_word(row, j) for j in range(count)]))

    return {"clocks": clocks, "frames": frames, "rows": rows,
            "errors": sorted(errors.items())}


# Checks of the specification's claims

def reciprocal_accuracy():
    worst = 0.0
    worst_mantissa = None
    error_low = error_high = 0
    for mantissa in range(1 << 15, 1 << 16):
        index = (mantissa >> 9) & 63
        seed = (1 << 23) // (129 + 2 * index)
        error = ((1 << 31) - mantissa * seed) >> 10
        error_low = min(error_low, error)
        error_high = max(error_high, error)
        _, M, S1 = recip(mantissa)
        assert M == mantissa
        relative = abs(S1 - (1 << 31) / M) / ((1 << 31) / M)
        if relative > worst:
            worst = relative
            worst_mantissa = M
    return worst, worst_mantissa, error_low, error_high


def real_fit(stats_rows, var_epsilon):
    """The same fit in real numbers, and where it leaves the word's range."""
    fields = np.zeros((len(stats_rows), TILES, 6))
    outside = np.zeros((len(stats_rows), TILES, 3), dtype=bool)
    for T in range(len(stats_rows)):
        for tx in range(TILES):
            tiles = window(stats_rows, T, tx)
            pans = np.array([s[3] for s in tiles], dtype=np.float64)
            sum_p = pans.sum()
            variance = 9 * (pans * pans).sum() - sum_p * sum_p
            denominator = variance + var_epsilon or 1.0
            for colour in range(3):
                values = np.array([s[colour] for s in tiles], dtype=np.float64)
                covariance = 9 * (values * pans).sum() - values.sum() * sum_p
                slope = covariance / denominator
                offset = (values.sum() - slope * sum_p) / 9
                fields[T, tx, colour] = slope
                fields[T, tx, colour + 3] = offset
                outside[T, tx, colour] = not (-1024 <= 512 * slope <= 1023
                                               and -4096 <= offset <= 4088)
    return fields, outside


def coefficient_error(images, var_epsilon=64):
    """Colour error of the block against the real-number fit, in codes."""
    inside = []
    beyond = []
    slope_error = 0.0
    for image in images:
        result = process_frame(image, var_epsilon)
        fields, outside = real_fit(result["stats"], var_epsilon)
        last_tile = len(result["stats"]) - 1
        for T in range(last_tile + 1):
            for tx in range(TILES):
                for colour in range(3):
                    if not outside[T, tx, colour]:
                        slope_error = max(slope_error, abs(
                            result["coefs"][T, tx, colour] / 512 - fields[T, tx, colour]))
        for y, row in enumerate(result["rows"]):
            tA, tB, wA, wB = weights(y, last_tile)
            h = (V_A * (wA * fields[tA, U_A] + wB * fields[tB, U_A])
                 + V_B * (wA * fields[tA, U_B] + wB * fields[tB, U_B])) / 64.0
            pan = result["pan"][y][:, None]
            reference = np.clip(h[:, :3] * pan + h[:, 3:], 0, 4095)
            words = np.array(row, dtype=np.int64)
            model = np.stack([(words >> 12) & 0xFFF, (words >> 24) & 0xFFF,
                              (words >> 36) & 0xFFF], axis=1)
            touched = (outside[tA, U_A] | outside[tB, U_A]
                       | outside[tA, U_B] | outside[tB, U_B])
            difference = np.abs(model - reference)
            inside.append(difference[~touched])
            beyond.append(difference[touched])
    inside = np.concatenate(inside)
    beyond = np.concatenate(beyond)
    return {"max": float(inside.max()), "mean": float(inside.mean()),
            "p999": float(np.percentile(inside, 99.9)),
            "samples": int(inside.size), "slope": slope_error * 512,
            "saturated_share": beyond.size / (beyond.size + inside.size),
            "saturated_mean": float(beyond.mean()) if beyond.size else 0.0}


def main():
    worst, mantissa, error_low, error_high = reciprocal_accuracy()
    print("reciprocal: max relative error %.3g at M = %d over all M in [2^15, 2^16)"
          % (worst, mantissa))
    print("reciprocal: ERR >> 10 in [%d, %d], 16 signed bits: %s"
          % (error_low, error_high, -32768 <= error_low and error_high <= 32767))

    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import scenes
    for var_epsilon in (RESET_VALUES[VAR_EPSILON], 65535):
        print("coefficient word, VAR_EPSILON %d:" % var_epsilon)
        inside = []
        for seed, kind in enumerate(scenes.KINDS):
            images = [scenes.corrected(scenes.scene(kind, height, seed))
                      for height in (16, 24)]
            figures = coefficient_error(images, var_epsilon)
            inside.append(figures)
            print("  %-10s %5.2f%% of samples use a fit beyond the word's range, "
                  "mean error there %.1f codes"
                  % (kind, 100 * figures["saturated_share"], figures["saturated_mean"]))
        samples = sum(f["samples"] for f in inside)
        print("  within the range, %d samples: max %.2f, mean %.3f, "
              "99.9th percentile %.2f codes, slope error at most %.3f LSB"
              % (samples, max(f["max"] for f in inside),
                 sum(f["mean"] * f["samples"] for f in inside) / samples,
                 max(f["p999"] for f in inside), max(f["slope"] for f in inside)))


if __name__ == "__main__":
    main()
