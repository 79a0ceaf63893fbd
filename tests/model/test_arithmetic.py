import attn_model
from attn_model import Score, bf16_output, fp_add, normalizer, rne_shift, to_fixed, to_fp, weight_folder


def test_rne_shift_ties_to_even():
    assert [rne_shift(n, -1) for n in (1, 3, 5, 7, 6)] == [0, 2, 2, 4, 3]
    assert rne_shift(6, -2) == 2 and rne_shift(10, -2) == 2 and rne_shift(11, -2) == 3
    assert rne_shift(3, 2) == 12


def test_score_rounding():
    assert to_fp((1 << 24) + 1, 0) == Score(1 << 23, 1)
    assert to_fp((1 << 24) + 3, 0) == Score((1 << 23) + 2, 1)
    assert to_fp(-((1 << 25) - 1), 0) == Score(-(1 << 23), 2)
    total = fp_add(to_fp(1 << 23, 0), to_fp(1, -2))
    assert total == Score(1 << 23, 0)
    total = fp_add(to_fp((1 << 23) + 1, 0), to_fp(1, -1))
    assert total == Score((1 << 23) + 2, 0)


def test_fixed_point_range():
    assert to_fixed(to_fp(511 * 256 + 255, -8)) == ((1 << 17) - 1, False)
    assert to_fixed(to_fp(512, 0)) == ((1 << 17) - 1, True)
    assert to_fixed(to_fp(-512, 0)) == (-(1 << 17), False)
    assert to_fixed(to_fp(-512 * 512 - 1, -9)) == (-(1 << 17), True)
    assert to_fixed(to_fp(-3, -10)) == (-1, False)


def test_weights():
    one = 0x3F80
    largest = 0x3FFF
    weights = weight_folder([one] * 2 + [0] * 126, [one, largest] + [one] * 126, [0] * 128)
    assert weights.w[:3] == [32, 64, 0]
    assert weights.B == 254
    weights = weight_folder([largest] * 128, [largest] * 128, [0xBF80] * 128)
    assert weights.w == [127] * 128
    assert weights.T == -128 * 255 * 128


def test_recent_weights_and_rows():
    wq, Bq = attn_model.recent_query_weights([0x3FFF, 0x3F80, 0xBF00] + [0] * 125)
    assert (wq[:4], Bq) == ([127, 64, -32, 0], 127)
    r, E = attn_model.recent_row([0x3F80, 0x3F00, 0xC040, 0x0001] + [0] * 124)
    assert E == 128 and r[:4] == [512, 256, -1536, 0]
    assert attn_model.slices(-2040) == (-8, 0, 8)
    assert attn_model.slices(2047) == (7, 15, 15)


def test_normalizer_rounding_carry():
    outputs, lse = normalizer([3, -3, 0, 6] + [0] * 124, 0, 3, 0, 0, -28)
    assert outputs[:4] == [0x3F80, 0xBF80, 0x0000, 0x4000]
    outputs, lse = normalizer([3, -3, 0, 6] + [0] * 124, 0, 3, 5, 0, -23)
    assert outputs[:4] == [0x3F80, 0xBF80, 0x0000, 0x4000]


def test_normalizer_range():
    R = (1 << 37) // (1 << 18)
    assert bf16_output(1, R, 16, 115, 0) == 0x7F00
    assert bf16_output(1, R, 16, 116, 0) == 0x7F80
    assert bf16_output(1, R, 16, 118, 2) == 0x7F80
    assert bf16_output(-1, R, 16, -138, 0) == 0x8080
    assert bf16_output(-1, R, 16, -139, 0) == 0x8000
    assert bf16_output(-1, R, 16, -137, 2) == 0x8000


def test_normalizer_truncates_wide_running_sum():
    # L has 31 bits, so Ln keeps its top 19 and R comes from those alone
    L = (3 << 29) + (1 << 12) - 1
    Ln = L >> 12
    R = (1 << 37) // Ln
    outputs, lse = normalizer([Ln] + [0] * 127, 0, L, 3, 0, -13)
    assert outputs[0] == bf16_output(Ln, R, 30, -13, 3)
    assert outputs[0] == 0x3F80
    outputs, lse = normalizer([0] * 128, 0, L, 3, 0, 0)
    assert lse == 0x40B2B800


def test_log_sum_exp():
    assert normalizer([0] * 128, 0, 1 << 28, 0, 5, 0)[1] == 0x40A00000
    assert normalizer([0] * 128, 0, 1 << 27, 2, -3, 0)[1] == 0xC0000000
    assert normalizer([0] * 128, 0, 1 << 28, 0, 0, 0)[1] == 0x00000000
    assert normalizer([0] * 128, 0, 3 << 26, 0, 1, 0)[1] == 0x3F15C000
    assert normalizer([0] * 128, 0, 3 << 26, 0, 0, 0)[1] == 0xBED48000
    assert normalizer([0] * 128, 0, 3 << 29, 4, -6, 0)[1] == 0x3F15C000


def test_tables_have_no_ties():
    try:
        attn_model._rounded_table([2.5])
        raised = False
    except AssertionError:
        raised = True
    assert raised
    assert attn_model.EXP_TABLE[1] == 65359 and attn_model.LOG_TABLE[128] == 38336


def test_value_sums_by_hand():
    sums = attn_model.ValueSums()
    one, two, large = 0x3F80, 0x4000, 0x4980

    # first token sets X from its scale
    step = sums.step(32768, 0, attn_model.ValueToken(codes=[3] * 128, scale=one, zero=two | 0x8000))
    assert (step.e, sums.X, step.u, step.z) == (-26, -26, 1 << 25, -(1 << 26))
    assert sums.A[0] == 3 << 25 and sums.Z == -(1 << 26) and sums.V == (1 << 29) + (1 << 26) + 1

    # p = 1 has 15 leading zeros, which go into the exponent
    step = sums.step(1, 0, attn_model.ValueToken(codes=[1] * 128, scale=large, zero=0))
    assert (step.e, step.r, step.g, step.h, sums.X, step.u) == (-21, 5, 0, 5, -21, 1 << 25)
    assert sums.A[0] == (3 << 20) + (1 << 25) and sums.Z == -(1 << 21)
    assert sums.V == (1 << 24) + (1 << 21) + (1 << 29) + 1

    # a rise of the maximum lowers X, so the next token lands two places below its own exponent
    step = sums.step(32768, 3, attn_model.ValueToken(codes=[2] * 128, scale=one, zero=0))
    assert (step.e, step.r, step.h, sums.X, step.u) == (-26, 0, 0, -24, 1 << 23)
    assert sums.A[0] == (3 << 20) + (1 << 25) + (2 << 23)

    # the bound's guard
    sums.V = 1 << 32
    step = sums.step(32768, 0, attn_model.ValueToken(codes=[0] * 128, scale=one, zero=0))
    assert (step.r, step.g, step.h, sums.X, step.u) == (0, 1, 1, -23, 1 << 22)
    assert sums.V == (1 << 31) + (1 << 26) + 1 and sums.A[0] == ((3 << 20) + (1 << 25) + (2 << 23)) >> 1

    # a token without an exponent adds only the rounding unit
    step = sums.step(0, 0, attn_model.ValueToken(codes=[15] * 128, scale=large, zero=large))
    assert (step.e, step.h, sums.X, step.u, step.z) == (None, 0, -23, 0, 0)
    assert sums.V == (1 << 31) + (1 << 26) + 2

    # a zero far above the scale sets the exponent
    step = sums.step(32768, 0, attn_model.ValueToken(codes=[1] * 128, scale=one, zero=large))
    assert (step.e, step.r, step.g, step.h, sums.X, step.u, step.z) == (-10, 13, 0, 13, -10, 1 << 9, 1 << 29)
    assert sums.A[0] == 3264 + 512 and sums.Z == (1 << 29) - 128
    assert sums.V == (1 << 29) + (1 << 18) + (1 << 14) + 1

    # a recent row takes its exponent from E
    row = [1024, -2040] + [0] * 126
    step = sums.step(32768, 0, attn_model.ValueToken(row=row, E=150))
    assert (step.e, step.r, step.g, step.h, sums.X, step.u, step.z) == (-7, 3, 0, 3, -7, 1 << 19, 0)
    assert sums.A[:3] == [472 + (1 << 29), 472 - 2040 * (1 << 19), 472] and sums.Z == (1 << 26) - 16
    assert sums.V == (1 << 30) + (1 << 26) + (1 << 15) + (1 << 11) + 1
