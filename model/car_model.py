#!/usr/bin/env python3
"""Anoa-CAR reference model and testbench case generator."""

import argparse
import json
import math
import pathlib
import shutil
import sys
import traceback

import numpy as np

# Picture and beat geometry
WIDTH = 3840
STRIPES = 4
STRIPE_WIDTH = 960
HALO = 4
IN_PIXELS = STRIPE_WIDTH + 2 * HALO
IN_BEATS = 242
FEATURE_POSITIONS = 962
MAX_BURST = 8

# Side records and map
BLOCK_COLUMNS = 480
CTU_BLOCKS = 8
CTU_COLUMNS = 60
QUADRANTS_PER_ROW = 4 * CTU_COLUMNS
SLOT_WORDS = 960
ROW_WORDS = 120
STRIPE_WORDS = 30
BANK_WORDS = 2048
NEUTRAL_RESET = 0x80808080

# Unwritten bank words hold this value so that a read of one shows up at once.
POISON = 0xDEADBEEF

# Register map
CTRL = 0x000
HEIGHT = 0x008
NEUTRAL = 0x00C
# REVISION exists from release 1.1 on, and release 1.0 reads 0x014 as unmapped
REVISION = 0x014
REVISION_1_1 = 0x01000101
REVISION_1_2 = 0x01020102
REVISION_1_3 = 0x01030103
REVISION_1_4 = 0x01040104
LUT_BASE = 0x100
TILE_CFG_BASE = 0x200
CFG_BIAS1 = 0x30
CFG_BIAS2 = 0x34
CFG_BIAS3 = 0x38
CFG_SHIFT = 0x39
VIDEO_LOW = 64
VIDEO_HIGH = 940
CFG_HEIGHT = 0x3A
WEIGHT_WORDS = 46

# MAC schedule
MACS_PER_PIXEL = 184
PASS_STEPS = 962
PASS_OVERHEAD_STEPS = 12
THROUGHPUT_TARGET = 0.93
UTILIZATION_TARGET = 0.95

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_DEFINITIONS = REPOSITORY / "tests" / "cases"


class ModelError(Exception):
    pass


def wrap24(value):
    return ((value + (1 << 23)) & ((1 << 24) - 1)) - (1 << 23)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Filter configuration

class FilterConfig:

    def __init__(self, w1, w2, w3, bias1, bias2, bias3, s1, s2, s3, clamp=0):
        self.w1 = np.array(w1, np.int64).reshape(4, 9)
        self.w2 = np.array(w2, np.int64).reshape(4, 4, 9)
        self.w3 = np.array(w3, np.int64).reshape(4)
        self.bias1 = [int(b) for b in bias1]
        self.bias2 = [int(b) for b in bias2]
        self.bias3 = int(bias3)
        self.s1, self.s2, self.s3 = int(s1), int(s2), int(s3)
        self.clamp = int(clamp)
        if self.clamp not in (0, 1):
            raise ModelError(f"clamp {clamp} is not one bit")

        for weight in self.weight_vector():
            if not -128 <= weight <= 127:
                raise ModelError(f"weight {weight} does not fit 8 bits")
        for bias in self.bias1 + self.bias2 + [self.bias3]:
            if not -(1 << 23) <= bias < (1 << 23):
                raise ModelError(f"bias {bias} does not fit 24 bits")
        for shift in (self.s1, self.s2, self.s3):
            if not 0 <= shift <= 15:
                raise ModelError(f"shift {shift} does not fit 4 bits")

    @classmethod
    def zero(cls):
        return cls(np.zeros(36), np.zeros(144), np.zeros(4), [0] * 4, [0] * 4, 0, 0, 0, 0)

    @classmethod
    def from_set(cls, definition):
        w1 = np.array(definition["w1"], np.int64).reshape(4, 9)

        # Bias folding for the luma offset
        bias1 = [int(b) + 512 * int(w1[c].sum()) for c, b in enumerate(definition["luma_bias1"])]

        return cls(w1, definition["w2"], definition["w3"], bias1, definition["bias2"],
                   definition["bias3"], *definition["shift"], clamp=definition.get("clamp", 0))

    def weight_vector(self):
        return [int(w) for w in np.concatenate([self.w1.ravel(), self.w2.ravel(), self.w3])]

    def config_words(self):
        """Tile configuration words as (word, value) pairs."""
        weights = self.weight_vector()
        words = []
        for n in range(WEIGHT_WORDS):
            value = 0
            for b in range(4):
                value |= (weights[4 * n + b] & 0xFF) << (8 * b)
            words.append((n, value))
        for c in range(4):
            words.append((CFG_BIAS1 + c, self.bias1[c] & 0xFFFFFF))
        for o in range(4):
            words.append((CFG_BIAS2 + o, self.bias2[o] & 0xFFFFFF))
        words.append((CFG_BIAS3, self.bias3 & 0xFFFFFF))
        words.append((CFG_SHIFT, self.s1 | (self.s2 << 4) | (self.s3 << 8) | (self.clamp << 12)))
        return words


# Filter

def stripe_input(picture, stripe):
    """Input pixels L[y][i] of one stripe, with the edge pixel repeated outside the picture."""
    columns = np.clip(STRIPE_WIDTH * stripe - HALO + np.arange(IN_PIXELS), 0, WIDTH - 1)
    return picture[:, columns].astype(np.int64)


def condition(t, entries, channel):
    scale = (entries >> (8 * channel + 4)) & 0xF
    bias = (entries >> (8 * channel)) & 0xF
    bias = np.where(bias >= 8, bias - 16, bias)
    return np.clip(((t * scale) >> 3) + bias, 0, 127)


def filter_stripe(luma, entries, config, stats=None):
    """Filter one stripe. luma is (H, 968), entries (H, 960) holds each pixel's map entry."""
    height = luma.shape[0]
    rows = [np.clip(np.arange(height) - 1 + dy, 0, height - 1) for dy in range(3)]
    centered = luma - 512
    entries = entries.astype(np.int64)

    # Layer 1
    features = np.empty((4, height, FEATURE_POSITIONS), np.int64)
    for c in range(4):
        total = np.full((height, FEATURE_POSITIONS), config.bias1[c], np.int64)
        for dy in range(3):
            for dx in range(3):
                window = centered[rows[dy], 2 + dx:2 + dx + FEATURE_POSITIONS]
                total += config.w1[c, 3 * dy + dx] * window
        features[c] = np.clip(wrap24(total) >> config.s1, 0, 127)

    # Layer 2 and conditioning
    windows = [[[features[i][rows[dy], dx:dx + STRIPE_WIDTH] for dx in range(3)]
                for dy in range(3)] for i in range(4)]
    layer2 = np.empty((4, height, STRIPE_WIDTH), np.int64)
    raw = np.empty_like(layer2)
    for o in range(4):
        total = np.full((height, STRIPE_WIDTH), config.bias2[o], np.int64)
        for i in range(4):
            for dy in range(3):
                for dx in range(3):
                    total += config.w2[o, i, 3 * dy + dx] * windows[i][dy][dx]
        raw[o] = np.clip(wrap24(total) >> config.s2, -128, 127)
        layer2[o] = condition(raw[o], entries, o)

    # Layer 3 and add back
    total = np.full((height, STRIPE_WIDTH), config.bias3, np.int64)
    for c in range(4):
        total += config.w3[c] * layer2[c]
    correction = wrap24(total) >> config.s3
    center = luma[:, HALO:HALO + STRIPE_WIDTH]
    out = np.clip(center + correction, 0, 1023)

    # Video range, from release 1.5
    if config.clamp:
        out = np.clip(out, VIDEO_LOW, VIDEO_HIGH)

    if stats is not None:
        stats.setdefault("features", []).append(features)
        stats.setdefault("raw", []).append(raw)
        stats.setdefault("layer2", []).append(layer2)
        stats.setdefault("correction", []).append(correction)
        stats.setdefault("center", []).append(center)
        stats.setdefault("out", []).append(out)
    return out


# Side records

def coding_index(bx, by):
    z = 0
    for bit in range(3):
        z |= ((bx >> bit) & 1) << (2 * bit)
        z |= ((by >> bit) & 1) << (2 * bit + 1)
    return ((by // CTU_BLOCKS) * CTU_COLUMNS + bx // CTU_BLOCKS) * 64 + z


def encode_record(record):
    word = record["bx"] & 0x1FF
    word |= (record["by"] & 0x1FF) << 9
    word |= (record["size"] & 0x3) << 18
    word |= (record["qp"] & 0x3F) << 20
    word |= (record["mode"] & 0x3) << 26
    word |= (record["mvx"] & 0xFFF) << 28
    word |= (record["mvy"] & 0xFFF) << 40
    word |= (record.get("reserved", 0) & 0xFFF) << 52
    return word


def decode_record(word):
    return {
        "bx": word & 0x1FF,
        "by": (word >> 9) & 0x1FF,
        "size": (word >> 18) & 0x3,
        "qp": (word >> 20) & 0x3F,
        "mode": (word >> 26) & 0x3,
        "mvx": signed(word >> 28, 12),
        "mvy": signed(word >> 40, 12),
    }


def motion_class(mode, mvx, mvy):
    if mode == 0:
        return 0
    magnitude = max(abs(mvx), abs(mvy))
    if magnitude == 0:
        return 1
    return 2 if magnitude < 64 else 3


def lookup_indices(record):
    """Lookup index of every entry of a record, as an N x N array (rows, columns)."""
    n = 1 << record["size"]
    offsets = np.arange(n)
    edge = (offsets == 0) | (offsets == n - 1)
    border = edge[:, None] | edge[None, :]
    base = ((record["qp"] >> 4) << 3) | motion_class(record["mode"], record["mvx"], record["mvy"])
    return base | (border.astype(np.int64) << 2)


# Parameter-map generator

class MapGenerator:
    """Record placement, quadrant writes into the banks and the slot sequence."""

    def __init__(self, height, lut, neutral):
        self.block_rows = math.ceil(height / 8)
        self.ctu_rows = math.ceil(self.block_rows / CTU_BLOCKS)
        self.lut = np.array(lut, np.uint32)
        self.neutral = neutral
        self.banks = np.full((BANK_WORDS, 4), POISON, np.uint32)
        self.expected = 0
        self.next_row = 0
        self.open_row = None
        self.open_slot = None
        self.next_quadrant = 0
        self.gather = np.zeros((CTU_BLOCKS, BLOCK_COLUMNS), np.uint32)
        self.covered = np.zeros((CTU_BLOCKS, BLOCK_COLUMNS), bool)
        self.rows_written = 0
        self.completed = []
        self.dropped = 0
        self.rec_drop = False
        self.lookups = np.zeros(32, np.int64)

    def push(self, word):
        """Take one side record and return the list of drop reasons (empty when placed)."""
        record = decode_record(word)
        bx, by = record["bx"], record["by"]
        n = 1 << record["size"]
        index = coding_index(bx, by)
        origin = bx == 0 and by == 0

        reasons = []
        if bx >= BLOCK_COLUMNS or by >= self.block_rows:
            reasons.append("outside")
        if bx % n or by % n:
            reasons.append("misaligned")
        if index < self.expected and not origin:
            reasons.append("order")
        if reasons:
            self.dropped = min(self.dropped + 1, 65535)
            self.rec_drop = True
            return reasons

        # New-picture rule
        if origin and self.expected != 0:
            self.complete_picture()

        self.place(record, index, n)
        return reasons

    def place(self, record, index, n):
        bx, by = record["bx"], record["by"]
        row = by // CTU_BLOCKS

        # Close skipped rows and quadrants
        for skipped in range(self.next_row, row):
            self.close_row(skipped)
        if self.open_row != row:
            self.open(row)
        first_quadrant = index // 16 - row * QUADRANTS_PER_ROW
        while self.next_quadrant < first_quadrant:
            self.write_quadrant(self.next_quadrant)
            self.next_quadrant += 1

        # Lookup into the gather buffer
        indices = lookup_indices(record)
        np.add.at(self.lookups, indices.ravel(), 1)
        top = by % CTU_BLOCKS
        self.gather[top:top + n, bx:bx + n] = self.lut[indices]
        self.covered[top:top + n, bx:bx + n] = True
        self.expected = index + n * n

        # End of CTU row and picture
        last_row = min(CTU_BLOCKS * row + CTU_BLOCKS - 1, self.block_rows - 1)
        if bx + n > BLOCK_COLUMNS - 1 and by <= last_row < by + n:
            self.close_row(row)
            if row == self.ctu_rows - 1:
                self.expected = 0
                self.next_row = 0

    def open(self, row):
        self.open_row = row
        self.open_slot = self.rows_written % 2
        self.rows_written += 1
        self.next_quadrant = 0
        self.gather[:] = 0
        self.covered[:] = False

    def write_quadrant(self, quadrant):
        ctu = quadrant // 4
        qx = quadrant & 1
        qy = (quadrant >> 1) & 1
        columns = slice(8 * ctu + 4 * qx, 8 * ctu + 4 * qx + 4)
        for b in range(4 * qy, 4 * qy + 4):
            values = np.where(self.covered[b, columns], self.gather[b, columns], self.neutral)
            word = SLOT_WORDS * self.open_slot + ROW_WORDS * b + 2 * ctu + qx
            self.banks[word] = values

    def close_row(self, row):
        if self.open_row != row:
            self.open(row)
        while self.next_quadrant < QUADRANTS_PER_ROW:
            self.write_quadrant(self.next_quadrant)
            self.next_quadrant += 1
        self.completed.append((self.open_slot, self.banks.copy()))
        self.open_row = None
        self.next_row = row + 1

    def complete_picture(self):
        for row in range(self.next_row, self.ctu_rows):
            self.close_row(row)
        self.expected = 0
        self.next_row = 0


def tile_entries(completed, first_row, block_rows, stripe):
    """Map entries that tile `stripe` reads for one picture, as (block rows, 120)."""
    entries = np.empty((block_rows, STRIPE_WIDTH // 8), np.uint32)
    for block_row in range(block_rows):
        sequence = first_row + block_row // CTU_BLOCKS
        if sequence >= len(completed):
            raise ModelError(f"CTU row {sequence} is never completed, so the tiles would wait")

        # The tile keeps its own slot count and the crossbar adds the stripe offset.
        slot = sequence % 2
        banks = completed[sequence][1]
        words = (SLOT_WORDS * slot + ROW_WORDS * (block_row % CTU_BLOCKS)
                 + STRIPE_WORDS * stripe + np.arange(STRIPE_WORDS))
        entries[block_row] = banks[words].ravel()
    if np.any(entries == POISON):
        raise ModelError("a tile reads a map word that was never written")
    return entries


def pixel_entries(block_entries, height):
    per_row = np.repeat(block_entries, 8, axis=1)
    return np.repeat(per_row, 8, axis=0)[:height]


# Beats

def pack_pixels(pixels):
    pixels = pixels.astype(np.uint64).reshape(pixels.shape[0], -1, 4)
    data = np.zeros(pixels.shape[:2], np.uint64)
    for k in range(4):
        data |= pixels[:, :, k] << np.uint64(10 * k)
    return data


def input_beats(picture, stripe):
    """Beats of one stripe as (H, 242) with sof at bit 43, eol at 42 and the tag at 41:40."""
    beats = pack_pixels(stripe_input(picture, stripe))
    beats |= np.uint64(stripe) << np.uint64(40)
    beats[:, -1] |= np.uint64(1 << 42)
    beats[0, 0] |= np.uint64(1 << 43)
    return beats


def output_beats(out):
    beats = pack_pixels(out)
    beats[:, -1] |= np.uint64(1 << 40)
    beats[0, 0] |= np.uint64(1 << 41)
    return beats


def compose(total, parts, rng):
    """Split `total` beats into `parts` bursts of 1 to 8 beats, at random."""
    lengths = np.ones(parts, np.int64)
    for _ in range(total - parts):
        open_parts = np.flatnonzero(lengths < MAX_BURST)
        lengths[open_parts[rng.integers(len(open_parts))]] += 1
    return lengths


def burst_plan(height, definition, rng):
    """Burst lengths per line and stripe, as a list of (4, rounds) arrays."""
    plan = []
    for _ in range(height):
        if definition["kind"] == "fixed":
            length = definition["length"]
            lengths = [length] * (IN_BEATS // length)
            if IN_BEATS % length:
                lengths.append(IN_BEATS % length)
            plan.append(np.array([lengths] * STRIPES))
        else:
            # Stripes of one line need the same number of bursts, or the turn would come to
            # a stripe that has finished its line.
            rounds = int(rng.integers(math.ceil(IN_BEATS / MAX_BURST), definition["max_rounds"] + 1))
            plan.append(np.array([compose(IN_BEATS, rounds, rng) for _ in range(STRIPES)]))
    return plan


def interleave(picture, plan):
    """Input beats of one picture in send order."""
    height = picture.shape[0]
    beats = [input_beats(picture, s) for s in range(STRIPES)]
    order = []
    for y in range(height):
        position = [0] * STRIPES
        for round_index in range(plan[y].shape[1]):
            for s in range(STRIPES):
                length = int(plan[y][s, round_index])
                order.append(beats[s][y, position[s]:position[s] + length])
                position[s] += length
        if position != [IN_BEATS] * STRIPES:
            raise ModelError("burst plan does not cover the line")
    return np.concatenate(order)


def check_order(beats, height, pictures=1):
    """Check a pixel stream against the legal stripe order and its framing."""
    tags = ((beats >> np.uint64(40)) & np.uint64(3)).astype(np.int64)
    sof = ((beats >> np.uint64(43)) & np.uint64(1)).astype(bool)
    eol = ((beats >> np.uint64(42)) & np.uint64(1)).astype(bool)
    count = [0] * STRIPES
    line = [0] * STRIPES
    turn = 0
    current = None
    burst = 0
    line_ended = False
    for position in range(len(beats)):
        s = int(tags[position])
        if s != current:
            if s != turn:
                return f"beat {position}: stripe {s} out of turn, expected {turn}"
            turn = (s + 1) % STRIPES
            current = s
            burst = 0
        elif line_ended:
            return f"beat {position}: burst crosses a line end"
        burst += 1
        if burst > MAX_BURST:
            return f"beat {position}: burst longer than {MAX_BURST}"
        if line[s] > min(line):
            return f"beat {position}: stripe {s} starts a line before the others end theirs"
        if sof[position] != (count[s] == 0 and line[s] % height == 0):
            return f"beat {position}: sof wrong"
        if eol[position] != (count[s] == IN_BEATS - 1):
            return f"beat {position}: eol wrong"
        count[s] += 1
        line_ended = count[s] == IN_BEATS
        if line_ended:
            count[s] = 0
            line[s] += 1
    if line != [height * pictures] * STRIPES:
        return "stream ends inside a line"
    return None


# Pictures

def base_texture(height, rng):
    x = np.arange(WIDTH)[None, :]
    y = np.arange(height)[:, None]
    phase = rng.random(4) * 2 * np.pi
    luma = (500 + 220 * np.sin(2 * np.pi * x / 1310 + phase[0])
            + 90 * np.sin(2 * np.pi * (x / 173 + y / 61) + phase[1])
            + 40 * np.cos(2 * np.pi * y / 23 + phase[2]))

    # Textured regions with fine detail
    for _ in range(24):
        start = int(rng.integers(0, WIDTH - 64))
        width = int(rng.integers(32, 400))
        amplitude = float(rng.uniform(15, 70))
        period = float(rng.uniform(2.5, 14))
        wave = np.sin(2 * np.pi * x[:, start:start + width] / period + phase[3] * y)
        if rng.random() < 0.5:
            wave = np.sign(wave)
        luma[:, start:start + width] += amplitude * wave

    luma += rng.normal(0, 6, luma.shape)
    return luma


def add_blocking(luma, records, rng):
    """Add a DC step per coding block, growing with QP, as a coded picture shows."""
    height = luma.shape[0]
    for record in records:
        n = 8 << record["size"]
        top = 8 * record["by"]
        left = 8 * record["bx"]
        offset = rng.normal(0, 1 + record["qp"] / 8)
        luma[top:min(top + n, height), left:left + n] += offset
    return luma


def band_picture(height, definition):
    luma = np.zeros((height, WIDTH))
    ramp = np.arange(WIDTH) * 1023 // (WIDTH - 1)
    for band in definition["bands"]:
        lines = slice(band["lines"][0], band["lines"][1])
        if band["kind"] == "ramp":
            luma[lines] = ramp
        else:
            values = band["values"]
            segment = (np.arange(WIDTH) + band.get("offset", 0)) // band["width"]
            luma[lines] = np.array(values)[segment % len(values)]
    return luma


def coding_tree(luma, height, definition, rng):
    """Records of one picture in coding-tree order, splitting busy blocks more often."""
    block_rows = math.ceil(height / 8)
    split = {3: definition["split"][0], 2: definition["split"][1], 1: definition["split"][2]}
    qp_low, qp_high = definition["qp"]
    records = []

    def activity(bx, by, n):
        region = luma[8 * by:min(8 * (by + n), height), 8 * bx:8 * (bx + n)]
        deviation = float(region.std()) if region.size else 0.0
        return deviation / (deviation + 40)

    def visit(bx, by, size, qp):
        if by >= block_rows:
            return
        n = 1 << size
        chance = min(0.95, split.get(size, 0) * (0.5 + activity(bx, by, n)))
        if size > 0 and rng.random() < chance:
            half = n // 2
            for dy in (0, half):
                for dx in (0, half):
                    visit(bx + dx, by + dy, size - 1, qp)
            return
        records.append(leaf(bx, by, size, qp))

    def leaf(bx, by, size, qp):
        mode = int(rng.choice(4, p=[0.3, 0.35, 0.2, 0.15]))
        kind = rng.random()
        if mode == 0:
            # Intra records sometimes carry a stray vector, which the motion class ignores.
            mvx, mvy = (int(v) for v in rng.integers(-3, 4, 2)) if kind < 0.1 else (0, 0)
        elif kind < 0.2:
            mvx, mvy = 0, 0
        elif kind < 0.7:
            mvx, mvy = (int(v) for v in rng.integers(-63, 64, 2))
        elif kind < 0.95:
            mvx, mvy = (int(v) for v in rng.integers(-700, 701, 2))
        else:
            mvx, mvy = (int(v) for v in rng.choice([-2048, 2047, -64, 64], 2))
        reserved = int(rng.integers(0, 4096)) if definition.get("reserved") == "random" else 0
        return {"bx": bx, "by": by, "size": size,
                "qp": int(np.clip(qp + rng.integers(-3, 4), 0, 63)),
                "mode": mode, "mvx": mvx, "mvy": mvy, "reserved": reserved}

    for ctu_row in range(math.ceil(block_rows / CTU_BLOCKS)):
        for ctu in range(CTU_COLUMNS):
            qp = int(rng.integers(qp_low, qp_high + 1))
            visit(CTU_BLOCKS * ctu, CTU_BLOCKS * ctu_row, 3, qp)
    return records


def apply_faults(records, faults):
    """Insert or corrupt records. Each fault record carries the drop reason it must get."""
    records = [dict(r) for r in records]
    inserts = []
    for fault in faults:
        kind = fault["kind"]
        if kind == "corrupt_last":
            last = records[-1]
            last["bx"] ^= fault["bx_xor"]
            last["expect"] = fault["expect"]
            continue
        anchor = records[fault["before"]]
        if kind == "order":
            copy = dict(records[fault["before"] - fault["back"]])
            if copy["bx"] == 0 and copy["by"] == 0:
                raise ModelError("an order fault must not copy the record at (0, 0)")
            copy["qp"] ^= 0x20
            record = copy
        elif kind == "outside":
            record = dict(anchor, bx=anchor["bx"] & ~7, by=fault["by"], size=fault["size"])
        elif kind == "misaligned":
            record = dict(anchor, bx=anchor["bx"] | 1, size=1)
        else:
            raise ModelError(f"unknown fault {kind}")
        record["expect"] = fault["expect"]
        inserts.append((fault["before"], record))
    for before, record in sorted(inserts, key=lambda item: -item[0]):
        records.insert(before, record)
    return records


def make_picture(definition):
    height = definition["height"]
    content = definition["content"]
    content_rng = np.random.default_rng(content.get("seed", 0))
    tree_rng = np.random.default_rng(definition["records"]["seed"])

    kind = content["kind"]
    if kind == "coded":
        luma = base_texture(height, content_rng)
    elif kind == "random":
        luma = content_rng.integers(0, 1024, (height, WIDTH)).astype(float)
    elif kind == "bands":
        luma = band_picture(height, content)
    else:
        raise ModelError(f"unknown content {kind}")

    records = coding_tree(luma, height, definition["records"], tree_rng)
    if kind == "coded":
        luma = add_blocking(luma, records, content_rng)
    records = apply_faults(records, definition["records"].get("faults", []))

    picture = np.clip(np.rint(luma), 0, 1023).astype(np.int64)
    return picture, records


# Cases

def hex_lines(values, digits):
    return "".join(f"{int(v):0{digits}X}\n" for v in values)


def write_hex(path, values, digits):
    if len(values) == 0:
        path.write_text("00000000000\n")
    else:
        path.write_text(hex_lines(values, digits))


def setup_writes(setup, sets, height):
    writes = []
    for write in setup.get("height_writes", [{"register": "HEIGHT", "value": height}]):
        addresses = {"HEIGHT": HEIGHT, "TILE_CFG_HEIGHT": TILE_CFG_BASE + 4 * CFG_HEIGHT}
        writes.append((addresses[write["register"]], write["value"]))
    if writes[-1][1] != height:
        raise ModelError("the last height write must give the picture height")

    neutral = int(setup.get("neutral", "80808080"), 16)
    writes.append((NEUTRAL, neutral))
    lut = [int(v, 16) for v in sets["luts"][setup["lut"]]]
    for n, value in enumerate(lut):
        writes.append((LUT_BASE + 4 * n, value))
    config = FilterConfig.from_set(sets["weights"][setup["weights"]])
    for word, value in config.config_words():
        writes.append((TILE_CFG_BASE + 4 * word, value))

    writes.append((CTRL, 1))
    return [(address << 32) | (value & 0xFFFFFFFF) for address, value in writes], config, lut, neutral


def midpicture_writes(definition, sets):
    """Tile word writes of a second weight set, sent while a picture streams."""
    config = FilterConfig.from_set(sets["weights"][definition["weights"]])
    writes = [((TILE_CFG_BASE + 4 * word) << 32) | (value & 0xFFFFFFFF) for word, value in config.config_words()]
    return writes, config


def build_phase(phase, sets, reset_after, verbose, label):
    pictures = phase["pictures"]
    height = pictures[0]["height"]
    if any(p["height"] != height for p in pictures):
        raise ModelError("pictures of one phase share HEIGHT")
    setup, config, lut, neutral = setup_writes(phase["setup"], sets, height)

    # Pictures and records
    images = []
    records = []
    for definition in pictures:
        picture, picture_records = make_picture(definition)
        images.append(picture)
        records.extend(picture_records)
    side = [encode_record(r) for r in records]

    # Map generator
    generator = MapGenerator(height, lut, neutral)
    for record, word in zip(records, side):
        reasons = generator.push(word)
        expected = record.get("expect")
        if expected is None and reasons:
            raise ModelError(f"{label}: record {record} dropped ({reasons})")
        if expected is not None and reasons != [expected]:
            raise ModelError(f"{label}: fault record {record} gave {reasons}, not {expected}")
    if "expect_dropped" in phase and generator.dropped != phase["expect_dropped"]:
        raise ModelError(f"{label}: {generator.dropped} records dropped")

    # The output with a second weight set, for writes during the picture
    midpicture = phase.get("midpicture")
    if midpicture:
        mid_setup, mid_config = midpicture_writes(midpicture, sets)
    mid_outputs = [[] for _ in range(STRIPES)]

    # Filter and beats
    rng = np.random.default_rng(phase["bursts"].get("seed", 0))
    stats = {} if verbose else None
    pix = []
    outputs = [[] for _ in range(STRIPES)]
    for p, picture in enumerate(images):
        for s in range(STRIPES):
            block_entries = tile_entries(generator.completed, p * generator.ctu_rows,
                                         generator.block_rows, s)
            entries = pixel_entries(block_entries, height)
            out = filter_stripe(stripe_input(picture, s), entries, config, stats)
            outputs[s].append(output_beats(out).ravel())
            if midpicture:
                mid_out = filter_stripe(stripe_input(picture, s), entries, mid_config)
                mid_outputs[s].append(output_beats(mid_out).ravel())
        pix.append(interleave(picture, burst_plan(height, phase["bursts"], rng)))
    pix = np.concatenate(pix)
    problem = check_order(pix, height, len(images))
    if problem:
        raise ModelError(f"{label}: illegal input order, {problem}")
    outputs = [np.concatenate(o) for o in outputs]

    status = int(generator.rec_drop)
    dropped = generator.dropped
    if reset_after:
        status, dropped = 0, 0

    result = {
        "setup": setup, "pix": pix, "side": side, "outputs": outputs,
        "status": status, "dropped": dropped,
    }
    if midpicture:
        result["midpicture"] = {"setup": mid_setup, "outputs": [np.concatenate(o) for o in mid_outputs]}
        changed = sum(int((a != b).sum()) for a, b in zip(outputs, result["midpicture"]["outputs"]))
        print(f"{label}: {changed} of {sum(len(o) for o in outputs)} output beats differ between the weight sets")
    if verbose:
        report_phase(label, images, records, generator, stats)
    return result


def write_phase(folder, result):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "setup.hex", result["setup"], 11)
    write_hex(folder / "pix.hex", result["pix"], 11)
    write_hex(folder / "side.hex", result["side"], 16)
    for s in range(STRIPES):
        write_hex(folder / f"out{s}.hex", result["outputs"][s], 11)
    sizes = [len(result["setup"]), len(result["pix"]), len(result["side"])]
    sizes += [len(o) for o in result["outputs"]]
    sizes += [result["status"], result["dropped"]]
    (folder / "sizes.hex").write_text(hex_lines(sizes, 8))

    midpicture = result.get("midpicture")
    if midpicture:
        write_hex(folder / "midsetup.hex", midpicture["setup"], 11)
        for s in range(STRIPES):
            write_hex(folder / f"midout{s}.hex", midpicture["outputs"][s], 11)
        sizes = [len(midpicture["setup"])] + [len(o) for o in midpicture["outputs"]]
        (folder / "midsizes.hex").write_text(hex_lines(sizes, 8))


def load_definitions(folder):
    sets = json.loads((folder / "sets.json").read_text())
    runs = {}
    for path in sorted(folder.glob("*.json")):
        if path.name != "sets.json":
            runs[path.stem] = json.loads(path.read_text())
    return sets, runs


def generate_cases(out, only, verbose, definitions=CASE_DEFINITIONS):
    sets, runs = load_definitions(definitions)
    if only:
        missing = set(only) - set(runs)
        if missing:
            raise ModelError(f"no definition for {sorted(missing)}")
        runs = {name: runs[name] for name in only}
    else:
        # Runs marked long are written only when named
        runs = {name: run for name, run in runs.items() if not run.get("long")}

    for name, run in runs.items():
        run_folder = out / name
        if run_folder.exists():
            shutil.rmtree(run_folder)
        phases = run["phases"]
        for phase_name, phase in phases.items():
            reset_after = run.get("core_reset_after") == phase_name
            label = f"{name}/{phase_name}"
            result = build_phase(phase, sets, reset_after, verbose, label)
            write_phase(run_folder / phase_name, result)
            print(f"{label}: {len(result['setup'])} writes, {len(result['pix'])} input beats, "
                  f"{len(result['side'])} records, {len(result['outputs'][0])} output beats a stripe, "
                  f"STATUS {result['status']}, DROPPED {result['dropped']}")


# Statistics

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report_phase(label, images, records, generator, stats):
    features = np.concatenate([f.reshape(4, -1) for f in stats["features"]], axis=1)
    raw = np.concatenate([r.reshape(4, -1) for r in stats["raw"]], axis=1)
    layer2 = np.concatenate([f.reshape(4, -1) for f in stats["layer2"]], axis=1)
    correction = np.concatenate([c.ravel() for c in stats["correction"]])
    center = np.concatenate([c.ravel() for c in stats["center"]])
    out = np.concatenate([o.ravel() for o in stats["out"]])

    print(f"  {label} statistics")
    for c in range(4):
        f = features[c]
        print(f"    layer 1 channel {c}: mean {f.mean():6.1f} std {f.std():5.1f}  "
              f"at 0 {percent((f == 0).sum(), f.size):5.1f}%  at 127 {percent((f == 127).sum(), f.size):5.1f}%  "
              f"levels {len(np.unique(f))}")
    for o in range(4):
        t = raw[o]
        f = layer2[o]
        clamped = (t == -128) | (t == 127)
        print(f"    layer 2 channel {o}: T mean {t.mean():6.1f} std {t.std():5.1f} clamped "
              f"{percent(clamped.sum(), t.size):5.1f}%  F2 at 0 {percent((f == 0).sum(), f.size):5.1f}%  "
              f"at 127 {percent((f == 127).sum(), f.size):5.1f}%")
    changed = out != center
    clamped = ((out == 0) | (out == 1023)) & changed
    print(f"    correction: min {correction.min()} max {correction.max()} "
          f"mean |c| {np.abs(correction).mean():.2f}")
    print(f"    outputs changed {percent(changed.sum(), out.size):.1f}%, "
          f"clamped {percent(clamped.sum(), out.size):.2f}%")
    sizes = np.bincount([r["size"] for r in records], minlength=4)
    print(f"    records {len(records)} (8x8 {sizes[0]}, 16x16 {sizes[1]}, 32x32 {sizes[2]}, "
          f"64x64 {sizes[3]}), dropped {generator.dropped}, CTU rows written {generator.rows_written}, "
          f"lookup indices used {int((generator.lookups > 0).sum())} of 32")


# MAC schedule efficiency

def efficiency():
    print(f"Pass of {PASS_STEPS} steps plus an assumed overhead of {PASS_OVERHEAD_STEPS} steps "
          f"(line start, halo and map wait); 960 output pixels a pass.")
    print(f"{'COLUMNS':>7} {'K':>3} {'util':>7} {'tile px/cyc':>12} {'4 tiles':>9} "
          f"{'4*C/184':>8} {'ratio':>7}  {'ratio>=0.93':>11}  util>=95%")
    for columns in range(30, 49):
        cycles = math.ceil(MACS_PER_PIXEL / columns)
        utilization = MACS_PER_PIXEL / (cycles * columns)
        tile = STRIPE_WIDTH / ((PASS_STEPS + PASS_OVERHEAD_STEPS) * cycles)
        ideal = 4 * columns / MACS_PER_PIXEL
        ratio = 4 * tile / ideal
        meets = "yes" if ratio >= THROUGHPUT_TARGET else "no"
        mark = "*" if utilization >= UTILIZATION_TARGET else ""
        print(f"{columns:>7} {cycles:>3} {utilization:>7.3f} {tile:>12.4f} {4 * tile:>9.4f} "
              f"{ideal:>8.4f} {ratio:>7.3f}  {meets:>11}  {mark}")


# Self test

def selftest_cases():
    rng = np.random.default_rng(7)
    neutral_lut = [NEUTRAL_RESET] * 32

    def zero_weights():
        picture = rng.integers(0, 1024, (7, WIDTH))
        entries = np.full((7, STRIPE_WIDTH), NEUTRAL_RESET, np.uint32)
        for s in range(STRIPES):
            out = filter_stripe(stripe_input(picture, s), entries, FilterConfig.zero())
            assert np.array_equal(out, picture[:, STRIPE_WIDTH * s:STRIPE_WIDTH * (s + 1)])

    def neutral_conditioning():
        t = np.arange(-128, 128)
        f2 = condition(t, np.full(t.shape, NEUTRAL_RESET, np.int64), 2)
        assert np.array_equal(f2, np.clip(t, 0, 127))
        assert list(condition(np.array([100]), np.array([0xF7]), 0)) == [127]
        assert list(condition(np.array([20]), np.array([0x48]), 0)) == [2]

    def wrap_and_shift():
        assert wrap24((1 << 23) - 1) == 8388607
        assert wrap24(1 << 23) == -8388608
        assert wrap24(-(1 << 23) - 1) == 8388607
        assert int(np.int64(-5) >> 1) == -3
        assert signed(0xFFF, 12) == -1 and signed(0x800, 12) == -2048

    def hand_worked_pixel():
        # Flat luma 600 with one channel. A1 = 512*9 + 9*(600-512) = 5400, >>> 4 gives 337,
        # clamped to 127. Layer 2 center tap 2 gives A2 = 254 - 100 = 154, >>> 1 gives 77.
        # Entry byte 0xA1: (77*10) >>> 3 = 96, +1 = 97. A3 = 3*97 - 200 = 91, >>> 2 gives 22.
        w1 = np.zeros((4, 9))
        w1[0] = 1
        w2 = np.zeros((4, 4, 9))
        w2[0, 0, 4] = 2
        config = FilterConfig(w1, w2, [3, 0, 0, 0], [512 * 9, 0, 0, 0], [-100, 0, 0, 0], -200, 4, 1, 2)
        picture = np.full((6, WIDTH), 600)
        entries = np.full((6, STRIPE_WIDTH), 0x808080A1, np.uint32)
        out = filter_stripe(stripe_input(picture, 1), entries, config)
        assert np.all(out == 622), out[0, :4]

    def video_range():
        # Zero weights pass the input through, so the clamp alone shapes it.
        picture = np.tile(np.array([0, 63, 64, 65, 939, 940, 941, 1023] * (WIDTH // 8)), (6, 1))
        entries = np.full((6, STRIPE_WIDTH), NEUTRAL_RESET, np.uint32)
        config = FilterConfig.zero()
        config.clamp = 1
        out = filter_stripe(stripe_input(picture, 2), entries, config)
        assert list(out[0, :8]) == [64, 64, 64, 65, 939, 940, 940, 940], out[0, :8]
        assert dict(config.config_words())[CFG_SHIFT] == 1 << 12

    def luma_offset():
        # Luma 511 and 512 straddle the operand's sign. With weight 1 at the center and
        # S1 = 0 the feature is luma - 512 + BIAS1.
        w1 = np.zeros((4, 9))
        w1[0, 4] = 1
        w2 = np.zeros((4, 4, 9))
        w2[0, 0, 4] = 1
        config = FilterConfig(w1, w2, [1, 0, 0, 0], [64, 0, 0, 0], [0, 0, 0, 0], -64, 0, 0, 0)
        picture = np.full((6, WIDTH), 511)
        picture[:, 1920:] = 512
        entries = np.full((6, STRIPE_WIDTH), NEUTRAL_RESET, np.uint32)
        assert np.all(filter_stripe(stripe_input(picture, 1), entries, config) == 510)
        assert np.all(filter_stripe(stripe_input(picture, 2), entries, config) == 512)

    def accumulator_wrap():
        # BIAS3 at the top of the range wraps with any positive product and turns the
        # correction large and negative.
        config = FilterConfig(np.zeros(36), np.zeros(144), [1, 0, 0, 0], [0] * 4,
                              [127, 0, 0, 0], (1 << 23) - 1, 0, 0, 0)
        picture = np.full((6, WIDTH), 1000)
        entries = np.full((6, STRIPE_WIDTH), NEUTRAL_RESET, np.uint32)
        assert np.all(filter_stripe(stripe_input(picture, 0), entries, config) == 0)

    def edge_rows():
        # A vertical step at line 1 of 6 through vertical 3-tap layers. Features are
        # [10, 20, 30, 30, 30, 30], and layer 2 repeats feature row 0 above the picture
        # instead of recomputing it from repeated luma (which would give 0).
        w1 = np.zeros((4, 9))
        w1[0, [1, 4, 7]] = 1
        w2 = np.zeros((4, 4, 9))
        w2[0, 0, [1, 4, 7]] = 1
        config = FilterConfig(w1, w2, [1, 0, 0, 0], [3 * 512, 0, 0, 0], [0] * 4, 0, 0, 0, 0)
        picture = np.zeros((6, WIDTH), np.int64)
        picture[1:] = 10
        entries = np.full((6, STRIPE_WIDTH), NEUTRAL_RESET, np.uint32)
        out = filter_stripe(stripe_input(picture, 0), entries, config)
        assert list(out[:, 5]) == [40, 70, 90, 100, 100, 100], out[:, 5]

    def scalar_spot_check():
        # The formulas written out pixel by pixel, against the array version, with random
        # weights and entries. Channel 0 of layer 1 starts 1000 below the 24-bit limit.
        height = 7
        picture = rng.integers(0, 1024, (height, WIDTH))
        block_map = rng.integers(0, 1 << 32, (1, BLOCK_COLUMNS), dtype=np.uint64).astype(np.uint32)
        config = FilterConfig(rng.integers(-128, 128, 36), rng.integers(-128, 128, 144),
                              rng.integers(-128, 128, 4), rng.integers(-(1 << 16), 1 << 16, 4),
                              rng.integers(-(1 << 14), 1 << 14, 4), int(rng.integers(-(1 << 12), 1 << 12)),
                              9, 8, 5)
        config.bias1[0] = (1 << 23) - 1000
        config.bias1[1] = 0

        def clamp(v, low, high):
            return max(low, min(high, v))

        def luma(s, y, i):
            return int(picture[clamp(y, 0, height - 1), clamp(STRIPE_WIDTH * s + i - 4, 0, WIDTH - 1)])

        def feature(s, c, y, q):
            total = config.bias1[c]
            for dy in range(3):
                for dx in range(3):
                    total += int(config.w1[c, 3 * dy + dx]) * (luma(s, y - 1 + dy, q + 2 + dx) - 512)
            return clamp(wrap24(total) >> config.s1, 0, 127)

        def pixel(s, y, x):
            entry = int(block_map[0, (STRIPE_WIDTH * s + x) // 8])
            total3 = config.bias3
            for o in range(4):
                total = config.bias2[o]
                for i in range(4):
                    for dy in range(3):
                        for dx in range(3):
                            row = clamp(y - 1 + dy, 0, height - 1)
                            total += int(config.w2[o, i, 3 * dy + dx]) * feature(s, i, row, x + dx)
                t = clamp(wrap24(total) >> config.s2, -128, 127)
                scale = (entry >> (8 * o + 4)) & 0xF
                bias = signed(entry >> (8 * o), 4)
                total3 += int(config.w3[o]) * clamp(((t * scale) >> 3) + bias, 0, 127)
            return clamp(luma(s, y, x + 4) + (wrap24(total3) >> config.s3), 0, 1023)

        for s in range(STRIPES):
            entries = pixel_entries(block_map[:, 120 * s:120 * (s + 1)], height)
            out = filter_stripe(stripe_input(picture, s), entries, config)
            for y, x in [(0, 0), (height - 1, 959), (3, 1), (1, 958), (5, 480)]:
                assert out[y, x] == pixel(s, y, x), (s, y, x)

    def index_example():
        # Block (13, 10) lies in CTU (1, 1), which starts at (60 + 1) * 64 = 3904. Then
        # bx mod 8 = 101b and by mod 8 = 010b interleave to 011001b = 25.
        assert coding_index(13, 10) == 3929
        assert coding_index(0, 0) == 0
        assert coding_index(7, 7) == 63
        assert coding_index(479, 0) == 59 * 64 + 21

    def lookup_example():
        record = {"bx": 0, "by": 0, "size": 2, "qp": 37, "mode": 1, "mvx": -64, "mvy": 3}
        indices = lookup_indices(record)
        assert indices[0, 0] == 0b10111 and indices[1, 1] == 0b10011 and indices[3, 2] == 0b10111
        assert motion_class(0, 100, 100) == 0
        assert motion_class(2, 0, 0) == 1
        assert motion_class(3, 63, -63) == 2
        assert motion_class(1, 0, -64) == 3

    def record_roundtrip():
        record = {"bx": 479, "by": 269, "size": 3, "qp": 63, "mode": 3, "mvx": -2048, "mvy": 2047}
        word = encode_record(dict(record, reserved=0xABC))
        assert decode_record(word) == record
        assert encode_record({"bx": 1, "by": 2, "size": 1, "qp": 5, "mode": 2, "mvx": -1,
                              "mvy": 1}) == 0x1FFF8540401

    def single_drop():
        # Height 6 is one block row. A misaligned 16x16 at (3, 0) is dropped and its
        # entries stay neutral, while 8x8 blocks cover the rest of the row.
        lut = [0x11111111 * (1 + (n % 14)) for n in range(32)]
        generator = MapGenerator(6, lut, NEUTRAL_RESET)
        placed = []
        for bx in range(BLOCK_COLUMNS):
            if bx == 3:
                assert generator.push(encode_record({"bx": 3, "by": 0, "size": 1, "qp": 0,
                                                     "mode": 0, "mvx": 0, "mvy": 0})) == ["misaligned"]
            if bx in (3, 4):
                continue
            assert generator.push(encode_record({"bx": bx, "by": 0, "size": 0, "qp": 40,
                                                 "mode": 0, "mvx": 0, "mvy": 0})) == []
            placed.append(bx)
        assert generator.dropped == 1 and generator.rec_drop
        assert generator.expected == 0 and len(generator.completed) == 1
        entries = tile_entries(generator.completed, 0, 1, 0)[0]
        assert entries[3] == NEUTRAL_RESET and entries[4] == NEUTRAL_RESET
        assert entries[2] == lut[0b10100]
        assert tile_entries(generator.completed, 0, 1, 3)[0][119] == lut[0b10100]

    def drop_rules():
        generator = MapGenerator(12, neutral_lut, NEUTRAL_RESET)

        def push(bx, by, size):
            return generator.push(encode_record({"bx": bx, "by": by, "size": size, "qp": 0,
                                                 "mode": 0, "mvx": 0, "mvy": 0}))
        assert push(0, 0, 1) == []
        assert generator.expected == 4
        assert push(480, 0, 0) == ["outside"]
        assert push(0, 2, 0) == ["outside"]
        assert push(2, 1, 1) == ["misaligned"]
        assert push(1, 1, 0) == ["order"]
        assert push(8, 0, 3) == []
        assert generator.expected == 128
        assert generator.dropped == 4

    def new_picture():
        # Height 72 has two CTU rows. A picture left open in CTU row 0 is completed with
        # neutral entries when the next (0, 0) arrives, and the new picture's rows follow
        # in slots 0, 1, 0.
        lut = [0x90909090] * 32
        generator = MapGenerator(72, lut, 0x80808081)
        generator.push(encode_record({"bx": 0, "by": 0, "size": 3, "qp": 0, "mode": 0,
                                      "mvx": 0, "mvy": 0}))
        generator.push(encode_record({"bx": 0, "by": 0, "size": 3, "qp": 0, "mode": 0,
                                      "mvx": 0, "mvy": 0}))
        assert len(generator.completed) == 2 and generator.rows_written == 3
        assert [slot for slot, _ in generator.completed] == [0, 1]
        first = tile_entries(generator.completed, 0, 9, 0)
        assert np.all(first[:8, :8] == 0x90909090)
        assert np.all(first[:8, 8:] == 0x80808081) and np.all(first[8] == 0x80808081)
        assert generator.open_slot == 0 and generator.expected == 64

    def slot_alternation():
        # Three pictures of height 6 give slots 0, 1, 0, and each picture's tiles see only
        # their own picture's entries.
        lut = [0x10101010 * (n % 8 + 1) for n in range(32)]
        generator = MapGenerator(6, lut, NEUTRAL_RESET)
        for picture in range(3):
            for ctu in range(CTU_COLUMNS):
                generator.push(encode_record({"bx": 8 * ctu, "by": 0, "size": 3, "qp": 0,
                                              "mode": 1, "mvx": 0, "mvy": 64 * (picture % 2)}))
        assert [slot for slot, _ in generator.completed] == [0, 1, 0]
        for picture in range(3):
            entries = tile_entries(generator.completed, picture, 1, 2)[0]
            assert np.all(entries == lut[0b100 | (1 + 2 * (picture % 2))])

    def beat_formats():
        picture = np.arange(6 * WIDTH).reshape(6, WIDTH) % 1024
        beats = input_beats(picture, 0)
        assert beats.shape == (6, IN_BEATS)
        assert int(beats[0, 0]) == (1 << 43) | pack_value([0, 0, 0, 0])
        assert int(beats[0, 1]) == pack_value([0, 1, 2, 3])
        assert int(beats[1, 241]) == (1 << 42) | pack_value([(WIDTH + v) % 1024 for v in (960, 961, 962, 963)])
        last = input_beats(picture, 3)
        assert int(last[0, 241]) & ((1 << 40) - 1) == pack_value([3839 % 1024] * 4)
        assert int(last[0, 240]) & ((1 << 40) - 1) == pack_value([v % 1024 for v in range(3836, 3840)])
        assert (int(last[2, 7]) >> 40) & 3 == 3
        assert pack_value([1, 2, 3, 4]) == 0x100300801
        out = output_beats(np.zeros((2, STRIPE_WIDTH), np.int64))
        assert int(out[0, 0]) == 1 << 41 and int(out[1, 239]) == 1 << 40 and int(out[0, 239]) == 1 << 40

    def stripe_order():
        picture = rng.integers(0, 1024, (6, WIDTH))
        plan = burst_plan(6, {"kind": "random", "max_rounds": 100}, np.random.default_rng(3))
        assert check_order(interleave(picture, plan), 6) is None
        plan = burst_plan(6, {"kind": "fixed", "length": 8}, None)
        beats = interleave(picture, plan)
        assert check_order(beats, 6) is None
        assert check_order(beats[np.r_[8:16, 0:8, 16:len(beats)]], 6) is not None
        assert check_order(beats[:-1], 6) is not None

    return [zero_weights, neutral_conditioning, wrap_and_shift, hand_worked_pixel, video_range, luma_offset,
            accumulator_wrap, edge_rows, scalar_spot_check, index_example, lookup_example, record_roundtrip,
            single_drop, drop_rules, new_picture, slot_alternation, beat_formats, stripe_order]


def pack_value(pixels):
    return sum(int(p) << (10 * k) for k, p in enumerate(pixels))


def selftest():
    failures = 0
    for case in selftest_cases():
        try:
            case()
            print(f"PASS {case.__name__}")
        except (AssertionError, ModelError) as error:
            failures += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print(f"FAIL {case.__name__} at line {line} {error}")
    print(f"selftest: {failures} failed" if failures else "selftest: all passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the testbench case files")
    cases.add_argument("--out", type=pathlib.Path, required=True)
    cases.add_argument("--run", action="append", help="only this run (repeatable)")
    cases.add_argument("--verbose", action="store_true", help="print filter and map statistics")
    commands.add_parser("efficiency", help="MAC schedule efficiency for COLUMNS 30 to 48")
    commands.add_parser("selftest", help="hand-worked checks of the model")
    arguments = parser.parse_args()

    if arguments.command == "efficiency":
        efficiency()
        return 0
    if arguments.command == "selftest":
        return selftest()
    try:
        generate_cases(arguments.out, arguments.run, arguments.verbose)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
