#!/usr/bin/env python3
"""Line stimulus for the HDLC receiver selftest, and the check of what it received.

    check_hdlc.py make DIR [shared]   writes bits.txt, dl0.stim and expect.txt
    check_hdlc.py check DIR OUT       compares OUT/dl0.rx with DIR/expect.txt
"""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from swbmodel import files, hdlc  # noqa: E402


def make(directory, shared):
    rng = random.Random(11)
    payloads = [bytes(rng.getrandbits(8) for _ in range(n)) for n in (1, 9, 33)]
    payloads.append(bytes([0x7E, 0xFF, 0x7F, 0xFF, 0xFF, 0x3E]) * 4)
    payloads.append(bytes(rng.getrandbits(8) for _ in range(40)))
    bits = hdlc.byte_bits([hdlc.FLAG] * 3)
    expect = []
    for index, payload in enumerate(payloads):
        if index == 3:
            bits += hdlc.frame_line_bits(payload, abort_after=9) + hdlc.byte_bits([hdlc.FLAG] * 2)
            expect.append(("ABORT", hdlc.frame_bytes(payload)))
            continue
        frame = hdlc.frame_line_bits(payload)
        if shared and index == 2:
            frame = frame[8:]
        bits += frame
        expect.append(("FLAG", hdlc.frame_bytes(payload)))
        if not (shared and index == 1):
            bits += hdlc.byte_bits([hdlc.FLAG])
    bits += hdlc.byte_bits([hdlc.FLAG] * 4)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "bits.txt").write_text("".join(map(str, bits)) + "\n")
    files.write_downlink_script(directory / "dl0.stim", [files.WaitFrames(2), files.Stop(True),
                                                         files.Delay(500), files.Stop(False)])
    lines = "".join(f"{kind} {data.hex()}\n" for kind, data in expect)
    (directory / "expect.txt").write_text(lines)


def check(directory, out):
    expect = [line.split() for line in (directory / "expect.txt").read_text().splitlines()]
    records = files.read_downlink_monitor(out / "dl0.rx")
    frames = [r for r in records if isinstance(r, files.LineFrame)]
    stops = [r.level for r in records if isinstance(r, files.StopChange)]
    failures = []
    if len(frames) != len(expect):
        failures.append(f"{len(frames)} frames, expected {len(expect)}")
    for frame, (kind, data) in zip(frames, expect):
        data = bytes.fromhex(data)
        good = frame.kind == kind and (frame.data == data if kind == "FLAG"
                                       else data.startswith(frame.data))
        if not good:
            failures.append(f"dl0.rx line {frame.line}: {frame.kind} {frame.data.hex()}, "
                            f"expected {kind} {data.hex()}")
    if stops != [True, False]:
        failures.append(f"stop changes {stops}, expected a pulse")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL check_hdlc" if failures else f"PASS check_hdlc: {len(frames)} frames")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1] == "make":
        make(Path(sys.argv[2]), len(sys.argv) > 3 and sys.argv[3] == "shared")
        sys.exit(0)
    sys.exit(check(Path(sys.argv[2]), Path(sys.argv[3])))
