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
    outputs, lse = normalizer([3, -3, 0, 6] + [0] * 124, 0, 3, 0, 0, -16)
    assert outputs[:4] == [0x3F80, 0xBF80, 0x0000, 0x4000]


def test_normalizer_range():
    R = (1 << 37) // (1 << 18)
    assert bf16_output(1, R, 16, 127) == 0x7F00
    assert bf16_output(1, R, 16, 128) == 0x7F80
    assert bf16_output(-1, R, 16, -126) == 0x8080
    assert bf16_output(-1, R, 16, -127) == 0x8000


def test_log_sum_exp():
    assert normalizer([0] * 128, 0, 1 << 16, 0, 5, 0)[1] == 0x40A00000
    assert normalizer([0] * 128, 0, 1 << 15, 2, -3, 0)[1] == 0xC0000000
    assert normalizer([0] * 128, 0, 1 << 16, 0, 0, 0)[1] == 0x00000000
    assert normalizer([0] * 128, 0, 3 << 14, 0, 1, 0)[1] == 0x3F15C000
    assert normalizer([0] * 128, 0, 3 << 14, 0, 0, 0)[1] == 0xBED48000


def test_tables_have_no_ties():
    try:
        attn_model._rounded_table([2.5])
        raised = False
    except AssertionError:
        raised = True
    assert raised
    assert attn_model.EXP_TABLE[1] == 65359 and attn_model.LOG_TABLE[128] == 38336
