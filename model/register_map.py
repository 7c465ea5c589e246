# =============================================================================
# register_map.py : register addresses, access errors and REVISION
# =============================================================================

REVISION_MAJOR = 2
REVISION_MINOR = 0
REVISION_VALUE = (REVISION_MAJOR << 8) | REVISION_MINOR

# Address: name, domain, access, reset value
REGISTERS = {
    0x000: ("ID",             "apb",  "ro",   0x5241_5354),
    0x004: ("SCRATCH",        "apb",  "rw",   0x0000_0000),
    0x008: ("CONFIG",         "core", "rw",   0x0000_2801),
    0x00C: ("THROTTLE_HOLD",  "core", "rw",   0x0000_0040),
    0x010: ("STATUS",         "core", "rw1c", 0x0000_0000),
    0x014: ("TILE_COUNT",     "core", "ro",   0x0000_0000),
    0x018: ("BLEND_COUNT",    "core", "ro",   0x0000_0000),
    0x01C: ("THROTTLE_COUNT", "core", "ro",   0x0000_0000),
    0x020: ("DROOP_PEAK",     "core", "rw",   0x0000_0000),
    0x024: ("REVISION",       "apb",  "ro",   REVISION_VALUE),
}

FIRST_UNMAPPED = 0x028


def release(word):
    """Major and minor release numbers read from REVISION."""
    return (word >> 8) & 0xFF, word & 0xFF


def error(address, write, core_in_reset=False):
    """True when an access ends with apb_pslverr, reads 0 and changes nothing."""
    if address % 4 != 0 or address not in REGISTERS:
        return True
    _, domain, access, _ = REGISTERS[address]
    if write and access == "ro":
        return True
    return domain == "core" and core_in_reset


def address_of(name):
    for address, entry in REGISTERS.items():
        if entry[0] == name:
            return address
    raise KeyError(name)
