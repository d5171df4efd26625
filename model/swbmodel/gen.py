"""Stimulus generator: ``python3 -m swbmodel.gen --scenario NAME --seed N --out DIR``."""
import argparse
import json
import sys
from pathlib import Path

from . import files, registers as reg, scenario
from .emulate import CORE_NS, INIT_CYCLES_PER_WORD, RESET_NS, SPI_BYTE_NS, Emulator

INIT_SLACK_NS = 20000
SETUP_MARGIN = 1.25
FINAL_MARGIN = 1.25
FINAL_SLACK_NS = 30000


def frame_ns(record):
    if isinstance(record, files.Delay):
        return record.ns
    if isinstance(record, files.SpiScan):
        from .bringup import scan_ns
        return scan_ns(record)
    return (9 if isinstance(record, (files.SpiRead, files.SpiPoll)) else 8) * SPI_BYTE_NS


def script_ns(records):
    return sum(frame_ns(r) for r in records)


def log_drain(iterations):
    records = []
    for _ in range(iterations):
        records += [files.SpiRead(reg.LOG_COUNT), files.SpiRead(reg.LOG_ENTRY),
                    files.SpiRead(reg.LOG_DETAIL), files.SpiWrite(reg.LOG_POP, 0)]
    return records + [files.SpiRead(reg.LOG_COUNT)]


def generate(name, seed, long=False, step=0):
    """Build a scenario and time it. Returns (run, spi records, flips, info)."""
    run = scenario.build(name, seed, long, step)
    scripts = [s.records for s in run.links]
    params = run.params

    # Setup frames once the SRAM is initialised. The host polls STATUS after
    # the expected time, so a slower initialisation only delays the frames.
    # The links stay held until the host releases them. A scenario may bring
    # its own start-up frames.
    init_ns = RESET_NS + params["INIT_WORDS"] * INIT_CYCLES_PER_WORD * CORE_NS
    if run.startup is not None:
        startup = run.startup
    elif run.release_at_startup:
        startup = scenario.startup()
    else:
        startup = scenario.startup()[:1]
    spi = [files.Delay(int(init_ns + INIT_SLACK_NS))] + startup + run.spi_setup
    for link, index in run.setup_waits:
        scripts[link][index] = files.Delay(int(script_ns(spi) * SETUP_MARGIN))
    timeline = Emulator(scripts, spi, [], params).run()

    # Frames and flips placed at marks of the link scripts
    def anchor(link, mark, offset):
        if (link, mark) not in timeline.marks:
            raise ValueError(f"{name}: link {link} never reaches mark {mark}")
        return timeline.marks[link, mark] + offset

    cursor = script_ns(spi)
    if run.info and run.info.get("engine"):
        # A bring-up script polls for the engine, the re-initialisation and
        # the links, which a frame count misses by some 100 us, so frames
        # timed against an injected reset start from the emulated end
        cursor = timeline.spi_done
    for link, mark, offset, records in sorted(run.spi_timed, key=lambda t: anchor(*t[:3])):
        start = anchor(link, mark, offset)
        if start > cursor:
            spi.append(files.Delay(int(start - cursor)))
            cursor = start
        spi += records
        cursor += script_ns(records)
    flips = sorted([files.Flip(int(anchor(link, mark, offset)), word, mask)
                    for link, mark, offset, word, mask in run.flips_timed]
                   + [files.StuckBit(int(anchor(link, mark, offset)), word, bit, value)
                      for link, mark, offset, word, bit, value in run.stuck_timed],
                   key=lambda f: f.time)

    # Resets that the bench injects at a time, not from a script
    injections = {}
    for key, link, mark, offset, hold in run.injections:
        # an injection without a mark is placed at a bench time of its own
        injections[f"{key}_at_ns"] = int(offset if mark is None else anchor(link, mark, offset))
        injections["rst_pulse_ns" if key == "rst_pulse" else "pll_loss_ns"] = int(hold)
    # Resets that the bench starts at a copy grant count grants from a mark
    copy_resets = {kind: dict(fields, after_ns=int(anchor(*start)))
                   for kind, (start, fields) in run.copy_resets.items()}
    timeline = Emulator(scripts, spi, flips, params, injections).run()

    # Final checks after the link traffic
    final_frame = len(files.spi_frames(spi))
    links_end = max(timeline.link_done.values())
    start = links_end * FINAL_MARGIN + FINAL_SLACK_NS
    if run.info and run.info.get("engine"):
        # A long bring-up before the release would stretch the margin, so it
        # counts from the first link up
        ups = [r.time for records in timeline.rx for r in records
               if isinstance(r, files.LinkEvent) and r.kind == "up"]
        begin = min(ups, default=0)
        start = links_end + (links_end - begin) * (FINAL_MARGIN - 1) + FINAL_SLACK_NS
    if start > cursor:
        spi.append(files.Delay(int(start - cursor)))
    upsets = run.buffer_upsets or {"corrected": 0, "uncorrectable": 0}
    spi += [files.SpiRead(reg.EDAC_CORRECTED), files.SpiRead(reg.EDAC_UNCORRECTABLE),
            files.SpiRead(reg.BUFFER_CORRECTED, upsets["corrected"]),
            files.SpiRead(reg.BUFFER_UNCORRECTABLE, upsets["uncorrectable"])]
    spi += run.spi_final + log_drain(run.log_drain)
    result = Emulator(scripts, spi, flips, params, injections).run()

    info = {
        "scenario": name,
        "seed": seed,
        "long": long,
        "final_spi_frame": final_frame,
        "run_ns": int(result.end + FINAL_SLACK_NS),
        "timeout_ns": int(2 * result.end + 200000),
        **injections,
    }
    if run.variant != "A":
        info["variant"] = run.variant
        info["blocks"] = run.blocks
    if run.stream:
        info["stream"] = True
    if run.load is not None:
        info["load"] = run.load
    if run.buffer_upsets:
        for key in ("slot", "fifo_slot", "double_slot"):
            if run.buffer_upsets.get(key) is not None:
                info[f"upset_{key}"] = run.buffer_upsets[key]
    if run.log_lost_least:
        info["log_lost_least"] = run.log_lost_least
    if copy_resets:
        info["copy_resets"] = copy_resets
    if step:
        info["step"] = step
    if run.info:
        info.update(run.info)
    return run, spi, flips, params, info


def link_count(info):
    """SpaceWire links of the run's variant. Slots 6 and 7 are downlinks in variant B."""
    return 6 if info.get("variant") == "B" else 8


def write(directory, run, spi, flips, params, info):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for script in run.links[:link_count(info)]:
        files.write_link_script(directory / f"link{script.link}.stim", script.records)
    if info.get("variant") == "B":
        for downlink, records in enumerate(run.downlinks):
            files.write_downlink_script(directory / f"dl{downlink}.stim", records)
    files.write_spi_script(directory / "spi.stim", spi)
    files.write_flips(directory / "flips.stim", flips)
    files.write_params(directory / "run.params", params)
    (directory / "scenario.json").write_text(json.dumps(info, indent=2) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m swbmodel.gen",
                                     description="write the stimulus files of a scenario")
    parser.add_argument("--scenario", required=True, choices=scenario.scenario_names())
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--long", action="store_true", help="release length")
    parser.add_argument("--step", type=int, default=0, help="offset step of a sweep scenario")
    parser.add_argument("--emulate", action="store_true",
                        help="also write result files from the transaction-level emulator")
    args = parser.parse_args(argv)
    run, spi, flips, params, info = generate(args.scenario, args.seed, args.long, args.step)
    write(args.out, run, spi, flips, params, info)
    if args.emulate and run.variant == "B":
        from .downlink import emulate_directory
        emulate_directory(args.out)
    elif args.emulate:
        from .emulate import emulate_directory
        emulate_directory(args.out)
    print(f"{args.scenario} seed {args.seed}: {sum(s.commands for s in run.links)} commands, "
          f"{len(flips)} flips, about {info['run_ns'] / 1000:.0f} us, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
