import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, files, gen, packet as pk  # noqa: E402
from swbmodel.queue_scenarios import queue_bound  # noqa: E402


def test_bound_from_the_buffer_sizes():
    bound, terms = queue_bound(1)
    assert terms == {"reply queue": 256, "receive FIFO": 73, "transmit FIFO": 68,
                     "remote credit": 4, "reply in the port": 1}
    assert bound == 402 < 420


def test_held_packet_is_a_cut_command():
    raw = pk.plain_write(0xFE, 0x20, 1, 0x100, bytes(500))
    assert bridge.evaluate(raw[:113], pk.HOLD, bridge.PortConfig()).kind == bridge.DROPPED


def test_link_records_round_trip(tmp_path):
    records = [files.Credit(False), files.CreditBack(10000, 1500000),
               files.Send(bytes([0xFE, 0xF5]), pk.HOLD)]
    files.write_link_script(tmp_path / "link0.stim", records)
    assert files.read_link_script(tmp_path / "link0.stim") == records


def test_reply_wrap_crosses_the_pointer_wrap():
    run, _, _, _, info = gen.generate("reply_wrap", 1)
    setting = info["reply_queue"]
    assert 256 < setting["first"] < 512 < setting["first"] + 256
    assert any(isinstance(r, files.CreditBack) for r in run.links[0].records)


def test_slot_cut_counts():
    for name, waiting in (("reset_slot_cut", 0), ("reset_slot_cut_queued", 1)):
        run, spi, _, _, info = gen.generate(name, 1)
        assert info["slot_cut"] == {"link": 3, "cut": 1, "discarded": waiting,
                                    "sent_whole": {"3": 1} if waiting else {}}
        held = [r for r in run.links[3].records if isinstance(r, files.Send) and r.end == pk.HOLD]
        at_drop = [r for r in run.links[3].records if isinstance(r, files.CreditAtDrop)]
        if waiting:
            # the whole write stops at its header behind the full queue
            assert not held and len(at_drop) == 1
        else:
            assert len(held) == 1 and len(held[0].raw) == pk.HEADER_BYTES + 100 and not at_drop
