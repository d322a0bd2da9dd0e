import json
from pathlib import Path

import pytest

import lpc_model as model

CASES = Path(__file__).resolve().parents[1] / "cases"


def test_id_fields():
    assert model.ID_VALUE == 0x4C504304
    assert model.ID_VALUE >> 8 == int.from_bytes(b"LPC", "big")
    assert model.ID_REVISION == 4


@pytest.mark.parametrize("data", [0, 1, 0xFFFF, 0xFFFF_FFFF])
def test_overrun_write_completes(data):
    assert not model.access_fails(model.REG_OVERRUN, True, data)
    assert not model.access_fails(model.REG_OVERRUN, False)


@pytest.mark.parametrize(
    "address", [model.REG_ID, model.REG_STATUS, model.REG_INTSEQ, model.REG_PHASE, model.REG_PHASE + 252]
)
def test_read_only_writes_fail(address):
    assert model.access_fails(address, True, 1)
    assert not model.access_fails(address, False)


def test_main_domain_held_off():
    # rst_n or the table clear: every main-domain register fails, OVERRUN too
    for address in (model.REG_CTRL, model.REG_OVERRUN, model.REG_DELAY, model.REG_PHASE):
        assert model.access_fails(address, False, main_ready=False)
        assert model.access_fails(address, True, 600, main_ready=False)
    assert not model.access_fails(model.REG_ID, False, main_ready=False)


def test_other_refusals():
    assert model.access_fails(0x01C, False)
    assert model.access_fails(0x019, True)
    assert model.access_fails(model.REG_NREP, True, 65)
    assert model.access_fails(model.REG_DELAY + 4, True, 511)
    assert not model.access_fails(model.REG_NREP, True, 0xFFFF_FF81)


def test_overrun_clear_and_cut_order():
    count = model.OverrunCount()
    assert [count.step(cut=True) for _ in range(3)] == [1, 2, 3]
    assert count.step(clear=True) == 0
    assert count.step() == 0
    assert count.step(cut=True) == 1
    # A cut in the same cycle as the clear is counted after it
    count.value = 7
    assert count.step(cut=True, clear=True) == 1


def test_overrun_counts_again_after_saturation():
    count = model.OverrunCount(model.OVERRUN_MAX - 1)
    assert count.step(cut=True) == 0xFFFF
    assert count.step(cut=True) == 0xFFFF
    assert count.step(clear=True) == 0
    assert count.step(cut=True) == 1


def small_spec():
    return json.loads((CASES / "model_small.json").read_text())


def headers_and_count(clears):
    spec = small_spec()
    spec["clears"] = clears
    run = model.run_scenario(spec)[1]
    headers = [(integration.beats[0].tdata >> 8) & 0xFF for integration in run.integrations if integration.beats]
    return headers, run.overrun


# Walk 2 is cut after 3 beats and walk 5 is skipped; packets come from
# integrations 0, 1, 2, 3, 4 and 6
@pytest.mark.parametrize(
    "clears, headers, count",
    [
        ({}, [0, 0, 0, 1, 1, 2], 2),
        ({"3": "before"}, [0, 0, 0, 0, 0, 1], 1),
        ({"2": "walk"}, [0, 0, 0, 1, 1, 2], 2),
        ({"2": "after"}, [0, 0, 0, 0, 0, 1], 1),
        ({"4": "walk"}, [0, 0, 0, 1, 1, 1], 1),
        ({"5": "walk"}, [0, 0, 0, 1, 1, 1], 1),
        ({"5": "cut"}, [0, 0, 0, 1, 1, 1], 1),
        ({"5": "after"}, [0, 0, 0, 1, 1, 0], 0),
        # The header of walk 6 is formed with 2 before the clear lands
        ({"6": "walk"}, [0, 0, 0, 1, 1, 2], 0),
    ],
)
def test_clears_against_walks(clears, headers, count):
    assert headers_and_count(clears) == (headers, count)


@pytest.mark.parametrize("clears", [{"3": "cut"}, {"7": "walk"}, {"2": "sometime"}])
def test_clear_without_its_event_is_refused(clears):
    spec = small_spec()
    spec["clears"] = clears
    with pytest.raises(ValueError):
        model.run_scenario(spec)


def test_clears_are_not_written_as_stimulus(tmp_path):
    spec = small_spec()
    spec["config"][0]["integration"] = 1
    spec["host"] = {}
    spec["clears"] = {"3": "after"}
    with pytest.raises(ValueError):
        model.write_stimulus(spec, tmp_path)


# The 32-repeater derivative

R32 = model.LPC_TOP_R32


def test_derivative_id_fields():
    assert R32.id_value == 0x4C504314
    assert R32.id_value >> 8 == model.ID_VALUE >> 8
    assert (R32.id_product, model.LPC_TOP.id_product) == (1, 0)
    assert R32.id_value & 0xF == model.ID_REVISION


def test_derivative_reset_values():
    settings = model.Settings.after_reset(R32)
    assert (settings.nrep, settings.intblk, len(settings.delays)) == (32, 64, 32)
    assert settings.status() == 0x00402000
    assert model.Settings().status() == 0x00404000


@pytest.mark.parametrize("count, refused", [(0, True), (1, False), (32, False), (33, True), (64, True), (127, True)])
def test_derivative_count_range(count, refused):
    assert model.access_fails(model.REG_NREP, True, count, level=R32) == refused
    # INT_BLOCKS keeps the range 1 to 64
    assert model.access_fails(model.REG_INTBLK, True, count, level=R32) == (count in (0, 127))


@pytest.mark.parametrize("repeater", [32, 47, 63])
def test_derivative_unmapped_repeaters(repeater):
    for base in (model.REG_DELAY, model.REG_PHASE):
        assert model.access_fails(base + 4 * repeater, False, level=R32)
        assert model.access_fails(base + 4 * repeater, True, 600, level=R32)
        assert not model.access_fails(base + 4 * repeater, False)
    assert not model.access_fails(model.REG_DELAY + 4 * 31, True, 600, level=R32)
    assert not model.access_fails(model.REG_PHASE + 4 * 31, False, level=R32)


def test_derivative_settings_refuse_what_the_registers_refuse():
    with pytest.raises(ValueError):
        model.Settings.after_reset(R32).changed({"nrep": 33})
    with pytest.raises(ValueError):
        model.Settings.after_reset(R32).changed({"delays": {32: 600}})
    assert model.Settings.after_reset(R32).changed({"nrep": 32, "intblk": 64}).nrep == 32
