#!/usr/bin/env python3
import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))
import run_top  # noqa: E402

STIMULUS = ["scenario.json", "run.params", "spi.stim", "flips.stim"] + ["link%d.stim" % i for i in range(8)] \
    + ["dl%d.stim" % k for k in range(2)]
RESULTS = ["sram.log", "sram.img", "spi.rx"] + ["link%d.rx" % i for i in range(8)] + ["dl%d.rx" % k for k in range(2)]


# BUILD
def verilate(sources, defines, includes, params, extra, directory, variant="A"):
    target = directory / "swb_tb_top"
    newest = max(source.stat().st_mtime for source in sources)
    if target.exists() and target.stat().st_mtime > newest:
        return target
    directory.mkdir(parents=True, exist_ok=True)
    print("building the testbench in %s" % directory, flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-DSWB_SIM",
               "--top-module", "swb_tb_top", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Mdir", str(directory / "obj"), "-o", str(target), "--build-jobs", "2"] + extra
    command += ["-I%s" % include for include in includes]
    command += ["-D%s" % define for define in defines]
    command += ["-G%s=%d" % (name, value) for name, value in params.items()]
    if variant != "A":
        command.append('-GVARIANT="%s"' % variant)
    command += [str(source) for source in sources]
    if target.exists():
        target.unlink()
    code = run_top.run_logged(command, directory / "build.log")
    if code != 0 or not target.exists():
        raise run_top.RunError("build failed, see %s" % (directory / "build.log"))
    return target


def settings_of(directory, seed, variant):
    description = json.loads((directory / "scenario.json").read_text())
    if description.get("variant", "A") != variant:
        raise run_top.RunError("scenario %s is for variant %s, the run is for variant %s"
                               % (directory.name, description.get("variant", "A"), variant))
    return run_top.scenario_settings(description, seed)


# NETLIST SMOKE TEST
def netlist(args):
    out = Path(args.out).resolve()
    rtl = out / "rtl"
    gates = out / "gates"
    built_with = run_top.read_params(args.params)

    models = ROOT / "tb" / "netlist"
    if args.variant != "A" and "NETLIST_VARIANT" not in (models / "swb_top.v").read_text():
        raise run_top.RunError("tb/netlist/swb_top.v takes only variant A gates (no NETLIST_VARIANT)")

    # RTL run, which also gives the issue trace
    summary = run_top.run_case("verilator", args.scenario, args.seed, out=rtl, variant=args.variant)
    print("RTL run: %s" % summary, flush=True)
    if not (rtl / "issue.trc").is_file():
        raise run_top.RunError("the RTL run wrote no issue trace")

    # same stimulus for the gates
    if gates.exists():
        shutil.rmtree(gates)
    gates.mkdir(parents=True)
    run_top.generate(args.scenario, args.seed, gates, False)
    for name in STIMULUS:
        if not (rtl / name).exists() and not (gates / name).exists():
            continue
        if not filecmp.cmp(rtl / name, gates / name, shallow=False):
            raise run_top.RunError("stimulus file %s differs from the RTL run" % name)
    params = run_top.read_params(gates / "run.params")
    if params != built_with:
        raise run_top.RunError("scenario parameters %s, netlist built with %s" % (params, built_with))

    sources = [Path(args.netlist), models / "swb_top.v", models / "TRELLIS_IO.v", models / "DP16KD.v", Path(args.cells)]
    sources += sorted((ROOT / "rtl" / "sim").glob("*.v")) + [ROOT / name for name in run_top.TB_FILES]
    defines = ["SWB_NETLIST", 'NETLIST_VARIANT="%s"' % args.variant]
    defines += ["NETLIST_%s=%d" % item for item in built_with.items()]
    # The gates give 150 C++ files of several MB. At -O1 they take hours to
    # compile, so they are built without optimisation and in small functions.
    binary = verilate(sources, defines, [], built_with,
                      ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--output-split-cfuncs", "1000"], out / "build",
                      args.variant)
    run_top.simulate("verilator", binary, gates, settings_of(gates, args.seed, args.variant), 0)

    # the gates have no trace writer, so the checker replays the RTL trace
    if (gates / "issue.trc").exists():
        raise run_top.RunError("the gate-level run wrote an issue trace of its own")
    shutil.copy(rtl / "issue.trc", gates / "issue.trc")
    summary = run_top.check(gates)

    for name in RESULTS:
        if not (rtl / name).exists():
            continue
        same = (gates / name).exists() and filecmp.cmp(rtl / name, gates / name, shallow=False)
        print("%s: %s" % (name, "equal to the RTL run" if same else "differs from the RTL run"))
    print("PASS netlist smoke (variant %s, %s seed %d, gates built with %s): %s"
          % (args.variant, args.scenario, args.seed, " ".join("%s %d" % item for item in sorted(built_with.items())),
             summary))


# LINE COVERAGE
def coverage_case(binaries, scenario, seed, out, variant):
    directory = out / ("%s-s%d" % (scenario, seed))
    binary = binaries[run_top.build_key(run_top.read_params(directory / "run.params"))]
    run_top.simulate("verilator", binary, directory, settings_of(directory, seed, variant), 0, coverage=True)
    if not (directory / "coverage.dat").is_file():
        raise run_top.RunError("no coverage.dat in %s" % directory)
    return run_top.check(directory)


def compiled_files(variant):
    """Files under rtl/ whose modules the variant elaborates, from yosys."""
    sources = sorted((ROOT / "rtl").glob("*.v"))
    owner = {}
    for source in sources:
        for name in re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M):
            owner[name] = "rtl/" + source.name
    with tempfile.TemporaryDirectory() as scratch:
        listing = Path(scratch) / "modules.txt"
        script = ("read_verilog -lib +/ecp5/cells_bb.v; read_verilog -I%s %s; chparam -set VARIANT \"%s\" swb_top; "
                  "hierarchy -top swb_top; tee -q -o %s ls"
                  % (ROOT / "rtl", " ".join(str(f) for f in sources), variant, listing))
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        names = re.findall(r"^\s+(\S+)$", listing.read_text(), re.M) if listing.exists() else []
    if result.returncode != 0 or not names:
        raise run_top.RunError("yosys could not elaborate variant %s: %s"
                               % (variant, (result.stderr or result.stdout).strip()[-300:]))
    modules = {name.split("\\")[1] if name.startswith("$paramod") else name for name in names}
    unknown = sorted(module for module in modules if module not in owner)
    if unknown:
        raise run_top.RunError("modules without a file under rtl/: %s" % " ".join(unknown))
    return {owner[module] for module in modules}


def line_table(info, compiled):
    """Hit and total procedural lines of each compiled file under rtl/."""
    lines = {}
    current = None
    for line in Path(info).read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:])
            current = "rtl/" + path.name if path.parent.name == "rtl" else None
        elif line.startswith("DA:") and current:
            count = int(line[3:].split(",")[1])
            hit, total = lines.get(current, (0, 0))
            lines[current] = (hit + (count > 0), total + 1)
    stray = sorted(set(lines) - compiled)
    if stray:
        raise run_top.RunError("line points in files the variant does not compile: %s" % " ".join(stray))
    return lines


def coverage(args):
    out = Path(args.out).resolve()
    runs = out / "runs"
    default = run_top.CI_SCENARIOS_B if args.variant == "B" else run_top.CI_SCENARIOS
    scenarios = args.scenario or default

    # STIMULUS AND BUILDS
    # Scenarios differ in their build parameters, so one coverage build is
    # made for each set of them.
    # A scenario whose stimulus cannot be made counts as failed, and the
    # others still run.
    binaries = {}
    failed = 0
    ready = []
    for name in scenarios:
        directory = runs / ("%s-s%d" % (name, args.seed))
        if directory.exists():
            shutil.rmtree(directory)
        directory.mkdir(parents=True)
        try:
            run_top.generate(name, args.seed, directory, False)
        except run_top.RunError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error), flush=True)
            continue
        params = run_top.read_params(directory / "run.params")
        key = run_top.build_key(params)
        if key not in binaries:
            binaries[key] = verilate(run_top.design_files(), [], [ROOT / "rtl"], params,
                                     ["--coverage-line", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1"],
                                     runs / ("build_" + key), args.variant)
        ready.append(name)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(coverage_case, binaries, name, args.seed, runs, args.variant): name
                   for name in ready}
        for future in concurrent.futures.as_completed(futures):
            try:
                print("PASS %s: %s" % (futures[future], future.result()), flush=True)
            except run_top.RunError as error:
                failed += 1
                print("FAIL %s: %s" % (futures[future], error), flush=True)
    # A failing scenario still counts its coverage, and the failure is reported.
    print("%d of %d coverage scenarios passed" % (len(scenarios) - failed, len(scenarios)), flush=True)

    # MERGE AND SUMMARY
    data = sorted(str(path) for path in runs.glob("*/coverage.dat"))
    if not data:
        raise run_top.RunError("no coverage data in %s" % runs)
    if run_top.run_logged(["verilator_coverage", "--write-info", str(out / "coverage.info")] + data,
                          out / "merge.log") != 0:
        raise run_top.RunError("verilator_coverage failed, see %s" % (out / "merge.log"))
    compiled = compiled_files(args.variant)
    lines = line_table(out / "coverage.info", compiled)

    # A compiled file with procedural code but no line points would drop out
    # of the figure unseen.
    procedural = {name for name in compiled if re.search(r"\balways\b", (ROOT / name).read_text())}
    unseen = sorted(procedural - set(lines))
    hits = sum(hit for hit, _ in lines.values())
    total = sum(count for _, count in lines.values())
    rows = ["| File | Lines | Hit | % |", "|---|---|---|---|"]
    rows += ["| %s | %d | %d | %.1f |" % (name, count, hit, 100.0 * hit / count)
             for name, (hit, count) in sorted(lines.items())]
    rows.append("")
    if total:
        rows.append("RTL line coverage: %.2f%% (%d of %d lines in %d files), variant %s"
                    % (100.0 * hits / total, hits, total, len(lines), args.variant))
    rows.append("Compiled without line points (continuous assignments only): %s"
                % (" ".join(sorted(compiled - set(lines) - procedural)) or "none"))
    if unseen:
        rows.append("FAIL compiled with procedural code but no line points: %s" % " ".join(unseen))
    rows.append("%d of %d coverage scenarios passed" % (len(scenarios) - failed, len(scenarios)))
    (out / "summary.md").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if failed or unseen or not total else 0


# RATES
def rates(args):
    rows = ["| Run | SRAM accesses | Cycles | Bus use | Reply bytes | Busiest link Mb/s |", "|---|---|---|---|---|---|"]
    for folder in map(Path, args.runs):
        cycles = []
        for line in (folder / "sram.log").read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and fields[1] in ("R", "W"):
                cycles.append(int(fields[0]))
        if not cycles:
            raise run_top.RunError("%s: no SRAM accesses" % folder)
        span = max(cycles) - min(cycles) + 1
        total_bytes = 0
        busiest = 0.0
        for link in range(8):
            arrivals = []
            for line in (folder / ("link%d.rx" % link)).read_text().splitlines():
                fields = line.split()
                if fields and fields[0] == "R":
                    arrivals.append((int(fields[1]), int(fields[2])))
            if len(arrivals) < 2:
                continue
            link_bytes = sum(size for _, size in arrivals[1:])
            total_bytes += sum(size for _, size in arrivals)
            window = arrivals[-1][0] - arrivals[0][0]
            if window > 0:
                busiest = max(busiest, link_bytes * 8.0 * 1000.0 / window)
        rows.append("| %s | %d | %d | %.1f%% | %d | %.1f |"
                    % (folder.name, len(cycles), span, 100.0 * len(cycles) / span, total_bytes, busiest))
    print("\n".join(rows))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    smoke = commands.add_parser("netlist", help="smoke scenario on the synthesized netlist")
    smoke.add_argument("--netlist", required=True, help="write_verilog output with the module swb_top_gates")
    smoke.add_argument("--cells", required=True, help="ECP5 cell models")
    smoke.add_argument("--params", required=True, help="run.params file of the synthesis parameters")
    smoke.add_argument("--scenario", default="smoke")
    smoke.add_argument("--variant", choices=["A", "B"], default="A")
    smoke.add_argument("--seed", type=int, default=1)
    smoke.add_argument("--out", required=True)

    lines = commands.add_parser("coverage", help="CI scenarios on a line-coverage build")
    lines.add_argument("--scenario", action="append", help="default: the CI scenarios of the variant")
    lines.add_argument("--variant", choices=["A", "B"], default="A")
    lines.add_argument("--seed", type=int, default=1)
    lines.add_argument("--jobs", type=int, default=2)
    lines.add_argument("--out", required=True)

    measure = commands.add_parser("rates", help="SRAM bus use and reply rates of finished runs")
    measure.add_argument("runs", nargs="+")

    args = parser.parse_args()
    os.environ["PYTHONPATH"] = str(run_top.MODEL) + os.pathsep + os.environ.get("PYTHONPATH", "")
    try:
        return {"netlist": netlist, "coverage": coverage, "rates": rates}[args.command](args) or 0
    except run_top.RunError as error:
        print("FAIL %s: %s" % (args.command, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
