import math
import random

import pytest

import lpc_model as model

# Arctangent table as the interface document lists it
DOCUMENT_TABLE = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5]

FULL = 1 << 25


def phase_error(value_i, value_q):
    """CORDIC phase minus the true angle, in units of 2^-16 turn."""
    measured = model.to_signed(model.cordic_phase(value_i, value_q), 16) / 65536
    exact = math.atan2(value_q, value_i) / (2 * math.pi)
    return ((measured - exact + 0.5) % 1 - 0.5) * 65536


def test_table_matches_document():
    assert list(model.ATAN_TABLE) == DOCUMENT_TABLE


@pytest.mark.parametrize(
    "value_i, value_q, phase",
    [
        (FULL - 1, 0, 0),
        (0, FULL - 1, 16384),
        (-FULL, 0, -32768),
        (0, -FULL, -16384),
        (FULL - 1, FULL - 1, 8192),
        (-FULL, -FULL, -24576),
        (-FULL, FULL - 1, 24576),
        (FULL - 1, -FULL, -8192),
        (-FULL, 1, -32768),
        (-FULL, -1, -32768),
        (1 << 20, 0, 0),
        (-(1 << 20), 0, -32768),
    ],
)
def test_axes_and_corners(value_i, value_q, phase):
    assert model.to_signed(model.cordic_phase(value_i, value_q), 16) == phase


# Truncated shifts dominate the error of small vectors, so the bound is
# given by magnitude. Peaks in service lie well above 2^16.
@pytest.mark.parametrize("low_bits, tolerance", [(12, 16.0), (16, 1.5), (20, 1.5), (24, 1.5)])
def test_random_vectors_against_atan2(low_bits, tolerance):
    draw = random.Random(low_bits)
    worst = 0.0
    for _ in range(4000):
        magnitude = 2**low_bits * (1 + draw.random())
        angle = 2 * math.pi * draw.random()
        value_i = max(-FULL, min(FULL - 1, round(magnitude * math.cos(angle))))
        value_q = max(-FULL, min(FULL - 1, round(magnitude * math.sin(angle))))
        worst = max(worst, abs(phase_error(value_i, value_q)))
    assert worst <= tolerance


def unbounded_cordic(value_i, value_q):
    """The document's pseudo-code on unbounded integers."""
    if value_i < 0:
        x, y, z = -value_i, -value_q, 2**19
    else:
        x, y, z = value_i, value_q, 0
    for step in range(16):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + DOCUMENT_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - DOCUMENT_TABLE[step]
        assert -(1 << 27) <= x < (1 << 27) and -(1 << 27) <= y < (1 << 27)
    return ((z % 2**20 + 8) >> 4) % 2**16


def test_full_scale_vectors_stay_in_28_bits():
    draw = random.Random(7)
    corners = [-FULL, -FULL + 1, -1, 0, 1, FULL - 1]
    vectors = [(a, b) for a in corners for b in corners]
    vectors += [(draw.randint(-FULL, FULL - 1), draw.randint(-FULL, FULL - 1)) for _ in range(4000)]
    for value_i, value_q in vectors:
        assert model.cordic_phase(value_i, value_q) == unbounded_cordic(value_i, value_q)


def test_phase_is_a_16_bit_code():
    for value_i, value_q in [(0, 0), (1, 0), (-1, -1), (-FULL, -FULL), (12345, -54321)]:
        assert 0 <= model.cordic_phase(value_i, value_q) < 65536
