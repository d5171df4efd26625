#!/usr/bin/env python3
"""Compare what each node of the back-to-back run sent with what the other received."""

import sys
from pathlib import Path


def sent_packets(path):
    packets = []
    tokens = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        tokens.extend(line.split())
    position = 0
    while position < len(tokens):
        kind = tokens[position]
        if kind == "P":
            count = int(tokens[position + 1])
            data = [int(value, 16) for value in tokens[position + 2:position + 2 + count]]
            ending = tokens[position + 2 + count]
            packets.append((data, ending))
            position += count + 3
        elif kind in ("W", "D", "C", "Y", "F"):
            position += 2
        else:
            raise ValueError(f"{path}: unknown record {kind}")
    return packets


def received_packets(path):
    packets = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "R":
            continue
        count = int(fields[2])
        data = [int(value, 16) for value in fields[3:3 + count]]
        if len(data) != count or len(fields) != count + 4:
            raise ValueError(f"{path}: malformed line {line[:60]}")
        packets.append((data, fields[3 + count]))
    return packets


def compare(sender, receiver, stim_dir, out_dir):
    sent = sent_packets(Path(stim_dir) / f"link{sender}.stim")
    got = received_packets(Path(out_dir) / f"link{receiver}.rx")
    failures = 0
    for number, (data, ending) in enumerate(sent):
        if number >= len(got):
            print(f"FAIL link {sender} to {receiver}: packet {number} never arrived")
            failures += 1
            continue
        rx_data, rx_ending = got[number]
        if rx_ending == "CUT":
            good = rx_data == data[:len(rx_data)]
        elif ending == "DROP":
            good = False
        else:
            good = rx_data == data and rx_ending == ending
        if not good:
            print(f"FAIL link {sender} to {receiver}: packet {number} sent {len(data)} bytes {ending}, "
                  f"received {len(rx_data)} bytes {rx_ending}")
            failures += 1
    if len(got) > len(sent):
        print(f"FAIL link {sender} to {receiver}: {len(got) - len(sent)} packets more than sent")
        failures += 1
    return len(sent), failures


def main():
    stim_dir, out_dir = sys.argv[1], sys.argv[2]
    checked = 0
    failures = 0
    for sender, receiver in ((0, 1), (1, 0)):
        count, bad = compare(sender, receiver, stim_dir, out_dir)
        checked += count
        failures += bad
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
