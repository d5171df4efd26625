#!/usr/bin/env python3
"""Build and run the top-level testbench against the reference model."""

import argparse
import concurrent.futures
import fcntl
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# SWB_TOP_BUILD (or --build) moves builds and runs out of the shared build/top,
# with variant B under its vb folder.
BUILD = Path(os.environ["SWB_TOP_BUILD"]) if os.environ.get("SWB_TOP_BUILD") else ROOT / "build" / "top"
# Variant B runs keep their builds and run directories apart
BUILD_B = BUILD / "vb" if os.environ.get("SWB_TOP_BUILD") else ROOT / "build" / "vb"
MODEL = ROOT / "model"

TB_FILES = [
    "tb/top/swb_tb_transport.sv",
    "tb/top/swb_tb_sram_chip.sv",
    "tb/top/swb_tb_sram.sv",
    "tb/top/swb_tb_spw_node.sv",
    "tb/top/swb_tb_spi_host.sv",
    "tb/top/swb_tb_hdlc_rx.sv",
    "tb/top/swb_tb_top.sv",
]

CI_SCENARIOS = ["smoke", "traffic", "flag", "same_word", "read_clear", "drop", "flips",
                "flip_merge", "errors", "resets", "reset_device", "reset_pll1", "reset_pll2",
                "reset_link", "reset_slot", "sram_stuck", "guide", "upsets", "reply_wrap",
                "reply_burst", "reset_slot_cut", "reset_slot_cut_queued"]
CI_SCENARIOS_B = ["dl_block", "dl_stop", "dl_error", "dl_frames", "dl_wrap", "dl_stop_first",
                  "dl_stop_phase", "dl_irq", "dl_format", "dl_uncorrectable", "dl_underrun",
                  "dl_refused", "dl_reset_link", "dl_reset_core", "dl_reset_device", "dl_order",
                  "guide_b", "dl_release", "dl_upsets"]

# Board bring-up, both images, every one short enough for CI
BRINGUP_CI = ["bringup", "bringup_reinit_wait", "bringup_reinit_reset", "bringup_refused",
              "bringup_trim_core", "bringup_trim_device"] \
    + [f"bringup_line_{fault}" for fault in ("dq_chip0", "dq_chip1", "check", "address",
                                             "address_short", "byte_write")]
CI_SCENARIOS += BRINGUP_CI
CI_SCENARIOS_B += [f"{name}_b" for name in BRINGUP_CI]

# Build parameters of swb_tb_top that a run.params file may set.
BUILD_PARAMS = ("INIT_WORDS", "SCRUB_INTERVAL")

SIM_LIMIT_S = 3600

# Keys of scenario.json that inject resets the scripts cannot express.
RESET_KEYS = ("rst_pulse_at_ns", "rst_pulse_ns", "pll1_loss_at_ns", "pll2_loss_at_ns",
              "pll_loss_ns")

# Resets of scenario.json placed at a copy grant instead of a time, with the
# key of the time that they replace. The soft reset is an H frame of spi.stim.
COPY_RESETS = {"device": "rst_pulse_at_ns", "pll1": "pll1_loss_at_ns", "soft": None}
COPY_FIELDS = ("after_ns", "within_ns", "count", "delay_ns", "at_commit")

# Keys of scenario.json that name the slots of planted buffer and FIFO upsets
UPSET_KEYS = ("upset_slot", "upset_fifo_slot", "upset_double_slot")


BUILD_LOCK = threading.Lock()


class RunError(Exception):
    pass


def design_files(rtl=None):
    rtl = Path(rtl) if rtl else ROOT / "rtl"
    files = sorted(rtl.glob("*.v")) + sorted((rtl / "sim").glob("*.v"))
    if not any(f.name == "swb_top.v" for f in files):
        raise RunError(f"{rtl}/swb_top.v is missing")
    return files + [ROOT / name for name in TB_FILES]


def build_key(params):
    return "_".join(f"{name.lower()}{params[name]}" for name in BUILD_PARAMS if name in params) or "default"


def build_area(variant):
    return BUILD_B if variant == "B" else BUILD


def read_params(path):
    params = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or not fields[1].isdigit():
            raise RunError(f"{path}:{number}: expected a name and a decimal value")
        params[fields[0]] = int(fields[1])
    unknown = set(params) - set(BUILD_PARAMS)
    if unknown:
        raise RunError(f"{path}: parameters the testbench does not pass on: {sorted(unknown)}")
    return params


def run_logged(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        out.write(" ".join(str(c) for c in command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"time-out after {timeout} s, see {log}")
    return result.returncode


def build(sim, params, coverage=False, variant="A", rtl=None):
    # Cases run in threads, and two of them may need the same build. A file
    # lock keeps a second runner on the same folder from compiling into the
    # object directory at the same time, which fails both builds.
    with BUILD_LOCK:
        area = build_area(variant)
        area.mkdir(parents=True, exist_ok=True)
        with open(area / "build.lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            return build_unlocked(sim, params, coverage, variant, rtl)


def build_unlocked(sim, params, coverage, variant, rtl=None):
    sources = design_files(rtl)
    # a copy of the design builds apart, under the name of its folder
    copy = f"_{Path(rtl).name}" if rtl else ""
    directory = build_area(variant) / sim / (build_key(params) + copy
                                             + ("_coverage" if coverage else ""))
    target = directory / ("swb_tb_top" if sim == "verilator" else "swb_tb_top.vvp")
    newest = max(f.stat().st_mtime for f in sources)
    if target.exists() and target.stat().st_mtime > newest:
        return target
    directory.mkdir(parents=True, exist_ok=True)
    log = directory / "build.log"
    print(f"building {sim} testbench in {directory}", flush=True)
    if sim == "verilator":
        command = ["verilator", "--binary", "--timing", "-O3", "--timescale", "1ps/1ps", "-DSWB_SIM",
                   f"-I{Path(rtl) if rtl else ROOT / 'rtl'}",
                   "--top-module", "swb_tb_top", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Mdir", str(directory / "obj"), "-o", str(target),
                   "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1", "--build-jobs", "4"]
        command += [f"-G{name}={value}" for name, value in params.items()]
        if variant != "A":
            command.append(f'-GVARIANT="{variant}"')
        if coverage:
            command.append("--coverage-line")
    else:
        command = ["iverilog", "-g2012", "-DSWB_SIM", f"-I{Path(rtl) if rtl else ROOT / 'rtl'}",
                   "-s", "swb_tb_top",
                   "-o", str(target)]
        command += [f"-Pswb_tb_top.{name}={value}" for name, value in params.items()]
        if variant != "A":
            command.append(f'-Pswb_tb_top.VARIANT="{variant}"')
    command += [str(f) for f in sources]
    if target.exists():
        target.unlink()
    code = run_logged(command, log)
    if code != 0 or not target.exists():
        raise RunError(f"{sim} build failed, see {log}")
    return target


def generate(scenario, seed, directory, long, step=0):
    command = [sys.executable, "-m", "swbmodel.gen", "--scenario", scenario, "--seed", str(seed),
               "--out", str(directory)]
    if long:
        command.append("--long")
    if step:
        command += ["--step", str(step)]
    code = run_logged(command, directory / "gen.log", cwd=MODEL)
    if code != 0:
        raise RunError(f"generator failed, see {directory / 'gen.log'}")


def simulate(sim, binary, directory, settings, xcheck, coverage=False):
    plusargs = [f"+stim_dir={directory}", f"+out_dir={directory}",
                f"+issue_trace={directory / 'issue.trc'}",
                f"+seed={settings['seed']}", f"+run_ns={settings['run_ns']}",
                f"+timeout_ns={settings['timeout_ns']}", "+sram_turnaround_check"]
    if settings.get("stream"):
        plusargs.append("+stream")
    plusargs += [f"+{name}={settings[name]}" for name in RESET_KEYS if name in settings]
    plusargs += [f"+{name}={value}" for name, value in settings.get("copy", {}).items()]
    plusargs += [f"+{name}={settings[name]}" for name in UPSET_KEYS
                 if settings.get(name) is not None]
    plusargs += settings.get("board", [])
    plusargs += settings.get("plusargs", [])
    if xcheck:
        plusargs.append(f"+xcheck_from_ns={xcheck}")
    if coverage:
        plusargs.append(f"+verilator+coverage+file+{directory / 'coverage.dat'}")
    command = [str(binary)] if sim == "verilator" else ["vvp", "-n", str(binary)]
    log = directory / "sim.log"
    code = run_logged(command + plusargs, log, timeout=SIM_LIMIT_S)
    text = log.read_text(errors="replace")
    if code != 0 or "PASS swb_tb_top" not in text:
        lines = [l for l in text.splitlines() if "ERROR" in l or "FAIL" in l][:5]
        raise RunError("simulation failed: " + "; ".join(lines) + f" (see {log})")
    # a warning of the design fails the run even where the bench does not count it
    warnings = [l for l in text.splitlines() if "WARNING" in l]
    if warnings:
        raise RunError(f"{len(warnings)} warnings, the first: {warnings[0].strip()} (see {log})")


def check(directory):
    code = run_logged([sys.executable, "-m", "swbmodel.check", str(directory)],
                      directory / "check.log", cwd=MODEL)
    summary = [l for l in (directory / "check.log").read_text().splitlines() if l.strip()]
    if code != 0:
        raise RunError("checker failed: " + (summary[-1] if summary else "no output")
                       + f" (see {directory / 'check.log'})")
    return summary[-1] if summary else ""


def read_board(path):
    """Plusargs of a board file, any number a line, with # comments."""
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            if not word.startswith("+") or "=" not in word:
                raise RunError(f"{path}:{number}: {word!r} is not a plusarg")
            words.append(word)
    return words


def scenario_settings(description, seed, board=(), timeout_scale=1.0):
    """Bench settings of one generated scenario, shared with the sign-off runs."""
    settings = {"seed": seed, "run_ns": description["run_ns"],
                "timeout_ns": description["timeout_ns"] * timeout_scale,
                "stream": description.get("stream"), "board": list(board),
                "plusargs": description.get("plusargs", [])}
    settings.update({name: description.get(name) for name in UPSET_KEYS})
    # optional reset injection, as plusargs of the same names
    for name in RESET_KEYS:
        if name in description:
            settings[name] = description[name]
    # a reset placed at a copy drops its estimated time
    for kind, place in description.get("copy_resets", {}).items():
        if kind not in COPY_RESETS or set(place) - set(COPY_FIELDS):
            raise RunError(f"scenario.json: copy reset {kind} {place} is not one the bench places")
        if COPY_RESETS[kind]:
            settings.pop(COPY_RESETS[kind], None)
        settings.setdefault("copy", {}).update({f"{kind}_copy_{name}": value
                                                for name, value in place.items()})
    return settings


def run_case(sim, scenario, seed, long=False, xcheck=0, out=None, coverage=False, variant="A",
             rtl=None, step=0, timeout_scale=1, board=()):
    directory = Path(out).resolve() if out else case_directory(scenario, seed, sim, long, variant, rtl, step)
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    start = time.time()
    generate(scenario, seed, directory, long, step)
    description = json.loads((directory / "scenario.json").read_text())
    if description.get("variant", "A") != variant:
        raise RunError(f"scenario {scenario} is for variant {description.get('variant', 'A')}, "
                       f"the run is for variant {variant}")
    params = read_params(directory / "run.params")
    binary = build(sim, params, coverage, variant, rtl)
    settings = scenario_settings(description, seed, board, timeout_scale)
    sim_start = time.time()
    try:
        simulate(sim, binary, directory, settings, xcheck, coverage)
    except RunError as error:
        # the checker still reads what the bench wrote, for the figures
        if (directory / "issue.trc").exists():
            try:
                check(directory)
            except RunError:
                pass
        raise error
    (directory / "wall.txt").write_text(f"simulation {time.time() - sim_start:.0f} s\n")
    summary = check(directory)
    return f"{summary}, {time.time() - start:.0f} s"


def line_coverage(directories, area=BUILD):
    """Merge the coverage of the runs and return (hit, total) lines of rtl/."""
    data = [str(d / "coverage.dat") for d in directories if (d / "coverage.dat").exists()]
    if len(data) != len(directories):
        raise RunError("a run wrote no coverage data")
    info = area / "coverage.info"
    code = run_logged(["verilator_coverage", "--write-info", str(info)] + data,
                      area / "coverage.log")
    if code != 0:
        raise RunError(f"verilator_coverage failed, see {area / 'coverage.log'}")
    hit = total = 0
    per_file = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:])
            current = path.name if path.parent.name == "rtl" else None
        elif line.startswith("DA:") and current:
            count = int(line[3:].split(",")[1])
            file_hit, file_total = per_file.get(current, (0, 0))
            per_file[current] = (file_hit + (count > 0), file_total + 1)
    with open(area / "coverage.txt", "w") as out:
        for name, (file_hit, file_total) in sorted(per_file.items()):
            out.write(f"{name} {file_hit} {file_total} {100.0 * file_hit / file_total:.1f}\n")
            hit += file_hit
            total += file_total
    if total == 0:
        raise RunError("no RTL lines in the coverage data")
    return hit, total


def case_directory(scenario, seed, sim, long, variant="A", rtl=None, step=0):
    name = f"{scenario}-s{seed}-{sim}{'-long' if long else ''}"
    name += f"-k{step}" if step else ""
    name += f"-{Path(rtl).name}" if rtl else ""
    return build_area(variant) / "runs" / name


def cases(args):
    if args.variant == "B":
        names = args.scenario or (CI_SCENARIOS_B if args.command == "ci" else ["dl_block"])
    else:
        names = args.scenario or (CI_SCENARIOS if args.command == "ci" else ["smoke"])
    return [(name, seed, step) for name in names for seed in args.seed for step in args.step]


def variant_note(args):
    return ", variant B" if args.variant == "B" else ""


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["build", "run", "ci"])
    parser.add_argument("--sim", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--variant", choices=["A", "B"], default="A",
                        help="bridge variant; B runs the downlink scenarios")
    parser.add_argument("--scenario", action="append", help="scenario name, repeatable")
    parser.add_argument("--seed", type=int, action="append", help="seed, repeatable")
    parser.add_argument("--long", action="store_true", help="release length")
    parser.add_argument("--xcheck", type=int, default=0, metavar="NS",
                        help="fail on an unknown control output from this time on")
    parser.add_argument("--out", help="run directory (one case only)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--coverage", action="store_true",
                        help="Verilator line coverage of rtl/, merged over the cases")
    parser.add_argument("--rtl", help="build this copy of rtl/ instead")
    parser.add_argument("--step", type=int, action="append",
                        help="offset step of a sweep scenario, repeatable")
    parser.add_argument("--timeout-scale", type=float, default=1,
                        help="multiply the scenario's time-out, for a slowed copy of the design")
    parser.add_argument("--board", help="file of plusargs that set the board figures or plant faults")
    parser.add_argument("--build", help="folder of builds and runs instead of build/top "
                                        "(also SWB_TOP_BUILD)")
    args = parser.parse_args(argv)
    if args.build:
        global BUILD, BUILD_B
        BUILD = Path(args.build).resolve()
        BUILD_B = BUILD / "vb"
    args.seed = args.seed or [1]
    args.step = args.step or [0]
    os.environ["PYTHONPATH"] = str(MODEL) + os.pathsep + os.environ.get("PYTHONPATH", "")

    try:
        if args.command == "build":
            params = {"INIT_WORDS": 1024, "SCRUB_INTERVAL": 64}
            print(build(args.sim, params, variant=args.variant))
            return 0
        board = read_board(args.board) if args.board else []
        todo = cases(args)
        if args.out and len(todo) != 1:
            raise RunError("--out takes exactly one case")
        # one build first, so that parallel cases do not race for it
        first = todo[0]
        probe = build_area(args.variant) / "runs" / "params-probe"
        probe.mkdir(parents=True, exist_ok=True)
        generate(first[0], first[1], probe, args.long, first[2])
        if args.coverage and args.sim != "verilator":
            raise RunError("coverage needs Verilator")
        build(args.sim, read_params(probe / "run.params"), args.coverage, args.variant, args.rtl)
    except RunError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_case, args.sim, name, seed, args.long, args.xcheck, args.out,
                               args.coverage, args.variant, args.rtl, step, args.timeout_scale, board):
                   (name, seed, step) for name, seed, step in todo}
        for future in concurrent.futures.as_completed(futures):
            name, seed, step = futures[future]
            if step:
                name = f"{name} step {step}"
            try:
                result = future.result()
                passed += 1
                print(f"PASS {name} seed {seed} ({args.sim}{variant_note(args)}): {result}",
                      flush=True)
            except RunError as error:
                failed += 1
                print(f"FAIL {name} seed {seed} ({args.sim}{variant_note(args)}): {error}",
                      flush=True)
    if args.coverage:
        try:
            hit, total = line_coverage([Path(args.out) if args.out else
                                        case_directory(name, seed, args.sim, args.long,
                                                       args.variant)
                                        for name, seed, _ in todo], build_area(args.variant))
            print(f"line coverage of rtl/: {hit} of {total} lines, {100.0 * hit / total:.1f}% "
                  f"(per file in {build_area(args.variant) / 'coverage.txt'})")
        except RunError as error:
            failed += 1
            print(f"FAIL coverage: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
