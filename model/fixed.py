# Fixed-point helpers


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, value))
