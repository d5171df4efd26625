#!/usr/bin/env python3
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RTL = ["swb_slot.v", "swb_port.v", "swb_oq.v", "swb_oq_ram.v", "swb_crc16.v",
       "swb_secded_enc.v", "swb_secded_dec.v"]

# name, file, original text, faulty text
MUTANTS = [
    ("write_passes_read", "swb_oq.v",
     "w_dep_valid[admit_slot] <= dep_live;", "w_dep_valid[admit_slot] <= 1'b0;"),
    ("read_passes_write", "swb_oq.v",
     "r_dep_valid[admit_slot] <= dep_live;", "r_dep_valid[admit_slot] <= 1'b0;"),
    ("early_write_reply", "swb_oq.v",
     "(tag_completed[release_tag] == tag_total[release_tag]) && release_room;",
     "release_room;"),
    ("even_read_mark", "swb_oq.v",
     "localparam [7:0] RR_ERR_MARK = 8'h7F;", "localparam [7:0] RR_ERR_MARK = 8'hFF;"),
    ("lost_packet_as_drop", "swb_port.v",
     "if (rx_char[1]) begin", "if (1'b0) begin"),
    ("reply_entry_unchecked", "swb_port.v",
     "evt_reply_corrected     <= entry_fixed_bit;", "evt_reply_corrected     <= 1'b0;"),
    ("abort_keeps_read_buffer", "swb_oq.v",
     "        rq_ptr  <= 11'd0;\n        rb_wptr <= 11'd0;\n        rb_rptr <= 11'd0;\n",
     ""),
    ("header_crc_ignored", "swb_port.v",
     "hdr_crc_ok <= (rx_crc_next == 16'd0);", "hdr_crc_ok <= 1'b1;"),
    ("slot_upsets_merged", "swb_slot.v",
     "= {1'b0, queue_corrected} + {2'd0, reply_corrected};",
     "= {2'd0, |queue_corrected | reply_corrected};"),
    ("mask_upset_uncounted", "swb_oq.v",
     "{1'b0, ws_push_now && ws_mask_corr};", "{1'b0, 1'b0};"),
]


def run(root, testbench, mutant):
    name, file, original, faulty = mutant
    work = root / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for source in RTL + ["swb_secded_cols.vh"]:
        shutil.copy(Path("rtl") / source, work / source)
    text = (work / file).read_text()
    if text.count(original) != 1:
        return name, f"ERROR: original text found {text.count(original)} times in {file}"
    (work / file).write_text(text.replace(original, faulty))

    build = subprocess.run(["iverilog", "-g2012", "-I", str(work), "-o", str(work / "tb.vvp"),
                            testbench] + [str(work / source) for source in RTL],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return name, "ERROR: does not build\n" + build.stderr
    try:
        sim = subprocess.run(["vvp", "-n", str(work / "tb.vvp"), "+seed=1"],
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return name, "caught (time-out)"
    (work / "run.log").write_text(sim.stdout + sim.stderr)
    passed = sim.returncode == 0 and "\nPASS tb_slot" in "\n" + sim.stdout
    if passed:
        return name, "MISSED: the testbench passed"
    first = next((line for line in sim.stdout.splitlines() if line.startswith("ERROR")),
                 "no ERROR line")
    return name, f"caught: {first}"


def main():
    root = Path(sys.argv[1])
    testbench = sys.argv[2]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda mutant: run(root, testbench, mutant), MUTANTS))
    failed = False
    for name, verdict in results:
        print(f"{name}: {verdict}")
        failed |= not verdict.startswith("caught")
    print("FAIL slot mutants" if failed else "PASS slot mutants")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
