import numpy as np

import attn_model
from cache_stream import CacheSource, bf16_bits, quantize_values
from gen_cases import ONE, constant_group, one_hot_query
from support import encode, float_attention, fp32_value, model_outputs, run_one


def equal_score_groups(count, seed):
    rng = np.random.default_rng(seed)
    groups = []
    for _ in range(count):
        group = constant_group(2, ONE, ONE, 2, 0, 0, 0)
        scales, zeros, codes = quantize_values(rng.normal(0.0, 1.0, (32, 128)), 2)
        group.update(value_scales=scales, value_zeros=zeros, value_codes=codes)
        groups.append(group)
    return groups


# EQUAL SCORES

def test_equal_scores_raise_guard_count():
    query = one_hot_query(ONE, 3)
    groups = equal_score_groups(72, 20)
    result = run_one(query, groups)
    state = result.state

    assert result.flag == 0 and result.tokens == 72 * 32
    assert state["G"] >= 8
    assert 1 << 30 <= state["L"] < 1 << 31
    assert max(abs(a) for a in state["A"]) < 1 << 33 and abs(state["Z"]) < 1 << 33
    assert abs(fp32_value(result.lse) - (3 + np.log2(72 * 32))) < 0.006

    outputs, _ = float_attention(query, groups)
    assert np.abs(model_outputs(result) - outputs).max() <= 1e-2 * np.abs(outputs).max()


def test_running_sum_never_reaches_guard_bit():
    softmax = attn_model.OnlineSoftmax()
    for _ in range(20000):
        step = softmax.step(768)
        assert step.p == 32768
        assert softmax.L < 1 << 31
    assert softmax.G == 11
    assert softmax.L * 2.0 ** (softmax.G - 28) == 10000


# VALUE SCALE JUMP

def test_value_scale_jump():
    cache = CacheSource(np.random.default_rng(21))
    query = cache.query()
    group = cache.quantized_group(4)
    group["value_scales"] = bf16_bits([1.0] * 8 + [2.0 ** 40] * 8 + [1.0] * 16)
    group["value_zeros"] = bf16_bits([-8.0] * 8 + [-(2.0 ** 43)] * 8 + [-8.0] * 16)
    groups = [group, cache.quantized_group(4)]
    result = run_one(query, groups)

    assert result.flag == 0
    # tokens of scale 1.0 alone would leave X at -26 or below, plus any guard steps
    assert result.state["X"] >= 0
    outputs, _ = float_attention(query, groups, folded=True)
    assert np.abs(outputs).max() > 2.0 ** 36
    assert np.abs(model_outputs(result) - outputs).max() <= 1e-2 * np.abs(outputs).max()


def test_value_scale_jump_trace():
    cache = CacheSource(np.random.default_rng(22))
    group = cache.quantized_group(4)
    group["value_scales"] = bf16_bits([1.0] * 4 + [2.0 ** 40] * 28)
    group["value_zeros"] = [0] * 32
    lines = []

    class Collector:
        def write(self, text):
            lines.append(text)

    sequence = attn_model.parse_stream(encode(cache.query(), [group]))[0]
    attn_model.compute_sequence(sequence, trace=Collector())
    tokens = [line for line in "".join(lines).splitlines() if line.startswith("t=")]
    assert len(tokens) == 32
    before = dict(item.split("=") for item in tokens[3].split())
    fields = dict(item.split("=") for item in tokens[4].split())
    exponent = 40 + 127 - 153 - (16 - int(fields["p"]).bit_length())
    assert int(fields["e"]) == exponent and int(fields["X"]) == exponent
    assert int(fields["h"]) == exponent - (int(before["X"]) - int(fields["d"])) >= 30
    for line in tokens:
        assert all(f" {name}=" in f" {line}" for name in ("S", "s", "x", "M", "d", "p", "L", "G", "e", "r", "g",
                                                           "h", "X", "V", "u", "z"))


# MAXIMUM JUMPS

def test_large_maximum_jump_clears_sums():
    rng = np.random.default_rng(23)
    query = one_hot_query(ONE, 20)
    group = constant_group(4, bf16_bits([64.0])[0], bf16_bits([-480.0])[0], 0, ONE, 0, 0)
    group["key_codes"][:, 20] = [0] * 16 + [15] * 16
    group["value_codes"] = rng.integers(0, 16, (32, 128))
    result = run_one(query, [group])
    expected = np.asarray(group["value_codes"])[16:].mean(axis=0)
    assert result.flag == 0 and result.state["M"] == 481
    assert np.abs(model_outputs(result) - expected).max() <= 1e-2 * np.abs(expected).max()
    assert fp32_value(result.lse) == 480 + 4
