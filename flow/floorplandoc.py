#!/usr/bin/env python3
"""Write doc/floorplan.rst from the regions of flow/preplace.py, the pin file and the nextpnr device database."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pindoc  # noqa: E402

NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA381"]
SITE_TYPES = ("TRELLIS_FF", "DP16KD")


def fail(message):
    sys.exit("floorplandoc: " + message)


class RecordingContext:
    """Stands in for nextpnr's ctx and records the regions that preplace.py creates."""

    def __init__(self):
        self.regions = []
        self.cells = []

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions.append((name, x0, y0, x1, y1))

    def constrainCellToRegion(self, cell, region):
        fail("preplace.py bound cell %s with no cells given" % cell)

    def getBels(self):
        return []


def run_preplace(path):
    context = RecordingContext()
    namespace = {"ctx": context, "__name__": "preplace"}
    exec(compile(open(path).read(), path, "exec"), namespace)
    if not context.regions:
        fail("%s created no region" % path)
    for key in ("PREFIXES", "CONSTRAINED_TYPES", "PAIRED_SHARE"):
        if key not in namespace:
            fail("%s defines no %s" % (path, key))
    return (context.regions, namespace["PREFIXES"], namespace["CONSTRAINED_TYPES"], namespace["region_of"],
            namespace["PAIRED_SHARE"])


# Dump every flip-flop and block RAM site with an empty design, which takes
# nextpnr a few seconds and gives the same grid as the full run.
SITE_SCRIPT = """
import json
sites = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in %r:
        location = ctx.getBelLocation(bel)
        sites.append([kind, location.x, location.y])
json.dump(sites, open(%r, "w"))
"""


def device_sites(work):
    design = os.path.join(work, "empty.json")
    script = os.path.join(work, "sites.py")
    output = os.path.join(work, "sites.json")
    with open(design, "w") as handle:
        json.dump({"creator": "floorplandoc", "modules": {"top": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": {}, "cells": {}, "netnames": {}}}}, handle)
    with open(script, "w") as handle:
        handle.write(SITE_SCRIPT % (SITE_TYPES, output))
    try:
        result = subprocess.run(NEXTPNR + ["--json", design, "--pre-place", script, "--placer", "static",
                                           "--log", os.path.join(work, "nextpnr.log")],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("nextpnr-ecp5 did not run: %s" % error)
    if result.returncode != 0 or not os.path.exists(output):
        fail("nextpnr-ecp5 gave no site list:\n" + result.stdout[-2000:])
    sites = json.load(open(output))
    if not any(kind == "DP16KD" for kind, _, _ in sites) or not any(kind == "TRELLIS_FF" for kind, _, _ in sites):
        fail("site list from nextpnr-ecp5 lacks flip-flops or block RAMs")
    return sites


def list_table(header, rows):
    return pindoc.list_table(header, rows)


def inside(x, y, rectangle):
    _, x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


def check_fit(netlist, regions, constrained, region_of, sites):
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("%s has %d top modules" % (netlist, len(tops)))
    demand = collections.Counter()
    for name, cell in tops[0]["cells"].items():
        if cell["type"] in constrained:
            region = region_of(name)
            if region is not None:
                demand[(region, cell["type"])] += 1
    if not demand:
        fail("no cell of %s binds to a region" % netlist)
    errors = 0
    print("%-8s %-11s %8s %8s" % ("region", "kind", "bound", "sites"))
    for rectangle in regions:
        for kind in constrained:
            count = demand.get((rectangle[0], kind), 0)
            capacity = sum(1 for site_kind, x, y in sites if site_kind == kind and inside(x, y, rectangle))
            verdict = ""
            if count > capacity:
                verdict = "FAIL, more cells than sites"
                errors += 1
            print("%-8s %-11s %8d %8d %s" % (rectangle[0], kind, count, capacity, verdict))
    print("floorplan fit: %d regions over their sites" % errors)
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--preplace", default="flow/preplace.py")
    parser.add_argument("--lpf", default="flow/swb.lpf")
    parser.add_argument("--out", default="doc/floorplan.rst")
    parser.add_argument("--work", help="folder for the nextpnr site dump, a temporary one if not given")
    parser.add_argument("--netlist", help="count the cells of this synthesized netlist per region instead")
    args = parser.parse_args()

    regions, prefixes, constrained, region_of, paired_share = run_preplace(args.preplace)
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        sites = device_sites(args.work)
    else:
        with tempfile.TemporaryDirectory() as work:
            sites = device_sites(work)
    if args.netlist:
        return check_fit(args.netlist, regions, constrained, region_of, sites)
    pins = pindoc.load_pins()
    locate, _ = pindoc.load_lpf(args.lpf)

    # REGION CONTENTS AND CAPACITY
    bound = collections.defaultdict(list)
    free = []
    for prefix, region in prefixes:
        if region is None:
            free.append(prefix)
        else:
            bound[region].append(prefix)
    names = [name for name, _, _, _, _ in regions]
    for region in bound:
        if region not in names:
            fail("prefix list binds cells to %s, which is never created" % region)

    region_rows = []
    for rectangle in regions:
        name, x0, y0, x1, y1 = rectangle
        flip_flops = sum(1 for kind, x, y in sites if kind == "TRELLIS_FF" and inside(x, y, rectangle))
        block_rams = sum(1 for kind, x, y in sites if kind == "DP16KD" and inside(x, y, rectangle))
        cells = ", ".join("``%s*``" % prefix for prefix in bound.get(name, []))
        region_rows.append(["``%s``" % name, "%d to %d" % (x0, x1), "%d to %d" % (y0, y1),
                            "%d" % flip_flops, "%d" % block_rams, cells or "none"])

    # LINK PINS AGAINST THEIR REGIONS
    link_rows = []
    for link in range(8):
        rectangle = next((r for r in regions if r[0] == "link%d" % link), None)
        if rectangle is None:
            fail("no region link%d" % link)
        ports = [port for port in locate if re.fullmatch(r"link_[ds]_(in|out)\[%d\]" % link, port)]
        if len(ports) != 4:
            fail("link %d has %d ports in %s, 4 expected" % (link, len(ports), args.lpf))
        rows = sorted(set(pins[locate[port]]["row"] for port in ports))
        columns = set(pins[locate[port]]["col"] for port in ports)
        if columns not in ({0}, {126}):
            fail("link %d pins are not on one side: columns %s" % (link, sorted(columns)))
        side = "left" if columns == {0} else "right"
        _, x0, y0, x1, y1 = rectangle
        if not all(y0 <= row <= y1 for row in rows):
            fail("link %d pins on rows %s lie outside region link%d (y %d to %d)" % (link, rows, link, y0, y1))
        link_rows.append(["%d" % link, side, ", ".join("%d" % row for row in rows),
                          "``link%d``" % link, "%d to %d" % (y0, y1), "``slot%d``" % link])

    sram_rows = sorted(pins[locate[port]]["row"] for port in locate
                       if port.startswith("sram_") and pins[locate[port]]["col"] in (0, 126))
    sram_top = sum(1 for port in locate if port.startswith("sram_") and pins[locate[port]]["row"] == 0)
    core = next((r for r in regions if r[0] == "core"), None)
    if core is None:
        fail("no region core")

    link_widths = sorted(set(r[3] - r[1] + 1 for r in regions if r[0].startswith("link")))
    narrow = [r for r in regions if r[0] in ("slot0", "slot4")]
    if len(link_widths) != 1 or len(narrow) != 2:
        fail("link regions of different widths or no slot0 and slot4 regions")

    ff_x = sorted(set(x for kind, x, _ in sites if kind == "TRELLIS_FF"))
    ff_y = sorted(set(y for kind, _, y in sites if kind == "TRELLIS_FF"))
    ebr_rows = sorted(set(y for kind, _, y in sites if kind == "DP16KD"))
    io_x = max(p["col"] for p in pins.values())
    io_y = max(p["row"] for p in pins.values())

    kinds = " and ".join("``%s``" % kind for kind in constrained)
    lines = [
        ".. Generated by flow/floorplandoc.py from flow/preplace.py, flow/swb.lpf and the nextpnr-ecp5 device"
        " database, do not edit.",
        "",
        "Floorplan",
        "=========",
        "",
        "The floorplan is a set of rectangular regions that ``flow/preplace.py`` creates",
        "inside nextpnr, which ``make pnr`` runs through ``--pre-place``. Both variants use",
        "the same regions and the same pins, so the shell (core, links 0 to 5, clocks and",
        "I/O) is constrained alike in both images. Coordinates are nextpnr tiles of the",
        "LFE5U-85F, counted from the left and from the top side. Flip-flop sites span",
        "x %d to %d and y %d to %d, block RAM sites lie on rows %s, and the pins are in"
        % (ff_x[0], ff_x[-1], ff_y[0], ff_y[-1],
           ", ".join("%d" % row for row in ebr_rows[:-1]) + " and %d" % ebr_rows[-1]),
        "I/O tiles on x 0 and %d and on y 0 and %d." % (io_x, io_y),
        "",
        "We bind only flip-flops and block RAMs (%s) to a region. A cell is" % kinds,
        "bound by the first prefix of its flattened name that matches, after",
        "``g_link.`` and ``g_downlink.`` are taken out of the name. LUTs, carry chains and",
        "distributed RAM are not bound and follow their flip-flops, because their names",
        "can come from a net of another unit and they belong to clusters that the",
        "legaliser must keep whole. Cells that match no prefix are free. These are the",
        "clock and reset unit, the core reset copies, the slot settings registered",
        "beside each slot and the register stages of the slot interface",
        "(``g_slot[i].u_to_sched`` and the like), which the placer spreads along the way",
        "between a slot and the core. A prefix can also keep cells free ahead of a",
        "region's prefix (%s)." % ", ".join("``%s*``" % prefix for prefix in free) if free else
        "between a slot and the core.",
        "",
        "Two rules on the netlist leave more flip-flops free. A flip-flop stays free when",
        "its data input, its reset and its loads all name other regions. A control set",
        "(clock and LSR net) stays free in a region when fewer than 1 in %d of its" % paired_share,
        "flip-flops there are fed from the LUT of their own slice. The strict legaliser",
        "puts a flip-flop only into a tile whose other flip-flops share its clock and",
        "LSR, and the LUT-FF pairs of each set take their tiles first, so such a set",
        "could find no tile of its own in a full region and the legaliser then never",
        "returned.",
        "",
        "Regions",
        "-------",
        "",
        "The flip-flop and block RAM columns count the sites inside each rectangle.",
        "Regions overlap, so the sites of an overlap are counted in both.",
        "",
    ]
    lines += list_table(["Region", "x", "y", "Flip-flop sites", "Block RAM sites", "Bound cells"], region_rows)
    lines += [
        "``make floorplan-fit`` counts the cells that the synthesized netlist of",
        "variant A binds to each region and fails where they outnumber the sites.",
        "",
    ]
    empty = [row[0] for row in region_rows if row[4] == "0" and row[5] != "none"]
    if empty:
        lines += [
            "The regions %s contain no block RAM site, so a block RAM bound to them" % " and ".join(empty),
            "has no legal site. This is open. On commit 67dce01 each link binds two block",
            "RAMs to its link region, ``make floorplan-fit`` fails on these regions, and",
            "both the static and the heap placer were seen to run without end on a small",
            "design with one block RAM bound to a region without a site, while they",
            "finished at once with the region moved over block RAM row %d." % ebr_rows[0],
            "",
        ]
    lines += [
        "Placement",
        "---------",
        "",
        "The placement picture of the release run is committed as",
        "``runs/release_<commit>/placement_A_s1.png``, where ``<commit>`` is the commit that",
        "the release was built from (variant A, seed 1, ``make pnr`` with the settings of",
        "the Makefile). It is drawn by ``scripts/placement_png.py`` with one pixel block",
        "per tile, top side up, in the colour of the unit that holds most of the tile's",
        "cells. The scheduler is red, the SRAM controller orange, the host purple and",
        "the clock and reset unit grey. Each slot has its own colour, with its link in",
        "a lighter shade of it.",
        "",
        "Why the regions are where they are",
        "----------------------------------",
        "",
        "- The core region (scheduler, SRAM controller with the scrubber, host) spans",
        "  x %d to %d and y %d to %d. The SRAM bus has %d pins on the top side and the"
        % (core[1], core[3], core[2], core[4], sram_top),
        "  rest on side rows %d to %d, so the core sits under the top edge between" % (sram_rows[0], sram_rows[-1]),
        "  the two columns of slots.",
        "- Each link region is %d columns wide against its own side and spans the rows" % link_widths[0],
        "  of its pins with a few rows of margin. The receiver runs on the link's own",
        "  DCCA clock from the pins, and the transmitter's ODDRX1F cells are in the I/O",
        "  tiles, so the link logic stays next to its pins.",
        "- The slots fill bands from the top down on each side, in the order of their",
        "  links. Slots 0 and 4 are narrow (x %d to %d and %d to %d) because the core"
        % (narrow[0][1], narrow[0][3], narrow[1][1], narrow[1][3]),
        "  takes the middle of the top rows. Neighbouring bands overlap by a few rows,",
        "  so the placer can share the boundary.",
        "- In variant B the downlink units ``g_slot[6].u_dl`` and ``g_slot[7].u_dl`` take",
        "  the regions ``slot6`` and ``slot7``, and the regions ``link6`` and ``link7`` stay",
        "  empty. No region, pin or clock of the shell moves between the images.",
        "",
    ]
    lines += list_table(["Link", "Side", "Pin rows", "Link region", "Region rows", "Slot region"], link_rows)
    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
