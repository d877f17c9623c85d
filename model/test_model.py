# ============================================================================
# test_model.py : tests of the aligner reference model
# ============================================================================

import numpy as np
import pytest

from model import aligner_model as model
from model import gen_vectors

T = model.term_index


def diagonal_accumulators(diagonal, rhs=(0,) * 6, residual=0):
    accumulators = [0] * model.TERMS
    for i in range(6):
        accumulators[T(i, i)] = diagonal[i]
        accumulators[T(i, 6)] = rhs[i]
    accumulators[T(6, 6)] = residual
    return accumulators


def accumulators_from_system(matrix, rhs):
    accumulators = [0] * model.TERMS
    for i in range(6):
        for j in range(i, 6):
            accumulators[T(i, j)] = int(matrix[i][j])
        accumulators[T(i, 6)] = int(rhs[i])
    return accumulators


# ============================================================================
# Integer helpers
# ============================================================================

def test_saturation_limits():
    assert model.sat40((1 << 39) - 1) == (1 << 39) - 1
    assert model.sat40(1 << 39) == (1 << 39) - 1
    assert model.sat40(-(1 << 39)) == -(1 << 39)
    assert model.sat40(-(1 << 39) - 1) == -(1 << 39)
    assert model.sat32(1 << 40) == 0x7FFFFFFF
    assert model.sat32(-(1 << 40)) == -0x80000000
    assert model.sat24(0x800000) == 0x7FFFFF
    assert model.sat24(-0x800001) == -0x800000
    assert model.sat24(-5) == -5


def test_mul_rounds_toward_minus_infinity():
    assert model.mul(3, 1 << 23, 24) == 1
    assert model.mul(-3, 1 << 23, 24) == -2
    assert model.mul(-1, 1, 24) == -1
    assert model.mul(-(1 << 39), (1 << 33) - 1, 46) == -(1 << 26)
    with pytest.raises(AssertionError):
        model.mul(1 << 39, 1, 24)
    with pytest.raises(AssertionError):
        model.mul(1, 1 << 33, 24)


def test_record_layout():
    record = model.pack_record((1, -1, 2, -2, 0x7FFF, -0x8000), 0xABC)
    assert f"{record:032x}" == "00000abc80007ffffffe0002ffff0001"
    assert model.unpack_record(record) == ((1, -1, 2, -2, 0x7FFF, -0x8000), 0xABC)


def test_twos_complement_encoding():
    assert model.to_unsigned(-1, 24) == 0xFFFFFF
    assert model.to_unsigned(-(1 << 47), 48) == 0x800000000000
    assert model.to_signed(0x800000, 24) == -0x800000
    assert model.to_signed(0x7FFFFF, 24) == 0x7FFFFF


# ============================================================================
# Pass 1
# ============================================================================

def test_error_range():
    assert model.pixel_error(4095, 0) == 4095
    assert model.pixel_error(0, 4095) == -4095
    assert model.pixel_error(100, 100) == 0


@pytest.mark.parametrize("error, expected", [
    (0, 0), (7, 0), (-7, 0), (8, 1), (-8, 1), (15, 1), (16, 2),
    (4087, 510), (4088, 511), (4095, 511), (-4095, 511),
])
def test_bin_edges(error, expected):
    assert model.error_bin(error) == expected


def test_histogram_counts_magnitudes():
    counts = model.histogram([0, 7, -7, 8, -4095, 4095, 100])
    assert counts[0] == 3 and counts[1] == 1 and counts[12] == 1 and counts[511] == 2
    assert sum(counts) == 7


# ============================================================================
# Median, scale and reciprocal
# ============================================================================

def test_median_at_exactly_1024():
    counts = [0] * model.BINS
    counts[0] = 1024
    counts[9] = 1024
    assert model.median_bin(counts) == 0


def test_median_one_short_of_1024():
    counts = [0] * model.BINS
    counts[0] = 1023
    counts[9] = 1025
    assert model.median_bin(counts) == 9


def test_median_reached_across_bins():
    counts = [0] * model.BINS
    counts[3] = 1000
    counts[7] = 23
    counts[8] = 1
    counts[511] = 1024
    assert model.median_bin(counts) == 8


def test_median_needs_enough_errors():
    with pytest.raises(ValueError):
        model.median_bin([1] * model.BINS)


@pytest.mark.parametrize("median, scale_floor, expected", [
    (0, 0, 47), (0, 8, 47), (0, 100, 100), (12, 0, 1186),
    (511, 0, 48537), (511, 0xFFFF, 0xFFFF), (0, 0x10030, 48),
])
def test_scale(median, scale_floor, expected):
    assert model.scale(median, scale_floor) == expected


def test_scale_floor_of_zero_never_gives_zero():
    for median in range(model.BINS):
        raw = ((8 * median + 4) * 6073 + 256) >> 9
        assert model.scale(median, 0) == raw >= 47


def test_scale_is_bin_centre_times_gain():
    for median in range(model.BINS):
        exact = 1.4826 * (8 * median + 4) * 8
        assert abs(model.scale(median, 0) - exact) <= 2 + exact * 1e-4


@pytest.mark.parametrize("scale_value, expected", [
    (1, (1 << 24) - 1), (2, 1 << 23), (3, 5592405), (47, 356962), (64, 1 << 18), (48537, 345),
])
def test_reciprocal(scale_value, expected):
    assert model.reciprocal(scale_value) == expected


# ============================================================================
# Weight
# ============================================================================

@pytest.mark.parametrize("error, expected", [
    (0, 0), (1, 1), (-1, 1), (62, 62), (63, 63), (64, 63), (-64, 63), (4095, 63),
])
def test_weight_index_at_unit_scale(error, expected):
    # S = 64 is 8 LSB, so the index is |e| itself until the clamp
    assert model.weight_index(error, model.reciprocal(64)) == expected


@pytest.mark.parametrize("error, expected", [(5, 6), (37, 50), (47, 63), (48, 63), (-47, 63)])
def test_weight_index_rounding(error, expected):
    assert model.weight_index(error, model.reciprocal(47)) == expected


def test_weight_index_largest_product_clamps():
    assert model.weight_index(-4095, (1 << 24) - 1) == 63


def test_weighted_values():
    vector = (1, -1, 32767, -32768, 0, 100, -4095)
    assert model.weighted_values(0xFFFF, vector) == [0, -1, 32766, -32768, 0, 99, -4095]
    assert model.weighted_values(0x8000, (3, -3, 1, -1, 0, 0, 0)) == [1, -2, 0, -1, 0, 0, 0]
    assert model.weighted_values(0, vector) == [0] * 7


def test_huber_table_knee():
    table = gen_vectors.huber_table()
    assert table[:11] == [0xFFFF] * 11
    assert table[11] == 61319
    assert table[63] < table[11]


def test_tukey_table_limit():
    table = gen_vectors.tukey_table()
    assert table[0] == 65513
    assert table[36] > 0
    assert table[37:] == [0] * 27


# ============================================================================
# Accumulation
# ============================================================================

def test_term_numbering():
    assert [T(*pair) for pair in model.TERM_PAIRS] == list(range(28))
    assert model.TERM_PAIRS[:8] == [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (0, 6), (1, 1)]
    assert [T(i, 6) for i in range(6)] == [6, 12, 17, 21, 24, 26]
    assert [T(i, i) for i in range(7)] == [0, 7, 13, 18, 22, 25, 27]


def test_accumulate_one_pixel():
    # e = 8 at S = 64 selects entry 8, which alone is nonzero (0.5)
    weights = [0] * 64
    weights[8] = 0x8000
    accumulators = model.accumulate([(1, 2, 3, 4, 5, 6)], [8], weights, model.reciprocal(64))
    assert accumulators[T(0, 0)] == 0
    assert accumulators[T(1, 1)] == 2
    assert accumulators[T(1, 2)] == 3
    assert accumulators[T(1, 6)] == 8
    assert accumulators[T(3, 5)] == 12
    assert accumulators[T(5, 6)] == 24
    assert accumulators[T(6, 6)] == 32


def test_accumulate_matches_vectorized_sum():
    rng = np.random.default_rng(11)
    gradients = rng.integers(-32768, 32768, size=(model.PIXELS, 6))
    errors = rng.integers(-4095, 4096, size=model.PIXELS)
    weights = [int(value) for value in rng.integers(0, 65536, size=64)]
    reciprocal_value = model.reciprocal(900)
    accumulators = model.accumulate([tuple(int(x) for x in row) for row in gradients],
                                    [int(e) for e in errors], weights, reciprocal_value)

    vectors = np.column_stack([gradients, errors]).astype(np.int64)
    index = np.minimum((np.abs(errors) * reciprocal_value) >> 18, 63)
    weighted = (np.array(weights, dtype=np.int64)[index][:, None] * vectors) >> 16
    expected = [int(np.sum(weighted[:, i] * vectors[:, j])) for i, j in model.TERM_PAIRS]
    assert accumulators == expected


# ============================================================================
# Exponent
# ============================================================================

@pytest.mark.parametrize("value, expected", [
    (0, 0), ((1 << 30) - 1, 0), (1 << 30, 1), (-(1 << 30), 0), (-(1 << 30) - 1, 1),
    (1 << 41, 12), ((1 << 47) - 1, 17), (-(1 << 47), 17),
])
def test_exponent_edges(value, expected):
    accumulators = [0] * model.TERMS
    accumulators[T(4, 6)] = value
    assert model.exponent(accumulators) == expected


def test_exponent_ignores_residual():
    accumulators = [0] * model.TERMS
    accumulators[27] = (1 << 47) - 1
    assert model.exponent(accumulators) == 0


# ============================================================================
# Solver
# ============================================================================

def test_solve_diagonal_exact():
    # D = 2^20 normalizes to 2^31, so r = 2^32 and x = b * 16 exactly
    rhs = (1 << 20, -(1 << 20), 3 << 19, 0, 5 << 18, -(7 << 17))
    solution = model.solve(diagonal_accumulators([1 << 20] * 6, rhs), 0, 0)
    assert not solution.singular and solution.exponent == 0
    assert solution.x == [value * 16 for value in rhs]
    assert model.update_parameters(solution) == [65536, -65536, 98304, 0, 81920, -57344]


def test_solve_regularization_is_shifted():
    # diagonal 2^31 needs sh = 2, so LAMBDA 3 vanishes and LAMBDA 4 adds 1
    accumulators = diagonal_accumulators([1 << 31] * 6)
    assert model.solve(accumulators, 3, 0).pivots == [1 << 29] * 6
    assert model.solve(accumulators, 4, 0).pivots == [(1 << 29) + 1] * 6


def test_solve_output_saturates():
    rhs = (1 << 29, -(1 << 29), 0, 0, 0, 0)
    solution = model.solve(diagonal_accumulators([1] * 6, rhs), 0, 0)
    assert solution.x[0] == (1 << 39) - 1
    assert solution.x[1] == -(1 << 39)
    assert model.update_parameters(solution)[:3] == [0x7FFFFF, -0x800000, 0]


def test_solve_factor_saturates():
    # L[1][0] = 200 exceeds Q8.24 and clamps near 128, so D[1] is 24401 and not 10000
    accumulators = diagonal_accumulators([1, 50000, 1 << 20, 1 << 20, 1 << 20, 1 << 20])
    accumulators[T(0, 1)] = 200
    solution = model.solve(accumulators, 0, 0)
    assert solution.pivots[:2] == [1, 24401]


def test_solve_two_by_two_by_hand():
    # A = [[4, 2], [2, 3]] * 2^20, b = [2, 1] * 2^20 gives x = [0.5, 0]
    accumulators = diagonal_accumulators([4 << 20, 3 << 20, 1 << 20, 1 << 20, 1 << 20, 1 << 20],
                                         (2 << 20, 1 << 20, 0, 0, 0, 0))
    accumulators[T(0, 1)] = 2 << 20
    solution = model.solve(accumulators, 0, 0)
    assert solution.pivots[:2] == [4 << 20, 2 << 20]
    assert solution.x[:2] == [1 << 23, 0]


def test_singular_zero_system():
    solution = model.solve([0] * model.TERMS, 0, 0)
    assert solution.singular and solution.pivots == [0]
    assert model.update_parameters(solution) == [0] * 6


def test_regularization_rescues_zero_system():
    solution = model.solve([0] * model.TERMS, 1000, 0)
    assert not solution.singular and solution.x == [0] * 6


def test_singular_at_equal_floor():
    accumulators = diagonal_accumulators([1000] * 6, (1000,) * 6)
    assert model.solve(accumulators, 0, 1000).singular
    solution = model.solve(accumulators, 0, 999)
    # r = floor(2^41 / 1000) drops 0.55, so the quotient lands one LSB below 1.0
    assert not solution.singular and solution.x == [(1 << 24) - 1] * 6


def test_singular_floor_is_shifted():
    accumulators = diagonal_accumulators([1 << 31] * 6)
    assert model.solve(accumulators, 0, 1 << 31).singular
    assert not model.solve(accumulators, 0, (1 << 31) - 4).singular


def test_singular_negative_pivot():
    accumulators = diagonal_accumulators([1 << 10] * 6)
    accumulators[T(2, 3)] = 1 << 11
    solution = model.solve(accumulators, 0, 0)
    assert solution.singular and len(solution.pivots) == 4 and solution.pivots[3] < 0


def test_singular_still_reports_exponent_and_residual():
    accumulators = [0] * model.TERMS
    accumulators[T(0, 6)] = 1 << 35
    accumulators[27] = 2048 * 100
    solution = model.solve(accumulators, 0, 0)
    assert solution.singular and solution.exponent == 6
    assert model.residual(accumulators) == 100


@pytest.mark.parametrize("value, expected", [(0, 0), (2047, 0), (2048 * 100, 100),
                                             (65535 << 11, 65535), (1 << 27, 65535)])
def test_residual(value, expected):
    accumulators = [0] * model.TERMS
    accumulators[27] = value
    assert model.residual(accumulators) == expected


def random_system(rng, smallest, largest):
    while True:
        basis = rng.normal(size=(10, 6))
        matrix = basis.T @ basis + 0.3 * np.eye(6)
        if np.linalg.cond(matrix) < 100:
            break
    magnitude = 2.0 ** rng.integers(smallest, largest + 1)
    matrix = np.round(matrix * magnitude / np.abs(matrix).max())
    solution = rng.normal(size=6) * 10 ** rng.uniform(-1, 1.5)
    rhs = matrix @ solution
    peak = np.abs(rhs).max()
    if peak > 2.0 ** 40:
        rhs *= 2.0 ** 40 / peak
    rhs = np.round(rhs)
    regularization = int(rng.integers(0, min(magnitude / 100, 2 ** 32)))
    return matrix, rhs, regularization


def worst_solve_error(seed, smallest, largest, count=300):
    rng = np.random.default_rng(seed)
    worst = 0.0
    exponents = set()
    for _ in range(count):
        matrix, rhs, regularization = random_system(rng, smallest, largest)
        solution = model.solve(accumulators_from_system(matrix, rhs), regularization, 0)
        assert not solution.singular
        expected = np.linalg.solve(matrix + regularization * np.eye(6), rhs)
        fixed = np.array(solution.x, dtype=float) / 2 ** 24
        worst = max(worst, np.linalg.norm(fixed - expected) / np.linalg.norm(expected))
        exponents.add(solution.exponent)
    return worst, exponents


SOLVE_TOLERANCE = 1e-5


def test_fixed_point_solve_matches_float():
    # largest term 2^30 to 2^41, condition number below 100
    worst, exponents = worst_solve_error(5, 30, 41)
    assert worst < SOLVE_TOLERANCE
    assert min(exponents) <= 1 and max(exponents) >= 11


def test_fixed_point_solve_of_small_system():
    # The exponent never shifts left, so a system whose largest term is near
    # 2^16 is solved at the resolution of its integer words.
    worst, exponents = worst_solve_error(6, 16, 17)
    assert exponents == {0}
    assert worst < 1e-2


# ============================================================================
# Cases and workload
# ============================================================================

@pytest.fixture(scope="module")
def cases():
    return {case.name: case for case in gen_vectors.build_cases()}


@pytest.fixture(scope="module")
def track():
    return gen_vectors.workload_track()


def test_workload_converges(track):
    _, _, errors = track
    assert errors[0] > 3.0
    assert all(later < earlier for earlier, later in zip(errors, errors[1:]))
    assert errors[-1] < 0.05


def test_workload_solve_matches_float(track):
    case, _, _ = track
    for result in case.results:
        accumulators = result.accumulators
        shift = result.exponent
        words = [value >> shift for value in accumulators]
        matrix = np.array([[words[T(min(i, j), max(i, j))] for j in range(6)] for i in range(6)], dtype=float)
        matrix += (case.config.regularization >> shift) * np.eye(6)
        rhs = np.array([words[T(i, 6)] for i in range(6)], dtype=float)
        expected = np.linalg.solve(matrix, rhs)
        # the converged updates are small, so the bound is absolute, 16 LSB of Q16.24
        fixed = np.array(result.solution.x, dtype=float) / 2 ** 24
        assert np.all(np.abs(fixed - expected) <= 16 / 2 ** 24)
        assert np.all(np.abs(np.array(result.parameters) - expected * 2 ** 16) < 1)


def test_tukey_update_improves_alignment(cases, track):
    _, problem, errors = track
    result = cases["tukey"].results[0]
    update = [scale * value / 65536 for scale, value in zip(problem.column_scale, result.parameters)]
    after = problem.alignment_error(gen_vectors.compose_inverse([0.0] * 6, update))
    assert after < 0.2 * errors[0]


def test_case_list(cases):
    assert sorted(cases) == sorted([
        "workload", "tukey", "zero_error", "bin0_1023", "bin0_1024", "bin0_1025",
        "max_error", "one_bin", "singular", "flat_floor", "large", "collinear", "floor_equal"])
    for case in cases.values():
        expected_singular = case.name in ("singular", "flat_floor", "floor_equal")
        assert all(result.singular == expected_singular for result in case.results)
    assert len(cases["workload"].results) == 3


def test_case_bins(cases):
    for count in (1023, 1024, 1025):
        result = cases[f"bin0_{count}"].results[0]
        assert result.histogram[0] == count
        assert result.median == (1 if count == 1023 else 0)
    zero = cases["zero_error"].results[0]
    assert set(zero.errors) == {0} and zero.residual == 0 and zero.scale == 47


def test_case_extremes(cases):
    maximum = cases["max_error"].results[0]
    assert set(maximum.errors) == {4095, -4095}
    assert maximum.median == 511 and maximum.residual == 65535
    one = cases["one_bin"].results[0]
    assert set(one.errors) == {100, -100} and one.median == 12
    assert cases["large"].results[0].exponent > 10
    tukey = cases["tukey"]
    assert tukey.weights == gen_vectors.tukey_table()


def test_case_flat_floor(cases):
    result = cases["flat_floor"].results[0]
    assert result.exponent == 0
    assert 0 < result.solution.pivots[0] <= 100000


def test_case_floor_equal(cases):
    case = cases["floor_equal"]
    result = case.results[0]
    floor_shifted = case.config.pivot_floor >> result.exponent
    assert result.exponent > 0 and len(result.solution.pivots) == 6
    assert result.solution.pivots[-1] == floor_shifted
    assert all(pivot > floor_shifted for pivot in result.solution.pivots[:-1])
    assert floor_shifted >> 27 == 1

    # one step of floor' lower and the solve runs through
    lowered = (floor_shifted - 1) << result.exponent
    assert not model.solve(result.accumulators, case.config.regularization, lowered).singular


def factor_bit_set(monkeypatch, call, bit):
    # sat32 forms only the factors, which the solve takes in the order
    # L10 L20 L30 L40 L50 L21 L31 L41 L51 L32 L42 L52 L43 L53 L54
    original = model.sat32
    calls = []

    def patched(value):
        result = original(value)
        calls.append(result)
        if len(calls) == call + 1:
            result = model.to_signed(model.to_unsigned(result, 32) | (1 << bit), 32)
        return result

    monkeypatch.setattr(model, "sat32", patched)
    return calls


def test_case_collinear(cases, monkeypatch):
    case = cases["collinear"]
    result = case.results[0]
    assert not result.singular
    assert result.solution.pivots[4] < result.solution.pivots[0] >> 8
    assert all(abs(value) < 0x7FFFFF for value in result.parameters)

    # L40 and L42 have bit 1 clear, and setting it moves the update
    for call in (3, 10):
        calls = factor_bit_set(monkeypatch, call, 1)
        solution = model.solve(result.accumulators, case.config.regularization, case.config.pivot_floor)
        assert not calls[call] & 2
        assert model.update_parameters(solution) != result.parameters
        monkeypatch.undo()


def test_committed_vectors_are_current():
    assert gen_vectors.main(["--check"]) == 0


def test_file_format(tmp_path):
    case = gen_vectors.one_bin_case(gen_vectors.tracking_problem())
    gen_vectors.write_case(case, tmp_path)
    widths = {"config.hex": (4, 8), "weights.hex": (64, 4), "template.hex": (2048, 32),
              "samples.hex": (2048, 3), "expect.hex": (40, 12)}
    for name, (count, digits) in widths.items():
        lines = (tmp_path / "one_bin" / name).read_text().splitlines()
        assert lines[0] == gen_vectors.HEADER
        assert len(lines) == count + 1
        assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:])
