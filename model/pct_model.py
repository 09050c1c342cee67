#!/usr/bin/env python3
# ============================================================================
# pct_model.py : Ashwell-PCT engine reference model
# ============================================================================

import os
import re
from fractions import Fraction

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "pct_pkg.sv")


# The slice sizes are read from the RTL package, so that the model follows
# a change of BANKS without a second edit.
def package_size(name):
    with open(PACKAGE) as handle:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if match is None:
        raise RuntimeError("%s not found in %s" % (name, PACKAGE))
    return int(match.group(1))


BANKS = package_size("BANKS")
SLICES = package_size("SLICES")
GROUPS = SLICES * BANKS
GROUP_LIMIT = 128
KEY_BITS = 32
DIGIT_BITS = 8
PASSES = 4
BUCKETS = 1 << DIGIT_BITS

PCT_FRAC_BITS = 39
PCT_BITS = 40
PCT_ONE = 1 << PCT_FRAC_BITS
PCT_HALF = 1 << (PCT_FRAC_BITS - 1)

BEAT_ROWS = 0x01
BEAT_PASS_END = 0x02
BEAT_CFG_ENTRY = 0x10
BEAT_CFG_END = 0x11

REC_RESULT = 0x1
REC_EMPTY = 0x2
REC_BATCH_END = 0x3
REC_ERROR = 0xE

ERR_CRC = 0x01
ERR_LENGTH = 0x02
ERR_SEQUENCE = 0x03
ERR_TYPE = 0x04

PHASE_IDLE = 0
PHASE_CONFIG = 1
PHASE_ROWS = 2

FUNC_PERCENTILE = 0
FUNC_MEDIAN = 1

BEAT_BITS = 256
BEAT_BYTES = BEAT_BITS // 8
LANES = 4
LANE_BITS = 64
ENTRY_BEATS = GROUPS // LANES

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Group mapping
# ----------------------------------------------------------------------------

def slice_of(group):
    return group % SLICES


def bank_of(group):
    return group // SLICES


# ----------------------------------------------------------------------------
# CRC-32C
# ----------------------------------------------------------------------------

CRC32C_POLY_REFLECTED = 0x82F63B78


def crc32c_update(state, data):
    for byte in data:
        state ^= byte
        for _ in range(8):
            if state & 1:
                state = (state >> 1) ^ CRC32C_POLY_REFLECTED
            else:
                state >>= 1
    return state


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def beat_to_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


def packet_crc(entry_beats):
    state = 0xFFFFFFFF
    for beat in entry_beats:
        state = crc32c_update(state, beat_to_bytes(beat))
    return state ^ 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Percentile code and rank
# ----------------------------------------------------------------------------

def as_fraction(p):
    if isinstance(p, float):
        raise TypeError("give p as a decimal string or a Fraction, not a float")
    return Fraction(p)


def encode_percentile(p):
    """Host encoding: truncate p x 2^39 to an integer."""
    value = as_fraction(p)
    if value < 0 or value > 1:
        raise ValueError("p out of range 0..1")
    return (value.numerator * PCT_ONE) // value.denominator


def encode_percentile_rounded_up(p):
    # Faulty host encoding, kept to show the deviation it causes.
    value = as_fraction(p)
    return -((-value.numerator * PCT_ONE) // value.denominator)


def effective_code(code, function):
    if function == FUNC_MEDIAN:
        return PCT_HALF
    return min(code, PCT_ONE)


def rank_from_code(n, code, function=FUNC_PERCENTILE):
    if n == 0:
        return 0
    product = n * effective_code(code, function)
    rank = -((-product) >> PCT_FRAC_BITS)
    return min(n, max(1, rank))


def rank_from_fraction(n, p):
    if n == 0:
        return 0
    product = n * as_fraction(p)
    rank = -((-product.numerator) // product.denominator)
    return min(n, max(1, rank))


# ----------------------------------------------------------------------------
# Radix selection
# ----------------------------------------------------------------------------

def digit_of(key, pass_number):
    return (key >> (KEY_BITS - DIGIT_BITS * pass_number)) & (BUCKETS - 1)


def prefix_matches(key, prefix, pass_number):
    width = DIGIT_BITS * (pass_number - 1)
    if width == 0:
        return True
    return (key >> (KEY_BITS - width)) == prefix


def scan_histogram(histogram, rank):
    """Return (bucket, counts below it) for the first bucket reaching rank."""
    below = 0
    for bucket in range(BUCKETS):
        if below + histogram[bucket] >= rank:
            return bucket, below
        below += histogram[bucket]
    raise ModelError("rank %d not reached: the passes carried different rows" % rank)


def radix_select(keys, rank):
    prefix = 0
    remaining = rank
    for pass_number in range(1, PASSES + 1):
        histogram = [0] * BUCKETS
        for key in keys:
            if prefix_matches(key, prefix, pass_number):
                histogram[digit_of(key, pass_number)] += 1
        bucket, below = scan_histogram(histogram, remaining)
        prefix = (prefix << DIGIT_BITS) | bucket
        remaining -= below
    return prefix


# ----------------------------------------------------------------------------
# Beat encoding
# ----------------------------------------------------------------------------

def beat_with_type(beat_type, body=0):
    body &= (1 << (BEAT_BITS - 8)) - 1
    return (beat_type << (BEAT_BITS - 8)) | body


def rows_beat(lanes, filler=0):
    """lanes: up to four entries, each (key, group) or None for an empty lane."""
    if len(lanes) > LANES:
        raise ValueError("at most four rows in a beat")
    body = filler & ~_lane_field_mask(40)
    for index, lane in enumerate(lanes):
        if lane is None:
            continue
        key, group = lane
        if not 0 <= group < GROUP_LIMIT:
            raise ValueError("group index is seven bits")
        field = (key & MASK32) | (group << 32) | (1 << 39)
        body |= field << (LANE_BITS * index)
    return beat_with_type(BEAT_ROWS, body)


def pass_end_beat(filler=0):
    return beat_with_type(BEAT_PASS_END, filler)


def cfg_entry_beat(entries, filler=0):
    """entries: four (code, function) pairs for groups 4j .. 4j+3."""
    if len(entries) != LANES:
        raise ValueError("a configuration entry beat carries four groups")
    body = filler & ~_lane_field_mask(41)
    for index, (code, function) in enumerate(entries):
        if not 0 <= code < (1 << PCT_BITS):
            raise ValueError("percentile code is 40 bits")
        field = code | ((function & 1) << PCT_BITS)
        body |= field << (LANE_BITS * index)
    return beat_with_type(BEAT_CFG_ENTRY, body)


def cfg_end_beat(crc, filler=0):
    body = (filler & ~MASK32) | (crc & MASK32)
    return beat_with_type(BEAT_CFG_END, body)


def _lane_field_mask(width):
    mask = 0
    for index in range(LANES):
        mask |= ((1 << width) - 1) << (LANE_BITS * index)
    return mask


def config_packet(settings, crc_flip=0):
    """settings: GROUPS (code, function) pairs. crc_flip is XORed into the CRC field."""
    if len(settings) != GROUPS:
        raise ValueError("a configuration packet sets every group")
    entries = [cfg_entry_beat(settings[LANES * j:LANES * (j + 1)]) for j in range(ENTRY_BEATS)]
    return entries + [cfg_end_beat(packet_crc(entries) ^ crc_flip)]


def pack_rows(rows):
    beats = []
    for start in range(0, len(rows), LANES):
        beats.append(rows_beat(rows[start:start + LANES]))
    return beats


def batch_beats(settings, rows):
    """One batch: the configuration packet, then the rows four times, each pass closed by PASS_END."""
    beats = config_packet(settings)
    row_beats = pack_rows(rows)
    for _ in range(PASSES):
        beats += row_beats + [pass_end_beat()]
    return beats


# ----------------------------------------------------------------------------
# Result records
# ----------------------------------------------------------------------------

def result_record(group, key, function):
    return (REC_RESULT << 60) | ((function & 1) << 40) | (group << 32) | (key & MASK32)


def empty_record(group, function):
    return (REC_EMPTY << 60) | ((function & 1) << 40) | (group << 32)


def batch_end_record(dropped):
    return (REC_BATCH_END << 60) | ((GROUPS - 1) << 32) | min(dropped, MASK32)


def error_record(code, phase):
    return (REC_ERROR << 60) | (phase << 8) | code


def describe_record(record):
    kind = record >> 60
    if kind == REC_RESULT:
        return "RESULT group %d key 0x%08x function %d" % ((record >> 32) & 0x7F, record & MASK32, (record >> 40) & 1)
    if kind == REC_EMPTY:
        return "EMPTY group %d function %d" % ((record >> 32) & 0x7F, (record >> 40) & 1)
    if kind == REC_BATCH_END:
        return "BATCH_END dropped %d" % (record & MASK32)
    if kind == REC_ERROR:
        return "ERROR code %d phase %d" % (record & 0xFF, (record >> 8) & 0xFF)
    return "record 0x%016x" % record


# ----------------------------------------------------------------------------
# Engine: decoder phases and passes on a stream of accepted beats
# ----------------------------------------------------------------------------

class Engine:

    def __init__(self):
        self.codes = [0] * GROUPS
        self.functions = [0] * GROUPS
        self.reset()

    def reset(self):
        self.phase = PHASE_IDLE
        self.entry_count = 0
        self.crc_state = 0xFFFFFFFF
        self.pass_number = 0
        self.batch_running = False

    def run(self, beats):
        records = []
        for beat in beats:
            records += self.beat(beat)
        return records

    def beat(self, data):
        beat_type = data >> (BEAT_BITS - 8)
        if self.phase == PHASE_IDLE:
            return self._idle(beat_type, data)
        if self.phase == PHASE_CONFIG:
            return self._config(beat_type, data)
        return self._rows(beat_type, data)

    def _error(self, code):
        record = error_record(code, self.phase)
        self.phase = PHASE_IDLE
        self.batch_running = False
        return [record]

    # Idle
    def _idle(self, beat_type, data):
        if beat_type in (BEAT_ROWS, BEAT_PASS_END):
            return []
        if beat_type == BEAT_CFG_ENTRY:
            self.phase = PHASE_CONFIG
            self.entry_count = 0
            self.crc_state = 0xFFFFFFFF
            return self._take_entry(data)
        if beat_type == BEAT_CFG_END:
            return self._error(ERR_LENGTH)
        return self._error(ERR_TYPE)

    # Configuration packet
    def _config(self, beat_type, data):
        if beat_type == BEAT_CFG_ENTRY:
            if self.entry_count == ENTRY_BEATS:
                return self._error(ERR_LENGTH)
            return self._take_entry(data)
        if beat_type == BEAT_CFG_END:
            if self.entry_count < ENTRY_BEATS:
                return self._error(ERR_LENGTH)
            if (data & MASK32) != (self.crc_state ^ 0xFFFFFFFF):
                return self._error(ERR_CRC)
            self._start_batch()
            return []
        if beat_type in (BEAT_ROWS, BEAT_PASS_END):
            return self._error(ERR_SEQUENCE)
        return self._error(ERR_TYPE)

    def _take_entry(self, data):
        # Entries reach the group state at once, without waiting for the CRC.
        for lane in range(LANES):
            field = data >> (LANE_BITS * lane)
            group = LANES * self.entry_count + lane
            self.codes[group] = field & ((1 << PCT_BITS) - 1)
            self.functions[group] = (field >> PCT_BITS) & 1
        self.crc_state = crc32c_update(self.crc_state, beat_to_bytes(data))
        self.entry_count += 1
        return []

    def _start_batch(self):
        self.phase = PHASE_ROWS
        self.batch_running = True
        self.pass_number = 1
        self.dropped = 0
        self.count = [0] * GROUPS
        self.prefix = [0] * GROUPS
        self.rank = [0] * GROUPS
        self.histogram = [[0] * BUCKETS for _ in range(GROUPS)]

    # Row passes
    def _rows(self, beat_type, data):
        if beat_type == BEAT_ROWS:
            self._count_rows(data)
            return []
        if beat_type == BEAT_PASS_END:
            return self._end_pass()
        if beat_type in (BEAT_CFG_ENTRY, BEAT_CFG_END):
            return self._error(ERR_SEQUENCE)
        return self._error(ERR_TYPE)

    def _count_rows(self, data):
        for lane in range(LANES):
            field = (data >> (LANE_BITS * lane)) & ((1 << LANE_BITS) - 1)
            if not (field >> 39) & 1:
                continue
            key = field & MASK32
            group = (field >> 32) & 0x7F
            if group >= GROUPS:
                if self.pass_number == 1:
                    self.dropped = min(self.dropped + 1, MASK32)
                continue
            if not prefix_matches(key, self.prefix[group], self.pass_number):
                continue
            if self.pass_number == 1:
                self.count[group] += 1
            self.histogram[group][digit_of(key, self.pass_number)] += 1

    def _end_pass(self):
        if self.pass_number == 1:
            for group in range(GROUPS):
                self.rank[group] = rank_from_code(self.count[group], self.codes[group], self.functions[group])
        for group in range(GROUPS):
            if self.count[group] == 0:
                continue
            bucket, below = scan_histogram(self.histogram[group], self.rank[group])
            self.prefix[group] = (self.prefix[group] << DIGIT_BITS) | bucket
            self.rank[group] -= below
            self.histogram[group] = [0] * BUCKETS
        if self.pass_number < PASSES:
            self.pass_number += 1
            return []
        return self._results()

    def _results(self):
        records = []
        for group in range(GROUPS):
            if self.count[group] == 0:
                records.append(empty_record(group, self.functions[group]))
            else:
                records.append(result_record(group, self.prefix[group], self.functions[group]))
        records.append(batch_end_record(self.dropped))
        self.phase = PHASE_IDLE
        self.batch_running = False
        return records
