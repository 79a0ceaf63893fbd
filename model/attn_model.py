import math
import sys
from dataclasses import dataclass, field

CHANNELS = 128
GROUP_TOKENS = 32
RECENT_TOKENS = 8
MAX_RECENT_GROUPS = 16

KIND_QUERY = 0
KIND_QUANTIZED = 1
KIND_RECENT = 2
KIND_RESERVED = 3

SEGMENT_BEATS = {
    (KIND_QUERY, 0): 8,
    (KIND_QUANTIZED, 4): 148,
    (KIND_QUANTIZED, 2): 84,
    (KIND_RECENT, 0): 128,
}

SUM_WIDTH = 34
BOUND_GUARD = 1 << 32
EXPONENT_WIDTH = 13
FLOOR_EXPONENT = -176
RUNNING_SUM_WIDTH = 32
FIXED_MIN = -(1 << 17)
FIXED_MAX = (1 << 17) - 1
LSE_ERROR = 0xFF800000


# INTEGER HELPERS

def rne_shift(n, k):
    """n * 2^k for n >= 0, rounded to nearest, ties to even."""
    if k >= 0:
        return n << k
    k = -k
    q = n >> k
    rest = n - (q << k)
    half = 1 << (k - 1)
    if rest > half or (rest == half and q & 1):
        q += 1
    return q


def floor_shift(n, k):
    return n << k if k >= 0 else n >> -k


def sat_shift(x, n, width):
    return x >> n if n < width else 0


def leading_one(n):
    return n.bit_length() - 1


def leading_zeros(p):
    return 16 - p.bit_length()


# TABLES

def _rounded_table(values):
    table = []
    for v in values:
        fraction = v - math.floor(v)
        assert abs(fraction - 0.5) > 1e-9, f"table entry {v!r} is too close to a rounding tie"
        table.append(math.floor(v + 0.5))
    return table


EXP_TABLE = _rounded_table([2.0 ** (16 - j / 256) for j in range(256)])
LOG_TABLE = _rounded_table([65536.0 * math.log2(1 + j / 256) for j in range(256)])
assert EXP_TABLE[0] == 65536 and EXP_TABLE[255] >= 32768
assert LOG_TABLE[0] == 0 and LOG_TABLE[255] < 65536


# BF16 FIELDS

def bf16_fields(bits):
    """(sign, exponent, significand) with subnormals flushed to a zero significand."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, 128 + (bits & 0x7F)


def bf16_special(bits):
    return (bits >> 7) & 0xFF == 0xFF


# WEIGHT FOLDER

@dataclass
class GroupWeights:
    w: list
    B: int
    T: int
    Bz: int


def weight_folder(query, key_scales, key_zeros):
    q = [bf16_fields(v) for v in query]
    scales = [bf16_fields(v) for v in key_scales]
    zeros = [bf16_fields(v) for v in key_zeros]

    # weights
    products = []
    for (sq, eq, mq), (ss, es, ms) in zip(q, scales):
        if mq == 0 or ms == 0:
            products.append((0, 0, 0))
        else:
            products.append((sq ^ ss, eq + es, mq * ms))
    live = [ep for _, ep, P in products if P]
    B = max(live) if live else 0
    w = []
    for sign, ep, P in products:
        magnitude = rne_shift(P, ep - B - 9) if P else 0
        assert magnitude <= 127
        w.append(-magnitude if sign else magnitude)

    # bias
    zero_products = []
    for (sq, eq, mq), (sz, ez, mz) in zip(q, zeros):
        if mq and mz:
            zero_products.append((sq ^ sz, eq + ez, mq * mz))
    Bz = max(epz for _, epz, _ in zero_products) if zero_products else 0
    T = 0
    for sign, epz, Pz in zero_products:
        term = rne_shift(Pz, epz - Bz)
        T += -term if sign else term
    assert -(1 << 23) <= T < (1 << 23)
    return GroupWeights(w, B, T, Bz)


def recent_query_weights(query):
    q = [bf16_fields(v) for v in query]
    live = [eq for _, eq, mq in q if mq]
    Bq = max(live) if live else 0
    wq = []
    for sq, eq, mq in q:
        magnitude = min(127, rne_shift(mq, eq - Bq - 1)) if mq else 0
        wq.append(-magnitude if sq else magnitude)
    return wq, Bq


# RECENT MANTISSAS

def recent_row(row):
    fields = [bf16_fields(v) for v in row]
    E = max(e for _, e, _ in fields)
    r = []
    for s, e, m in fields:
        magnitude = rne_shift(m, e - E + 3) if m else 0
        r.append(-magnitude if s else magnitude)
    return r, E


def slices(r):
    r0 = r & 0xF
    r1 = (r >> 4) & 0xF
    r2 = r >> 8
    assert -8 <= r2 <= 7 and 256 * r2 + 16 * r1 + r0 == r
    return r2, r1, r0


# SCORE

@dataclass
class Score:
    """Value significand * 2^exponent, significand below 2^24 in magnitude."""
    significand: int
    exponent: int

    def fields(self):
        """(sign, exponent of the leading one, 24-bit significand magnitude)."""
        if self.significand == 0:
            return 0, 0, 0
        magnitude = abs(self.significand)
        return int(self.significand < 0), self.exponent + 23, magnitude


def to_fp(n, exponent):
    if n == 0:
        return Score(0, 0)
    magnitude = abs(n)
    excess = magnitude.bit_length() - 24
    if excess > 0:
        magnitude = rne_shift(magnitude, -excess)
        exponent += excess
        if magnitude == 1 << 24:
            magnitude >>= 1
            exponent += 1
    elif excess < 0:
        magnitude <<= -excess
        exponent += excess
    return Score(-magnitude if n < 0 else magnitude, exponent)


def fp_add(a, b):
    if a.significand == 0:
        return to_fp(b.significand, b.exponent)
    if b.significand == 0:
        return to_fp(a.significand, a.exponent)
    base = min(a.exponent, b.exponent)
    total = (a.significand << (a.exponent - base)) + (b.significand << (b.exponent - base))
    return to_fp(total, base)


def score_quantized(weights, codes):
    return sum(w * c for w, c in zip(weights, codes))


def score_recent(wq, r):
    parts = [0, 0, 0]
    for w, value in zip(wq, r):
        for i, part in enumerate(slices(value)):
            parts[i] += w * part
    return (parts[0] << 8) + (parts[1] << 4) + parts[2]


def to_fixed(s):
    """floor(s * 256) saturated to 18 bits, and whether it saturated."""
    if s.significand == 0:
        return 0, False
    k = s.exponent + 8
    if k >= 0:
        shift = min(k, 64)
        x = s.significand << shift
    else:
        x = s.significand >> -k
    if x > FIXED_MAX:
        return FIXED_MAX, True
    if x < FIXED_MIN:
        return FIXED_MIN, True
    return x, False


# ONLINE SOFTMAX

@dataclass
class SoftmaxStep:
    d: int
    p: int
    a: int


class OnlineSoftmax:
    def __init__(self):
        self.M = 0
        self.L = 0
        self.G = 0
        self.started = False

    def step(self, x):
        candidate = (x >> 8) + 1
        if not self.started:
            self.M = candidate
            d = 0
        elif candidate > self.M:
            d = candidate - self.M
            self.M = candidate
        else:
            d = 0

        a = 256 * self.M - x
        assert a >= 1
        k = a >> 8
        j = a & 0xFF
        p = EXP_TABLE[j] >> k if k < 17 else 0
        assert p < (1 << 16)

        if not self.started:
            self.L = 4096 * p
            self.G = 0
            self.started = True
        else:
            if d <= self.G:
                self.G -= d
            else:
                self.L = sat_shift(self.L, d - self.G, RUNNING_SUM_WIDTH)
                self.G = 0
            self.L += floor_shift(p, 12 - self.G) if self.G < 28 else 0
            if self.L >> 31:
                self.L >>= 1
                self.G += 1
        assert self.L < (1 << 31)
        return SoftmaxStep(d, p, a)


# VALUE SUMS

@dataclass
class ValueToken:
    """One token's value side: a quantized scale/zero pair or a recent row."""
    codes: list = None
    scale: int = 0
    zero: int = 0
    row: list = None
    E: int = 0

    def exponent(self, lz):
        """Exponent of the largest term that the token adds at a probability with lz leading zeros, or None."""
        if self.row is not None:
            return self.E - 157 - lz if self.E else None
        _, ev, mv = bf16_fields(self.scale)
        _, ezv, mzv = bf16_fields(self.zero)
        candidates = []
        if mv:
            candidates.append(ev - 153)
        if mzv:
            candidates.append(ezv - 157)
        return max(candidates) - lz if candidates else None


@dataclass
class ValueStep:
    e: int
    r: int
    g: int
    h: int
    u: int
    z: int


class ValueSums:
    def __init__(self):
        self.A = [0] * CHANNELS
        self.Z = 0
        self.X = 0
        self.V = 0
        self.started = False

    def step(self, p, d, token):
        lz = leading_zeros(p)
        pn = p << lz
        e = token.exponent(lz) if p else None

        # shared exponent and shift
        if not self.started:
            self.X = FLOOR_EXPONENT if e is None else e
            self.A = [0] * CHANNELS
            self.Z = 0
            self.V = 0
            r = g = h = 0
            self.started = True
        else:
            self.X -= d
            r = max(0, e - self.X) if e is not None else 0
            g = int(self.V >= BOUND_GUARD)
            h = r + g
            self.X += h
            self.A = [sat_shift(a, h, SUM_WIDTH) for a in self.A]
            self.Z = sat_shift(self.Z, h, SUM_WIDTH)
            self.V = sat_shift(self.V, h, SUM_WIDTH)
        assert -(1 << (EXPONENT_WIDTH - 1)) <= self.X < (1 << (EXPONENT_WIDTH - 1))

        # terms
        if token.row is not None:
            # An all-zero row has no exponent and adds nothing, so its u is zero rather than the formula's value
            # against an E of zero.
            u = floor_shift(pn, token.E - 153 - lz - self.X) if token.E else 0
            terms = [u * r for r in token.row]
            z = 0
            b = 2048 * u
            assert u < (1 << 20)
        else:
            sv, ev, mv = bf16_fields(token.scale)
            szv, ezv, mzv = bf16_fields(token.zero)
            u = floor_shift(pn * mv, ev - 150 - lz - self.X) if mv else 0
            signed_u = -u if sv else u
            terms = [signed_u * c for c in token.codes]
            z = floor_shift(pn * mzv, ezv - 150 - lz - self.X) if mzv else 0
            b = 16 * u + z
            z = -z if szv else z
            assert u < (1 << 27) and abs(z) < (1 << 31)

        # accumulate
        self.A = [a + t for a, t in zip(self.A, terms)]
        self.Z += z
        self.V += b + 1
        assert self.V < (1 << 33)
        assert max(map(abs, self.A)) <= self.V and abs(self.Z) <= self.V
        return ValueStep(e, r, g, h, u, z)


# NORMALIZER

def bf16_output(N, R, lL, X, G):
    if N == 0:
        return 0x0000
    sign = 0x8000 if N < 0 else 0
    magnitude = abs(N)
    lN = leading_one(magnitude)
    Nn = floor_shift(magnitude, 15 - lN)
    Q = Nn * R
    lQ = leading_one(Q)
    significand = rne_shift(Q, 7 - lQ)
    exponent = lQ + lN - lL - 34 + X - G + 28 + 127
    if significand == 256:
        significand = 128
        exponent += 1
    if exponent >= 255:
        return sign | 0x7F80
    if exponent <= 0:
        return sign
    return sign | (exponent << 7) | (significand - 128)


def fp32_from_fixed(value, fraction_bits):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    score = to_fp(abs(value), -fraction_bits)
    significand = score.significand
    exponent = score.exponent + 23 + 127
    assert 0 < exponent < 255
    return sign | (exponent << 23) | (significand - (1 << 23))


def normalizer(A, Z, L, G, M, X):
    assert L > 0
    lL = leading_one(L)
    Ln = floor_shift(L, 18 - lL)
    R = (1 << 37) // Ln
    assert (1 << 18) < R <= (1 << 19)
    outputs = [bf16_output(a + Z, R, lL, X, G) for a in A]
    j = (Ln >> 10) & 0xFF
    fixed = (M + G - 28 + lL) * 65536 + LOG_TABLE[j]
    return outputs, fp32_from_fixed(fixed, 16)


# STREAM PARSING

@dataclass
class Segment:
    kind: int
    width: int
    count: int
    beats: list = field(default_factory=list)

    @property
    def length(self):
        return SEGMENT_BEATS[(self.kind, self.width if self.kind == KIND_QUANTIZED else 0)]


@dataclass
class QuantizedGroup:
    width: int
    key_scales: list
    key_zeros: list
    key_codes: list
    value_scales: list
    value_zeros: list
    value_codes: list


@dataclass
class RecentGroup:
    count: int
    keys: list
    values: list


@dataclass
class Sequence:
    query: list = None
    groups: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    void: bool = False


def halfwords(word, n):
    return [(word >> (16 * i)) & 0xFFFF for i in range(n)]


def unpack_query(segment):
    query = []
    for beat in segment.beats:
        query += halfwords(beat, 16)
    return query


def unpack_codes(beats, width):
    tokens = []
    if width == 4:
        for t in range(GROUP_TOKENS):
            low, high = beats[2 * t], beats[2 * t + 1]
            tokens.append([(low >> (4 * c)) & 0xF for c in range(64)] +
                          [(high >> (4 * c)) & 0xF for c in range(64)])
    else:
        for t in range(GROUP_TOKENS):
            tokens.append([(beats[t] >> (2 * c)) & 0x3 for c in range(CHANNELS)])
    return tokens


def unpack_pairs(beats):
    scales, zeros = [], []
    for beat in beats:
        for i in range(8):
            scales.append((beat >> (32 * i)) & 0xFFFF)
            zeros.append((beat >> (32 * i + 16)) & 0xFFFF)
    return scales, zeros


def unpack_quantized(segment):
    beats = segment.beats
    key_code_beats = 64 if segment.width == 4 else 32
    value_code_beats = key_code_beats

    # key part
    key_pairs = beats[0:32:2]
    key_codes = beats[1:32:2] + beats[32:16 + key_code_beats]
    rest = beats[16 + key_code_beats:]

    # value part
    value_pairs = rest[0:8:2]
    value_codes = rest[1:8:2] + rest[8:4 + value_code_beats]
    assert len(key_codes) == key_code_beats and len(value_codes) == value_code_beats

    key_scales, key_zeros = unpack_pairs(key_pairs)
    value_scales, value_zeros = unpack_pairs(value_pairs)
    return QuantizedGroup(segment.width, key_scales, key_zeros, unpack_codes(key_codes, segment.width),
                          value_scales, value_zeros, unpack_codes(value_codes, segment.width))


def unpack_recent(segment):
    rows = []
    for t in range(2 * RECENT_TOKENS):
        row = []
        for beat in segment.beats[8 * t:8 * t + 8]:
            row += halfwords(beat, 16)
        rows.append(row)
    return RecentGroup(segment.count, rows[:segment.count], rows[RECENT_TOKENS:RECENT_TOKENS + segment.count])


def segment_check(segment):
    """Unpacked content of a complete segment, or None when an input is infinite or NaN."""
    if segment.kind == KIND_QUERY:
        query = unpack_query(segment)
        return None if any(bf16_special(v) for v in query) else query
    if segment.kind == KIND_QUANTIZED:
        group = unpack_quantized(segment)
        fields = group.key_scales + group.key_zeros + group.value_scales + group.value_zeros
        return None if any(bf16_special(v) for v in fields) else group
    group = unpack_recent(segment)
    for row in group.keys + group.values:
        if any(bf16_special(v) for v in row):
            return None
    return group


class StreamParser:
    """Splits the cache stream into sequences and applies the error rules."""

    def __init__(self):
        self.sequences = []
        self._new_sequence()

    def _new_sequence(self):
        self.sequence = Sequence()
        self.current = None
        self.discarding = False
        self.segments_started = 0
        self.recent_started = 0

    def _error(self, reason):
        self.sequence.errors.append(reason)

    def _void(self, reason):
        self._error(reason)
        self.sequence.void = True
        self.sequence.query = None
        self.sequence.groups = []
        self.current = None

    def _begin(self, tuser):
        kind = tuser & 3
        width = 2 if (tuser >> 2) & 1 else 4
        count = (tuser >> 4) & 0xF
        first = self.segments_started == 0
        self.segments_started += 1

        if first and kind != KIND_QUERY:
            self._void("sequence does not begin with a query")
            return
        if not first and kind == KIND_QUERY:
            self._void("query segment that is not the first")
            return
        if kind == KIND_RESERVED:
            self._error("reserved kind")
            self.discarding = True
            return
        if kind == KIND_QUANTIZED and self.recent_started:
            self._error("quantized group after a recent group")
            self.discarding = True
            return
        if kind == KIND_RECENT:
            self.recent_started += 1
            if count == 0 or count > RECENT_TOKENS:
                self._error(f"recent count {count}")
                self.discarding = True
                return
            if self.recent_started > MAX_RECENT_GROUPS:
                self._error("seventeenth recent group")
                self.discarding = True
                return
        self.current = Segment(kind, width if kind == KIND_QUANTIZED else 0, count)

    def _complete(self):
        segment = self.current
        self.current = None
        content = segment_check(segment)
        if segment.kind == KIND_QUERY:
            if content is None:
                self._void("query element infinite or NaN")
            else:
                self.sequence.query = content
        elif content is None:
            self._error("group input infinite or NaN")
        else:
            self.sequence.groups.append(content)

    def _drop_short(self):
        if self.current is None:
            return
        kind = self.current.kind
        self.current = None
        if kind == KIND_QUERY:
            self._void("query segment ends early")
        else:
            self._error("segment ends early")

    def beat(self, tdata, tuser, tlast):
        start = (tuser >> 3) & 1
        if start:
            self._drop_short()
            self.discarding = False
            if not self.sequence.void:
                self._begin(tuser)
        elif not self.sequence.void and not self.discarding and self.current is None:
            self._error("beat without a start bit after a complete segment")
            self.discarding = True

        if self.current is not None:
            self.current.beats.append(tdata)
            if len(self.current.beats) == self.current.length:
                self._complete()

        if tlast:
            self._drop_short()
            self.sequences.append(self.sequence)
            self._new_sequence()


def parse_stream(beats):
    parser = StreamParser()
    for tdata, tuser, tlast in beats:
        parser.beat(tdata, tuser, tlast)
    return parser.sequences


# SEQUENCE COMPUTE

@dataclass
class Result:
    outputs: list
    lse: int
    flag: int
    tokens: int
    errors: list
    state: dict = field(default_factory=dict)

    def beats(self):
        words = []
        for b in range(16):
            data = 0
            for i in range(8):
                data |= self.outputs[8 * b + i] << (16 * i)
            words.append((data, self.flag, 0))
        words.append((self.lse, self.flag, 1))
        return words


def score_fields(s):
    sign, exponent, significand = s.fields()
    return f"{sign}/{exponent}/{significand:06x}"


def token_stream(query, groups):
    """Yields (S, s, value token) in stream order."""
    wq, Bq = None, None
    for group in groups:
        if isinstance(group, QuantizedGroup):
            weights = weight_folder(query, group.key_scales, group.key_zeros)
            bias = to_fp(weights.T, weights.Bz - 268)
            for t in range(GROUP_TOKENS):
                S = score_quantized(weights.w, group.key_codes[t])
                s = fp_add(to_fp(S, weights.B - 259), bias)
                yield S, s, ValueToken(codes=group.value_codes[t], scale=group.value_scales[t],
                                       zero=group.value_zeros[t])
        else:
            if wq is None:
                wq, Bq = recent_query_weights(query)
            for t in range(group.count):
                key, E = recent_row(group.keys[t])
                S = score_recent(wq, key)
                s = fp_add(to_fp(S, Bq + E - 270), Score(0, 0))
                value, Ev = recent_row(group.values[t])
                yield S, s, ValueToken(row=value, E=Ev)


def error_result(sequence):
    return Result([0] * CHANNELS, LSE_ERROR, 1, 0, sequence.errors)


def compute_sequence(sequence, trace=None):
    if sequence.void or sequence.query is None or not sequence.groups:
        if not sequence.errors:
            sequence.errors.append("no valid token")
        return error_result(sequence)

    softmax = OnlineSoftmax()
    sums = ValueSums()
    saturated = False
    tokens = 0
    for S, s, value in token_stream(sequence.query, sequence.groups):
        x, clipped = to_fixed(s)
        if clipped:
            saturated = True
        step = softmax.step(x)
        vstep = sums.step(step.p, step.d, value)
        if trace:
            print(f"t={tokens} S={S} s={score_fields(s)} x={x} M={softmax.M} d={step.d} p={step.p} "
                  f"L={softmax.L} G={softmax.G} e={vstep.e} r={vstep.r} g={vstep.g} h={vstep.h} X={sums.X} "
                  f"V={sums.V} u={vstep.u} z={vstep.z}", file=trace)
        tokens += 1
    if saturated:
        sequence.errors.append("score saturated")

    outputs, lse = normalizer(sums.A, sums.Z, softmax.L, softmax.G, softmax.M, sums.X)
    if trace:
        print(f"end L={softmax.L} G={softmax.G} M={softmax.M} X={sums.X} V={sums.V} lse={lse:08x}", file=trace)
    state = dict(M=softmax.M, L=softmax.L, G=softmax.G, X=sums.X, V=sums.V, A=list(sums.A), Z=sums.Z)
    return Result(outputs, lse, int(bool(sequence.errors)), tokens, sequence.errors, state)


def run_stream(beats, trace=None):
    return [compute_sequence(sequence, trace) for sequence in parse_stream(beats)]


# COMMAND LINE

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words[1:1 + words[0]]


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Run a cache stream file through the model.")
    parser.add_argument("input", help="a .in.hex stream file")
    parser.add_argument("--trace", action="store_true", help="print the per-token values")
    args = parser.parse_args(argv)

    beats = []
    for word in read_hex(args.input):
        beats.append((word & ((1 << 256) - 1), (word >> 256) & 0xFF, (word >> 264) & 1))
    for n, result in enumerate(run_stream(beats, sys.stdout if args.trace else None)):
        print(f"sequence {n}: tokens {result.tokens} flag {result.flag} lse {result.lse:08x} "
              f"errors {result.errors}")


if __name__ == "__main__":
    main(sys.argv[1:])
