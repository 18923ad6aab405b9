# ============================================================================
# test_model  Self-test of the reference model and its vectors
# ============================================================================
import dataclasses
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_vectors
import ljd_model as model

# First 32 chips for c_init = 0, from x1 advanced 1600 steps by matrix power
GOLD_ZERO_INIT = 0x021A127A


# ----------------------------------------------------------------------------
# Gold sequence
# ----------------------------------------------------------------------------
def shift_register_chips(taps, state, start, length):
    step = numpy.zeros((31, 31), dtype=numpy.int64)
    for i in range(30):
        step[i, i + 1] = 1
    for tap in taps:
        step[30, tap] = 1

    power = numpy.eye(31, dtype=numpy.int64)
    base = step.copy()
    count = start
    while count:
        if count & 1:
            power = (power @ base) % 2
        base = (base @ base) % 2
        count >>= 1

    state = (power @ numpy.array(state)) % 2
    chips = []
    for _ in range(length):
        chips.append(int(state[0]))
        state = (step @ state) % 2
    return chips


def test_gold_zero_init():
    chips = model.gold_sequence(0, 32)
    assert int("".join(map(str, chips)), 2) == GOLD_ZERO_INIT


def test_gold_against_matrix_power():
    for c_init in (0, 1, 0x2AAAAAAA, 0x7FFFFFFF, gen_vectors.dmrs_c_init(1, 2, 1)):
        x1 = shift_register_chips((0, 3), [1] + [0] * 30, model.GOLD_OFFSET, 64)
        x2 = shift_register_chips((0, 1, 2, 3), [(c_init >> i) & 1 for i in range(31)],
                                  model.GOLD_OFFSET, 64)
        expected = [a ^ b for a, b in zip(x1, x2)]
        assert model.gold_sequence(c_init, 64) == expected, hex(c_init)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------
def test_reciprocal_bounds():
    # R reaches 2^14 itself for D of 65533 to 65535, one below the open bound
    # that a quick reading of floor(2^30 / D) suggests.
    for d in range(1 << 15, 1 << 16):
        s, normalized, r, t = model.reciprocal(d)
        assert (s, normalized, t) == (16, d, 10)
        assert (1 << 14) <= r <= (1 << 15)
        assert (r == 1 << 14) == (d >= 65533)
        assert r * d <= (1 << 30) < (r + 1) * d

    for det in [1, 2, 3, 32767, 32768, 65535, (1 << 30) - 1, 1 << 30, 32767 * 32767]:
        s, normalized, r, t = model.reciprocal(det)
        assert 1 <= s <= 31
        assert (1 << 15) <= normalized < (1 << 16)
        assert t == max(26 - s, 0)


# ----------------------------------------------------------------------------
# LLR signs at high SNR
# ----------------------------------------------------------------------------
def test_llr_signs_per_modulation():
    for mod_order in range(4):
        builder = gen_vectors.Builder(f"signs {model.MODULATIONS[mod_order]}", 900 + mod_order, 4)
        builder.estimate(0, 0, 10)
        builder.detection(0, 3, 0, 10, mod_order)
        _, _, _, results = builder.evaluate()
        errors, checked = builder.check_signs(results)
        assert checked == 2 * 120 * 16
        assert errors == 0, f"{model.MODULATIONS[mod_order]}: {errors} wrong signs"


def test_demapper_levels():
    assert model.demap_axis(1931, 0, 6) == [30]
    assert model.demap_axis(-3 * 864, 1, 6) == [-32, -14]
    assert model.demap_axis(5 * 421, 2, 0) == [31, -32, 31]
    assert model.demap_axis(-9 * 209, 3, 6) == [-30, -4, 9, -4]


# ----------------------------------------------------------------------------
# Combining
# ----------------------------------------------------------------------------
def test_combining():
    assert model.combine([31, -32, 5, 0], [31, -32, -3, 0]) == [31, -32, 2, 0]
    assert model.combine([20, -20], [20, -20]) == [31, -32]

    merge = model.MergeBuffer()
    merge.first(0, [[10] * 16, [-7] * 16])
    merge.first(1, [[1] * 16])
    assert merge.second(0, [[12] * 16, [-30] * 16]) == [[22] * 16, [-32] * 16]
    assert merge.second(1, [[2] * 16]) == [[3] * 16]

    merge.void_first(0)
    assert merge.second(0, [[5] * 16]) is None
    merge.first(0, [[4] * 16])
    assert merge.second(0, [[4] * 16]) == [[8] * 16]

    merge.first(1, [[9] * 16])
    merge.void_second(1)
    merge.first(1, [[-1] * 16])
    assert merge.second(1, [[-1] * 16]) == [[-2] * 16]


def test_zero_prb_occasions():
    reference = model.Reference([])
    void_first = model.Job(kind=model.KIND_DETECTION, first_re=0, first_prb=300, prb_count=0,
                           job_id=1, occasion=model.FIRST, half=0)
    zero_second = model.Job(kind=model.KIND_DETECTION, first_re=0, first_prb=0, prb_count=0,
                            job_id=2, occasion=model.SECOND, half=0)
    outcomes = [result.outcome for result in reference.run([void_first.encode(),
                                                            zero_second.encode()])]
    assert outcomes == ["void first", "zero"]
    assert reference.merge.state[0] == model.MergeBuffer.IDLE

    zero_first = model.Job(kind=model.KIND_DETECTION, first_re=12, first_prb=0, prb_count=0,
                           job_id=3, occasion=model.FIRST, half=1)
    reference.run_job(2, zero_first.encode())
    assert reference.merge.state[1] == model.MergeBuffer.DISCARD
    reference.run_job(3, dataclasses.replace(zero_second, first_re=12, half=1, job_id=4).encode())
    assert reference.merge.state[1] == model.MergeBuffer.IDLE
    assert reference.status() == 2


def test_late_behind_newest():
    reference = model.Reference([])
    zero = model.Job(kind=model.KIND_DETECTION, first_re=800, first_prb=0, prb_count=0, job_id=1)
    behind = dataclasses.replace(zero, first_re=799, prb_count=1, job_id=2)
    level = dataclasses.replace(zero, job_id=3)
    outcomes = [result.outcome for result in reference.run([zero.encode(), behind.encode(),
                                                            level.encode()])]
    assert outcomes == ["zero", "late", "zero"]
    assert reference.status() == 1


def test_llr_word_layout():
    fields = [0] * 16
    fields[8 * 1 + 7] = -1
    fields[0] = 1
    word = model.pack_llr(fields)
    assert word == (0x3F << 90) | 1
    assert model.unpack_llr(word) == fields


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------
def test_cases_match_model():
    folders = sorted(path.parent for path in gen_vectors.CASES.glob("*/jobs.hex"))
    assert [folder.name for folder in folders] == sorted(gen_vectors.SCENARIOS)
    for folder in folders:
        assert gen_vectors.check_case(folder), folder.name

    small = gen_vectors.CASES / "small"
    assert model.read_hex(small / "llr_shift4.hex") != model.read_hex(small / "llr.hex")


# ----------------------------------------------------------------------------
# Direct run
# ----------------------------------------------------------------------------
def main():
    passed = 0
    failed = 0
    for name, function in list(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            function()
            passed += 1
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
