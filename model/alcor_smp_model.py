# ============================================================================
# alcor_smp_model.py
# Bit-exact reference model of the sampling unit
# ============================================================================

from __future__ import annotations

import decimal
import struct
from dataclasses import dataclass, field
from typing import Iterable, Sequence

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES_PER_BEAT = 16
MAX_VOCAB      = 131072
MAX_BEATS      = 8192
BIN_COUNT      = 1024
BANK_COUNT     = 8
CAND_ENTRIES   = 512
DRAFT_SLOTS    = 7

P_ONE          = 0x8000
Q_MIN          = -32768
BF16_ONE       = 0x3F80
BF16_NAN       = 0x7FC0

MASS_FRACTION  = 28
MASK32         = 0xFFFFFFFF
CRC32_POLY     = 0x04C11DB7

SEED_STEP      = 0x9E3779B9
MIX_MULTIPLY_1 = 0x85EBCA6B
MIX_MULTIPLY_2 = 0xC2B2AE35

APB_ID         = 0x000
APB_CTRL       = 0x004
APB_STATUS     = 0x008
CTRL_RESET     = 0x00000001
CTRL_MASK      = 0x03FF0001

RESULT_BONUS       = 1 << 28
RESULT_DESC_ERR    = 1 << 29
RESULT_STREAM_ERR  = 1 << 30
RESULT_PASS_ERR    = 1 << 31


# ----------------------------------------------------------------------------
# Exact tables
# ----------------------------------------------------------------------------

def _exact_table(count: int, exponent, scale_bits: int) -> list[int]:
    context = decimal.Context(prec=60, rounding=decimal.ROUND_HALF_UP)
    scale = decimal.Decimal(1 << scale_bits)
    table = []
    for i in range(count):
        value = context.multiply(context.exp(exponent(i)), scale)
        table.append(int(value.quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP)))
    return table


EXP_UP = _exact_table(64, lambda o: decimal.Decimal(o) / 256, MASS_FRACTION)
EO     = _exact_table(64, lambda o: -decimal.Decimal(o) / 256, 23)
EQ     = _exact_table(BIN_COUNT, lambda j: -decimal.Decimal(j) / 4, 23)

EQ_LAST_NONZERO = max(j for j, value in enumerate(EQ) if value)

WEIGHT = [(EQ[d >> 6] * EO[d & 63] + (1 << 22)) >> 23 for d in range(1 << 16)]


def weight(difference: int) -> int:
    """W(d) of a non-negative Q8.8 difference, unsigned Q1.23."""
    return WEIGHT[difference]


# ----------------------------------------------------------------------------
# BF16 scaling to Q8.8
# ----------------------------------------------------------------------------

def to_signed(code: int) -> int:
    return code - 0x10000 if code & 0x8000 else code


def to_code(value: int) -> int:
    return value & 0xFFFF


def scale(logit: int, factor: int) -> int:
    """Product of two BF16 codes as a 16-bit signed Q8.8 code."""
    sign_x, exp_x, frac_x = logit >> 15, (logit >> 7) & 0xFF, logit & 0x7F
    sign_g, exp_g, frac_g = factor >> 15, (factor >> 7) & 0xFF, factor & 0x7F
    sign = sign_x ^ sign_g

    nan_x = exp_x == 0xFF and frac_x != 0
    nan_g = exp_g == 0xFF and frac_g != 0
    inf_x = exp_x == 0xFF and frac_x == 0
    inf_g = exp_g == 0xFF and frac_g == 0
    zero_x = exp_x == 0
    zero_g = exp_g == 0

    # special operands
    if nan_x or nan_g or (inf_x and zero_g) or (zero_x and inf_g):
        return 0x8000
    if inf_x or inf_g:
        return 0x8000 if sign else 0x7FFF
    if zero_x or zero_g:
        return 0

    # mantissa product and shift
    product = (0x80 | frac_x) * (0x80 | frac_g)
    shift = exp_x + exp_g - 260
    if shift >= 0:
        magnitude = product << shift
    elif shift <= -17:
        magnitude = 0
    else:
        magnitude = product >> -shift
        remainder = product & ((1 << -shift) - 1)
        half = 1 << (-shift - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1

    # saturation
    if sign:
        return to_code(-min(magnitude, 32768))
    return min(magnitude, 32767)


_SCALED: dict[int, int] = {}


def scale_cached(logit: int, factor: int) -> int:
    key = (logit << 16) | factor
    code = _SCALED.get(key)
    if code is None:
        code = _SCALED[key] = scale(logit, factor)
    return code


def bf16_from_float(value: float) -> int:
    """Nearest BF16 code of a float, ties to even (for building stimulus)."""
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF:
        return BF16_NAN
    rounded = bits + 0x7FFF + ((bits >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


def bf16_to_float(code: int) -> float:
    return struct.unpack("<f", struct.pack("<I", code << 16))[0]


# ----------------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------------

def bin_of(code: int) -> int:
    return (code >> 6) ^ 0x200


def bank_of(bin_index: int) -> int:
    return bin_index & 7


def bin_word(count: int, mass: int) -> int:
    return (count << 46) | mass


@dataclass
class Bins:
    counts: list[int] = field(default_factory=lambda: [0] * BIN_COUNT)
    masses: list[int] = field(default_factory=lambda: [0] * BIN_COUNT)


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

@dataclass
class ScanResult:
    total: int
    threshold: int
    boundary: int
    fill: int
    kept: int


def bin_terms(masses: Sequence[int], row_max: int) -> list[int]:
    """Mass of every bin scaled by W(edge - max), Q19.51."""
    code = to_code(row_max)
    top = bin_of(code)
    offset = code & 63
    terms = [0] * BIN_COUNT
    for b in range(top, -1, -1):
        terms[b] = masses[b] * WEIGHT[64 * (top - b) + offset]
    return terms


def boundary_bin(counts: Sequence[int], terms: Sequence[int], top: int,
                 cap: int, threshold: int) -> tuple[int, int, int]:
    """Sweep 2: boundary bin, fill of that bin and kept count."""
    kept = 0
    mass = 0
    for b in range(top, -1, -1):
        count = counts[b]
        if count == 0:
            continue
        if kept + count >= cap:
            return b, cap - kept, cap
        kept += count
        mass += terms[b]
        if mass >= threshold:
            return b, count, kept
    return 0, 0, kept


def scan(bins: Bins, row_max: int, cap: int, top_p: int) -> ScanResult:
    top = bin_of(to_code(row_max))
    terms = bin_terms(bins.masses, row_max)
    total = sum(terms)
    p = min(top_p, P_ONE)
    threshold = (total * p + (1 << 15) - 1) >> 15
    boundary, fill, kept = boundary_bin(bins.counts, terms, top, cap, threshold)
    return ScanResult(total, threshold, boundary, fill, kept)


# ----------------------------------------------------------------------------
# Logit and scaled beats
# ----------------------------------------------------------------------------

@dataclass
class LogitBeat:
    lanes: tuple[int, ...]
    pmask: int = 0
    last: bool = False

    @property
    def data(self) -> int:
        return sum(code << (16 * i) for i, code in enumerate(self.lanes))


@dataclass
class ScaledBeat:
    lanes: tuple[int, ...]
    last: bool = False

    @property
    def data(self) -> int:
        return sum(code << (16 * i) for i, code in enumerate(self.lanes))


def beat_count(vocab: int) -> int:
    return (vocab + LANES_PER_BEAT - 1) // LANES_PER_BEAT


def row_beats(logits: Sequence[int], vocab: int, pmasks: Sequence[int] | None = None,
              pad: int = 0) -> list[LogitBeat]:
    """One pass of a row as beats, lanes past the logits filled with pad."""
    count = beat_count(vocab)
    lanes = list(logits) + [pad] * (count * LANES_PER_BEAT - len(logits))
    beats = []
    for b in range(count):
        pmask = pmasks[b] if pmasks else 0
        chunk = tuple(lanes[LANES_PER_BEAT * b:LANES_PER_BEAT * (b + 1)])
        beats.append(LogitBeat(chunk, pmask, b == count - 1))
    return beats


# ----------------------------------------------------------------------------
# Row-pass signature
# ----------------------------------------------------------------------------

def mulx(signature: int) -> int:
    """Signature times x modulo the CRC-32 generator polynomial."""
    shifted = (signature << 1) & MASK32
    return shifted ^ CRC32_POLY if signature >> 31 else shifted


def beat_fold(codes: Sequence[int], valid: int) -> int:
    """XOR of the valid lanes' Q8.8 codes, lane i rotated left by 2i."""
    fold = 0
    for i, code in enumerate(codes):
        if (valid >> i) & 1:
            fold ^= ((code << (2 * i)) | (code >> (32 - 2 * i))) & MASK32
    return fold


def valid_lanes(beat_index: int, vocab: int) -> int:
    if beat_index >= MAX_BEATS:
        return 0
    tokens = min(max(vocab - LANES_PER_BEAT * beat_index, 0), LANES_PER_BEAT)
    return (1 << tokens) - 1


def pass_signature(beats: Sequence[LogitBeat], vocab: int, temperature: int, penalty: int) -> int:
    signature = 0
    for b, beat in enumerate(beats):
        valid = valid_lanes(b, vocab)
        codes = [scale_cached(logit, penalty if (beat.pmask >> i) & 1 else temperature)
                 if (valid >> i) & 1 else 0 for i, logit in enumerate(beat.lanes)]
        signature = mulx(signature) ^ beat_fold(codes, valid)
    return signature


# ----------------------------------------------------------------------------
# Row passes
# ----------------------------------------------------------------------------

@dataclass
class PassOne:
    scaled: list[ScaledBeat]
    row_max: int
    bins: Bins


@dataclass
class RowContext:
    row_max: int
    scan: ScanResult
    entries: list[tuple[int, int]]
    z_kept: int
    draft: int | None
    w_draft: int


def pass_one(beats: Sequence[LogitBeat], vocab: int, temperature: int, penalty: int) -> PassOne:
    bins = Bins()
    counts, masses = bins.counts, bins.masses
    row_max = Q_MIN
    scaled = []
    for b, beat in enumerate(beats):
        pmask = beat.pmask
        base = LANES_PER_BEAT * b
        codes = []
        for i, logit in enumerate(beat.lanes):
            code = scale_cached(logit, penalty if (pmask >> i) & 1 else temperature)
            codes.append(code)
            if base + i < vocab and b < MAX_BEATS:
                value = code - 0x10000 if code & 0x8000 else code
                if value > row_max:
                    row_max = value
                index = (code >> 6) ^ 0x200
                counts[index] += 1
                masses[index] += EXP_UP[code & 63]
        scaled.append(ScaledBeat(tuple(codes), beat.last))
    return PassOne(scaled, row_max, bins)


def pass_two(beats: Sequence[LogitBeat], vocab: int, temperature: int, penalty: int,
             row_max: int, result: ScanResult, draft: int | None) -> RowContext:
    entries = []
    fill = result.fill
    boundary = result.boundary
    for b, beat in enumerate(beats):
        if b >= MAX_BEATS:
            break
        pmask = beat.pmask
        base = LANES_PER_BEAT * b
        for i, logit in enumerate(beat.lanes):
            # A pass 2 that differs from its pass 1 stops at the buffer's size.
            if base + i >= vocab or len(entries) == CAND_ENTRIES:
                break
            code = scale_cached(logit, penalty if (pmask >> i) & 1 else temperature)
            index = (code >> 6) ^ 0x200
            if index < boundary:
                continue
            if index == boundary:
                if fill == 0:
                    continue
                fill -= 1
            value = code - 0x10000 if code & 0x8000 else code
            entries.append((base + i, WEIGHT[max(0, row_max - value)]))

    z_kept = sum(w for _, w in entries)
    w_draft = 0
    if draft is not None:
        w_draft = next((w for index, w in entries if index == draft), 0)
    return RowContext(row_max, result, entries, z_kept, draft, w_draft)


def evaluate_row(first: Sequence[LogitBeat], second: Sequence[LogitBeat], vocab: int,
                 temperature: int, penalty: int, cap: int, top_p: int,
                 draft: int | None) -> tuple[PassOne, RowContext]:
    one = pass_one(first, vocab, temperature, penalty)
    result = scan(one.bins, one.row_max, cap, top_p)
    return one, pass_two(second, vocab, temperature, penalty, one.row_max, result, draft)


# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------

def mix32(value: int) -> int:
    value ^= value >> 16
    value = (value * MIX_MULTIPLY_1) & MASK32
    value ^= value >> 13
    value = (value * MIX_MULTIPLY_2) & MASK32
    value ^= value >> 16
    return value


class Xoshiro128Plus:
    def __init__(self, seed: int):
        # Each word is a bijective mix of a distinct input, so at most one word is zero.
        seed &= MASK32
        self.state = [mix32((seed + (i + 1) * SEED_STEP) & MASK32) for i in range(4)]

    def next(self) -> int:
        s0, s1, s2, s3 = self.state
        result = (s0 + s3) & MASK32
        t = (s1 << 9) & MASK32
        s2 ^= s0
        s3 ^= s1
        s1 ^= s2
        s0 ^= s3
        s2 ^= t
        s3 = ((s3 << 11) | (s3 >> 21)) & MASK32
        self.state = [s0, s1, s2, s3]
        return result


# ----------------------------------------------------------------------------
# Sampler
# ----------------------------------------------------------------------------

@dataclass
class Outcome:
    token: int
    accepted: int
    bonus: bool
    draws: int


def accepts(u: int, z_kept: int, w_draft: int) -> bool:
    return u * z_kept < w_draft << 32


def walk(v: int, entries: Sequence[tuple[int, int]], exclude: int | None = None) -> int:
    """Cumulative walk over the candidates in entry order, skipping one token."""
    z_rest = sum(w for index, w in entries if index != exclude)
    limit = (v * z_rest) >> 32
    running = 0
    for index, w in entries:
        if index == exclude:
            continue
        running += w
        if running > limit:
            return index

    # Only an empty kept set gets here, which needs a pass 2 cut short by a stream error.
    return 0


def sample(rows: Sequence[RowContext], seed: int) -> Outcome:
    generator = Xoshiro128Plus(seed)
    draws = 0
    accepted = 0
    last = len(rows) - 1
    for r, row in enumerate(rows):
        if r < last:
            u = generator.next()
            draws += 1
            if accepts(u, row.z_kept, row.w_draft):
                accepted += 1
                continue
            v = generator.next()
            draws += 1
            return Outcome(walk(v, row.entries, row.draft), accepted, False, draws)
        v = generator.next()
        draws += 1
        return Outcome(walk(v, row.entries), accepted, True, draws)
    raise ValueError("request without rows")


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    tag: int = 0
    rows: int = 1
    vocab: int = 1
    top_k: int = 0
    top_p: int = P_ONE
    temperature: int = BF16_ONE
    penalty: int = BF16_ONE
    seed: int = 0
    drafts: list[int] = field(default_factory=list)

    def words(self) -> list[int]:
        head = (self.tag
                | (self.rows - 1) << 8
                | (self.vocab - 1) << 11
                | self.top_k << 28
                | self.top_p << 38)
        factors = self.temperature | self.penalty << 16 | self.seed << 32
        packed = 0
        for r, token in enumerate(self.drafts[:DRAFT_SLOTS]):
            packed |= token << (17 * r)
        return [head, factors, packed & ((1 << 64) - 1), packed >> 64]

    def beats(self) -> list[tuple[int, bool]]:
        return [(word, i == 3) for i, word in enumerate(self.words())]

    def cap(self, topk_default: int) -> int:
        return candidate_cap(self.top_k, topk_default)


def candidate_cap(top_k: int, topk_default: int) -> int:
    return min(top_k or topk_default or CAND_ENTRIES, CAND_ENTRIES)


def parse_descriptor(beats: Sequence[tuple[int, bool]]) -> tuple[Descriptor, bool]:
    """Fields and error flag of one descriptor, its beats ending at desc_last."""
    error = len(beats) != 4 or not beats[-1][1]
    words = [data for data, _ in beats[:4]] + [0] * (4 - min(len(beats), 4))
    head, factors = words[0], words[1]
    packed = words[2] | words[3] << 64
    descriptor = Descriptor(
        tag=head & 0xFF,
        rows=((head >> 8) & 0x7) + 1,
        vocab=((head >> 11) & 0x1FFFF) + 1,
        top_k=(head >> 28) & 0x3FF,
        top_p=(head >> 38) & 0xFFFF,
        temperature=factors & 0xFFFF,
        penalty=(factors >> 16) & 0xFFFF,
        seed=factors >> 32,
        drafts=[(packed >> (17 * r)) & 0x1FFFF for r in range(DRAFT_SLOTS)],
    )
    return descriptor, error


def split_descriptors(beats: Iterable[tuple[int, bool]]) -> list[list[tuple[int, bool]]]:
    groups, current = [], []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            groups.append(current)
            current = []
    return groups


# ----------------------------------------------------------------------------
# Result word
# ----------------------------------------------------------------------------

def result_word(token: int, accepted: int, tag: int, bonus: bool,
                desc_err: bool, stream_err: bool, pass_err: bool = False) -> int:
    return (token & 0x1FFFF
            | (accepted & 0x7) << 17
            | (tag & 0xFF) << 20
            | (RESULT_BONUS if bonus else 0)
            | (RESULT_DESC_ERR if desc_err else 0)
            | (RESULT_STREAM_ERR if stream_err else 0)
            | (RESULT_PASS_ERR if pass_err else 0))


# ----------------------------------------------------------------------------
# Request framing
# ----------------------------------------------------------------------------

@dataclass
class RequestRecord:
    descriptor: Descriptor
    desc_err: bool
    cap: int
    stream_err: bool = False
    pass_err: bool = False
    signatures: list[tuple[int, int]] = field(default_factory=list)
    rows: list[RowContext] = field(default_factory=list)
    passes: list[list[LogitBeat]] = field(default_factory=list)
    outcome: Outcome | None = None
    result: int | None = None


@dataclass
class Request:
    descriptor_beats: list[tuple[int, bool]]
    logit_beats: list[LogitBeat]
    topk_default: int = 0


def build_request(descriptor: Descriptor, logits: Sequence[Sequence[int]],
                  pmasks: Sequence[Sequence[int]] | None = None, pad: int = 0,
                  topk_default: int = 0) -> Request:
    """A well-formed request, both passes of every row carrying the same beats."""
    beats = []
    for r, row in enumerate(logits):
        one = row_beats(row, descriptor.vocab, pmasks[r] if pmasks else None, pad)
        beats += one + one
    return Request(descriptor.beats(), beats, topk_default)


def run_streams(descriptor_beats: Sequence[tuple[int, bool]], logit_beats: Sequence[LogitBeat],
                topk_defaults: int | Sequence[int] = 0
                ) -> tuple[list[ScaledBeat], list[int], list[RequestRecord]]:
    """Scaled beats, result words and per-request records of two raw input streams."""
    records = []
    for i, group in enumerate(split_descriptors(descriptor_beats)):
        descriptor, error = parse_descriptor(group)
        default = topk_defaults if isinstance(topk_defaults, int) else topk_defaults[i]
        records.append(RequestRecord(descriptor, error, descriptor.cap(default)))

    # row-pass framing by lg_last
    passes, current = [], []
    for beat in logit_beats:
        current.append(beat)
        if beat.last:
            passes.append(current)
            current = []
    if current:
        passes.append(current)

    cursor = 0
    for record in records:
        need = 2 * record.descriptor.rows
        record.passes = passes[cursor:cursor + need]
        cursor += need
    if cursor < len(passes):
        raise ValueError("logit beats arrive with no descriptor present")

    scaled, results = [], []
    for record in records:
        scaled += evaluate_request(record)
        if record.result is not None:
            results.append(record.result)
    return scaled, results, records


def evaluate_request(record: RequestRecord) -> list[ScaledBeat]:
    descriptor = record.descriptor
    vocab = descriptor.vocab
    expected = beat_count(vocab)
    scaled = []
    for r in range(descriptor.rows):
        if 2 * r >= len(record.passes):
            break
        first = record.passes[2 * r]
        if len(first) != expected or not first[-1].last:
            record.stream_err = True
        one = pass_one(first, vocab, descriptor.temperature, descriptor.penalty)
        scaled += one.scaled
        if 2 * r + 1 >= len(record.passes):
            break
        second = record.passes[2 * r + 1]
        if len(second) != expected or not second[-1].last:
            record.stream_err = True
        signatures = (pass_signature(first, vocab, descriptor.temperature, descriptor.penalty),
                      pass_signature(second, vocab, descriptor.temperature, descriptor.penalty))
        record.signatures.append(signatures)
        if signatures[0] != signatures[1]:
            record.pass_err = True
        result = scan(one.bins, one.row_max, record.cap, descriptor.top_p)
        draft = descriptor.drafts[r] if r < descriptor.rows - 1 else None
        record.rows.append(pass_two(second, vocab, descriptor.temperature, descriptor.penalty,
                                    one.row_max, result, draft))

    if len(record.rows) == descriptor.rows and record.passes[-1][-1].last:
        record.outcome = sample(record.rows, descriptor.seed)
        record.result = result_word(record.outcome.token, record.outcome.accepted,
                                    descriptor.tag, record.outcome.bonus,
                                    record.desc_err, record.stream_err, record.pass_err)
    return scaled


def expected_outputs(requests: Sequence[Request]) -> tuple[list[ScaledBeat], list[int]]:
    """Expected sl_ beats and res_ words of a request list sent in order."""
    descriptor_beats = [beat for request in requests for beat in request.descriptor_beats]
    logit_beats = [beat for request in requests for beat in request.logit_beats]
    defaults = [request.topk_default for request in requests]
    scaled, results, _ = run_streams(descriptor_beats, logit_beats, defaults)
    return scaled, results


# ----------------------------------------------------------------------------
# APB registers
# ----------------------------------------------------------------------------

class ApbRegisters:
    def __init__(self, lanes: int = 16):
        self.identity = 0x534D0001 | (lanes & 0xFF) << 8
        self.ctrl = CTRL_RESET
        self.status = 0

    def reset(self) -> None:
        self.ctrl = CTRL_RESET

    @property
    def enable(self) -> bool:
        return bool(self.ctrl & 1)

    @property
    def topk_default(self) -> int:
        return (self.ctrl >> 16) & 0x3FF

    def set_status(self, busy: bool, errors: int, results: int) -> None:
        self.status = int(busy) | (errors & 0xFF) << 8 | (results & 0xFFFF) << 16

    def write(self, address: int, data: int) -> bool:
        """Returns pslverr."""
        if address != APB_CTRL:
            return True
        self.ctrl = data & CTRL_MASK
        return False

    def read(self, address: int) -> tuple[int, bool]:
        """Returns prdata and pslverr."""
        registers = {APB_ID: self.identity, APB_CTRL: self.ctrl, APB_STATUS: self.status}
        if address not in registers:
            return 0, True
        return registers[address], False
