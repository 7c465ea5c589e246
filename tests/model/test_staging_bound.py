# =============================================================================
# test_staging_bound.py : input rate bounds of the index staging
# =============================================================================

from model import staging_bound


def test_staging_bounds():
    assert staging_bound.search() == (0, 7)


def test_stopped_writer_stalls_a_tile():
    own, _ = staging_bound.search(lambda pending, cycle: None, boxes=(0b1111,))
    assert own > 0
