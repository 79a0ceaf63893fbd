import numpy as np

import attn_model
from cache_stream import CacheSource, bf16_values
from support import encode, float_attention, float_scores, fp32_value, model_outputs, run_one

SEEDS = range(8)

# Downstream of the weights the engine rounds to 16-bit probabilities, 8 fractional score bits and BF16
# outputs, so against the folded weights it must agree to 1e-2 of the output's scale and 0.01 in the lse.
OUTPUT_TOLERANCE = 1e-2
LSE_TOLERANCE = 0.01

# Against the exact query, 8-bit block-floating weights add a score error of about 0.12 (standard deviation,
# base-2 units) on this data, comparable to the 4-bit key quantization itself. The lse is held to the largest
# token's score error and the outputs only to a gross bound.
EXACT_OUTPUT_TOLERANCE = 0.5


def realistic_sequence(seed):
    rng = np.random.default_rng(seed)
    source = CacheSource(rng)
    groups = [source.quantized_group(4) for _ in range(4)] + [source.quantized_group(2) for _ in range(3)]
    groups += [source.recent_group(8), source.recent_group(int(rng.integers(1, 9)))]
    return source.query(), groups


def score_bound(query, groups):
    """Largest error that the weight, bias, mantissa and score roundings allow for each token."""
    bounds = []
    for group in groups:
        if "width" in group:
            weights = attn_model.weight_folder(query, group["key_scales"], group["key_zeros"])
            codes = np.asarray(group["key_codes"])
            bias = 0.5 * 2.0 ** (weights.Bz - 268) * attn_model.CHANNELS
            bounds.append(codes.sum(axis=1) * 2.0 ** (weights.B - 260) + bias)
        else:
            wq, Bq = attn_model.recent_query_weights(query)
            for row in group["key_rows"][:group["count"]]:
                keys = np.abs(bf16_values(row))
                _, E = attn_model.recent_row(row)
                error = keys.sum() * 2.0 ** (Bq - 134) + np.abs(np.array(wq)).sum() * 2.0 ** (Bq - 133 + E - 138)
                bounds.append(np.array([error]))
    return np.concatenate(bounds)


def test_against_folded_weights():
    for seed in SEEDS:
        query, groups = realistic_sequence(seed)
        result = run_one(query, groups)
        outputs, lse = float_attention(query, groups, folded=True)
        assert result.flag == 0
        scale = np.abs(outputs).max()
        error = np.abs(model_outputs(result) - outputs).max()
        assert error <= OUTPUT_TOLERANCE * scale, (seed, error, scale)
        assert abs(fp32_value(result.lse) - lse) <= LSE_TOLERANCE, (seed, fp32_value(result.lse), lse)


def test_against_exact_query():
    for seed in SEEDS:
        query, groups = realistic_sequence(seed)
        result = run_one(query, groups)
        sequence = attn_model.parse_stream(encode(query, groups))[0]
        model_scores = np.array([s.significand * 2.0 ** s.exponent
                                 for _, s, _ in attn_model.token_stream(sequence.query, sequence.groups)])
        exact = float_scores(query, groups)
        bound = score_bound(query, groups) + np.abs(exact) * 2.0 ** -22
        assert np.all(np.abs(model_scores - exact) <= bound), (seed, np.abs(model_scores - exact).max())

        outputs, lse = float_attention(query, groups)
        delta = np.abs(model_scores - exact).max()
        assert abs(fp32_value(result.lse) - lse) <= delta + LSE_TOLERANCE, (seed, fp32_value(result.lse), lse)
        scale = np.abs(outputs).max()
        assert np.abs(model_outputs(result) - outputs).max() <= EXACT_OUTPUT_TOLERANCE * scale


def test_scores_have_spread():
    query, groups = realistic_sequence(0)
    scores = float_scores(query, groups)
    assert scores.std() > 1.0
    assert np.sort(np.exp2(scores - scores.max()))[-1] / np.exp2(scores - scores.max()).sum() < 0.5
