import numpy as np
import pytest

import lpc_model as model

HISTORY_WORDS = 2048
WORD_CHIPS = 64
CYCLES_PER_SAMPLE = 20
LIGHT_KM_PER_S = 299_792.458
GROUP_INDEX = 1.47
ROUND_TRIP_US_PER_KM = 9.8

# Latest segment fetches of the block that starts at t0, in samples after t0:
# slot 15 of the block itself, and slot 0 of the next block after the boundary walk
SLOT15_FETCH = 472
SLOT0_FETCH = 494


def word_written(word):
    # Word w holds chips 64w to 64w + 63 and is written once chip 64w + 63 exists, at sample 128w + 126
    return 2 * (WORD_CHIPS * word + WORD_CHIPS - 1)


def in_history(chip, sample):
    word = chip // WORD_CHIPS
    return word_written(word) <= sample < word_written(word + HISTORY_WORDS)


def segment_in_history(t0, delay, fetch):
    oldest = (t0 - delay - (model.LAGS - 1)) // 2
    newest = (t0 + model.BLOCK_SAMPLES - 1 - delay) // 2
    return in_history(oldest, fetch) and in_history(newest, fetch)


def loopback(length, delay, amplitude):
    chips = model.probe_chips(length // 2 + 1)
    positions = np.arange(length) - delay
    signs = np.where(positions >= 0, 1 - 2 * chips[np.maximum(positions, 0) >> 1].astype(np.int64), 0)
    return amplitude * signs, chips


# Register and settings

def test_cap_fits_the_delay_field():
    assert model.DELAY_MAX == 261_500
    assert model.DELAY_MAX < 2**18


@pytest.mark.parametrize("data", [model.DELAY_MIN, model.DELAY_MAX, model.DELAY_MAX | 1 << 18])
def test_delay_up_to_the_cap_is_accepted(data):
    assert not model.access_fails(model.REG_DELAY + 4 * 63, True, data)


@pytest.mark.parametrize("data", [model.DELAY_MAX + 1, 0x3FFFF, model.DELAY_MIN - 1])
def test_delay_past_the_cap_is_refused_not_clipped(data):
    # A refused write has no effect, so the delay in force and the pending one stay as they were
    assert model.access_fails(model.REG_DELAY + 4 * 63, True, data)
    with pytest.raises(ValueError):
        model.Settings().changed({"delays": {63: data}})


def test_cap_is_taken_as_written():
    settings = model.Settings().changed({"delays": {63: model.DELAY_MAX}})
    assert settings.delays[63] == model.DELAY_MAX


# History at the cap

@pytest.mark.parametrize("block", [2000, 2047, 4096, 100_003])
def test_segment_at_the_cap_lies_in_the_history(block):
    t0 = block * model.BLOCK_SAMPLES
    assert segment_in_history(t0, model.DELAY_MAX, t0 + SLOT15_FETCH)
    assert segment_in_history(t0 + model.BLOCK_SAMPLES, model.DELAY_MAX, t0 + SLOT0_FETCH)


def test_history_budget_margin():
    # The plan bounds the oldest word's life over every alignment by d < 261,640
    assert model.DELAY_MAX + 140 == 261_640
    t0 = 2000 * model.BLOCK_SAMPLES
    assert segment_in_history(t0, 261_640, t0 + SLOT15_FETCH)
    assert not segment_in_history(t0, 261_800, t0 + SLOT15_FETCH)


def test_whole_history_in_samples():
    assert 2 * HISTORY_WORDS * WORD_CHIPS == 262_144


# Validity and correlation at the cap

def test_first_valid_block_at_the_cap():
    # t0 - d - 31 >= 0 first holds for block 1,022 (t0 = 261,632)
    assert model.segment_invalid(1021 * model.BLOCK_SAMPLES, model.DELAY_MAX)
    assert not model.segment_invalid(1022 * model.BLOCK_SAMPLES, model.DELAY_MAX)


@pytest.mark.parametrize("first_block, invalid", [(1021, True), (1022, False)])
def test_repeater_at_the_cap(first_block, invalid):
    lag = 9
    blocks = 2
    length = model.BLOCK_SAMPLES * (first_block + blocks)
    rx_i, chips = loopback(length, model.DELAY_MAX + lag, 100)
    rx_q = -rx_i

    acc_i, acc_q, marked = model.correlate(rx_i, rx_q, chips, first_block, blocks, model.DELAY_MAX)
    assert marked == invalid
    if invalid:
        return
    assert model.peak_search(acc_i, acc_q) == (lag, 100 * 512, -100 * 512)


# Reach of each grade

@pytest.mark.parametrize(
    "clock_mhz, sample_rate, block_us, integration_ms, cap_ms, cap_km, history_ms, history_km",
    [
        (115.2, 5.76, 44.44, 2.84, 45.40, 4630, 45.51, 4640),
        (128.0, 6.4, 40.00, 2.56, 40.86, 4170, 40.96, 4180),
    ],
)
def test_reach_of_each_grade(clock_mhz, sample_rate, block_us, integration_ms, cap_ms, cap_km, history_ms, history_km):
    samples_per_us = clock_mhz / CYCLES_PER_SAMPLE
    assert samples_per_us == pytest.approx(sample_rate)
    assert round(model.BLOCK_SAMPLES / samples_per_us, 2) == block_us
    assert round(64 * model.BLOCK_SAMPLES / samples_per_us / 1000, 2) == integration_ms

    cap_us = model.DELAY_MAX / samples_per_us
    history_us = 2 * HISTORY_WORDS * WORD_CHIPS / samples_per_us
    assert round(cap_us / 1000, 2) == cap_ms
    assert round(history_us / 1000, 2) == history_ms
    assert round(cap_us / ROUND_TRIP_US_PER_KM, -1) == cap_km
    assert round(history_us / ROUND_TRIP_US_PER_KM, -1) == history_km


def test_round_trip_per_km():
    assert round(2 * GROUP_INDEX / LIGHT_KM_PER_S * 1e6, 1) == ROUND_TRIP_US_PER_KM


def test_4200_km():
    # 4,200 km is about 41.2 ms of round trip, past the cap at 6.4 MS/s
    delay_115 = round(4200 * ROUND_TRIP_US_PER_KM * 115.2 / CYCLES_PER_SAMPLE)
    delay_128 = round(4200 * ROUND_TRIP_US_PER_KM * 128.0 / CYCLES_PER_SAMPLE)
    assert delay_115 == 237_082
    assert not model.access_fails(model.REG_DELAY, True, delay_115)
    assert delay_128 == 263_424
    assert delay_128 > model.DELAY_MAX


def test_delay_wider_than_the_field_is_not_refused():
    # Bits above 17 are ignored, so 263,424 (4,200 km at 6.4 MS/s) lands as 1,280
    # and is accepted. Software must check the range before it writes.
    assert 263_424 & 0x3FFFF == 1280
    assert not model.access_fails(model.REG_DELAY, True, 263_424)
