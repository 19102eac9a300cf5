# Vectoring and rotation CORDICs

import math

from model.fixed import unsigned, wrap

VECTOR_WIDTH = 18
ANGLE_WIDTH = 16
VECTOR_STEPS = 12
ROTATE_WIDTH = 16
ROTATE_ANGLE_WIDTH = 14
ROTATE_STEPS = 10

VECTOR_TABLE = [round(math.atan(2.0**-i) * 2**ANGLE_WIDTH / (2 * math.pi)) for i in range(VECTOR_STEPS)]
ROTATE_TABLE = [round(math.atan(2.0**-i) * 2**ROTATE_ANGLE_WIDTH / (2 * math.pi)) for i in range(ROTATE_STEPS)]
QUARTER = 1 << (ANGLE_WIDTH - 2)
ROTATE_QUARTER = 1 << (ROTATE_ANGLE_WIDTH - 2)
GAIN = math.prod(math.sqrt(1 + 4.0**-i) for i in range(VECTOR_STEPS))


def vector(corr_i, corr_q):
    """Return (angle, x, y): angle modulo 2^16, x and y as 18-bit signed values."""
    x = wrap(corr_i, VECTOR_WIDTH)
    y = wrap(corr_q, VECTOR_WIDTH)
    z = 0

    # turn by a quarter towards the positive x axis
    if y >= 0:
        x, y, z = y, wrap(-x, VECTOR_WIDTH), z + QUARTER
    else:
        x, y, z = wrap(-y, VECTOR_WIDTH), x, z - QUARTER
    z = wrap(z, ANGLE_WIDTH)

    # micro-rotations
    for i, step in enumerate(VECTOR_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, VECTOR_WIDTH)
        y = wrap(y, VECTOR_WIDTH)
        z = wrap(z, ANGLE_WIDTH)
    return unsigned(z, ANGLE_WIDTH), x, y


def rotate(in_phase, quadrature, angle):
    """Turn (I, Q) by -angle (a turn is 2^14); return x and y as 16-bit signed values."""
    x = wrap(in_phase << 6, ROTATE_WIDTH)
    y = wrap(quadrature << 6, ROTATE_WIDTH)
    z = wrap(-angle, ROTATE_ANGLE_WIDTH)

    # quarter turn first, since the micro-rotations alone reach only about 99.9 degrees
    if z >= 0:
        x, y, z = wrap(-y, ROTATE_WIDTH), x, z - ROTATE_QUARTER
    else:
        x, y, z = y, wrap(-x, ROTATE_WIDTH), z + ROTATE_QUARTER
    z = wrap(z, ROTATE_ANGLE_WIDTH)

    # micro-rotations
    for i, step in enumerate(ROTATE_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, ROTATE_WIDTH)
        y = wrap(y, ROTATE_WIDTH)
        z = wrap(z, ROTATE_ANGLE_WIDTH)
    return x, y
