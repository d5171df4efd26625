import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, check, ecc, files, gen, packet as pk, registers as reg  # noqa: E402
from swbmodel.emulate import Emulator, emulate_directory  # noqa: E402
from swbmodel.replay import Replay  # noqa: E402


# GOOD RUNS FROM THE EMULATOR

@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("runs")
    for name in ("smoke", "flips", "drop", "resets"):
        gen.write(base / name, *gen.generate(name, 3))
        emulate_directory(base / name)
    return base


def copy_run(runs, name, tmp_path):
    target = tmp_path / name
    shutil.copytree(runs / name, target)
    return target


def failed_checks(directory):
    checks = check.check_directory(directory)
    assert not checks.ok, "the checker passed a corrupted run"
    return set(checks.failed)


def edit_lines(path, edit):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(edit(lines)) + "\n")


def first_index(lines, predicate):
    return next(i for i, line in enumerate(lines) if predicate(line.split()))


@pytest.mark.parametrize("name", ["smoke", "flips", "drop", "resets"])
def test_good_run_passes(runs, name):
    checks = check.check_directory(runs / name)
    assert checks.ok, checks.messages[:5]
    assert sum(checks.passed.values()) > 1000


@pytest.mark.parametrize("name", ["flag", "same_word", "read_clear", "errors", "traffic"])
def test_other_scenarios_pass(tmp_path, name):
    gen.write(tmp_path, *gen.generate(name, 5))
    emulate_directory(tmp_path)
    checks = check.check_directory(tmp_path)
    assert checks.ok, checks.messages[:5]


# CORRUPTED TRACE

def test_changed_write_data_in_trace(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[1] == "G" and f[3] == "W" and int(f[2]) < 8)
        fields = lines[i].split()
        fields[6] = f"{int(fields[6], 16) ^ 1 << 40:016x}"
        lines[i] = " ".join(fields)
        return lines

    edit_lines(run / "issue.trc", edit)
    assert failed_checks(run) & {"pairing.word", "order.write_stream"}


def test_unparsable_trace_line(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    edit_lines(run / "issue.trc", lambda lines: lines[:5] + ["12 Q 1 2"] + lines[5:])
    assert "files.read" in failed_checks(run)


def test_missing_write_back(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[1] == "B" and int(f[2]) >= 0 and "16" not in f[:1])
        fields = lines[i].split()
        lines[i] = f"{fields[0]} K {fields[2]} {fields[3]} {fields[5]}"
        return lines

    edit_lines(run / "issue.trc", edit)
    assert "trace.write_back_missing" in failed_checks(run)


def test_changed_decode_status(runs, tmp_path):
    run = copy_run(runs, "flips", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[1] == "D" and f[4] == "S")
        lines[i] = lines[i].replace(" S ", " C ")
        return lines

    edit_lines(run / "issue.trc", edit)
    assert "sram.decode" in failed_checks(run)


class ReorderingEmulator(Emulator):
    """Holds a slot's writes until its next read has executed, and replies in order."""

    def __init__(self, *args):
        super().__init__(*args)
        self.held = {}

    def receive(self, link, raw, end):
        outcome = bridge.evaluate(raw, end, self.configs[link])
        if outcome.accepted and outcome.is_write:
            self.held.setdefault(link, []).append((raw, end))
            return
        held = self.held.pop(link, [])
        replies, send = [], self.send_reply
        self.send_reply = lambda *reply: replies.append(reply)
        super().receive(link, raw, end)
        for packet in held:
            super().receive(link, *packet)
        self.send_reply = send
        for reply in replies[1:] + replies[:1]:
            send(*reply)


def test_read_moved_ahead_of_write(tmp_path):
    run, spi, flips, params, info = gen.generate("smoke", 3)
    gen.write(tmp_path, run, spi, flips, params, info)
    scripts = [s.records for s in run.links]
    ReorderingEmulator(scripts, spi, flips, params).run().write(tmp_path)
    assert "order.same_slot_overlap" in failed_checks(tmp_path)


# CORRUPTED REPLIES

def test_reply_byte_changed(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[0] == "R" and int(f[2]) > 12)
        fields = lines[i].split()
        fields[3 + 11] = f"{int(fields[3 + 11], 16) ^ 0x10:02x}"
        lines[i] = " ".join(fields)
        return lines

    edit_lines(run / "link2.rx", edit)
    assert "reply.bytes" in failed_checks(run)


def test_reply_missing(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        del lines[first_index(lines, lambda f: f[0] == "R")]
        return lines

    edit_lines(run / "link5.rx", edit)
    assert failed_checks(run) & {"reply.missing", "reply.order"}


def test_reply_end_marker_changed(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[0] == "R" and f[-1] == "EOP")
        lines[i] = lines[i][:-3] + "EEP"
        return lines

    edit_lines(run / "link1.rx", edit)
    assert "reply.end" in failed_checks(run)


def test_double_flip_returned_silently(runs, tmp_path):
    # An uncorrectable read whose reply ends clean must fail
    run = copy_run(runs, "flips", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[0] == "R" and f[-1] == "EEP")
        fields = lines[i].split()
        count = int(fields[2])
        body = bytes(int(b, 16) for b in fields[3:3 + count])
        outcome = pk.parse_reply(body)
        raw, _ = pk.reply_packet(outcome.reply_address, outcome.command & 0x7F, outcome.status,
                                 outcome.transaction_id, outcome.data, pk.SUCCESS)
        lines[i] = files.format_received(files.Received(int(fields[1]), raw, "EOP"))
        return lines

    edit_lines(run / "link0.rx", edit)
    assert "reply.bytes" in failed_checks(run)


def test_unplanned_link_drop(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    edit_lines(run / "link4.rx", lambda lines: lines + ["E 999999 down"])
    assert "link.unexpected_drop" in failed_checks(run)


# CORRUPTED SRAM LOG AND IMAGE

def test_image_word_changed(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        address, word = lines[10].split()
        lines[10] = f"{address} {int(word, 16) ^ 1 << 66:018x}"
        return lines

    edit_lines(run / "sram.img", edit)
    assert "image.word" in failed_checks(run)


def test_image_word_missing(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    edit_lines(run / "sram.img", lambda lines: lines[:3] + lines[4:])
    assert "image.words" in failed_checks(run)


def test_log_read_word_changed(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        i = [k for k, line in enumerate(lines) if line.split()[1] == "R"][5]
        fields = lines[i].split()
        fields[3] = f"{int(fields[3], 16) ^ 1 << 3:018x}"
        lines[i] = " ".join(fields)
        return lines

    edit_lines(run / "sram.log", edit)
    assert "sram.read_word" in failed_checks(run)


def test_flip_missing_from_log(runs, tmp_path):
    run = copy_run(runs, "flips", tmp_path)
    edit_lines(run / "sram.log", lambda lines: [x for x in lines if x.split()[1] != "X"][:] +
               [x for x in lines if x.split()[1] == "X"][1:])
    assert "flips.applied" in failed_checks(run)


def test_single_flip_left_in_memory(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    image = files.read_sram_image(run / "sram.img")
    address = sorted(image)[20]
    image[address] ^= 1 << 7
    files.write_sram_image(run / "sram.img", image)
    edit_lines(run / "sram.log", lambda lines: lines + [f"999999 X {address:05x} {1 << 7:018x}"])
    (run / "flips.stim").write_text(f"X 900000 {address:05x} {1 << 7:018x}\n")
    assert "image.single_flip_left" in failed_checks(run)


# CORRUPTED SPI RESULTS

def spi_read_line(run, address, occurrence=-1):
    lines = (run / "spi.rx").read_text().splitlines()
    hits = [i for i, line in enumerate(lines) if line.startswith(f"R {address:04x} ")]
    return lines, hits[occurrence]


def set_spi_value(run, address, change, occurrence=-1):
    lines, i = spi_read_line(run, address, occurrence)
    value = int(lines[i].split()[2], 16)
    lines[i] = f"R {address:04x} {change(value):08x}"
    (run / "spi.rx").write_text("\n".join(lines) + "\n")


def test_edac_count_wrong(runs, tmp_path):
    run = copy_run(runs, "flips", tmp_path)
    set_spi_value(run, reg.EDAC_CORRECTED, lambda v: v + 1)
    assert "edac.corrected" in failed_checks(run)


def test_uncorrectable_count_wrong(runs, tmp_path):
    run = copy_run(runs, "flips", tmp_path)
    set_spi_value(run, reg.EDAC_UNCORRECTABLE, lambda v: v - 1)
    assert "edac.uncorrectable" in failed_checks(run)


def test_log_entry_wrong(runs, tmp_path):
    run = copy_run(runs, "flips", tmp_path)
    set_spi_value(run, reg.LOG_ENTRY, lambda v: v ^ 1 << 20, occurrence=0)
    assert "log.entry" in failed_checks(run)


def test_log_entry_lost(runs, tmp_path):
    run = copy_run(runs, "flips", tmp_path)
    lines, i = spi_read_line(run, reg.LOG_COUNT, occurrence=0)
    count = int(lines[i].split()[2], 16)
    assert count > 1
    set_spi_value(run, reg.LOG_COUNT, lambda v: 0, occurrence=0)
    set_spi_value(run, reg.LOG_COUNT, lambda v: 0, occurrence=1)
    assert failed_checks(run) & {"log.complete", "log.entry"}


def test_port_errors_wrong(runs, tmp_path):
    run = copy_run(runs, "drop", tmp_path)
    set_spi_value(run, reg.link_register(0, reg.PORT_ERRORS), lambda v: v & 0x00FFFFFF)
    assert "port.errors" in failed_checks(run)


def test_dropped_packet_not_logged(runs, tmp_path):
    run = copy_run(runs, "drop", tmp_path)
    lines = (run / "spi.rx").read_text().splitlines()
    for i, line in enumerate(lines):
        if line.startswith("R 0018 ") and int(line.split()[2], 16):
            lines[i] = "R 0018 00000000"
    (run / "spi.rx").write_text("\n".join(lines) + "\n")
    assert "log.complete" in failed_checks(run)


def test_spi_status_not_ready(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    def first_status_not_ready(lines):
        index = first_index(lines, lambda fields: fields[0] == "S")
        lines[index] = lines[index].replace("S 80", "S a0")
        return lines
    edit_lines(run / "spi.rx", first_status_not_ready)
    assert "spi.status" in failed_checks(run)


def test_spi_poll_never_ended(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    edit_lines(run / "spi.rx", lambda lines: [l for l in lines if not l.startswith("P ")])
    assert "spi.poll" in failed_checks(run)


def test_spi_poll_of_another_register(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    edit_lines(run / "spi.rx", lambda lines: [l.replace("P 0002", "P 0001") for l in lines])
    assert "spi.poll" in failed_checks(run)


def test_spi_read_value_wrong(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    set_spi_value(run, reg.ID, lambda v: v ^ 1, occurrence=0)
    assert "spi.read_value" in failed_checks(run)


def test_missing_result_file(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    (run / "sram.log").unlink()
    assert "files.read" in failed_checks(run)


def test_empty_run_fails(tmp_path):
    assert not check.check_directory(tmp_path).ok


def test_cut_reply_outside_a_planned_drop(runs, tmp_path):
    run = copy_run(runs, "drop", tmp_path)

    def edit(lines):
        i = first_index(lines, lambda f: f[-1] == "CUT")
        j = first_index(lines, lambda f: f[0] == "R" and int(f[2]) > 20)
        fields = lines[j].split()
        lines[j] = " ".join(fields[:2] + ["12"] + fields[3:15] + ["CUT"])
        del lines[i]
        return lines

    edit_lines(run / "link0.rx", edit)
    assert failed_checks(run) & {"reply.cut_allowed", "reply.order", "reply.missing"}


# HAND-WRITTEN TRACES FOR THE HAZARD RULES

class Trace:
    """Issue trace and SRAM log built side by side."""

    def __init__(self):
        self.records, self.log, self.cycle = [], [], 0

    def line(self, record):
        self.records.append(record)

    def access(self, kind, address, word):
        self.log.append(files.SramAccess(len(self.log), kind, address, word, len(self.log) + 1))

    def init(self, address, data=0):
        self.cycle += 1
        entry = address % 12
        requester, op = (18, "W") if data else (16, "I")
        self.line(files.Grant(self.cycle, requester, op, address, 0xFF, data, 0, entry, 0))
        self.access("W", address, ecc.encode_word(data))
        self.line(files.Retire(self.cycle, entry, address, 0))

    def grant(self, requester, op, address, mask=0, data=0, entry=None, stored=0):
        self.cycle += 1
        self.line(files.Grant(self.cycle, requester, op, address, mask, data, 1, entry, 0))
        self.access("R", address, stored)

    def merge(self, requester, address, mask, data, entry):
        self.cycle += 1
        self.line(files.Merge(self.cycle, requester, address, mask, data, 2, entry, 0))

    def decode(self, entry, address, stored):
        self.cycle += 1
        decoded = ecc.decode_word(stored)
        self.line(files.Decode(self.cycle, entry, address, decoded.letter, decoded.syndrome, 0))

    def write_back(self, entry, address, word):
        self.cycle += 1
        self.line(files.WriteBack(self.cycle, entry, address, word, 0))
        self.access("W", address, word)

    def retire(self, entry, address):
        self.cycle += 1
        self.line(files.Retire(self.cycle, entry, address, 0))

    def replay(self):
        checks = check.Checks()
        replay = Replay(self.records, self.log, checks).run()
        return replay, checks


OLD = 0x1111111111111111


def clean_rmw(trace, requester, address, mask, data, entry, merges=()):
    stored = ecc.encode_word(OLD)
    trace.grant(requester, "M", address, mask, data, entry, stored)
    merged = bridge.merge(OLD, mask, data)
    for other, other_mask, other_data in merges:
        trace.merge(other, address, other_mask, other_data, entry)
        merged = bridge.merge(merged, other_mask, other_data)
    trace.decode(entry, address, stored)
    trace.write_back(entry, address, ecc.encode_word(merged))


def test_good_hand_trace():
    trace = Trace()
    trace.init(5, OLD)
    clean_rmw(trace, 0, 5, 0x0F, 0xAAAAAAAAAAAAAAAA, 1, merges=[(1, 0xF0, 0x5555555555555555)])
    replay, checks = trace.replay()
    assert checks.ok, checks.messages
    assert replay.logical[5] == 0x55555555AAAAAAAA


def test_second_rmw_of_a_word_in_flight():
    # Design review R1: a second grant of the word while the first entry is open
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD)
    trace.grant(0, "M", 5, 0x0F, 1, 1, stored)
    trace.grant(1, "M", 5, 0xF0, 2, 2, stored)
    trace.decode(1, 5, stored)
    trace.decode(2, 5, stored)
    trace.write_back(1, 5, ecc.encode_word(bridge.merge(OLD, 0x0F, 1)))
    trace.write_back(2, 5, ecc.encode_word(bridge.merge(OLD, 0xF0, 2)))
    _, checks = trace.replay()
    assert "hazard.open_entry" in checks.failed


def test_merge_after_decode():
    # Design review R2: bytes that land after the entry has decoded
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD)
    trace.grant(0, "M", 5, 0x0F, 1, 1, stored)
    trace.decode(1, 5, stored)
    trace.merge(1, 5, 0xF0, 2 << 32, 1)
    trace.write_back(1, 5, ecc.encode_word(bridge.merge(OLD, 0x0F, 1)))
    _, checks = trace.replay()
    assert "hazard.merge_after_decode" in checks.failed


def test_write_back_without_merged_bytes():
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD)
    trace.grant(16, "S", 5, entry=1, stored=stored)
    trace.merge(2, 5, 0x01, 0x99, 1)
    trace.decode(1, 5, stored)
    trace.retire(1, 5)
    _, checks = trace.replay()
    assert "trace.write_back_missing" in checks.failed


def test_read_of_a_word_in_flight():
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD)
    trace.grant(0, "M", 5, 0x0F, 1, 1, stored)
    trace.grant(9, "R", 5, stored=stored)
    trace.decode(1, 5, stored)
    trace.decode(None, 5, stored)
    trace.write_back(1, 5, ecc.encode_word(bridge.merge(OLD, 0x0F, 1)))
    _, checks = trace.replay()
    assert "hazard.open_entry" in checks.failed


def test_read_granted_before_a_write_sees_old_data():
    trace = Trace()
    trace.init(5, OLD)
    trace.grant(9, "R", 5, stored=ecc.encode_word(OLD))
    trace.init(5, 0x2222)
    trace.decode(None, 5, ecc.encode_word(OLD))
    replay, checks = trace.replay()
    assert checks.ok, checks.messages
    assert replay.read_streams[9][0].expected == OLD


def test_uncorrectable_entry_drops_partial_writes():
    # Design review R6: every packet merged into the entry learns of the error
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD) ^ 0b11
    trace.grant(16, "S", 5, entry=1, stored=stored)
    trace.merge(3, 5, 0x0F, 7, 1)
    trace.merge(4, 5, 0x30, 8, 1)
    trace.decode(1, 5, stored)
    trace.write_back(1, 5, ecc.encode_word(7))
    replay, checks = trace.replay()
    assert "trace.write_back_allowed" in checks.failed
    entry = replay.entries[-1]
    assert entry.dropped and entry.slots() == 0b11000
    assert (replay.events[-1].status, replay.events[-1].requester) == ("U", 16)


def test_uncorrectable_entry_with_full_mask_is_written():
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD) ^ 0b11
    trace.grant(2, "M", 5, 0x0F, 7, 1, stored)
    trace.merge(3, 5, 0xF0, 8 << 32, 1)
    trace.decode(1, 5, stored)
    trace.retire(1, 5)
    _, checks = trace.replay()
    assert "trace.write_back_missing" in checks.failed


def test_one_slot_merges_twice():
    trace = Trace()
    trace.init(5, OLD)
    clean_rmw(trace, 0, 5, 0x01, 1, 1, merges=[(0, 0x02, 2 << 8)])
    _, checks = trace.replay()
    assert "trace.one_word_per_slot" in checks.failed


def test_entry_open_at_core_reset():
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD)
    trace.grant(0, "M", 5, 0x0F, 1, 1, stored)
    trace.cycle = 0
    trace.init(6, OLD)
    _, checks = trace.replay()
    assert "trace.entry_open_at_reset" in checks.failed


def test_sram_holding_stale_data():
    # The SRAM log shows a write that the trace never made
    trace = Trace()
    trace.init(5, OLD)
    trace.log.append(files.SramAccess(99, "W", 5, ecc.encode_word(3), 99))
    trace.grant(9, "R", 5, stored=ecc.encode_word(3))
    trace.decode(None, 5, ecc.encode_word(3))
    _, checks = trace.replay()
    assert checks.failed.keys() & {"pairing.access", "order.sram_matches_global_order"}


# PROGRAM ORDER WITH HAND-WRITTEN COMMANDS

def slot_program(*packets):
    records = [files.Send(raw, pk.EOP) for raw in packets]
    return check.program(0, records, bridge.PortConfig())


def test_read_passing_an_overlapping_write():
    commands = {0: slot_program(pk.plain_write(0xFE, 0, 1, 0x28, bytes(8)),
                                pk.read_command(0xFE, 0, 2, 0x28, 8))}
    trace = Trace()
    trace.init(5, OLD)
    trace.grant(8, "R", 5, stored=ecc.encode_word(OLD))
    trace.decode(None, 5, ecc.encode_word(OLD))
    trace.cycle += 1
    trace.line(files.Grant(trace.cycle, 0, "W", 5, 0xFF, 0, 1, 3, 0))
    trace.access("W", 5, ecc.encode_word(0))
    trace.retire(3, 5)
    replay, checks = trace.replay()
    check.check_program_order(commands, replay, checks)
    assert "order.same_slot_overlap" in checks.failed


def test_write_stream_out_of_order():
    commands = {0: slot_program(pk.plain_write(0xFE, 0, 1, 0x28, bytes(8)),
                                pk.plain_write(0xFE, 0, 2, 0x30, bytes(8)))}
    trace = Trace()
    for address in (6, 5):
        trace.cycle += 1
        trace.line(files.Grant(trace.cycle, 0, "W", address, 0xFF, 0, 1, address, 0))
        trace.access("W", address, ecc.encode_word(0))
        trace.retire(address, address)
    replay, checks = trace.replay()
    check.check_program_order(commands, replay, checks)
    assert "order.write_stream" in checks.failed


def test_read_stream_out_of_order():
    commands = {0: slot_program(pk.read_command(0xFE, 0, 1, 0x28, 8),
                                pk.read_command(0xFE, 0, 2, 0x30, 8))}
    trace = Trace()
    for address in (5, 6):
        trace.init(address, OLD)
    for address in (6, 5):
        trace.grant(8, "R", address, stored=ecc.encode_word(OLD))
        trace.decode(None, address, ecc.encode_word(OLD))
    replay, checks = trace.replay()
    check.check_program_order(commands, replay, checks)
    assert "order.read_stream" in checks.failed


def reads_of(link, spans, at_risk):
    commands = []
    for position, ((address, length), risk) in enumerate(zip(spans, at_risk)):
        raw = pk.read_command(0xFE, 0, position, address, length)
        commands.append(check.Command(link, position, bridge.evaluate(raw, pk.EOP,
                                                                        bridge.PortConfig()), risk))
    return commands


class StreamWord:
    def __init__(self, address, line):
        self.address, self.line, self.index = address, line, line


def test_read_at_risk_that_issued_nothing_beside_a_later_read_of_its_words():
    # reset_link of 41e115c: a read cut by the link reset and a read after it of the same
    # words; the trace shows only the later one
    commands = reads_of(6, [(0x40, 16), (0x80, 8), (0x40, 16), (0x50, 8)],
                        [True, True, False, False])
    stream = [StreamWord(a, n) for n, a in enumerate((8, 9, 10))]
    checks = check.Checks()
    check.match_stream("read", commands, stream, checks, check.same_read)
    assert checks.ok, checks.messages
    assert [len(c.words) for c in commands] == [0, 0, 2, 1]

    # the same trace without the later read's last word still fails
    commands = reads_of(6, [(0x40, 16), (0x80, 8), (0x40, 16), (0x50, 8)],
                        [True, True, False, False])
    checks = check.Checks()
    check.match_stream("read", commands, stream[:2], checks, check.same_read)
    assert "order.read_complete" in checks.failed

    # and one out of order among commands not at risk
    commands = reads_of(6, [(0x40, 16), (0x50, 8)], [False, False])
    checks = check.Checks()
    check.match_stream("read", commands, [StreamWord(a, n) for n, a in enumerate((8, 10, 9))],
                       checks, check.same_read)
    assert "order.read_stream" in checks.failed


def test_command_issued_before_the_reply_it_waited_for():
    first = check.Command(1, 0, None, False)
    second = check.Command(0, 1, None, False, after=[(1, 1)])

    class Word:
        def __init__(self, index):
            self.index, self.line = index, index

    first.words = [Word(10), Word(12)]
    second.words = [Word(11)]
    checks = check.Checks()
    check.check_waits({0: [second], 1: [first]}, {0: [], 1: [first]}, checks)
    assert "order.after_reply" in checks.failed


def test_fix_without_a_corrected_read():
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD)
    trace.grant(17, "F", 5, entry=1, stored=stored)
    trace.decode(1, 5, stored)
    trace.retire(1, 5)
    _, checks = trace.replay()
    assert "trace.fix_cause" in checks.failed


def test_fix_after_a_corrected_read():
    trace = Trace()
    trace.init(5, OLD)
    stored = ecc.encode_word(OLD) ^ 1 << 9
    trace.log.append(files.SramAccess(1, "X", 5, 1 << 9, 0))
    trace.grant(9, "R", 5, stored=stored)
    trace.decode(None, 5, stored)
    trace.grant(17, "F", 5, entry=1, stored=stored)
    trace.decode(1, 5, stored)
    trace.write_back(1, 5, ecc.encode_word(OLD))
    replay, checks = trace.replay()
    assert checks.ok, checks.messages
    assert [e.status for e in replay.events] == ["S", "S"]


def test_mailbox_merge():
    trace = Trace()
    trace.init(5, OLD)
    clean_rmw(trace, 0, 5, 0x01, 1, 1, merges=[(18, 0x02, 2 << 8)])
    _, checks = trace.replay()
    assert "trace.merge_requester" in checks.failed


def test_full_mask_issued_as_rmw():
    trace = Trace()
    trace.init(5, OLD)
    clean_rmw(trace, 0, 5, 0xFF, 1, 1)
    _, checks = trace.replay()
    assert "trace.full_write_as_rmw" in checks.failed


# REMAINING TRACE RULES, ONE CORRUPTION EACH

def seeded():
    trace = Trace()
    trace.init(5, OLD)
    return trace, ecc.encode_word(OLD)


def bad_grant_kind(trace, stored):
    trace.grant(3, "R", 5, stored=stored)
    trace.decode(None, 5, stored)


def entry_reused(trace, stored):
    trace.grant(0, "M", 5, 0x01, 1, 1, stored)
    trace.grant(1, "M", 6, 0x01, 1, 1, stored)


def merge_into_closed_entry(trace, stored):
    trace.merge(1, 5, 0x01, 1, 7)


def decode_without_read(trace, stored):
    trace.decode(None, 5, stored)


def decode_of_closed_entry(trace, stored):
    trace.decode(4, 5, stored)


def write_back_of_closed_entry(trace, stored):
    trace.write_back(4, 5, stored)


def retire_of_closed_entry(trace, stored):
    trace.retire(4, 5)


def retire_before_decode(trace, stored):
    trace.grant(0, "M", 5, 0x01, 1, 1, stored)
    trace.retire(1, 5)


def read_open_at_reset(trace, stored):
    trace.grant(9, "R", 5, stored=stored)
    trace.cycle = 0
    trace.init(6, OLD)


def entry_never_retired(trace, stored):
    trace.grant(0, "M", 5, 0x01, 1, 1, stored)
    trace.cycle += 200
    trace.init(6, OLD)


def read_never_decoded(trace, stored):
    trace.grant(9, "R", 5, stored=stored)
    trace.cycle += 200
    trace.init(6, OLD)


def empty_slot_mask(trace, stored):
    trace.grant(0, "M", 5, 0x00, 1, 1, stored)
    trace.decode(1, 5, stored)
    trace.retire(1, 5)


def empty_merge_mask(trace, stored):
    clean_rmw(trace, 0, 5, 0x01, 1, 1, merges=[(1, 0x00, 0)])


def merge_into_full_write(trace, stored):
    trace.cycle += 1
    trace.line(files.Grant(trace.cycle, 0, "W", 5, 0xFF, 3, 1, 1, 0))
    trace.access("W", 5, ecc.encode_word(3))
    trace.merge(1, 5, 0x01, 1, 1)
    trace.retire(1, 5)


def log_longer_than_trace(trace, stored):
    trace.access("R", 5, stored)


def full_write_with_partial_mask(trace, stored):
    trace.cycle += 1
    trace.line(files.Grant(trace.cycle, 0, "W", 5, 0x0F, 3, 1, 1, 0))
    trace.access("W", 5, ecc.encode_word(3))
    trace.retire(1, 5)


def write_back_of_the_wrong_word(trace, stored):
    trace.grant(0, "M", 5, 0x01, 0x77, 1, stored)
    trace.decode(1, 5, stored)
    trace.write_back(1, 5, stored)


def read_of_unwritten_word(trace, stored):
    trace.grant(9, "R", 77, stored=0)
    trace.decode(None, 77, 0)


@pytest.mark.parametrize("corrupt, name", [
    (bad_grant_kind, "trace.grant_kind"),
    (entry_reused, "trace.entry_number"),
    (merge_into_closed_entry, "trace.merge_entry"),
    (decode_without_read, "trace.decode_order"),
    (decode_of_closed_entry, "trace.decode_entry"),
    (write_back_of_closed_entry, "trace.write_back_entry"),
    (retire_of_closed_entry, "trace.retire_entry"),
    (retire_before_decode, "trace.retire_after_decode"),
    (read_open_at_reset, "trace.read_open_at_reset"),
    (entry_never_retired, "trace.entry_never_retired"),
    (read_never_decoded, "trace.read_never_decoded"),
    (empty_slot_mask, "trace.partial_write_mask"),
    (empty_merge_mask, "trace.merge_mask"),
    (merge_into_full_write, "hazard.merge_into_full_write"),
    (log_longer_than_trace, "pairing.count"),
    (full_write_with_partial_mask, "trace.full_write_mask"),
    (write_back_of_the_wrong_word, "trace.write_back_word"),
    (read_of_unwritten_word, "sram.read_written"),
    (read_of_unwritten_word, "order.read_unwritten"),
])
def test_trace_rule(corrupt, name):
    trace, stored = seeded()
    corrupt(trace, stored)
    _, checks = trace.replay()
    assert name in checks.failed, checks.messages


# REMAINING RUN RULES

def test_tags_differ_inside_a_packet(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    trace = (run / "issue.trc").read_text().splitlines()
    grants = [i for i, line in enumerate(trace) if line.split()[1] == "G"
              and line.split()[2] == "0" and line.split()[3] in "WM"]
    fields = trace[grants[1]].split()
    fields[7] = f"{(int(fields[7], 16) + 1) % 16:x}"
    trace[grants[1]] = " ".join(fields)
    (run / "issue.trc").write_text("\n".join(trace) + "\n")
    assert "order.tag" in failed_checks(run)


def test_write_the_program_never_sent(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    last = (run / "issue.trc").read_text().splitlines()[-1].split()[0]
    with open(run / "issue.trc", "a") as out:
        out.write(f"{last} G 2 W 00010 ff 0000000000000000 0 0\n")
    assert "order.write_extra" in failed_checks(run)


def test_write_never_issued():
    commands = {0: slot_program(pk.plain_write(0xFE, 0, 1, 0x28, bytes(8)),
                                pk.plain_write(0xFE, 0, 2, 0x30, bytes(8)))}
    trace = Trace()
    trace.cycle += 1
    trace.line(files.Grant(trace.cycle, 0, "W", 5, 0xFF, 0, 1, 5, 0))
    trace.access("W", 5, ecc.encode_word(0))
    trace.retire(5, 5)
    replay, checks = trace.replay()
    check.check_program_order(commands, replay, checks)
    assert "order.write_complete" in checks.failed


def test_reply_before_all_words_issued():
    command = slot_program(pk.plain_write(0xFE, 0x20, 1, 0x28, bytes(16)))[0]
    raw, end = bridge.write_reply(command.outcome)
    checks = check.Checks()
    check.compare_reply(0, command, files.Received(1, raw, end, 1), checks)
    assert "reply.before_issue" in checks.failed


def test_replies_swapped(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)

    def edit(lines):
        replies = [i for i, line in enumerate(lines) if line.startswith("R ")]
        lines[replies[0]], lines[replies[1]] = lines[replies[1]], lines[replies[0]]
        return lines

    edit_lines(run / "link3.rx", edit)
    assert "reply.order" in failed_checks(run)


def test_mailbox_access_without_mailbox_command(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    last = (run / "issue.trc").read_text().splitlines()[-1].split()[0]
    with open(run / "issue.trc", "a") as out:
        out.write(f"{last} G 18 R 00010 - - - -\n")
    assert "order.mailbox" in failed_checks(run)


def test_image_data_differs_from_last_write(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    log = (run / "sram.log").read_text().splitlines()
    index = max(i for i, line in enumerate(log) if line.split()[1] == "W")
    clock, _, address, _ = log[index].split()
    word = ecc.encode_word(0x0123456789ABCDEF)
    log[index] = f"{clock} W {address} {word:018x}"
    (run / "sram.log").write_text("\n".join(log) + "\n")
    image = files.read_sram_image(run / "sram.img")
    image[int(address, 16)] = word
    files.write_sram_image(run / "sram.img", image)
    assert "image.data" in failed_checks(run)


def test_spi_result_short(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    edit_lines(run / "spi.rx", lambda lines: lines[:-2])
    assert "spi.frames" in failed_checks(run)


def test_dropped_packet_entry_on_a_link_without_drops(runs, tmp_path):
    run = copy_run(runs, "smoke", tmp_path)
    lines = (run / "spi.rx").read_text().splitlines()
    count = next(i for i, line in enumerate(lines) if line.startswith("R 0018 "))
    lines[count] = "R 0018 00000001"
    lines[count + 2] = f"R 0019 {reg.log_entry_word(0, 0, reg.LOG_KIND_DROPPED):08x}"
    lines[count + 4] = f"R 001a {reg.log_detail_word(2, 0):08x}"
    (run / "spi.rx").write_text("\n".join(lines) + "\n")
    assert "log.dropped" in failed_checks(run)


def test_configuration_with_core_reset_is_refused():
    spi = [files.SpiWrite(reg.link_register(1, reg.PORT_ADDRESS), 0x40),
           files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET)]
    checks = check.Checks()
    check.port_configs(spi, checks)
    assert "files.scenario" in checks.failed


def test_read_cut_in_its_words_by_a_core_reset():
    # remap_load_resets at release size: a device reset came while an
    # eight-word read issued, one word a round
    from swbmodel.resets import ResetEvent
    stream = [StreamWord(0x40 + n, n) for n in range(4)]
    for core, passes in ((True, True), (False, False)):
        commands = reads_of(7, [(0x200, 64)], [True])
        commands[0].reset = ResetEvent("device" if core else "link", 0, 1, (7,), core=core)
        checks = check.Checks()
        check.match_stream("read", commands, stream, checks, check.same_read)
        assert checks.ok == passes, checks.messages
        assert len(commands[0].words) == 4


# KEPT VALUES AND LOST BUFFER WORDS

def test_kept_records_round_trip(tmp_path):
    records = [files.SpiRead(reg.ID, keep=3), files.SpiWrite(reg.MB_DATA_LO, 0, kept=3)]
    files.write_spi_script(tmp_path / "spi.stim", records)
    assert (tmp_path / "spi.stim").read_text() == f"K {reg.ID:04x} 3\nU {reg.MB_DATA_LO:04x} 3\n"
    assert files.read_spi_script(tmp_path / "spi.stim") == records


def test_kept_write_takes_the_value_read():
    spi = [files.SpiRead(reg.ID), files.SpiRead(0x0041, keep=1),
           files.SpiWrite(0x0041, 0, kept=1), files.SpiWrite(0x0042, 0, kept=2)]
    monitor = [files.SpiStatus(0x80), files.SpiData(reg.ID, 5),
               files.SpiStatus(0x80), files.SpiData(0x0041, 0x80000123),
               files.SpiStatus(0x80), files.SpiStatus(0x80)]
    resolved = files.resolve_kept(spi, monitor)
    assert resolved[2].data == 0x80000123
    assert resolved[3].data == 0


def test_kept_read_without_its_line_fails():
    spi = [files.SpiRead(0x0041, keep=1), files.SpiWrite(0x0041, 0, kept=1)]
    with pytest.raises(files.FormatError):
        files.resolve_kept(spi, [files.SpiStatus(0x80)])


def test_double_upset_drops_the_first_word_of_the_first_write():
    checks = check.Checks()
    config = bridge.PortConfig()
    records = [files.Send(pk.read_command(0xFE, 0x22, 1, 0x100, 8), pk.EOP),
               files.Send(pk.plain_write(0xFE, 0x22, 2, 0x203, bytes(range(20))), pk.EOP)]
    commands = {2: check.program(2, records, config)}
    words = len(commands[2][1].outcome.writes)
    check.lose_buffer_word(commands, {"upset_double_slot": 2}, checks)
    assert len(commands[2][1].outcome.writes) == words - 1
    assert commands[2][1].buffer_lost and not commands[2][0].buffer_lost
    raw, _, _ = check.expected_reply(commands[2][1])
    assert pk.parse_reply(raw).status == 0x10


def test_held_write_round_trips_and_ends_at_its_edge(tmp_path):
    from swbmodel.resets import spi_frame_times
    records = [files.SpiWrite(reg.CONTROL, 1, held=True), files.SpiRead(reg.ID)]
    files.write_spi_script(tmp_path / "spi.stim", records)
    assert "H 0001 00000001" in (tmp_path / "spi.stim").read_text()
    assert files.read_spi_script(tmp_path / "spi.stim") == records
    (tmp_path / "spi.rx").write_text("H 0001 9000\nS 00\nS 00\nR 0000 00000000\n")
    held = files.read_spi_polls(tmp_path / "spi.rx")
    assert len(files.read_spi_monitor(tmp_path / "spi.rx")) == 3
    times = spi_frame_times(records, held)
    assert times[0][1] == 9050
    assert times[1][0] > 9050
    assert len(spi_frame_times(records, [])) == 0


def test_copy_reset_lines(tmp_path):
    path = tmp_path / "copy_resets.rx"
    path.write_text("soft 100.0 144.5 1\ndevice 200.0 220.0 0\n")
    assert check.read_copy_resets(path) == {"soft": (100.0, 144.5, True),
                                            "device": (200.0, 220.0, False)}
    path.write_text("pll2 100.0 120.0 1\n")
    with pytest.raises(files.FormatError):
        check.read_copy_resets(path)


def test_copy_reset_that_never_started_fails():
    info = {"copy_resets": {"device": {}, "pll1": {}}, "rst_pulse_at_ns": 5}
    checks = check.Checks()
    check.place_copy_resets(info, {"device": (1.0, 21.0, True)}, checks)
    assert info["rst_pulse_at_ns"] == 21.0
    assert checks.failed.get("remap.reset_cut_copy") == 1
