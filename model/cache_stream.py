import numpy as np

from attn_model import CHANNELS, GROUP_TOKENS, RECENT_TOKENS, KIND_QUERY, KIND_QUANTIZED, KIND_RECENT

START = 1 << 3


# BF16 CONVERSION

def bf16_bits(values):
    """Round float values to BF16 bit patterns, nearest even."""
    bits = np.asarray(values, dtype=np.float32).reshape(-1).view(np.uint32).astype(np.uint64)
    special = (bits & 0x7F800000) == 0x7F800000
    rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
    rounded = np.where(special, bits >> 16, rounded)
    return [int(v) & 0xFFFF for v in rounded]


def bf16_values(bits):
    words = np.asarray(bits, dtype=np.uint32) << 16
    return words.view(np.float32).astype(np.float64)


# SEGMENT ENCODERS

def tuser_of(kind, width=4, count=0):
    return kind | (4 if width == 2 else 0) | START | (count << 4)


def pack_halfwords(values):
    word = 0
    for i, v in enumerate(values):
        word |= (int(v) & 0xFFFF) << (16 * i)
    return word


def pack_pairs(scales, zeros):
    word = 0
    for i, (s, z) in enumerate(zip(scales, zeros)):
        word |= (int(s) & 0xFFFF) << (32 * i) | (int(z) & 0xFFFF) << (32 * i + 16)
    return word


def pack_codes(codes, width):
    """Code beats of one side of a group, codes[t][c]."""
    beats = []
    for token in codes:
        if width == 4:
            for half in range(2):
                word = 0
                for c in range(64):
                    word |= (int(token[64 * half + c]) & 0xF) << (4 * c)
                beats.append(word)
        else:
            word = 0
            for c in range(CHANNELS):
                word |= (int(token[c]) & 0x3) << (2 * c)
            beats.append(word)
    return beats


def with_tuser(words, tuser):
    return [(word, tuser if n == 0 else 0, 0) for n, word in enumerate(words)]


def query_segment(query_bits):
    words = [pack_halfwords(query_bits[16 * b:16 * b + 16]) for b in range(8)]
    return with_tuser(words, tuser_of(KIND_QUERY))


def quantized_segment(width, key_scales, key_zeros, key_codes, value_scales, value_zeros, value_codes):
    key_pairs = [pack_pairs(key_scales[8 * n:8 * n + 8], key_zeros[8 * n:8 * n + 8]) for n in range(16)]
    value_pairs = [pack_pairs(value_scales[8 * n:8 * n + 8], value_zeros[8 * n:8 * n + 8]) for n in range(4)]
    key_beats = pack_codes(key_codes, width)
    value_beats = pack_codes(value_codes, width)

    words = []
    for n in range(16):
        words += [key_pairs[n], key_beats[n]]
    words += key_beats[16:]
    for n in range(4):
        words += [value_pairs[n], value_beats[n]]
    words += value_beats[4:]
    return with_tuser(words, tuser_of(KIND_QUANTIZED, width))


def recent_segment(count, key_rows, value_rows, filler=None):
    """Recent group of count tokens; rows beyond count come from filler (zeros when None)."""
    words = []
    for rows, side in ((key_rows, 0), (value_rows, 1)):
        for t in range(RECENT_TOKENS):
            if t < count:
                row = rows[t]
            elif filler is not None:
                row = filler(side, t)
            else:
                row = [0] * CHANNELS
            words += [pack_halfwords(row[16 * b:16 * b + 16]) for b in range(8)]
    return with_tuser(words, tuser_of(KIND_RECENT, count=count))


def sequence(*segments):
    beats = [beat for segment in segments for beat in segment]
    data, tuser, _ = beats[-1]
    beats[-1] = (data, tuser, 1)
    return beats


# KIVI QUANTIZATION

def quantize_keys(keys, bits):
    """Per-channel scale and zero over the 32 tokens of a group, keys[t][c]."""
    low = keys.min(axis=0)
    high = keys.max(axis=0)
    scales = bf16_bits((high - low) / (2 ** bits - 1))
    zeros = bf16_bits(low)
    codes = quantize(keys, bf16_values(scales)[None, :], bf16_values(zeros)[None, :], bits)
    return scales, zeros, codes


def quantize_values(values, bits):
    """Per-token scale and zero over the 128 channels, values[t][c]."""
    low = values.min(axis=1)
    high = values.max(axis=1)
    scales = bf16_bits((high - low) / (2 ** bits - 1))
    zeros = bf16_bits(low)
    codes = quantize(values, bf16_values(scales)[:, None], bf16_values(zeros)[:, None], bits)
    return scales, zeros, codes


def quantize(data, scale, zero, bits):
    with np.errstate(divide="ignore", invalid="ignore"):
        codes = np.where(scale > 0, np.rint((data - zero) / np.where(scale > 0, scale, 1)), 0)
    return np.clip(codes, 0, 2 ** bits - 1).astype(np.int64)


def dequantized_keys(scales, zeros, codes):
    return bf16_values(scales)[None, :] * codes + bf16_values(zeros)[None, :]


def dequantized_values(scales, zeros, codes):
    return bf16_values(scales)[:, None] * codes + bf16_values(zeros)[:, None]


# RANDOM DATA

class CacheSource:
    """Key and value data with per-channel key offsets and outlier channels."""

    def __init__(self, rng):
        self.rng = rng
        self.key_center = rng.normal(0.0, 1.0, CHANNELS)
        self.key_spread = np.exp(rng.normal(0.0, 0.5, CHANNELS))
        outliers = rng.choice(CHANNELS, 6, replace=False)
        self.key_spread[outliers] *= 4.0
        self.value_spread = np.exp(rng.normal(0.0, 0.3, CHANNELS))

    def query(self):
        q = self.rng.normal(0.0, 1.0, CHANNELS) * (np.log2(np.e) / np.sqrt(CHANNELS))
        return bf16_bits(q)

    def keys(self, tokens):
        return self.key_center + self.key_spread * self.rng.normal(0.0, 1.0, (tokens, CHANNELS))

    def values(self, tokens):
        return self.value_spread * self.rng.normal(0.0, 1.0, (tokens, CHANNELS))

    def quantized_group(self, bits):
        key_scales, key_zeros, key_codes = quantize_keys(self.keys(GROUP_TOKENS), bits)
        value_scales, value_zeros, value_codes = quantize_values(self.values(GROUP_TOKENS), bits)
        return dict(width=bits, key_scales=key_scales, key_zeros=key_zeros, key_codes=key_codes,
                    value_scales=value_scales, value_zeros=value_zeros, value_codes=value_codes)

    def recent_group(self, count):
        keys = [bf16_bits(row) for row in self.keys(count)]
        values = [bf16_bits(row) for row in self.values(count)]
        return dict(count=count, key_rows=keys, value_rows=values)
