#!/usr/bin/env python3
import argparse
import hashlib
import glob
import os
import re
import sys

FMAX = re.compile(r"(Info|ERROR|Warning): Max frequency for clock\s+'(.+)': ([-\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
UTIL = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):\s+(\d+)/\s*(\d+)\s+\d+%$")
HOLD = re.compile(r"Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"(ERROR|Warning): Hold/min time violation for ")
ROUTER = re.compile(r"Info: Router[12]? time ([\d.]+)s")
COLUMNS = [("clk_core", 90.0), ("clk_link", 100.0), ("clk_rx", 100.0), ("spi_sck", 20.0)]
LINKS = {"A": 8, "B": 6}
RECEIVE_G = (0.0, 6.0)      # range of the global insertion delay every link must hold over
RECEIVE_BAR = 0.5           # smallest window and hand-over margin, ns


class Missing(Exception):
    """A figure that is absent or does not parse, which fails its bar."""


def label(clock):
    name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for column, _ in COLUMNS:
        if name == column or name.startswith(column + "["):
            return column
    return None


def read(folder):
    path = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(path):
        raise Missing("no nextpnr.log in %s" % folder)
    final = {}
    util = {}
    hold = 0
    hold_paths = 0
    router = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = FMAX.match(line)
            if match:
                column = label(match.group(2))
                # Only the report after the router counts, and its last line
                # for a clock wins.
                if column is not None and router:
                    final.setdefault(column, {})[match.group(2)] = float(match.group(3))
                continue
            match = UTIL.match(line)
            if match:
                util[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = HOLD.match(line)
            if match:
                hold += int(match.group(1))
                continue
            if HOLD_PATH.match(line):
                hold_paths += 1
                continue
            match = ROUTER.match(line)
            if match:
                router = match.group(1)
    if "clk_core" not in final:
        raise Missing("%s has no routed timing report" % path)
    return final, util, max(hold, hold_paths), router


def seeds(folders):
    head = "| Run | " + " | ".join("%s MHz (%g)" % column for column in COLUMNS) + \
        " | Hold violations | COMB | FF | EBR | Router s |"
    print(head)
    print("|" + "---|" * (head.count("|") - 1))
    missed = 0
    for folder in folders:
        try:
            final, util, hold, router = read(folder)
        except Missing as error:
            print("seeds_table: %s" % error, file=sys.stderr)
            missed += 1
            continue
        cells = []
        for column, target in COLUMNS:
            values = final.get(column)
            if not values:
                cells.append("none")
                missed += 1
                continue
            worst = min(values.values())
            mark = "" if worst >= target else " **miss**"
            missed += worst < target
            cells.append("%.2f%s" % (worst, mark))
        missed += hold > 0
        parts = folder.rstrip("/").split("/")
        name = parts[-1]
        if "commits" in parts:
            name = "%s %s" % (parts[parts.index("commits") + 1], name)
        print("| %s | %s | %d | %s | %s | %s | %s |" % (
            name, " | ".join(cells), hold, util.get("TRELLIS_COMB", ("?",))[0], util.get("TRELLIS_FF", ("?",))[0],
            util.get("DP16KD", ("?",))[0], router or "?"))
    return 1 if missed else 0


# RELEASE RECORD
# Every bar reads its figure from the files that the release wrote under its
# work folder. A file that is missing, or a line that does not parse, raises
# Missing and fails that bar with the reason as its figure.
class Record:
    def __init__(self, work):
        self.work = work

    def path(self, *parts):
        return os.path.join(self.work, *parts)

    def text(self, *parts):
        path = self.path(*parts)
        if not os.path.isfile(path):
            raise Missing("no %s" % os.path.join(*parts))
        with open(path, errors="replace") as handle:
            return handle.read()

    def status(self, name):
        """Exit status of a logged step, from logs/<name>.rc."""
        value = self.text("logs", name + ".rc").strip()
        if not value.isdigit():
            raise Missing("logs/%s.rc holds %r" % (name, value))
        return int(value)

    def find(self, pattern, *parts, flags=re.M):
        match = re.search(pattern, self.text(*parts), flags)
        if not match:
            raise Missing("no line like /%s/ in %s" % (pattern, os.path.join(*parts)))
        return match

    def folder(self, variant, seed):
        return self.path("out", "pnr_%s_s%s" % (variant, seed))


def no_target(text):
    return re.search(r"No rule to make target '([^']+)'", text)


# PLACE AND ROUTE OF ONE SEED
def bar_clocks(record, variant, seed):
    final, _, _, _ = read(record.folder(variant, seed))
    figures = []
    met = record.status("report_%s_s%s" % (variant, seed)) == 0 \
        and not check_failed(record, variant, seed, "endpoint report")
    for column, target in COLUMNS:
        values = final.get(column)
        if not values:
            raise Missing("no %s in the routed timing report" % column)
        worst = min(values.values())
        met = met and worst >= target
        figures.append("%s %.2f" % (column, worst))
    return met, ", ".join(figures)


def bar_hold(record, variant, seed):
    _, _, hold, _ = read(record.folder(variant, seed))
    return hold == 0, "%d hold violations" % hold if hold else "no hold violation reported"


def check_failed(record, variant, seed, what):
    """True when pnr-checks printed a FAIL line for this seed and check."""
    log = record.text("logs", "checks_%s.log" % variant)
    return re.search(r"^seed %s: %s FAIL" % (seed, what), log, re.M) is not None


def bar_crossings(record, variant, seed):
    out = os.path.join("out", "pnr_%s_s%s" % (variant, seed), "crossings.out")
    match = record.find(r"^(\d+) crossing endpoints, (\d+) failures, (\d+) on rows of variant %s only$" % variant,
                        out)
    count, failures, own = (int(group) for group in match.groups())
    met = failures == 0 and count > 0 and own > 0 and not check_failed(record, variant, seed, "crossings")
    return met, "%d endpoints, %d failures, %d on variant %s rows" % (count, failures, own, variant)


def bar_window(record, variant, seed):
    out = os.path.join("out", "pnr_%s_s%s" % (variant, seed), "window.out")
    text = record.text(out)
    summary = record.find(r"^(PASS|FAIL) check_rx_window: (\d+) links, (\d+) failing or unbounded$", out)
    worst = None
    reach = None
    links = 0
    for line in text.splitlines():
        if not re.match(r"link \d+\s", line):
            continue
        links += 1
        margins = []
        stage = "window"
        for name, kind, value in re.findall(r"(window|hand-over)? ?(setup|hold)\s+(-?[\d.]+)", line):
            stage = name or stage
            margins.append((float(value), "%s %s" % (stage, kind)))
        span = re.search(r"holds for G (-?[\d.]+):(-?[\d.]+)", line)
        # Window and hand-over, setup and hold, since D is sampled on the fabric
        # copy, and the two paths between flops on the copy (slot pointers)
        copy = re.search(r"copy paths\s+(-?[\d.]+),\s+(-?[\d.]+),", line)
        if len(margins) != 4 or not span or not copy:
            raise Missing("unparsed line in %s: %s" % (out, line.strip()))
        margins += [(float(copy.group(1)), "copy path"), (float(copy.group(2)), "copy path")]
        margin = min(margins)
        if worst is None or margin[0] < worst[0]:
            worst = (margin[0], "%s, %s" % (line.split()[0] + " " + line.split()[1], margin[1]))
        high = float(span.group(2))
        reach = high if reach is None else min(reach, high)
    expected = LINKS[variant]
    if links != expected or int(summary.group(2)) != expected:
        raise Missing("%d links in %s, expected %d" % (links, out, expected))
    # The margins above are the worst over the assumed G range, which must be the bar's
    assumed = record.find(r"^assumed: .*global insertion G (-?[\d.]+):(-?[\d.]+) ns, margin ([\d.]+) ns$", out)
    low, high, bar = (float(value) for value in assumed.groups())
    covered = low <= RECEIVE_G[0] and high >= RECEIVE_G[1]
    met = summary.group(1) == "PASS" and summary.group(3) == "0" and worst[0] >= RECEIVE_BAR \
        and covered and bar >= RECEIVE_BAR and reach >= RECEIVE_G[1] \
        and not check_failed(record, variant, seed, "receive window")
    return met, "%d links, G %g to %g ns, worst margin %.2f ns (%s) against %g, every link holds for G up to %.2f ns" % (
        links, low, high, worst[0], worst[1], RECEIVE_BAR, reach)


def bar_spi(record, variant, seed):
    out = os.path.join("out", "pnr_%s_s%s" % (variant, seed), "spi.out")
    summary = record.find(r"^(PASS|FAIL) check_spi_timing: (\d+) relations, (\d+) negative$", out)
    figures = []
    worst = None
    for name, short in (("MISO at the host", "MISO"), ("MOSI at the bridge", "MOSI"),
                        ("spi_cs_n at the bridge", "chip select")):
        match = record.find(r"^%s\s+setup\s+(-?[\d.]+) ns .*, hold\s+(-?[\d.]+) ns" % re.escape(name), out)
        setup, hold = float(match.group(1)), float(match.group(2))
        worst = min(setup, hold) if worst is None else min(worst, setup, hold)
        figures.append("%s setup %.2f hold %.2f" % (short, setup, hold))
    met = summary.group(1) == "PASS" and summary.group(3) == "0" and worst >= 0 \
        and not check_failed(record, variant, seed, "SPI timing")
    return met, "%s ns" % ", ".join(figures)


def bar_pll_reference(record, variant, seed):
    out = os.path.join("out", "pnr_%s_s%s" % (variant, seed), "pll.out")
    text = record.text(out)
    summary = record.find(r"^(PASS|FAIL) check_pll_reference: (\d+) PLLs, (\d+) off the dedicated wire$", out)
    rows = re.findall(r"^(\S+) at (\S+): .*, ([\d.]+) to ([\d.]+) ns, (dedicated|.* FAIL)$", text, re.M)
    if not rows or len(rows) != int(summary.group(2)):
        raise Missing("%d PLL lines in %s, summary gives %s" % (len(rows), out, summary.group(2)))
    met = summary.group(1) == "PASS" and summary.group(3) == "0" \
        and all(row[4] == "dedicated" for row in rows) \
        and not check_failed(record, variant, seed, "PLL reference")
    return met, ", ".join("%s %s %s ns" % (name.split(".")[-1], "dedicated" if kind == "dedicated" else "general",
                                            high) for name, _, _, high, kind in rows)


def bar_downlink_pins(record, variant, seed):
    out = os.path.join("out", "pnr_%s_s%s" % (variant, seed), "dl.out")
    text = record.text(out)
    if no_target(text):
        raise Missing("no dl-timing target (%s)" % no_target(text).group(0))
    summary = record.find(r"^(PASS|FAIL) check_dl_timing: (\d+) downlinks, (\d+) negative$", out)
    rows = re.findall(r"^downlink (\d+) \(slot \d+\): .*setup (-?[\d.]+) ns, hold (-?[\d.]+) ns", text, re.M)
    if len(rows) != 2 or summary.group(2) != "2":
        raise Missing("%d downlink lines in %s, expected 2" % (len(rows), out))
    worst = min(float(value) for _, setup, hold in rows for value in (setup, hold))
    met = summary.group(1) == "PASS" and summary.group(3) == "0" and worst >= 0 \
        and not check_failed(record, variant, seed, "downlink timing")
    return met, ", ".join("downlink %s setup %s hold %s" % row for row in rows) + " ns"


def bar_bitstream(record, variant, seed):
    bit = os.path.join(record.folder(variant, seed), "swb_top.bit")
    if not os.path.isfile(bit) or os.path.getsize(bit) == 0:
        raise Missing("no swb_top.bit for seed %s" % seed)
    return True, "%d bytes" % os.path.getsize(bit)


# The delivered image of a variant is the bitstream of the committed seed.
def bar_delivered(record, variant, seed):
    bit = os.path.join(record.folder(variant, seed), "swb_top.bit")
    if not os.path.isfile(bit) or os.path.getsize(bit) == 0:
        raise Missing("no swb_top.bit for seed %s" % seed)
    with open(bit, "rb") as image:
        digest = hashlib.sha256(image.read()).hexdigest()
    return True, "seed %s, %d bytes, SHA-256 %s" % (seed, os.path.getsize(bit), digest)


def bar_shell(record, seed):
    text = record.text("logs", "shell_s%s.log" % seed)
    if no_target(text):
        raise Missing("no shell-check target (%s)" % no_target(text).group(0))
    totals = re.findall(r"^(PASS|FAIL) check_shell: (\d+) items compared, (\d+) differ", text, re.M)
    if not totals:
        raise Missing("no item and difference count in logs/shell_s%s.log" % seed)
    verdict, items, differences = totals[-1]
    met = record.status("shell_s%s" % seed) == 0 and verdict == "PASS" and differences == "0" and int(items) > 0
    return met, "%s items compared, %s differences" % (items, differences)


# ONE IMAGE
def bar_command(record, variant, seed_list):
    """The command line that each seed's place and route ran, from its command.txt."""
    commands = {}
    for seed in seed_list:
        command = record.text("out", "pnr_%s_s%s" % (variant, seed), "command.txt")
        if "nextpnr-ecp5" not in command:
            raise Missing("out/pnr_%s_s%s/command.txt holds no nextpnr-ecp5 command" % (variant, seed))
        commands[seed] = command
    met = True
    banned = set()
    for command in commands.values():
        found = set(re.findall(r"--timing-allow-fail|--lpf-allow-unconstrained|--force\b", command))
        banned |= found
        met = met and not found and "--pre-place flow/preplace.py" in command \
            and "--pre-route flow/preroute.py" in command \
            and "--post-route flow/rxroute_check.py" in command and "--router router1" in command
    first = commands[seed_list[0]]
    settings = re.findall(r"--(?:placer|pre-place|pre-route|post-route|router) \S+", first)
    figure = "seeds %s: %s" % (", ".join(seed_list), " ".join(settings))
    return met, figure + (", " + " ".join(sorted(banned)) if banned else ", no allow-fail or unconstrained-IO option")


def bar_synthesis(record, variant):
    match = record.find(r"^\s+(\d+)\s+LUT4$", "out", "synth_%s" % variant, "stat.txt")
    rams = record.find(r"^\s+(\d+)\s+DP16KD$", "out", "synth_%s" % variant, "stat.txt")
    return record.status("synth_%s" % variant) == 0, "%s LUT4, %s DP16KD" % (match.group(1), rams.group(1))


def bar_utilisation(record, variant, seed):
    _, util, _, _ = read(record.folder(variant, seed))
    figures = []
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if name not in util:
            raise Missing("no %s line in the nextpnr log of seed %s" % (name, seed))
        used, available = util[name]
        figures.append("%s %d (%.1f%%)" % (name, used, 100.0 * used / available))
    return True, "seed %s: %s" % (seed, ", ".join(figures))


def bar_netlist(record, variant):
    text = record.text("logs", "netlist_%s.log" % variant)
    match = re.search(r"^PASS netlist smoke \((.*?)\): .*: (\d+) passed, (\d+) failed", text, re.M)
    if record.status("netlist_%s" % variant) != 0 or not match:
        failed = re.search(r"^(FAIL.*|.*Error.*)$", text, re.M)
        if not failed:
            raise Missing("no PASS or FAIL line in logs/netlist_%s.log" % variant)
        return False, failed.group(1)[:160]
    return match.group(3) == "0", "%s checks, %s failed (%s)" % (match.group(2), match.group(3), match.group(1))


def bar_icarus(record, variant):
    text = record.text("logs", "icarus_%s.log" % variant)
    match = re.search(r"^PASS (\S+) seed \d+ \(icarus[^)]*\): .*: (\d+) passed, (\d+) failed, (\d+) s$", text, re.M)
    if record.status("icarus_%s" % variant) != 0 or not match:
        failed = re.search(r"^(FAIL.*)$", text, re.M)
        if not failed:
            raise Missing("no PASS or FAIL line in logs/icarus_%s.log" % variant)
        return False, failed.group(1)[:160]
    return True, "%s, %s checks, no unknown control output after 30 us, %s s" % (
        match.group(1), match.group(2), match.group(4))


def bar_coverage(record, variant, bar=90.0):
    path = ("out", "signoff", "coverage_%s" % variant, "summary.md")
    figure = record.find(r"^RTL line coverage: ([\d.]+)%% \((\d+) of (\d+) lines in (\d+) files\), variant %s$"
                         % variant, *path)
    runs = record.find(r"^(\d+) of (\d+) coverage scenarios passed$", *path)
    unseen = re.search(r"^FAIL .*$", record.text(*path), re.M)
    # The bar is judged on the line counts, since the printed figure is rounded.
    hits, lines = int(figure.group(2)), int(figure.group(3))
    if lines == 0:
        raise Missing("no lines counted in %s" % os.path.join(*path))
    met = hits * 100 >= bar * lines and runs.group(1) == runs.group(2) and not unseen \
        and record.status("coverage_%s" % variant) == 0
    text = "%.2f%% (%d of %d lines in %s files) against %g%%, %s of %s scenarios passed" % (
        100.0 * hits / lines, hits, lines, figure.group(4), bar, runs.group(1), runs.group(2))
    return met, text + ("; " + unseen.group(0) if unseen else "")


def long_results(record, variant, kind="long"):
    names = record.text("logs", "%s_%s.list" % (kind, variant)).split()
    if not names:
        raise Missing("logs/%s_%s.list names no scenario" % (kind, variant))
    results = {}
    for line in record.text("logs", "%s_%s.log" % (kind, variant)).splitlines():
        match = re.match(r"(PASS|FAIL) (\S+) seed \d+ \([^)]*\): (.*)$", line)
        if match:
            results[match.group(2)] = (match.group(1), match.group(3))
    return names, results


def bar_long(record, variant, name, kind="long"):
    names, results = long_results(record, variant, kind)
    if name not in names:
        return None
    if name not in results:
        raise Missing("no result line for %s in logs/%s_%s.log" % (name, kind, variant))
    verdict, detail = results[name]
    if verdict == "FAIL":
        return False, detail[:160]
    match = re.search(r": (\d+) passed, (\d+) failed, (\d+) s$", detail)
    if not match:
        raise Missing("unparsed result of %s: %s" % (name, detail[:120]))
    return match.group(2) == "0", "%s checks, %s s" % (match.group(1), match.group(3))


REMAP_SCENARIOS = ["remap_v1", "remap_v2", "remap_v3", "remap_v4", "remap_v5", "remap_load_resets", "remap_load"]


# FULL LOAD
BAR_ROW = re.compile(r"^(\w+)\s+(.+?)\s+(-?[\d.]+)\s+(?:([^\s\d<>=]\S*)\s+)?(<=|>=|==)\s+(-?[\d.]+)\s+(pass|MISS)$")
LOAD_BARS = [
    # figure names, label, worst is the smallest, variant
    (("rate_share", "rate_share_100us"), "rate share, whole window and any 100 us", True, None),
    (("credit_stall",), "credit stall", False, None),
    (("reply_latency",), "first reply character", False, None),
    (("other_link_stall",), "other links' stall at a drop", False, None),
    (("restart",), "link back in Run after a drop", False, None),
    (("bus_busy",), "SRAM bus busy", False, None),
    (("write_reply_latency",), "write reply", False, None),
    (("dl_gap",), "gap between downlink frames", False, "B"),
]


def load_rows(record, folder):
    """Bar rows of every bars.txt under out/<folder>, keyed by run name.

    A passed row with a relation must parse in full. Rows judged in words (a
    cut inside a reply) and rows missed without a figure ("no replies") keep
    their result and have no value.
    """
    tables = sorted(glob.glob(record.path("out", folder, "**", "bars.txt"), recursive=True))
    if not tables:
        raise Missing("no bars.txt under out/%s" % folder)
    runs = {}
    for table in tables:
        rows = []
        with open(table) as handle:
            for line in handle:
                line = line.rstrip()
                fields = line.split()
                if not fields or fields[-1] not in ("pass", "MISS"):
                    continue
                match = BAR_ROW.match(line)
                if match:
                    rows.append(match.groups())
                elif fields[-1] == "pass" and re.search(r"\s(<=|>=|==)\s", line):
                    raise Missing("unparsed bar in %s: %s" % (os.path.relpath(table, record.work), line))
                else:
                    rows.append((fields[0], " ".join(fields[1:-1]), None, "", "", "", fields[-1]))
        runs[os.path.basename(os.path.dirname(table))] = rows
    return runs


def load_counts(record, name):
    text = record.text("logs", name + ".log")
    counts = [(int(passed), int(failed)) for passed, failed in
              re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)]
    if no_target(text):
        raise Missing("no such target (%s)" % no_target(text).group(0))
    if not counts:
        raise Missing("no count line in logs/%s.log" % name)
    return sum(passed for passed, _ in counts), sum(failed for _, failed in counts)


def bar_load_runs(record, variant):
    passed, failed = load_counts(record, "load_%s" % variant)
    met = failed == 0 and passed > 0 and record.status("load_%s" % variant) == 0
    return met, "%d runs passed, %d failed" % (passed, failed)


def bar_load(record, variant, names, smallest):
    runs = load_rows(record, "load_%s" % variant)
    worst = None
    missed = 0
    for run, rows in sorted(runs.items()):
        for figure, where, value, unit, relation, limit, result in rows:
            if figure not in names:
                continue
            # a bar missed without a value ("no replies") still counts
            missed += result == "MISS"
            if value is None:
                continue
            number = float(value)
            if worst is None or (number < worst[0] if smallest else number > worst[0]):
                worst = (number, unit, relation, limit, "%s, %s" % (run, where))
    if worst is None and missed:
        return False, "%d rows missed without a value" % missed
    if worst is None:
        raise Missing("no %s row in any bars.txt of variant %s" % ("/".join(names), variant))
    text = "%.2f %s against %s %s (%s)" % worst
    if "write_reply_latency" in names:
        own = [float(row[2]) for run, rows in runs.items() if run.startswith("load_w12") for row in rows
               if row[0] == "write_reply_latency"]
        text += ", load_w12 %.2f us" % max(own) if own else ", no load_w12 run"
    return missed == 0, text + ("" if not missed else ", %d rows missed" % missed)


def bar_load_other(record, variant):
    runs = load_rows(record, "load_%s" % variant)
    named = {name for names, _, _, _ in LOAD_BARS for name in names}
    rows = [(run, row) for run, table in runs.items() for row in table if row[0] not in named]
    missed = ["%s %s %s %s" % (row[0], run, row[1], row[2] or "") for run, row in rows if row[6] == "MISS"]
    return not missed, "%d rows in %d runs, %d missed%s" % (
        len(rows), len(runs), len(missed), (": " + "; ".join(missed[:3])) if missed else "")


def bar_slowed(record, variant):
    text = record.text("logs", "load_bad_%s.log" % variant)
    if no_target(text):
        raise Missing("no such target (%s)" % no_target(text).group(0))
    runs = load_rows(record, "load_bad_%s" % variant)
    parts = []
    grant_missed_rate = False
    for run, rows in sorted(runs.items()):
        copy = run.rsplit("-", 1)[-1]
        worst = {}
        for figure, where, value, unit, relation, limit, result in rows:
            if result != "MISS":
                continue
            if value is None:
                worst[figure] = (float("nan"), "", where)
                continue
            number = float(value)
            smallest = relation == ">="
            if figure not in worst or (number < worst[figure][0] if smallest else number > worst[figure][0]):
                worst[figure] = (number, unit, where)
        if copy == "grant8" and "rate_share" in worst:
            grant_missed_rate = True
        listed = ", ".join("%s %.2f %s (%s)" % (figure, number, unit, where)
                           for figure, (number, unit, where) in sorted(worst.items()))
        parts.append("%s missed %s" % (copy, listed or "no bar"))
    if not any(run.endswith("grant8") for run in runs):
        raise Missing("no run of the grant8 copy under out/load_bad_%s" % variant)
    met = grant_missed_rate and record.status("load_bad_%s" % variant) == 0
    return met, "; ".join(parts)


# SHARED BY BOTH IMAGES
def bar_constraints(record):
    match = record.find(r"^(\d+) pins checked, (\d+) errors$", "logs", "constraints.log")
    return record.status("constraints") == 0 and match.group(2) == "0", match.group(0)


def bar_sram_margins(record):
    match = record.find(r"^(PASS|FAIL) smallest margin ([-\d.]+) ns against ([\d.]+) ns \((.*)\)$",
                        "logs", "sram_margins.log")
    met = record.status("sram_margins") == 0 and match.group(1) == "PASS"
    return met, "default trims: smallest %s ns against %s ns (%s)" % match.group(2, 3, 4)


def bar_sram_region(record):
    bounds = record.find(r"^hand-overs keep 0.5 ns from (\d+) to (\d+) steps \(([\d.]+) to ([\d.]+) ns\)$",
                         "logs", "sram_margins.log")
    pairs = record.find(r"^(\d+) pairs keep 0.5 ns on every check, at (\d+) phase steps$", "logs", "sram_margins.log")
    default = record.find(r"^(ok|FAIL) +the default pair (\d+) steps, (\d+) taps is the pair of largest smallest margin$",
                          "logs", "sram_margins.log")
    met = record.status("sram_margins") == 0 and default.group(1) == "ok" and int(pairs.group(1)) > 0
    return met, "hand-over bounds %s to %s steps (%s to %s ns), %s allowed pairs at %s phase steps, default %s/%s the best" % (
        bounds.groups() + pairs.groups() + default.group(2, 3))


def bar_init(record):
    match = record.find(r"^initialisation: (\d+) writes in \d+ cycles \(([\d.]+) ms at 90 MHz\), (\d+) words not zero",
                        "logs", "sram_full.log")
    met = record.status("sram_full") == 0 and match.group(3) == "0" and int(match.group(1)) == 1 << 20
    return met, "%s words in %s ms, %s words not zero" % match.groups()


def bar_scrub(record, limit=10.0):
    timing = record.find(r"^scrub pass: (\d+) reads in \d+ cycles after init_done \(([\d.]+) s at 90 MHz\)$",
                         "logs", "sram_full.log")
    flips = record.find(r"^scrub pass: (\d+) clean, (\d+) corrected, (\d+) written back, (\d+) uncorrectable reported$",
                        "logs", "sram_full.log")
    seconds = float(timing.group(2))
    met = record.status("sram_full") == 0 and seconds <= limit
    return met, "%s words in %.3f s against %g s, %s corrected, %s written back, %s uncorrectable reported" % (
        timing.group(1), seconds, limit, flips.group(2), flips.group(3), flips.group(4))


def bar_sched(record, what):
    text = record.text("logs", "sched_growth.log")
    match = re.search(r"^(PASS|FAIL) scheduler %s: (.*)$" % what, text, re.M)
    if not match:
        raise Missing("no scheduler %s line in logs/sched_growth.log" % what)
    return match.group(1) == "PASS", match.group(2)


def bar_remap_plant(record):
    text = record.text("logs", "remap_plant.log")
    caught = re.findall(r"^plant (\S+): caught by (\S+):", text, re.M)
    other = re.findall(r"^plant (\S+): (MISSED by \S+|not judged.*)$", text, re.M)
    if not caught and not other:
        raise Missing("no plant line in logs/remap_plant.log")
    met = not other and record.status("remap_plant") == 0
    figure = "%d caught (%s)" % (len(caught), ", ".join("%s by %s" % pair for pair in caught))
    if other:
        figure += "; " + ", ".join("%s %s" % pair for pair in other)
    return met, figure


# BRING-UP
def bar_engine(record):
    text = record.text("logs", "sram_engine.log")
    passed = re.findall(r"^PASS tb_sram_test", text, re.M)
    failed = re.findall(r"^(FAIL|ERROR)", text, re.M)
    if not passed and not failed:
        raise Missing("no result line in logs/sram_engine.log")
    met = record.status("sram_engine") == 0 and not failed
    return met, "%d cases and corners pass, %d failures (line test with each planted line fault, corners, " \
        "pattern test, memory_valid)" % (len(passed), len(failed))


def bar_engine_cost(record):
    text = record.text("logs", "sram_engine_ooc.log")
    figures = {}
    for name, pattern in (("LUT4", r"Total LUT4s:\s+(\d+)/"), ("FF", r"Total DFFs:\s+(\d+)/"),
                          ("EBR", r"DP16KD:\s+(\d+)/")):
        match = re.search(pattern, text)
        if not match:
            raise Missing("no %s count in logs/sram_engine_ooc.log" % name)
        figures[name] = match.group(1)
    clock = re.findall(r"Max frequency for clock\s+'[^']+': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text)
    if not clock:
        raise Missing("no Max frequency line in logs/sram_engine_ooc.log")
    mhz, verdict, target = clock[-1]
    met = record.status("sram_engine_ooc") == 0 and verdict == "PASS"
    return met, "%s LUT4, %s flip-flops, %s EBR, %s MHz against %s MHz (not counted in the scheduler's growth)" % (
        figures["LUT4"], figures["FF"], figures["EBR"], mhz, target)


def bar_board_runs(record):
    text = record.text("logs", "board_runs.log")
    required = re.findall(r"fails as required", text)
    passes = re.findall(r"^board_late_read at \d+ steps, \d+ taps: passes", text, re.M)
    caught = re.findall(r": caught, ", text)
    missed = re.findall(r"NOT (failed|caught)|FAILED|names no pair|unknown mode", text)
    if not required or not passes or not caught:
        raise Missing("logs/board_runs.log lacks a late-phase, late-read or fault line")
    met = record.status("board_runs") == 0 and not missed
    return met, "%d settings fail as required (past the hand-over bound, default trims on the late-read board), " \
        "%d scanned pair passes, %d planted faults caught, %d missed" % (
            len(required), len(passes), len(caught), len(missed))


def bar_bringup_default(record):
    text = record.text("logs", "bringup_default.log")
    failing = re.findall(r"^bringup-default: (\S+) fails its reads as it must$", text, re.M)
    wrong = re.findall(r"^FAIL bringup-default: .*$", text, re.M)
    if not failing and not wrong:
        raise Missing("no result line in logs/bringup_default.log")
    met = record.status("bringup_default") == 0 and not wrong and len(failing) == 2
    return met, "; ".join(["%s fails its reads" % name for name in failing] + wrong)


def judge(function, *args):
    try:
        outcome = function(*args)
    except Missing as error:
        return False, "no figure: %s" % error
    except (OSError, ValueError, IndexError) as error:
        return False, "no figure: %s" % error
    return outcome


def cell(outcome):
    if outcome is None:
        return "-"
    met, figure = outcome
    return "%s: %s" % ("pass" if met else "**FAIL**", figure.replace("|", "/"))


def bars(work, variants, seed_list):
    record = Record(work)
    rows = []

    def add(name, outcomes):
        rows.append((name, outcomes))

    # PER VARIANT, SIDE BY SIDE
    def each(function, *args, only=None):
        return {variant: (judge(function, record, variant, *args) if only in (None, variant) else None)
                for variant in variants}

    add("place-and-route command", each(bar_command, seed_list))
    add("synthesis", each(bar_synthesis))
    add("utilisation, committed seed", each(bar_utilisation, seed_list[0]))
    add("delivered bitstream", each(bar_delivered, seed_list[0]))
    for seed in seed_list:
        add("seed %s clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20)" % seed, each(bar_clocks, seed))
        add("seed %s hold" % seed, each(bar_hold, seed))
        add("seed %s crossings" % seed, each(bar_crossings, seed))
        add("seed %s receive windows" % seed, each(bar_window, seed))
        add("seed %s SPI pins" % seed, each(bar_spi, seed))
        add("seed %s PLL references (pll-reference)" % seed, each(bar_pll_reference, seed))
        add("seed %s downlink pins (dl-timing)" % seed, each(bar_downlink_pins, seed, only="B"))
        add("seed %s bitstream (ecppack)" % seed, each(bar_bitstream, seed))
    other = {}
    for variant in variants:
        met = [seed for seed in seed_list[1:] if rows_met(rows, "seed %s clocks" % seed, variant)
               and rows_met(rows, "seed %s hold" % seed, variant)]
        other[variant] = (bool(met), "met on seed %s" % ", ".join(met) if met
                          else "not met on seed %s" % ", ".join(seed_list[1:]))
    add("every clock and hold on another seed", other)
    add("netlist smoke test", each(bar_netlist))
    add("four-state run (Icarus)", each(bar_icarus))
    add("line coverage of the compiled RTL", each(bar_coverage))

    # A variant without its list gets one failing row, and "-" in the
    # scenario rows of the other.
    names = []
    listed = {}
    for variant in variants:
        try:
            listed[variant] = long_results(record, variant)[0]
        except Missing as error:
            listed[variant] = []
            add("full-length scenarios", {other: ((False, "no figure: %s" % error) if other == variant else None)
                                          for other in variants})
        names += [name for name in listed[variant] if name not in names]
    for name in names:
        add("full-length %s" % name, {variant: judge(bar_long, record, variant, name) if name in listed[variant]
                                      else None for variant in variants})

    # Remap scenarios: variant B runs the same scenario under its _b name.
    for name in REMAP_SCENARIOS:
        add("remap %s, release size" % name,
            {variant: judge(bar_long, record, variant, name if variant == "A" else name + "_b", "remap")
             for variant in variants})

    # Bring-up scenarios: variant B runs each under its _b name.
    try:
        bringup = record.text("logs", "bringup_A.list").split()
    except Missing:
        bringup = []
    if not bringup:
        add("bring-up scenarios, release size", {variant: (False, "no figure: no logs/bringup_A.list")
                                                 for variant in variants})
    for name in bringup:
        add("bring-up %s, release size" % name,
            {variant: judge(bar_long, record, variant, name if variant == "A" else name + "_b", "bringup")
             for variant in variants})

    add("full-load runs", each(bar_load_runs))
    for figure_names, text, smallest, only in LOAD_BARS:
        add("full load: %s" % text, each(bar_load, figure_names, smallest, only=only))
    add("full load: every other bar of bars.txt", each(bar_load_other))
    add("slowed copies miss the rate bars", each(bar_slowed))

    shared = [("pins and I/O standards (constraints-check)", judge(bar_constraints, record)),
              ("SRAM interface margins with jitter, both tCO corners and the tap range (sram-margins)",
               judge(bar_sram_margins, record)),
              ("SRAM trims: hand-over bounds and allowed region (sram-margins)", judge(bar_sram_region, record)),
              ("SRAM test engine on its unit bench (sram-engine)", judge(bar_engine, record)),
              ("SRAM test engine alone, out of context (sram-engine-ooc)", judge(bar_engine_cost, record)),
              ("SRAM board models: overlap at both pins, off-nominal board, planted faults (board-runs)",
               judge(bar_board_runs, record)),
              ("off-nominal board with default trims fails its reads (bringup-default)",
               judge(bar_bringup_default, record)),
              ("full-size initialisation (sram-full)", judge(bar_init, record)),
              ("full-size scrub pass (sram-full)", judge(bar_scrub, record)),
              ("bad copies of the remap fail their scenarios (remap-plant)", judge(bar_remap_plant, record)),
              ("scheduler growth over release 2.0, out of context", judge(bar_sched, record, "growth")),
              ("scheduler alone at 120 MHz, out of context", judge(bar_sched, record, "clock"))]
    if "A" in variants and "B" in variants:
        for seed in seed_list:
            shared.append(("seed %s shell of A against B (shell-check)" % seed, judge(bar_shell, record, seed)))

    # TABLES
    lines = ["| Bar | %s |" % " | ".join("Variant %s" % variant for variant in variants),
             "|---|%s" % ("---|" * len(variants))]
    missed = 0
    for name, outcomes in rows:
        lines.append("| %s | %s |" % (name, " | ".join(cell(outcomes[variant]) for variant in variants)))
        missed += sum(1 for outcome in outcomes.values() if outcome is not None and not outcome[0])
    lines += ["", "Shared by both images:", "", "| Bar | Result | Figure |", "|---|---|---|"]
    for name, (met, figure) in shared:
        lines.append("| %s | %s | %s |" % (name, "pass" if met else "**FAIL**", figure.replace("|", "/")))
        missed += not met
    lines.append("")
    lines.append("Every bar is met." if missed == 0 else "%d bars are missed or have no figure." % missed)
    return lines, missed


def rows_met(rows, prefix, variant):
    for name, outcomes in rows:
        if name.startswith(prefix):
            outcome = outcomes.get(variant)
            return outcome is not None and outcome[0]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="*", help="place-and-route folders for the seeds table")
    parser.add_argument("--bars", metavar="WORK", help="bar table of the release whose work folder is WORK")
    parser.add_argument("--variants", default="A B")
    parser.add_argument("--seeds", default="1 2 3 4")
    args = parser.parse_args()
    if args.bars:
        lines, missed = bars(args.bars, args.variants.split(), args.seeds.split())
        print("\n".join(lines))
        return 1 if missed else 0
    if not args.folders:
        parser.error("give place-and-route folders or --bars")
    return seeds(args.folders)


if __name__ == "__main__":
    sys.exit(main())
