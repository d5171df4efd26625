#!/usr/bin/env python3
"""SRAM interface margins from the figures of doc/sram_timing.rst and the RTL parameters."""
import argparse
import json
import itertools
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OSCILLATOR_MHZ = 25.0
BAR_NS = 0.5
FINE_STEPS = 8            # PLL phase steps per VCO period
TAP_LIMIT = 127           # largest DELAYF DEL_VALUE

BEGIN = ".. Margin table written by scripts/sram_margins.py from the figures above and the RTL."
END = ".. End of the written margin table."
SETTINGS_BEGIN = ".. Allowed settings written by scripts/sram_margins.py from the figures and the RTL."
SETTINGS_END = ".. End of the written allowed settings."

# Figures that the checks need, each a value or a range. tOEHZ is read but
# bounds nothing, since the SRAM clock path turns the outputs off first.
RANGES = {"tCO", "fl", "tTAP"}
SINGLES = {"tKQ", "tKQX", "tKQLZ", "tKQHZ", "tOEQ", "tOELZ", "tOEHZ", "tS", "tH", "sk", "tSU", "tHD", "J"}

# CHECKS
# Margin without jitter, the share of J taken off, whether the 0.5 ns bar
# applies, and the group. D is the input delay, SRAM_DQ_DELAY taps of tTAP.
# The hand-overs are fights of two drivers, which read back correct data and
# so must be bounded here rather than found by a pattern test.
HANDOVER = "hand-over"
READ = "read window"
CHECKS = [
    ("address, control and write data setup at the SRAM", "phi - tS - sk", 0.5, True, None),
    ("address, control and write data hold at the SRAM", "T - phi - tH - sk", 0.5, True, None),
    ("read data setup at ``E4``", "2*T - phi - tCO - 2*fl - tKQ - D - tSU", 1.0, True, READ),
    ("read data hold at ``E4``", "phi + tCO + 2*fl + tKQX + D - T - tHD", 0.5, True, READ),
    ("read then write, SRAM off before the FPGA drives, at the FPGA pins",
     "T - phi - tKQHZ - 2*fl - sk", 0.5, True, HANDOVER),
    ("read then write, at the SRAM pins", "T - phi - tKQHZ - sk", 0.5, True, HANDOVER),
    ("write then read, FPGA off before the SRAM drives, at the SRAM pins", "phi + tKQLZ - sk", 0.5, True,
     HANDOVER),
    ("write then read, at the FPGA pins", "phi + tKQLZ + 2*fl - sk", 0.5, True, HANDOVER),
    ("write then read, data setup at ``E6`` after ``sram_oe_n`` falls at ``E4``",
     "2*T - tCO - 2*fl - tOEQ - D - tSU", 1.0, True, None),
    ("read in the cycle after a write (not allowed), at the SRAM pins", "tOELZ - sk", 0.0, False, None),
]


class FigureError(Exception):
    pass


# FIGURES TABLE
def list_table_rows(lines, start):
    rows = []
    row = None
    for line in lines[start:]:
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line.startswith("     ") and line.strip() and row is not None:
            row[-1] += " " + line.strip()
        elif line.strip() in ("   * -", "     -") and row is not None:
            if line.strip() == "   * -":
                row = [""]
                rows.append(row)
            else:
                row.append("")
        elif line.strip() == "" or line.startswith("   :"):
            continue
        else:
            break
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: unparsed value {text!r}") from None


def read_figures(path):
    lines = Path(path).read_text().splitlines()
    try:
        heading = lines.index("Assumed figures")
    except ValueError:
        raise FigureError(f"{path}: no 'Assumed figures' section") from None
    table = next((i for i in range(heading, len(lines)) if lines[i].startswith(".. list-table::")), None)
    if table is None:
        raise FigureError(f"{path}: no figures table under 'Assumed figures'")
    rows = list_table_rows(lines, table + 1)
    if not rows or rows[0][:3] != ["Symbol", "Meaning", "Value (ns)"]:
        raise FigureError(f"{path}: figures table without the header Symbol, Meaning, Value (ns)")

    figures = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise FigureError(f"{path}: figures row {row!r} has {len(row)} fields, expected 4")
        symbols = re.findall(r"``(\w+)``", row[0])
        where = f"{path}: {row[0] or row[1]}"
        if not symbols:
            if row[0]:
                raise FigureError(f"{where}: unparsed symbol")
            number(row[2], where)
            continue
        if " / " in row[2]:
            values = [number(part, where) for part in row[2].split(" / ")]
        else:
            values = [row[2]]
        if len(values) != len(symbols):
            raise FigureError(f"{where}: {len(symbols)} symbols and {len(values)} values")
        for symbol, value in zip(symbols, values):
            if symbol not in RANGES | SINGLES:
                raise FigureError(f"{where}: unknown figure {symbol}")
            if symbol in figures:
                raise FigureError(f"{where}: {symbol} given twice")
            if isinstance(value, str):
                match = re.fullmatch(r"(\S+) to (\S+)", value)
                if symbol in RANGES:
                    if not match:
                        number(value, where)
                        raise FigureError(f"{where}: {symbol} needs a range 'min to max', got {value!r}")
                    low, high = number(match.group(1), where), number(match.group(2), where)
                    if low > high:
                        raise FigureError(f"{where}: {symbol} range {value!r} runs downwards")
                    value = (low, high)
                else:
                    value = number(value, where)
            elif symbol in RANGES:
                raise FigureError(f"{where}: {symbol} needs a range 'min to max'")
            figures[symbol] = value
    missing = sorted((RANGES | SINGLES) - set(figures))
    if missing:
        raise FigureError(f"{path}: figures missing: {', '.join(missing)}")
    return figures


# RTL PARAMETERS
def parameter(path, name):
    found = re.findall(rf"parameter\s+(?:integer\s+)?{name}\s*=\s*(\d+)", Path(path).read_text())
    if len(found) != 1:
        raise FigureError(f"{path}: {len(found)} defaults of {name}, expected 1")
    return int(found[0])


def read_rtl(rtl):
    rtl = Path(rtl)
    phase = parameter(rtl / "swb_top.v", "SRAM_CLK_PHASE")
    taps = parameter(rtl / "swb_top.v", "SRAM_DQ_DELAY")
    for name in ("swb_sram.v", "swb_sram_io.v"):
        if parameter(rtl / name, "SRAM_DQ_DELAY") != taps:
            raise FigureError(f"{rtl / name}: SRAM_DQ_DELAY differs from swb_top ({taps})")

    # PLL 1 is the first EHXPLLL of swb_clkrst, and CLKOS carries the phase.
    text = (rtl / "swb_clkrst.v").read_text()
    pll = re.search(r"EHXPLLL #\((.*?)\) u_pll_core", text, re.S)
    if not pll or "SRAM_CLK_PHASE / 8" not in pll.group(1):
        raise FigureError(f"{rtl}/swb_clkrst.v: PLL 1 (u_pll_core) with the CLKOS phase not found")
    divider = {}
    for name in ("CLKI_DIV", "CLKFB_DIV", "CLKOS_DIV"):
        match = re.search(rf"\.{name}\s*\((\d+)\)", pll.group(1))
        if not match:
            raise FigureError(f"{rtl}/swb_clkrst.v: {name} of PLL 1 not found")
        divider[name] = int(match.group(1))
    period = 1000.0 * divider["CLKI_DIV"] / (OSCILLATOR_MHZ * divider["CLKFB_DIV"])
    step = period / (divider["CLKOS_DIV"] * FINE_STEPS)
    if not 0 <= taps <= TAP_LIMIT:
        raise FigureError(f"SRAM_DQ_DELAY {taps} outside 0 to {TAP_LIMIT}")
    return phase, taps, period, step


def check_benches(phase, taps):
    """The unit and bus benches set their own phase, which must be the RTL's."""
    benches = [(ROOT / "tb" / "unit" / "sram" / "tb_sram.v", "PHASE_STEPS", phase),
               (ROOT / "tb" / "unit" / "sram" / "tb_sram.v", "TAPS", taps)]
    for path, name, value in benches:
        if parameter(path, name) != value:
            raise FigureError(f"{path}: {name} default differs from the RTL ({value})")
    found = re.findall(r"localparam int PHASE_STEPS\s*=\s*(\d+);", (ROOT / "tb/unit/bus/tb_bus.sv").read_text())
    if found != [str(phase)]:
        raise FigureError(f"tb/unit/bus/tb_bus.sv: PHASE_STEPS {found} differs from the RTL ({phase})")


# BOARD FILE
# A named board is a set of bench plusargs. Its figures replace the ranges
# of the note by single values.
BOARD_PLUSARGS = {
    "board_tco_ps": "tCO", "board_flight_ps": "fl", "board_skew_ps": "sk",
    "dq_tap_ps": "tTAP", "delayg_tap_ps": "tTAP",
    "sram_tkq_ps": "tKQ", "sram_tkqx_ps": "tKQX", "sram_tkqlz_ps": "tKQLZ", "sram_tkqhz_ps": "tKQHZ",
    "sram_toeq_ps": "tOEQ", "sram_toelz_ps": "tOELZ", "sram_toehz_ps": "tOEHZ",
    "sram_ts_ps": "tS", "sram_th_ps": "tH",
}
BOARD_NEEDS = ("tCO", "fl", "sk", "tTAP")


def read_board(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.split():
            match = re.fullmatch(r"\+(\w+)=(-?\d+(?:\.\d+)?)", word)
            if not match:
                raise FigureError(f"{path}:{number}: unparsed plusarg {word!r}")
            if match.group(1) not in BOARD_PLUSARGS:
                raise FigureError(f"{path}:{number}: {match.group(1)} is not a board figure")
            symbol = BOARD_PLUSARGS[match.group(1)]
            value = float(match.group(2)) / 1000.0
            if symbol == "sk":
                value = abs(value)
            if symbol in values and values[symbol] != value:
                raise FigureError(f"{path}:{number}: {symbol} given twice with different values")
            values[symbol] = value
    missing = [symbol for symbol in BOARD_NEEDS if symbol not in values]
    if missing:
        raise FigureError(f"{path}: board figures missing: {', '.join(missing)}")
    return values


def apply_board(figures, board, bench):
    figures = dict(figures)
    for symbol, value in board.items():
        figures[symbol] = (value, value) if symbol in RANGES else value
    # The bench has no jitter and its input registers have no setup or hold.
    if bench:
        figures.update(J=0.0, tSU=0.0, tHD=0.0)
    return figures


# MARGINS
COMPILED = {check[1]: compile(check[1], check[1], "eval") for check in CHECKS}


def margin(expression, figures, period, phi, taps, tco):
    """Worst margin of one check over the flight and tap ranges, at one tCO."""
    names = {key: value for key, value in figures.items() if not isinstance(value, tuple)}
    names.update(T=period, phi=phi, tCO=tco)
    worst = None
    for fl, tap in itertools.product(figures["fl"], figures["tTAP"]):
        names.update(fl=fl, D=taps * tap)
        value = eval(COMPILED[expression], {"__builtins__": {}}, names)
        worst = value if worst is None else min(worst, value)
    return worst


def evaluate(figures, period, step, phase, taps):
    results = []
    for name, expression, share, bar, group in CHECKS:
        corners = [margin(expression, figures, period, phase * step, taps, tco) - share * figures["J"]
                   for tco in figures["tCO"]]
        results.append((name, expression, share, bar, group, corners))
    return results


def smallest(results, group=None):
    return min((min(corners), name) for name, _, _, bar, kind, corners in results
               if bar and (group is None or kind == group))


def phase_steps(period, step):
    return range(round(period / step))


def grid(figures, period, step):
    """Smallest margin of every phase step and tap count, with that of the read window."""
    table = {}
    for phase in phase_steps(period, step):
        for taps in range(TAP_LIMIT + 1):
            results = evaluate(figures, period, step, phase, taps)
            table[phase, taps] = smallest(results) + (smallest(results, READ)[0],)
    return table


def better(candidate, best):
    """Larger smallest margin, and on a tie more room in the read window."""
    if best is None or candidate[0] > best[0] + 1e-9:
        return True
    return candidate[0] > best[0] - 1e-9 and candidate[1] > best[1] + 1e-9


def best_pair(table):
    best = None
    for (phase, taps), (value, _, window) in sorted(table.items()):
        if better((value, window), best and best[:2]):
            best = (value, window, phase, taps)
    return best[0], best[2], best[3]


def span(values, what):
    """First and last of a set of steps, which must leave no gap."""
    if not values:
        return None
    low, high = min(values), max(values)
    if len(values) != high - low + 1:
        raise FigureError(f"{what} is not one interval: {sorted(values)}")
    return low, high


def handover_bounds(figures, period, step, taps):
    """Phase steps whose four hand-overs each keep the bar."""
    kept = [phase for phase in phase_steps(period, step)
            if smallest(evaluate(figures, period, step, phase, taps), HANDOVER)[0] >= BAR_NS]
    return span(kept, "the phase steps that keep every hand-over")


def scan_phases(figures, period, step, taps, bounds):
    """Hand-over bounds narrowed to the steps that also keep the SRAM's setup and hold."""
    if bounds is None:
        return None
    kept = [phase for phase in range(bounds[0], bounds[1] + 1)
            if all(min(corners) >= BAR_NS for _, _, _, bar, group, corners
                   in evaluate(figures, period, step, phase, taps) if bar and group is None)]
    return span(kept, "the phase steps that keep the hand-overs and the SRAM's setup and hold")


def region(table, period, step):
    """Tap interval kept at each phase step, for the steps that have one."""
    rows = []
    for phase in phase_steps(period, step):
        kept = [taps for taps in range(TAP_LIMIT + 1) if table[phase, taps][0] >= BAR_NS]
        if kept:
            low, high = span(kept, f"the taps kept at {phase} steps")
            best = None
            for taps in kept:
                if better((table[phase, taps][0], table[phase, taps][2]), best and best[:2]):
                    best = (table[phase, taps][0], table[phase, taps][2], taps)
            rows.append((phase, low, high, best[0], best[2]))
    return rows


def handover_limits(figures, period, step, taps):
    """Phase steps that each hand-over allows on its own."""
    limits = []
    for name, expression, share, bar, group in CHECKS:
        if group != HANDOVER:
            continue
        kept = [phase for phase in phase_steps(period, step)
                if min(margin(expression, figures, period, phase * step, taps, tco) - share * figures["J"]
                       for tco in figures["tCO"]) >= BAR_NS]
        limits.append((name, expression, span(kept, f"the phase steps kept by {name}")))
    return limits


# NOTE TABLES
def shown(expression):
    text = expression.replace("phi", "φ").replace(" - ", " − ").replace(" + ", " + ")
    text = re.sub(r"2\*T", "2T", text)
    return text.replace("2*fl", "2 fl")


def ns(value):
    return f"{value:.2f}".replace("-", "−")


def wrapped(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False)


def margin_table(results, figures, period, step, phase, taps, best):
    low, high = figures["tCO"]
    tap_low, tap_high = figures["tTAP"]
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Check", "     - Margin without jitter", "     - Jitter term",
             f"     - tCO {low:.1f} ns", f"     - tCO {high:.1f} ns"]
    for name, expression, share, bar, group, corners in results:
        jitter = {0.0: "none, one edge", 0.5: "``J``/2", 1.0: "``J``"}[share]
        lines += [f"   * - {name}", f"     - {shown(expression)}", f"     - {jitter}"]
        lines += [f"     - {ns(value)}" for value in corners]
    value, name = smallest(results)
    text = (f"These margins are for ``SRAM_CLK_PHASE`` = {phase} (φ = {phase * step:.2f} ns) and "
            f"``SRAM_DQ_DELAY`` = {taps} (D = {taps * tap_low:.2f} to {taps * tap_high:.2f} ns), "
            f"with T = {period:.2f} ns. Each figure is the worst over the flight and tap ranges. "
            f"The smallest margin under the {BAR_NS} ns bar is {ns(value)} ns ({name}). Over every "
            f"phase step and tap count the largest smallest margin is {ns(best[0])} ns, at "
            f"{best[1]} steps and {best[2]} taps.")
    return lines + [""] + wrapped(text) + ["", END]


def settings_table(limits, bounds, rows, step, phase, taps):
    lines = [SETTINGS_BEGIN, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Hand-over", "     - Margin without jitter", "     - Steps kept"]
    for name, expression, kept in limits:
        lines += [f"   * - {name}", f"     - {shown(expression)}",
                  f"     - {kept[0]} to {kept[1]}" if kept else "     - none"]
    text = (f"Every hand-over keeps {BAR_NS} ns from {bounds[0]} to {bounds[1]} steps "
            f"(φ = {bounds[0] * step:.2f} to {bounds[1] * step:.2f} ns). The pairs below keep "
            f"{BAR_NS} ns on every check of the margin table. Each row gives the taps kept at one "
            f"phase step and the largest smallest margin of that step.")
    lines += [""] + wrapped(text)
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Steps", "     - φ (ns)", "     - Taps", "     - Largest smallest margin (ns)",
              "     - At taps"]
    for row_phase, low, high, value, at in rows:
        lines += [f"   * - {row_phase}", f"     - {row_phase * step:.2f}", f"     - {low} to {high}",
                  f"     - {ns(value)}", f"     - {at}"]
    count = sum(high - low + 1 for _, low, high, _, _ in rows)
    text = (f"The region holds {count} pairs. The default of {phase} steps and {taps} taps is the "
            f"pair of largest smallest margin, and the script fails if it is not.")
    return lines + [""] + wrapped(text) + ["", SETTINGS_END]


def replace_block(text, block, begin, end, path):
    lines = text.splitlines()
    if lines.count(begin) != 1 or lines.count(end) != 1:
        raise FigureError(f"{path}: the markers {begin!r} and {end!r} must each appear once")
    start, stop = lines.index(begin), lines.index(end)
    return "\n".join(lines[:start] + block + lines[stop + 1:]) + "\n"


# MACHINE-READABLE COPY
def summary(figures, period, step, phase, taps, results, best, bounds, rows, board=None):
    value, name = smallest(results)
    scan = scan_phases(figures, period, step, taps, bounds)
    return {
        "generated_by": "scripts/sram_margins.py --json, compared with a fresh run by make docs-check",
        "board": board,
        "bar_ns": BAR_NS,
        "period_ns": round(period, 4),
        "step_ns": round(step, 4),
        "default": {"phase": phase, "taps": taps, "smallest_ns": round(value, 3),
                    "check": name.replace("``", "")},
        "best": {"phase": best[1], "taps": best[2], "smallest_ns": round(best[0], 3)},
        "handover_phase": None if bounds is None else {"low": bounds[0], "high": bounds[1]},
        "scan_phase": None if scan is None else {"low": scan[0], "high": scan[1]},
        "region": [{"phase": row_phase, "taps_low": low, "taps_high": high,
                    "smallest_ns": round(value, 3), "at_taps": at}
                   for row_phase, low, high, value, at in rows],
        "figures": {key: list(value) if isinstance(value, tuple) else value
                    for key, value in sorted(figures.items())},
    }


def plain(name):
    return name.replace("``", "")


def report(results, bar_applies=True):
    failed = 0
    for name, _, _, bar, _, corners in results:
        low = min(corners)
        state = "n/a " if not bar else ("FAIL" if low < BAR_NS else "ok  ")
        failed += bar and low < BAR_NS
        print(f"{state} {ns(low):>6} ns  {plain(name)}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", default=ROOT / "doc" / "sram_timing.rst",
                        help="note whose 'Assumed figures' table is read")
    parser.add_argument("--rtl", default=ROOT / "rtl")
    parser.add_argument("--note", default=ROOT / "doc" / "sram_timing.rst",
                        help="note whose margin table and allowed settings are written")
    parser.add_argument("--out", help="write the note with its generated tables here")
    parser.add_argument("--json", help="write the bounds, the region and the default pair here")
    parser.add_argument("--board", help="bench plusarg file of one board, whose exact figures replace "
                                        "the ranges; reports that board's margins and region")
    parser.add_argument("--bench", action="store_true",
                        help="with --board, leave out the jitter and the input register setup and "
                             "hold, as the bench does")
    parser.add_argument("--phase", type=int, help="with --board, a pair to report instead of the RTL's")
    parser.add_argument("--taps", type=int, help="with --board, a pair to report instead of the RTL's")
    args = parser.parse_args()
    if args.board is None and (args.bench or args.phase is not None or args.taps is not None):
        parser.error("--bench, --phase and --taps need --board")
    if args.board is not None and args.out:
        parser.error("--board does not write the note")

    try:
        figures = read_figures(args.figures)
        phase, taps, period, step = read_rtl(args.rtl)
        if args.board:
            figures = apply_board(figures, read_board(args.board), args.bench)
            phase = phase if args.phase is None else args.phase
            taps = taps if args.taps is None else args.taps
            if phase not in phase_steps(period, step) or not 0 <= taps <= TAP_LIMIT:
                raise FigureError(f"pair {phase} steps, {taps} taps outside the trim range")
        results = evaluate(figures, period, step, phase, taps)
        table = grid(figures, period, step)
        best = best_pair(table)
        bounds = handover_bounds(figures, period, step, taps)
        rows = region(table, period, step)
        limits = handover_limits(figures, period, step, taps)
    except (FigureError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    if args.board:
        return board_report(args, figures, period, step, phase, taps, results, best, bounds, rows)

    failed = report(results)
    value, name = smallest(results)
    print(f"phase {phase} steps ({phase * step:.3f} ns), {taps} taps; best pair {best[1]} steps, "
          f"{best[2]} taps at {ns(best[0])} ns")
    if bounds:
        print(f"hand-overs keep {BAR_NS} ns from {bounds[0]} to {bounds[1]} steps "
              f"({bounds[0] * step:.3f} to {bounds[1] * step:.3f} ns)")
    print(f"{sum(high - low + 1 for _, low, high, _, _ in rows)} pairs keep {BAR_NS} ns on every check, "
          f"at {len(rows)} phase steps")
    problems = []
    if failed:
        problems.append(f"{failed} margins below {BAR_NS} ns, smallest {ns(value)} ns ({plain(name)})")
    if bounds is None:
        problems.append(f"no phase step keeps {BAR_NS} ns at every hand-over")
    if (best[1], best[2]) != (phase, taps):
        problems.append(f"the default pair {phase} steps, {taps} taps ({ns(value)} ns) is not the pair of "
                        f"largest smallest margin, {best[1]} steps, {best[2]} taps ({ns(best[0])} ns)")
    else:
        print(f"ok   the default pair {phase} steps, {taps} taps is the pair of largest smallest margin")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    try:
        check_benches(phase, taps)
        note = None
        if args.out:
            note = Path(args.note).read_text()
            note = replace_block(note, margin_table(results, figures, period, step, phase, taps, best),
                                 BEGIN, END, args.note)
            note = replace_block(note, settings_table(limits, bounds, rows, step, phase, taps),
                                 SETTINGS_BEGIN, SETTINGS_END, args.note)
    except (FigureError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    if note is not None:
        Path(args.out).write_text(note)
    if args.json:
        data = summary(figures, period, step, phase, taps, results, best, bounds, rows)
        Path(args.json).write_text(json.dumps(data, indent=1) + "\n")
    print(f"PASS smallest margin {ns(value)} ns against {BAR_NS} ns ({plain(name)})")
    return 0


def board_report(args, figures, period, step, phase, taps, results, best, bounds, rows):
    name = Path(args.board).name
    view = "bench view, no jitter and no input register setup or hold" if args.bench else "with jitter"
    print(f"board {name} ({view}): tCO {figures['tCO'][0]:.3f} ns, fl {figures['fl'][0]:.3f} ns, "
          f"sk {figures['sk']:.3f} ns, tap {1000 * figures['tTAP'][0]:.1f} ps")
    print(f"pair {phase} steps ({phase * step:.3f} ns), {taps} taps "
          f"(D = {taps * figures['tTAP'][0]:.3f} ns)")
    report(results)
    value, check = smallest(results)
    window = smallest(results, READ)
    print(f"read window at this pair: {ns(window[0])} ns at the nearer edge ({plain(window[1])})")
    if bounds:
        print(f"hand-overs keep {BAR_NS} ns from {bounds[0]} to {bounds[1]} steps "
              f"({bounds[0] * step:.3f} to {bounds[1] * step:.3f} ns)")
    else:
        print(f"no phase step keeps {BAR_NS} ns at every hand-over")
    for row_phase, low, high, row_value, at in rows:
        print(f"region {row_phase} steps: taps {low} to {high}, largest smallest {ns(row_value)} ns at {at}")
    if args.json:
        data = summary(figures, period, step, phase, taps, results, best, bounds, rows, board=name)
        Path(args.json).write_text(json.dumps(data, indent=1) + "\n")
    if not rows:
        print(f"FAIL no pair keeps {BAR_NS} ns on every check of board {name}")
        return 1
    print(f"PASS board {name}: best pair {best[1]} steps, {best[2]} taps at {ns(best[0])} ns; "
          f"pair {phase}/{taps} {'keeps' if value >= BAR_NS else 'misses'} {BAR_NS} ns "
          f"(smallest {ns(value)} ns, {plain(check)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
