import numpy as np
import pytest

import lpc_model as model

LEVELS = [model.LPC_TOP, model.LPC_TOP_R32]
LEVEL_NAMES = [level.name for level in LEVELS]
CYCLES_PER_SAMPLE = 20
LIGHT_KM_PER_S = 299_792.458
GROUP_INDEX = 1.47
ROUND_TRIP_US_PER_KM = 9.8
WORD_SAMPLES = 2 * model.WORD_CHIPS

# Latest segment fetches of the block that starts at t0, in samples after t0:
# slot 15 of the block itself, and slot 0 of the next block after the boundary walk
SLOT15_FETCH = 472
SLOT0_FETCH = 494

# lpc_top's cap lies 140 samples below its history bound, and a cap is that
# margin below the bound, rounded down to a multiple of 100
CAP_MARGIN = 140
CAP_STEP = 100


def word_written(word):
    # Word w holds chips 64w to 64w + 63 and is written once chip 64w + 63 exists, at sample 128w + 126
    return 2 * (model.WORD_CHIPS * word + model.WORD_CHIPS - 1)


def in_history(level, chip, sample):
    word = chip // model.WORD_CHIPS
    return word_written(word) <= sample < word_written(word + level.history_words)


def segment_in_history(level, t0, delay, fetch):
    oldest = (t0 - delay - (model.LAGS - 1)) // 2
    newest = (t0 + model.BLOCK_SAMPLES - 1 - delay) // 2
    return in_history(level, oldest, fetch) and in_history(level, newest, fetch)


def history_bound(level):
    # The oldest chip's word may start up to 127 samples before u0 = t0 - d - 31
    # and lives for the whole history after its write at sample 128w + 126.
    # It must outlive the slot-15 fetch whatever the alignment, so d < bound.
    oldest_word_start = -(model.LAGS - 1) - (WORD_SAMPLES - 1)
    return oldest_word_start + word_written(0) + WORD_SAMPLES * level.history_words - SLOT15_FETCH


def loopback(length, delay, amplitude):
    chips = model.probe_chips(length // 2 + 1)
    positions = np.arange(length) - delay
    signs = np.where(positions >= 0, 1 - 2 * chips[np.maximum(positions, 0) >> 1].astype(np.int64), 0)
    return amplitude * signs, chips


# Register and settings

def test_cap_fits_the_delay_field():
    assert model.DELAY_MAX == model.LPC_TOP.delay_max == 261_500
    assert model.LPC_TOP_R32.delay_max == 130_400
    for level in LEVELS:
        assert level.delay_max < 2**18


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_delay_up_to_the_cap_is_accepted(level):
    last = model.REG_DELAY + 4 * (level.repeaters - 1)
    for data in (model.DELAY_MIN, level.delay_max, level.delay_max | 1 << 18):
        assert not model.access_fails(last, True, data, level=level)


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_delay_past_the_cap_is_refused_not_clipped(level):
    # A refused write has no effect, so the delay in force and the pending one stay as they were
    last = level.repeaters - 1
    for data in (level.delay_max + 1, 0x3FFFF, model.DELAY_MIN - 1):
        assert model.access_fails(model.REG_DELAY + 4 * last, True, data, level=level)
        with pytest.raises(ValueError):
            model.Settings.after_reset(level).changed({"delays": {last: data}})


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_cap_is_taken_as_written(level):
    last = level.repeaters - 1
    settings = model.Settings.after_reset(level).changed({"delays": {last: level.delay_max}})
    assert settings.delays[last] == level.delay_max


def test_delays_between_the_two_caps():
    # 130,401 to 261,500 are accepted by lpc_top and refused by lpc_top_r32
    data = model.LPC_TOP_R32.delay_max + 1
    assert not model.access_fails(model.REG_DELAY, True, data)
    assert model.access_fails(model.REG_DELAY, True, data, level=model.LPC_TOP_R32)


# History at the cap

def test_history_bound_of_each_level():
    assert history_bound(model.LPC_TOP) == 261_640
    assert history_bound(model.LPC_TOP_R32) == 130_568


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_cap_keeps_the_margin_below_the_bound(level):
    bound = history_bound(level)
    assert level.delay_max == (bound - CAP_MARGIN) // CAP_STEP * CAP_STEP
    assert bound - level.delay_max >= CAP_MARGIN


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
@pytest.mark.parametrize("block", [2000, 2047, 4096, 100_003])
def test_segment_at_the_cap_lies_in_the_history(level, block):
    t0 = block * model.BLOCK_SAMPLES
    assert segment_in_history(level, t0, level.delay_max, t0 + SLOT15_FETCH)
    assert segment_in_history(level, t0 + model.BLOCK_SAMPLES, level.delay_max, t0 + SLOT0_FETCH)


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_every_delay_up_to_the_bound_lies_in_the_history(level):
    # The 128 delays below the bound put u0 at every position in its word
    assert history_bound(level) - level.delay_max >= WORD_SAMPLES
    t0 = 3000 * model.BLOCK_SAMPLES
    for delay in range(level.delay_max, history_bound(level)):
        assert segment_in_history(level, t0, delay, t0 + SLOT15_FETCH)
        assert segment_in_history(level, t0 + model.BLOCK_SAMPLES, delay, t0 + SLOT0_FETCH)


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_history_budget_margin(level):
    # The plan bounds the oldest word's life over every alignment by d < bound
    bound = history_bound(level)
    t0 = 2000 * model.BLOCK_SAMPLES
    assert segment_in_history(level, t0, bound, t0 + SLOT15_FETCH)
    assert not segment_in_history(level, t0, bound + 160, t0 + SLOT15_FETCH)


def test_whole_history_in_samples():
    assert 2 * model.LPC_TOP.history_chips == 262_144
    assert 2 * model.LPC_TOP_R32.history_chips == 131_072


# Validity and correlation at the cap

FIRST_VALID_BLOCK = {model.LPC_TOP.name: 1022, model.LPC_TOP_R32.name: 510}


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_first_valid_block_at_the_cap(level):
    # t0 - d - 31 >= 0 first holds for block 1,022 (t0 = 261,632) of lpc_top
    # and block 510 (t0 = 130,560) of lpc_top_r32
    first = FIRST_VALID_BLOCK[level.name]
    assert model.segment_invalid((first - 1) * model.BLOCK_SAMPLES, level.delay_max)
    assert not model.segment_invalid(first * model.BLOCK_SAMPLES, level.delay_max)


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
@pytest.mark.parametrize("before, invalid", [(1, True), (0, False)])
def test_repeater_at_the_cap(level, before, invalid):
    lag = 9
    blocks = 2
    first_block = FIRST_VALID_BLOCK[level.name] - before
    length = model.BLOCK_SAMPLES * (first_block + blocks)
    rx_i, chips = loopback(length, level.delay_max + lag, 100)
    rx_q = -rx_i

    acc_i, acc_q, marked = model.correlate(rx_i, rx_q, chips, first_block, blocks, level.delay_max)
    assert marked == invalid
    if invalid:
        return
    assert model.peak_search(acc_i, acc_q) == (lag, 100 * 512, -100 * 512)


# Reach of each grade

@pytest.mark.parametrize(
    "level, clock_mhz, sample_rate, block_us, integration_ms, cap_ms, cap_km, history_ms, history_km",
    [
        (model.LPC_TOP, 115.2, 5.76, 44.44, 2.84, 45.40, 4630, 45.51, 4640),
        (model.LPC_TOP, 128.0, 6.4, 40.00, 2.56, 40.86, 4170, 40.96, 4180),
        (model.LPC_TOP_R32, 115.2, 5.76, 44.44, 2.84, 22.64, 2310, 22.76, 2320),
        (model.LPC_TOP_R32, 128.0, 6.4, 40.00, 2.56, 20.38, 2080, 20.48, 2090),
    ],
    ids=["lpc_top-115", "lpc_top-128", "lpc_top_r32-115", "lpc_top_r32-128"],
)
def test_reach_of_each_grade(
    level, clock_mhz, sample_rate, block_us, integration_ms, cap_ms, cap_km, history_ms, history_km
):
    samples_per_us = clock_mhz / CYCLES_PER_SAMPLE
    assert samples_per_us == pytest.approx(sample_rate)
    assert round(model.BLOCK_SAMPLES / samples_per_us, 2) == block_us
    assert round(64 * model.BLOCK_SAMPLES / samples_per_us / 1000, 2) == integration_ms

    cap_us = level.delay_max / samples_per_us
    history_us = 2 * level.history_chips / samples_per_us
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


def test_2000_km_on_the_derivative():
    # 2,000 km is 19.6 ms of round trip, inside the derivative's cap at both grades
    level = model.LPC_TOP_R32
    delay_115 = round(2000 * ROUND_TRIP_US_PER_KM * 115.2 / CYCLES_PER_SAMPLE)
    delay_128 = round(2000 * ROUND_TRIP_US_PER_KM * 128.0 / CYCLES_PER_SAMPLE)
    assert (delay_115, delay_128) == (112_896, 125_440)
    assert not model.access_fails(model.REG_DELAY, True, delay_115, level=level)
    assert not model.access_fails(model.REG_DELAY, True, delay_128, level=level)


@pytest.mark.parametrize("level", LEVELS, ids=LEVEL_NAMES)
def test_delay_wider_than_the_field_is_not_refused(level):
    # Bits above 17 are ignored, so 263,424 (4,200 km at 6.4 MS/s) lands as 1,280
    # and is accepted. Software must check the range before it writes.
    assert 263_424 & 0x3FFFF == 1280
    assert not model.access_fails(model.REG_DELAY, True, 263_424, level=level)
