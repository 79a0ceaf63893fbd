import os
import struct
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import attn_model  # noqa: E402
from cache_stream import (bf16_values, dequantized_keys, dequantized_values, quantized_segment,  # noqa: E402
                          query_segment, recent_segment, sequence)


def encode(query, groups, filler=None):
    segments = [query_segment(query)]
    for group in groups:
        if "width" in group:
            segments.append(quantized_segment(**group))
        else:
            segments.append(recent_segment(group["count"], group["key_rows"], group["value_rows"], filler))
    return sequence(*segments)


def run_one(query, groups, filler=None):
    results = attn_model.run_stream(encode(query, groups, filler))
    assert len(results) == 1
    return results[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def model_outputs(result):
    return bf16_values(result.outputs)


def float_scores(query, groups, folded=False):
    """Base-2 scores in float64, from the exact query or from the query as the engine folds it."""
    q = bf16_values(query)
    scores = []
    for group in groups:
        if "width" in group:
            if folded:
                weights = attn_model.weight_folder(query, group["key_scales"], group["key_zeros"])
                w = np.array(weights.w) * 2.0 ** (weights.B - 259)
                bias = weights.T * 2.0 ** (weights.Bz - 268)
                scores.append(np.asarray(group["key_codes"]) @ w + bias)
            else:
                keys = dequantized_keys(group["key_scales"], group["key_zeros"], group["key_codes"])
                scores.append(keys @ q)
        else:
            keys = np.array([bf16_values(row) for row in group["key_rows"][:group["count"]]])
            if folded:
                wq, Bq = attn_model.recent_query_weights(query)
                scores.append(keys @ (np.array(wq) * 2.0 ** (Bq - 133)))
            else:
                scores.append(keys @ q)
    return np.concatenate(scores)


def float_values(groups):
    values = []
    for group in groups:
        if "width" in group:
            values.append(dequantized_values(group["value_scales"], group["value_zeros"], group["value_codes"]))
        else:
            values.append(np.array([bf16_values(row) for row in group["value_rows"][:group["count"]]]))
    return np.vstack(values)


def float_attention(query, groups, folded=False):
    scores = float_scores(query, groups, folded)
    values = float_values(groups)
    top = scores.max()
    weights = np.exp2(scores - top)
    return (weights @ values) / weights.sum(), top + np.log2(weights.sum())
