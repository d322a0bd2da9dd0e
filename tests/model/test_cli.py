import json
import subprocess
import sys
from pathlib import Path

import lpc_model as model

ROOT = Path(__file__).resolve().parents[2]
MODEL = ROOT / "model" / "lpc_model.py"
SMALL = ROOT / "tests" / "cases" / "model_small.json"


def test_expect_prints_the_model_beats(tmp_path):
    output = subprocess.run(
        [sys.executable, str(MODEL), "expect", str(SMALL)], check=True, capture_output=True, text=True
    ).stdout
    printed = tmp_path / "beats.txt"
    printed.write_text(output)
    expected = model.run_scenario(json.loads(SMALL.read_text()))[1].beats()
    assert model.read_beats(printed) == expected


def test_stimulus_files(tmp_path):
    spec = json.loads(SMALL.read_text())
    spec["config"][0]["integration"] = 1
    spec["host"] = {}
    scenario_path = tmp_path / "scenario.json"
    scenario_path.write_text(json.dumps(spec))
    subprocess.run([sys.executable, str(MODEL), "stimulus", str(scenario_path), str(tmp_path / "out")], check=True)

    out = tmp_path / "out"
    samples = out.joinpath("samples.hex").read_text().splitlines()
    summary = json.loads(out.joinpath("expected.json").read_text())
    assert samples[0].startswith("//")
    assert len(samples) - 1 == summary["samples"] == 256 * (64 + 6 * 2) + 384
    assert int(samples[1 + 1300], 16) >> 12 == 0x800

    accesses = summary["accesses"]
    writes = [access for access in accesses if access["write"]]
    assert [access["address"] for access in writes[63:67]] == [0x400 + 4 * 63, 0x008, 0x00C, 0x004]
    assert all(access["sample"] == 300 for access in writes[:67])
    assert [(access["address"], access["sample"]) for access in writes[67:]] == [(0x008, 256 * 66 + 300), (0x008, 256 * 68 + 300)]
    assert accesses[len(writes)]["address"] == 0x000 and not accesses[len(writes)]["write"]

    words = out.joinpath("apb.hex").read_text().splitlines()[1:]
    assert len(words) == len(accesses)
    assert int(words[0], 16) >> 76 == 1
    assert (int(words[0], 16) >> 32) & 0xFFFFFFFF == accesses[0]["data"]
    assert (int(words[-1], 16) >> 32) & 0xFFFFFFFF == 0
    assert summary["chips"][:32] == [1] * 28 + [0, 0, 0, 1]
