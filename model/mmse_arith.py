# Sezana-MMSE arithmetic reference

import math

WIDTH = 20
LIMIT = 1 << (WIDTH - 1)

CIRCULAR_SHIFTS = list(range(18))
HYPERBOLIC_SHIFTS = [1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16]


def circular_gain():
    gain = 1.0
    for shift in CIRCULAR_SHIFTS:
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * shift))
    return gain


def hyperbolic_gain():
    gain = 1.0
    for shift in HYPERBOLIC_SHIFTS:
        gain *= math.sqrt(1.0 - 2.0 ** (-2 * shift))
    return gain


# gain correction constants, 16 fractional bits
CIRCULAR_CORRECTION = round(65536 / circular_gain())
HYPERBOLIC_CORRECTION = round(65536 / hyperbolic_gain())


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class Overflow:
    def __init__(self):
        self.seen = False

    def check(self, value, bits=WIDTH):
        if not fits(value, bits):
            self.seen = True
        return wrap(value, bits)


def wrap(value, bits=WIDTH):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def correct(value, constant, flag):
    return flag.check((value * constant + (1 << 15)) >> 16)


def shifted(value, shift):
    # round half up; the rounding bit enters the adder as its carry
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def microrotate(pair, direction, shift, hyperbolic, flag):
    # direction is True when the diagonal cell's y register is >= 0
    x, y = pair
    x_step = shifted(y, shift)
    y_step = shifted(x, shift)
    if hyperbolic:
        if direction:
            return flag.check(x - x_step), flag.check(y - y_step)
        return flag.check(x + x_step), flag.check(y + y_step)
    if direction:
        return flag.check(x + x_step), flag.check(y - y_step)
    return flag.check(x - x_step), flag.check(y + y_step)


def leading_one(value):
    return value.bit_length() - 1


def vectoring(diagonal, others, hyperbolic, flag):
    """Vector the diagonal pair to the x axis and rotate the other pairs alike.

    diagonal is (x, y); others is a list of (x, y) pairs. Returns the gain
    corrected x of the diagonal and the corrected other pairs.
    """
    x, y = diagonal
    others = list(others)
    if hyperbolic:
        total = x + y
        difference = x - y
        steps = 0
        if total > 0 and difference > 0:
            # a wrapped magnitude can put D above S; the overflow flag already keeps that group
            steps = max(0, (leading_one(total) - leading_one(difference)) >> 1)
        x, y = prerotate((x, y), steps, flag)
        others = [prerotate(pair, steps, flag) for pair in others]
        shifts = HYPERBOLIC_SHIFTS
        constant = HYPERBOLIC_CORRECTION
    else:
        shifts = CIRCULAR_SHIFTS
        constant = CIRCULAR_CORRECTION
    for shift in shifts:
        direction = y >= 0
        x, y = microrotate((x, y), direction, shift, hyperbolic, flag)
        others = [microrotate(pair, direction, shift, hyperbolic, flag) for pair in others]
    corrected = [(correct(a, constant, flag), correct(b, constant, flag)) for a, b in others]
    return correct(x, constant, flag), corrected


def prerotate(pair, steps, flag):
    # hyperbolic rotation by steps * ln 2, applied to the pair's sum and difference
    x, y = pair
    total = flag.check(x + y, WIDTH + 1)
    difference = flag.check(x - y, WIDTH + 1)
    total = total >> steps
    difference = flag.check(difference << steps, WIDTH + 1)
    return flag.check((total + difference) >> 1), flag.check((total - difference) >> 1)


def quadrant(pair, negate, flag):
    if not negate:
        return pair
    return flag.check(-pair[0]), flag.check(-pair[1])


def phase_step(vector, column, flag):
    """Rotate the complex vector so that entry column becomes real and >= 0."""
    head = vector[column]
    negate = head[0] < 0
    pairs = [quadrant(vector[row], negate, flag) for row in range(column, 4)]
    magnitude, rest = vectoring(pairs[0], pairs[1:], False, flag)
    return magnitude, rest


def magnitude_step(diagonal, lower, magnitude, rest, hyperbolic, flag):
    """Rotate (L_kk, |x_k|) and the pairs (Re L_ik, Re x_i), (Im L_ik, Im x_i)."""
    others = []
    for entry, element in zip(lower, rest):
        others.append((entry[0], element[0]))
        others.append((entry[1], element[1]))
    new_diagonal, pairs = vectoring((diagonal, magnitude), others, hyperbolic, flag)
    new_lower = []
    new_rest = []
    for index in range(len(lower)):
        real = pairs[2 * index]
        imaginary = pairs[2 * index + 1]
        new_lower.append((real[0], imaginary[0]))
        new_rest.append((real[1], imaginary[1]))
    return new_diagonal, new_lower, new_rest


def widen(entry):
    return entry * 4


def narrow(value):
    return saturate(round_shift(value, 2))


def reciprocal(diagonal):
    """Reciprocal mantissa: floor((2^(k+15) - 1) / L) with k = floor(log2 L)."""
    assert diagonal >= 1
    exponent = leading_one(diagonal)
    return ((1 << (exponent + 15)) - 1) // diagonal


def scale_input(entry, shift):
    return round_shift(entry * 4, shift)


def update_factor(factor, update, downdate, uv_shift):
    """Apply one rank-one update and one downdate to a stored factor.

    factor: dict with 'diag' [4 ints] and 'lower' {(i, k): (re, im)} for i > k.
    update, downdate: four (re, im) tuples of 16-bit entries.
    Returns (new factor or None when the group keeps its old one, reason).
    """
    flag = Overflow()
    u = [(scale_input(re, uv_shift), scale_input(im, uv_shift)) for re, im in update]
    v = [(scale_input(re, uv_shift), scale_input(im, uv_shift)) for re, im in downdate]
    new_diag = []
    new_lower = {}
    definite = True
    for column in range(4):
        diagonal = widen(factor['diag'][column])
        lower = [(widen(factor['lower'][(row, column)][0]), widen(factor['lower'][(row, column)][1]))
                 for row in range(column + 1, 4)]

        # update in circular mode
        magnitude, rest = phase_step(u, column, flag)
        diagonal, lower, rest = magnitude_step(diagonal, lower, magnitude, rest, False, flag)
        u = [None] * (column + 1) + rest

        # downdate in hyperbolic mode
        magnitude, rest = phase_step(v, column, flag)
        if magnitude >= diagonal:
            definite = False
        diagonal, lower, rest = magnitude_step(diagonal, lower, magnitude, rest, True, flag)
        v = [None] * (column + 1) + rest

        stored = narrow(diagonal)
        if stored < 1:
            definite = False
        new_diag.append(stored)
        for offset, entry in enumerate(lower):
            new_lower[(column + 1 + offset, column)] = (narrow(entry[0]), narrow(entry[1]))
    if not definite:
        return None, 'definite'
    if flag.seen:
        return None, 'overflow'
    return {'diag': new_diag, 'lower': new_lower}, None


def initial_factor(init_diag):
    lower = {(row, column): (0, 0) for column in range(4) for row in range(column + 1, 4)}
    return {'diag': [init_diag] * 4, 'lower': lower}


def clip(value, saturations, where):
    # note the value when saturate() changes it
    result = saturate(value)
    if saturations is not None and result != value:
        saturations.append(where)
    return result


def complex_product(a, b, conjugate_a, shift, saturations=None, where=()):
    are, aim = a
    bre, bim = b
    if conjugate_a:
        aim = -aim
    real = are * bre - aim * bim
    imaginary = are * bim + aim * bre
    return (clip(round_shift(real, shift), saturations, where + ('product', 'real')),
            clip(round_shift(imaginary, shift), saturations, where + ('product', 'imaginary')))


def scale_by_reciprocal(value, diagonal, shift, saturations=None, where=()):
    mantissa = reciprocal(diagonal)
    total = leading_one(diagonal) + 15 - shift
    return (clip(round_shift(value[0] * mantissa, total), saturations, where + ('result', 'real')),
            clip(round_shift(value[1] * mantissa, total), saturations, where + ('result', 'imaginary')))


def row_sum(real, imaginary, saturations, where):
    return (clip(real, saturations, where + ('row', 'real')),
            clip(imaginary, saturations, where + ('row', 'imaginary')))


def forward_substitution(factor, y, shift, saturations=None):
    """z of one vector. saturations, a list, gets (pass, row, column, kind, part) for every clipped value."""
    z = []
    for row in range(4):
        real, imaginary = y[row]
        for column in range(row):
            product = complex_product(factor['lower'][(row, column)], z[column], False, shift, saturations,
                                      ('forward', row, column))
            real -= product[0]
            imaginary -= product[1]
        total = row_sum(real, imaginary, saturations, ('forward', row, None))
        z.append(scale_by_reciprocal(total, factor['diag'][row], shift, saturations, ('forward', row, None)))
    return z


def back_substitution(factor, z, shift, saturations=None):
    x = [None] * 4
    for row in range(3, -1, -1):
        real, imaginary = z[row]
        for column in range(row + 1, 4):
            product = complex_product(factor['lower'][(column, row)], x[column], True, shift, saturations,
                                      ('back', row, column))
            real -= product[0]
            imaginary -= product[1]
        total = row_sum(real, imaginary, saturations, ('back', row, None))
        x[row] = scale_by_reciprocal(total, factor['diag'][row], shift, saturations, ('back', row, None))
    return x
