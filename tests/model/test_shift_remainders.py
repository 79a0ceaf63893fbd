import numpy as np

import attn_model
import gen_cases
from gen_cases import SHIFT_OPPOSITE_CHANNELS, SHIFT_SAME_CHANNELS, SHIFT_SEQUENCES, case_extremes

KEPT_CHANNELS = SHIFT_SAME_CHANNELS + SHIFT_OPPOSITE_CHANNELS


class Collector:
    def __init__(self):
        self.lines = []

    def write(self, text):
        self.lines.append(text)


def traced_sequences():
    """Results of the extremes case, each with the trace fields of its tokens."""
    traced = []
    for sequence in attn_model.parse_stream(case_extremes()):
        collector = Collector()
        result = attn_model.compute_sequence(sequence, trace=collector)
        tokens = [dict(item.split("=") for item in line.split())
                  for line in "".join(collector.lines).splitlines() if line.startswith("t=")]
        traced.append((result, tokens))
    return traced


def shifted_sequences(traced):
    """Indices of the sequences in which a token shifts the sums by 32 or 33 places."""
    return [n for n, (_, tokens) in enumerate(traced) if any(int(token["h"]) in (32, 33) for token in tokens)]


def outputs_with_shifts(mapping):
    """Outputs of every sequence of the extremes case with the sums' shifts of 32 and 33 replaced."""
    original = attn_model.sat_shift

    def replaced(x, n, width):
        if width == attn_model.SUM_WIDTH and n in mapping:
            n = mapping[n]
        return original(x, n, width)

    attn_model.sat_shift = replaced
    try:
        return [result.outputs for result in attn_model.run_stream(case_extremes())]
    finally:
        attn_model.sat_shift = original


# TRACE

def test_last_token_shifts_by_32_and_33():
    traced = traced_sequences()
    shifted = shifted_sequences(traced)
    assert len(shifted) == len(SHIFT_SEQUENCES)

    shifts = []
    for n in shifted:
        result, tokens = traced[n]
        assert result.flag == 0 and len(tokens) == 32
        last = tokens[-1]
        assert int(last["g"]) == 1 and int(last["r"]) == int(last["h"]) - 1
        assert int(last["X"]) == int(tokens[-2]["X"]) - int(last["d"]) + int(last["h"])
        assert int(tokens[-2]["V"]) >= 1 << 32
        assert all(int(token["h"]) < 32 for token in tokens[:-1])
        shifts.append(int(last["h"]))
    assert shifts == [shift for shift, _, _ in SHIFT_SEQUENCES]


def test_remainders_reach_the_outputs():
    traced = traced_sequences()
    shifted = shifted_sequences(traced)
    assert len(shifted) == len(SHIFT_SEQUENCES)
    for n in shifted:
        result, _ = traced[n]
        assert all(result.outputs[c] & 0x7FFF != 0 for c in KEPT_CHANNELS), n
        assert all(result.outputs[c] & 0x7F80 != 0x7F80 for c in range(attn_model.CHANNELS)), n


# SENSITIVITY

def test_swapped_or_dropped_shifts_change_every_shifted_sequence():
    traced = traced_sequences()
    shifted = shifted_sequences(traced)
    assert len(shifted) == len(SHIFT_SEQUENCES)
    shifts = [shift for shift, _, _ in SHIFT_SEQUENCES]
    expected = [result.outputs for result, _ in traced]
    for mapping in ({32: 33, 33: 32}, {32: 34, 33: 34}, {32: 33}, {33: 32}, {33: 34}):
        outputs = outputs_with_shifts(mapping)
        changed = [n for n in range(len(expected)) if outputs[n] != expected[n]]
        assert changed == [n for n, shift in zip(shifted, shifts) if shift in mapping], mapping
        for n in changed:
            assert any(outputs[n][c] != expected[n][c] for c in KEPT_CHANNELS), (mapping, n)


def test_shift_group_sums_reach_the_guard():
    query = gen_cases.one_hot_query(gen_cases.ONE, 3)
    for shift, large, negative in SHIFT_SEQUENCES:
        group = gen_cases.shift_group(np.random.default_rng(1), query, shift, large, negative)
        before = gen_cases.value_steps(query, group)[gen_cases.SHIFT_RAISE_TOKEN]
        if large == "sums":
            sums = [before["A"][c] for c in SHIFT_SAME_CHANNELS]
        else:
            sums = [before["Z"]]
        assert all(abs(value) >= 1 << 32 for value in sums)
        assert all((value < 0) == negative for value in sums)
