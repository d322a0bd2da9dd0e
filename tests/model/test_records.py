import json
from pathlib import Path

import pytest

import lpc_model as model

CASES = Path(__file__).resolve().parents[1] / "cases"


def test_header_format():
    assert model.header_beat(5, 3, 64) == 0x80050340
    assert model.header_beat(0x3FFF, 0xFF, 1) == 0xBFFFFF01
    assert model.header_beat(0x4001, 0, 64) == 0x80010040
    # Bits [7:0] of the count, which saturates at 0xFFFF
    assert model.header_beat(0, 300, 2) == 0x80002C02
    assert model.header_beat(0, 0x1_0005, 2) == 0x8000FF02


def test_span_format():
    assert model.span_beat(1, False, -1) == 0x01FFFFFF
    assert model.span_beat(63, False, 0x123456) == 0x3F123456
    assert model.span_beat(63, True, 0x123456) == 0x7F000000
    assert model.span_beat(2, False, 1 << 23) == 0x02800000


def test_abort_format():
    assert model.abort_beat(0x3FFF) == 0xFFFF0000
    assert model.abort_beat(7) == 0xC0070000


def test_packet_layout():
    table = [model.Entry(0x000010, True), model.Entry(0xFFFFF0, True), model.Entry(0x000100, False)]
    table += [model.Entry()] * 61
    assert model.packet_beats(9, 0, 1, table) == [(0x80090001, True)]
    assert model.packet_beats(9, 1, 3, table) == [
        (0x80090103, False),
        (0x01FFFFE0, False),
        (0x42000000, True),
    ]


def test_full_packet_has_63_spans():
    table = [model.Entry(16 * repeater, True) for repeater in range(64)]
    beats = model.packet_beats(1, 0, 64, table)
    assert len(beats) == 64
    assert [tlast for _, tlast in beats] == [False] * 63 + [True]
    assert all(tdata & 0xFFFFFF == 16 for tdata, _ in beats[1:])
    assert [(tdata >> 24) & 0x3F for tdata, _ in beats[1:]] == list(range(1, 64))


def small_run():
    spec = json.loads((CASES / "model_small.json").read_text())
    return model.run_scenario(spec)[1]


def test_cut_skip_and_overrun():
    run = small_run()
    walks = [integration.walk for integration in run.integrations]
    assert walks == ["complete", "complete", "cut after 3", "complete", "complete", "skipped", "complete"]

    cut = run.integrations[2].beats
    assert len(cut) == 4
    assert [beat.tlast for beat in cut] == [False, False, False, True]
    assert cut[3].tdata == model.abort_beat(2)
    assert run.integrations[5].beats == []

    overruns = [(integration.beats[0].tdata >> 8) & 0xFF for integration in run.integrations if integration.beats]
    assert overruns == [0, 0, 0, 1, 1, 2]
    assert run.overrun == 2


def test_short_packet_and_inactive_repeaters():
    run = small_run()
    assert [(beat.tdata, beat.tlast) for beat in run.integrations[3].beats] == [(0x80030101, True)]
    table = run.integrations[3].table
    assert [entry.valid for entry in table[:6]] == [True] + [False] * 5
    assert table[1].phase == run.integrations[2].table[1].phase


@pytest.mark.parametrize("offered", [-1, 5, 6])
def test_cut_after_last_beat_is_refused(offered):
    spec = json.loads((CASES / "model_small.json").read_text())
    spec["host"] = {"1": offered}
    with pytest.raises(ValueError):
        model.run_scenario(spec)


def test_check_passes_the_model_own_beats():
    beats = small_run().beats()
    assert model.check_beats(beats, list(beats)) == []


def test_check_reports_corrupted_packet():
    expected = small_run().beats()
    seen = model.read_beats(CASES / "model_corrupt_packet.txt")
    problems = model.check_beats(expected, seen)
    assert len(problems) == 1
    assert problems[0].startswith("beat 18 (integration 4 beat 3): expected 03ffaae8")
    assert "seen 03ffaae9" in problems[0]


def test_check_reports_missing_and_extra_beats():
    expected = small_run().beats()
    assert "1 beats missing" in model.check_beats(expected, expected[:-1])[-1]
    assert "1 extra beats" in model.check_beats(expected[:-1], expected)[-1]
    moved = expected[:2] + [model.Beat(0, 2, expected[2].tdata, True)] + expected[3:]
    assert len(model.check_beats(expected, moved)) == 1


def test_unparsed_line_fails(tmp_path):
    bad = tmp_path / "beats.txt"
    bad.write_text("0 0 80000005\n")
    with pytest.raises(ValueError):
        model.read_beats(bad)


def test_derivative_packets_hold_31_spans():
    spec = {
        "level": "lpc_top_r32",
        "seed": 5,
        "integrations": 3,
        "repeaters": {"delay_min": 512, "delay_max": 900},
        "config": [{"integration": 0, "enable": 1, "intblk": 4, "delays": "programmed"}],
    }
    scenario, run = model.run_scenario(spec)
    assert scenario.level is model.LPC_TOP_R32
    assert len(scenario.programmed) == 32
    for integration in run.integrations:
        assert len(integration.table) == 32
        header, *spans = integration.beats
        assert header.tdata & 0x7F == 32
        assert [(beat.tdata >> 24) & 0x3F for beat in spans] == list(range(1, 32))
        assert [beat.tlast for beat in spans] == [False] * 30 + [True]
    # Integration 0 needs chips from before reset, and the later ones are whole
    assert all(beat.tdata >> 30 & 1 for beat in run.integrations[0].beats[1:])
    assert not any(beat.tdata >> 30 & 1 for beat in run.integrations[2].beats[1:])
