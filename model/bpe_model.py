#!/usr/bin/env python3
# =============================================================================
# bpe_model.py : frame reference model with brute-force pair check
# =============================================================================

import argparse
import random
import sys
import time
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

# =============================================================================
# Sizes and layouts
# =============================================================================

MAX_BODIES   = 2048
LANES        = 4
LANE_DEPTH   = 512
DIGIT_BITS   = 4
DIGITS       = 16
PASSES       = 3
BANK_WORDS   = 256
BODY_BITS    = 117
BODY_MASK    = (1 << BODY_BITS) - 1
PAIR_LIMIT   = 1 << 24

HALF_SHELL = (
    (0, 0, 0), (1, 0, 0),
    (-1, 1, 0), (0, 1, 0), (1, 1, 0),
    (-1, -1, 1), (0, -1, 1), (1, -1, 1),
    (-1, 0, 1), (0, 0, 1), (1, 0, 1),
    (-1, 1, 1), (0, 1, 1), (1, 1, 1),
)

FAULTS = {
    "shell-offset": "half-shell cell (1,1,1) replaced by (1,1,-1)",
    "shell-wrap":   "neighbor keys clipped at 0 and 15 instead of wrapping",
    "home-rule":    "home-cell candidates tested at or after the body",
    "lane-offset":  "scatter offsets leave out the counts of lower lanes",
    "quota-floor":  "Q taken as floor(N/4)",
    "group-split":  "a cell larger than G keeps only its first group",
    "cell-end":     "cell end stored as the last position",
}


class ModelError(Exception):
    pass


# =============================================================================
# Body word
# =============================================================================

@dataclass(frozen=True)
class Body:
    low:    tuple
    high:   tuple
    ident:  int
    mask:   int
    static: int


def pack_body(low, high, ident, mask, static):
    word = 0
    for axis in range(3):
        word |= (low[axis] & 0xFFFF) << (16 * axis)
        word |= (high[axis] & 0xFFFF) << (48 + 16 * axis)
    word |= (ident & 0xFFFF) << 96
    word |= (mask & 0xF) << 112
    word |= (static & 1) << 116
    return word


def unpack_body(word):
    low = tuple((word >> (16 * axis)) & 0xFFFF for axis in range(3))
    high = tuple((word >> (48 + 16 * axis)) & 0xFFFF for axis in range(3))
    return Body(low, high, (word >> 96) & 0xFFFF, (word >> 112) & 0xF, (word >> 116) & 1)


def body_cell(body, cell_shift):
    return tuple(((lo + hi) >> 1) >> cell_shift for lo, hi in zip(body.low, body.high))


def cell_key(cell):
    return ((cell[2] & 15) << 8) | ((cell[1] & 15) << 4) | (cell[0] & 15)


def key_fields(key):
    return (key & 15, (key >> 4) & 15, (key >> 8) & 15)


def is_oversize(body, cell_shift):
    return any(hi - lo > (1 << cell_shift) for lo, hi in zip(body.low, body.high))


# Box word of the lane box SRAMs, decoded for the pair test
def decode_box(word):
    body = unpack_body(word & BODY_MASK)
    return body.low + body.high + (body.mask, body.static, body.ident, word >> BODY_BITS)


def pair_test(a, b):
    return (a[0] <= b[3] and b[0] <= a[3]
            and a[1] <= b[4] and b[1] <= a[4]
            and a[2] <= b[5] and b[2] <= a[5]
            and (a[6] & b[6]) != 0
            and not (a[7] and b[7]))


# =============================================================================
# Cell table word
# =============================================================================

def table_read(table, word):
    return table[word >> 8][word & 255]


def slot_range(value, key):
    slot = (value >> (32 * (key & 3))) & 0xFFFFFFFF
    return slot & 0xFFF, (slot >> 16) & 0xFFF


def slot_value(key, start, end):
    return ((end & 0xFFF) << 16 | (start & 0xFFF)) << (32 * (key & 3))


# =============================================================================
# Frame records
# =============================================================================

@dataclass
class SortPass:
    counts:  list
    offsets: list
    sends:   list
    result:  list


@dataclass
class QueryGroup:
    lane:       int
    key:        int
    positions:  list
    words:      list
    candidates: list
    probe:      bool = False


@dataclass
class FrameResult:
    arrived:        int
    count:          int
    quota:          int
    cell_shift:     int
    group_size:     int
    keys:           list
    passes:         list
    order:          list
    table:          list
    lane_boxes:     list
    groups:         list
    lane_pairs:     list
    oversize_count: int
    pair_beats:     list = field(default_factory=list)
    summary_beat:   int = 0

    @property
    def pairs(self):
        return [pair for lane in self.lane_pairs for pair in lane]

    @property
    def summary(self):
        return {
            "pairs":    len(self.pairs) % PAIR_LIMIT,
            "bodies":   self.count,
            "dropped":  int(self.arrived > MAX_BODIES),
            "oversize": int(self.oversize_count > 0),
        }


# =============================================================================
# Frame model
# =============================================================================

def run_frame(words, cell_shift=12, group_size=8, fault=None):
    arrived = len(words)
    count = min(arrived, MAX_BODIES)
    if count == 0:
        raise ModelError("a frame holds at least one body")

    # Ingest
    bodies = [unpack_body(word) for word in words[:count]]
    keys = [cell_key(body_cell(body, cell_shift)) for body in bodies]
    box_store = [word & BODY_MASK for word in words[:count]]
    oversize_count = sum(is_oversize(body, cell_shift) for body in bodies)

    buffers = [[None] * LANE_DEPTH for _ in range(LANES)]
    digit_counts = [[0] * DIGITS for _ in range(LANES)]
    for index, key in enumerate(keys):
        lane = index % LANES
        buffers[lane][index >> 2] = (key, index)
        digit_counts[lane][key & 15] += 1
    source_counts = [len(range(lane, count, LANES)) for lane in range(LANES)]

    # Sort passes
    if fault == "quota-floor":
        quota = count // LANES
    else:
        quota = -(-count // LANES)
    if quota == 0:
        raise ModelError(f"Q is zero for N = {count}")

    passes = []
    for pass_index in range(PASSES):
        shift = DIGIT_BITS * pass_index
        totals = [sum(digit_counts[lane][digit] for lane in range(LANES)) for digit in range(DIGITS)]
        offsets = []
        for lane in range(LANES):
            row = []
            for digit in range(DIGITS):
                lower_lanes = sum(digit_counts[other][digit] for other in range(lane))
                if fault == "lane-offset":
                    lower_lanes = 0
                row.append(sum(totals[:digit]) + lower_lanes)
            offsets.append(row)

        destination = [[None] * LANE_DEPTH for _ in range(LANES)]
        next_counts = [[0] * DIGITS for _ in range(LANES)]
        sends = [[] for _ in range(LANES)]
        cursor = [row[:] for row in offsets]
        for lane in range(LANES):
            for address in range(source_counts[lane]):
                entry = buffers[lane][address]
                digit = (entry[0] >> shift) & 15
                position = cursor[lane][digit]
                cursor[lane][digit] += 1
                dest_lane = position // quota
                dest_address = position - dest_lane * quota
                if dest_lane >= LANES or dest_address >= LANE_DEPTH:
                    raise ModelError(f"pass {pass_index}: position {position} has no lane")
                if destination[dest_lane][dest_address] is not None:
                    raise ModelError(f"pass {pass_index}: two entries for lane {dest_lane} "
                                     f"address {dest_address}")
                destination[dest_lane][dest_address] = entry
                sends[lane].append((dest_lane, dest_address, entry))
                if pass_index + 1 < PASSES:
                    next_counts[dest_lane][(entry[0] >> (shift + DIGIT_BITS)) & 15] += 1

        passes.append(SortPass([row[:] for row in digit_counts], offsets, sends, destination))
        buffers = destination
        digit_counts = next_counts
        source_counts = [max(0, min(quota, count - lane * quota)) for lane in range(LANES)]

    # Gather and cell table
    lane_boxes = [[None] * LANE_DEPTH for _ in range(LANES)]
    table = [[0] * BANK_WORDS for _ in range(LANES)]
    written = set()
    order = []
    pending_word = None
    pending_value = 0
    open_key = None
    open_start = 0

    def close_cell(key, start, end):
        nonlocal pending_word, pending_value
        word = key >> 2
        if pending_word is not None and word != pending_word:
            flush_word()
        pending_word = word
        if fault == "cell-end":
            end -= 1
        pending_value |= slot_value(key, start, end)

    def flush_word():
        nonlocal pending_word, pending_value
        if pending_word in written:
            raise ModelError(f"cell-table word {pending_word} written twice")
        written.add(pending_word)
        table[pending_word >> 8][pending_word & 255] = pending_value
        pending_word = None
        pending_value = 0

    for position in range(count):
        lane = position // quota
        address = position - lane * quota
        entry = buffers[lane][address]
        if entry is None:
            raise ModelError(f"gather: position {position} is empty")
        key, index = entry
        order.append(index)
        lane_boxes[lane][address] = box_store[index] | (index << BODY_BITS)
        if key != open_key:
            if open_key is not None:
                close_cell(open_key, open_start, position)
            open_key = key
            open_start = position
    close_cell(open_key, open_start, count)
    flush_word()

    # Query
    decoded = [[None if word is None else decode_box(word) for word in lane] for lane in lane_boxes]

    def box_at(position):
        lane = position // quota
        box = decoded[lane][position - lane * quota]
        if box is None:
            raise ModelError(f"query: position {position} holds no box")
        return box

    shell = list(HALF_SHELL)
    if fault == "shell-offset":
        shell[shell.index((1, 1, 1))] = (1, 1, -1)
    rows = []
    for offset in shell:
        if not rows or rows[-1][0][1:] != offset[1:]:
            rows.append([])
        rows[-1].append(offset)

    groups = [[] for _ in range(LANES)]
    lane_pairs = [[] for _ in range(LANES)]
    for lane in range(LANES):
        base = lane * quota
        limit = min(count, base + quota)
        position = base
        while position < limit:
            key = buffers[lane][position - base][0]
            run_end = position
            while run_end < limit and buffers[lane][run_end - base][0] == key:
                run_end += 1
            home_word = key >> 2
            start, end = slot_range(table_read(table, home_word), key)
            if start < base:
                groups[lane].append(QueryGroup(lane, key, [], [home_word], [], probe=True))
            else:
                firsts = list(range(start, end, group_size))
                if fault == "group-split":
                    firsts = firsts[:1]
                for first in firsts:
                    members = list(range(first, min(end, first + group_size)))
                    group = query_group(lane, key, members, rows, table, box_at,
                                        lane_pairs[lane], fault)
                    groups[lane].append(group)
            position = run_end

    result = FrameResult(arrived, count, quota, cell_shift, group_size, keys, passes, order,
                         table, lane_boxes, groups, lane_pairs, oversize_count)

    # Pair and summary beats
    result.pair_beats = [pair_beat(*pair) for pair in result.pairs]
    summary = result.summary
    result.summary_beat = (summary["pairs"] | summary["bodies"] << 24 | summary["dropped"] << 36
                           | summary["oversize"] << 37 | 1 << 63)
    return result


def query_group(lane, key, members, rows, table, box_at, pairs, fault):
    cx, cy, cz = key_fields(key)
    words = []
    cells = []
    for row in rows:
        row_words = []
        for dx, dy, dz in row:
            neighbor = (cx + dx, cy + dy, cz + dz)
            if fault == "shell-wrap" and not all(0 <= value < 16 for value in neighbor):
                continue
            neighbor_key = cell_key(neighbor)
            word = neighbor_key >> 2
            if word not in row_words:
                row_words.append(word)
            cells.append(((dx, dy, dz) == (0, 0, 0), neighbor_key, word))
        words.extend(row_words)
    values = {word: table_read(table, word) for word in words}

    group_boxes = [box_at(position) for position in members]
    first = members[0]
    candidates = []
    for home, neighbor_key, word in cells:
        start, end = slot_range(values[word], neighbor_key)
        for candidate in range(start, end):
            if home and (candidate < first if fault == "home-rule" else candidate <= first):
                continue
            other = box_at(candidate)
            hits = 0
            for position, body in zip(members, group_boxes):
                if home and (candidate < position if fault == "home-rule" else candidate <= position):
                    continue
                if pair_test(body, other):
                    pairs.append((body[9], other[9], body[8], other[8]))
                    hits += 1
            candidates.append((word, candidate, hits))
    return QueryGroup(lane, key, members, words, candidates)


def pair_beat(index_a, index_b, ident_a, ident_b):
    return ident_a | ident_b << 16 | index_a << 32 | index_b << 43


# =============================================================================
# Brute-force pair set
# =============================================================================

def brute_force_pairs(words, cell_shift, key_rule=True):
    count = min(len(words), MAX_BODIES)
    if count < 2:
        return set()
    fields = np.array([[(word >> (16 * k)) & 0xFFFF for k in range(6)] for word in words[:count]],
                      dtype=np.int64)
    low = fields[:, 0:3]
    high = fields[:, 3:6]
    mask = np.array([(word >> 112) & 0xF for word in words[:count]], dtype=np.int64)
    static = np.array([(word >> 116) & 1 for word in words[:count]], dtype=bool)
    fields4 = (((low + high) >> 1) >> cell_shift) & 15

    match = (mask[:, None] & mask[None, :]) != 0
    match &= ~(static[:, None] & static[None, :])
    for axis in range(3):
        match &= low[:, None, axis] <= high[None, :, axis]
        match &= low[None, :, axis] <= high[:, None, axis]
        if key_rule:
            delta = (fields4[None, :, axis] - fields4[:, None, axis]) % 16
            match &= (delta <= 1) | (delta == 15)
    first, second = np.nonzero(np.triu(match, k=1))
    return set(zip(first.tolist(), second.tolist()))


# =============================================================================
# Frame checks
# =============================================================================

def check_frame(words, result):
    problems = []
    count = result.count
    keys = result.keys

    # Sort order
    expected = sorted(range(count), key=lambda index: (keys[index], index % 4, index >> 2))
    if result.order != expected:
        problems.append("sorted order differs from a stable sort of the lane order")

    # Cell table
    table = [[0] * BANK_WORDS for _ in range(LANES)]
    position = 0
    while position < count:
        key = keys[expected[position]]
        end = position
        while end < count and keys[expected[end]] == key:
            end += 1
        table[key >> 10][(key >> 2) & 255] |= slot_value(key, position, end)
        position = end
    if result.table != table:
        bad = sum(a != b for bank_a, bank_b in zip(result.table, table) for a, b in zip(bank_a, bank_b))
        problems.append(f"cell table differs in {bad} words")

    # Home cells
    first_position = {}
    for position in range(count):
        first_position.setdefault(keys[expected[position]], position)
    home = Counter()
    for lane in result.groups:
        for group in lane:
            if group.probe or group.positions[0] != first_position.get(group.key):
                continue
            home[group.key] += 1
            if group.lane != first_position[group.key] // result.quota:
                problems.append(f"cell {group.key:03x} queried by lane {group.lane}")
    if set(home) != set(keys) or any(number != 1 for number in home.values()):
        problems.append("occupied cells are not home cells exactly once")

    # Pair set
    emitted = result.pairs
    selfs = [pair for pair in emitted if pair[0] == pair[1]]
    if selfs:
        problems.append(f"{len(selfs)} self pairs, e.g. {selfs[0][:2]}")
    unordered = Counter((min(a, b), max(a, b)) for a, b, _, _ in emitted)
    twice = [pair for pair, number in unordered.items() if number > 1]
    if twice:
        problems.append(f"{len(twice)} pairs sent more than once, e.g. {twice[0]}")
    brute = brute_force_pairs(words, result.cell_shift)
    missing = brute - set(unordered)
    extra = set(unordered) - brute
    if missing:
        problems.append(f"{len(missing)} pairs missing, e.g. {sorted(missing)[0]}")
    if extra:
        problems.append(f"{len(extra)} pairs not in the brute-force set, e.g. {sorted(extra)[0]}")

    # Pair beats
    ident = [(word >> 96) & 0xFFFF for word in words[:count]]
    for beat in result.pair_beats:
        index_a = (beat >> 32) & 0x7FF
        index_b = (beat >> 43) & 0x7FF
        if beat >> 54 or (beat & 0xFFFF) != ident[index_a] or (beat >> 16) & 0xFFFF != ident[index_b]:
            problems.append(f"pair beat {beat:016x} does not match its bodies")
            break

    # Summary
    expected_summary = {
        "pairs":    len(brute) % PAIR_LIMIT,
        "bodies":   count,
        "dropped":  int(len(words) > MAX_BODIES),
        "oversize": int(any(is_oversize(unpack_body(word), result.cell_shift)
                            for word in words[:count])),
    }
    if result.summary != expected_summary:
        problems.append(f"summary {result.summary} expected {expected_summary}")

    # Boxes within a cell size find every overlap
    if not expected_summary["oversize"]:
        spatial = brute_force_pairs(words, result.cell_shift, key_rule=False)
        if spatial != brute:
            problems.append(f"{len(spatial - brute)} overlapping pairs have no neighbor keys")
    return problems


# =============================================================================
# Frames
# =============================================================================

def random_flags(rng, plain):
    if plain:
        return 0xF, 0
    mask = 0 if rng.random() < 0.05 else rng.randrange(1, 16)
    return mask, int(rng.random() < 0.25)


def box_around(rng, center, extent):
    low = []
    high = []
    for axis in range(3):
        size = min(extent[axis], 0xFFFF)
        lo = min(max(center[axis] - size // 2, 0), 0xFFFF - size)
        low.append(lo)
        high.append(lo + size)
    return tuple(low), tuple(high)


def frame_uniform(rng, count, cell_shift, span_cells=None, extent_cells=1.0, plain=False,
                  origin=None):
    cell = 1 << cell_shift
    if span_cells is None:
        span_cells = max(2, min(16, round((2 * count) ** (1 / 3))))
    span = min(span_cells * cell, 0x10000)
    if origin is None:
        origin = rng.randrange(0, 0x10000 - span + 1)
    if origin + span > 0x10000:
        raise ValueError("frame world runs past the coordinate range")
    words = []
    for index in range(count):
        extent = [rng.randint(0, int(extent_cells * cell)) for _ in range(3)]
        low = []
        for axis in range(3):
            extent[axis] = min(extent[axis], span - 1)
            low.append(origin + rng.randint(0, span - 1 - extent[axis]))
        high = [lo + size for lo, size in zip(low, extent)]
        mask, static = random_flags(rng, plain)
        words.append(pack_body(low, high, index, mask, static))
    return words


def frame_clustered(rng, count, cell_shift):
    cell = 1 << cell_shift
    clusters = [(tuple(rng.randrange(0, 0x10000) for _ in range(3)), rng.uniform(0.3, 2.0))
                for _ in range(max(1, count // 64))]
    words = []
    for index in range(count):
        center, spread = rng.choice(clusters)
        point = [int(min(max(rng.gauss(value, spread * cell), 0), 0xFFFF)) for value in center]
        extent = [rng.randint(0, cell // 2) for _ in range(3)]
        low, high = box_around(rng, point, extent)
        mask, static = random_flags(rng, False)
        words.append(pack_body(low, high, index, mask, static))
    return words


def frame_one_cell(rng, count, cell_shift):
    cell = 1 << cell_shift
    corner = [rng.randrange(1, (0x10000 >> cell_shift) - 1) * cell for _ in range(3)]
    words = []
    for index in range(count):
        extent = [rng.randint(0, cell // 4) for _ in range(3)]
        low = []
        high = []
        for axis in range(3):
            center = corner[axis] + rng.randint(0, cell - 1)
            lo = center - extent[axis] // 2
            low.append(lo)
            high.append(lo + extent[axis])
        mask, static = random_flags(rng, False)
        words.append(pack_body(low, high, index, mask, static))
    return words


def frame_touching(cell_shift):
    pitch = 1 << (cell_shift - 1)
    words = []
    for z in range(6):
        for y in range(6):
            for x in range(6):
                low = (x * pitch + 3 * pitch, y * pitch + 3 * pitch, z * pitch + 3 * pitch)
                high = tuple(value + pitch for value in low)
                words.append(pack_body(low, high, len(words), 0xF, 0))
    return words


# One overlapping pair across each of the 26 neighbor directions, each pair at
# its own corner of the cell grid so that the pairs stay apart.
def frame_directions(cell_shift, corners):
    cell = 1 << cell_shift
    directions = [(dx, dy, dz) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                  if (dx, dy, dz) != (0, 0, 0)]
    points = [(x, y, z) for z in corners for y in corners for x in corners]
    words = []
    for direction, point in zip(directions, points):
        first = []
        second = []
        for axis, step in enumerate(direction):
            boundary = point[axis] * cell
            if step == 0:
                first.append(boundary + cell // 2)
                second.append(boundary + cell // 2)
            else:
                first.append(boundary - step * 8)
                second.append(boundary + step * 8)
        for center in (first, second):
            low = tuple(value - 16 for value in center)
            high = tuple(value + 16 for value in center)
            words.append(pack_body(low, high, len(words), 0xF, 0))
    return words


def frame_identical(count):
    low = (20000, 30000, 40000)
    high = (20100, 30100, 40100)
    return [pack_body(low, high, index, 1 << (index % 3), 0) for index in range(count)]


def workload_frame(seed, count=MAX_BODIES, cell_shift=12):
    return frame_uniform(random.Random(seed), count, cell_shift, span_cells=16, plain=True,
                         origin=0)


# =============================================================================
# Self-test
# =============================================================================

def selftest_cases(quick):
    if quick:
        counts = (1, 5, 13, 1000)
        shifts = (10, 12)
        sizes = (4, 12)
    else:
        counts = (1, 2, 5, 13, 1000, 2048)
        shifts = (10, 11, 12)
        sizes = (4, 8, 12)
    seed = 1
    for count in counts:
        for cell_shift in shifts:
            for group_size in sizes:
                for kind in ("uniform", "clustered"):
                    seed += 1
                    rng = random.Random(seed)
                    if kind == "uniform":
                        words = frame_uniform(rng, count, cell_shift)
                    else:
                        words = frame_clustered(rng, count, cell_shift)
                    yield f"{kind}-n{count}", words, cell_shift, group_size

    one_cell = ((300, 4), (300, 12)) if quick else ((2048, 8), (600, 4), (600, 12))
    for count, group_size in one_cell:
        yield f"one-cell-n{count}", frame_one_cell(random.Random(count + group_size), count, 11), \
            11, group_size
    for cell_shift in ((12,) if quick else (10, 11, 12)):
        rng = random.Random(100 + cell_shift)
        yield "oversize-n1500", frame_uniform(rng, 1500, cell_shift, extent_cells=3.0), cell_shift, 8
    yield "wrap-z15-n800", frame_uniform(random.Random(7), 800, 10, span_cells=4,
                                         origin=16384 - 2048), 10, 8
    yield "wrap-s11-n600", frame_uniform(random.Random(8), 600, 11, span_cells=4,
                                         origin=13 * 2048), 11, 4
    yield "directions-n52", frame_directions(10, (8, 24, 40)), 10, 8
    yield "directions-wrap-n52", frame_directions(10, (16, 32, 48)), 10, 8
    yield "touching-n216", frame_touching(10), 10, 8
    yield "identical-n40", frame_identical(40), 12, 8
    if not quick:
        yield "over-n2100", frame_uniform(random.Random(9), 2100, 12), 12, 8
        yield "over-n4096", frame_clustered(random.Random(10), 4096, 11), 11, 12
        yield "shift0-n1000", frame_uniform(random.Random(11), 1000, 0, span_cells=64,
                                            extent_cells=40), 0, 8
        yield "shift15-n1000", frame_uniform(random.Random(12), 1000, 15), 15, 8
        yield "workload-n2048", workload_frame(1), 12, 8
    else:
        yield "over-n2060", frame_uniform(random.Random(9), 2060, 12), 12, 8


def run_selftest(quick=False, fault=None, verbose=True, stop_at_failure=False):
    failures = 0
    frames = 0
    started = time.time()
    if verbose:
        print(f"{'case':<20} {'N':>5} {'shift':>5} {'G':>3} {'pairs':>6}  result")
    for name, words, cell_shift, group_size in selftest_cases(quick):
        frames += 1
        try:
            result = run_frame(words, cell_shift, group_size, fault)
            problems = check_frame(words, result)
            pairs = len(result.pairs)
        except ModelError as error:
            problems = [f"model error: {error}"]
            pairs = "-"
        except Exception as error:
            problems = [f"crash: {type(error).__name__}: {error}"]
            pairs = "-"
        if problems:
            failures += 1
        if verbose:
            status = "pass" if not problems else "FAIL " + "; ".join(problems)
            print(f"{name:<20} {len(words):>5} {cell_shift:>5} {group_size:>3} {pairs:>6}  {status}")
        if problems and stop_at_failure:
            break
    if verbose:
        label = f" with planted fault {fault}" if fault else ""
        print(f"selftest{label}: {frames} frames, {failures} failed, "
              f"{time.time() - started:.1f} s")
    return failures


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Orthoclase-BPE frame reference model")
    parser.add_argument("--selftest", action="store_true", help="run the self-test frames")
    parser.add_argument("--quick", action="store_true", help="small subset of the self-test")
    parser.add_argument("--plant-fault", choices=sorted(FAULTS), help="run with a known fault")
    parser.add_argument("--list-faults", action="store_true", help="list the planted faults")
    args = parser.parse_args()

    if args.list_faults:
        for name, text in FAULTS.items():
            print(f"{name:<14} {text}")
        return 0
    if args.selftest:
        failures = run_selftest(args.quick, args.plant_fault)
        return 1 if failures else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
