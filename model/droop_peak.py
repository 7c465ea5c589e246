# =============================================================================
# droop_peak.py : DROOP_PEAK register, one clk edge
# =============================================================================

ADDRESS = 0x020
RESET_VALUE = 0
FIELD_MASK = 0x3F


def next_peak(value, write, wdata, enable, code, reset=False):
    """DROOP_PEAK after one clk edge.

    value is the register before the edge, code the registered droop code
    (pm_droop_code) and enable CONFIG bit 0, both in the same cycle.
    """
    if reset:
        return RESET_VALUE

    base = wdata & FIELD_MASK if write else value
    if enable and code > base:
        return code
    return base


def read_word(value):
    return value & FIELD_MASK
