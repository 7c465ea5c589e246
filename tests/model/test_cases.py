# =============================================================================
# test_cases.py : committed cases against the model
# =============================================================================

import os
import random

from model import fp8
from model import gen_cases
from model import rast

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER.rstrip("\n")
    return [int(line, 16) for line in lines[1:]]


def test_counts_match_files():
    for name, _, _ in gen_cases.CASES:
        inputs = read_hex(name + ".in.hex")
        outputs = read_hex(name + ".out.hex")
        counts = read_hex(name + ".count.hex")
        assert counts[:2] == [len(inputs), len(outputs)]
        assert counts[3] in (0, 1)
        assert len(outputs) % 64 == 0
        assert all(beat >> 143 == 0 for beat in outputs)


def test_small_cases_regenerate():
    for name, seed, build in gen_cases.CASES:
        if name not in ("threshold", "onelane", "sparse", "saddle", "saturation"):
            continue
        beats = build(random.Random(seed))
        result = rast.run(beats)
        assert read_hex(name + ".in.hex") == beats
        assert read_hex(name + ".out.hex") == result.beats
        assert read_hex(name + ".count.hex")[2] == result.blends


def test_saturation_case_depends_on_the_bound(monkeypatch):
    """Each tile of the saturation case changes, pixels and blend count, when
    an exact FP8 product of 484 is rounded as if it were in range: rounded up,
    its significand wraps to 0."""
    exact_products = []
    plain_multiply = fp8.multiply

    def unsaturated_484(left, right, up):
        if left * right == 484 << 18:
            exact_products.append(up)
            return (0 if up else 480 << 9), False
        return plain_multiply(left, right, up)

    beats = gen_cases.case_saturation(random.Random(24))
    tiles, _ = rast.collect_tiles(beats)
    assert len(tiles) == len(gen_cases.SATURATION_GAUSSIANS)
    for tile in tiles:
        expected_beats, expected_records = rast.render_tile(tile)
        exact_products.clear()
        monkeypatch.setattr(fp8, "multiply", unsaturated_484)
        changed_beats, changed_records = rast.render_tile(tile)
        monkeypatch.setattr(fp8, "multiply", plain_multiply)
        assert True in exact_products
        assert changed_beats != expected_beats
        assert sum(map(sum, changed_records)) != sum(map(sum, expected_records))
