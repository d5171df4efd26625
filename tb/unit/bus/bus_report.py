#!/usr/bin/env python3
import argparse
import sys

CLOCK_MHZ = 90.0
SCRUB_SLACK = 15                      # cycles a scrub may wait on a hazard entry
SHARE_TOLERANCE = 0.01

QUEUE_NAMES = ([f"write backlog {s}" for s in range(8)] + [f"read backlog {s}" for s in range(8)]
               + [f"write skid {s}" for s in range(8)] + [f"read skid {s}" for s in range(8)]
               + ["fix queue", "hazard entries", "mailbox", "credits out"])
ACCESS_CODES = "RrMSFXWB"
KIND_NAMES = {
    "R": "slot reads",
    "r": "mailbox reads",
    "M": "read-modify-write reads of partial writes",
    "S": "scrub reads",
    "F": "fix reads",
    "X": "mailbox read-modify-write reads",
    "W": "full writes",
    "B": "write-backs",
    "K": "reserved write-back slots left empty",
}


class TraceError(Exception):
    pass


def requester_name(r):
    if r < 8:
        return f"write {r}"
    if r < 16:
        return f"read {r - 8}"
    return {16: "scrub", 17: "fix", 18: "mailbox"}[r]


def read_trace(path):
    run = {"header": None, "end": None, "flips": None, "errors": [], "offers": [], "grants": [],
           "completions": [], "packets": [], "bus": [], "queues": [], "events": []}
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "H":
                    pairs = fields[1:]
                    run["header"] = {pairs[i]: pairs[i + 1] for i in range(0, len(pairs), 2)}
                elif kind == "O":
                    run["offers"].append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif kind == "G":
                    values = [int(v) for v in fields[1:]]
                    if len(values) not in (2, 5):
                        raise ValueError("field count")
                    run["grants"].append(values)
                elif kind == "C":
                    run["completions"].append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif kind == "P":
                    run["packets"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
                elif kind == "B":
                    if fields[2] not in ACCESS_CODES + "KI":
                        raise ValueError("bus code")
                    run["bus"].append((int(fields[1]), fields[2], int(fields[3]), int(fields[4]),
                                       int(fields[5])))
                elif kind == "Q":
                    pairs = [tuple(int(v) for v in f.split("/")) for f in fields[2:]]
                    if len(pairs) != len(QUEUE_NAMES):
                        raise ValueError("queue count")
                    run["queues"].append((int(fields[1]), pairs))
                elif kind == "E":
                    run["events"].append((int(fields[1]), int(fields[2]), fields[3]))
                elif kind == "F":
                    int(fields[1])
                elif kind == "X":
                    run["errors"].append(line.strip())
                elif kind == "FLIPS":
                    run["flips"] = line.strip()
                elif kind == "END":
                    run["end"] = {fields[i]: int(fields[i + 1]) for i in range(2, len(fields), 2)}
                    run["end"]["cycle"] = int(fields[1])
                else:
                    raise ValueError("record")
            except (ValueError, IndexError, KeyError) as error:
                raise TraceError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if run["header"] is None:
        raise TraceError(f"{path}: no H record")
    if run["end"] is None:
        raise TraceError(f"{path}: no END record, the run did not finish")
    return run


def main():
    parser = argparse.ArgumentParser(description="Figures and bars of one tb_bus run, from its trace.")
    parser.add_argument("trace")
    parser.add_argument("--name", required=True, help="run name for the table")
    parser.add_argument("--packet-bound", type=int, default=0,
                        help="bar on the packet time in cycles (packet mode)")
    parser.add_argument("--efficiency", type=float, default=0.70, help="bar on accesses per cycle (saturate)")
    parser.add_argument("--service-bound", type=int, required=True,
                        help="bar on the cycles between two grants of a backlogged stream")
    parser.add_argument("--out", help="markdown table of the figures")
    args = parser.parse_args()

    try:
        run = read_trace(args.trace)
    except (OSError, TraceError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    header = run["header"]
    mode = header["mode"]
    start = int(header["warmup"])
    stop = int(header["cycles"])
    window = stop - start
    scrub_interval = int(header["scrub_interval"])
    rows = []                          # (figure, where, value, unit, bar, result)

    def bar(figure, where, value, unit, limit, passed):
        rows.append((figure, where, value, unit, limit, "pass" if passed else "MISS"))

    def info(figure, where, value, unit):
        rows.append((figure, where, value, unit, "", ""))

    def rate(count):
        return f"{count / window * CLOCK_MHZ:.2f}"

    # DATA AND PROTOCOL
    end = run["end"]
    bar("testbench errors", "bench", str(end["errors"] + end["sram_errors"]), "", "0",
        end["errors"] + end["sram_errors"] == 0 and not run["errors"])
    info("data and protocol checks", "bench", str(end["checks"]), "")
    if run["flips"]:
        info("flips", "SRAM model", run["flips"].split(" ", 1)[1], "")

    # BUS USE
    in_window = [b for b in run["bus"] if start <= b[0] < stop]
    if len(in_window) != window:
        print(f"FAIL {args.name}: {len(in_window)} bus records in a window of {window} cycles")
        return 1
    counts = {}
    for _, code, _, _, _ in in_window:
        counts[code] = counts.get(code, 0) + 1
    accesses = sum(counts.get(c, 0) for c in ACCESS_CODES)
    for code, name in KIND_NAMES.items():
        info(name, "bus", rate(counts.get(code, 0)), "M slots/s")
    turnaround = sum(1 for b in in_window if b[1] == "I" and b[3] == 1)
    waiting = sum(1 for b in in_window if b[1] == "I" and b[3] == 0 and b[4] == 1)
    quiet = sum(1 for b in in_window if b[1] == "I" and b[3] == 0 and b[4] == 0)
    info("idle, lost to the turnaround rule", "bus", rate(turnaround), "M slots/s")
    info("idle, other requests present", "bus", rate(waiting), "M slots/s")
    info("idle, no request present", "bus", rate(quiet), "M slots/s")
    efficiency = accesses / window
    if mode == "saturate":
        bar("efficiency (accesses per cycle)", "bus", f"{100 * efficiency:.1f}", "%",
            f">= {100 * args.efficiency:.0f}", efficiency >= args.efficiency)
    else:
        info("bus busy (accesses per cycle)", "bus", f"{100 * efficiency:.1f}", "%")

    # GRANTS, WAITS AND COMPLETIONS
    grants = {r: [] for r in range(19)}
    for values in run["grants"]:
        if start <= values[0] < stop:
            grants[values[1]].append(values)
    latest = {r: 0 for r in range(19)}
    for cycle, r, latency in run["completions"]:
        latest[r] = max(latest[r], latency)
    worst_interval = 0
    for r in range(16):
        listed = grants[r]
        wait = max((g[2] for g in listed), default=0)
        backlogged = [g[3] for g in listed if g[4] == 1 and g[3] >= 0]
        interval = max(backlogged, default=0)
        worst_interval = max(worst_interval, interval)
        info("grants", requester_name(r), rate(len(listed)), "M words/s")
        info("longest wait, head to grant", requester_name(r), str(wait), "cycles")
        bar("longest interval between grants while backlogged", requester_name(r), str(interval),
            "cycles", f"<= {args.service_bound}", interval <= args.service_bound)
        info("longest completion, offer to completion", requester_name(r), str(latest[r]), "cycles")
    scrubs = [g[0] for g in run["grants"] if g[1] == 16]
    scrub_gaps = [b - a for a, b in zip(scrubs, scrubs[1:])]
    bar("longest interval between scrub grants", "scrub", str(max(scrub_gaps, default=0)), "cycles",
        f"<= {scrub_interval + SCRUB_SLACK}",
        bool(scrub_gaps) and max(scrub_gaps) <= scrub_interval + SCRUB_SLACK)
    fixes = [g for g in grants[17]]
    mailbox = [g for g in grants[18]]
    info("fix grants", "fix", rate(len(fixes)), "M/s")
    info("mailbox grants", "mailbox", rate(len(mailbox)), "M/s")
    info("longest completion, start to done", "mailbox", str(latest[18]), "cycles")
    if mode in ("mix", "packet"):
        bar("fix grants in the window", "fix", str(len(fixes)), "", "> 0", len(fixes) > 0)

    # OFFERED AGAINST SERVED
    if mode == "mix":
        for r in list(range(16)) + [18]:
            offered = sum(n for c, q, n in run["offers"] if q == r and start <= c < stop)
            served = sum(1 for c, q, _ in run["completions"] if q == r and start <= c < stop)
            share = served / offered if offered else 0.0
            bar("served against offered", requester_name(r), f"{served}/{offered}", "words",
                f"within {100 * SHARE_TOLERANCE:.0f}%",
                offered > 0 and abs(share - 1.0) <= SHARE_TOLERANCE)
        writes = sum(n for c, q, n in run["offers"] if q < 8 and start <= c < stop)
        reads = sum(n for c, q, n in run["offers"] if 8 <= q < 16 and start <= c < stop)
        info("offered partial-write words", "slots 0 to 7", rate(writes), "M words/s")
        info("offered read words", "slots 0 to 7", rate(reads), "M words/s")

    # QUEUES
    samples = run["queues"]
    if not samples:
        print(f"FAIL {args.name}: no queue records")
        return 1
    half = stop // 2
    for k, name in enumerate(QUEUE_NAMES):
        peak = max(s[1][k][0] for s in samples)
        first = max((s[1][k][0] for s in samples if s[0] < half), default=0)
        tail = [s[1][k][1] for s in samples if stop - 1000 <= s[0] < stop]
        end_mean = sum(tail) / len(tail) if tail else 0.0
        if mode == "mix":
            bar("end occupancy against the first half's peak", name, f"{end_mean:.1f} (peak {peak})",
                "entries", f"<= {first}", bool(tail) and end_mean <= first)
        else:
            info("peak occupancy", name, str(peak), "entries")
    if mode == "packet":
        fix_busy = sum(1 for s in samples if s[1][32][1] > 0) / len(samples)
        mailbox_busy = sum(1 for s in samples if s[1][34][1] > 0) / len(samples)
        info("share of samples with a fix request queued", "fix", f"{100 * fix_busy:.1f}", "%")
        info("share of samples with a mailbox request pending", "mailbox", f"{100 * mailbox_busy:.1f}", "%")

    # PACKETS
    if mode == "packet":
        times = [p[2] for p in run["packets"] if p[3] >= start and p[3] < stop]
        worst = max(times, default=0)
        info("packets", "slots 0 to 7", str(len(times)), "")
        bar("longest packet, offer to last completion", "slots 0 to 7",
            f"{worst} ({worst / CLOCK_MHZ:.2f} us)", "cycles", f"<= {args.packet_bound}",
            bool(times) and args.packet_bound > 0 and worst <= args.packet_bound)

    # REPORT
    misses = [r for r in rows if r[5] == "MISS"]
    lines = [f"# {args.name}: mode {mode}, cycles {start} to {stop} ({window / CLOCK_MHZ:.0f} us), seed {header['seed']}",
             "", "| Figure | Where | Value | Unit | Bar | Result |", "|---|---|---|---|---|---|"]
    lines += [f"| {' | '.join(row)} |" for row in rows]
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    for row in rows:
        if row[5]:
            print(f"{'FAIL' if row[5] == 'MISS' else 'PASS'} bar {row[0]} ({row[1]}): {row[2]} {row[3]}, bar {row[4]}")
    for line in run["errors"][:10]:
        print(line)
    print(f"{'FAIL' if misses else 'PASS'} {args.name}: {len(misses)} of "
          f"{sum(1 for r in rows if r[5])} bars missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
