import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, ecc, files, packet as pk, registers as reg  # noqa: E402
from swbmodel import remap  # noqa: E402
from swbmodel.remap import (CONTROL_ENABLE, CONTROL_RELEASE, REMAP_CONTROL,  # noqa: E402
                            REMAP_ENTRY, REMAP_POLICY, REMAP_STATUS, SPARE_BASE)

WORD_L, WORD_M, WORD_A = 0x01234, 0x05678, 0x00100
DATA_L, DATA_M, DATA_A = 0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x00FF00FF00FF00FF


def bridge_model(*faults, threshold=None, **options):
    model = remap.RemapBridge([remap.PLAN_FAULTS[f] for f in faults], **options)
    model.write_register(REMAP_CONTROL, CONTROL_ENABLE | CONTROL_RELEASE)
    if threshold is not None:
        set_policy(model, threshold=threshold)
    return model


def set_policy(model, threshold=3, window=4, timer=False, sources=0xF):
    model.write_register(REMAP_POLICY, threshold | window << 4 | timer << 12 | sources << 16)


def stick(model, physical, bit):
    """A stuck bit against the value stored now, so the word reads corrected."""
    value = (model.stored(physical) >> bit & 1) ^ 1
    model.apply(files.StuckBit(0, physical, bit, value))


def wear(model, address, times):
    """Corrected slot reads of a word, each followed by its fix."""
    for _ in range(times):
        model.read(8, address)
        model.service()


def remap_word(model, address, data, bit=5):
    model.write(0, address, 0xFF, data)
    stick(model, model.translate(address), bit)
    wear(model, address, model.read_register(REMAP_POLICY) & 0xF)
    hit, index = model.lookup(address)
    assert hit, f"word {address:05x} was not remapped"
    return SPARE_BASE + index


def entries(model):
    return [model.read_register(REMAP_ENTRY + j) for j in range(remap.SPARES)]


# REVIEW CASES
# Each check passes on the model and fails on a copy with one fault of the
# first plan.

def check_v1_write_back_uses_the_read_translation(model):
    spare = remap_word(model, WORD_L, DATA_L)
    physical_before = model.stored(WORD_L)

    # Partial write of link 0
    model.write(0, WORD_L, 0x01, 0xAA)
    expected = bridge.merge(DATA_L, 0x01, 0xAA)
    result = model.read(9, WORD_L)
    assert (result.status, result.data) == (ecc.CLEAN, expected)
    assert model.stored(spare) == ecc.encode_word(expected)
    assert model.stored(WORD_L) == physical_before

    # A flip in the spare is logged and fixed under the logical address
    model.apply(files.Flip(0, spare, 1 << 3))
    assert model.read(8, WORD_L).status == ecc.CORRECTED
    assert model.image.log[-1][0] & 0xFFFFF == WORD_L
    model.service()
    assert model.stored(spare) == ecc.encode_word(expected)


def check_v2_table_survives_a_core_reset(model):
    remap_word(model, WORD_L, DATA_L)
    model.write(0, WORD_L, 0xFF, DATA_M)
    saved = entries(model)
    model.core_reset()
    result = model.read(8, WORD_L)
    assert (result.status, result.data) == (ecc.CLEAN, DATA_M)
    assert entries(model) == saved

    # PLL 1 lock loss before the copy's write-back: nothing commits
    model.write_register(REMAP_CONTROL, CONTROL_ENABLE)
    set_policy(model, threshold=1)
    model.write(0, WORD_A, 0xFF, DATA_A)
    stick(model, WORD_A, 9)
    model.read(8, WORD_A)
    copy = model.begin_copy()
    model.core_reset(quiesce=False)
    assert copy.spare in model.free_spares() and not model.lookup(WORD_A)[0]
    assert model.read(8, WORD_A).data == DATA_A

    # After the write-back the entry holds
    model.write_register(REMAP_CONTROL, CONTROL_ENABLE)
    set_policy(model, threshold=1)
    model.read(8, WORD_A)
    model.service()
    model.core_reset(quiesce=False)
    assert model.lookup(WORD_A)[0]
    assert model.read(8, WORD_A).data == DATA_A


def check_v3_reserve_is_out_of_reach(model):
    spare = remap_word(model, WORD_L, DATA_L)
    model.write(0, WORD_L, 0xFF, DATA_L)

    # A fix of the spare by its own address races a partial write of the word
    model.apply(files.Flip(0, spare, 1 << 20))
    fix = model.begin(remap.FIX_QUEUE, "F", spare)
    write = model.begin(0, "M", WORD_L, 0x02, 0xBB00)
    model.finish(write)
    model.finish(fix)
    assert model.read(8, WORD_L).data == bridge.merge(DATA_L, 0x02, 0xBB00)
    assert remap.LOG_KIND_RESERVE_REFUSED in model.log_kinds()

    # Windows, commands, mailbox and downlink blocks
    model.set_window_limit(0, 0x800000)
    assert model.image.configs[0].window_limit == remap.RESERVE_BYTE
    status, accesses = model.command(0, pk.read_command(0xFE, 0, 1, spare << 3, 8))
    assert (status, accesses) == (pk.OUTSIDE_WINDOW, [])
    assert model.mailbox(spare) is None
    assert model.read_register(reg.MB_CONTROL) & remap.MB_REFUSED
    assert model.downlink_block(0, remap.RESERVE_BYTE, 4096) is None
    assert model.downlink_block(1, 0x7FFF00, 0x200) is None
    assert model.dl_status[1] == remap.DL_REFUSED
    assert model.read_register(reg.IRQ_STATUS) & 1 << 21


def check_v4_copy_always_writes_the_spare(model):
    # The word reads clean when its copy runs
    set_policy(model, threshold=1)
    model.write(0, WORD_L, 0xFF, DATA_L)
    stick(model, WORD_L, 5)
    model.read(8, WORD_L)
    clean = DATA_L ^ 1 << 5
    model.write(0, WORD_L, 0xFF, clean)
    model.service()
    result = model.read(8, WORD_L)
    assert (result.status, result.data) == (ecc.CLEAN, clean)

    # A second error joins the stuck bit before the copy
    model.write(0, WORD_M, 0xFF, DATA_M)
    stick(model, WORD_M, 7)
    model.read(8, WORD_M)
    model.apply(files.Flip(0, WORD_M, 1 << 40))
    model.image.fix_queue.clear()
    model.service()
    assert model.lookup(WORD_M)[0]
    assert model.read(8, WORD_M).status == ecc.UNCORRECTABLE
    assert remap.LOG_KIND_COPY_UNCORRECTABLE in model.log_kinds()
    assert model.read_register(reg.IRQ_STATUS) & remap.IRQ_COPY_UNCORRECTABLE


def check_v5_failing_spare_is_copied_again(model):
    set_policy(model, threshold=1)
    remap_word(model, WORD_A, DATA_A)
    first = remap_word(model, WORD_L, DATA_L)
    assert first == SPARE_BASE + 1

    # The spare itself fails
    stick(model, first, 11)
    wear(model, WORD_L, 1)
    remap_word(model, WORD_M, DATA_M)
    assert model.read(8, WORD_L).data == DATA_L
    assert model.read(8, WORD_M).data == DATA_M
    assert entries(model).count(remap.ENTRY_IN_USE | WORD_L) == 1
    assert model.read_register(REMAP_ENTRY + 1) == remap.ENTRY_RETIRED | WORD_L
    recopy = [detail for entry, detail in model.image.log
              if entry >> 28 == remap.LOG_KIND_REMAPPED and entry & 0xFFFFF == WORD_L]
    assert recopy[-1] >> 16 & 0x1FF == 2 | 1 << 4 | 1 << 8


REVIEW_CASES = {
    "V1": check_v1_write_back_uses_the_read_translation,
    "V2": check_v2_table_survives_a_core_reset,
    "V3": check_v3_reserve_is_out_of_reach,
    "V4": check_v4_copy_always_writes_the_spare,
    "V5": check_v5_failing_spare_is_copied_again,
}


@pytest.mark.parametrize("case", sorted(REVIEW_CASES))
def test_review_case_passes_on_the_model(case):
    REVIEW_CASES[case](bridge_model())


@pytest.mark.parametrize("case", sorted(REVIEW_CASES))
def test_review_case_fails_on_the_first_plan(case):
    with pytest.raises(AssertionError):
        REVIEW_CASES[case](bridge_model(case))


def test_two_hits_stop_the_model():
    model = bridge_model()
    remap_word(model, WORD_L, DATA_L)
    model.table[5] = (remap.IN_USE, WORD_L)
    with pytest.raises(AssertionError, match="hits spares"):
        model.read(8, WORD_L)


def test_copy_holds_its_word_and_takes_merges():
    model = bridge_model(threshold=1)
    model.write(0, WORD_L, 0xFF, DATA_L)
    stick(model, WORD_L, 21)
    model.read(8, WORD_L)
    copy = model.begin_copy()
    with pytest.raises(remap.Stall):
        model.read(9, WORD_L)
    model.merge(copy, 3, 0x80, 0x5A << 56)
    with pytest.raises(remap.Stall):
        model.merge(copy, 3, 0x01, 0x77)
    result = model.finish(copy)
    expected = bridge.merge(DATA_L, 0x80, 0x5A << 56)
    assert (result.status, result.write_error) == (ecc.CORRECTED, False)
    assert model.stored(SPARE_BASE + copy.spare) == ecc.encode_word(expected)
    assert model.read(9, WORD_L).data == expected


# POLICY

def test_one_upset_counts_once_however_often_it_is_read():
    model = bridge_model(threshold=2)
    model.write(0, WORD_L, 0xFF, DATA_L)
    model.apply(files.Flip(0, WORD_L, 1 << 17))
    for _ in range(5):
        assert model.read(8, WORD_L).status == ecc.CORRECTED
    assert model.candidate(WORD_L).count == 1
    model.service()
    for _ in range(3):
        model.read(8, WORD_L)
        model.service()
    assert not model.lookup(WORD_L)[0] and not model.pending


def test_threshold_of_errors_that_survive_a_write_back():
    model = bridge_model()
    model.write(0, WORD_L, 0xFF, DATA_L)
    stick(model, WORD_L, 30)
    wear(model, WORD_L, 2)
    assert model.candidate(WORD_L).count == 2 and not model.lookup(WORD_L)[0]
    wear(model, WORD_L, 1)
    assert model.lookup(WORD_L) == (True, 0)
    assert model.candidate(WORD_L) is None
    assert remap.LOG_KIND_REMAPPED in model.log_kinds()
    assert model.read_register(reg.IRQ_STATUS) & remap.IRQ_REMAPPED
    assert model.read(8, WORD_L).status == ecc.CLEAN


@pytest.mark.parametrize("window, remapped", [(1, False), (2, True), (0, True)])
def test_window_of_scrub_passes(window, remapped):
    model = bridge_model(scrub_words=16)
    set_policy(model, threshold=2, window=window)
    model.write(0, 5, 0xFF, DATA_L)
    stick(model, 5, 44)
    for _ in range(4):
        model.scrub_pass()
        model.service()
    assert model.lookup(5)[0] == remapped


@pytest.mark.parametrize("gap, remapped", [(2 * remap.TIMER_TICK_CYCLES, False), (1000, True)])
def test_window_of_time(gap, remapped):
    model = bridge_model()
    set_policy(model, threshold=3, window=2, timer=True)
    model.write(0, WORD_L, 0xFF, DATA_L)
    stick(model, WORD_L, 60)
    for _ in range(3):
        wear(model, WORD_L, 1)
        model.advance(gap)
    assert model.lookup(WORD_L)[0] == remapped


def test_sources_are_selected():
    model = bridge_model(scrub_words=16)
    set_policy(model, threshold=2, sources=0xE)
    model.write(0, 3, 0xFF, DATA_L)
    stick(model, 3, 1)
    for _ in range(4):
        model.scrub_pass()
        model.service()
    assert not model.lookup(3)[0] and model.candidate(3) is None
    wear(model, 3, 2)
    assert model.lookup(3)[0]


def test_candidate_table_replaces_the_lowest_count_first():
    model = bridge_model(threshold=15)
    words = [0x200 + 8 * i for i in range(remap.CANDIDATES + 1)]
    for word in words:
        model.write(0, word, 0xFF, DATA_L)
        stick(model, word, 2)
    wear(model, words[1], 2)
    for word in words[:remap.CANDIDATES]:
        model.read(8, word)
    model.image.fix_queue.clear()
    model.read(8, words[-1])
    tracked = [c.address for c in model.candidates]
    assert words[0] not in tracked and words[1] in tracked and words[-1] in tracked
    assert len(tracked) == remap.CANDIDATES


def counted_fix(model, address):
    """A corrected fix of a word, which counts it and arms it again."""
    model._observe(address, ecc.CORRECTED, remap.FIX_QUEUE, True)


def test_counts_saturate_at_fifteen():
    # With a threshold of 0 the oldest of the saturated entries is replaced
    # first. An unbounded count would keep word 0x300 and replace 0x301.
    model = bridge_model()
    set_policy(model, threshold=0, window=0)
    words = [0x300 + i for i in range(remap.CANDIDATES + 1)]
    for word in words[:remap.CANDIDATES]:
        counted_fix(model, word)
    for _ in range(15):
        counted_fix(model, words[0])
    for word in words[1:remap.CANDIDATES]:
        for _ in range(14):
            counted_fix(model, word)
    assert [c.count for c in model.candidates] == [15] * remap.CANDIDATES
    counted_fix(model, words[-1])
    tracked = [c.address for c in model.candidates]
    assert words[0] not in tracked and words[1] in tracked and words[-1] in tracked


def test_age_counts_ticks_of_the_source_selected_at_each_tick():
    # A word counted under scrub passes keeps its age when the timer takes
    # over, and timer ticks that came while scrub passes were selected do
    # not age it.
    model = bridge_model(scrub_words=16)
    set_policy(model, threshold=3, window=4)
    model.advance(40 * remap.TIMER_TICK_CYCLES)
    counted_fix(model, WORD_L)
    model.scrub_pass()
    set_policy(model, threshold=3, window=4, timer=True)
    counted_fix(model, WORD_L)
    assert model.candidate(WORD_L).count == 2
    model.advance(2 * remap.TIMER_TICK_CYCLES)
    counted_fix(model, WORD_L)
    assert model.pending == [WORD_L]

    counted_fix(model, WORD_M)
    model.advance(3 * remap.TIMER_TICK_CYCLES)
    set_policy(model, threshold=3, window=4)
    counted_fix(model, WORD_M)
    assert model.candidate(WORD_M).count == 2
    model.scrub_pass()
    counted_fix(model, WORD_M)
    assert model.candidate(WORD_M).count == 1


def test_events_just_before_a_core_reset_are_dropped():
    # The unit checker drops an event whose cycle is at most two before a
    # reset cycle of the trace, as the policy's pipeline does.
    sys.path.insert(0, str(ROOT / "tb" / "unit" / "sram"))
    import check_policy
    lines = [["V", "A", "5", "16"]] + [
        ["E", str(cycle), "01200", "1", "8", "0", "0", "1", "f0041"] for cycle in (96, 97, 98, 99)
    ] + [["R", "100"], ["R", "101"], ["E", "104", "01204", "1", "8", "0", "0", "1", "f0041"],
         ["D"]]
    assert remap.RESET_DROP_CYCLES == 2
    assert check_policy.dropped_events(lines) == {3, 4}
    lines[5:7] = [["R", "99"]]
    assert check_policy.dropped_events(lines) == {2, 3, 4}


def test_full_table_refuses_logs_and_keeps_correcting():
    model = bridge_model(threshold=1)
    for spare in range(remap.SPARES):
        remap_word(model, 0x400 + spare, DATA_A + spare)
    assert model.read_register(REMAP_STATUS) & 0x1F == remap.SPARES
    model.image.log.clear()

    model.write(0, WORD_L, 0xFF, DATA_L)
    stick(model, WORD_L, 12)
    result = model.read(8, WORD_L)
    assert (result.status, result.data) == (ecc.CORRECTED, DATA_L)
    assert not model.lookup(WORD_L)[0]
    assert model.log_kinds()[-1] == remap.LOG_KIND_REMAP_REFUSED
    assert model.read_register(reg.IRQ_STATUS) & remap.IRQ_REFUSED
    status = model.read_register(REMAP_STATUS)
    assert status >> 24 == 1 and status & 1 << 17
    model.service()
    assert model.read(8, WORD_L).data == DATA_L


def test_table_reloaded_after_a_device_reset():
    model = bridge_model()
    spare_l = remap_word(model, WORD_L, DATA_L)
    remap_word(model, WORD_M, DATA_M)
    saved = entries(model)
    model.device_reset()
    assert entries(model) == [0] * remap.SPARES
    assert model.read_register(REMAP_CONTROL) & CONTROL_RELEASE == 0

    # Load while the links are held, then release them
    for spare, value in enumerate(saved):
        model.write_register(REMAP_ENTRY + spare, value)
    model.write_register(REMAP_CONTROL, CONTROL_RELEASE)
    assert entries(model) == saved
    model.write_register(REMAP_ENTRY + 2, remap.ENTRY_IN_USE | WORD_A)
    assert model.read_register(REMAP_ENTRY + 2) == 0

    model.write(0, WORD_L, 0xFF, DATA_A)
    assert model.stored(spare_l) == ecc.encode_word(DATA_A)
    assert model.read(8, WORD_L).data == DATA_A
    assert model.read(8, WORD_M).data == 0


def test_loads_that_would_give_two_hits_are_ignored():
    model = remap.RemapBridge()
    model.write_register(REMAP_ENTRY + 0, remap.ENTRY_IN_USE | WORD_L)
    model.write_register(REMAP_ENTRY + 1, remap.ENTRY_IN_USE | WORD_L)
    model.write_register(REMAP_ENTRY + 2, remap.ENTRY_IN_USE | remap.RESERVE_WORD)
    assert entries(model)[:3] == [remap.ENTRY_IN_USE | WORD_L, 0, 0]


def test_soft_reset_keeps_the_table_and_clears_the_policy():
    model = bridge_model(threshold=2)
    remap_word(model, WORD_L, DATA_L)
    model.write(0, WORD_M, 0xFF, DATA_M)
    stick(model, WORD_M, 3)
    wear(model, WORD_M, 1)
    saved = entries(model)
    model.core_reset()
    assert entries(model) == saved
    assert model.read_register(REMAP_CONTROL) == CONTROL_RELEASE
    assert model.read_register(REMAP_POLICY) == remap.POLICY_RESET
    assert model.candidates == []
    assert model.read(8, WORD_L).data == DATA_L


def test_reserve_sizes():
    assert remap.RESERVE_BYTE == 0x7FF000 == bridge.MEMORY_BYTES - 4096
    assert remap.RESERVE_WORD == 1_048_064
    assert remap.RESERVE_WORD * 8 == 8_384_512
    assert round(remap.RESERVE_WORD * 256 / 90e6, 2) == 2.98
    assert remap.SPARE_BASE == 0xFFFF0 >= remap.RESERVE_WORD
    assert remap.POLICY_RESET == 0x000F0043


def test_unknown_plan_fault_is_refused():
    with pytest.raises(ValueError):
        remap.RemapBridge(["lookup_twice"])


# INTERFACE NOTE

def documented_remap_registers(text):
    start = text.index("Spare-word remap\n----------------\n")
    end = text.index("\n-------", start + 40)
    section = text[start:text.rfind("\n", 0, end)]
    rows = re.findall(r"^   \* - (0x[0-9A-F]{4})( \+ j)?\n     - ``(\w+)(?:\(j\))?``\n"
                      r"     - ([RW]+)\n     - (\S*)\n", section, re.M)
    listed = len(re.findall(r"^   \* - 0x", section, re.M))
    assert listed == 5 and len(rows) == listed, "remap register table not read in full"
    return {name: (int(address, 16), reset) for address, _, name, _, reset in rows}


def check_interface_note(text):
    registers = documented_remap_registers(text)
    for name, (address, reset) in registers.items():
        assert getattr(remap, name) == address, name
        assert int(reset, 16) == (remap.POLICY_RESET if name == "REMAP_POLICY" else 0), name


def test_interface_note_matches_the_model():
    check_interface_note((ROOT / "doc" / "interface.rst").read_text())


def test_interface_check_fails_on_a_wrong_address():
    text = (ROOT / "doc" / "interface.rst").read_text().replace("   * - 0x0031\n", "   * - 0x0039\n")
    with pytest.raises(AssertionError):
        check_interface_note(text)
