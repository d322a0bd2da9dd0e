import numpy as np
import pytest

import lpc_model as model

STEP = round(0.3 * 65536)  # 0.6 pi per integration


def test_out_of_use_keeps_phase_and_clears_valid():
    entry = model.Entry(0x123456, True)
    assert model.unwrap(entry, 0x7FFF, False, False) == model.Entry(0x123456, False)
    assert model.unwrap(entry, 0x7FFF, False, True) == model.Entry(0x123456, False)


def test_invalid_result_takes_phase_as_it_is():
    entry = model.Entry(0x123456, True)
    assert model.unwrap(entry, 0x8001, True, True) == model.Entry(0xFF8001, False)
    assert model.unwrap(entry, 0x1234, True, True) == model.Entry(0x001234, False)


def test_first_valid_result_is_sign_extended():
    assert model.unwrap(model.Entry(0x555555, False), 0xC000, True, False) == model.Entry(0xFFC000, True)


@pytest.mark.parametrize(
    "previous, phase, expected",
    [
        (0x000000, 0x4000, 0x004000),
        (0x007000, 0x9000, 0x009000),
        (0x00F000, 0x1000, 0x011000),
        (0x011000, 0xF000, 0x00F000),
        (0xFFF000, 0x1000, 0x001000),
        (0x7FF000, 0x1000, 0x801000),
        (0x000000, 0x8000, 0xFF8000),
        (0x000001, 0x8000, 0x008000),
    ],
)
def test_delta_is_taken_modulo_a_turn(previous, phase, expected):
    assert model.unwrap(model.Entry(previous, True), phase, True, False) == model.Entry(expected, True)


def test_steady_advance_counts_turns():
    entry = model.Entry()
    for integration in range(40):
        entry = model.unwrap(entry, (integration * STEP) & 0xFFFF, True, False)
    assert model.to_signed(entry.phase, 24) == 39 * STEP

    # Unwrapping only every other integration would see 0.6 turn and read it as -0.4.
    assert model.to_signed((2 * STEP) & 0xFFFF, 16) < 0


def two_repeater_samples(blocks, phase_of_block):
    """Repeater 0 at a fixed phase, repeater 1 turning with phase_of_block."""
    length = 256 * blocks
    chips = model.probe_chips(length // 2 + 1)
    times = np.arange(length)
    rx_i = np.zeros(length)
    rx_q = np.zeros(length)
    for delay, amplitude, turning in [(600, 500, False), (701, 500, True)]:
        positions = times - delay
        signs = np.where(positions >= 0, 1 - 2 * chips[np.maximum(positions, 0) >> 1].astype(np.float64), 0)
        angle = 2 * np.pi * np.array([phase_of_block(t // 256) if turning else 0.1 for t in times])
        rx_i += amplitude * signs * np.cos(angle)
        rx_q += amplitude * signs * np.sin(angle)
    return np.rint(rx_i).astype(int), np.rint(rx_q).astype(int)


def test_advance_across_a_skipped_walk():
    """0.6 pi per integration with a skipped walk: every integration is still unwrapped."""
    integrations = 14
    rx_i, rx_q = two_repeater_samples(integrations + 1, lambda block: 0.3 * block)
    change = {"enable": 1, "nrep": 2, "intblk": 1, "delays": {0: 600, 1: 701}}
    settings = model.staged_settings({0: change}, integrations)
    run = model.run_model(rx_i, rx_q, settings, host={8: 0})

    spans = {}
    for integration in run.integrations:
        assert integration.results[1].lag == 0
        if integration.beats:
            header, span = integration.beats
            assert header.tdata >> 30 == 0b10
            if not span.tdata & (1 << 30):
                spans[integration.number] = model.to_signed(span.tdata, 24)

    assert run.integrations[8].beats == [] and run.integrations[8].walk == "skipped"
    assert (run.integrations[9].beats[0].tdata >> 8) & 0xFF == 1
    assert 8 not in spans
    assert sorted(spans) == [3, 4, 5, 6, 7, 9, 10, 11, 12, 13]

    # The span grows by 0.3 turn in every integration, the skipped one
    # included. Early chips of the probe are far from random, so the
    # tolerance is wide, but a lost turn would still show.
    for number, value in spans.items():
        assert abs(value / 65536 - (0.3 * number - 0.1 - 1.0)) < 0.08
    assert abs((spans[9] - spans[7]) / 65536 - 0.6) < 0.08
    assert abs((spans[13] - spans[3]) / 65536 - 3.0) < 0.08
