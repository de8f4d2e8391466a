#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench case files from the reference model
# ============================================================================
"""Writes tests/cases/<run>/{desc,logits,scaled,results,counts}.hex.

Every run is built from its own fixed random seed, so the files repeat exactly.
Where a run needs an accept or a rejection, the descriptor seed is searched with
the model until the outcome holds.

  workload      One bonus row of 131,072 tokens, temperature 1.0. Lanes 2i and
                2i+1 of every beat share a bin and the eight pairs sit in eight
                banks, so no beat has a bank conflict.
  typical       One bonus row of 131,072 tokens drawn from a normal law with a
                sigma of 2.
  multirow      Six requests of 2 to 8 rows over V = 1, 16, 50, 777, 2049 and
                4001, temperature 1.25, penalty factor on a quarter of the lanes.
                Outcomes: two full accepts with a bonus token and rejections at
                rows 0, 1, 2 and 4, one of them on a draft outside the kept set.
                A seventh request has negative temperature and penalty factors.
                An eighth, of four rows, has one token changed in the second
                pass of row 0 only (PASS_ERR).
  conflicts     Two requests of V = 8192 and 8100 whose beats hold 16 bins of
                one bank, 16 equal bins, two bins of one bank, four groups of
                four, two-bank mixes and conflict-free beats in turn. A third
                request merges the lanes of sixteen beats into the top bin.
                Deep tokens bring the top-p threshold to just below that bin's
                weighted mass, so a merged mass that is off in its low bits
                moves the stop, and the seed is one for which the moved stop
                changes the token.
  caps          p = 1.0 and k = 0 over 131,072 tokens, sampling a token above
                65535 from an even entry; k = 1000 and p = 1.0; 4096 equal
                tokens with a draft outside the first 512; one token in the top
                bin and 600 in the bin below with k = 50; two rows of 2048
                tokens over 42 occupied bins whose top-p stop lies on the edge of
                the bin 36 steps down and one bin past it, with seeds for which
                that bin decides the token.
  reject        A three-row request whose row-0 draft is rejected after a walk
                past entry 256, row 1 about +100 and row 2 about -100, followed
                at once by a two-row request. Then a three-row request rejected
                at row 0 whose last row has its last token changed in the second
                pass (PASS_ERR), followed at once by a clean two-row request.
  buffer_reuse  Two one-row requests of 512 tokens near -100 that fill the
                candidate buffer, then a two-row request with seed 0. The
                second pass of the second request has one token moved up to
                the next value, so only the middle one of the three requests
                held behind res_ready carries PASS_ERR.
  backpressure  Five requests of 2 to 4 rows with both accepts and rejections.
  errors        desc_last on beat 1; a five-beat descriptor; pass 1 of a row
                ending one beat early; pass 1 of a row ending one beat late on
                a beat of +100.0; top_p = 0xFFFF; V = 50257 with +100.0 in the
                padding lanes; NaN, infinite and huge (2^64) factors over zeros,
                subnormals, infinities and NaNs; a bonus row whose pass 2 ends on
                its first beat, leaving no token kept. Second-pass checks: 32
                one-row requests, each with one token changed in the second
                pass, in every lane on the first and on the last beat; passes
                that differ only in padding lanes, in the penalty mask under
                equal factors, in values that saturate or round to the same
                code, or under the zero factors of desc_last on beat 0 (no
                PASS_ERR); a row whose passes are both one beat late (STREAM_ERR
                alone); PASS_ERR with STREAM_ERR, with desc_last on beat 2 and
                with a five-beat descriptor; an infinity under the zero
                factors of desc_last on beat 0; a second pass one beat late
                on a beat of +100.0; the partial last beat exchanged with beat
                0, once escaping and once flagged. Then a clean request.
  apb           Four requests of V = 16 stopped by clearing ENABLE inside
                their descriptors, after beat 1, beat 0, beat 2 and beat 3 of
                five (DESC_ERR). The second has two rows and is rejected at
                row 0. A fifth is held off by the stop. Then four requests
                with top_k = 0, expected with TOPK_DEFAULT = 5.
  core_reset    Pre-reset part of two descriptors and the first 100 beats of
                pass 1 of the first request's row 0, then three requests with
                TOPK_DEFAULT = 3. Words 5 and 6 of counts.hex give the pre-reset
                descriptor and logit beats. Every pre-reset logit beat is a
                pass-1 beat, so the first word-6 lines of scaled.hex are the
                expected pre-reset sl_ beats. Words 1 to 3 count both parts,
                and results.hex holds only the post-reset results.
  apb_reset     Request 1 with top_k = 0 under TOPK_DEFAULT = 7 (cap 7), request
                2 with top_k = 20, request 3 with top_k = 0 after the APB reset
                (cap 512).
"""

from __future__ import annotations

import argparse
import functools
import random
import sys
import zlib
from dataclasses import dataclass
from pathlib import Path
from typing import Callable, Sequence

sys.path.insert(0, str(Path(__file__).resolve().parent))

import alcor_smp_model as model  # noqa: E402

HEADER      = "// generated by model/gen_cases.py, do not edit"
CASES_DIR   = Path(__file__).resolve().parent.parent / "tests" / "cases"
SEED_TRIALS = 20000

ONE         = model.BF16_ONE
TEMP_1P25   = 0x3FA0
PENALTY     = 0x3F33
HUNDRED     = 0x42C8
P_090       = 0x7333
P_095       = 0x799A
P_080       = 0x6666

NEG_TEMP    = 0xBFA0
NEG_PENALTY = 0xBF33
BF16_INF    = 0x7F80
BF16_NINF   = 0xFF80
BF16_QNAN   = 0x7FC1
BF16_NNAN   = 0xFFC0
HUGE        = 0x5F81
NEG_HUGE    = 0xDF80

SPECIAL_LOGITS = (0x0000, 0x8000, 0x0001, 0x807F, BF16_INF, BF16_NINF, BF16_QNAN, BF16_NNAN,
                  0x1F80, 0x9F80, 0x2000, 0xA0C0, 0x7F7F, 0xFF7F)

EDGE_TOP    = 600
EDGE_STEP   = 36

# merged top bin and deep tuning tokens (-4.0 to -17.875)
MERGED_TOP  = 512
TUNE_LOGITS = range(0xC080, 0xC190)
TIGHT_SLACK = 1 << 28


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def run_rng(name: str) -> random.Random:
    return random.Random(zlib.crc32(name.encode()))


def gauss_row(rng: random.Random, count: int, mean: float, sigma: float) -> list[int]:
    return [model.bf16_from_float(rng.gauss(mean, sigma)) for _ in range(count)]


def random_pmasks(rng: random.Random, vocab: int, share: float) -> list[int]:
    return [sum(1 << i for i in range(16) if rng.random() < share)
            for _ in range(model.beat_count(vocab))]


def lane_factor(descriptor: model.Descriptor, pmasks: Sequence[int] | None, token: int) -> int:
    if pmasks and (pmasks[token // 16] >> (token % 16)) & 1:
        return descriptor.penalty
    return descriptor.temperature


@functools.lru_cache(maxsize=None)
def logit_for(target: int, factor: int) -> int:
    """BF16 logit whose scaled value falls in the bin of target, nearest to it."""
    start = model.bf16_from_float(target / 256 / model.bf16_to_float(factor))
    best = None
    for code in range(start - 4, start + 5):
        code &= 0xFFFF
        value = model.to_signed(model.scale(code, factor))
        if model.bin_of(model.to_code(value)) != model.bin_of(model.to_code(target)):
            continue
        if best is None or abs(value - target) < best[0]:
            best = (abs(value - target), code)
    if best is None:
        raise ValueError(f"no BF16 logit reaches Q8.8 {target} with factor {factor:#06x}")
    return best[1]


def target_in_bin(bin_index: int, offset: int) -> int:
    return (bin_index - 512) * 64 + offset


def scaled_values(descriptor: model.Descriptor, logits: Sequence[int],
                  pmasks: Sequence[int] | None) -> list[int]:
    return [model.to_signed(model.scale(x, lane_factor(descriptor, pmasks, t)))
            for t, x in enumerate(logits[:descriptor.vocab])]


def argmax(values: Sequence[int]) -> int:
    return max(range(len(values)), key=lambda t: (values[t], -t))


def special_row(rng: random.Random, count: int) -> list[int]:
    return [rng.choice(SPECIAL_LOGITS) if rng.random() < 0.5
            else model.bf16_from_float(rng.gauss(0.0, 2.0)) for _ in range(count)]


# ----------------------------------------------------------------------------
# Second-pass changes
# ----------------------------------------------------------------------------

def changed_logit(rng: random.Random, logit: int, factor: int, nearest: bool = False,
                  upward: bool = False) -> int:
    """Another logit whose scaled value differs: a random one, the nearest one, or
    the nearest one above."""
    value = model.to_signed(model.scale(logit, factor))
    if nearest or upward:
        nearby = sorted(((logit + step) & 0xFFFF for step in range(-256, 257) if step),
                        key=lambda other: (abs(model.to_signed(model.scale(other, factor)) - value),
                                           other))
        for other in nearby:
            other_value = model.to_signed(model.scale(other, factor))
            if other_value > value or (other_value != value and not upward):
                return other
        raise ValueError(f"no nearby logit changes {logit:#06x}")
    while True:
        other = model.bf16_from_float(rng.gauss(0.0, 2.0))
        if model.to_signed(model.scale(other, factor)) != value:
            return other


def second_pass_beat(vocab: int, row: int, beat: int) -> int:
    """Position in the logit stream of a beat of a row's second pass, rows well formed."""
    return (2 * row + 1) * model.beat_count(vocab) + beat


def replace_beat(request: model.Request, position: int, lanes: Sequence[int],
                 pmask: int | None = None) -> model.Request:
    beats = list(request.logit_beats)
    old = beats[position]
    beats[position] = model.LogitBeat(tuple(lanes), old.pmask if pmask is None else pmask, old.last)
    return model.Request(request.descriptor_beats, beats, request.topk_default)


def change_token(request: model.Request, descriptor: model.Descriptor, row: int, token: int,
                 logit: int) -> model.Request:
    """The request with one token of a row's second pass given another logit."""
    position = second_pass_beat(descriptor.vocab, row, token // 16)
    lanes = list(request.logit_beats[position].lanes)
    lanes[token % 16] = logit
    return replace_beat(request, position, lanes)


def changed_token(rng: random.Random, request: model.Request, descriptor: model.Descriptor,
                  row: int, token: int, nearest: bool = False,
                  upward: bool = False) -> model.Request:
    beat = request.logit_beats[second_pass_beat(descriptor.vocab, row, token // 16)]
    lane = token % 16
    factor = descriptor.penalty if (beat.pmask >> lane) & 1 else descriptor.temperature
    return change_token(request, descriptor, row, token,
                        changed_logit(rng, beat.lanes[lane], factor, nearest, upward))


def check_pass_error(request: model.Request, wanted: bool) -> model.Request:
    record = evaluate(request)
    if record.pass_err != wanted:
        raise AssertionError(f"tag {record.descriptor.tag:#04x}: PASS_ERR is {record.pass_err}")
    return request


# ----------------------------------------------------------------------------
# Requests and seed search
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    request: model.Request
    note: str = ""


def evaluate(request: model.Request) -> model.RequestRecord:
    _, _, records = model.run_streams(request.descriptor_beats, request.logit_beats,
                                      request.topk_default)
    return records[0]


def make(descriptor: model.Descriptor, logits: Sequence[Sequence[int]],
         pmasks: Sequence[Sequence[int]] | None = None, topk_default: int = 0,
         pad: int = 0) -> model.Request:
    return model.build_request(descriptor, logits, pmasks, pad, topk_default)


def with_seed(request: model.Request, descriptor: model.Descriptor, seed: int) -> model.Request:
    descriptor.seed = seed
    beats = descriptor.beats()
    head = request.descriptor_beats
    if len(head) == 4:
        return model.Request(beats, request.logit_beats, request.topk_default)
    return model.Request([(beats[i][0] if i < 4 else data, last) for i, (data, last)
                          in enumerate(head)], request.logit_beats, request.topk_default)


def search_seed(request: model.Request, descriptor: model.Descriptor,
                wanted: Callable[[model.Outcome, model.RequestRecord], bool],
                rng: random.Random) -> model.Request:
    record = evaluate(request)
    for _ in range(SEED_TRIALS):
        seed = rng.getrandbits(32)
        if wanted(model.sample(record.rows, seed), record):
            return with_seed(request, descriptor, seed)
    raise RuntimeError(f"no seed gives the wanted outcome for tag {descriptor.tag:#04x}")


def rejected_at(row: int) -> Callable[[model.Outcome, model.RequestRecord], bool]:
    return lambda outcome, record: not outcome.bonus and outcome.accepted == row


def all_accepted(outcome: model.Outcome, record: model.RequestRecord) -> bool:
    return outcome.bonus and outcome.accepted == record.descriptor.rows - 1


# ----------------------------------------------------------------------------
# Row shapes
# ----------------------------------------------------------------------------

def conflict_free_row(rng: random.Random, vocab: int, factor: int) -> list[int]:
    logits = []
    for _ in range(model.beat_count(vocab)):
        banks = rng.sample(range(model.BANK_COUNT), model.BANK_COUNT)
        for bank in banks:
            centre = min(max(512 + int(4 * rng.gauss(0.0, 2.0)), 16), 1000)
            bin_index = centre - centre % 8 + bank
            for _ in range(2):
                logits.append(logit_for(target_in_bin(bin_index, rng.randrange(64)), factor))
    return logits


def check_conflict_free(logits: Sequence[int], factor: int) -> None:
    for b in range(0, len(logits), 16):
        bins = [model.bin_of(model.scale(x, factor)) for x in logits[b:b + 16]]
        pairs = bins[0::2]
        if pairs != bins[1::2] or len({model.bank_of(x) for x in pairs}) != 8:
            raise AssertionError(f"beat {b // 16} has a bank conflict")


def conflict_row(rng: random.Random, vocab: int, descriptor: model.Descriptor,
                 pmasks: Sequence[int]) -> list[int]:
    logits = []
    for b in range(model.beat_count(vocab)):
        kind = b % 6
        bank = rng.randrange(8)
        if kind == 0:
            bins = [8 * a + bank for a in rng.sample(range(56, 72), 16)]
        elif kind == 1:
            bins = [8 * rng.randrange(56, 72) + bank] * 16
        elif kind == 2:
            pair = [8 * a + bank for a in rng.sample(range(56, 72), 2)]
            bins = [pair[i % 2] for i in range(16)]
        elif kind == 3:
            quad = [8 * a + bank for a in rng.sample(range(56, 72), 4)]
            bins = [quad[i // 4] for i in range(16)]
        elif kind == 4:
            other = (bank + 1 + rng.randrange(7)) % 8
            bins = [8 * rng.randrange(56, 72) + rng.choice((bank, other)) for _ in range(16)]
        else:
            banks = rng.sample(range(8), 8)
            bins = [8 * rng.randrange(56, 72) + banks[i // 2] for i in range(16)]
        for i, bin_index in enumerate(bins):
            factor = descriptor.penalty if (pmasks[b] >> i) & 1 else descriptor.temperature
            logits.append(logit_for(target_in_bin(bin_index, rng.randrange(64)), factor))
    return logits


def edge_row(rng: random.Random, vocab: int) -> list[int]:
    """Two equal tokens on top in lane 9, 20 tokens in each bin 26 to 44 steps
    below, and the rest spread from 45 to 66 steps below."""
    steps = [j for j in range(26, 45) for _ in range(20)]
    steps += [rng.randrange(45, 67) for _ in range(vocab - 2 - len(steps))]
    tops = rng.sample(range(9, vocab, 16), 2)
    others = [t for t in range(vocab) if t not in tops]
    rng.shuffle(others)
    logits = [0] * vocab
    for t in tops:
        logits[t] = logit_for(target_in_bin(EDGE_TOP, 32), ONE)
    for t, step in zip(others, steps):
        logits[t] = logit_for(target_in_bin(EDGE_TOP - step, rng.randrange(64)), ONE)
    return logits


def stop_bin(one: model.PassOne, cap: int, top_p: int) -> int:
    return model.scan(one.bins, one.row_max, cap, top_p).boundary


def edge_requests(rng: random.Random, tag: int, logits: Sequence[int]) -> list[Entry]:
    """Bonus rows whose top-p stop falls on an edge: the largest p that still stops
    at the edge bin, and the next p, which runs one bin further."""
    vocab = len(logits)
    beats = model.row_beats(logits, vocab)
    one = model.pass_one(beats, vocab, ONE, ONE)
    edge = model.bin_of(model.to_code(one.row_max)) - EDGE_STEP

    cap = model.CAND_ENTRIES
    low, high = 1, model.P_ONE
    while low < high:
        middle = (low + high + 1) // 2
        if stop_bin(one, cap, middle) >= edge:
            low = middle
        else:
            high = middle - 1
    if stop_bin(one, cap, low) != edge or stop_bin(one, cap, low + 1) != edge - 1:
        raise AssertionError("the top-p stop does not step across the edge bin")

    # The seed is searched until the walk token depends on the edge: the same
    # draw over the kept set of the neighbouring stop gives another token.
    entries = []
    for offset, (top_p, other) in enumerate(((low, edge - 1), (low + 1, edge))):
        descriptor = model.Descriptor(tag=tag + offset, rows=1, vocab=vocab, top_p=top_p)
        alternative = model.ScanResult(0, 0, other, one.bins.counts[other], 0)
        moved = model.pass_two(beats, vocab, ONE, ONE, one.row_max, alternative, None).entries
        for _ in range(SEED_TRIALS):
            seed = rng.getrandbits(32)
            draw = model.Xoshiro128Plus(seed).next()
            request = make(model.Descriptor(**{**descriptor.__dict__, "seed": seed}), [logits])
            if evaluate(request).outcome.token != model.walk(draw, moved):
                break
        else:
            raise RuntimeError(f"no seed makes tag {tag + offset:#04x} depend on the edge bin")
        entries.append(Entry(request, f"top-p stop {'on' if offset == 0 else 'one past'} the edge"))
    return entries


def merged_top_row(rng: random.Random) -> list[int]:
    """Sixteen beats whose lanes fall in the top bin, some in the three bins
    below, over 160 tokens 1 to 11 steps below the top."""
    logits = []
    for _ in range(16 * 16):
        step = rng.choice((1, 2, 3)) if rng.random() < 0.15 else 0
        logits.append(logit_for(target_in_bin(MERGED_TOP - step, rng.randrange(64)), ONE))
    logits += [logit_for(target_in_bin(MERGED_TOP - rng.randrange(1, 12), rng.randrange(64)), ONE)
               for _ in range(160)]
    return logits


def tight_edge_request(rng: random.Random, tag: int, logits: Sequence[int]) -> Entry:
    """Bonus row whose top-p threshold lies within TIGHT_SLACK below the top bin's term."""
    vocab = len(logits)
    one = model.pass_one(model.row_beats(logits, vocab), vocab, ONE, ONE)
    code = model.to_code(one.row_max)
    top = model.bin_of(code)
    terms = model.bin_terms(one.bins.masses, one.row_max)
    top_p = (terms[top] << 15) // sum(terms)
    room = (terms[top] << 15) // top_p - sum(terms)

    # Deep tokens, whose weighted masses run from about 2^28 to 2^45, are added
    # largest first until T is as close below the top bin's term as they allow.
    choices = {}
    for logit in TUNE_LOGITS:
        value = model.to_signed(model.scale(logit, ONE))
        step = top - model.bin_of(model.to_code(value))
        term = model.EXP_UP[value & 63] * model.weight(64 * step + (code & 63))
        choices.setdefault(term, logit)
    choices.pop(0, None)
    tuning = []
    for term in sorted(choices, reverse=True):
        while term <= room:
            room -= term
            tuning.append(choices[term])

    row = list(logits) + tuning
    vocab = len(row)
    beats = model.row_beats(row, vocab)
    one = model.pass_one(beats, vocab, ONE, ONE)
    result = model.scan(one.bins, one.row_max, model.CAND_ENTRIES, top_p)
    slack = model.bin_terms(one.bins.masses, one.row_max)[top] - result.threshold
    if result.boundary != top or stop_bin(one, model.CAND_ENTRIES, top_p + 1) == top:
        raise AssertionError("the top-p stop is not on the edge of the top bin")
    if slack >= TIGHT_SLACK:
        raise AssertionError(f"the top-p threshold lies {slack:#x} below the top bin's term")

    below = max(b for b in range(top) if one.bins.counts[b])
    alternative = model.ScanResult(0, 0, below, one.bins.counts[below], 0)
    moved = model.pass_two(beats, vocab, ONE, ONE, one.row_max, alternative, None).entries
    for _ in range(SEED_TRIALS):
        seed = rng.getrandbits(32)
        descriptor = model.Descriptor(tag=tag, rows=1, vocab=vocab, top_p=top_p, seed=seed)
        request = make(descriptor, [row])
        if evaluate(request).outcome.token != model.walk(model.Xoshiro128Plus(seed).next(), moved):
            return Entry(request, "merged top bin, tight top-p stop")
    raise RuntimeError(f"no seed makes tag {tag:#04x} depend on the top bin")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload(rng: random.Random) -> list[Entry]:
    descriptor = model.Descriptor(tag=0x01, rows=1, vocab=131072, top_p=P_090, seed=rng.getrandbits(32))
    row = conflict_free_row(rng, descriptor.vocab, ONE)
    check_conflict_free(row, ONE)
    return [Entry(make(descriptor, [row]), "conflict-free")]


def run_typical(rng: random.Random) -> list[Entry]:
    descriptor = model.Descriptor(tag=0x02, rows=1, vocab=131072, top_p=P_090, seed=rng.getrandbits(32))
    return [Entry(make(descriptor, [gauss_row(rng, descriptor.vocab, 0.0, 2.0)]), "sigma 2")]


def draft_rows(rng: random.Random, descriptor: model.Descriptor, sigma: float, share: float,
               lift: float, outside: Sequence[int] = ()) -> tuple[list[list[int]], list[list[int]]]:
    """Rows with greedy drafts lifted by lift; rows in outside get a draft below the kept set."""
    rows, masks = [], []
    for r in range(descriptor.rows):
        logits = gauss_row(rng, descriptor.vocab, 0.0, sigma)
        pmasks = random_pmasks(rng, descriptor.vocab, share)
        if r < descriptor.rows - 1:
            values = scaled_values(descriptor, logits, pmasks)
            if r in outside:
                token = min(range(len(values)), key=lambda t: (values[t], t))
            else:
                token = argmax(values)
                factor = lane_factor(descriptor, pmasks, token)
                logits[token] = logit_for(values[token] + int(256 * lift), factor)
            descriptor.drafts.append(token)
        rows.append(logits)
        masks.append(pmasks)
    return rows, masks


def run_multirow(rng: random.Random) -> list[Entry]:
    plans = [
        (0x10, 2, 1,    0,   model.P_ONE, 0.0, (),   all_accepted,   "single token"),
        (0x11, 3, 16,   5,   P_090,       0.5, (),   rejected_at(1), "reject row 1"),
        (0x12, 8, 50,   0,   P_095,       3.0, (),   all_accepted,   "seven accepts"),
        (0x13, 4, 777,  40,  model.P_ONE, 0.0, (0,), rejected_at(0), "draft outside kept set"),
        (0x14, 5, 2049, 0,   P_080,       2.0, (),   rejected_at(2), "reject row 2"),
        (0x15, 6, 4001, 100, 0x7000,      2.5, (),   rejected_at(4), "reject row 4"),
    ]
    entries = []
    for tag, rows, vocab, top_k, top_p, lift, outside, wanted, note in plans:
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=top_k, top_p=top_p,
                                      temperature=TEMP_1P25, penalty=PENALTY)
        logits, pmasks = draft_rows(rng, descriptor, 2.0, 0.25, lift, outside)
        request = make(descriptor, logits, pmasks)
        entries.append(Entry(search_seed(request, descriptor, wanted, rng), note))

    # negative temperature and penalty factors
    descriptor = model.Descriptor(tag=0x16, rows=2, vocab=300, top_k=0, top_p=P_090,
                                  temperature=NEG_TEMP, penalty=NEG_PENALTY)
    logits, pmasks = draft_rows(rng, descriptor, 2.0, 0.25, 2.0)
    request = make(descriptor, logits, pmasks)
    entries.append(Entry(search_seed(request, descriptor, all_accepted, rng), "negative factors"))

    # only the first of four rows differs in its second pass
    check_rng = run_rng("multirow pass check")
    descriptor = model.Descriptor(tag=0x17, rows=4, vocab=600, top_k=0, top_p=P_090,
                                  temperature=TEMP_1P25, penalty=PENALTY)
    logits, pmasks = draft_rows(check_rng, descriptor, 2.0, 0.25, 3.0)
    request = make(descriptor, logits, pmasks)
    request = changed_token(check_rng, request, descriptor, 0, check_rng.randrange(600))
    request = search_seed(request, descriptor, all_accepted, check_rng)
    entries.append(Entry(check_pass_error(request, True), "row 0 differs, PASS_ERR"))
    return entries


def run_conflicts(rng: random.Random) -> list[Entry]:
    entries = []
    for tag, rows, vocab, top_k, top_p in ((0x20, 1, 8192, 0, P_090), (0x21, 2, 8100, 20, P_090)):
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=top_k, top_p=top_p,
                                      penalty=0x3F00, seed=rng.getrandbits(32))
        logits, masks = [], []
        for _ in range(rows):
            pmasks = random_pmasks(rng, vocab, 0.25)
            logits.append(conflict_row(rng, vocab, descriptor, pmasks))
            masks.append(pmasks)
        if rows > 1:
            descriptor.drafts = [argmax(scaled_values(descriptor, logits[0], masks[0]))]
        entries.append(Entry(make(descriptor, logits, masks), "bank conflicts"))

    # merged top bin under a tight top-p stop
    edge_rng = run_rng("conflicts tight edge")
    entries.append(tight_edge_request(edge_rng, 0x22, merged_top_row(edge_rng)))
    return entries


def run_caps(rng: random.Random) -> list[Entry]:
    entries = []

    # full row with p = 1.0 and k = 0
    descriptor = model.Descriptor(tag=0x30, rows=1, vocab=131072, top_k=0, top_p=model.P_ONE,
                                  seed=rng.getrandbits(32))
    request = make(descriptor, [gauss_row(rng, 131072, 0.0, 2.0)])

    def high_even_entry(outcome: model.Outcome, record: model.RequestRecord) -> bool:
        positions = [index for index, _ in record.rows[0].entries]
        return outcome.token >= 65536 and positions.index(outcome.token) % 2 == 0

    request = search_seed(request, descriptor, high_even_entry, run_rng("caps high index"))
    entries.append(Entry(request, "cap 512 over 131072, token above 65535"))

    # k above the buffer
    descriptor = model.Descriptor(tag=0x31, rows=2, vocab=6000, top_k=1000, top_p=model.P_ONE)
    logits, _ = draft_rows(rng, descriptor, 1.5, 0.0, 0.0)
    entries.append(Entry(search_seed(make(descriptor, logits), descriptor, rejected_at(0), rng),
                         "k = 1000"))

    # all tokens equal
    descriptor = model.Descriptor(tag=0x32, rows=2, vocab=4096, top_k=0, top_p=model.P_ONE,
                                  drafts=[600], seed=rng.getrandbits(32))
    equal = [0x3FC0] * 4096
    entries.append(Entry(make(descriptor, [equal, equal]), "4096 equal tokens"))

    # one token on top, 600 in the next bin
    descriptor = model.Descriptor(tag=0x33, rows=2, vocab=1024, top_k=50, top_p=model.P_ONE,
                                  seed=rng.getrandbits(32))
    rows = []
    for _ in range(2):
        positions = rng.sample(range(1024), 601)
        logits = gauss_row(rng, 1024, -20.0, 2.0)
        logits[positions[0]] = logit_for(target_in_bin(524, 0), ONE)
        for t in positions[1:]:
            logits[t] = logit_for(target_in_bin(523, rng.randrange(64)), ONE)
        rows.append(logits)
    descriptor.drafts = [argmax(scaled_values(descriptor, rows[0], None))]
    entries.append(Entry(make(descriptor, rows), "1 + 600, k = 50"))

    # top-p stop on a bin edge
    entries += edge_requests(rng, 0x34, edge_row(rng, 2048))
    return entries


def run_reject(rng: random.Random) -> list[Entry]:
    descriptor = model.Descriptor(tag=0x40, rows=3, vocab=3000, top_k=0, top_p=model.P_ONE)
    rows = [gauss_row(rng, 3000, mean, 1.5) for mean in (0.0, 100.0, -100.0)]
    values = scaled_values(descriptor, rows[0], None)
    order = sorted(range(3000), key=lambda t: (-values[t], t))
    descriptor.drafts = [order[400], argmax(values), 0]
    request = make(descriptor, rows)

    def deep_walk(outcome: model.Outcome, record: model.RequestRecord) -> bool:
        positions = [index for index, _ in record.rows[0].entries]
        return outcome.accepted == 0 and positions.index(outcome.token) > 256

    first = search_seed(request, descriptor, deep_walk, rng)

    follow = model.Descriptor(tag=0x41, rows=2, vocab=2000, top_k=20, top_p=P_090)
    logits, _ = draft_rows(rng, follow, 1.5, 0.0, 1.0)
    second = search_seed(make(follow, logits), follow, all_accepted, rng)
    entries = [Entry(first, "walk past entry 256"), Entry(second, "follows at once")]

    # the last token of the last row differs after a rejection, the next request is clean
    check_rng = run_rng("reject pass check")
    descriptor = model.Descriptor(tag=0x42, rows=3, vocab=1000, top_k=0, top_p=P_095)
    rows = [gauss_row(check_rng, 1000, 0.0, 1.5) for _ in range(3)]
    values = scaled_values(descriptor, rows[0], None)
    order = sorted(range(1000), key=lambda t: (-values[t], t))
    descriptor.drafts = [order[50], argmax(scaled_values(descriptor, rows[1], None))]
    request = changed_token(check_rng, make(descriptor, rows), descriptor, 2, 999)
    request = search_seed(request, descriptor, rejected_at(0), check_rng)
    entries.append(Entry(check_pass_error(request, True), "last token of row 2 differs, PASS_ERR"))

    follow = model.Descriptor(tag=0x43, rows=2, vocab=700, top_k=10, top_p=P_090)
    logits, _ = draft_rows(check_rng, follow, 1.5, 0.0, 1.0)
    request = search_seed(make(follow, logits), follow, all_accepted, check_rng)
    entries.append(Entry(check_pass_error(request, False), "clean, follows at once"))
    return entries


def run_buffer_reuse(rng: random.Random) -> list[Entry]:
    entries = []
    for tag in (0x50, 0x51):
        descriptor = model.Descriptor(tag=tag, rows=1, vocab=512, top_k=0, top_p=model.P_ONE,
                                      seed=rng.getrandbits(32))
        entries.append(Entry(make(descriptor, [gauss_row(rng, 512, -100.0, 0.5)]), "512 entries"))

    descriptor = model.Descriptor(tag=0x52, rows=2, vocab=700, top_k=0, top_p=P_090, seed=0)
    logits, _ = draft_rows(rng, descriptor, 1.0, 0.0, 1.0)
    entries.append(Entry(make(descriptor, logits), "seed 0"))

    # The middle request's change moves one token up, so it still keeps 512 entries.
    check_rng = run_rng("buffer_reuse pass check")
    middle = entries[1].request
    descriptor, _ = model.parse_descriptor(middle.descriptor_beats)
    middle = changed_token(check_rng, middle, descriptor, 0, check_rng.randrange(512),
                           upward=True)
    if len(evaluate(middle).rows[0].entries) != 512:
        raise AssertionError("the changed middle request no longer fills the buffer")
    entries[1] = Entry(check_pass_error(middle, True), "512 entries, PASS_ERR")
    return entries


def run_backpressure(rng: random.Random) -> list[Entry]:
    plans = [
        (0x60, 3, 333,  10, P_090, rejected_at(1), "reject row 1"),
        (0x61, 2, 1500, 0,  P_095, all_accepted,   "accept"),
        (0x62, 4, 2500, 30, P_080, rejected_at(2), "reject row 2"),
        (0x63, 2, 800,  0,  P_090, rejected_at(0), "reject row 0"),
        (0x64, 3, 3001, 64, P_090, all_accepted,   "accept"),
    ]
    entries = []
    for tag, rows, vocab, top_k, top_p, wanted, note in plans:
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=top_k, top_p=top_p,
                                      temperature=TEMP_1P25, penalty=PENALTY)
        logits, pmasks = draft_rows(rng, descriptor, 2.0, 0.2, 2.0)
        request = make(descriptor, logits, pmasks)
        entries.append(Entry(search_seed(request, descriptor, wanted, rng), note))
    return entries


def run_errors(rng: random.Random) -> list[Entry]:
    entries = []

    # desc_last on beat 1
    descriptor = model.Descriptor(tag=0xE0, rows=2, vocab=100, top_k=8, top_p=P_090,
                                  seed=rng.getrandbits(32), drafts=[5])
    request = make(descriptor, [gauss_row(rng, 100, 0.0, 2.0) for _ in range(2)])
    head = descriptor.beats()
    request.descriptor_beats = [head[0], (head[1][0], True)]
    entries.append(Entry(request, "desc_last on beat 1"))

    # five beats
    descriptor = model.Descriptor(tag=0xE1, rows=2, vocab=200, top_k=8, top_p=P_090,
                                  seed=rng.getrandbits(32), drafts=[7])
    request = make(descriptor, [gauss_row(rng, 200, 0.0, 2.0) for _ in range(2)])
    head = descriptor.beats()
    request.descriptor_beats = head[:3] + [(head[3][0], False), (0xFFFFFFFFFFFFFFFF, True)]
    entries.append(Entry(request, "five descriptor beats"))

    # pass 1 one beat short, its missing beat below every kept bin
    descriptor = model.Descriptor(tag=0xE2, rows=1, vocab=500, top_k=16, top_p=P_090,
                                  seed=rng.getrandbits(32))
    logits = gauss_row(rng, 500, 0.0, 2.0)
    logits[496:] = [model.bf16_from_float(-100.0)] * 4
    beats = model.row_beats(logits, 500)
    short = beats[:-1]
    short[-1] = model.LogitBeat(short[-1].lanes, short[-1].pmask, True)
    request = model.Request(descriptor.beats(), short + beats)
    entries.append(Entry(request, "lg_last early"))

    # pass 1 one beat long on a beat of +100.0
    descriptor = model.Descriptor(tag=0xE3, rows=2, vocab=300, top_k=16, top_p=P_090)
    logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 1.0)
    first = model.row_beats(logits[0], 300)
    extra = model.LogitBeat((HUNDRED,) * 16, 0, True)
    longer = first[:-1] + [model.LogitBeat(first[-1].lanes, 0, False), extra]
    second = model.row_beats(logits[1], 300)
    request = model.Request(descriptor.beats(), longer + first + second + second)
    entries.append(Entry(search_seed(request, descriptor, rejected_at(0), rng), "lg_last late"))

    # top_p above 1.0
    descriptor = model.Descriptor(tag=0xE4, rows=2, vocab=1000, top_k=0, top_p=0xFFFF)
    logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 1.0)
    request = search_seed(make(descriptor, logits), descriptor, all_accepted, rng)
    reference = model.Descriptor(**{**descriptor.__dict__, "top_p": model.P_ONE})
    if evaluate(request).result != evaluate(make(reference, logits)).result:
        raise AssertionError("top_p = 0xFFFF differs from top_p = 0x8000")
    entries.append(Entry(request, "top_p 0xFFFF"))

    # padding lanes at +100.0
    descriptor = model.Descriptor(tag=0xE5, rows=1, vocab=50257, top_k=0, top_p=P_090,
                                  seed=rng.getrandbits(32))
    request = make(descriptor, [gauss_row(rng, 50257, 0.0, 2.0)], pad=HUNDRED)
    record = evaluate(request)
    if record.rows[0].row_max >= 100 * 256 or record.outcome.token >= descriptor.vocab:
        raise AssertionError("a padding lane won")
    entries.append(Entry(request, "padding at +100.0"))

    # NaN, infinite and huge factors over special logits
    for tag, temperature, penalty in ((0xE7, BF16_QNAN, HUGE), (0xE8, BF16_INF, BF16_NNAN),
                                      (0xE9, NEG_HUGE, BF16_NINF)):
        descriptor = model.Descriptor(tag=tag, rows=1, vocab=256, top_k=0, top_p=P_090,
                                      temperature=temperature, penalty=penalty,
                                      seed=rng.getrandbits(32))
        request = make(descriptor, [special_row(rng, 256)], [random_pmasks(rng, 256, 0.5)])
        entries.append(Entry(request, "special factors"))

    # bonus row whose pass 2 ends on its first beat, so nothing is kept
    descriptor = model.Descriptor(tag=0xEA, rows=2, vocab=512, top_k=16, top_p=P_090)
    logits = gauss_row(rng, 512, 0.0, 2.0)
    logits[:16] = [model.bf16_from_float(-100.0)] * 16
    descriptor.drafts = [argmax(scaled_values(descriptor, logits, None))]
    beats = model.row_beats(logits, 512)
    cut = [model.LogitBeat(beats[0].lanes, 0, True)]
    request = model.Request(descriptor.beats(), beats + beats + beats + cut)
    request = search_seed(request, descriptor, all_accepted, rng)
    if evaluate(request).rows[-1].entries:
        raise AssertionError("the cut pass 2 keeps tokens")
    entries.append(Entry(request, "empty kept set"))

    # clean request after the errors
    descriptor = model.Descriptor(tag=0xE6, rows=2, vocab=64, top_k=4, top_p=P_090,
                                  seed=rng.getrandbits(32))
    logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 1.0)
    clean = Entry(make(descriptor, logits), "clean")
    checks = pass_check_requests(run_rng("errors pass check")) + pass_check_limits()
    return entries + checks + [clean]


def pass_check_requests(rng: random.Random) -> list[Entry]:
    entries = []

    # one token changed in each lane, on the first and on the last beat
    for lane in range(16):
        vocab = 16 * (2 + lane % 3)
        for last in (False, True):
            tag = 0xA0 + 2 * lane + int(last)
            descriptor = model.Descriptor(tag=tag, rows=1, vocab=vocab, top_k=0, top_p=P_090,
                                          seed=rng.getrandbits(32))
            request = make(descriptor, [gauss_row(rng, vocab, 0.0, 2.0)])
            token = vocab - 16 + lane if last else lane
            request = changed_token(rng, request, descriptor, 0, token, nearest=last)
            where = "last" if last else "first"
            entries.append(Entry(check_pass_error(request, True),
                                 f"lane {lane} of the {where} beat differs, PASS_ERR"))

    # padding lanes of the last beat differ
    descriptor = model.Descriptor(tag=0xC4, rows=1, vocab=50, top_k=0, top_p=P_090,
                                  seed=rng.getrandbits(32))
    request = make(descriptor, [gauss_row(rng, 50, 0.0, 2.0)], pad=HUNDRED)
    position = second_pass_beat(50, 0, 3)
    lanes = list(request.logit_beats[position].lanes[:2]) + [BF16_QNAN] * 7 + [BF16_NINF] * 7
    request = replace_beat(request, position, lanes)
    entries.append(Entry(check_pass_error(request, False), "padding lanes differ"))

    # penalty mask differs under equal factors
    descriptor = model.Descriptor(tag=0xC5, rows=1, vocab=100, top_k=0, top_p=P_090,
                                  temperature=TEMP_1P25, penalty=TEMP_1P25,
                                  seed=rng.getrandbits(32))
    request = make(descriptor, [gauss_row(rng, 100, 0.0, 2.0)],
                   [random_pmasks(rng, 100, 0.5)])
    for beat in range(model.beat_count(100)):
        position = second_pass_beat(100, 0, beat)
        old = request.logit_beats[position]
        request = replace_beat(request, position, old.lanes, old.pmask ^ 0xFFFF)
    entries.append(Entry(check_pass_error(request, False), "penalty mask differs, equal factors"))

    # logits that saturate or round to the same code
    same = ((0x4348, BF16_INF), (0x4700, 0x4396), (BF16_NINF, 0xC348), (BF16_QNAN, BF16_NNAN),
            (0x3A80, 0x3B00), (0x0000, 0x8000), (0x0001, 0x3980))
    descriptor = model.Descriptor(tag=0xC6, rows=1, vocab=64, top_k=0, top_p=P_090,
                                  seed=rng.getrandbits(32))
    logits = gauss_row(rng, 64, 0.0, 2.0)
    tokens = rng.sample(range(64), len(same))
    for token, (first, _) in zip(tokens, same):
        logits[token] = first
    request = make(descriptor, [logits])
    for token, (first, second) in zip(tokens, same):
        if model.scale(first, ONE) != model.scale(second, ONE):
            raise AssertionError(f"{first:#06x} and {second:#06x} scale apart")
        request = change_token(request, descriptor, 0, token, second)
    entries.append(Entry(check_pass_error(request, False), "same codes from other logits"))

    # desc_last on beat 0 leaves both factors zero, so every finite value scales to 0
    descriptor = model.Descriptor(tag=0xC7, rows=1, vocab=40, top_k=4, top_p=P_090)
    first = model.row_beats(gauss_row(rng, 40, 0.0, 2.0), 40)
    second = model.row_beats(gauss_row(rng, 40, 0.0, 2.0), 40)
    request = model.Request([(descriptor.words()[0], True)], first + second)
    entries.append(Entry(check_pass_error(request, False), "desc_last on beat 0, passes differ"))

    # both passes of row 1 one beat late, the same beats
    descriptor = model.Descriptor(tag=0xC0, rows=2, vocab=200, top_k=8, top_p=P_090)
    logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 1.0)
    row = model.row_beats(logits[1], 200)
    extra = model.LogitBeat(tuple(gauss_row(rng, 16, 0.0, 2.0)), 0, True)
    late = row[:-1] + [model.LogitBeat(row[-1].lanes, 0, False), extra]
    clean = model.row_beats(logits[0], 200)
    request = model.Request(descriptor.beats(), clean + clean + late + late)
    request = search_seed(request, descriptor, rejected_at(0), rng)
    entries.append(Entry(check_pass_error(request, False), "both passes late, STREAM_ERR"))

    # row 0 differs, both passes of row 1 one beat early
    descriptor = model.Descriptor(tag=0xC1, rows=2, vocab=200, top_k=8, top_p=P_090)
    logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 1.0)
    row = model.row_beats(logits[1], 200)
    early = row[:-2] + [model.LogitBeat(row[-2].lanes, 0, True)]
    clean = model.row_beats(logits[0], 200)
    request = model.Request(descriptor.beats(), clean + clean + early + early)
    request = changed_token(rng, request, descriptor, 0, rng.randrange(200))
    request = search_seed(request, descriptor, all_accepted, rng)
    entries.append(Entry(check_pass_error(request, True), "PASS_ERR and STREAM_ERR"))

    # desc_last on beat 2 still delivers the factors, row 1 differs
    descriptor = model.Descriptor(tag=0xC2, rows=2, vocab=300, top_k=16, top_p=P_090,
                                  temperature=TEMP_1P25, penalty=PENALTY,
                                  seed=rng.getrandbits(32))
    logits, pmasks = draft_rows(rng, descriptor, 2.0, 0.25, 1.0)
    request = make(descriptor, logits, pmasks)
    head = descriptor.beats()
    request.descriptor_beats = head[:2] + [(head[2][0], True)]
    request = changed_token(rng, request, descriptor, 1, rng.randrange(300))
    entries.append(Entry(check_pass_error(request, True), "PASS_ERR and desc_last on beat 2"))

    # five-beat descriptor, row 0 differs
    descriptor = model.Descriptor(tag=0xC3, rows=2, vocab=150, top_k=16, top_p=P_090,
                                  temperature=TEMP_1P25, penalty=PENALTY,
                                  seed=rng.getrandbits(32))
    logits, pmasks = draft_rows(rng, descriptor, 2.0, 0.25, 1.0)
    request = make(descriptor, logits, pmasks)
    head = descriptor.beats()
    request.descriptor_beats = head[:3] + [(head[3][0], False), (0x0123456789ABCDEF, True)]
    request = changed_token(rng, request, descriptor, 0, rng.randrange(150))
    entries.append(Entry(check_pass_error(request, True), "PASS_ERR and five descriptor beats"))
    return entries


def pass_check_limits() -> list[Entry]:
    entries = []

    # desc_last on beat 0, an infinity in the second pass scales to 0x8000
    descriptor = model.Descriptor(tag=0xC8, rows=1, vocab=40, top_k=4, top_p=P_090)
    first = [ONE] * 40
    second = list(first)
    second[20] = BF16_INF
    request = model.Request([(descriptor.words()[0], True)],
                            model.row_beats(first, 40) + model.row_beats(second, 40))
    entries.append(Entry(check_pass_error(request, True), "PASS_ERR and desc_last on beat 0"))

    # second pass one beat late on a beat of +100.0, so S is multiplied by x
    descriptor = model.Descriptor(tag=0xC9, rows=1, vocab=40, top_k=4, top_p=P_090, seed=1)
    beats = model.row_beats([model.bf16_from_float((t - 20) / 8) for t in range(40)], 40)
    late = beats[:-1] + [model.LogitBeat(beats[-1].lanes, 0, False),
                         model.LogitBeat((HUNDRED,) * 16, 0, True)]
    request = model.Request(descriptor.beats(), beats + late)
    entries.append(Entry(check_pass_error(request, True),
                         "second pass late, PASS_ERR and STREAM_ERR"))

    # The partial last beat exchanged with beat 0. Token 12 moves into the
    # padding, so 0xCA escapes although its folds differ and 0xCB is flagged
    # although its folds are equal.
    for tag, low in ((0xCA, 0x3C00), (0xCB, 0x3C40)):
        descriptor = model.Descriptor(tag=tag, rows=1, vocab=20, top_k=0, top_p=P_090, seed=1)
        logits = [0] * 20
        logits[12], logits[16] = 0x4040, low
        beats = model.row_beats(logits, 20)
        exchanged = [model.LogitBeat(beats[1].lanes, 0, False),
                     model.LogitBeat(beats[0].lanes, 0, True)]
        request = model.Request(descriptor.beats(), beats + exchanged)
        flagged = tag == 0xCB
        entries.append(Entry(check_pass_error(request, flagged),
                             f"partial beat exchanged, {'PASS_ERR' if flagged else 'escapes'}"))
    return entries


def clean_stop_requests(rng: random.Random) -> list[Entry]:
    plans = [
        (0x74, 1, 4, "stopped after beat 1"),
        (0x75, 2, 4, "stopped after beat 0"),
        (0x76, 1, 4, "stopped after beat 2"),
        (0x77, 1, 5, "stopped after beat 3 of 5"),
        (0x78, 1, 4, "held off by the stop"),
    ]
    entries = []
    for tag, rows, beats, note in plans:
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=16, top_k=0, top_p=P_090,
                                      seed=rng.getrandbits(32))
        logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 0.5)
        request = make(descriptor, logits)
        if rows > 1:
            request = search_seed(request, descriptor, rejected_at(0), rng)
        if beats == 5:
            head = request.descriptor_beats
            request.descriptor_beats = head[:3] + [(head[3][0], False), (0xFFFFFFFFFFFFFFFF, True)]
        entries.append(Entry(request, note))
    return entries


def run_apb(rng: random.Random) -> list[Entry]:
    plans = [
        (0x70, 2, 1000, rejected_at(0)),
        (0x71, 3, 500,  rejected_at(1)),
        (0x72, 1, 2000, all_accepted),
        (0x73, 2, 300,  all_accepted),
    ]
    entries = clean_stop_requests(run_rng("apb clean stop"))
    for tag, rows, vocab, wanted in plans:
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=0, top_p=P_095)
        logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 0.5)
        request = make(descriptor, logits, topk_default=5)
        entries.append(Entry(search_seed(request, descriptor, wanted, rng), "cap 5"))
    return entries


def run_core_reset(rng: random.Random) -> tuple[list[Entry], list[Entry]]:
    aborted = model.Descriptor(tag=0x80, rows=2, vocab=4000, top_k=0, top_p=P_090,
                               seed=rng.getrandbits(32))
    logits, _ = draft_rows(rng, aborted, 2.0, 0.0, 0.0)
    full = make(aborted, logits, topk_default=3)
    queued = model.Descriptor(tag=0x81, rows=1, vocab=256, seed=rng.getrandbits(32))
    pre = [Entry(model.Request(full.descriptor_beats, full.logit_beats[:100], 3), "aborted"),
           Entry(model.Request(queued.beats(), [], 3), "queued, dropped")]

    plans = [
        (0x82, 2, 1000, 0,  rejected_at(0)),
        (0x83, 1, 333,  0,  all_accepted),
        (0x84, 3, 2000, 10, rejected_at(1)),
    ]
    post = []
    for tag, rows, vocab, top_k, wanted in plans:
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=top_k, top_p=P_095)
        logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 0.5)
        request = make(descriptor, logits, topk_default=3)
        post.append(Entry(search_seed(request, descriptor, wanted, rng), f"cap {descriptor.cap(3)}"))
    return pre, post


def run_apb_reset(rng: random.Random) -> list[Entry]:
    plans = [
        (0x90, 2, 1000, 0,  P_095,       7, rejected_at(0)),
        (0x91, 2, 8192, 20, P_095,       7, all_accepted),
        (0x92, 1, 3000, 0,  model.P_ONE, 0, all_accepted),
    ]
    entries = []
    for tag, rows, vocab, top_k, top_p, default, wanted in plans:
        descriptor = model.Descriptor(tag=tag, rows=rows, vocab=vocab, top_k=top_k, top_p=top_p)
        logits, _ = draft_rows(rng, descriptor, 2.0, 0.0, 0.5)
        request = make(descriptor, logits, topk_default=default)
        entries.append(Entry(search_seed(request, descriptor, wanted, rng),
                             f"cap {descriptor.cap(default)}"))
    kept = [len(evaluate(entry.request).rows[-1].entries) for entry in entries]
    if kept[0] > 7 or kept[2] != 512:
        raise AssertionError(f"kept counts {kept} do not show the TOPK_DEFAULT change")
    return entries


RUNS = {
    "workload":     run_workload,
    "typical":      run_typical,
    "multirow":     run_multirow,
    "conflicts":    run_conflicts,
    "caps":         run_caps,
    "reject":       run_reject,
    "buffer_reuse": run_buffer_reuse,
    "backpressure": run_backpressure,
    "errors":       run_errors,
    "apb":          run_apb,
    "core_reset":   run_core_reset,
    "apb_reset":    run_apb_reset,
}


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(path: Path, words: Sequence[int], digits: int) -> None:
    lines = [HEADER] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def describe(name: str, records: Sequence[model.RequestRecord], notes: Sequence[str]) -> list[str]:
    lines = []
    for record, note in zip(records, notes):
        descriptor = record.descriptor
        kept = "/".join(str(len(row.entries)) for row in record.rows)
        if record.outcome is None:
            verdict = "no result"
        else:
            flags = "".join(flag for flag, on in (
                (" BONUS", record.outcome.bonus), (" DESC_ERR", record.desc_err),
                (" STREAM_ERR", record.stream_err), (" PASS_ERR", record.pass_err)) if on)
            verdict = (f"token {record.outcome.token:6d}  accepted {record.outcome.accepted}"
                       f"{flags}  result {record.result:08x}")
        lines.append(f"  {name:12s} tag {descriptor.tag:02x}  rows {descriptor.rows}  "
                     f"V {descriptor.vocab:6d}  cap {record.cap:3d}  kept {kept:24s} {verdict}"
                     f"  ({note})")
    return lines


def write_case(directory: Path, name: str, entries: Sequence[Entry],
               pre: Sequence[Entry] = ()) -> list[str]:
    directory.mkdir(parents=True, exist_ok=True)
    descriptors, logits, scaled, results, summary = [], [], [], [], []

    for part in (pre, entries):
        if not part:
            continue
        requests = [entry.request for entry in part]
        part_desc = [beat for request in requests for beat in request.descriptor_beats]
        part_logits = [beat for request in requests for beat in request.logit_beats]
        part_scaled, part_results, records = model.run_streams(
            part_desc, part_logits, [request.topk_default for request in requests])
        descriptors += part_desc
        logits += part_logits
        scaled += part_scaled
        if part is entries:
            results += part_results
        summary += describe(name, records, [entry.note for entry in part])

    counts = [len(descriptors), len(logits), len(scaled), len(results)]
    if pre:
        counts += [sum(len(entry.request.descriptor_beats) for entry in pre),
                   sum(len(entry.request.logit_beats) for entry in pre)]

    write_hex(directory / "desc.hex", [int(last) << 64 | data for data, last in descriptors], 17)
    write_hex(directory / "logits.hex",
              [int(beat.last) << 272 | beat.pmask << 256 | beat.data for beat in logits], 69)
    write_hex(directory / "scaled.hex", [int(beat.last) << 256 | beat.data for beat in scaled], 65)
    write_hex(directory / "results.hex", results, 8)
    write_hex(directory / "counts.hex", counts, 8)
    summary.append(f"  {name:12s} {counts[0]} desc beats, {counts[1]} logit beats, "
                   f"{counts[2]} scaled beats, {counts[3]} results")
    return summary


def generate(name: str, root: Path) -> list[str]:
    built = RUNS[name](run_rng(name))
    if isinstance(built, tuple):
        pre, entries = built
        return write_case(root / name, name, entries, pre)
    return write_case(root / name, name, built)


def main(argv: Sequence[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", metavar="RUN", help=", ".join(RUNS))
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    unknown = [name for name in args.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {', '.join(unknown)}")

    for name in args.runs or list(RUNS):
        summary = generate(name, args.out)
        if not args.quiet:
            print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
