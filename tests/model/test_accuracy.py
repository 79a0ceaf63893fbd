import math
from fractions import Fraction

import numpy as np

import attn_model
from cache_stream import CacheSource, bf16_bits, bf16_values, quantized_segment, query_segment, sequence
from gen_cases import ONE, constant_group, one_hot_query
from support import encode, float_scores, fp32_value, run_one

LOG_RESOLUTION = math.log2(1 + 1 / 256)


def exact(bits):
    return Fraction(float(bf16_values([bits])[0]))


# LONG SEQUENCES

def test_long_sequences_of_equal_scores():
    # every score is 48 * 128 * 2^-13 = 0.75 and every value 1.0
    group = constant_group(4, 0x3BC0, 0, 1, ONE, 0, 1)
    segment = quantized_segment(**group)
    for tokens in (1024, 8192, 32768):
        beats = sequence(query_segment([ONE] * 128), *[segment] * (tokens // 32))
        results = attn_model.run_stream(beats)
        assert len(results) == 1
        result = results[0]
        assert result.flag == 0 and result.tokens == tokens
        assert result.outputs == [ONE] * 128, (tokens, sorted(set(result.outputs)))
        lse = fp32_value(result.lse)
        assert abs(lse - (0.75 + math.log2(tokens))) <= LOG_RESOLUTION, (tokens, lse)


# NEGLIGIBLE TOKEN OF LARGE VALUE SCALE

def test_negligible_token_with_large_value_scale():
    # scores are 32 except at the large token, whose score of 0 gives it a probability of zero or, as the
    # first token, a weight of 2^-32 after the next one
    for position in (15, 0, 5):
        group = constant_group(4, 0, 0, 0, ONE, 0, 1)
        group["key_scales"][0] = 0x4200
        group["key_codes"][:, 0] = 1
        group["key_codes"][position, 0] = 0
        group["value_scales"][position] = 0x4B80
        result = run_one(one_hot_query(ONE), [group])
        assert result.flag == 0
        assert result.outputs == [ONE] * 128, (position, sorted(set(result.outputs)))


# VALUE SCALE RATIOS

def ratio_sequence(seed, ratio):
    """Quantized and recent groups with a query eight times the usual size, so that scores spread over tens of
    units. Half of the tokens that score more than log2(ratio) - 2 below the top have their values raised by
    ratio, so that their share is comparable with the top tokens' or, at a probability of zero, nothing."""
    rng = np.random.default_rng(seed)
    source = CacheSource(rng)
    query = bf16_bits(8.0 * bf16_values(source.query()))
    groups = [source.quantized_group(bits) for bits in (4, 2, 4, 2)] + [source.recent_group(8)]
    scores = float_scores(query, groups, folded=True)
    raised = (scores < scores.max() - math.log2(ratio) + 2) & (rng.random(scores.size) < 0.5)
    assert 8 <= raised.sum() <= scores.size - 8
    for n, group in enumerate(groups[:4]):
        factor = np.where(raised[32 * n:32 * n + 32], ratio, 1.0)
        group["value_scales"] = bf16_bits(bf16_values(group["value_scales"]) * factor)
        group["value_zeros"] = bf16_bits(bf16_values(group["value_zeros"]) * factor)
    for t in np.flatnonzero(raised[128:]):
        groups[4]["value_rows"][t] = bf16_bits(bf16_values(groups[4]["value_rows"][t]) * ratio)
    return query, groups


def exact_attention(query, groups):
    """Outputs from the model's own scores, 16-bit probabilities and dequantized values, in exact arithmetic,
    with each output's error bound."""
    sequence = attn_model.parse_stream(encode(query, groups))[0]
    softmax = attn_model.OnlineSoftmax()
    tokens = []
    for _, s, token in attn_model.token_stream(sequence.query, sequence.groups):
        step = softmax.step(attn_model.to_fixed(s)[0])
        if token.row is not None:
            unit = Fraction(2) ** (token.E - 137)
            values = [r * unit for r in token.row]
            bound = 2048 * unit
        else:
            scale, zero = exact(token.scale), exact(token.zero)
            values = [scale * code + zero for code in token.codes]
            bound = 16 * abs(scale) + abs(zero)
        tokens.append((step.p, softmax.M, values, bound))

    # weights after the last rise of the maximum
    weight_sum = Fraction(0)
    bound_sum = Fraction(0)
    sums = [Fraction(0)] * attn_model.CHANNELS
    for p, M, values, bound in tokens:
        weight = Fraction(p) * Fraction(2) ** (M - softmax.M)
        weight_sum += weight
        bound_sum += weight * bound
        sums = [total + weight * value for total, value in zip(sums, values)]
    outputs = [total / weight_sum for total in sums]

    # The sums are each within 2^-10 of their bound V and L within 2^-9 of the sum of probabilities. That
    # gives 2^-9 of V / L from A + Z, and 2^-9 of the output from L. The normalizer's truncations (2^-14)
    # and the BF16 rounding (2^-8) add the rest of 2^-7 of the output.
    bounds = [bound_sum / weight_sum / 512 + abs(output) / 128 for output in outputs]
    return outputs, bounds


def test_value_scale_ratios_against_exact_attention():
    for seed, ratio in [(seed, 2.0 ** k) for k in (16, 20) for seed in range(31, 35)]:
        query, groups = ratio_sequence(seed, ratio)
        result = run_one(query, groups)
        assert result.flag == 0
        outputs, bounds = exact_attention(query, groups)
        for c, (output, bound) in enumerate(zip(outputs, bounds)):
            model = Fraction(float(bf16_values([result.outputs[c]])[0]))
            assert abs(model - output) <= bound, (seed, c, float(model), float(output), float(bound))


# SMALL VALUE SCALES AT THE SEQUENCE LIMIT

SEQUENCE_LIMIT = 1 << 17


def small_scale_groups():
    """Every score 0.75 and every value code 15. The first token has value scale 1.0 and the others 0x347F and
    0x33FF in turn (about 2^-22 and 2^-23), so their u is only 13 or 6 and each loses up to a unit of it."""
    first = constant_group(4, 0x3BC0, 0, 1, ONE, 0, 15)
    first["value_scales"] = [ONE] + [0x347F, 0x33FF] * 15 + [0x347F]
    rest = constant_group(4, 0x3BC0, 0, 1, ONE, 0, 15)
    rest["value_scales"] = [0x33FF, 0x347F] * 16
    return first, rest


def log2_text(ratio):
    return f"2^{math.log2(ratio):.2f}" if ratio else "0"


def exact_sums(tally, maximum):
    """Sum of the probabilities, the value sums and the zero sum over the tallied tokens, weighted by their
    16-bit probabilities after the last rise of the maximum, and the mean value of each channel."""
    weight_sum = Fraction(0)
    value_sums = [Fraction(0)] * attn_model.CHANNELS
    zero_sum = Fraction(0)
    value_totals = [Fraction(0)] * attn_model.CHANNELS
    tokens = 0
    for (p, M, scale_bits, zero_bits, codes), count in tally.items():
        weight = count * Fraction(p, 1 << 16) * Fraction(2) ** (M - maximum)
        scale, zero = exact(scale_bits), exact(zero_bits)
        weight_sum += weight
        value_sums = [total + weight * scale * code for total, code in zip(value_sums, codes)]
        zero_sum += weight * zero
        value_totals = [total + count * (scale * code + zero) for total, code in zip(value_totals, codes)]
        tokens += count
    return weight_sum, value_sums, zero_sum, [total / tokens for total in value_totals]


def bf16_units(model_bits, value):
    unit = Fraction(2) ** (math.floor(math.log2(abs(value))) - 7)
    return abs(exact(model_bits) - value) / unit


def test_small_value_scales_at_sequence_limit():
    query = [ONE] * 128
    first, rest = small_scale_groups()
    assert set(float_scores(query, [first, rest]).tolist()) == {0.75}
    sequence = attn_model.parse_stream(encode(query, [first, rest]))[0]
    groups = sequence.groups[:1] + sequence.groups[1:] * (SEQUENCE_LIMIT // 32 - 1)

    # Each prefix is a sequence that a caller can send, and is checked at every power of two.
    softmax = attn_model.OnlineSoftmax()
    sums = attn_model.ValueSums()
    tally = {}
    tokens = 0
    for _, s, token in attn_model.token_stream(query, groups):
        x, clipped = attn_model.to_fixed(s)
        assert not clipped
        step = softmax.step(x)
        sums.step(step.p, step.d, token)
        key = (step.p, softmax.M, token.scale, token.zero, tuple(token.codes))
        tally[key] = tally.get(key, 0) + 1
        tokens += 1
        if tokens & (tokens - 1):
            continue

        # sums against V, L against the probabilities
        weight_sum, value_sums, zero_sum, means = exact_sums(tally, softmax.M)
        unit = Fraction(2) ** sums.X
        bound = sums.V * unit
        sum_error = max(abs(a * unit - total) for a, total in zip(sums.A, value_sums)) / bound
        zero_error = abs(sums.Z * unit - zero_sum) / bound
        assert float(sum_error) <= 2.0 ** -7.8 and float(zero_error) <= 2.0 ** -7.8, (tokens, float(sum_error))
        running_sum = softmax.L * Fraction(2) ** (softmax.G - 28)
        running_error = abs(running_sum - weight_sum) / weight_sum
        assert running_error <= Fraction(1, 1 << 12), (tokens, float(running_error))

    # The scores are equal, so the exact attention is the mean of the values. The specification bounds the
    # sums and L only, so the output's error is reported and not asserted.
    assert tokens == SEQUENCE_LIMIT
    outputs, _ = attn_model.normalizer(sums.A, sums.Z, softmax.L, softmax.G, softmax.M, sums.X)
    output_error = max(bf16_units(bits, mean) for bits, mean in zip(outputs, means))
    print(f"{tokens} tokens of small value scale: sums within {log2_text(sum_error)} of V, L within "
          f"{log2_text(running_error)}, outputs within {float(output_error):.2f} BF16 units of the exact attention")
