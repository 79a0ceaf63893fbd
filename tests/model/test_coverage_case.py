import os

import attn_model
import gen_cases
from test_case_files import read_file

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


def coverage_stream(folder=CASES):
    words = read_file(os.path.join(folder, "coverage.in.hex"), 67)
    return [(word & ((1 << 256) - 1), (word >> 256) & 0xFF, (word >> 264) & 1) for word in words]


def operand_pairs(stream):
    """(score, bias) of every quantized token, as integers in units of the finer of the two."""
    pairs = []
    for sequence in attn_model.parse_stream(stream):
        if sequence.query is None:
            continue
        for group in sequence.groups:
            if not isinstance(group, attn_model.QuantizedGroup):
                continue
            weights = attn_model.weight_folder(sequence.query, group.key_scales, group.key_zeros)
            score_unit = weights.B - 259
            bias_unit = weights.Bz - 268
            unit = min(score_unit, bias_unit)
            for codes in group.key_codes:
                S = attn_model.score_quantized(weights.w, codes)
                pairs.append((S << (score_unit - unit), weights.T << (bias_unit - unit)))
    return pairs


# TABLE ENTRIES

def test_coverage_case_reads_every_table_entry():
    stream = coverage_stream()
    assert len(stream) < 40000
    with gen_cases.TableProbe() as probe:
        results = attn_model.run_stream(stream)
    assert len(results) > 256
    assert probe.exp_indices == set(range(256))
    assert probe.log_indices == set(range(256))


def test_probe_sees_the_entries_a_sequence_reads():
    query = gen_cases.one_hot_query(gen_cases.ONE)
    group = gen_cases.constant_group(2, gen_cases.bf16_bits([3.0])[0], gen_cases.bf16_bits([-2.0])[0], 0,
                                     gen_cases.ONE, 0, 1)
    group["key_codes"][0, 0] = 1
    exp_indices, log_indices = gen_cases.table_entries(query, group)

    # one token at score 1 (a = 256), 31 at score -2 (a = 1024), so L = 4096 * (32768 + 31 * 4096)
    assert exp_indices == {0}
    assert log_indices == {56}


# SPECIAL SEQUENCES

def test_coverage_case_results():
    stream = coverage_stream()
    sequences = attn_model.parse_stream(stream)
    results = attn_model.run_stream(stream)

    # log-sum-exp of exactly zero
    assert any(result.lse == 0 and result.flag == 0 for result in results)

    # underflow to zero and overflow to infinity, both signs
    underflow = set()
    overflow = set()
    for result in results:
        if result.flag:
            continue
        for c, output in enumerate(result.outputs):
            if result.state["A"][c] + result.state["Z"] != 0 and output & 0x7FFF == 0:
                underflow.add(output)
            if output & 0x7FFF == 0x7F80:
                overflow.add(output)
    assert underflow == {0x0000, 0x8000}
    assert overflow == {0x7F80, 0xFF80}

    # recent groups beyond the sixteenth, with good and bad counts, next to sixteen kept ones
    beyond = [n for n, sequence in enumerate(sequences) if sequence.errors.count("seventeenth recent group") >= 2]
    assert beyond
    errors = sequences[beyond[0]].errors
    assert "recent count 0" in errors and "recent count 9" in errors
    assert results[beyond[0]].tokens == 16


def test_coverage_case_score_and_bias():
    pairs = operand_pairs(coverage_stream())

    # alignment gaps above 31 places, either operand the larger
    gaps = [S.bit_length() - T.bit_length() for S, T in map(lambda pair: (abs(pair[0]), abs(pair[1])), pairs)
            if S and T]
    assert max(gaps) > 31 and min(gaps) < -31
    assert {30, 31, 32, 33} <= set(gaps) and {-30, -31, -32, -33} <= set(gaps)

    # cancellation to the last bits of operands of 23 bits, and to zero
    near = {S + T for S, T in pairs if S and T and max(abs(S), abs(T)) >= 1 << 22 and abs(S + T) <= 3}
    assert {-3, -1, 0, 1, 2} <= near
