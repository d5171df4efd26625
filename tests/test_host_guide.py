import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import files, gen, guide, registers as reg, scenario  # noqa: E402

GUIDE_TEXT = guide.GUIDE.read_text()


def write_guide(tmp_path, monkeypatch, text):
    path = tmp_path / "host_guide.rst"
    path.write_text(text)
    monkeypatch.setenv("SWB_HOST_GUIDE", str(path))
    return path


def test_every_sequence_runs_in_a_scenario():
    used = set()
    for name in ("guide", "guide_b", "bringup", "bringup_b"):
        used |= set(scenario.build(name, 1).sequences)
    listed = set(guide.read_sequences())
    assert listed == used
    assert used <= listed


def test_downlink_sequences_run_in_variant_b_only():
    used_a = set(scenario.build("guide", 1).sequences)
    used_b = set(scenario.build("guide_b", 1).sequences)
    assert not any(name.startswith("downlink") for name in used_a)
    assert {"downlink-block", "downlink-stop", "downlink-format"} <= used_b


def test_sequences_reach_the_scripts_as_written():
    sequences = guide.read_sequences()
    assert sequences["restore-and-release"][0] == files.SpiWrite(0x0040, 0x80012345)
    assert files.SpiPoll(reg.STATUS, 1, 1) in sequences["power-up"]
    run, spi, *_ = gen.generate("guide", 1)
    frames = [r for r in spi if not isinstance(r, files.Delay)]
    for name in run.sequences:
        records = [r for r in sequences[name] if not isinstance(r, files.Delay)]
        start = next((i for i in range(len(frames)) if frames[i:i + len(records)] == records),
                     None)
        assert start is not None, f"sequence {name} is not in spi.stim as written"


def test_bad_line_fails_with_its_place(tmp_path, monkeypatch):
    text = GUIDE_TEXT.replace("    W 0030 00000003            # policy enabled, links released",
                              "    W 0030                     # policy enabled, links released")
    assert text != GUIDE_TEXT
    write_guide(tmp_path, monkeypatch, text)
    with pytest.raises(files.FormatError, match=r"host_guide.rst:\d+: unknown SPI script record"):
        scenario.build("guide", 1)


def test_missing_sequence_fails(tmp_path, monkeypatch):
    text = GUIDE_TEXT.replace("Sequence ``slot-reset``::", "Sequence ``slot-reset``:")
    write_guide(tmp_path, monkeypatch, text)
    with pytest.raises(ValueError, match="no sequence slot-reset"):
        scenario.build("guide", 1)


def test_twice_named_sequence_fails(tmp_path, monkeypatch):
    text = GUIDE_TEXT.replace("Sequence ``scrub-resume``::", "Sequence ``scrub-pause``::")
    write_guide(tmp_path, monkeypatch, text)
    with pytest.raises(files.FormatError, match="scrub-pause appears twice"):
        scenario.build("guide", 1)


def test_missing_guide_fails(tmp_path, monkeypatch):
    monkeypatch.setenv("SWB_HOST_GUIDE", str(tmp_path / "none.rst"))
    with pytest.raises(FileNotFoundError):
        scenario.build("guide", 1)
