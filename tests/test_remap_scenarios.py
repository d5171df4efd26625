import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, ecc, files, gen, packet as pk, registers as reg  # noqa: E402
from swbmodel import remap, scenario  # noqa: E402
from swbmodel.remap_scenarios import REMAP_BUILDERS  # noqa: E402

SCENARIOS = sorted(p.stem for p in (ROOT / "tests" / "cases" / "scenarios").glob("remap_*.json"))
BASES = ["remap_v1", "remap_v2", "remap_v3", "remap_v4", "remap_v5", "remap_load",
         "remap_load_resets"]


@pytest.fixture(autouse=True)
def registered(monkeypatch):
    for name, builder in REMAP_BUILDERS.items():
        monkeypatch.setitem(scenario.BUILDERS, name, builder)


def build(name, long=False, seed=1):
    return scenario.build(name, seed, long)


def expectations(records):
    return {r.address: r.expect for r in records
            if isinstance(r, files.SpiRead) and r.expect is not None}


def initial_writes(run, link=0):
    """Words that a link writes before its first read."""
    data = {}
    for record in run.links[link].records:
        if isinstance(record, files.Send):
            outcome = bridge.evaluate(record.raw, record.end, run.links[link].config)
            if not outcome.is_write:
                break
            data.update({w.address: w.data for w in outcome.writes})
    return data


def stuck_records(run, mark=None):
    return [files.StuckBit(0, word, bit, value)
            for _, name, _, word, bit, value in run.stuck_timed if mark in (None, name)]


def model_of(faults=(), policy=remap.POLICY_RESET, variant="A"):
    model = remap.RemapBridge([remap.PLAN_FAULTS[f] for f in faults], scrub_words=1024,
                              variant=variant)
    model.write_register(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE)
    model.write_register(remap.REMAP_POLICY, policy)
    return model


def wear(model, word, reads):
    for _ in range(reads):
        model.read(8, word)
        model.service()


def registers(model, addresses):
    return {a: model.read_register(a) for a in addresses}


# THE SET

def test_every_base_scenario_has_both_variants():
    for base in BASES:
        assert base in SCENARIOS and base + "_b" in SCENARIOS
        assert json.loads((scenario.SCENARIO_DIR / f"{base}_b.json").read_text())["variant"] == "B"


def test_the_generator_knows_the_builders():
    # The runner's generator runs in a fresh interpreter, where only the
    # scenario module can register the builders
    import subprocess
    found = subprocess.run([sys.executable, "-c", "from swbmodel import scenario; "
                            "print(' '.join(sorted(scenario.BUILDERS)))"],
                           cwd=ROOT / "model", capture_output=True, text=True, check=True)
    missing = sorted(set(REMAP_BUILDERS) - set(found.stdout.split()))
    assert not missing, f"swbmodel.scenario does not register {missing}"


@pytest.mark.parametrize("name", SCENARIOS)
@pytest.mark.parametrize("long", [False, True])
def test_scenario_builds(name, long):
    run = build(name, long)
    links = run.links[:6] if run.variant == "B" else run.links
    assert any(s.records for s in links)
    assert not any(run.links[k].records for k in (6, 7)) or run.variant == "A"
    if run.variant == "B":
        assert run.blocks, "a variant B run needs a block for the downlink checks"


@pytest.mark.parametrize("name", [n for n in SCENARIOS if not n.startswith("remap_load")])
def test_short_scenario_generates(name):
    run, spi, flips, params, info = gen.generate(name, 1)
    assert info["run_ns"] > 0 and (flips or name.startswith("remap_v3"))
    assert any(isinstance(r, files.SpiWrite) and r.address == remap.REMAP_CONTROL
               and r.data & remap.CONTROL_RELEASE for r in spi)


def test_stuck_bits_sit_against_the_stored_word():
    run = build("remap_v1")
    data = initial_writes(run)
    for stuck in stuck_records(run):
        stored = ecc.encode_word(data[stuck.word])
        assert stored >> stuck.bit & 1 != stuck.value


# TRAINS OF REMAP_LOAD_RESETS

def copies_of_train(length):
    """Copies that a train of remap_load_resets asks for with one other word tracked at count 2."""
    model = model_of()
    words = [0x100 + w for w in range(length + 1)]
    for w in words:
        data = w * 0x0001000100010001
        model.write(0, w, 0xFF, data)
        model.apply(files.StuckBit(0, w, 5, ecc.encode_word(data) >> 5 & 1 ^ 1))
    other, train = words[0], words[1:]
    wear(model, other, 2)
    for _ in range(2):
        for w in train:
            wear(model, w, 1)
    for w in train:
        model.read(8, w)
    return len(model.pending)


def test_a_train_within_the_candidates_is_copied():
    assert copies_of_train(remap.CANDIDATES - 2) == remap.CANDIDATES - 2


def test_a_train_as_long_as_the_candidates_thrashes():
    assert copies_of_train(remap.CANDIDATES) == 0


def test_a_train_that_fills_the_candidates_is_refused(monkeypatch):
    definition = scenario.load_scenario("remap_load_resets")
    definition["long"]["train_words"] = remap.CANDIDATES
    monkeypatch.setattr(scenario, "load_scenario", lambda name: definition)
    with pytest.raises(ValueError, match="candidates"):
        build("remap_load_resets", long=True)


# EACH BUILDER'S EXPECTED VALUES AGAINST THE REFERENCE MODEL
# A walk plays the scenario's accesses on the model in script order. It must
# reproduce every value the scenario expects, and fail on the model with the
# fault of the first plan that the scenario is meant to catch.

def walk_v1(run, model):
    data = initial_writes(run)
    for word, value in data.items():
        model.write(0, word, 0xFF, value)
    stuck = stuck_records(run)[0]
    model.apply(stuck)
    wear(model, stuck.word, 3)
    expected = data[stuck.word]
    for script in run.links[1:5]:
        for record in script.records:
            if isinstance(record, files.Send):
                outcome = bridge.evaluate(record.raw, record.end, script.config)
                for w in outcome.writes:
                    model.write(script.link, w.address, w.mask, w.data)
                    expected = bridge.merge(expected, w.mask, w.data)
                    result = model.read(8, stuck.word)
                    assert result.data == expected, "the word lost a partial write"
    for mask in (1 << 9, 1 << 40):
        model.apply(files.Flip(0, remap.SPARE_BASE, mask))
        model.read(8, stuck.word)
        model.service()
        model.scrub_pass()
    assert model.read(8, stuck.word).data == expected
    return registers(model, [remap.REMAP_ENTRY + j for j in range(remap.SPARES)]
                     + [remap.REMAP_STATUS, reg.IRQ_STATUS])


def walk_v2(run, model):
    data = initial_writes(run)
    stuck = stuck_records(run)[0]
    model.write(0, stuck.word, 0xFF, data[stuck.word])
    model.apply(stuck)
    wear(model, stuck.word, 3)
    model.write(0, stuck.word, 0xFF, 0x5555)
    model.core_reset()
    assert model.read(8, stuck.word).data == 0x5555, "the soft reset lost the word"
    model.core_reset(quiesce=False)
    assert model.read(8, stuck.word).data == 0x5555, "the PLL 1 lock loss lost the word"
    saved = registers(model, [remap.REMAP_ENTRY + j for j in range(remap.SPARES)])
    model.device_reset()
    for address, value in saved.items():
        if value:
            model.write_register(address, value)
    model.write_register(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE)
    model.write_register(remap.REMAP_ENTRY + 1, remap.ENTRY_IN_USE | stuck.word + 1)
    model.write(0, stuck.word, 0xFF, 0xAAAA)
    assert model.stored(remap.SPARE_BASE) == ecc.encode_word(0xAAAA)
    return registers(model, [remap.REMAP_ENTRY + j for j in range(remap.SPARES)]
                     + [remap.REMAP_STATUS])


def walk_v3(run, model):
    values = {}
    for record in run.spi_setup:
        if isinstance(record, files.SpiWrite) and reg.split_link_register(record.address):
            link, _ = reg.split_link_register(record.address)
            model.set_window_limit(link, record.data)
            values[record.address] = model.image.configs[link].window_limit
    mailbox, address = [], 0
    for record in next(r for _, _, _, r in run.spi_timed if any(
            isinstance(f, files.SpiWrite) and f.address == reg.MB_CONTROL for f in r)):
        if isinstance(record, files.SpiWrite) and record.address == reg.MB_ADDR:
            address = record.data
        if isinstance(record, files.SpiWrite) and record.address == reg.MB_CONTROL:
            mask = record.data & 0xFF if record.data & 0x100 else None
            model.mailbox(address, mask, 0)
            mailbox.append(model.read_register(reg.MB_CONTROL) | (record.data & 0xFF))
    windowed = run.links[2]
    statuses = []
    for record in windowed.records:
        if isinstance(record, files.Send):
            status, accesses = model.command(2, record.raw, record.end)
            statuses.append((bridge.evaluate(record.raw, record.end, windowed.config).status,
                             status))
    blocks = [model.downlink_block(0, remap.RESERVE_BYTE, 64),
              model.downlink_block(1, 0x7FFF00, 0x200)]
    return values, mailbox, statuses, blocks, list(model.dl_status)


def walk_v5(run, model):
    data = initial_writes(run)
    for word, value in data.items():
        model.write(0, word, 0xFF, value)
    early = stuck_records(run, "stuck")
    for stuck in early:
        model.apply(stuck)
    word = early[0].word
    wear(model, word, 1)
    model.apply(stuck_records(run, "spare")[0])
    wear(model, word, 1)
    for stuck in early[1:-1]:
        wear(model, stuck.word, 1)
    for _ in range(scenario.load_scenario(run.name)["short"]["refusals"]):
        wear(model, early[-1].word, 1)
    model.read(8, word)
    model.read(8, early[-1].word)
    return registers(model, [remap.REMAP_ENTRY + j for j in range(remap.SPARES)]
                     + [remap.REMAP_STATUS, reg.IRQ_STATUS])


def check_v1(run, model):
    assert walk_v1(run, model) == expectations(run.spi_final)


def check_v2(run, model):
    found = walk_v2(run, model)
    for address, value in expectations(run.spi_final).items():
        assert found[address] == value


def check_v3(run, model):
    values, mailbox, statuses, blocks, dl_status = walk_v3(run, model)
    expected = expectations(run.spi_setup)
    for address, value in values.items():
        assert value == expected.get(address, value), "window limit not clamped"
    timed = [r for _, _, _, records in run.spi_timed for r in records]
    refused = [r.expect for r in timed if isinstance(r, files.SpiRead)
               and r.address == reg.MB_CONTROL]
    assert mailbox == refused
    for builder_status, model_status in statuses:
        assert model_status == builder_status
    assert blocks == [None, None] and dl_status == [remap.DL_REFUSED] * 2


def check_v4(run, model):
    """The clean and the corrected copy, with only fixes counted."""
    data = initial_writes(run)
    for word, value in data.items():
        model.write(0, word, 0xFF, value)
    clean, corrected = sorted(data)[:2]
    for _, _, _, word, mask in run.flips_timed:
        if word == clean:
            model.apply(files.Flip(0, clean, mask))
            wear(model, clean, 1)
    stuck = next(s for s in stuck_records(run) if s.word == corrected)
    model.apply(stuck)
    wear(model, corrected, 3)
    model.service()
    expected = expectations(run.spi_final)
    for spare, word in enumerate((clean, corrected)):
        assert model.read_register(remap.REMAP_ENTRY + spare) == expected[remap.REMAP_ENTRY + spare]
        result = model.read(8, word)
        assert (result.status, result.data) == (ecc.CLEAN, data[word])


def check_v5(run, model):
    assert walk_v5(run, model) == expectations(run.spi_final)


CASES = {"V1": ("remap_v1", check_v1, remap.POLICY_RESET),
         "V2": ("remap_v2", check_v2, remap.POLICY_RESET),
         "V3": ("remap_v3", check_v3, remap.POLICY_RESET),
         "V4": ("remap_v4", check_v4, 3 | remap.SOURCE_FIX),
         "V5": ("remap_v5", check_v5, 1 | remap.SOURCE_SLOT_READS)}


@pytest.mark.parametrize("case", sorted(CASES))
def test_expected_values_follow_the_model(case):
    name, check, policy = CASES[case]
    check(build(name), model_of(policy=policy))


@pytest.mark.parametrize("case", sorted(CASES))
def test_expected_values_fail_on_the_first_plan(case):
    name, check, policy = CASES[case]
    with pytest.raises(AssertionError):
        check(build(name), model_of([case], policy=policy))


def test_setup_enables_the_policy_and_releases_the_links():
    for name in BASES:
        run = build(name)
        writes = [r for r in run.spi_setup if isinstance(r, files.SpiWrite)
                  and r.address == remap.REMAP_CONTROL]
        assert writes and writes[-1].data == remap.CONTROL_ENABLE | remap.CONTROL_RELEASE


def test_reserve_packets_are_refused_by_the_builder_config():
    run = build("remap_v3")
    windowed = run.links[2]
    statuses = [bridge.evaluate(r.raw, r.end, windowed.config).status
                for r in windowed.records if isinstance(r, files.Send)]
    assert statuses.count(pk.OUTSIDE_WINDOW) == len(statuses) - 1
