# ============================================================================
# aligner_model.py : bit-exact model of the aligner datapath
# ============================================================================

from dataclasses import dataclass, field

PIXELS = 2048
BINS = 512
MEDIAN_COUNT = 1024
WEIGHT_ENTRIES = 64
PARAMETERS = 6
VECTOR_LENGTH = 7
TERMS = 28
SCALE_GAIN = 6073
EXPONENT_MAX = 17
SOLVER_LIMIT = 1 << 30
RESIDUAL_MAX = 65535


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat40(value):
    return saturate(value, 40)


def sat32(value):
    return saturate(value, 32)


def sat24(value):
    return saturate(value, 24)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), value
    return value & ((1 << bits) - 1)


def mul(x, y, shift):
    # Python's >> on a negative int rounds toward minus infinity, as >>> does
    assert -(1 << 39) <= x < (1 << 39), x
    assert -(1 << 33) <= y < (1 << 33), y
    assert shift == 24 or 8 <= shift <= 46, shift
    return (x * y) >> shift


# ============================================================================
# Pixel record
# ============================================================================

def pack_record(gradient, template):
    assert len(gradient) == PARAMETERS and 0 <= template < 4096
    record = template << 96
    for index, value in enumerate(gradient):
        record |= to_unsigned(value, 16) << (16 * index)
    return record


def unpack_record(record):
    gradient = tuple(to_signed(record >> (16 * index), 16) for index in range(PARAMETERS))
    template = (record >> 96) & 0xFFF
    return gradient, template


# ============================================================================
# Pass 1
# ============================================================================

def pixel_error(sample, template):
    assert 0 <= sample < 4096 and 0 <= template < 4096
    return sample - template


def error_bin(error):
    return abs(error) >> 3


def histogram(errors):
    counts = [0] * BINS
    for error in errors:
        counts[error_bin(error)] += 1
    return counts


# ============================================================================
# Median, scale and reciprocal
# ============================================================================

def median_bin(counts):
    running = 0
    for index, count in enumerate(counts):
        running += count
        if running >= MEDIAN_COUNT:
            return index
    raise ValueError("histogram holds fewer than 1,024 errors")


def scale(median, scale_floor):
    raw = ((8 * median + 4) * SCALE_GAIN + 256) >> 9
    return max(raw, scale_floor & 0xFFFF, 1)


def reciprocal(scale_value):
    assert 1 <= scale_value < (1 << 16)
    return min((1 << 24) // scale_value, (1 << 24) - 1)


# ============================================================================
# Weight
# ============================================================================

def weight_index(error, reciprocal_value):
    return min((abs(error) * reciprocal_value) >> 18, WEIGHT_ENTRIES - 1)


def weighted_values(weight, vector):
    assert 0 <= weight < (1 << 16)
    return [(weight * value) >> 16 for value in vector]


# ============================================================================
# Accumulation
# ============================================================================

TERM_PAIRS = [(i, j) for i in range(VECTOR_LENGTH) for j in range(i, VECTOR_LENGTH)]


def term_index(i, j):
    assert 0 <= i <= j < VECTOR_LENGTH
    return i * 7 - i * (i - 1) // 2 + (j - i)


def accumulate(gradients, errors, weights, reciprocal_value):
    accumulators = [0] * TERMS
    for gradient, error in zip(gradients, errors):
        vector = (*gradient, error)
        weight = weights[weight_index(error, reciprocal_value)]
        weighted = weighted_values(weight, vector)
        for term, (i, j) in enumerate(TERM_PAIRS):
            accumulators[term] += weighted[i] * vector[j]
    for value in accumulators:
        assert -(1 << 47) <= value < (1 << 47)
    return accumulators


# ============================================================================
# Solver
# ============================================================================

@dataclass
class Solution:
    exponent: int
    singular: bool
    x: list
    pivots: list = field(default_factory=list)


def exponent(accumulators):
    for shift in range(EXPONENT_MAX + 1):
        if all(-SOLVER_LIMIT <= value >> shift < SOLVER_LIMIT
               for value in accumulators[:TERMS - 1]):
            return shift
    raise ValueError("accumulator outside 48 bits")


def solve(accumulators, regularization, pivot_floor):
    shift = exponent(accumulators)
    words = [value >> shift for value in accumulators]
    regularization_shifted = (regularization & 0xFFFFFFFF) >> shift
    floor_shifted = (pivot_floor & 0xFFFFFFFF) >> shift

    # system matrix and right-hand side
    size = PARAMETERS
    matrix = [[words[term_index(min(i, j), max(i, j))] for j in range(size)] for i in range(size)]
    for i in range(size):
        matrix[i][i] += regularization_shifted
    rhs = [words[term_index(i, 6)] for i in range(size)]

    # factorization
    factor = [[0] * size for _ in range(size)]
    scaled = [[0] * size for _ in range(size)]
    pivots = [0] * size
    norm_shift = [0] * size
    inverse = [0] * size
    for j in range(size):
        total = matrix[j][j]
        for k in range(j):
            total = sat40(total - mul(scaled[j][k], factor[j][k], 24))
        pivots[j] = total
        if total <= floor_shifted:
            return Solution(shift, True, [0] * size, pivots[:j + 1])
        norm_shift[j] = total.bit_length() - 32
        if norm_shift[j] >= 0:
            normalized = total >> norm_shift[j]
        else:
            normalized = total << -norm_shift[j]
        inverse[j] = (1 << 63) // normalized
        for i in range(j + 1, size):
            total = matrix[i][j]
            for k in range(j):
                total = sat40(total - mul(scaled[i][k], factor[j][k], 24))
            scaled[i][j] = total
            factor[i][j] = sat32(mul(total, inverse[j], 39 + norm_shift[j]))

    # forward substitution
    y = list(rhs)
    for i in range(size):
        for k in range(i):
            y[i] = sat40(y[i] - mul(y[k], factor[i][k], 24))

    # diagonal
    x = [sat40(mul(y[i], inverse[i], 39 + norm_shift[i])) for i in range(size)]

    # back substitution
    for i in reversed(range(size)):
        for k in range(i + 1, size):
            x[i] = sat40(x[i] - mul(x[k], factor[k][i], 24))
    return Solution(shift, False, x, pivots)


def update_parameters(solution):
    if solution.singular:
        return [0] * PARAMETERS
    return [sat24(value >> 8) for value in solution.x]


def residual(accumulators):
    assert accumulators[TERMS - 1] >= 0
    return min(accumulators[TERMS - 1] >> 11, RESIDUAL_MAX)


# ============================================================================
# One iteration
# ============================================================================

@dataclass
class Config:
    scale_floor: int = 0x0008
    regularization: int = 0
    pivot_floor: int = 0


@dataclass
class IterationResult:
    median: int
    scale: int
    reciprocal: int
    exponent: int
    singular: bool
    residual: int
    parameters: list
    accumulators: list
    errors: list
    histogram: list
    solution: Solution


def run_iteration(config, weights, records, samples):
    assert len(weights) == WEIGHT_ENTRIES
    assert len(records) == PIXELS and len(samples) == PIXELS
    gradients = [gradient for gradient, _ in records]

    errors = [pixel_error(sample, template) for sample, (_, template) in zip(samples, records)]
    counts = histogram(errors)

    median = median_bin(counts)
    scale_value = scale(median, config.scale_floor)
    reciprocal_value = reciprocal(scale_value)

    accumulators = accumulate(gradients, errors, weights, reciprocal_value)

    solution = solve(accumulators, config.regularization, config.pivot_floor)
    return IterationResult(
        median=median,
        scale=scale_value,
        reciprocal=reciprocal_value,
        exponent=solution.exponent,
        singular=solution.singular,
        residual=residual(accumulators),
        parameters=update_parameters(solution),
        accumulators=accumulators,
        errors=errors,
        histogram=counts,
        solution=solution,
    )
