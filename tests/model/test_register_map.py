# =============================================================================
# test_register_map.py : address map, access errors and REVISION
# =============================================================================

from model import register_map


def test_revision_value():
    assert register_map.REVISION_VALUE == 0x0000_0200
    assert register_map.release(register_map.REVISION_VALUE) == (2, 0)
    assert register_map.address_of("REVISION") == 0x024


def test_revision_read_only_apb():
    assert not register_map.error(0x024, write=False)
    assert register_map.error(0x024, write=True)
    assert not register_map.error(0x024, write=False, core_in_reset=True)
    assert register_map.error(0x024, write=True, core_in_reset=True)


def test_mapped_words():
    for address in range(0x000, register_map.FIRST_UNMAPPED, 4):
        assert not register_map.error(address, write=False)


def test_beyond_revision():
    for address in (0x028, 0x02C, 0x03C, 0x040, 0x064, 0x824, 0xFFC):
        assert register_map.error(address, write=False)
        assert register_map.error(address, write=True)


def test_unaligned():
    for address in (0x001, 0x022, 0x025, 0x026, 0x027):
        assert register_map.error(address, write=False)


def test_read_only_writes():
    for name in ("ID", "TILE_COUNT", "BLEND_COUNT", "THROTTLE_COUNT", "REVISION"):
        assert register_map.error(register_map.address_of(name), write=True)
    for name in ("SCRATCH", "CONFIG", "THROTTLE_HOLD", "STATUS", "DROOP_PEAK"):
        assert not register_map.error(register_map.address_of(name), write=True)


def test_core_registers_in_reset():
    for address, (name, domain, _, _) in register_map.REGISTERS.items():
        assert register_map.error(address, write=False, core_in_reset=True) == (domain == "core"), name
