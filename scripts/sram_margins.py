#!/usr/bin/env python3
"""SRAM interface margins from the figures of doc/sram_timing.rst and the RTL parameters."""
import argparse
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

# Figures that the checks need, each a value or a range. tOEHZ is read but
# bounds nothing, since the SRAM clock path turns the outputs off first.
RANGES = {"tCO", "fl", "tTAP"}
SINGLES = {"tKQ", "tKQX", "tKQLZ", "tKQHZ", "tOEQ", "tOELZ", "tOEHZ", "tS", "tH", "sk", "tSU", "tHD", "J"}

# CHECKS
# Margin without jitter, the share of J taken off, and whether the 0.5 ns bar
# applies. D is the input delay, SRAM_DQ_DELAY taps of tTAP.
CHECKS = [
    ("address, control and write data setup at the SRAM", "phi - tS - sk", 0.5, True),
    ("address, control and write data hold at the SRAM", "T - phi - tH - sk", 0.5, True),
    ("read data setup at ``E4``", "2*T - phi - tCO - 2*fl - tKQ - D - tSU", 1.0, True),
    ("read data hold at ``E4``", "phi + tCO + 2*fl + tKQX + D - T - tHD", 0.5, True),
    ("read then write, SRAM off before the FPGA drives, at the FPGA pins",
     "T - phi - tKQHZ - 2*fl - sk", 0.5, True),
    ("read then write, at the SRAM pins", "T - phi - tKQHZ - sk", 0.5, True),
    ("write then read, FPGA off before the SRAM drives, at the SRAM pins", "phi + tKQLZ - sk", 0.5, True),
    ("write then read, at the FPGA pins", "phi + tKQLZ + 2*fl - sk", 0.5, True),
    ("write then read, data setup at ``E6`` after ``sram_oe_n`` falls at ``E4``",
     "2*T - tCO - 2*fl - tOEQ - D - tSU", 1.0, True),
    ("read in the cycle after a write (not allowed), at the SRAM pins", "tOELZ - sk", 0.0, False),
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


# MARGINS
COMPILED = {expression: compile(expression, expression, "eval") for _, expression, _, _ in CHECKS}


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
    for name, expression, share, bar in CHECKS:
        corners = [margin(expression, figures, period, phase * step, taps, tco) - share * figures["J"]
                   for tco in figures["tCO"]]
        results.append((name, expression, share, bar, corners))
    return results


def smallest(results):
    return min((min(corners), name) for name, _, _, bar, corners in results if bar)


def best_pair(figures, period, step):
    best = None
    for phase in range(round(period / step)):
        for taps in range(TAP_LIMIT + 1):
            value = smallest(evaluate(figures, period, step, phase, taps))[0]
            if best is None or value > best[0] + 1e-9:
                best = (value, phase, taps)
    return best


# NOTE TABLE
def shown(expression):
    text = expression.replace("phi", "φ").replace(" - ", " − ").replace(" + ", " + ")
    text = re.sub(r"2\*T", "2T", text)
    return text.replace("2*fl", "2 fl")


def ns(value):
    return f"{value:.2f}".replace("-", "−")


def table(results, figures, period, step, phase, taps, best):
    low, high = figures["tCO"]
    tap_low, tap_high = figures["tTAP"]
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Check", "     - Margin without jitter", "     - Jitter term",
             f"     - tCO {low:.1f} ns", f"     - tCO {high:.1f} ns"]
    for name, expression, share, bar, corners in results:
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
    lines += [""] + textwrap.wrap(text, 78, break_on_hyphens=False) + ["", END]
    return lines


def replace_block(text, block, path):
    lines = text.splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        raise FigureError(f"{path}: the margin table markers must each appear once")
    start, end = lines.index(BEGIN), lines.index(END)
    return "\n".join(lines[:start] + block + lines[end + 1:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", default=ROOT / "doc" / "sram_timing.rst",
                        help="note whose 'Assumed figures' table is read")
    parser.add_argument("--rtl", default=ROOT / "rtl")
    parser.add_argument("--note", default=ROOT / "doc" / "sram_timing.rst",
                        help="note whose margin table is written")
    parser.add_argument("--out", help="write the note with its margin table here")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
        phase, taps, period, step = read_rtl(args.rtl)
        results = evaluate(figures, period, step, phase, taps)
        best = best_pair(figures, period, step)
        block = table(results, figures, period, step, phase, taps, best)
        note = replace_block(Path(args.note).read_text(), block, args.note) if args.out else None
    except (FigureError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    failed = 0
    for name, _, _, bar, corners in results:
        low = min(corners)
        state = "n/a " if not bar else ("FAIL" if low < BAR_NS else "ok  ")
        failed += bar and low < BAR_NS
        print(f"{state} {ns(low):>6} ns  {name.replace('``', '')}")
    value, name = smallest(results)
    print(f"phase {phase} steps ({phase * step:.3f} ns), {taps} taps; best pair {best[1]} steps, "
          f"{best[2]} taps at {ns(best[0])} ns")
    if failed:
        print(f"FAIL {failed} margins below {BAR_NS} ns, smallest {ns(value)} ns ({name.replace('``', '')})")
        return 1
    try:
        check_benches(phase, taps)
    except (FigureError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    if note is not None:
        Path(args.out).write_text(note)
    print(f"PASS smallest margin {ns(value)} ns against {BAR_NS} ns ({name.replace('``', '')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
