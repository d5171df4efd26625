import random
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import check, files, gen, hdlc  # noqa: E402
from swbmodel.downlink import emulate_directory  # noqa: E402


# FRAMING

def test_fcs_check_value():
    assert hdlc.fcs_bytes(b"123456789") == bytes([0x6E, 0x90])
    assert hdlc.fcs_good(b"123456789\x6e\x90")
    assert not hdlc.fcs_good(b"123456789\x90\x6e")


def test_bits_leave_least_significant_first():
    assert hdlc.byte_bits([0x01, 0x80]) == [1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1]


def test_zero_inserted_after_five_ones():
    assert hdlc.stuff([1] * 5) == [1] * 5 + [0]
    assert hdlc.stuff([1] * 12) == [1] * 5 + [0] + [1] * 5 + [0] + [1, 1]
    assert hdlc.stuff([1, 1, 0, 1, 1, 1]) == [1, 1, 0, 1, 1, 1]


def test_stuffed_frame_never_holds_six_ones():
    bits = hdlc.frame_line_bits(bytes([0xFF] * 6 + [0x7E] * 6))
    body = "".join(map(str, bits[8:-8]))
    assert "111111" not in body
    assert bits[:8] == bits[-8:] == [0, 1, 1, 1, 1, 1, 1, 0]


def test_abort_sequence_ends_an_aborted_frame():
    bits = hdlc.frame_line_bits(b"abcdef", abort_after=3)
    assert bits[-8:] == [1, 1, 1, 1, 1, 1, 1, 0]


# BLOCKS

def test_block_ends_at_a_zero_length():
    data = hdlc.build_block([b"abc", b"d" * 40]) + b"\x00\x05hello"
    block = hdlc.parse_block(data)
    assert [f.payload for f in block.frames] == [b"abc", b"d" * 40]
    assert block.end == hdlc.COMPLETE


def test_block_ends_at_its_length():
    data = hdlc.build_block([b"abc", b"xy"], terminate=False)
    block = hdlc.parse_block(data + b"\x00\x09", len(data))
    assert [f.offset for f in block.frames] == [0, 5]
    assert block.end == hdlc.COMPLETE


def test_length_above_2048_is_a_format_error():
    data = hdlc.build_block([b"abc"], terminate=False) + (2049).to_bytes(2, "big") + bytes(2049)
    block = hdlc.parse_block(data)
    assert len(block.frames) == 1 and block.end == hdlc.FORMAT_ERROR
    ok = hdlc.build_block([bytes(2048)])
    assert hdlc.parse_block(ok).end == hdlc.COMPLETE


def test_frame_past_the_end_is_a_format_error():
    data = hdlc.build_block([b"abc", b"defgh"], terminate=False)
    block = hdlc.parse_block(data, len(data) - 1)
    assert len(block.frames) == 1 and block.end == hdlc.FORMAT_ERROR
    block = hdlc.parse_block(data[:6], 6)
    assert len(block.frames) == 1 and block.end == hdlc.FORMAT_ERROR


def test_block_read_in_part_ends_unread():
    data = hdlc.build_block([b"abc", b"defgh"])
    block = hdlc.parse_block(data[:8], len(data))
    assert len(block.frames) == 1 and block.end == hdlc.UNREAD


def test_uncorrectable_payload_aborts_its_frame():
    from swbmodel.downlink import frames_with_error
    data = hdlc.build_block([b"a" * 6, b"b" * 20, b"c" * 10])
    parsed = hdlc.parse_block(data)
    frames = list(frames_with_error(parsed, set(range(16, 24)), len(data)))
    assert [kind for _, kind in frames] == [hdlc.END_FLAG, hdlc.END_ABORT]


def test_bad_word_across_two_frames_aborts_the_first():
    from swbmodel.downlink import frames_with_error
    data = hdlc.build_block([b"a" * 6, b"b" * 18, b"c" * 10])
    parsed = hdlc.parse_block(data)
    # frame 2's last four bytes and frame 3's length and first two bytes
    assert parsed.frames[2].offset == 28
    frames = list(frames_with_error(parsed, set(range(24, 32)), len(data)))
    assert [kind for _, kind in frames] == [hdlc.END_FLAG, hdlc.END_ABORT]
    assert frames[1][0] == hdlc.frame_bytes(b"b" * 18)


def test_bad_word_with_only_the_first_payload_byte_starts_no_frame():
    from swbmodel.downlink import frames_with_error
    data = hdlc.build_block([b"a" * 4, b"b", b"c" * 10])
    parsed = hdlc.parse_block(data)
    assert parsed.frames[1].offset == 6
    frames = list(frames_with_error(parsed, set(range(8, 16)), len(data)))
    assert frames == [(hdlc.frame_bytes(b"a" * 4), hdlc.END_FLAG), None]


def test_bad_low_length_byte_starts_no_frame():
    from swbmodel.downlink import frames_with_error
    data = hdlc.build_block([b"a" * 5, b"b" * 20])
    parsed = hdlc.parse_block(data)
    assert parsed.frames[1].offset == 7
    frames = list(frames_with_error(parsed, set(range(8, 16)), len(data)))
    assert frames == [(hdlc.frame_bytes(b"a" * 5), hdlc.END_FLAG), None]


def test_uncorrectable_length_field_leaves_no_frame_to_abort():
    from swbmodel.downlink import frames_with_error
    data = hdlc.build_block([b"a" * 6, b"b" * 22, b"c" * 10])
    parsed = hdlc.parse_block(data)
    assert parsed.frames[2].offset == 32
    frames = list(frames_with_error(parsed, set(range(32, 40)), len(data)))
    assert frames[:2] == [(hdlc.frame_bytes(b"a" * 6), hdlc.END_FLAG),
                          (hdlc.frame_bytes(b"b" * 22), hdlc.END_FLAG)]
    assert frames[2:] == [None]


# LINE DECODER

def test_decoder_returns_the_model_frames():
    rng = random.Random(7)
    payloads = [bytes(rng.choice([0x7E, 0xFF, 0x7F, rng.getrandbits(8)]) for _ in range(n))
                for n in (1, 2, 17, 64, 200)]
    block = hdlc.parse_block(hdlc.build_block(payloads))
    bits = hdlc.byte_bits([hdlc.FLAG] * 2) + hdlc.block_line_bits(block, idle_flags=3)
    frames = hdlc.decode_bits(bits)
    assert [f.kind for f in frames] == [hdlc.END_FLAG] * len(payloads)
    assert [f.data for f in frames] == [hdlc.frame_bytes(p) for p in payloads]
    assert all(hdlc.fcs_good(f.data) for f in frames)


def test_decoder_sees_an_abort():
    payload = bytes(range(30))
    bits = (hdlc.byte_bits([hdlc.FLAG]) + hdlc.frame_line_bits(payload, abort_after=12)
            + hdlc.byte_bits([hdlc.FLAG]) + hdlc.frame_line_bits(b"next"))
    first, second = hdlc.decode_bits(bits)
    assert first.kind == hdlc.END_ABORT and payload.startswith(first.data)
    assert second.kind == hdlc.END_FLAG and second.data == hdlc.frame_bytes(b"next")


def test_decoder_shows_a_shared_flag():
    one, two = hdlc.frame_line_bits(b"one"), hdlc.frame_line_bits(b"two")
    frames = hdlc.decode_bits(one + two[8:])
    assert frames[1].start == frames[0].end
    frames = hdlc.decode_bits(one + two)
    assert frames[1].start > frames[0].end


def test_decoder_sees_a_lost_bit_and_a_bad_fcs():
    bits = hdlc.frame_line_bits(b"payload")
    lost = bits[:20] + bits[21:]
    frame, = hdlc.decode_bits(lost)
    assert frame.kind == hdlc.END_ODD
    flipped = bits[:20] + [1 - bits[20]] + bits[21:]
    frame, = hdlc.decode_bits(flipped)
    assert frame.kind == hdlc.END_FLAG and not hdlc.fcs_good(frame.data)


# CHECKER ON EMULATED RUNS

EMULATED = ("dl_block", "dl_stop", "dl_error", "dl_frames", "dl_wrap", "dl_stop_phase", "dl_irq",
             "dl_format", "dl_refused", "dl_order", "dl_release")


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("dl_runs")
    for name in EMULATED:
        gen.write(base / name, *gen.generate(name, 2))
        emulate_directory(base / name)
    return base


@pytest.mark.parametrize("seed", [1, 2])
def test_long_dl_block_keeps_every_block(tmp_path, seed):
    # Every block is written before the first start, so none may overlap another
    run, *rest = gen.generate("dl_block", seed, long=True)
    spans = sorted((b["base"], b["base"] + b["length"]) for b in run.blocks)
    assert len(spans) == 12
    assert all(end <= next_base for (_, end), (next_base, _) in zip(spans, spans[1:]))

    gen.write(tmp_path, run, *rest)
    emulate_directory(tmp_path)
    checks = check.check_directory(tmp_path)
    assert checks.ok, sorted(checks.failed)


def copy_run(runs, name, tmp_path):
    target = tmp_path / name
    shutil.copytree(runs / name, target)
    return target


def failed_checks(directory):
    checks = check.check_directory(directory)
    assert not checks.ok, "the checker passed a corrupted run"
    return set(checks.failed)


def rewrite_monitor(path, edit):
    records = files.read_downlink_monitor(path)
    files.write_downlink_monitor(path, edit(records))


@pytest.mark.parametrize("name", EMULATED)
def test_good_run_passes(runs, name):
    checks = check.check_directory(runs / name)
    assert checks.ok, checks.messages[:5]
    # downlink 0 of dl_wrap sends nothing, since both its blocks reach the reserve
    assert checks.passed["dl.frame"] >= (3 if name == "dl_wrap" else 6)
    assert checks.passed["dl.frames_count"] >= 2
    assert checks.passed["dl.irq_file"] >= 1


def test_error_run_has_an_abort(runs):
    frames = files.read_downlink_monitor(runs / "dl_error" / "dl0.rx")
    assert [f.kind for f in frames[:3]] == ["FLAG", "FLAG", "ABORT"]


def test_frame_byte_changed(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)

    def edit(records):
        frame = records[1]
        data = bytes([frame.data[0] ^ 0x10]) + frame.data[1:]
        records[1] = files.LineFrame(frame.start, frame.end, data, frame.kind)
        return records

    rewrite_monitor(run / "dl0.rx", edit)
    assert "dl.frame" in failed_checks(run)


def test_frame_missing(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)
    rewrite_monitor(run / "dl1.rx", lambda records: records[:2] + records[3:])
    assert failed_checks(run) & {"dl.frame", "dl.frames_missing"}


def test_frame_after_an_abort(runs, tmp_path):
    run = copy_run(runs, "dl_error", tmp_path)

    def edit(records):
        extra = records[1]
        return records[:3] + [files.LineFrame(records[2].end + 900, records[2].end + 9000,
                                              extra.data, "FLAG")] + records[3:]

    rewrite_monitor(run / "dl0.rx", edit)
    assert failed_checks(run) & {"dl.frame", "dl.frame_extra"}


def test_frame_started_after_the_stop(runs, tmp_path):
    run = copy_run(runs, "dl_stop", tmp_path)

    def edit(records):
        stop = next(r.time for r in records if isinstance(r, files.StopChange) and r.level)
        frames = [r for r in records if isinstance(r, files.LineFrame)]
        last = max(i for i, r in enumerate(records) if isinstance(r, files.LineFrame)
                   and r.start < stop + 1000 and r in frames[:3])
        frame = records[last]
        records[last] = files.LineFrame(stop + 5000, frame.end + 5000, frame.data, frame.kind)
        return records

    rewrite_monitor(run / "dl0.rx", edit)
    assert "dl.stop_frames_after" in failed_checks(run)


def test_frames_register_wrong(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)
    lines = (run / "spi.rx").read_text().splitlines()
    index = max(i for i, line in enumerate(lines) if line.startswith("R 0204"))
    fields = lines[index].split()
    lines[index] = f"R 0204 {int(fields[2], 16) + 1:08x}"
    (run / "spi.rx").write_text("\n".join(lines) + "\n")
    assert "dl.frames_count" in failed_checks(run)


def test_status_stays_busy(runs, tmp_path):
    run = copy_run(runs, "dl_stop", tmp_path)
    lines = (run / "spi.rx").read_text().splitlines()
    lines = [f"R 0211 00000001" if line.startswith("R 0211") else line for line in lines]
    (run / "spi.rx").write_text("\n".join(lines) + "\n")
    assert "dl.status_final" in failed_checks(run)


def test_interrupt_not_pending(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)
    lines = (run / "spi.rx").read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("R 0003") and int(line.split()[2], 16):
            lines[index - 1] = "S 80"
    (run / "spi.rx").write_text("\n".join(lines) + "\n")
    assert "dl.irq_pending" in failed_checks(run)


def test_engine_read_stale_data(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)
    info = (run / "scenario.json").read_text()
    # The links are said to have written other bytes than the engine read
    import json
    description = json.loads(info)
    block = description["blocks"][0]
    block["data"] = bytes(len(bytes.fromhex(block["data"]))).hex()
    (run / "scenario.json").write_text(json.dumps(description))
    assert "dl.read_data" in failed_checks(run)


def test_engine_read_out_of_order(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)
    lines = (run / "issue.trc").read_text().splitlines()
    reads = [i for i, line in enumerate(lines) if line.split()[1:4] == ["G", "14", "R"]]
    first, second = reads[2], reads[3]
    a, b = lines[first].split(), lines[second].split()
    a[4], b[4] = b[4], a[4]
    lines[first], lines[second] = " ".join(a), " ".join(b)
    (run / "issue.trc").write_text("\n".join(lines) + "\n")
    assert "dl.read_range" in failed_checks(run)


def test_downlink_monitor_missing(runs, tmp_path):
    run = copy_run(runs, "dl_block", tmp_path)
    (run / "dl1.rx").unlink()
    assert "files.read" in failed_checks(run)


def test_block_end_differs_from_the_scenario(runs, tmp_path):
    run = copy_run(runs, "dl_error", tmp_path)
    import json
    description = json.loads((run / "scenario.json").read_text())
    description["blocks"][0]["end"] = "complete"
    (run / "scenario.json").write_text(json.dumps(description))
    assert "dl.block_end" in failed_checks(run)


def test_stop_obeyed_while_disabled(runs, tmp_path):
    run = copy_run(runs, "dl_stop", tmp_path)

    def edit(records):
        stop = next(r.time for r in records if isinstance(r, files.StopChange) and r.level)
        return [r for r in records if not isinstance(r, files.LineFrame)
                or r.start < stop or r.start > stop + 100000]

    rewrite_monitor(run / "dl1.rx", edit)
    assert "dl.stop_ignored" in failed_checks(run)


def rewrite_lines(path, edit):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(edit(lines)) + "\n")


def test_stop_phase_missed(runs, tmp_path):
    run = copy_run(runs, "dl_stop_phase", tmp_path)

    def edit(records):
        rises = [i for i, r in enumerate(records) if isinstance(r, files.StopChange) and r.level]
        first = records[rises[0]]
        frame = next(r for r in records if isinstance(r, files.LineFrame) and r.start > first.time)
        # the first stop now rises in the idle flag after the frame it cut
        records[rises[0]] = files.StopChange(frame.end + 300, True)
        return records

    rewrite_monitor(run / "dl0.rx", edit)
    assert failed_checks(run) & {"dl.stop_phase", "dl.stop_frames_after"}


def test_host_stop_taken_as_no_stop(runs, tmp_path):
    run = copy_run(runs, "dl_stop_phase", tmp_path)
    rewrite_lines(run / "spi.stim", lambda lines: [
        "W 0210 00000000" if line == "W 0210 00000002" else line for line in lines])
    assert failed_checks(run) & {"dl.stop_missing", "dl.scenario"}


def test_irq_pin_never_asserted(runs, tmp_path):
    run = copy_run(runs, "dl_irq", tmp_path)
    rewrite_lines(run / "irq.rx", lambda lines: [line[:-1] + "1" for line in lines])
    assert "dl.irq_pin" in failed_checks(run)


def test_irq_pin_asserted_while_masked(runs, tmp_path):
    run = copy_run(runs, "dl_irq", tmp_path)
    changes = [tuple(map(int, line.split()[1:])) for line in
               (run / "irq.rx").read_text().splitlines()]
    # IRQ_ENABLE is 0 in round 2, so a pulse there is an interrupt the mask let through
    spi = files.read_spi_script(run / "spi.stim")
    from swbmodel.resets import spi_frame_times
    times = spi_frame_times(spi, files.read_spi_polls(run / "spi.rx"))
    frames = files.spi_frames(spi)
    masked = [times[i][1] for i, f in enumerate(frames)
              if isinstance(f, files.SpiWrite) and f.address == 0x0004 and f.data == 0]
    pulse = int(masked[0] + 5000)
    changes = sorted(changes + [(pulse, 0), (pulse + 100, 1)])
    (run / "irq.rx").write_text("".join(f"I {t} {level}\n" for t, level in changes))
    assert "dl.irq_masked" in failed_checks(run)


def test_irq_status_bit_not_cleared(runs, tmp_path):
    run = copy_run(runs, "dl_irq", tmp_path)
    # every IRQ_STATUS read now shows downlink 0's complete bit
    rewrite_lines(run / "spi.rx", lambda lines: [
        f"R 0003 {int(line.split()[2], 16) | 1 << 16:08x}" if line.startswith("R 0003") else line
        for line in lines])
    assert "dl.irq_status" in failed_checks(run)


def test_irq_file_missing(runs, tmp_path):
    run = copy_run(runs, "dl_frames", tmp_path)
    (run / "irq.rx").unlink()
    assert "dl.irq_file" in failed_checks(run)


def test_block_into_the_reserve_must_be_refused(runs, tmp_path, monkeypatch):
    # Engines and a mailbox that still wrap at the top of memory, as before the remap
    from swbmodel import downlink
    run = copy_run(runs, "dl_wrap", tmp_path)
    monkeypatch.setattr(downlink, "RESERVE_BYTE", 1 << 23)
    emulate_directory(run)
    monkeypatch.undo()
    failed = failed_checks(run)
    assert {"remap.reserve_written", "remap.refused_status", "dl.status_end"} <= failed


def test_frame_gap_above_the_bar(runs, tmp_path):
    run = copy_run(runs, "dl_frames", tmp_path)

    def edit(records):
        frames = [i for i, r in enumerate(records) if isinstance(r, files.LineFrame)]
        index = frames[1]
        frame = records[index]
        records[index] = files.LineFrame(frame.start + 5000, frame.end + 5000, frame.data,
                                         frame.kind)
        return records

    rewrite_monitor(run / "dl0.rx", edit)
    assert "dl.feed_gap" in failed_checks(run)


def test_start_before_the_reply(runs, tmp_path):
    run = copy_run(runs, "dl_wrap", tmp_path)

    def edit(lines):
        out = []
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "R":
                fields[1] = str(int(fields[1]) + 200000)
                line = " ".join(fields)
            out.append(line)
        return out

    rewrite_lines(run / "link1.rx", edit)
    assert "dl.order_reply" in failed_checks(run)


def test_flag_never_seen(runs, tmp_path):
    run = copy_run(runs, "dl_order", tmp_path)
    import json
    description = json.loads((run / "scenario.json").read_text())
    block = next(b for b in description["blocks"] if "flag" in b)
    block["flag"]["value"] ^= 1
    (run / "scenario.json").write_text(json.dumps(description))
    assert "dl.order_flag" in failed_checks(run)


def test_hazard_word_outside_its_mix(runs, tmp_path):
    run = copy_run(runs, "dl_order", tmp_path)
    import json
    description = json.loads((run / "scenario.json").read_text())
    block = next(b for b in description["blocks"] if "mix" in b)
    for values in block["mix"].values():
        values[:] = ["00" * 8, "ff" * 8]
    (run / "scenario.json").write_text(json.dumps(description))
    assert "dl.read_data" in failed_checks(run)


def test_refused_start_that_ran(runs, tmp_path):
    run = copy_run(runs, "dl_refused", tmp_path)
    import json
    description = json.loads((run / "scenario.json").read_text())
    next(b for b in description["blocks"] if b.get("refused"))["refused"] = False
    (run / "scenario.json").write_text(json.dumps(description))
    assert failed_checks(run) & {"dl.read_range", "dl.frames_missing", "dl.status_final",
                                 "dl.frame_extra", "dl.frames_count"}


def test_start_before_release_that_ran(tmp_path, monkeypatch):
    # An emulator whose engines run before the links are released
    from swbmodel import registers
    from swbmodel.downlink import DownlinkEmulator
    original = DownlinkEmulator.write_register

    def unheld(self, address, data):
        downlink = registers.downlink_register(0, 0) <= address < registers.downlink_register(2, 0)
        if downlink and not self.released:
            self.released = True
            try:
                original(self, address, data)
            finally:
                self.released = False
            return
        original(self, address, data)

    monkeypatch.setattr(DownlinkEmulator, "write_register", unheld)
    gen.write(tmp_path, *gen.generate("dl_release", 1))
    emulate_directory(tmp_path)
    assert failed_checks(tmp_path) & {"dl.read_range", "dl.frame_extra", "spi.read_value"}
