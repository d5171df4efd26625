#!/usr/bin/env python3
"""Replays a tb_policy trace through the reference model of the remap policy."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from swbmodel import remap  # noqa: E402

AGE_LIMIT = 255                    # the RTL age saturates here


class Policy(remap.RemapBridge):
    """The model's policy, with its copy requests and refusals recorded."""

    def __init__(self, variant):
        super().__init__(variant=variant)
        self.pushes = []
        self.refused = []

    def _request_copy(self, address, requester):
        before = len(self.pending)
        super()._request_copy(address, requester)
        if len(self.pending) > before:
            self.pushes.append(address)
        else:
            self.refused.append((address, requester))


class Phase:
    def __init__(self, name):
        self.name = name
        self.grants = []
        self.refused = []
        self.refused_at = []
        self.errors = []
        self.dropped = 0


def read_trace(path):
    with open(path) as trace:
        lines = [line.split() for line in trace if line.strip()]
    if not lines or lines[0][0] != "V":
        raise SystemExit(f"{path}: no V record")
    if lines[-1] != ["D"]:
        raise SystemExit(f"{path}: trace ends without D, the run did not finish")
    return lines


def dropped_events(lines):
    """Indices of the E records that a core reset meets in the policy's pipeline."""
    resets = {int(record[1]) for record in lines if record[0] == "R"}
    return {index for index, record in enumerate(lines) if record[0] == "E"
            and any(int(record[1]) + lag in resets for lag in range(remap.RESET_DROP_CYCLES + 1))}


def run(path):
    lines = read_trace(path)
    _, variant, timer_bits, scrub_words = lines[0]
    remap.TIMER_TICK_CYCLES = 1 << int(timer_bits)
    scrub_last = int(scrub_words) - 1
    dropped = dropped_events(lines)

    model = Policy(variant)
    phases = [Phase("start")]
    in_reset = False
    flight = None

    def start_phase(name):
        phases.append(Phase(name))
        model.pushes = []
        model.refused = []

    for index, record in enumerate(lines[:-1]):
        if index == 0:
            continue
        kind, fields = record[0], record[1:]
        phase = phases[-1]
        if kind == "L":
            start_phase(fields[0])
        elif kind == "R":
            if not in_reset:
                model.candidates = []
                model.pending = []
                model.scrub_passes = 0
                model.ticks = 0
                flight = None
            in_reset = True
            continue
        elif kind == "M":
            address = int(fields[1], 16)
            if not model.pending or model.pending[0] != address:
                phase.errors.append(f"commit of {address:05x}, model head {fmt(model.pending)}")
            else:
                model.pending.pop(0)
            flight = None
        elif kind == "T":
            mask = int(fields[1], 16)
            model.table = [(remap.FREE, 0) if mask >> j & 1 else (remap.IN_USE, 0xF0000 + j)
                           for j in range(remap.SPARES)]
        elif kind == "E":
            cycle = int(fields[0])
            address = int(fields[1], 16)
            status, requester, copy, wrote_back, enable = (int(f) for f in fields[2:7])
            model.cycles = cycle
            model.sync_timer()
            model.policy = int(fields[7], 16) & (0x1FFF | 0xF << 16)
            model.control = remap.CONTROL_ENABLE if enable else 0
            if index in dropped:
                phase.dropped += 1
            else:
                if not copy:
                    model._observe(address, status, requester, bool(wrote_back))
                if requester == remap.SCRUBBER and not copy and address == scrub_last:
                    model.scrub_pass_done()
        elif kind == "X":
            model.candidates = []
        elif kind == "G":
            address, copy = int(fields[1], 16), int(fields[2])
            if copy:
                if flight is not None:
                    phase.errors.append(f"copy of {address:05x} granted with {flight:05x} in flight")
                flight = address
                phase.grants.append(address)
        elif kind == "Q":
            phase.refused.append((int(fields[1], 16), int(fields[2])))
            phase.refused_at.append(int(fields[0]))
        elif kind == "S":
            snap_cycle = int(fields[0])
            model.cycles = max(snap_cycle - 2, model.cycles)
            now = model._tick()
            rtl = sorted(fields[1:])
            ref = sorted(f"{c.address:05x}:{c.count}:{int(c.armed)}:"
                         f"{min(now - c.start, AGE_LIMIT)}" for c in model.candidates)
            if rtl != ref:
                phase.errors.append(f"candidates at cycle {snap_cycle}: RTL {rtl}, model {ref}")
        else:
            raise SystemExit(f"{path}: unknown record {' '.join(record)}")
        in_reset = False
        phases[-1].pushes = list(model.pushes)
        phases[-1].model_refused = list(model.refused)

    failed = 0
    for phase in phases[1:]:
        pushes = getattr(phase, "pushes", [])
        model_refused = getattr(phase, "model_refused", [])
        if phase.name.startswith("reset"):
            if phase.grants != pushes[:len(phase.grants)]:
                phase.errors.append(f"copies {fmt(phase.grants)}, model {fmt(pushes)}")
        elif phase.grants != pushes:
            phase.errors.append(f"copies {fmt(phase.grants)}, model {fmt(pushes)}")
        if phase.refused != model_refused:
            first = next((n for n, pair in enumerate(zip(phase.refused, model_refused))
                          if pair[0] != pair[1]), min(len(phase.refused), len(model_refused)))
            phase.errors.append(f"refusal {first} of {len(phase.refused)}: "
                                f"{phase.refused[first:first + 3]}, model "
                                f"{model_refused[first:first + 3]} of {len(model_refused)}")
        status = "FAIL" if phase.errors else "pass"
        print(f"{status} {phase.name}: {len(phase.grants)} copies, {len(phase.refused)} refusals"
              + (f", {phase.dropped} events dropped by a core reset" if phase.dropped else ""))
        for error in phase.errors[:5]:
            print(f"  {error}")
        failed += bool(phase.errors)
    return failed


def fmt(words):
    shown = " ".join(f"{w:05x}" for w in words[:6])
    return f"[{shown}{' ...' if len(words) > 6 else ''}] ({len(words)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.trace:
        print(path)
        failed += run(path)
    print("FAIL check_policy" if failed else "PASS check_policy")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
