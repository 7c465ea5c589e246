# =============================================================================
# status_alarm.py : STATUS.ALARM, throttle and THROTTLE_COUNT, one clk edge
# =============================================================================

ADDRESS = 0x010
OVERFLOW_BIT = 0
THROTTLE_BIT = 1
ALARM_BIT = 2
COUNT_MASK = 0xFFFF


def next_alarm(value, alarm, write, wdata, reset=False):
    """STATUS.ALARM after one clk edge.

    alarm is the alarm register (pm_droop_alarm) in the cycle that the edge
    ends, and write and wdata a STATUS write that the core takes in it.
    """
    if reset:
        return 0
    if alarm:
        return 1
    if write and (wdata >> ALARM_BIT) & 1:
        return 0
    return value


def next_overflow(value, overflow, write, wdata, reset=False):
    if reset:
        return 0
    if overflow:
        return 1
    if write and (wdata >> OVERFLOW_BIT) & 1:
        return 0
    return value


def read_word(overflow, throttle, alarm):
    return (overflow << OVERFLOW_BIT) | (throttle << THROTTLE_BIT) | (alarm << ALARM_BIT)


class Throttle:
    """Throttle state and THROTTLE_COUNT, clocked by the alarm register.

    The lanes are held while the alarm register is high and for hold more
    cycles after it falls. A throttle starts when the alarm register is high
    and no throttle holds the lanes.
    """

    def __init__(self, hold):
        self.hold = hold
        self.active = False
        self.remaining = 0
        self.count = 0

    def step(self, alarm, reset=False):
        if reset:
            self.active = False
            self.remaining = 0
            self.count = 0
            return
        if alarm:
            if not self.active:
                self.count = (self.count + 1) & COUNT_MASK
            self.active = True
            self.remaining = self.hold
        elif self.active:
            if self.remaining == 0:
                self.active = False
            else:
                self.remaining -= 1
