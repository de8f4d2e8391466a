# ============================================================================
# test_alcor_smp_model.py
# Tests of the reference model and case generator
# ============================================================================

from __future__ import annotations

import random
import sys
import time
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import alcor_smp_model as model  # noqa: E402
import gen_cases  # noqa: E402

MASK32 = 0xFFFFFFFF


def bf16(sign: int, exponent: int, fraction: int) -> int:
    return sign << 15 | exponent << 7 | fraction


def signed_scale(logit: int, factor: int) -> int:
    return model.to_signed(model.scale(logit, factor))


# ----------------------------------------------------------------------------
# BF16 scaling
# ----------------------------------------------------------------------------

POS_INF = bf16(0, 255, 0)
NEG_INF = bf16(1, 255, 0)
NAN     = bf16(0, 255, 0x40)
NAN_NEG = bf16(1, 255, 1)
ZERO    = bf16(0, 0, 0)
NEG_ZERO = bf16(1, 0, 0)
SUBNORM = bf16(0, 0, 0x7F)
ONE     = bf16(0, 127, 0)
TWO     = bf16(0, 128, 0)
M_TWO   = bf16(1, 128, 0)


@pytest.mark.parametrize("logit, factor, expected", [
    (NAN,      ONE,      0x8000),
    (ONE,      NAN_NEG,  0x8000),
    (NAN,      ZERO,     0x8000),
    (ZERO,     POS_INF,  0x8000),
    (NEG_INF,  NEG_ZERO, 0x8000),
    (SUBNORM,  POS_INF,  0x8000),
    (POS_INF,  ONE,      0x7FFF),
    (NEG_INF,  ONE,      0x8000),
    (POS_INF,  M_TWO,    0x8000),
    (NEG_INF,  NEG_INF,  0x7FFF),
    (ZERO,     ONE,      0x0000),
    (NEG_ZERO, ONE,      0x0000),
    (SUBNORM,  TWO,      0x0000),
    (M_TWO,    ZERO,     0x0000),
    (M_TWO,    SUBNORM,  0x0000),
])
def test_special_operands(logit, factor, expected):
    assert model.scale(logit, factor) == expected


@pytest.mark.parametrize("logit, expected", [
    (bf16(0, 118, 0x00),   0),      # 0.5 ties to 0
    (bf16(0, 119, 0x40),   2),      # 1.5 ties to 2
    (bf16(0, 120, 0x20),   2),      # 2.5 ties to 2
    (bf16(0, 120, 0x60),   4),      # 3.5 ties to 4
    (bf16(1, 120, 0x20),  -2),      # -2.5 ties to -2
    (bf16(1, 119, 0x40),  -2),
    (bf16(0, 119, 0x20),   1),      # 1.25
    (bf16(0, 119, 0x60),   2),      # 1.75
    (bf16(0, 118, 0x7F),   1),      # 0.996
    (bf16(0, 116, 0x7F),   0),      # shift of 17
    (bf16(0, 20, 0x55),    0),
    (bf16(0, 134, 0x7F),   32767),  # 255.0
    (bf16(0, 134, 0x00),   32767),  # 128.0
    (bf16(1, 134, 0x00),  -32768),  # -128.0 is exact
    (bf16(1, 134, 0x01),  -32768),
    (bf16(0, 133, 0x7E),   32512),  # 127.0
])
def test_rounding_and_saturation(logit, expected):
    assert signed_scale(logit, ONE) == expected


def test_scale_matches_exact_arithmetic():
    rng = random.Random(11)
    for _ in range(20000):
        x = bf16(rng.getrandbits(1), rng.randrange(100, 140), rng.getrandbits(7))
        g = bf16(rng.getrandbits(1), rng.randrange(115, 135), rng.getrandbits(7))
        exact = Fraction(model.bf16_to_float(x)) * Fraction(model.bf16_to_float(g)) * 256
        magnitude = abs(exact)
        whole = int(magnitude)
        rest = magnitude - whole
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
            whole += 1
        expected = max(-whole, -32768) if exact < 0 else min(whole, 32767)
        assert signed_scale(x, g) == expected, (hex(x), hex(g))


# ----------------------------------------------------------------------------
# Bins and tables
# ----------------------------------------------------------------------------

def test_bin_mapping():
    assert model.bin_of(0x8000) == 0
    assert model.bin_of(0x0000) == 512
    assert model.bin_of(0x7FFF) == 1023
    assert model.bin_of(0xFFFF) == 511
    assert model.bin_of(model.to_code(-64)) == 511
    assert model.bin_of(model.to_code(63)) == 512
    assert model.bin_of(model.to_code(64)) == 513
    assert model.bank_of(516) == model.bank_of(524) == 4
    assert model.bin_word(3, 5) == 3 << 46 | 5


@pytest.mark.parametrize("table, index, value", [
    ("EXP_UP", 0,  268435456),
    ("EXP_UP", 1,  269486083),
    ("EXP_UP", 32, 304177222),
    ("EXP_UP", 63, 343334176),
    ("EO",     0,  8388608),
    ("EO",     1,  8355904),
    ("EO",     40, 7175157),
    ("EO",     63, 6558624),
    ("EQ",     0,  8388608),
    ("EQ",     1,  6533054),
    ("EQ",     4,  3085996),
    ("EQ",     40, 381),
    ("EQ",     59, 3),
    ("EQ",     66, 1),
    ("EQ",     67, 0),
    ("EQ",     1023, 0),
])
def test_tables(table, index, value):
    assert getattr(model, table)[index] == value


def test_weight_function():
    assert model.EQ_LAST_NONZERO == 66
    assert model.weight(0) == 1 << 23
    assert model.weight(1) == 8355904
    assert model.weight(64) == 6533054
    assert model.weight(4 * 64 + 10) == (3085996 * 8067245 + (1 << 22)) >> 23
    assert model.weight(66 * 64 + 63) == (1 * 6558624 + (1 << 22)) >> 23
    assert model.weight(67 * 64) == 0
    assert model.weight(65535) == 0


# ----------------------------------------------------------------------------
# Boundary rule
# ----------------------------------------------------------------------------

def hand_bins(counts: dict[int, int], masses: dict[int, int] | None = None) -> model.Bins:
    bins = model.Bins()
    for b, count in counts.items():
        bins.counts[b] = count
        bins.masses[b] = (masses or {}).get(b, count << 28)
    return bins


def row_max_at(bin_index: int, offset: int = 0) -> int:
    return (bin_index - 512) * 64 + offset


def test_cap_inside_a_bin():
    counts = [0] * 1024
    counts[600], counts[599], counts[598] = 3, 5, 10
    terms = [0] * 1024
    terms[600], terms[599], terms[598] = 30, 50, 100
    assert model.boundary_bin(counts, terms, 600, 6, 10 ** 9) == (599, 3, 6)


def test_cap_at_the_end_of_a_bin():
    counts = [0] * 1024
    counts[600], counts[599] = 3, 3
    terms = [0] * 1024
    terms[600], terms[599] = 30, 30
    assert model.boundary_bin(counts, terms, 600, 6, 10 ** 9) == (599, 3, 6)


def test_top_p_hit_keeps_the_whole_bin():
    counts = [0] * 1024
    counts[600], counts[598], counts[597] = 2, 7, 9
    terms = [0] * 1024
    terms[600], terms[598], terms[597] = 50, 30, 20
    assert model.boundary_bin(counts, terms, 600, 512, 70) == (598, 7, 9)
    assert model.boundary_bin(counts, terms, 600, 512, 80) == (598, 7, 9)
    assert model.boundary_bin(counts, terms, 600, 512, 81) == (597, 9, 18)


def test_p_one_stops_at_the_last_weighted_bin():
    bins = hand_bins({600: 2, 590: 3, 400: 5})
    result = model.scan(bins, row_max_at(600), 512, model.P_ONE)
    assert result.threshold == result.total
    assert (result.boundary, result.fill, result.kept) == (590, 3, 5)


def test_p_above_one_is_clamped():
    bins = hand_bins({600: 2, 590: 3})
    assert model.scan(bins, row_max_at(600, 17), 512, 0xFFFF) == \
        model.scan(bins, row_max_at(600, 17), 512, model.P_ONE)


def test_threshold_rounds_up():
    bins = hand_bins({600: 1}, {600: 3})
    result = model.scan(bins, row_max_at(600, 1), 512, 1)
    assert (result.total, result.threshold) == (3 * 8355904, 766)


def test_total_mass_uses_the_max_offset():
    bins = hand_bins({600: 2, 598: 1, 500: 9}, {600: 1000, 598: 77, 500: 5})
    result = model.scan(bins, row_max_at(600, 17), 512, model.P_ONE)
    far = (5087948 * 7849645 + (1 << 22)) >> 23
    assert result.total == 1000 * 7849645 + 77 * far


def test_p_zero_keeps_the_top_bin():
    bins = hand_bins({600: 4, 599: 3})
    result = model.scan(bins, row_max_at(600), 512, 0)
    assert (result.threshold, result.boundary, result.fill, result.kept) == (0, 600, 4, 4)


def test_all_tokens_in_one_bin():
    bins = hand_bins({530: 4096})
    result = model.scan(bins, row_max_at(530, 5), 512, model.P_ONE)
    assert (result.boundary, result.fill, result.kept) == (530, 512, 512)
    result = model.scan(bins, row_max_at(530, 5), 100, 0x4000)
    assert (result.boundary, result.fill, result.kept) == (530, 100, 100)


def test_one_top_token_and_six_hundred_below():
    bins = hand_bins({524: 1, 523: 600, 300: 400})
    result = model.scan(bins, row_max_at(524), 50, model.P_ONE)
    assert (result.boundary, result.fill, result.kept) == (523, 49, 50)


def test_boundary_bin_fills_in_index_order():
    rng = random.Random(5)
    vocab = 1024
    positions = rng.sample(range(vocab), 601)
    logits = [gen_cases.logit_for(row_max_at(200, 10), ONE)] * vocab
    logits[positions[0]] = gen_cases.logit_for(row_max_at(524), ONE)
    for t in positions[1:]:
        logits[t] = gen_cases.logit_for(row_max_at(523, rng.randrange(64)), ONE)
    beats = model.row_beats(logits, vocab)
    _, row = model.evaluate_row(beats, beats, vocab, ONE, ONE, 50, model.P_ONE, None)
    expected = sorted([positions[0]] + sorted(positions[1:])[:49])
    assert [index for index, _ in row.entries] == expected
    assert row.z_kept == sum(w for _, w in row.entries)


# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------

def reference_outputs(seed: int, count: int) -> list[int]:
    def rotl(x, k):
        return ((x << k) | (x >> (32 - k))) & MASK32

    def fmix32(h):
        h ^= h >> 16
        h = (h * 0x85EBCA6B) & MASK32
        h ^= h >> 13
        h = (h * 0xC2B2AE35) & MASK32
        return h ^ (h >> 16)

    s = [fmix32((seed + k * 0x9E3779B9) & MASK32) for k in range(1, 5)]
    out = []
    for _ in range(count):
        result = (s[0] + s[3]) & MASK32
        t = (s[1] << 9) & MASK32
        s[2] ^= s[0]
        s[3] ^= s[1]
        s[1] ^= s[2]
        s[0] ^= s[3]
        s[2] ^= t
        s[3] = rotl(s[3], 11)
        out.append(result)
    return out


@pytest.mark.parametrize("seed", [0, 1, 0x12345678, 0xFFFFFFFF])
def test_xoshiro_outputs(seed):
    generator = model.Xoshiro128Plus(seed)
    assert [generator.next() for _ in range(8)] == reference_outputs(seed, 8)


def test_seed_expansion_never_zero():
    assert model.mix32(0) == 0
    assert model.mix32(1) == 0x514E28B7
    for seed in [0, 1, 0x61C88647, 0xC3910C8E, 0x255992D5, 0xFFFFFFFF]:
        state = model.Xoshiro128Plus(seed).state
        assert sum(1 for word in state if word == 0) <= 1
    assert model.Xoshiro128Plus(0).next() != model.Xoshiro128Plus(1).next()


# ----------------------------------------------------------------------------
# Sampler
# ----------------------------------------------------------------------------

def test_accept_edges():
    z_kept, w_draft = 3 << 23, 1 << 23
    edge = (w_draft << 32) // z_kept
    assert model.accepts(edge, z_kept, w_draft)
    assert not model.accepts(edge + 1, z_kept, w_draft)
    assert not model.accepts(1 << 30, 1 << 32, 1 << 30)
    assert model.accepts((1 << 30) - 1, 1 << 32, 1 << 30)
    assert model.accepts(0, z_kept, 1)
    assert not model.accepts(0, z_kept, 0)
    assert model.accepts(MASK32, z_kept, z_kept)


def test_walk_with_exclusion():
    entries = [(3, 10), (5, 20), (9, 30)]
    quarter = 1 << 30
    assert model.walk(0, entries, 5) == 3
    assert model.walk(quarter - 1, entries, 5) == 3
    assert model.walk(quarter, entries, 5) == 9
    assert model.walk(MASK32, entries, 5) == 9
    assert model.walk(0, entries, 3) == 5
    assert model.walk(MASK32, entries, 9) == 5
    assert model.walk(quarter, entries, 77) == 5
    assert model.walk(quarter, entries) == 5
    for v in range(0, 1 << 32, 1 << 24):
        assert model.walk(v, entries, 5) != 5


def context(entries, draft=None):
    z_kept = sum(w for _, w in entries)
    w_draft = next((w for index, w in entries if index == draft), 0)
    return model.RowContext(0, None, list(entries), z_kept, draft, w_draft)


def test_sampler_row_order():
    sure = context([(4, 100)], draft=4)
    never = context([(1, 100), (2, 300)], draft=9)
    bonus = context([(6, 5), (7, 5)])
    outcome = model.sample([sure, sure, bonus], 1234)
    assert (outcome.accepted, outcome.bonus, outcome.draws) == (2, True, 3)
    assert outcome.token in (6, 7)
    outcome = model.sample([sure, never, sure, bonus], 1234)
    assert (outcome.accepted, outcome.bonus, outcome.draws) == (1, False, 3)
    assert outcome.token in (1, 2)


WEIGHTS = [(10, 8388608), (11, 5087948), (12, 3085996), (13, 1871751), (14, 688579)]


def speculative_counts(leading: int, draft: int, trials: int = 4000) -> dict[int, int]:
    """Token counts at the first draft row after leading sure accepts."""
    rng = random.Random(2024)
    sure = context([(0, 1 << 23)], draft=0)
    row = context(WEIGHTS, draft=draft)
    bonus = context([(20, 1)])
    counts = {}
    for _ in range(trials):
        outcome = model.sample([sure] * leading + [row, bonus], rng.getrandbits(32))
        token = draft if outcome.accepted > leading else outcome.token
        counts[token] = counts.get(token, 0) + 1
    return counts


def matches_weights(counts: dict[int, int], exclude: int | None = None) -> bool:
    trials = sum(counts.values())
    kept = [(index, w) for index, w in WEIGHTS if index != exclude]
    total = sum(w for _, w in kept)
    if set(counts) - {index for index, _ in kept}:
        return False
    for index, w in kept:
        p = w / total
        bound = 4.5 * (p * (1 - p) / trials) ** 0.5 + 1 / trials
        if abs(counts.get(index, 0) / trials - p) >= bound:
            return False
    return True


def test_resample_statistics():
    assert matches_weights(speculative_counts(2, 500))
    assert matches_weights(speculative_counts(4, 500))


def test_accept_and_resample_statistics():
    assert matches_weights(speculative_counts(2, 10))
    assert matches_weights(speculative_counts(3, 12))


def test_row_zero_statistics():
    assert matches_weights(speculative_counts(0, 10))


# ----------------------------------------------------------------------------
# Rows and requests
# ----------------------------------------------------------------------------

def test_invalid_tokens_never_win():
    vocab = 20
    rng = random.Random(3)
    logits = [model.bf16_from_float(rng.gauss(0.0, 1.0)) for _ in range(vocab)]
    beats = model.row_beats(logits, vocab, pad=model.bf16_from_float(100.0))
    one, row = model.evaluate_row(beats, beats, vocab, ONE, ONE, 512, model.P_ONE, None)
    assert one.scaled[1].lanes[15] == 25600
    assert one.row_max < 25600
    assert sum(one.bins.counts) == vocab
    assert all(index < vocab for index, _ in row.entries)
    for seed in range(0, 1 << 32, 1 << 22):
        assert model.sample([row], seed).token < vocab


def test_penalty_mask_selects_factor():
    logits = [ONE] * 16
    beat = model.LogitBeat(tuple(logits), 0x0005, True)
    one = model.pass_one([beat], 16, TWO, M_TWO)
    assert [model.to_signed(q) for q in one.scaled[0].lanes[:4]] == [-512, 512, -512, 512]


def test_descriptor_fields_round_trip():
    descriptor = model.Descriptor(tag=0xA5, rows=8, vocab=131072, top_k=1023, top_p=0xFFFF,
                                  temperature=0x3FA0, penalty=0x3F33, seed=0xDEADBEEF,
                                  drafts=[131071, 0, 5, 77, 1, 2, 99999])
    parsed, error = model.parse_descriptor(descriptor.beats())
    assert not error
    assert parsed == descriptor
    assert descriptor.words()[0] >> 54 == 0


def test_descriptor_errors():
    descriptor = model.Descriptor(tag=7, rows=2, vocab=100, top_k=3, seed=99, drafts=[12])
    beats = descriptor.beats()

    parsed, error = model.parse_descriptor([beats[0], (beats[1][0], True)])
    assert error
    assert (parsed.rows, parsed.vocab, parsed.seed, parsed.drafts[0]) == (2, 100, 99, 0)

    parsed, error = model.parse_descriptor([(beats[0][0], True)])
    assert error
    assert (parsed.temperature, parsed.seed) == (0, 0)

    five = beats[:3] + [(beats[3][0], False), (MASK32, True)]
    parsed, error = model.parse_descriptor(five)
    assert error
    assert parsed.drafts == descriptor.drafts + [0] * 6

    stream = five + beats
    groups = model.split_descriptors(stream)
    assert [len(group) for group in groups] == [5, 4]
    assert model.parse_descriptor(groups[1]) == (model.parse_descriptor(beats)[0], False)


def small_request(tag: int, vocab: int, rows: int, seed: int) -> tuple[model.Descriptor, list]:
    rng = random.Random(tag)
    descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=4, seed=seed,
                                  drafts=[1] * (rows - 1))
    logits = [[model.bf16_from_float(rng.gauss(0.0, 2.0)) for _ in range(vocab)]
              for _ in range(rows)]
    return descriptor, logits


def test_result_flags_in_stream():
    descriptor, logits = small_request(0x3C, 40, 2, 5)
    request = model.build_request(descriptor, logits)
    _, clean, _ = model.run_streams(request.descriptor_beats, request.logit_beats)
    assert clean[0] & 0xE0000000 == 0
    assert (clean[0] >> 20) & 0xFF == 0x3C

    bad = request.descriptor_beats[:1] + [(request.descriptor_beats[1][0], True)]
    _, results, records = model.run_streams(bad, request.logit_beats)
    assert results[0] & model.RESULT_DESC_ERR and not results[0] & model.RESULT_STREAM_ERR
    assert records[0].descriptor.drafts[0] == 0

    beats = list(request.logit_beats)
    beats[1] = model.LogitBeat(beats[1].lanes, 0, True)
    beats[2] = model.LogitBeat(beats[2].lanes, 0, False)
    _, results, records = model.run_streams(request.descriptor_beats, beats)
    assert results[0] & model.RESULT_STREAM_ERR
    assert len(records[0].passes[0]) == 2 and len(records[0].passes[1]) == 4


def test_result_word_layout():
    word = model.result_word(0x1FFFF, 7, 0xAB, True, False, True)
    assert word == 0x1FFFF | 7 << 17 | 0xAB << 20 | 1 << 28 | 1 << 30
    assert model.result_word(5, 0, 0, False, True, False) == 5 | 1 << 29


def test_expected_outputs_frames_requests():
    first, first_logits = small_request(0x11, 33, 3, 1)
    second, second_logits = small_request(0x22, 16, 1, 2)
    requests = [model.build_request(first, first_logits), model.build_request(second, second_logits)]
    scaled, results = model.expected_outputs(requests)
    assert len(scaled) == 3 * 3 + 1
    assert [s.last for s in scaled[:3]] == [False, False, True]
    assert [(r >> 20) & 0xFF for r in results] == [0x11, 0x22]
    alone = model.expected_outputs(requests[1:])
    assert alone[1] == results[1:]


def test_topk_default_and_cap():
    assert model.candidate_cap(0, 0) == 512
    assert model.candidate_cap(0, 5) == 5
    assert model.candidate_cap(1000, 0) == 512
    assert model.candidate_cap(20, 7) == 20
    descriptor, logits = small_request(0x44, 200, 1, 9)
    descriptor.top_k, descriptor.top_p = 0, model.P_ONE
    request = model.build_request(descriptor, logits, topk_default=3)
    _, _, records = model.run_streams(request.descriptor_beats, request.logit_beats, [3])
    assert len(records[0].rows[0].entries) == 3


def test_apb_registers():
    apb = model.ApbRegisters()
    assert apb.read(model.APB_ID) == (0x534D1001, False)
    assert apb.read(model.APB_CTRL) == (1, False)
    assert not apb.write(model.APB_CTRL, 0xFFFFFFFF)
    assert apb.read(model.APB_CTRL) == (0x03FF0001, False)
    assert apb.topk_default == 1023 and apb.enable
    assert apb.write(model.APB_ID, 0) and apb.write(model.APB_STATUS, 0)
    assert apb.read(0x00C) == (0, True)
    assert apb.read(0x005) == (0, True)
    apb.set_status(True, 300, 70000)
    assert apb.read(model.APB_STATUS) == (1 | 44 << 8 | 4464 << 16, False)
    apb.reset()
    assert apb.read(model.APB_CTRL) == (1, False) and apb.topk_default == 0
    assert model.ApbRegisters(lanes=8).identity == 0x534D0801


def test_full_row_runs_in_seconds():
    rng = random.Random(1)
    logits = [model.bf16_from_float(rng.gauss(0.0, 2.0)) for _ in range(model.MAX_VOCAB)]
    descriptor = model.Descriptor(tag=1, vocab=model.MAX_VOCAB, seed=3)
    request = model.build_request(descriptor, [logits])
    start = time.perf_counter()
    scaled, results = model.expected_outputs([request])
    assert time.perf_counter() - start < 10.0
    assert len(scaled) == 8192 and len(results) == 1


# ----------------------------------------------------------------------------
# Second-pass signature
# ----------------------------------------------------------------------------

def bf16_value(value: float) -> int:
    return model.bf16_from_float(value)


def gf2_multiply(a: int, b: int) -> int:
    product = 0
    for _ in range(32):
        if b & 1:
            product ^= a
        b >>= 1
        a = model.mulx(a)
    return product


def x_power(exponent: int) -> int:
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = gf2_multiply(result, base)
        base = gf2_multiply(base, base)
        exponent >>= 1
    return result


def test_mulx():
    assert model.mulx(0) == 0
    assert model.mulx(1) == 2
    assert model.mulx(0x80000000) == 0x04C11DB7
    assert model.mulx(0xFFFFFFFF) == 0xFB3EE249


def test_x_has_the_full_order():
    order = (1 << 32) - 1
    assert x_power(order) == 1
    for prime in (3, 5, 17, 257, 65537):
        assert x_power(order // prime) != 1


def test_signature_worked_example():
    first = [0] * 16
    first[0], first[8], first[15] = bf16_value(1.0), bf16_value(-128.0), bf16_value(-1.0)
    second = [bf16_value(100.0)] * 16
    second[:4] = [0, 0, 0, bf16_value(2.0)]
    beats = [model.LogitBeat(tuple(first), 0, False), model.LogitBeat(tuple(second), 0, True)]
    codes = [[model.scale(x, ONE) for x in beat.lanes] for beat in beats]
    assert model.valid_lanes(1, 20) == 0x000F
    assert model.beat_fold(codes[0], 0xFFFF) == 0x80003EC0
    assert model.beat_fold(codes[1], 0x000F) == 0x00008000
    assert model.pass_signature(beats, 20, ONE, ONE) == 0x04C1E037


def test_signature_reference_row():
    logits = [bf16_value((t - 24) / 8) for t in range(48)]
    assert model.pass_signature(model.row_beats(logits, 48), 48, ONE, ONE) == 0xC93CD04B


def one_row(tag: int, vocab: int, rng: random.Random, pad: int = 0) -> model.Request:
    descriptor = model.Descriptor(tag=tag, vocab=vocab, top_k=8, seed=rng.getrandbits(32))
    logits = [bf16_value(rng.gauss(0.0, 2.0)) for _ in range(vocab)]
    return model.build_request(descriptor, [logits], pad=pad)


def with_beat(request: model.Request, position: int, lanes, pmask: int | None = None):
    beats = list(request.logit_beats)
    old = beats[position]
    beats[position] = model.LogitBeat(tuple(lanes), old.pmask if pmask is None else pmask, old.last)
    return model.Request(request.descriptor_beats, beats, request.topk_default)


def outcome(request: model.Request) -> tuple[int, model.RequestRecord]:
    _, results, records = model.run_streams(request.descriptor_beats, request.logit_beats,
                                            request.topk_default)
    return results[0], records[0]


@pytest.mark.parametrize("lane", range(16))
def test_one_changed_token_is_flagged(lane):
    rng = random.Random(100 + lane)
    for vocab in (32, 64):
        count = vocab // 16
        for beat in (0, count - 1):
            for trial in range(6):
                request = one_row(0x5A, vocab, rng)
                position = count + beat
                lanes = list(request.logit_beats[position].lanes)
                old = model.scale(lanes[lane], ONE)
                while model.scale(lanes[lane], ONE) == old:
                    lanes[lane] = bf16_value(rng.gauss(0.0, 2.0 if trial else 0.01))
                result, record = outcome(with_beat(request, position, lanes))
                assert record.pass_err and result >> 31, (vocab, beat, trial)


def test_every_code_change_moves_the_fold():
    rng = random.Random(7)
    codes = [rng.getrandbits(16) for _ in range(16)]
    base = model.beat_fold(codes, 0xFFFF)
    for lane in range(16):
        for bit in range(16):
            changed = list(codes)
            changed[lane] ^= 1 << bit
            assert model.beat_fold(changed, 0xFFFF) != base
            assert model.beat_fold(changed, 0xFFFF & ~(1 << lane)) == \
                model.beat_fold(codes, 0xFFFF & ~(1 << lane))


def test_padding_and_tokens_past_the_vocabulary_are_never_flagged():
    rng = random.Random(12)
    request = one_row(0x5B, 50, rng, pad=bf16_value(100.0))
    position = 4 + 3
    lanes = list(request.logit_beats[position].lanes[:2]) + [model.BF16_NAN] * 14
    result, record = outcome(with_beat(request, position, lanes))
    assert not record.pass_err and not result >> 31
    assert model.valid_lanes(3, 50) == 0x0003
    assert model.valid_lanes(8191, model.MAX_VOCAB) == 0xFFFF
    assert model.valid_lanes(8192, model.MAX_VOCAB) == 0
    assert model.valid_lanes(4, 50) == 0


def test_exchanged_beats_are_flagged():
    rng = random.Random(13)
    request = one_row(0x5C, 128, rng)
    beats = list(request.logit_beats)
    beats[8 + 2], beats[8 + 5] = beats[8 + 5], beats[8 + 2]
    beats[8 + 2] = model.LogitBeat(beats[8 + 2].lanes, 0, False)
    result, record = outcome(model.Request(request.descriptor_beats, beats))
    assert record.pass_err and result >> 31


def test_exchange_of_beats_with_equal_folds_escapes():
    low = bf16_value(-100.0)
    assert model.beat_fold([model.scale(low, ONE)] * 16, 0xFFFF) == 0
    first = [model.LogitBeat((0,) * 16), model.LogitBeat((low,) * 16, 0, True)]
    second = [model.LogitBeat((low,) * 16), model.LogitBeat((0,) * 16, 0, True)]
    assert model.pass_signature(first, 32, ONE, ONE) == model.pass_signature(second, 32, ONE, ONE)


def test_equal_codes_are_never_flagged():
    rng = random.Random(14)
    descriptor = model.Descriptor(tag=0x5D, vocab=32, top_k=8, temperature=ONE, penalty=ONE)
    logits = [bf16_value(rng.gauss(0.0, 2.0)) for _ in range(32)]
    logits[:6] = [bf16_value(200.0), bf16_value(-300.0), NAN, 0x3A80, NEG_ZERO, SUBNORM]
    request = model.build_request(descriptor, [logits], [[0x1234, 0x00FF]])
    lanes = [POS_INF, NEG_INF, NAN_NEG, 0x3B00, ZERO, 0x3980]
    lanes += request.logit_beats[2].lanes[6:]
    request = with_beat(request, 2, lanes, 0xEDCB)
    result, record = outcome(request)
    assert not record.pass_err and not result >> 31


def test_zero_factors_hide_a_different_second_pass():
    rng = random.Random(15)
    descriptor = model.Descriptor(tag=0x5E, vocab=40, top_k=4)
    passes = [model.row_beats([bf16_value(rng.gauss(0.0, 2.0)) for _ in range(40)], 40)
              for _ in range(2)]
    _, results, records = model.run_streams([(descriptor.words()[0], True)], passes[0] + passes[1])
    assert records[0].desc_err and not records[0].pass_err
    assert results[0] & model.RESULT_DESC_ERR and not results[0] >> 31


def test_pass_error_changes_nothing_else():
    rng = random.Random(16)
    descriptor = model.Descriptor(tag=0x5F, rows=3, vocab=100, top_k=8, seed=77, drafts=[3, 4])
    logits = [[bf16_value(rng.gauss(0.0, 1.0)) for _ in range(100)] for _ in range(3)]
    for row in logits:
        row[50] = bf16_value(-50.0)
    request = model.build_request(descriptor, logits)
    clean, _ = outcome(request)
    lanes = list(request.logit_beats[7 + 3].lanes)
    lanes[2] = bf16_value(-60.0)
    flagged, record = outcome(with_beat(request, 7 + 3, lanes))
    assert record.pass_err
    assert flagged == clean | model.RESULT_PASS_ERR


def test_pass_error_stays_with_its_request():
    rng = random.Random(17)
    first = one_row(0x61, 48, rng)
    second = one_row(0x62, 48, rng)
    lanes = list(first.logit_beats[5].lanes)
    lanes[15] ^= 0x0040
    first = with_beat(first, 5, lanes)
    _, results = model.expected_outputs([first, second])
    assert results[0] >> 31 and not results[1] >> 31
    assert results[1] == model.expected_outputs([second])[1][0]


def test_other_pass_lengths_give_stream_err():
    rng = random.Random(18)
    request = one_row(0x63, 40, rng)
    beats = list(request.logit_beats)
    extra = model.LogitBeat((bf16_value(1.0),) * 16, 0, True)
    longer = beats[:2] + [model.LogitBeat(beats[2].lanes, 0, False), extra]
    result, record = outcome(model.Request(request.descriptor_beats, longer + beats[3:]))
    assert record.stream_err and result & model.RESULT_STREAM_ERR
    first, second = record.signatures[0]
    assert first == model.mulx(second)
    result, record = outcome(model.Request(request.descriptor_beats, longer + longer))
    assert record.stream_err and not record.pass_err


def infinity_under_zero_factors() -> model.Request:
    descriptor = model.Descriptor(tag=0xC8, vocab=40, top_k=4, top_p=0x7333)
    first = [ONE] * 40
    second = list(first)
    second[20] = POS_INF
    return model.Request([(descriptor.words()[0], True)],
                         model.row_beats(first, 40) + model.row_beats(second, 40))


def second_pass_late() -> model.Request:
    descriptor = model.Descriptor(tag=0xC9, vocab=40, top_k=4, top_p=0x7333, seed=1)
    beats = model.row_beats([bf16_value((t - 20) / 8) for t in range(40)], 40)
    late = beats[:2] + [model.LogitBeat(beats[2].lanes, 0, False),
                        model.LogitBeat((bf16_value(100.0),) * 16, 0, True)]
    return model.Request(descriptor.beats(), beats + late)


def partial_beat_exchanged(tag: int, low: int) -> model.Request:
    descriptor = model.Descriptor(tag=tag, vocab=20, top_k=0, top_p=0x7333, seed=1)
    logits = [0] * 20
    logits[12], logits[16] = bf16_value(3.0), low
    beats = model.row_beats(logits, 20)
    exchanged = [model.LogitBeat(beats[1].lanes, 0, False),
                 model.LogitBeat(beats[0].lanes, 0, True)]
    return model.Request(descriptor.beats(), beats + exchanged)


# Limit cases of the errors run
@pytest.mark.parametrize("build, signatures, expected", [
    (infinity_under_zero_factors,                     (0x00000000, 0x01000000), 0xBC800003),
    (second_pass_late,                                (0xE84FA28C, 0xD45E58AF), 0xDC900024),
    (lambda: partial_beat_exchanged(0xCA, 0x3C00),    (0x00000004, 0x00000004), 0x1CA00001),
    (lambda: partial_beat_exchanged(0xCB, 0x3C40),    (0x00000005, 0x00000006), 0x9CB00001),
])
def test_pass_check_limits(build, signatures, expected):
    result, record = outcome(build())
    assert record.signatures == [signatures]
    assert record.pass_err == (signatures[0] != signatures[1])
    assert result == expected


def test_pass_check_limit_steps():
    beats = second_pass_late().logit_beats
    first, second = beats[:3], beats[3:]
    assert model.pass_signature(second, 40, ONE, ONE) == \
        model.mulx(model.pass_signature(first, 40, ONE, ONE))
    assert model.scale(POS_INF, 0) == 0x8000 and model.scale(ONE, 0) == 0
    folds = [model.beat_fold([model.scale(x, ONE) for x in beat.lanes], model.valid_lanes(b, 20))
             for b, beat in enumerate(partial_beat_exchanged(0xCA, 0x3C00).logit_beats[:2])]
    assert folds == [0x00000003, 0x00000002]


# ----------------------------------------------------------------------------
# Case generator
# ----------------------------------------------------------------------------

# Results with PASS_ERR: in errors the three requests whose second pass has
# another length, the 32 one-token changes, the three combined cases and three
# of the four limit cases
PASS_ERR_RESULTS = {"errors": 41, "multirow": 1, "reject": 1, "buffer_reuse": 1}


def read_words(path: Path) -> list[str]:
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return lines[1:]


@pytest.mark.parametrize("run", ["multirow", "errors", "core_reset", "apb"])
def test_generator_is_deterministic(run, tmp_path):
    gen_cases.main(["--quiet", "--out", str(tmp_path / "a"), run])
    gen_cases.main(["--quiet", "--out", str(tmp_path / "b"), run])
    committed = gen_cases.CASES_DIR / run
    for name in ("desc.hex", "logits.hex", "scaled.hex", "results.hex", "counts.hex"):
        text = (tmp_path / "a" / run / name).read_bytes()
        assert text == (tmp_path / "b" / run / name).read_bytes()
        assert text == (committed / name).read_bytes(), f"{committed / name} is out of date"


@pytest.mark.parametrize("run", list(gen_cases.RUNS))
def test_case_file_format(run):
    folder = gen_cases.CASES_DIR / run
    counts = [int(word, 16) for word in read_words(folder / "counts.hex")]
    assert len(counts) == (6 if run == "core_reset" else 4)
    for name, digits, count in (("desc.hex", 17, counts[0]), ("logits.hex", 69, counts[1]),
                                ("scaled.hex", 65, counts[2]), ("results.hex", 8, counts[3])):
        words = read_words(folder / name)
        assert len(words) == count
        assert all(len(word) == digits and int(word, 16) >= 0 for word in words)
    results = [int(word, 16) for word in read_words(folder / "results.hex")]
    assert sum(word >> 31 for word in results) == PASS_ERR_RESULTS.get(run, 0)


def test_errors_run_pass_errors():
    results = [int(word, 16) for word in read_words(gen_cases.CASES_DIR / "errors" / "results.hex")]
    flagged = {(word >> 20) & 0xFF for word in results if word >> 31}
    limits = {0xC8, 0xC9, 0xCB}
    assert flagged == {0xE2, 0xE3, 0xEA, 0xC1, 0xC2, 0xC3} | limits | set(range(0xA0, 0xC0))
    assert results[-5:-1] == [0xBC800003, 0xDC900024, 0x1CA00001, 0x9CB00001]


def test_workload_is_conflict_free():
    words = read_words(gen_cases.CASES_DIR / "workload" / "logits.hex")
    for word in words[:8192]:
        value = int(word, 16)
        lanes = [(value >> (16 * i)) & 0xFFFF for i in range(16)]
        bins = [model.bin_of(model.scale(x, ONE)) for x in lanes]
        assert bins[0::2] == bins[1::2]
        assert len({model.bank_of(b) for b in bins[0::2]}) == 8


def test_conflict_free_rows():
    rng = random.Random(8)
    gen_cases.check_conflict_free(gen_cases.conflict_free_row(rng, 4096, ONE), ONE)
    clash = [gen_cases.logit_for(row_max_at(516 + 8 * (i // 2), 3), ONE) for i in range(16)]
    with pytest.raises(AssertionError):
        gen_cases.check_conflict_free(clash, ONE)
