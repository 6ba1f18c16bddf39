#!/usr/bin/env python3
"""Bit-exact reference model of the warp engine.

Commands:
  selftest              check the model against hand-worked values
  cases [--out DIR]     write the workload's inputs and expected samples

The self-test was seen to fail once, with the expected integer position of
the worked example in the specification (section Pixel positions) changed
from 22 to 23; it printed "FAIL example i" and exited with status 1.
"""

import argparse
import random
import sys
from fractions import Fraction

WINDOW = 64
FLOW_LIMIT = 224
SAMPLE_MAX = 65535

# Coefficient table as printed in the specification (section Arithmetic)
PRINTED_TABLE = [
    (0, 256, 0, 0),
    (-7, 253, 10, 0),
    (-12, 247, 23, -2),
    (-16, 237, 39, -4),
    (-18, 222, 58, -6),
    (-19, 206, 78, -9),
    (-19, 186, 100, -11),
    (-18, 166, 122, -14),
    (-16, 144, 144, -16),
    (-14, 122, 166, -18),
    (-11, 100, 186, -19),
    (-9, 78, 206, -19),
    (-6, 58, 222, -18),
    (-4, 39, 237, -16),
    (-2, 23, 247, -12),
    (0, 10, 253, -7),
]
PRINTED_CORRECTED = {1, 3, 5, 11, 13, 15}


# Coefficients

def keys_kernel(s, a=Fraction(-1, 2)):
    s = abs(s)
    if s <= 1:
        return (a + 2) * s ** 3 - (a + 3) * s ** 2 + 1
    if s < 2:
        return a * s ** 3 - 5 * a * s ** 2 + 8 * a * s - 4 * a
    return Fraction(0)


def round_half_up(value):
    return (value + Fraction(1, 2)).__floor__()


def coefficient_row(phase):
    t = Fraction(phase, 16)
    row = [round_half_up(256 * keys_kernel(s)) for s in (1 + t, t, 1 - t, 2 - t)]
    error = 256 - sum(row)
    corrected = error != 0
    if corrected:
        # nearest tap to the sample position takes the difference
        row[1 if phase < 8 else 2] += error
    return tuple(row), corrected


def coefficient_table():
    rows = [coefficient_row(p) for p in range(16)]
    return [r for r, _ in rows], {p for p, (_, c) in enumerate(rows) if c}


COEFFICIENTS, CORRECTED_PHASES = coefficient_table()


# Positions, taps and fetch box

def clamp(value, low, high):
    return max(low, min(high, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sample_position(pixel, window_origin, flow):
    """Position in 1/16 pixel relative to the window, split into (i, p)."""
    delta = pixel - window_origin
    position = 16 * delta + clamp(flow, -FLOW_LIMIT, FLOW_LIMIT)
    return position, position >> 4, position & 15


def tap_positions(i):
    return [clamp(i - 1 + k, 0, WINDOW - 1) for k in range(4)]


def box_origin(i):
    return clamp(i - 1, 0, WINDOW - 4)


def taps_clamped(i):
    return i - 1 < 0 or i + 2 > WINDOW - 1


# Tile cache

def bank_of(x, y):
    return 2 * (y % 4) + (x // 4) % 2


def word_address(frame, x, y):
    return (frame << 7) | ((y // 4) << 3) | (x // 8)


class TileCache:
    """Eight banks of 256 words of 64 bits, filled by refill beats."""

    def __init__(self):
        self.banks = [[None] * 256 for _ in range(8)]

    def refill(self, address, data):
        for b in range(8):
            self.banks[b][address] = (data >> (64 * b)) & ((1 << 64) - 1)

    def sample(self, frame, x, y):
        word = self.banks[bank_of(x, y)][word_address(frame, x, y)]
        if word is None:
            raise ValueError("read of a word never refilled")
        return (word >> (16 * (x % 4))) & 0xFFFF

    def read_box(self, frame, x0, y0):
        """One read per bank for the box at (x0, y0); returns bank words."""
        words = []
        for b in range(8):
            row_class = b // 2
            parity = b % 2
            y = y0 + (row_class - y0) % 4
            group = x0 // 4 if (x0 // 4) % 2 == parity else x0 // 4 + 1
            # group 16 at x0 = 60 wraps to column block 0, and is never used
            address = (frame << 7) | ((y // 4) << 3) | ((group // 2) % 8)
            words.append(self.banks[b][address])
        return words

    def footprint(self, frame, ix, iy):
        """16 samples S[r][k] through the bank reads of the fetch box."""
        x0 = box_origin(ix)
        y0 = box_origin(iy)
        words = self.read_box(frame, x0, y0)
        samples = []
        for y in tap_positions(iy):
            row = []
            for x in tap_positions(ix):
                assert x0 <= x <= x0 + 3 and y0 <= y <= y0 + 3
                word = words[bank_of(x, y)]
                if word is None:
                    raise ValueError("read of a word never refilled")
                row.append((word >> (16 * (x % 4))) & 0xFFFF)
            samples.append(row)
        return samples


def window_to_beats(frames):
    """Refill beats (address, 512-bit data) for two 64x64 frames."""
    beats = []
    for address in range(256):
        frame = address >> 7
        data = 0
        for b in range(8):
            word = 0
            for k in range(4):
                x = 8 * (address % 8) + 4 * (b % 2) + k
                y = 4 * ((address // 8) % 16) + b // 2
                word |= frames[frame][y][x] << (16 * k)
            data |= word << (64 * b)
        beats.append((address, data))
    return beats


# Filter, round and blend

def filter_footprint(samples, phase_x, phase_y):
    cx = COEFFICIENTS[phase_x]
    cy = COEFFICIENTS[phase_y]
    rows = [sum(cx[k] * samples[r][k] for k in range(4)) for r in range(4)]
    for h in rows:
        assert -(1 << 25) <= h < (1 << 25)
    vertical = sum(cy[r] * rows[r] for r in range(4))
    assert -(1 << 33) <= vertical < (1 << 33)
    return clamp((vertical + (1 << 15)) >> 16, 0, SAMPLE_MAX)


def blend(weight, forward, backward, full_forward=False):
    # Full forward (CONTROL bit 3) takes weight 255 as 256
    if full_forward and weight == 255:
        weight = 256
    return (weight * forward + (256 - weight) * backward + 128) >> 8


# Beats and tiles

class Tile:
    def __init__(self, window_x, window_y, tile_x, tile_y, width, height):
        self.window_x = window_x
        self.window_y = window_y
        self.tile_x = tile_x
        self.tile_y = tile_y
        self.width = width
        self.height = height

    def registers(self):
        return [
            (1, (self.window_y << 16) | self.window_x),
            (2, (self.tile_y << 16) | self.tile_x),
            (3, ((self.height - 1) << 16) | (self.width - 1)),
        ]


def unpack_flow(beat):
    return (signed16(beat), signed16(beat >> 16), signed16(beat >> 32),
            signed16(beat >> 48), (beat >> 64) & 0xFF)


def pack_flow(fx, fy, bx, by, weight):
    return ((fx & 0xFFFF) | ((fy & 0xFFFF) << 16) | ((bx & 0xFFFF) << 32)
            | ((by & 0xFFFF) << 48) | ((weight & 0xFF) << 64))


def warp_beat(cache, tile, n, beat, flags=None):
    """Blended sample of beat n of a tile."""
    fx, fy, bx, by, weight = unpack_flow(beat)
    px = tile.tile_x + n % tile.width
    py = tile.tile_y + n // tile.width
    results = []
    for frame, (flow_x, flow_y) in enumerate(((fx, fy), (bx, by))):
        _, ix, phase_x = sample_position(px, tile.window_x, flow_x)
        _, iy, phase_y = sample_position(py, tile.window_y, flow_y)
        samples = cache.footprint(frame, ix, iy)
        results.append(filter_footprint(samples, phase_x, phase_y))
        if flags is not None:
            if taps_clamped(ix) or taps_clamped(iy):
                flags["tap_clamped"] += 1
            if box_origin(ix) == WINDOW - 4 and ix - 1 >= WINDOW - 4:
                flags["box_x60"] += 1
            for name, i in (("left", ix), ("top", iy)):
                if i - 1 < 0:
                    flags[name] += 1
            for name, i in (("right", ix), ("bottom", iy)):
                if i + 2 > WINDOW - 1:
                    flags[name] += 1
    if flags is not None:
        if any(abs(f) > FLOW_LIMIT for f in (fx, fy, bx, by)):
            flags["flow_clamped"] += 1
        results_clamped = [r in (0, SAMPLE_MAX) for r in results]
        flags["result_at_limit"] += sum(results_clamped)
    return blend(weight, results[0], results[1])


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, seen, expected):
        if seen != expected:
            print(f"FAIL {name}: seen {seen}, expected {expected}")
            self.failures += 1


def flat_cache(value):
    cache = TileCache()
    frames = [[[value] * WINDOW for _ in range(WINDOW)] for _ in range(2)]
    for address, data in window_to_beats(frames):
        cache.refill(address, data)
    return cache


def random_frames(rng):
    return [[[rng.randrange(1 << 16) for _ in range(WINDOW)] for _ in range(WINDOW)]
            for _ in range(2)]


def selftest():
    test = SelfTest()

    # coefficient table against the printed one
    test.check("table", COEFFICIENTS, PRINTED_TABLE)
    test.check("corrected phases", CORRECTED_PHASES, PRINTED_CORRECTED)
    for p, row in enumerate(COEFFICIENTS):
        test.check(f"phase {p} sum", sum(row), 256)
        test.check(f"phase {p} range", all(-19 <= c <= 256 for c in row), True)

    # worked example of section Pixel positions
    position, i, p = sample_position(100 + 5, 80, -40)
    test.check("example X", position, 360)
    test.check("example i", i, 22)
    test.check("example p", p, 8)

    # flow clamp and negative positions
    test.check("flow clamp high", sample_position(10, 10, 1000)[0], 224)
    test.check("flow clamp low", sample_position(10, 10, -32768)[0], -224)
    test.check("negative split", sample_position(0, 1, -1)[1:], (-2, 15))
    test.check("taps left", tap_positions(-3), [0, 0, 0, 0])
    test.check("taps right", tap_positions(63), [62, 63, 63, 63])
    test.check("box right", box_origin(62), 60)

    # refill layout round trip and bank reads against direct indexing
    rng = random.Random(7)
    frames = random_frames(rng)
    cache = TileCache()
    for address, data in window_to_beats(frames):
        cache.refill(address, data)
    for frame in range(2):
        for y in range(WINDOW):
            for x in range(WINDOW):
                if cache.sample(frame, x, y) != frames[frame][y][x]:
                    test.check(f"refill layout {frame} {x} {y}", False, True)
    for ix in range(-3, 67):
        for iy in (-2, 0, 1, 30, 61, 62, 63, 65):
            for frame in range(2):
                direct = [[frames[frame][y][x] for x in tap_positions(ix)]
                          for y in tap_positions(iy)]
                test.check(f"box {frame} {ix} {iy}", cache.footprint(frame, ix, iy), direct)

    # every bank read exactly once per box
    for x0 in range(61):
        for y0 in range(61):
            banks = {bank_of(x0 + dx, y0 + dy) for dx in range(4) for dy in range(4)}
            if len(banks) != 8 and x0 % 4 != 0:
                test.check(f"banks at {x0} {y0}", len(banks), 8)

    # phase 0 returns the sample itself
    for ix, iy in ((5, 9), (0, 0), (63, 63), (60, 2)):
        samples = cache.footprint(0, ix, iy)
        test.check(f"phase 0 at {ix} {iy}", filter_footprint(samples, 0, 0),
                   frames[0][iy][ix])

    # a flat window returns the flat value at every phase
    for value in (0, 1, 12345, 65535):
        flat = flat_cache(value)
        samples = flat.footprint(1, 20, 20)
        for px in range(16):
            for py in range(16):
                test.check(f"flat {value} {px} {py}",
                           filter_footprint(samples, px, py), value)

    # clamping at 0 and 65535 on a step's overshoot
    test.check("clamp high", filter_footprint([[0, 65535, 65535, 65535]] * 4, 8, 0), 65535)
    test.check("clamp low", filter_footprint([[65535, 0, 0, 0]] * 4, 8, 0), 0)
    # unclamped values beside it: row 65535 * (144 - 16) / 256, rounded
    test.check("half step", filter_footprint([[0, 0, 65535, 0]] * 4, 8, 0),
               (65535 * 144 * 256 + (1 << 15)) >> 16)

    # blend
    test.check("blend m=0", blend(0, 1000, 2000), 2000)
    test.check("blend m=255", blend(255, 1000, 2000), 1004)
    test.check("blend round", blend(128, 1, 2), 2)
    test.check("blend max", blend(200, 65535, 65535), 65535)
    test.check("blend m=255 full forward", blend(255, 1000, 3000, True), 1000)
    test.check("blend m=255 full forward clear", blend(255, 1000, 3000), 1008)
    test.check("blend m=255 full forward max", blend(255, 65535, 0, True), 65535)
    test.check("blend m=254 full forward", blend(254, 1000, 3000, True), 1016)
    test.check("blend m=0 full forward", blend(0, 1000, 3000, True), 3000)

    if test.failures:
        print(f"SELFTEST FAIL {test.failures} checks")
        return 1
    print("SELFTEST PASS")
    return 0


# Workload cases

WORKLOAD_TILES = [
    Tile(1024, 512, 1024 - 2, 512 - 1, 32, 32),
    Tile(1024, 512, 1024 + 32, 512, 32, 32),
    Tile(3000, 96, 3000, 96 + 32, 32, 32),
    Tile(4000, 3000, 4000 + 32, 3000 + 32, 32, 32),
]


def workload_frames(rng):
    frames = []
    for frame in range(2):
        rows = []
        for y in range(WINDOW):
            row = []
            for x in range(WINDOW):
                if 24 <= x < 40 and 8 <= y < 20:
                    # hard steps whose overshoot reaches both clamps
                    value = SAMPLE_MAX if ((x // 3) + (y // 3) + frame) % 2 else 0
                else:
                    value = (x * 700 + y * 450 + frame * 9000
                             + rng.randrange(-3000, 3000)) % (1 << 16)
                row.append(value)
            rows.append(row)
        frames.append(rows)
    return frames


def workload_flow(rng):
    def component():
        roll = rng.random()
        if roll < 0.08:
            return rng.choice((-32768, 32767, -225, 225, -224, 224, -400, 400))
        return rng.randrange(-260, 261)

    weight = rng.choice((0, 255, rng.randrange(256), rng.randrange(256)))
    return pack_flow(component(), component(), component(), component(), weight)


def hexline(value, digits):
    return f"{value:0{digits}x}"


def write_cases(out, seed):
    rng = random.Random(seed)
    frames = workload_frames(rng)
    beats = window_to_beats(frames)
    cache = TileCache()
    for address, data in beats:
        cache.refill(address, data)

    flows = []
    expected = []
    flags = {name: 0 for name in ("tap_clamped", "box_x60", "left", "right", "top",
                                  "bottom", "flow_clamped", "result_at_limit")}
    for tile in WORKLOAD_TILES:
        for n in range(tile.width * tile.height):
            beat = workload_flow(rng)
            flows.append(beat)
            expected.append(warp_beat(cache, tile, n, beat, flags))

    registers = []
    sequence = 0
    for tile in WORKLOAD_TILES:
        registers.extend(tile.registers())
        sequence ^= 1
        registers.append((0, 0b011 | (sequence << 2)))

    command = f"python3 model/warp_model.py cases --out {out} --seed {seed}"
    header = f"// generated by {command}; do not edit"
    summary = "// " + ", ".join(f"{k} {v}" for k, v in flags.items())
    files = {
        "workload_refill.hex": [hexline((a << 512) | d, 130) for a, d in beats],
        "workload_regs.hex": [hexline((a << 32) | v, 9) for a, v in registers],
        "workload_flow.hex": [hexline(f, 18) for f in flows],
        "workload_expect.hex": [hexline(e, 4) for e in expected],
    }
    for name, lines in files.items():
        with open(f"{out}/{name}", "w") as handle:
            handle.write(header + "\n")
            if name == "workload_expect.hex":
                handle.write(summary + "\n")
            handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(beats)} refill beats, {len(registers)} register writes, "
          f"{len(flows)} flow beats to {out}")
    print(summary[3:])
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("selftest", "cases"))
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.command == "selftest":
        return selftest()
    return write_cases(args.out, args.seed)


if __name__ == "__main__":
    sys.exit(main())
