"""Bit-exact model of the vectoring CORDIC in rtl/cordic.sv."""

import math

INPUT_BITS = 26
DATA_BITS = 28
ANGLE_BITS = 20
ITERATIONS = 16
ITERATIONS_PER_STAGE = 2
HALF_TURN = 1 << (ANGLE_BITS - 1)

# Arctangent of 2^-i in units of 2^-20 turn
ANGLES = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_BITS)) for i in range(ITERATIONS)]

GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))

# round(2^16 / GAIN); with the 26-bit shift the magnitude is |(x, y)| / 1024
MAGNITUDE_SCALE = round((1 << 16) / GAIN)
MAGNITUDE_SHIFT = 26

# Pipeline registers from input to output
LATENCY = 2 + ITERATIONS // ITERATIONS_PER_STAGE


def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def vector(x, y, half_turn=False):
    """Return (phase, magnitude) of the 26-bit signed vector (x, y).

    phase is 16-bit signed, 2^16 per turn, with half a turn added when
    half_turn is set. magnitude is 16-bit unsigned, |(x, y)| / 1024 truncated.
    """
    assert -(1 << (INPUT_BITS - 1)) <= x < (1 << (INPUT_BITS - 1))
    assert -(1 << (INPUT_BITS - 1)) <= y < (1 << (INPUT_BITS - 1))

    # Fold into the right half plane
    if x < 0:
        x, y = -x, -y
        angle = HALF_TURN
    else:
        angle = 0
    if half_turn:
        angle ^= HALF_TURN

    for i in range(ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ANGLES[i]
        assert wrap(x, DATA_BITS) == x and wrap(y, DATA_BITS) == y
        angle &= (1 << ANGLE_BITS) - 1

    phase = wrap((angle + 8) >> 4, 16)
    magnitude = (x * MAGNITUDE_SCALE) >> MAGNITUDE_SHIFT
    assert 0 <= magnitude < (1 << 16)
    return phase, magnitude
