import numpy as np
import pytest

import lpc_model as model

BLOCK = model.BLOCK_SAMPLES


def quiet(blocks):
    return np.zeros(blocks * BLOCK, dtype=np.int64), np.zeros(blocks * BLOCK, dtype=np.int64)


@pytest.mark.parametrize(
    "value_i, value_q, flag",
    [(2047, 0, True), (-2048, 0, True), (0, 2047, True), (0, -2048, True), (-2047, -2047, False), (2046, 2046, False)],
)
def test_full_scale_on_either_input(value_i, value_q, flag):
    rx_i, rx_q = quiet(1)
    rx_i[100] = value_i
    rx_q[100] = value_q
    assert model.clip_flag(rx_i, rx_q, 0, 1) is flag


def test_first_and_last_sample_of_the_blocks():
    rx_i, rx_q = quiet(6)
    rx_i[2 * BLOCK] = -2048
    assert model.clip_flag(rx_i, rx_q, 2, 2)
    rx_i[2 * BLOCK] = 0
    rx_q[4 * BLOCK - 1] = 2047
    assert model.clip_flag(rx_i, rx_q, 2, 2)


def test_samples_just_outside_the_blocks():
    rx_i, rx_q = quiet(6)
    rx_i[2 * BLOCK - 1] = 2047
    rx_q[4 * BLOCK] = -2048
    assert not model.clip_flag(rx_i, rx_q, 2, 2)
    assert model.clip_flag(rx_i, rx_q, 1, 1)
    assert model.clip_flag(rx_i, rx_q, 4, 1)


def test_header_bit_7():
    assert model.header_beat(5, 3, 64, clip=True) == 0x800503C0
    assert model.header_beat(5, 3, 64) == 0x80050340
    assert model.header_beat(0x3FFF, 0xFF, 64, True) == 0xBFFFFFC0
    assert "clipped" in model.describe_beat(model.header_beat(1, 0, 2, True))


# Two repeaters with no signal but the raw samples; integration k is block k
# unless the blocks are changed
def clip_spec(raw, host=None, config=None):
    return {
        "seed": 4,
        "integrations": 6,
        "repeaters": {"amplitude_min": 0, "amplitude_max": 0},
        "config": config or [{"integration": 0, "enable": 1, "nrep": 2, "intblk": 1, "delays": "programmed"}],
        "raw_samples": raw,
        "host": host or {},
    }


def header_flags(run):
    return {item.number: bool(item.beats[0].tdata & 0x80) for item in run.integrations if item.beats}


def test_each_integration_restarts_its_flag():
    raw = [[2 * BLOCK + 5, 2047, 0], [2 * BLOCK + 9, 0, -2048], [2 * BLOCK + 200, -2048, -2048],
           [3 * BLOCK + 7, -2047, -2047], [4 * BLOCK + 255, 1, 2047]]
    _, run = model.run_scenario(clip_spec(raw))
    assert [item.first_block for item in run.integrations] == [0, 1, 2, 3, 4, 5]
    assert [item.clip for item in run.integrations] == [False, False, True, False, True, False]
    assert header_flags(run) == {0: False, 1: False, 2: True, 3: False, 4: True, 5: False}


def test_flag_covers_every_block_of_the_integration():
    config = [{"integration": 0, "enable": 1, "nrep": 2, "intblk": 1, "delays": "programmed"},
              {"integration": 1, "intblk": 3}]
    raw = [[BLOCK, -2048, 0], [7 * BLOCK - 1, 0, 2047], [10 * BLOCK - 1, 0, 0]]
    spec = clip_spec(raw, config=config)
    spec["integrations"] = 4
    _, run = model.run_scenario(spec)
    assert [item.first_block for item in run.integrations] == [0, 1, 4, 7]
    assert [item.clip for item in run.integrations] == [False, True, True, False]


def test_cut_walk_keeps_its_flagged_header():
    _, run = model.run_scenario(clip_spec([[2 * BLOCK + 30, 2047, 0]], host={"2": 1}))
    cut = run.integrations[2].beats
    assert cut[0].tdata & 0x80
    assert cut[-1].tdata == model.abort_beat(2)
    assert header_flags(run)[4] is False


def test_disabled_integration_sends_no_flag():
    config = [{"integration": 0, "enable": 1, "nrep": 2, "intblk": 1, "delays": "programmed"},
              {"integration": 3, "enable": 0}, {"integration": 4, "enable": 1}]
    _, run = model.run_scenario(clip_spec([[3 * BLOCK + 1, 2047, 2047]], config=config))
    assert run.integrations[3].clip and run.integrations[3].beats == []
    assert header_flags(run) == {0: False, 1: False, 2: False, 4: False, 5: False}
