# =============================================================================
# test_lane_square.py : rounding ties of the lane's squaring multipliers
# =============================================================================
"""The lane squares dx and dy in u_p1 and u_p3, which are rast_fp16_mul
instances with both operands on one signal. A square never rounds from an
exact tie in the low normalization, so its sticky bit there changes no
result. Every FP16 operand is tried.
"""

import random

from model import fp16


def rtl_multiply(a, b, sticky_stuck=False):
    """rast_fp16_mul bit for bit, optionally with the low sticky bit stuck at 1."""
    field_a = (a >> 10) & 0x1F
    field_b = (b >> 10) & 0x1F
    exponent_a = 30 if field_a == 31 else field_a
    exponent_b = 30 if field_b == 31 else field_b
    significand_a = 0x7FF if field_a == 31 else 0x400 | (a & 0x3FF)
    significand_b = 0x7FF if field_b == 31 else 0x400 | (b & 0x3FF)
    zero_operand = field_a == 0 or field_b == 0
    product = significand_a * significand_b

    if (product >> 21) & 1:
        guard = (product >> 10) & 1
        sticky = (product & 0x3FF) != 0
        round_up = guard and (sticky or (product >> 11) & 1)
        rounded = ((product + 0x800) >> 11) if round_up else product >> 11
        exponent = exponent_a + exponent_b - 15 + 1
    else:
        guard = (product >> 9) & 1
        sticky = sticky_stuck or (product & 0x1FF) != 0
        round_up = guard and (sticky or (product >> 10) & 1)
        rounded = ((product + 0x400) >> 10) if round_up else product >> 10
        exponent = exponent_a + exponent_b - 15
    rounded &= 0xFFF
    if rounded >> 11:
        exponent += 1

    sign = ((a ^ b) >> 15) & 1
    if zero_operand or exponent <= 0:
        return 0
    if exponent >= 31:
        return (sign << 15) | fp16.MAX_BITS
    return (sign << 15) | (exponent << 10) | (rounded & 0x3FF)


def stuck_sticky_changes(pairs):
    return [(a, b) for a, b in pairs if rtl_multiply(a, b) != rtl_multiply(a, b, sticky_stuck=True)]


def random_pairs(count, seed):
    generator = random.Random(seed)
    return [(generator.getrandbits(16), generator.getrandbits(16)) for _ in range(count)]


def test_transcription_matches_model():
    for a in range(1 << 16):
        assert rtl_multiply(a, a) == fp16.multiply(a, a)
    for a, b in random_pairs(20000, 3):
        assert rtl_multiply(a, b) == fp16.multiply(a, b)


def test_square_never_ties():
    # The low ten bits of (1024 + f)^2 are f^2 mod 1024, and 512 would need
    # an odd power of two in a square
    for significand in range(1024, 2048):
        square = significand * significand
        if not (square >> 21) & 1:
            assert square & 0x3FF != 0x200
    assert stuck_sticky_changes([(a, a) for a in range(1 << 16)]) == []


def test_stuck_sticky_seen_on_products():
    # The same comparison on unequal operands finds the ties
    changed = stuck_sticky_changes(random_pairs(20000, 4))
    assert changed
    assert all(a != b for a, b in changed)
