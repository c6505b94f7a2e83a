#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench case files from the reference model
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mrp_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/gen_cases.py"
LANES = 4

META_ERRORS = 1 << 0
META_SPILL = 1 << 1
META_UNSPLIT = 1 << 2
META_FREE_SLICES = 1 << 3

INFINITY = float("inf")
MANTISSA_BITS = np.uint32(0x007FFFFF)
NAN_PATTERNS = [0x7FC00000, 0x7F800001, 0xFFC00001, 0x7FFFFFFF, 0xFF812345]


# ----------------------------------------------------------------------------
# Centroids and beats
# ----------------------------------------------------------------------------


def bits(values):
    return [int(word) for word in
            np.asarray(values, dtype=np.float32).view(np.uint32)]


class CaseBuilder:
    def __init__(self, seed, filler=False):
        self.rng = np.random.default_rng(seed)
        self.next_identifier = seed * 0x10000
        self.filler = filler
        self.jobs = []
        self.tag = seed << 8

    def identifiers(self, count):
        # odd multiplier mod 2^32 keeps them unique and scrambled
        first = self.next_identifier
        self.next_identifier += count
        return [((first + i) * 0x9E3779B1) & 0xFFFFFFFF for i in range(count)]

    def rows(self, x, y, z):
        # a list of Python ints is taken as raw FP32 words
        columns = [axis if all(isinstance(word, int) for word in axis)
                   else bits(axis) for axis in (list(x), list(y), list(z))]
        if len({len(column) for column in columns}) != 1:
            raise ValueError("axes of unequal length")
        identifiers = self.identifiers(len(columns[0]))
        return [tuple(row) for row in zip(*columns, identifiers)]

    def empty_slot(self):
        if not self.filler:
            return (0, 0, 0, 0)
        return tuple(int(word) for word in
                     self.rng.integers(0, 1 << 32, 4, dtype=np.uint64))

    def full_beats(self, rows, trailing=0):
        beats = []
        for first in range(0, len(rows), 2):
            pair = rows[first:first + 2]
            keep = 0b11 if len(pair) == 2 else 0b01
            slots = (pair[0], pair[1] if len(pair) == 2 else self.empty_slot())
            beats.append(model.Beat(keep, 0, slots))
        for _ in range(trailing):
            beats.append(model.Beat(0, 0, (self.empty_slot(), self.empty_slot())))
        if not beats:
            beats.append(model.Beat(0, 0, (self.empty_slot(), self.empty_slot())))
        last = beats[-1]
        beats[-1] = model.Beat(last.keep, 1, last.slots)
        return beats

    def shifted_beats(self, rows, trailing=0):
        # one centroid in the first beat, so that a chunk ends in slot 0
        head = model.Beat(0b01, 0, (rows[0], self.empty_slot()))
        return [head] + self.full_beats(rows[1:], trailing)

    def random_beats(self, rows):
        beats = []
        index = 0
        while index < len(rows):
            keep = int(self.rng.choice([0b11, 0b01, 0b10, 0b00],
                                       p=[0.55, 0.17, 0.17, 0.11]))
            if keep == 0b11 and index + 1 == len(rows):
                keep = int(self.rng.choice([0b01, 0b10]))
            slots = [self.empty_slot(), self.empty_slot()]
            for slot in range(2):
                if (keep >> slot) & 1:
                    slots[slot] = rows[index]
                    index += 1
            beats.append(model.Beat(keep, 0, tuple(slots)))
        if not beats or self.rng.random() < 0.3:
            beats.append(model.Beat(0, 0, (self.empty_slot(), self.empty_slot())))
        last = beats[-1]
        beats[-1] = model.Beat(last.keep, 1, last.slots)
        return beats

    def add(self, count, rows, pass1=None, pass2=None):
        pass1 = pass1 if pass1 is not None else self.full_beats(rows)
        pass2 = pass2 if pass2 is not None else self.full_beats(rows)
        self.jobs.append(model.Job(count, self.tag, pass1, pass2))
        self.tag += 1

    def add_rows(self, rows, random_keep=False):
        if random_keep:
            self.add(len(rows), rows, self.random_beats(rows),
                     self.random_beats(rows))
        else:
            self.add(len(rows), rows)

    # distributions
    def uniform(self, count, low=(0.0, 0.0, 0.0), high=(1.0, 1.0, 1.0)):
        axes = [self.rng.uniform(low[axis], high[axis], count)
                for axis in range(3)]
        return self.rows(*axes)

    def clusters(self, count, groups, spread):
        centres = self.rng.uniform(-100.0, 100.0, (groups, 3))
        sizes = self.rng.uniform(0.2, 1.0, groups) * spread
        choice = self.rng.integers(0, groups, count)
        points = (centres[choice]
                  + self.rng.normal(0.0, 1.0, (count, 3)) * sizes[choice, None])
        return self.rows(points[:, 0], points[:, 1], points[:, 2])

    def grid_points(self, points):
        # corners at 0 and 1024 give a scale of exactly 1.0, so q = floor(c)
        points = [(0.0, 0.0, 0.0), (1024.0, 1024.0, 1024.0)] + list(points)
        self.rng.shuffle(points)
        columns = list(zip(*points))
        return self.rows(list(columns[0]), list(columns[1]), list(columns[2]))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def case_workload():
    case = CaseBuilder(1)
    for _ in range(8):
        origin = case.rng.uniform(-500.0, 500.0, 3)
        size = case.rng.uniform(1.0, 300.0, 3)
        case.add_rows(case.uniform(2048, origin, origin + size))
    return case


def case_idle():
    return CaseBuilder(2)


def case_small():
    case = CaseBuilder(3, filler=True)
    for count in (1, 2, 16, 17, 31, 255):
        case.add_rows(case.uniform(count, (-1.0, 2.0, 5.0), (1.0, 3.0, 50.0)))
    return case


def case_edge():
    case = CaseBuilder(4)
    case.add_rows(case.uniform(2047, (0.0, -8.0, 1.0e3), (64.0, 8.0, 2.0e3)))
    case.add_rows(case.uniform(2048, (-1.0e-3, 0.0, 0.0), (1.0e-3, 1.0, 1.0)))
    return case


def case_clustered():
    case = CaseBuilder(5)

    # many small leaves: level-1 parents split into leaves of 1 to 8
    case.add_rows(case.uniform(768, (0.0, 0.0, 0.0), (10.0, 10.0, 10.0)))

    # gaussian clusters with shared leading digits
    case.add_rows(case.clusters(2048, 6, 3.0))

    # equal keys down to level 7: slices of 40 and 20, leaves of 10 and 5
    points = ([(300.5, 700.5, 100.5)] * 40 + [(301.5, 700.5, 100.5)] * 10
              + [(302.5, 700.5, 100.5)] * 20 + [(303.5, 700.5, 100.5)] * 5)
    points += [tuple(point) for point in case.rng.uniform(0.0, 1024.0, (100, 3))]
    case.add_rows(case.grid_points(points))

    # tight boxes of side 4 and 8 sharing digits 0 to 4
    box = case.rng.uniform(0.0, 4.0, (800, 3)) + (512.0, 256.0, 768.0)
    wide = case.rng.uniform(0.0, 8.0, (400, 3)) + (40.0, 40.0, 40.0)
    points = [tuple(point) for point in np.vstack([box, wide])]
    case.add_rows(case.grid_points(points))

    # level-1 parents whose leaves of one record all fall in one bank, read
    # while the next parent writes into the same buffer
    keys = []
    for first in range(1, 11):
        for second in range(16):
            size = 1 if second % 2 == 0 else 23
            for _ in range(size):
                low = int(case.rng.integers(0, 1 << 22))
                keys.append((first << 26) | (second << 22) | low)
    case.add_rows(case.grid_points(morton_points(keys)))
    return case


def morton_points(keys):
    # cell centres on a grid of scale 1.0, one per key
    points = []
    for key in keys:
        axes = [0, 0, 0]
        for bit in range(30):
            axes[bit % 3] |= ((key >> bit) & 1) << (bit // 3)
        points.append(tuple(float(axis) + 0.5 for axis in axes))
    return points


def rounding_values(low, high, count, rng):
    # coordinates whose product rounds up onto an integer, so that a
    # truncating multiplier would give q one lower
    low = np.float32(low)
    scale = np.float32(1024.0) / (np.float32(high) - low)
    found = []
    for target in range(1, 1023):
        start = np.float32(low + np.float32(target) / scale)
        for step in range(-6, 7):
            value = start
            for _ in range(abs(step)):
                value = np.nextafter(value, np.float32(INFINITY * np.sign(step)))
            product = (value - low) * scale
            exact = float(value - low) * float(scale)
            if math.floor(float(product)) != math.floor(exact):
                found.append(float(value))
    picks = rng.choice(len(found), count, replace=False)
    return [found[index] for index in sorted(picks)]


def boundary_values(extent, count):
    # With lo = 0 the difference is the coordinate itself. Take the values
    # whose exact product d * s lies nearest a rounding tie below an integer,
    # so that an error in any product bit moves q by one.
    scale = np.float32(1024.0) / np.float32(extent)
    boundary = np.arange(1, 1024, dtype=np.float64)
    below = np.nextafter(boundary.astype(np.float32),
                         np.float32(-INFINITY)).astype(np.float64)
    tie = (boundary + below) / 2.0
    centre = (boundary / float(scale)).astype(np.float32)
    candidates = [centre]
    down = centre
    up = centre
    for _ in range(3):
        down = np.nextafter(down, np.float32(0.0))
        up = np.nextafter(up, np.float32(INFINITY))
        candidates += [down, up]
    values = np.concatenate(candidates)
    exact = values.astype(np.float64) * float(scale)
    unit = (np.spacing(values).astype(np.float64)
            * float(np.spacing(scale)))
    distance = np.abs(exact - np.tile(tie, len(candidates))) / unit
    # one value per mantissa, because the multiplier sees only the mantissa
    chosen = {}
    mantissas = values.view(np.uint32) & MANTISSA_BITS
    for index in np.argsort(distance, kind="stable"):
        chosen.setdefault(int(mantissas[index]), float(values[index]))
        if len(chosen) == count:
            break
    return list(chosen.values())


def odd_divisors(value):
    found = []
    for divisor in range(1, math.isqrt(value) + 1, 2):
        if value % divisor == 0:
            found += [divisor, value // divisor]
    return found


def scale_extent(scale):
    # an extent whose rounded 1024 / e is exactly the scale, if there is one
    extent = np.float32(1024.0) / scale
    candidates = [extent]
    down = extent
    up = extent
    for _ in range(8):
        down = np.nextafter(down, np.float32(0.0))
        up = np.nextafter(up, np.float32(INFINITY))
        candidates += [down, up]
    for candidate in candidates:
        if np.float32(1024.0) / candidate == scale:
            return float(candidate)
    return None


def exact_product(boundary, below):
    # Extent and coordinate whose exact product d * s is the rounding tie
    # below the integer (it rounds up), or lies 1 to 8 units of the last
    # product bit under it (it rounds down). Mantissa products are factored.
    exponent = boundary.bit_length() - 1 - int(boundary & (boundary - 1) == 0)
    odd = 2 * (boundary << (23 - exponent)) - 1
    shift = 23 if odd < (1 << 24) else 22
    for offset in (range(1, 9) if below else [0]):
        target = (odd << shift) - offset
        if below:
            divisors = np.arange((1 << 23) + 1, 1 << 24, 2, dtype=np.int64)
            scales = divisors[(target % divisors) == 0].tolist()
        else:
            scales = sorted({divisor << power for divisor in odd_divisors(odd)
                             for power in range(24)})
        for scale_bits in scales:
            if (scale_bits & (scale_bits - 1) == 0 or target % scale_bits
                    or not (1 << 23) <= scale_bits < (1 << 24)
                    or not (1 << 23) <= target // scale_bits < (1 << 24)):
                continue
            scale = np.float32(scale_bits * 2.0 ** -24)
            extent = scale_extent(scale)
            if extent is not None:
                value = (target // scale_bits) * 2.0 ** (exponent - shift)
                return extent, float(np.float32(value))
    return None


def exact_jobs(case, boundaries):
    # Three exact products a job, one an axis, each in both slots. The upper
    # bound shares its beat with a copy that lacks one set bit, and values
    # near a tie show any change of the scale.
    found = [vector for vector in
             (exact_product(boundary, below) for boundary, below in boundaries)
             if vector is not None]
    for first in range(0, len(found) - 2, 3):
        columns = []
        for axis, (extent, value) in enumerate(found[first:first + 3]):
            word = int(bits([extent])[0])
            set_bits = [bit for bit in range(31) if (word >> bit) & 1]
            lower = word & ~(1 << set_bits[(first + axis) % len(set_bits)])
            near = boundary_values(extent, 8)
            column = [word, lower] + bits([0.0, 0.0, value, value])
            column += bits([point for point in near for _ in range(2)])
            columns.append(column)
        case.add_rows(case.rows(*columns))


def boundary_job(case, extents, pairs):
    # every value twice in a row, so that it passes through both slots
    columns = []
    for extent in extents:
        values = [0.0, float(np.float32(extent))]
        values += boundary_values(extent, pairs - 2)
        order = case.rng.permutation(len(values))
        columns.append([values[index] for index in order for _ in range(2)])
    case.add_rows(case.rows(*columns))


def order_value(key):
    # inverse of the total-order key
    return key & 0x7FFFFFFF if key >> 31 else ~key & 0xFFFFFFFF


def key_order_jobs(case):
    # One two-centroid job for each bit k of the z order key. The keys agree
    # above k and the larger one sits in slot 0, so the pair compare of the
    # bounds unit is decided at each bit of its carry chain in turn. A wrong
    # compare swaps lo and hi, which makes the axis degenerate.
    for k in range(32):
        while True:
            above = int(case.rng.integers(0, 1 << 32)) >> (k + 1) << (k + 1)
            below = [int(case.rng.integers(0, 1 << k)) if k else 0 for _ in range(2)]
            high = order_value(above | (1 << k) | below[0])
            low = order_value(above | below[1])
            exponents = [(word >> 23) & 0xFF for word in (high, low)]
            if min(exponents) < 8 or max(exponents) > 246:
                continue
            if not model.axis_scale(np.uint32(low), np.uint32(high))[2]:
                break
        x = bits(case.rng.uniform(-1.0, 1.0, 2))
        y = bits(case.rng.uniform(-1.0, 1.0, 2))
        case.add_rows(case.rows(x, y, [high, low]))


def case_degenerate():
    case = CaseBuilder(6)
    rng = case.rng

    # equal centroids
    case.add_rows(case.rows([1.5] * 20, [-2.25] * 20, [3.0e5] * 20))

    def signed_zeros(count):
        return bits(rng.choice([0.0, -0.0], count))

    # signed zeros only
    case.add_rows(case.rows(signed_zeros(18), signed_zeros(18),
                            signed_zeros(18)))

    # infinite bounds on x and z
    x = [-INFINITY, INFINITY] + list(rng.choice([-INFINITY, INFINITY, 1.0, -5.0], 22))
    z = [1.0, INFINITY] + list(rng.choice([1.0, INFINITY], 22))
    case.add_rows(case.rows(x, rng.uniform(-10.0, 10.0, 24), z))

    # NaN coordinates, all-NaN y
    x = bits(rng.uniform(0.0, 100.0, 30))
    for index, pattern in zip(rng.choice(30, 5, replace=False), NAN_PATTERNS):
        x[index] = pattern
    y = [NAN_PATTERNS[index % 5] for index in range(30)]
    case.add_rows(case.rows(x, y, bits(rng.uniform(-1.0, 1.0, 30))))

    # subnormal inputs, subnormal extent, DAZ on the lower bound
    x = [int(word) for word in rng.integers(1, 0x800000, 24)]
    x = [word | (0x80000000 if index % 3 == 0 else 0) for index, word in enumerate(x)]
    y = bits([2.0 ** -126, 1.5 * 2.0 ** -126]
             + list(rng.choice([2.0 ** -126, 1.5 * 2.0 ** -126], 22)))
    z = [0x00000001, 0x80000001, 0x00000800] + bits(
        [2.0 ** -117, 2.0 ** -126, 1.5 * 2.0 ** -126, 2.0 ** -125]) * 5 + [0x007FFFFF]
    case.add_rows(case.rows(x, y, z[:24]))

    # FTZ of c - lo on z
    z = bits([2.0 ** -126, 2.0 ** -117] + [1.5 * 2.0 ** -126, 2.0 ** -125] * 9)
    case.add_rows(case.rows(rng.uniform(0.0, 1.0, 20), rng.uniform(0.0, 1.0, 20), z))

    # scale overflow on y, unsplit job above one chunk
    y = rng.choice([0.0, 2.0 ** -121], 2100)
    y[:2] = [0.0, 2.0 ** -121]
    case.add_rows(case.rows([4.0] * 2100, y, [-1.0] * 2100))

    # extent overflow on x only
    x = [-3.0e38, 3.0e38] + list(rng.choice([-3.0e38, 3.0e38, 0.0], 38))
    case.add_rows(case.rows(x, rng.uniform(-1.0, 1.0, 40), [7.0] * 40))

    # every axis degenerate in a different way
    x = [-3.0e38, 3.0e38] * 10
    z = bits([2.0] * 14) + NAN_PATTERNS + [0x7FC00000]
    case.add_rows(case.rows(x, signed_zeros(20), z))

    # second pass outside the first pass's bounds
    first = case.uniform(32, (0.0, 0.0, 0.0), (10.0, 10.0, 10.0))
    first[0] = tuple(bits([0.0, 0.0, 0.0])) + (first[0][3],)
    first[1] = tuple(bits([10.0, 10.0, 10.0])) + (first[1][3],)
    outside = bits([-5.0, 20.0, -INFINITY, INFINITY, -0.0, 10.5, -1.0e-3])
    outside += [NAN_PATTERNS[0], 0x80000001, 0x00000001]
    second = list(first)
    for index, word in enumerate(outside):
        row = list(second[index + 2])
        row[index % 3] = word
        second[index + 2] = tuple(row)
    case.add(32, first, case.full_beats(first), case.full_beats(second))

    # products that round up onto an integer
    x = [-0.7, 2.9] + rounding_values(-0.7, 2.9, 38, rng)
    case.add_rows(case.rows(x, rng.uniform(0.0, 1.0, 40), rng.uniform(0.0, 1.0, 40)))

    # products next to a rounding tie on every axis and in both slots
    for _ in range(4):
        boundary_job(case, rng.uniform(1.0, 3000.0, 3), 320)

    # exact ties, including the long carries below each power of two
    ties = [(1 << power, False) for power in range(10)]
    ties += [(int(boundary), False) for boundary in rng.integers(3, 1023, 14)]
    ties += [(int(boundary), True) for boundary in rng.integers(3, 1023, 36)]
    exact_jobs(case, ties)

    # pair order decided at each bit of the z key
    key_order_jobs(case)
    return case


def case_spill():
    case = CaseBuilder(7)

    # last chunk lies in one digit-0 bin
    rows = case.uniform(4096, (0.0, 0.0, 0.0), (1000.0, 1000.0, 1000.0))
    rows += case.uniform(904, (0.0, 0.0, 0.0), (240.0, 240.0, 240.0))
    case.add_rows(rows)
    case.add_rows(case.uniform(20, (5.0, 5.0, 5.0), (6.0, 6.0, 6.0)))
    case.add_rows(case.rows([7.0] * 4100, [-3.5] * 4100, [12.25] * 4100))

    # one record beyond a chunk, spilled alone
    case.add_rows(case.uniform(2049, (-2.0, -2.0, -2.0), (2.0, 2.0, 2.0)))

    # the beat that completes the first chunk also carries the record beyond it
    rows = case.uniform(2049, (-2.0, -2.0, -2.0), (2.0, 2.0, 2.0))
    case.add(2049, rows, case.shifted_beats(rows), case.shifted_beats(rows))
    return case


def case_errors():
    case = CaseBuilder(8, filler=True)

    def good():
        count = int(case.rng.integers(17, 80))
        case.add_rows(case.uniform(count, (0.0, 0.0, 0.0), (1.0, 2.0, 3.0)))

    def sample(count):
        return case.uniform(count, (-4.0, -4.0, -4.0), (4.0, 4.0, 4.0))

    # pass 1 short
    rows = sample(40)
    case.add(40, rows, case.full_beats(rows[:38]), case.full_beats(rows))
    good()

    # pass 1 long by one in the last beat
    rows = sample(19)
    case.add(18, rows, case.full_beats(rows), case.full_beats(rows[:18]))
    good()

    # pass 1 long by whole beats
    rows = sample(26)
    case.add(20, rows, case.full_beats(rows), case.full_beats(rows[:20]))
    good()

    # pass 2 short by one in the last beat
    rows = sample(18)
    case.add(18, rows, case.full_beats(rows), case.full_beats(rows[:17]))
    good()

    # pass 2 long by one in the last beat
    rows = sample(18)
    case.add(17, rows, case.full_beats(rows[:17]), case.full_beats(rows))
    good()

    # pass 2 long by whole beats
    rows = sample(28)
    case.add(24, rows, case.full_beats(rows[:24]), case.full_beats(rows))
    good()

    # pass 2 short, in_last on an empty beat
    rows = sample(30)
    case.add(30, rows, case.full_beats(rows), case.full_beats(rows[:28], 1))
    good()

    # spill job, pass 2 short inside the second chunk
    rows = sample(3000)
    case.add(3000, rows, case.full_beats(rows), case.full_beats(rows[:2500]))
    good()

    # spill job, pass 2 long by one
    rows = sample(2101)
    case.add(2100, rows, case.full_beats(rows[:2100]), case.full_beats(rows))
    good()

    # pass 2 ends on the beat that completes the first chunk
    rows = sample(2300)
    case.add(2300, rows, case.full_beats(rows), case.full_beats(rows[:2048]))

    # pass 2 ends one centroid into the second chunk, on the same beat
    rows = sample(2200)
    case.add(2200, rows, case.shifted_beats(rows), case.shifted_beats(rows[:2049]))
    good()

    # pass 2 short after a complete chunk, with an empty in_last beat
    rows = sample(2049)
    case.add(2049, rows, case.full_beats(rows), case.full_beats(rows[:2048], 1))

    # pass 2 long by one in the beat that completes a one-chunk job
    rows = sample(2049)
    case.add(2048, rows, case.shifted_beats(rows[:2048]), case.shifted_beats(rows))
    good()

    # pass 2 long by whole beats after two complete chunks
    rows = sample(4100)
    case.add(4096, rows, case.full_beats(rows[:4096]), case.full_beats(rows))

    # pass 1 long, pass 2 of a spill job discarded in full
    rows = sample(2101)
    case.add(2100, rows, case.shifted_beats(rows), case.shifted_beats(rows[:2100], 2))
    good()

    # correct passes that end on empty beats after the last centroid
    rows = sample(21)
    case.add(21, rows, case.full_beats(rows, 3), case.full_beats(rows, 2))
    rows = sample(4096)
    case.add(4096, rows, case.full_beats(rows), case.full_beats(rows, 1))

    # pass 2 long by one in slot 1 of the count-th beat, then empty beats
    rows = sample(22)
    case.add(21, rows, case.full_beats(rows[:21]), case.full_beats(rows, 2))
    good()

    # pass 2 long by one beat that holds only slot 1
    rows = sample(23)
    tail = model.Beat(0b10, 1, (case.empty_slot(), rows[22]))
    case.add(22, rows, case.full_beats(rows[:22]),
             case.full_beats(rows[:22])[:-1]
             + [model.Beat(0b11, 0, (rows[20], rows[21])), tail])
    good()
    return case


def case_random():
    case = CaseBuilder(9, filler=True)
    counts = [int(count) for count in case.rng.integers(1, 600, 4)] + [1500, 2300]
    case.rng.shuffle(counts)
    for count in counts:
        kind = int(case.rng.integers(0, 3))
        if kind == 0:
            rows = case.uniform(count, (-1.0, -1.0, -1.0), (1.0, 1.0, 1.0))
        elif kind == 1:
            rows = case.clusters(count, 4, 5.0)
        else:
            spread = case.rng.lognormal(0.0, 2.0, (count, 3))
            rows = case.rows(spread[:, 0], spread[:, 1], -spread[:, 2])
        case.add_rows(rows, random_keep=True)
    return case


def case_registers():
    # tags as the register tests program them
    case = CaseBuilder(10)
    case.tag = 0x0001
    case.add_rows(case.uniform(40))
    case.tag = 0x7700
    case.add_rows(case.uniform(4))
    return case


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "small": case_small,
    "edge": case_edge,
    "clustered": case_clustered,
    "degenerate": case_degenerate,
    "spill": case_spill,
    "errors": case_errors,
    "random": case_random,
    "registers": case_registers,
}


# ----------------------------------------------------------------------------
# Writing and statistics
# ----------------------------------------------------------------------------


def write_hex(path, name, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// {name}  generated by {GENERATOR}, do not edit\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def case_statistics(jobs, items, results):
    records = sum(1 for item in items if item[0] == model.ITEM_RECORD)
    runs = sum(1 for item in items
               if item[0] == model.ITEM_RECORD and item[1] & model.FLAG_LAST)
    descriptors = sum(1 for item in items if item[0] == model.ITEM_DESCRIPTOR)
    beats = sum(len(job.pass1) + len(job.pass2) for job in jobs)

    # no overlap between jobs or between levels and leaves, so an upper figure
    parents = [parent for result in results for parent in result.parents]
    scatter = sum(20 + math.ceil(size / LANES) for _, size in parents)
    output = sum(1 for item in items if item[0] == model.ITEM_DESCRIPTOR)
    output += sum(math.ceil(records_in_run / 2)
                  for records_in_run in run_lengths(items))
    cycles = beats + scatter + output + 100 * len(jobs)
    return {"jobs": len(jobs), "records": records, "runs": runs,
            "descriptors": descriptors, "beats": beats, "cycles": cycles}


def run_lengths(items):
    lengths = []
    current = 0
    for kind, flags, _ in items:
        if kind == model.ITEM_RECORD:
            current += 1
            if flags & model.FLAG_LAST:
                lengths.append(current)
                current = 0
    return lengths


def meta_flags(results):
    flags = 0
    for result in results:
        if result.pass1_error or result.pass2_error:
            flags |= META_ERRORS
        if any(entry.kind == "SPILL" for entry in result.entries):
            flags |= META_SPILL
        if result.unsplit:
            flags |= META_UNSPLIT
        if any(entry.kind == "SLICE" and entry.free for entry in result.entries):
            flags |= META_FREE_SLICES
    return flags


def generate(name, root):
    case = CASES[name]()
    items, results = model.run_model(case.jobs)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)

    write_hex(os.path.join(folder, "jobs.hex"), f"{name}/jobs.hex", 40,
              [model.job_word(job) for job in case.jobs] + [model.JOB_END])
    beats = [beat for job in case.jobs for beat in job.pass1 + job.pass2]
    write_hex(os.path.join(folder, "beats.hex"), f"{name}/beats.hex", 264,
              [model.beat_word(beat) for beat in beats] + [model.BEAT_END])
    write_hex(os.path.join(folder, "expect.hex"), f"{name}/expect.hex", 72,
              [model.item_word(item) for item in items])
    write_hex(os.path.join(folder, "meta.hex"), f"{name}/meta.hex", 64,
              [(len(case.jobs) << 32) | meta_flags(results)])
    return case_statistics(case.jobs, items, results)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES),
                        help="case names (default: all)")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"),
                        help="output folder (default: tests/cases)")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    print(f"{'case':<12}{'jobs':>6}{'beats':>8}{'records':>9}{'runs':>7}"
          f"{'descriptors':>13}{'cycles':>9}")
    total = 0
    for name in arguments.cases:
        figures = generate(name, arguments.out)
        total += figures["cycles"]
        print(f"{name:<12}{figures['jobs']:>6}{figures['beats']:>8}"
              f"{figures['records']:>9}{figures['runs']:>7}"
              f"{figures['descriptors']:>13}{figures['cycles']:>9}")
    print(f"{'total':<12}{'':>43}{total:>9}")


if __name__ == "__main__":
    main()
