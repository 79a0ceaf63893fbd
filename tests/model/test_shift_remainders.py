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


def token_kinds(sequence):
    kinds = []
    for group in sequence.groups:
        if isinstance(group, attn_model.QuantizedGroup):
            kinds += ["quantized"] * attn_model.GROUP_TOKENS
        else:
            kinds += ["recent"] * group.count
    return kinds


def traced_sequences():
    """Results of the extremes case, each with the trace fields and the kind of its tokens."""
    traced = []
    for sequence in attn_model.parse_stream(case_extremes()):
        collector = Collector()
        result = attn_model.compute_sequence(sequence, trace=collector)
        tokens = [dict(item.split("=") for item in line.split())
                  for line in "".join(collector.lines).splitlines() if line.startswith("t=")]
        kinds = token_kinds(sequence) if tokens else []
        assert len(kinds) == len(tokens)
        for token, kind in zip(tokens, kinds):
            token["kind"] = kind
        traced.append((result, tokens))
    return traced


def shifted_sequences(traced, kind):
    """Indices of the sequences in which a token of the given kind shifts the sums by 32 or 33 places."""
    return [n for n, (_, tokens) in enumerate(traced)
            if any(int(token["h"]) in (32, 33) and token["kind"] == kind for token in tokens)]


def outputs_with_shifts(mapping, kind):
    """Outputs of every sequence of the extremes case with the sums' shifts of 32 and 33 replaced in the tokens
    of one kind."""
    original_shift = attn_model.sat_shift
    original_step = attn_model.ValueSums.step
    current = {}

    def replaced_shift(x, n, width):
        if width == attn_model.SUM_WIDTH and current["kind"] == kind and n in mapping:
            n = mapping[n]
        return original_shift(x, n, width)

    def traced_step(sums, p, d, token):
        current["kind"] = "quantized" if token.row is None else "recent"
        return original_step(sums, p, d, token)

    attn_model.sat_shift = replaced_shift
    attn_model.ValueSums.step = traced_step
    try:
        return [result.outputs for result in attn_model.run_stream(case_extremes())]
    finally:
        attn_model.sat_shift = original_shift
        attn_model.ValueSums.step = original_step


def check_remainders(traced, shifted):
    for n in shifted:
        result, _ = traced[n]
        assert all(result.outputs[c] & 0x7FFF != 0 for c in KEPT_CHANNELS), n
        assert all(result.outputs[c] & 0x7F80 != 0x7F80 for c in range(attn_model.CHANNELS)), n


def check_sensitivity(traced, kind):
    shifted = shifted_sequences(traced, kind)
    assert len(shifted) == len(SHIFT_SEQUENCES)
    shifts = [shift for shift, _, _ in SHIFT_SEQUENCES]
    expected = [result.outputs for result, _ in traced]
    for mapping in ({32: 33, 33: 32}, {32: 34, 33: 34}, {32: 33}, {33: 32}, {33: 34}):
        outputs = outputs_with_shifts(mapping, kind)
        changed = [n for n in range(len(expected)) if outputs[n] != expected[n]]
        assert changed == [n for n, shift in zip(shifted, shifts) if shift in mapping], (kind, mapping)
        for n in changed:
            assert any(outputs[n][c] != expected[n][c] for c in KEPT_CHANNELS), (kind, mapping, n)


# QUANTIZED TOKENS

def test_last_token_shifts_by_32_and_33():
    traced = traced_sequences()
    shifted = shifted_sequences(traced, "quantized")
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
    shifted = shifted_sequences(traced, "quantized")
    assert len(shifted) == len(SHIFT_SEQUENCES)
    check_remainders(traced, shifted)


def test_swapped_or_dropped_shifts_change_every_shifted_sequence():
    check_sensitivity(traced_sequences(), "quantized")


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


# RECENT TOKENS

def test_recent_token_shifts_by_32_and_33():
    traced = traced_sequences()
    shifted = shifted_sequences(traced, "recent")
    assert len(shifted) == len(SHIFT_SEQUENCES)

    shifts = []
    for n, (_, large, _) in zip(shifted, SHIFT_SEQUENCES):
        result, tokens = traced[n]
        assert result.flag == 0
        far = [t for t, token in enumerate(tokens) if int(token["h"]) >= 32]
        assert len(far) == 1
        t = far[0]
        token, before = tokens[t], tokens[t - 1]
        assert token["kind"] == "recent"
        assert int(token["g"]) == 1 and int(token["r"]) == int(token["h"]) - 1
        assert int(token["X"]) == int(before["X"]) - int(token["d"]) + int(token["h"])
        assert int(before["V"]) >= 1 << 32

        # the bound is lifted by a recent token for the value sums and by a quantized one for the zero sum
        assert before["kind"] == ("recent" if large == "sums" else "quantized")

        # the later recent tokens leave the remainders in place
        assert all(int(later["h"]) == 0 for later in tokens[t + 1:]) and t + 1 < len(tokens)
        shifts.append(int(token["h"]))
    assert shifts == [shift for shift, _, _ in SHIFT_SEQUENCES]


def test_recent_remainders_reach_the_outputs():
    traced = traced_sequences()
    shifted = shifted_sequences(traced, "recent")
    assert len(shifted) == len(SHIFT_SEQUENCES)
    check_remainders(traced, shifted)
    for n in shifted:
        state = traced[n][0].state
        assert all(0 < abs(state["A"][c] + state["Z"]) < 4 for c in KEPT_CHANNELS), n


def test_swapped_or_dropped_recent_shifts_change_every_shifted_sequence():
    check_sensitivity(traced_sequences(), "recent")


def test_recent_shift_sums_reach_the_guard():
    query = gen_cases.one_hot_query(gen_cases.ONE, 3)
    for shift, large, negative in SHIFT_SEQUENCES:
        group, rows = gen_cases.recent_shift_groups(np.random.default_rng(1), query, shift, large, negative)
        steps = gen_cases.value_steps(query, group, rows)
        far = [t for t, step in enumerate(steps) if step["step"].h >= 32]
        assert far and far[0] >= attn_model.GROUP_TOKENS
        before = steps[far[0] - 1]
        if large == "sums":
            sums = [before["A"][c] for c in SHIFT_SAME_CHANNELS]
        else:
            sums = [before["Z"]]
        assert all(abs(value) >= 1 << 32 for value in sums)
        assert all((value < 0) == negative for value in sums)
