# =============================================================================
# test_status_alarm.py : STATUS.ALARM and THROTTLE_COUNT rules
# =============================================================================

import random

from model import status_alarm

CLEAR = 1 << status_alarm.ALARM_BIT


def run(steps, value=0):
    """Apply (alarm, write, wdata) steps and return each edge's ALARM."""
    values = []
    for alarm, write, wdata in steps:
        value = status_alarm.next_alarm(value, alarm, write, wdata)
        values.append(value)
    return values


def test_set_at_edge_after_alarm():
    assert run([(False, False, 0), (True, False, 0), (False, False, 0)]) == [0, 1, 1]


def test_sticky_after_alarm_falls():
    steps = [(True, False, 0)] + [(False, False, 0)] * 20
    assert run(steps)[-1] == 1


def test_write_one_clears():
    assert run([(False, True, CLEAR)], value=1) == [0]
    assert run([(False, True, 0xFFFF_FFFF)], value=1) == [0]


def test_write_zero_leaves():
    assert run([(False, True, 0)], value=1) == [1]
    assert run([(False, True, 0xFFFF_FFFF & ~CLEAR)], value=1) == [1]
    assert run([(False, True, 1 << status_alarm.OVERFLOW_BIT)], value=1) == [1]


def test_clear_with_new_alarm_same_cycle():
    assert run([(True, True, CLEAR)], value=0) == [1]
    assert run([(True, True, CLEAR)], value=1) == [1]


def test_clear_around_one_cycle_alarm():
    # Alarm one cycle before the clear, in its cycle and one cycle after
    before = [(True, False, 0), (False, True, CLEAR), (False, False, 0)]
    same = [(False, False, 0), (True, True, CLEAR), (False, False, 0)]
    after = [(False, True, CLEAR), (True, False, 0), (False, False, 0)]
    assert run(before, value=1)[-1] == 0
    assert run(same, value=1)[-1] == 1
    assert run(after, value=1)[-1] == 1


def test_core_reset():
    assert status_alarm.next_alarm(1, True, False, 0, reset=True) == 0
    assert status_alarm.next_alarm(1, False, False, 0, reset=True) == 0


def test_overflow_and_alarm_clear_apart():
    overflow = status_alarm.next_overflow(1, False, True, CLEAR)
    alarm = status_alarm.next_alarm(1, False, True, CLEAR)
    assert (overflow, alarm) == (1, 0)
    overflow = status_alarm.next_overflow(1, False, True, 1)
    alarm = status_alarm.next_alarm(1, False, True, 1)
    assert (overflow, alarm) == (0, 1)
    assert status_alarm.read_word(1, 0, 1) == 0x5
    assert status_alarm.read_word(0, 1, 1) == 0x6


def test_alarm_seen_between_reads():
    generator = random.Random(5)
    value = 0
    seen = False
    for _ in range(20000):
        alarm = generator.random() < 0.01
        clear = generator.random() < 0.02
        value = status_alarm.next_alarm(value, alarm, clear, CLEAR)
        seen = alarm or (seen and not clear)
        if alarm:
            assert value == 1
        if clear and not alarm:
            assert value == 0
        assert value == int(seen)


def pulses(throttle, count, spacing):
    for _ in range(count):
        throttle.step(True)
        for _ in range(spacing - 1):
            throttle.step(False)


def test_release_after_hold():
    for hold in (0, 1, 4, 40):
        throttle = status_alarm.Throttle(hold)
        throttle.step(True)
        edges = 0
        while throttle.active:
            throttle.step(False)
            edges += 1
        # The alarm register falls one edge after the sensor's alarm output
        assert edges + 1 == hold + 2


def test_count_throttles_not_alarms():
    throttle = status_alarm.Throttle(100)
    throttle.step(True)
    for _ in range(50):
        throttle.step(False)
    throttle.step(True)
    assert throttle.count == 1
    for _ in range(101):
        throttle.step(False)
    assert not throttle.active
    throttle.step(True)
    assert throttle.count == 2


def test_held_alarm_is_one_throttle():
    throttle = status_alarm.Throttle(0)
    for _ in range(500):
        throttle.step(True)
    assert throttle.count == 1


def test_count_wraps():
    throttle = status_alarm.Throttle(0)
    pulses(throttle, 0xFFFF, 5)
    assert throttle.count == 0xFFFF
    pulses(throttle, 1, 5)
    assert throttle.count == 0
    pulses(throttle, 1, 5)
    assert throttle.count == 1


def test_count_reset():
    throttle = status_alarm.Throttle(3)
    pulses(throttle, 10, 8)
    throttle.step(True, reset=True)
    assert (throttle.count, throttle.active) == (0, False)
