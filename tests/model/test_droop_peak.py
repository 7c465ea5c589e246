# =============================================================================
# test_droop_peak.py : DROOP_PEAK update rule
# =============================================================================

import random

from model import droop_peak


def run(steps, value=droop_peak.RESET_VALUE):
    """Apply (write, wdata, enable, code) steps and return each edge's value."""
    values = []
    for write, wdata, enable, code in steps:
        value = droop_peak.next_peak(value, write, wdata, enable, code)
        values.append(value)
    return values


def test_rise():
    steps = [(False, 0, True, code) for code in (3, 9, 17, 40)]
    assert run(steps) == [3, 9, 17, 40]


def test_hold():
    steps = [(False, 0, True, code) for code in (30, 12, 0, 29, 30)]
    assert run(steps) == [30, 30, 30, 30, 30]


def test_disabled():
    steps = [(False, 0, False, code) for code in (5, 63, 20)]
    assert run(steps, value=10) == [10, 10, 10]
    steps = [(False, 0, False, 50), (False, 0, True, 50)]
    assert run(steps, value=10) == [10, 50]


def test_write():
    assert run([(True, 7, True, 0)], value=45) == [7]
    assert run([(True, 7, True, 7)], value=45) == [7]
    assert run([(True, 7, True, 6), (False, 0, True, 8)], value=45) == [7, 8]


def test_write_keeps_field_bits_only():
    assert droop_peak.next_peak(0, True, 0xFFFF_FFC5, False, 0) == 0x05
    assert droop_peak.read_word(0x2A) == 0x2A


def test_write_and_higher_code_same_cycle():
    assert run([(True, 4, True, 12)], value=60) == [12]
    assert run([(True, 0, True, 1)], value=63) == [1]


def test_write_while_disabled():
    steps = [
        (True, 20, False, 63),
        (False, 0, False, 63),
        (False, 0, True, 19),
        (False, 0, True, 20),
        (False, 0, True, 21),
    ]
    assert run(steps, value=40) == [20, 20, 20, 20, 21]


def test_reset():
    assert droop_peak.RESET_VALUE == 0
    assert droop_peak.next_peak(33, True, 50, True, 63, reset=True) == 0
    assert droop_peak.next_peak(0, False, 0, True, 0) == 0
    assert droop_peak.next_peak(0, False, 0, True, 1) == 1


def test_peak_of_enabled_codes_since_last_write():
    generator = random.Random(11)
    value = droop_peak.RESET_VALUE
    interval = [value]
    for _ in range(5000):
        write = generator.random() < 0.02
        wdata = generator.randrange(1 << 32)
        enable = generator.random() < 0.8
        code = generator.randrange(64)
        value = droop_peak.next_peak(value, write, wdata, enable, code)
        if write:
            interval = [wdata & droop_peak.FIELD_MASK]
        if enable:
            interval.append(code)
        assert value == max(interval)
