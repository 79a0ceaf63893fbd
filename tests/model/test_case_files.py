import os

import attn_model
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


def read_file(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER, path
    assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:]), path
    words = [int(line, 16) for line in lines[1:]]
    assert words[0] == len(words) - 1, path
    return words[1:]


def test_files_match_generator_and_model():
    for name, build in gen_cases.CASES.items():
        beats_in = read_file(os.path.join(CASES, f"{name}.in.hex"), 67)
        beats_out = read_file(os.path.join(CASES, f"{name}.out.hex"), 33)
        assert len(beats_in) < 40000, name
        assert all(word >> 265 == 0 for word in beats_in) and all(word >> 130 == 0 for word in beats_out), name

        beats = build()
        assert gen_cases.input_words(beats) == beats_in, name

        stream = [(word & ((1 << 256) - 1), (word >> 256) & 0xFF, (word >> 264) & 1) for word in beats_in]
        results = attn_model.run_stream(stream)
        assert gen_cases.output_words(results) == beats_out, name
        assert len(beats_out) == 17 * sum(word >> 264 for word in beats_in), name
        assert [word >> 129 for word in beats_out] == ([0] * 16 + [1]) * len(results), name


def test_cases_cover_the_listed_conditions():
    extremes = attn_model.run_stream(gen_cases.case_extremes())
    assert max(result.tokens for result in extremes) >= 64 * 32
    assert any("score saturated" in result.errors for result in extremes)
    malformed = attn_model.run_stream(gen_cases.case_malformed())
    reasons = {reason for result in malformed for reason in result.errors}
    for reason in ("segment ends early", "reserved kind", "quantized group after a recent group",
                   "seventeenth recent group", "recent count 0", "recent count 9",
                   "sequence does not begin with a query", "query segment ends early",
                   "query segment that is not the first", "beat without a start bit after a complete segment",
                   "group input infinite or NaN", "query element infinite or NaN"):
        assert reason in reasons, reason
