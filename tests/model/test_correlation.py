import random

import numpy as np
import pytest

import lpc_model as model

FULL_SCALE_SUM = 2047 * 256 * 64


def literal_correlation(rx_i, rx_q, first_block, blocks, delay):
    """The interface document's loop, sample by sample."""
    chips = shift_chips(len(rx_i))
    acc_i = [0] * model.LAGS
    acc_q = [0] * model.LAGS
    invalid = False
    for block in range(first_block, first_block + blocks):
        t0 = 256 * block
        block_invalid = delay < 512 or t0 - delay - 31 < 0
        invalid |= block_invalid
        for lag in range(model.LAGS):
            for n in range(256):
                u = t0 + n - delay - lag
                chip = 0 if block_invalid else chips[u // 2]
                sign = 1 if chip == 0 else -1
                value_i = max(rx_i[t0 + n], -2047)
                value_q = max(rx_q[t0 + n], -2047)
                acc_i[lag] += sign * value_i
                acc_q[lag] += sign * value_q
    return acc_i, acc_q, invalid


def shift_chips(samples):
    state = 0
    chips = []
    for _ in range(samples // 2 + 1):
        new = 1 ^ ((state >> 30) & 1) ^ ((state >> 27) & 1)
        state = ((state << 1) | new) & 0x7FFFFFFF
        chips.append(new)
    return chips


@pytest.mark.parametrize(
    "first_block, blocks, delay",
    [(4, 2, 512), (4, 2, 513), (5, 3, 1000), (2, 3, 512), (6, 1, 1499), (6, 2, 0)],
)
def test_against_literal_loop(first_block, blocks, delay):
    draw = random.Random(first_block * 10_000 + delay)
    length = 256 * (first_block + blocks)
    rx_i = [draw.randint(-2048, 2047) for _ in range(length)]
    rx_q = [draw.randint(-2048, 2047) for _ in range(length)]
    chips = model.probe_chips(length // 2 + 1)

    acc_i, acc_q, invalid = model.correlate(
        model.clip_samples(rx_i), model.clip_samples(rx_q), chips, first_block, blocks, delay
    )
    want_i, want_q, want_invalid = literal_correlation(rx_i, rx_q, first_block, blocks, delay)
    assert acc_i.tolist() == want_i
    assert acc_q.tolist() == want_q
    assert invalid == want_invalid


def test_invalid_segment_rule():
    assert model.segment_invalid(1024, 511)
    assert not model.segment_invalid(1024, 512)
    assert not model.segment_invalid(543, 512)
    assert model.segment_invalid(542, 512)
    assert model.segment_invalid(10_000, 0)


def test_full_scale_bound_fits_26_bits():
    assert FULL_SCALE_SUM == 33_538_048
    assert FULL_SCALE_SUM < 2**25


@pytest.mark.parametrize("value", [2047, -2048])
def test_full_scale_invalid_integration(value):
    # Every chip counts as 0 in an invalid segment, so each lag sums the samples.
    samples = np.full(256 * 64, value)
    acc_i, acc_q, invalid = model.correlate(
        model.clip_samples(samples), model.clip_samples(-samples - 1), model.probe_chips(8192), 0, 64, 0
    )
    expected = FULL_SCALE_SUM if value > 0 else -FULL_SCALE_SUM
    assert invalid
    assert set(acc_i.tolist()) == {expected}
    assert set(acc_q.tolist()) == {-expected}


def test_full_scale_matched_integration():
    delay, lag, first_block = 1001, 7, 8
    length = 256 * (first_block + 64)
    chips = model.probe_chips(length // 2 + 1)
    positions = np.arange(length) - delay - lag
    signs = np.where(positions >= 0, 1 - 2 * chips[np.maximum(positions, 0) >> 1].astype(np.int64), 1)
    acc_i, acc_q, invalid = model.correlate(
        2047 * signs, -2047 * signs, chips, first_block, 64, delay
    )
    assert not invalid
    assert acc_i[lag] == FULL_SCALE_SUM
    assert acc_q[lag] == -FULL_SCALE_SUM
    assert np.abs(acc_i).max() < 2**25


def test_clip():
    assert model.clip_samples([-2048, -2047, 0, 2047]).tolist() == [-2047, -2047, 0, 2047]
    with pytest.raises(ValueError):
        model.clip_samples([2048])


def test_peak_search_norm_and_ties():
    # m = max + (min >> 1): (-10, 7) gives 13, (13, 0) gives 13 and (0, -12) gives 12
    assert model.peak_search([0, -10, 13, 0], [0, 7, 0, -12]) == (1, -10, 7)
    assert model.peak_search([5, -5, 5], [-5, 5, 5]) == (0, 5, -5)
    assert model.peak_search([3, 2, 1], [0, 3, 5]) == (2, 1, 5)
    assert model.peak_search([0] * 32, [0] * 32) == (0, 0, 0)


def test_staged_settings_and_block_starts():
    changes = {1: {"enable": 1, "intblk": 3, "nrep": 5, "delays": {0: 600}}, 3: {"intblk": 2}}
    settings = model.staged_settings(changes, 5)
    assert [entry.intblk for entry in settings] == [64, 3, 3, 2, 2]
    assert [entry.enable for entry in settings] == [False, True, True, True, True]
    assert [entry.nrep for entry in settings] == [64, 5, 5, 5, 5]
    assert settings[0].delays[0] == 0 and settings[4].delays[0] == 600
    assert model.start_blocks(settings) == [0, 64, 67, 70, 72, 74]
    assert settings[0].status() == 0x00404000


@pytest.mark.parametrize("change", [{"nrep": 0}, {"intblk": 65}, {"delays": {3: 511}}, {"delays": {3: 261_501}}])
def test_settings_outside_range_are_refused(change):
    with pytest.raises(ValueError):
        model.Settings().changed(change)
