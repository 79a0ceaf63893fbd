import numpy as np

import attn_model
from cache_stream import CacheSource, bf16_bits, quantized_segment, query_segment, recent_segment, sequence
from gen_cases import NAN, ONE, constant_group, one_hot_query, random_bits_filler
from support import encode, float_attention, fp32_value, model_outputs, run_one


def source(seed):
    return CacheSource(np.random.default_rng(seed))


def discarded_beats(count):
    return [(0x1234 + n, 0, 0) for n in range(count)]


# VALUE ZEROS

def test_value_zeros_cancel():
    cache = source(1)
    group = cache.quantized_group(4)
    group.update(value_scales=[ONE] * 32, value_zeros=bf16_bits([-8.0] * 32),
                 value_codes=np.full((32, 128), 8))
    result = run_one(cache.query(), [group])
    assert result.flag == 0
    assert result.outputs == [0] * 128


def test_value_zeros_reach_result():
    cache = source(2)
    group = cache.quantized_group(4)
    group.update(value_scales=[ONE] * 32, value_zeros=bf16_bits([-8.0] * 32),
                 value_codes=np.full((32, 128), 9))
    result = run_one(cache.query(), [group])
    assert result.outputs == [ONE] * 128


# SEQUENCE ENDS

def test_tlast_in_discarded_beat_ends_sequence():
    cache = source(3)
    first_query, first_group = cache.query(), cache.quantized_group(2)
    second_query, second_group = cache.query(), cache.quantized_group(4)
    beats = sequence(query_segment(first_query), quantized_segment(**first_group), discarded_beats(4))
    beats += encode(second_query, [second_group])
    results = attn_model.run_stream(beats)
    assert len(results) == 2
    assert results[0].flag == 1 and results[0].tokens == 32
    alone = run_one(second_query, [second_group])
    assert results[1].flag == 0
    assert results[1].outputs == alone.outputs and results[1].lse == alone.lse


def test_tlast_in_short_segment_drops_it():
    cache = source(4)
    query, group = cache.query(), cache.quantized_group(2)
    beats = sequence(query_segment(query), quantized_segment(**group),
                     quantized_segment(**cache.quantized_group(4))[:70])
    results = attn_model.run_stream(beats)
    alone = run_one(query, [group])
    assert len(results) == 1 and results[0].flag == 1
    assert results[0].outputs == alone.outputs and results[0].lse == alone.lse


def test_short_segment_then_start_bit():
    cache = source(5)
    query = cache.query()
    groups = [cache.quantized_group(4) for _ in range(3)]
    beats = sequence(query_segment(query), quantized_segment(**groups[0])[:147],
                     quantized_segment(**groups[1]), quantized_segment(**groups[2]))
    result = attn_model.run_stream(beats)[0]
    alone = run_one(query, groups[1:])
    assert result.flag == 1 and result.tokens == 64
    assert result.outputs == alone.outputs and result.lse == alone.lse


# QUERY ERRORS

def assert_error_result(result):
    assert result.flag == 1
    assert result.outputs == [0] * 128
    assert result.lse == 0xFF800000
    words = result.beats()
    assert len(words) == 17 and all(tuser == 1 for _, tuser, _ in words) and words[16] == (0xFF800000, 1, 1)


def test_nan_query_gives_error_result():
    cache = source(6)
    query = cache.query()
    query[37] = NAN
    assert_error_result(run_one(query, [cache.quantized_group(4)]))


def test_seven_beat_query_gives_error_result():
    cache = source(7)
    group = quantized_segment(**cache.quantized_group(2))
    beats = sequence(query_segment(cache.query())[:7], group)
    beats += sequence(query_segment(cache.query())[:7], query_segment(cache.query()), group)
    results = attn_model.run_stream(beats)
    assert len(results) == 2
    assert_error_result(results[0])
    assert_error_result(results[1])


def test_missing_and_second_query_give_error_result():
    cache = source(8)
    group = quantized_segment(**cache.quantized_group(2))
    for beats in (sequence(group, group),
                  sequence(query_segment(cache.query()), group, query_segment(cache.query()), group)):
        results = attn_model.run_stream(beats)
        assert len(results) == 1
        assert_error_result(results[0])


def test_empty_sequence_gives_error_result():
    cache = source(9)
    results = attn_model.run_stream(sequence(query_segment(cache.query())))
    assert len(results) == 1
    assert_error_result(results[0])


# RECENT ROWS

def test_nan_in_unused_recent_rows_is_ignored():
    cache = source(10)
    query = cache.query()
    groups = [cache.quantized_group(4), cache.recent_group(3), cache.recent_group(7)]
    clean = run_one(query, groups)
    noisy = run_one(query, groups, filler=random_bits_filler(np.random.default_rng(11)))
    assert clean.flag == 0 and noisy.flag == 0
    assert noisy.outputs == clean.outputs and noisy.lse == clean.lse


def test_nan_in_used_recent_row_drops_group():
    cache = source(12)
    query = cache.query()
    groups = [cache.quantized_group(4), cache.recent_group(3), cache.recent_group(2)]
    groups[1]["key_rows"][2][5] = NAN
    result = run_one(query, groups)
    alone = run_one(query, [groups[0], groups[2]])
    assert result.flag == 1 and result.tokens == 34
    assert result.outputs == alone.outputs


def test_seventeenth_recent_group_is_dropped():
    cache = source(13)
    query = cache.query()
    groups = [cache.recent_group(1) for _ in range(17)]
    result = run_one(query, groups)
    alone = run_one(query, groups[:16])
    assert result.flag == 1 and result.tokens == 16
    assert result.outputs == alone.outputs and result.lse == alone.lse


def test_nan_value_zero_drops_group():
    cache = source(14)
    query = cache.query()
    groups = [cache.quantized_group(2), cache.quantized_group(4)]
    groups[1]["value_zeros"][31] = NAN
    result = run_one(query, groups)
    alone = run_one(query, groups[:1])
    assert result.flag == 1 and result.outputs == alone.outputs and result.lse == alone.lse


# SCORE SATURATION

def test_out_of_range_score_saturates_and_keeps_group():
    rng = np.random.default_rng(15)
    query = one_hot_query(ONE, 9)
    group = constant_group(4, bf16_bits([1024.0])[0], bf16_bits([-4096.0])[0], 0, ONE, 0, 1)
    high = np.arange(32) % 3 == 0
    group["key_codes"][high, 9] = 15
    group["value_codes"] = rng.integers(0, 16, (32, 128))
    result = run_one(query, [group])

    assert result.flag == 1 and result.tokens == 32
    assert "score saturated" in result.errors
    assert result.state["M"] == 512
    expected = np.asarray(group["value_codes"])[high].mean(axis=0)
    assert np.abs(model_outputs(result) - expected).max() <= 1e-2 * np.abs(expected).max()
    assert abs(fp32_value(result.lse) - (512 + np.log2(high.sum()))) < 0.01


def test_negative_saturation():
    query = one_hot_query(ONE, 9)
    group = constant_group(4, bf16_bits([1024.0])[0], bf16_bits([-4096.0])[0], 0, ONE, 0, 1)
    result = run_one(query, [group])
    assert result.flag == 1
    assert result.state["M"] == -511
    assert abs(fp32_value(result.lse) - (-512 + 5)) < 0.01


# PARSE RULES

def test_long_segment_is_kept():
    cache = source(16)
    query, groups = cache.query(), [cache.quantized_group(2), cache.quantized_group(2)]
    beats = sequence(query_segment(query), quantized_segment(**groups[0]) + discarded_beats(3),
                     quantized_segment(**groups[1]))
    result = attn_model.run_stream(beats)[0]
    alone = run_one(query, groups)
    assert result.flag == 1 and result.outputs == alone.outputs and result.lse == alone.lse


def test_quantized_after_recent_is_dropped():
    cache = source(17)
    query = cache.query()
    groups = [cache.quantized_group(2), cache.recent_group(4), cache.quantized_group(2), cache.recent_group(2)]
    result = run_one(query, groups)
    alone = run_one(query, [groups[0], groups[1], groups[3]])
    assert result.flag == 1 and result.outputs == alone.outputs and result.lse == alone.lse


def test_bad_recent_counts_are_dropped():
    cache = source(18)
    query, group = cache.query(), cache.quantized_group(2)
    recent = cache.recent_group(8)
    bad = [(word, (tuser & 0x0F) | (count << 4), last)
           for count in (0, 9) for word, tuser, last in recent_segment(8, recent["key_rows"], recent["value_rows"])]
    result = attn_model.run_stream(sequence(query_segment(query), quantized_segment(**group), bad))[0]
    alone = run_one(query, [group])
    assert result.flag == 1 and result.outputs == alone.outputs


def test_no_error_on_clean_stream():
    cache = source(19)
    query = cache.query()
    groups = [cache.quantized_group(4), cache.quantized_group(2), cache.recent_group(5)]
    result = run_one(query, groups)
    outputs, _ = float_attention(query, groups, folded=True)
    assert result.flag == 0 and result.errors == [] and result.tokens == 69
    assert np.abs(model_outputs(result) - outputs).max() <= 1e-2 * np.abs(outputs).max()
