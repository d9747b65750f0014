# Sezana-MMSE block reference model

from mmse_arith import (back_substitution, forward_substitution, initial_factor,
                        update_factor)

GROUPS = 137
VECTORS = 24
BEATS = VECTORS + 2


def unpack(word):
    """128-bit beat to four (I, Q) pairs of 16-bit two's complement."""
    lanes = []
    for lane in range(4):
        pair = []
        for half in range(2):
            value = (word >> (32 * lane + 16 * half)) & 0xFFFF
            if value & 0x8000:
                value -= 0x10000
            pair.append(value)
        lanes.append(tuple(pair))
    return lanes


def pack(lanes):
    word = 0
    for lane, (real, imaginary) in enumerate(lanes):
        word |= (real & 0xFFFF) << (32 * lane)
        word |= (imaginary & 0xFFFF) << (32 * lane + 16)
    return word


class Configuration:
    def __init__(self):
        self.group_count = GROUPS
        self.z_shift = 8
        self.x_shift = 8
        self.uv_shift = 0
        self.init_diag = 256


class SezanaModel:
    """Transaction-level model: one call per complete, well-framed group."""

    def __init__(self, configuration=None):
        self.configuration = configuration or Configuration()
        self.saturations = []
        self.initialise()

    def initialise(self):
        diagonal = max(1, self.configuration.init_diag)
        self.factors = [initial_factor(diagonal) for _ in range(GROUPS)]

    def group(self, number, beats):
        """beats: 26 words (u, v, then 24 y). Returns (24 output words, kept flag, reason, saturated flag).

        saturations keeps the group's clipped values as (vector, pass, row, column, kind, part).
        """
        assert len(beats) == BEATS
        configuration = self.configuration
        update = unpack(beats[0])
        downdate = unpack(beats[1])
        new, reason = update_factor(self.factors[number], update, downdate, configuration.uv_shift)
        kept = new is None
        if not kept:
            self.factors[number] = new
        factor = self.factors[number]
        outputs = []
        self.saturations = []
        for vector, word in enumerate(beats[2:]):
            clipped = []
            z = forward_substitution(factor, unpack(word), configuration.z_shift, clipped)
            x = back_substitution(factor, z, configuration.x_shift, clipped)
            outputs.append(pack(x))
            self.saturations += [(vector,) + where for where in clipped]
        return outputs, kept, reason, bool(self.saturations)
