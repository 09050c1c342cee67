#!/usr/bin/env python3
# ============================================================================
# test_pct_model.py : reference model checks against a plain sort
# ============================================================================

import random
import sys
import traceback
from fractions import Fraction

import pct_model as m

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def sorted_answer(keys, p, function):
    if not keys:
        return None
    if function == m.FUNC_MEDIAN:
        p = Fraction(1, 2)
    ordered = sorted(keys)
    return ordered[m.rank_from_fraction(len(keys), p) - 1]


def expected_records(settings_p, rows):
    """Records from exact p and a sort, without the engine's passes."""
    keys = [[] for _ in range(m.GROUPS)]
    dropped = 0
    for key, group in rows:
        if group < m.GROUPS:
            keys[group].append(key)
        else:
            dropped += 1
    records = []
    for group in range(m.GROUPS):
        p, function = settings_p[group]
        answer = sorted_answer(keys[group], p, function)
        if answer is None:
            records.append(m.empty_record(group, function))
        else:
            records.append(m.result_record(group, answer, function))
    records.append(m.batch_end_record(dropped))
    return records


def encode_settings(settings_p):
    return [(m.encode_percentile(p), function) for p, function in settings_p]


def run_batch(settings_p, rows, engine=None):
    engine = engine or m.Engine()
    return engine.run(m.batch_beats(encode_settings(settings_p), rows))


def check_records(got, expected):
    for index, (g, e) in enumerate(zip(got, expected)):
        assert g == e, "record %d: got %s, expected %s" % (index, m.describe_record(g), m.describe_record(e))
    assert len(got) == len(expected), "got %d records, expected %d" % (len(got), len(expected))


def random_settings(rng):
    settings = []
    for _ in range(m.GROUPS):
        if rng.random() < 0.2:
            settings.append((Fraction(rng.randrange(101), 100), m.FUNC_MEDIAN))
        else:
            settings.append((Fraction(rng.randrange(101), 100), m.FUNC_PERCENTILE))
    return settings


def good_batch(rng):
    settings = random_settings(rng)
    rows = [(rng.getrandbits(32), rng.randrange(m.GROUPS)) for _ in range(150)]
    return settings, rows


# ----------------------------------------------------------------------------
# CRC and encodings
# ----------------------------------------------------------------------------

@test
def crc_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283


@test
def crc_bit_order_of_a_beat():
    # Bit-serial over in_data[0], in_data[1], ... in_data[255].
    rng = random.Random(7)
    beats = [rng.getrandbits(256) for _ in range(3)]
    state = 0xFFFFFFFF
    for beat in beats:
        for bit in range(256):
            feedback = (state ^ (beat >> bit)) & 1
            state = (state >> 1) ^ (m.CRC32C_POLY_REFLECTED if feedback else 0)
    assert state ^ 0xFFFFFFFF == m.packet_crc(beats)


@test
def record_layout():
    assert m.result_record(5, 0xDEADBEEF, 1) == 0x100001_05_DEADBEEF
    assert m.empty_record(63, 0) == 0x2000003F_00000000
    assert m.batch_end_record(12) == 0x30000000_0000000C | (m.GROUPS - 1) << 32
    assert m.error_record(m.ERR_CRC, m.PHASE_CONFIG) == 0xE000000000000101


@test
def beat_layout():
    beat = m.rows_beat([(0x11223344, 5), None, None, (0xAABBCCDD, 127)])
    assert beat >> 248 == m.BEAT_ROWS
    assert beat & ((1 << 64) - 1) == (1 << 39) | (5 << 32) | 0x11223344
    assert (beat >> 64) & ((1 << 128) - 1) == 0
    assert (beat >> 192) & ((1 << 40) - 1) == (1 << 39) | (127 << 32) | 0xAABBCCDD
    entry = m.cfg_entry_beat([(1, 0), (2, 1), (3, 0), (m.PCT_ONE, 1)])
    assert (entry >> 64) & ((1 << 41) - 1) == (1 << 40) | 2
    assert (entry >> 192) & ((1 << 41) - 1) == (1 << 40) | m.PCT_ONE


@test
def group_mapping():
    assert [m.slice_of(g) for g in (0, 7, 8, 63)] == [0, 7, 0, 7]
    assert [m.bank_of(g) for g in (0, 7, 8, 63)] == [0, 0, 1, 7]


# ----------------------------------------------------------------------------
# Rank and percentile code
# ----------------------------------------------------------------------------

@test
def two_decimal_p_exact_for_every_n():
    rng = random.Random(11)
    for hundredths in range(101):
        p = Fraction(hundredths, 100)
        code = m.encode_percentile(p)
        for n in [1, 2, 3, 10, 99, 100, 101, 2**32 - 1] + [rng.randrange(1, 2**32) for _ in range(40)]:
            assert m.rank_from_code(n, code) == m.rank_from_fraction(n, p), (p, n)


@test
def four_decimal_p_exact_below_limit():
    rng = random.Random(12)
    limit = m.PCT_ONE // 10**4
    for _ in range(3000):
        p = Fraction(rng.randrange(10**4 + 1), 10**4)
        n = rng.randrange(1, limit)
        assert m.rank_from_code(n, m.encode_percentile(p)) == m.rank_from_fraction(n, p), (p, n)


@test
def code_above_one_acts_as_one():
    for n in (1, 5, 1000):
        assert m.rank_from_code(n, m.PCT_ONE + 1) == n
        assert m.rank_from_code(n, (1 << 40) - 1) == n


@test
def median_ignores_code():
    for n in range(1, 30):
        assert m.rank_from_code(n, 0, m.FUNC_MEDIAN) == (n + 1) // 2
        assert m.rank_from_code(n, m.PCT_ONE, m.FUNC_MEDIAN) == (n + 1) // 2


@test
def rounding_case_truncated_code():
    for p, n in (("0.1", 10), ("0.05", 20)):
        assert m.rank_from_fraction(n, p) == 1
        assert m.rank_from_code(n, m.encode_percentile(p)) == 1


@test
def rounding_case_rounded_up_code_shows_host_fault():
    # A host that rounds up asks for rank 2; the model from exact p gives rank 1.
    for p, n in (("0.1", 10), ("0.05", 20)):
        code = m.encode_percentile_rounded_up(p)
        assert code == m.encode_percentile(p) + 1
        assert m.rank_from_code(n, code) == 2
    rng = random.Random(3)
    settings = [(Fraction(0), m.FUNC_PERCENTILE)] * m.GROUPS
    settings[0] = (Fraction(1, 10), m.FUNC_PERCENTILE)
    settings[1] = (Fraction(1, 20), m.FUNC_PERCENTILE)
    rows = [(rng.getrandbits(32), 0) for _ in range(10)] + [(rng.getrandbits(32), 1) for _ in range(20)]
    expected = expected_records(settings, rows)
    check_records(run_batch(settings, rows), expected)
    rounded = [(m.encode_percentile_rounded_up(p), f) for p, f in settings]
    records = m.Engine().run(m.batch_beats(rounded, rows))
    assert records[0] != expected[0] and records[1] != expected[1]
    assert records[0] & m.MASK32 == sorted(k for k, g in rows if g == 0)[1]
    assert records[1] & m.MASK32 == sorted(k for k, g in rows if g == 1)[1]


# ----------------------------------------------------------------------------
# Selection against a plain sort
# ----------------------------------------------------------------------------

@test
def radix_select_equals_sort():
    rng = random.Random(21)
    for _ in range(300):
        size = rng.randrange(1, 60)
        spread = rng.choice([4, 256, 1 << 16, 1 << 32])
        base = rng.getrandbits(32)
        keys = [(base + rng.randrange(spread)) & m.MASK32 for _ in range(size)]
        rank = rng.randrange(1, size + 1)
        assert m.radix_select(keys, rank) == sorted(keys)[rank - 1]


@test
def random_batches():
    for seed in range(8):
        rng = random.Random(100 + seed)
        settings = random_settings(rng)
        rows = []
        for _ in range(rng.randrange(0, 600)):
            group = rng.randrange(m.GROUPS) if rng.random() < 0.9 else rng.randrange(m.GROUP_LIMIT)
            rows.append((rng.getrandbits(32), group))
        check_records(run_batch(settings, rows), expected_records(settings, rows))


@test
def duplicates_and_shared_prefixes():
    rng = random.Random(31)
    settings = random_settings(rng)
    rows = []
    for group in range(m.GROUPS):
        base = rng.getrandbits(32) & 0xFFFFFF00
        for _ in range(rng.randrange(1, 40)):
            rows.append((base | rng.choice([0, 1, 0x80, 0xFF]), group))
    rng.shuffle(rows)
    check_records(run_batch(settings, rows), expected_records(settings, rows))


@test
def p_zero_one_and_median():
    rng = random.Random(41)
    settings = []
    for group in range(m.GROUPS):
        settings.append([(Fraction(0), 0), (Fraction(1), 0), (Fraction(1, 2), 1), (Fraction(0), 1)][group % 4])
    rows = [(rng.getrandbits(32), rng.randrange(m.GROUPS)) for _ in range(500)]
    records = run_batch(settings, rows)
    check_records(records, expected_records(settings, rows))
    for group in range(m.GROUPS):
        keys = sorted(k for k, g in rows if g == group)
        if not keys:
            continue
        key = records[group] & m.MASK32
        if group % 4 == 0:
            assert key == keys[0]
        elif group % 4 == 1:
            assert key == keys[-1]
        else:
            assert key == keys[(len(keys) + 1) // 2 - 1]


@test
def empty_groups():
    settings = [(Fraction(1, 2), g & 1) for g in range(m.GROUPS)]
    rows = [(0x1234, 3), (0x10, 3), (0xFFFFFFFF, 60)]
    records = run_batch(settings, rows)
    check_records(records, expected_records(settings, rows))
    assert records[0] == m.empty_record(0, 0)
    assert records[1] == m.empty_record(1, 1)
    assert records[3] == m.result_record(3, 0x10, 1)


@test
def out_of_range_groups_counted_once():
    settings = [(Fraction(1, 2), 0)] * m.GROUPS
    rows = [(5, m.GROUPS), (6, 127), (7, 0), (8, m.GROUPS + 3)]
    records = run_batch(settings, rows)
    assert records[-1] == m.batch_end_record(3)
    assert records[3] == m.empty_record(3, 0)


@test
def lanes_without_valid_are_ignored():
    settings = [(Fraction(1), 0)] * m.GROUPS
    beats = m.config_packet(encode_settings(settings))
    rows = m.rows_beat([(9, 2), None, (0xFFFFFFFF, 2), None])
    for _ in range(m.PASSES):
        beats += [rows, m.pass_end_beat()]
    records = m.Engine().run(beats)
    assert records[2] == m.result_record(2, 0xFFFFFFFF, 0)
    assert records[-1] == m.batch_end_record(0)


@test
def row_order_free_between_passes():
    rng = random.Random(51)
    settings, rows = good_batch(rng)
    beats = m.config_packet(encode_settings(settings))
    for _ in range(m.PASSES):
        shuffled = list(rows)
        rng.shuffle(shuffled)
        beats += m.pack_rows(shuffled) + [m.pass_end_beat()]
    check_records(m.Engine().run(beats), expected_records(settings, rows))


# ----------------------------------------------------------------------------
# Decoder phases and errors
# ----------------------------------------------------------------------------

def error_then_good(prefix_beats, expected_errors, seed):
    rng = random.Random(seed)
    settings, rows = good_batch(rng)
    engine = m.Engine()
    records = engine.run(prefix_beats)
    check_records(records, expected_errors)
    assert engine.phase == m.PHASE_IDLE
    check_records(run_batch(settings, rows, engine), expected_records(settings, rows))


def stale_batch(rng):
    settings = encode_settings(random_settings(rng))
    rows = [(rng.getrandbits(32), rng.randrange(m.GROUPS)) for _ in range(40)]
    return settings, m.pack_rows(rows)


@test
def idle_discards_rows_and_markers():
    beats = m.pack_rows([(1, 1), (2, 2)]) + [m.pass_end_beat(), m.pass_end_beat()]
    error_then_good(beats, [], 60)


@test
def bad_crc():
    rng = random.Random(61)
    settings, _ = stale_batch(rng)
    for flip in (1, 1 << 31):
        error_then_good(m.config_packet(settings, crc_flip=flip), [m.error_record(m.ERR_CRC, m.PHASE_CONFIG)], 61)


@test
def ignored_entry_bit_is_covered_by_crc():
    rng = random.Random(62)
    settings, _ = stale_batch(rng)
    packet = m.config_packet(settings)
    packet[5] ^= 1 << (64 * 2 + 50)
    error_then_good(packet, [m.error_record(m.ERR_CRC, m.PHASE_CONFIG)], 62)


@test
def short_packet():
    rng = random.Random(63)
    settings, _ = stale_batch(rng)
    packet = m.config_packet(settings)
    entries = packet[:m.ENTRY_BEATS - 1]
    short = entries + [m.cfg_end_beat(m.packet_crc(entries))]
    error_then_good(short, [m.error_record(m.ERR_LENGTH, m.PHASE_CONFIG)], 63)
    error_then_good([packet[-1]], [m.error_record(m.ERR_LENGTH, m.PHASE_IDLE)], 63)


@test
def long_packet():
    rng = random.Random(64)
    settings, _ = stale_batch(rng)
    packet = m.config_packet(settings)
    entries = packet[:m.ENTRY_BEATS] + [packet[0]]
    long_packet = entries + [m.cfg_end_beat(m.packet_crc(entries))]
    expected = [m.error_record(m.ERR_LENGTH, m.PHASE_CONFIG), m.error_record(m.ERR_LENGTH, m.PHASE_IDLE)]
    error_then_good(long_packet, expected, 64)


@test
def rows_during_config():
    rng = random.Random(65)
    settings, row_beats = stale_batch(rng)
    packet = m.config_packet(settings)
    beats = packet[:5] + row_beats[:1] + packet[5:]
    expected = [m.error_record(m.ERR_SEQUENCE, m.PHASE_CONFIG), m.error_record(m.ERR_LENGTH, m.PHASE_CONFIG)]
    error_then_good(beats, expected, 65)
    beats = packet[:m.ENTRY_BEATS] + [m.pass_end_beat()]
    error_then_good(beats, [m.error_record(m.ERR_SEQUENCE, m.PHASE_CONFIG)], 65)


@test
def config_during_rows_aborts():
    rng = random.Random(66)
    settings, row_beats = stale_batch(rng)
    packet = m.config_packet(settings)
    beats = packet + row_beats + [m.pass_end_beat()] + row_beats[:3] + [packet[0]] + row_beats + [m.pass_end_beat()] * 3
    error_then_good(beats, [m.error_record(m.ERR_SEQUENCE, m.PHASE_ROWS)], 66)
    beats = packet + row_beats + [packet[-1]] + row_beats
    error_then_good(beats, [m.error_record(m.ERR_SEQUENCE, m.PHASE_ROWS)], 66)


@test
def unknown_type_in_every_phase():
    rng = random.Random(67)
    settings, row_beats = stale_batch(rng)
    packet = m.config_packet(settings)
    for beat_type in (0x00, 0x03, 0x12, 0xFF):
        odd = m.beat_with_type(beat_type, rng.getrandbits(248))
        error_then_good([odd], [m.error_record(m.ERR_TYPE, m.PHASE_IDLE)], 67)
        error_then_good(packet[:3] + [odd], [m.error_record(m.ERR_TYPE, m.PHASE_CONFIG)], 67)
        beats = packet + row_beats + [odd] + row_beats + [m.pass_end_beat()]
        error_then_good(beats, [m.error_record(m.ERR_TYPE, m.PHASE_ROWS)], 67)


@test
def reset_mid_batch_then_good_batch():
    rng = random.Random(68)
    settings, row_beats = stale_batch(rng)
    engine = m.Engine()
    engine.run(m.config_packet(settings) + row_beats + [m.pass_end_beat()] + row_beats[:2])
    assert engine.phase == m.PHASE_ROWS
    engine.reset()
    settings, rows = good_batch(rng)
    check_records(run_batch(settings, rows, engine), expected_records(settings, rows))


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
