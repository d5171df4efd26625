#!/usr/bin/env python3
"""Print the receive-cell table of flow/preplace.py from routed runs.

For every link it takes the run whose receive window (window.out of
check_rx_window.py) has the largest smallest margin, and prints the BELs of
that link's XOR, delay LUTs and sampling flip-flops.
usage: receive_cells.py RUN_FOLDER...
"""
import json
import os
import re
import sys

CELLS = ["clk_rx_raw_LUT4_Z", "g_sample.g_delay[0].u_invert", "g_sample.g_delay[1].u_invert",
         "g_sample.g_double.sample_fall_TRELLIS_FF_Q",
         "g_sample.g_double.sample_fall_TRELLIS_FF_Q_1", "g_sample.g_double.sample_rise_TRELLIS_FF_Q",
         "g_sample.g_double.sample_rise_TRELLIS_FF_Q_1"]
LINE = re.compile(r"link (\d) +window setup +([-\d.]+) hold +([-\d.]+), "
                  r"hand-over setup +([-\d.]+) hold +([-\d.]+)")


def main(folders):
    best = {}
    for folder in folders:
        with open(os.path.join(folder, "window.out")) as handle:
            for match in LINE.finditer(handle.read()):
                link = int(match.group(1))
                margin = min(float(match.group(i)) for i in range(2, 6))
                if link not in best or margin > best[link][0]:
                    best[link] = (margin, folder)
    if not best:
        raise SystemExit("receive_cells: no window lines in the runs given")

    print("RECEIVE_CELLS = {")
    for link in sorted(best):
        margin, folder = best[link]
        with open(os.path.join(folder, "routed.json")) as handle:
            cells = json.load(handle)["modules"]["top"]["cells"]
        bels = []
        for suffix in CELLS:
            name = "g_slot[%d].g_link.u_link_io.%s" % (link, suffix)
            if name not in cells:
                raise SystemExit("receive_cells: no cell %s in %s" % (name, folder))
            bels.append('"%s": "%s"' % (suffix, cells[name]["attributes"]["NEXTPNR_BEL"]))
        print("    %d: {%s},  # %s, smallest margin %.2f ns" % (
            link, ",\n        ".join(bels), os.path.basename(folder.rstrip("/")), margin))
    print("}")


if __name__ == "__main__":
    main(sys.argv[1:])
