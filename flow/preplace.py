# nextpnr-ecp5 --pre-place script: floorplan regions shared by both variants.
# PLC tiles of the LFE5U-85F span x 1 to 124 and y 1 to 93. The SRAM pins sit on
# the top side and the upper side rows, links 0 to 3 on the left side and links 4
# to 7 on the right (flow/pinplan.py).

import os
import re

# REGIONS
# name: (x0, y0, x1, y1), inclusive tile coordinates. Slot regions overlap their
# neighbours by a few rows, so the placer can share the boundary.
REGIONS = {
    "core": (26, 1, 99, 45),   # scheduler, SRAM controller, scrubber, host
}

SLOT_BANDS = [(1, 44), (40, 62), (60, 80), (76, 93)]   # rows of slots 0 to 3 and 4 to 7
LINK_BANDS = [(27, 47), (45, 63), (72, 90), (80, 93)]   # rows around each link's pins, each with a block RAM row
for slot in range(8):
    low, high = SLOT_BANDS[slot % 4]
    link_low, link_high = LINK_BANDS[slot % 4]
    left = slot < 4
    if slot % 4 == 0:
        x0, x1 = (1, 29) if left else (96, 124)
    else:
        x0, x1 = (1, 62) if left else (63, 124)
    REGIONS["slot%d" % slot] = (x0, low, x1, high)
    REGIONS["link%d" % slot] = (1, link_low, 18, link_high) if left else (107, link_low, 124, link_high)

# CELL TO REGION
# The first matching prefix of the flattened cell name wins. The register
# stages of the slot interface (g_slot[i].u_to_sched and the like) stay free, so
# the placer spreads them along the way between a slot and the core. The SRAM
# test engine stays free as well: bound to the core it filled the region so far
# that the strict legaliser of variant A seed 1 found no site for a cluster and
# never returned (stopped after 30 minutes at d83a0a2).
PREFIXES = [("u_sram.u_test.", None), ("u_sched.", "core"), ("u_sram.", "core"), ("u_host.", "core")]
for slot in range(8):
    PREFIXES.append(("g_slot[%d].u_link." % slot, "link%d" % slot))
    PREFIXES.append(("g_slot[%d].u_slot." % slot, "slot%d" % slot))
    PREFIXES.append(("g_slot[%d].u_dl." % slot, "slot%d" % slot))

# Only flip-flops and block RAMs are constrained. Their names come from the
# registers and memories of the RTL, while LUTs, carry chains and distributed
# RAM slices can carry the name of a net from another unit and belong to
# clusters that the legaliser must keep whole. They follow their flip-flops.
CONSTRAINED_TYPES = ("TRELLIS_FF", "DP16KD")


def region_of(name):
    name = name.replace("\\", "").replace(".g_link.", ".").replace(".g_downlink.", ".")
    for prefix, region in PREFIXES:
        if name.startswith(prefix):
            return region
    return None


for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# A flip-flop is named after a net, and a net after any cell on it, so a
# register of one slot can carry the name of another. Bound to the wrong side
# of the device it pulls its LUTs along (slot 2's port logic went to slot 4 in
# the variant B runs of 5a78e36), so a flip-flop is bound only where its data
# input, its reset or one of its loads agrees with the region of its name, or
# where none of them names a region.
FANOUT_LIMIT = 32


def neighbour_regions(cell):
    regions = set()
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name == "CLK":
            continue
        if str(port.type).endswith("PORT_OUT"):
            users = list(net.users)
            if len(users) <= FANOUT_LIMIT:
                regions.update(region_of(user.cell.name) for user in users if user.cell is not None)
        elif net.driver.cell is not None:
            regions.add(region_of(net.driver.cell.name))
    regions.discard(None)
    return regions


# CONTROL SETS
# The strict legaliser puts a flip-flop only into a tile whose other
# flip-flops share its clock and LSR, and it never moves them. A flip-flop fed
# on M is a cell of its own and is legalised after every LUT-FF pair, by which
# time the pairs of each control set have taken the tiles of their region. A
# set with few pairs then finds no tile of its own in a full region, and the
# legaliser never returns (A seed 3 and B seed 4 of 91ac872, A seed 4 of
# f6fea18). A set whose pairs are fewer than a quarter of its flip-flops in a
# region is therefore left free, and the legaliser places it near the spot the
# analytic placement chose, which does not see the regions.
PAIRED_SHARE = 4


def control_set(cell):
    clock = reset = None
    paired = True
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if port_name == "CLK":
            clock = port.net.name
        elif port_name == "LSR":
            reset = port.net.name
        elif port_name == "M":
            paired = False
    return (clock, reset), paired


bound = []
freed = []
for cell_name, cell in ctx.cells:
    if cell.type not in CONSTRAINED_TYPES:
        continue
    region = region_of(cell_name)
    if region is None:
        continue
    if cell.type == "TRELLIS_FF":
        around = neighbour_regions(cell)
        if around and region not in around:
            freed.append("%s (%s, connected to %s)" % (cell_name, region, " ".join(sorted(around))))
            continue
    bound.append((cell_name, region))

set_size = {}
set_pairs = {}
for cell_name, region in bound:
    cell = ctx.cells[cell_name]
    if cell.type == "TRELLIS_FF":
        key, paired = control_set(cell)
        set_size[region, key] = set_size.get((region, key), 0) + 1
        set_pairs[region, key] = set_pairs.get((region, key), 0) + int(paired)

counts = {}
unpaired = []
# Read by flow/preroute.py, which runs in the same interpreter after placement.
REGION_OF_CELL = {}
for cell_name, region in bound:
    cell = ctx.cells[cell_name]
    if cell.type == "TRELLIS_FF":
        key, _ = control_set(cell)
        size, pairs = set_size[region, key], set_pairs[region, key]
        if PAIRED_SHARE * pairs < size:
            unpaired.append("%s (%s, control set of %d flip-flops with %d pairs)" % (cell_name, region, size, pairs))
            continue
    ctx.constrainCellToRegion(cell_name, region)
    REGION_OF_CELL[cell_name] = region
    counts[region] = counts.get(region, 0) + 1

for region in sorted(counts):
    print("preplace: %d cells in region %s" % (counts[region], region))
print("preplace: %d flip-flops left free, their connections name other regions" % len(freed))
for line in freed:
    print("preplace: free %s" % line)
print("preplace: %d flip-flops left free, their control sets have few LUT-FF pairs" % len(unpaired))
for line in unpaired:
    print("preplace: free %s" % line)

# CLOCK BUFFERS
# The four global buffers of the shell and every receive DCCA take fixed DCCs,
# so both variants put each clock on the same buffer and the shell check can
# compare them. The global buffers take the DCCs that nextpnr chose for variant
# A with PLL 1 in the upper left corner (86de54e), and the receive DCCAs those
# of release 1.1, whose receive windows held on four seeds. A receive DCCA
# stays on its own link's side, because the route from D xor S to a DCC across
# the device sets the hand-over of the receive window (check_rx_window.py).
SHELL_DCCS = {
    "$gbuf$clk_core": "X67/Y0/TDCC2",
    "$gbuf$clk_sram_out": "X67/Y0/TDCC7",
    "$gbuf$spi_sck$TRELLIS_IO_IN": "X3/Y46/LDCC5",
    "$gbuf$clk_link": "X3/Y46/LDCC8",
}
RECEIVE_DCCS = ["X3/Y46/LDCC3", "X3/Y46/LDCC1", "X3/Y46/LDCC0", "X3/Y46/LDCC4",
                "X123/Y46/RDCC0", "X123/Y46/RDCC1", "X123/Y46/RDCC2", "X123/Y46/RDCC3"]

# An empty design (the floorplan note's generator) has no buffers to bind.
design_empty = True
for _ in ctx.cells:
    design_empty = False
    break
# The one-link design of SWB_WINDOW_LINK (below) has only its receive DCCA,
# and the eight-link design (SWB_WINDOW_LINK=all) only theirs.
window_design = "SWB_WINDOW_LINK" in os.environ
window_all = os.environ.get("SWB_WINDOW_LINK") == "all"


def window_prefix(slot):
    return "g_link[%d].u_window.u_link_io." % slot if window_all else "u_link_io."

missing = [name for name in SHELL_DCCS if name not in ctx.cells]
if missing and not design_empty and not window_design:
    raise RuntimeError("preplace: no global buffer " + ", ".join(missing))
dcc_sites = {} if design_empty or window_design else dict(SHELL_DCCS)
for slot in range(8):
    cell_name = "g_slot[%d].g_link.u_link_io.g_global.u_dcca" % slot
    if cell_name in ctx.cells:
        dcc_sites[cell_name] = RECEIVE_DCCS[slot]
if window_design:
    for slot in range(8) if window_all else [int(os.environ["SWB_WINDOW_LINK"])]:
        dcc_sites[window_prefix(slot) + "g_global.u_dcca"] = RECEIVE_DCCS[slot]

for cell_name in dcc_sites:
    if ctx.cells[cell_name].bel is not None:
        ctx.unbindBel(ctx.cells[cell_name].bel)
for cell_name, bel in dcc_sites.items():
    if window_design and not ctx.checkBelAvail(bel):
        # the one-link design's own clocks may hold the DCC: move them on
        other = ctx.getBoundBelCell(bel)
        ctx.unbindBel(bel)
        for spare in ctx.getBels():
            if ctx.getBelType(spare) == ctx.getBelType(bel) and spare not in dcc_sites.values() \
                    and ctx.checkBelAvail(spare):
                ctx.bindBel(spare, other, STRENGTH_USER)
                break
    if not ctx.checkBelAvail(bel):
        raise RuntimeError("preplace: DCC %s for %s is taken" % (bel, cell_name))
    ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
    print("preplace: %s at %s" % (cell_name, bel))

# RECEIVE CELLS
# The sampling window of each link is set by the routes from its D and S pins
# through the XOR and the delay LUTs to the sampling flip-flops, and by the
# hand-over to clk_rx. Left to the placer these moved with every seed, and in
# the full run of f1c3610 one link of A seed 1 and one of B seed 2 sampled
# 0.04 and 0.09 ns past the end of the bit. Each link's cells are fixed where
# the run with its largest smallest margin put them, the same in both images.
# The table below is printed by flow/receive_cells.py from the routed runs of
# that full run (runs/release_f1c3610902), which had one sampling flip-flop
# per edge, so it names the first of each pair.
RECEIVE_CELLS = {
    0: {"clk_rx_raw_LUT4_Z": "X4/Y39/SLICED.K0",
        "g_sample.g_delay[0].u_invert": "X4/Y40/SLICEC.K0",
        "g_sample.g_delay[1].u_invert": "X5/Y39/SLICED.K0",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X9/Y38/SLICEA.FF0",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X2/Y42/SLICEA.FF0"},  # pnr_A_s2, smallest margin 1.44 ns
    1: {"clk_rx_raw_LUT4_Z": "X2/Y53/SLICEA.K1",
        "g_sample.g_delay[0].u_invert": "X6/Y53/SLICEC.K0",
        "g_sample.g_delay[1].u_invert": "X7/Y53/SLICEC.K1",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X10/Y54/SLICED.FF0",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X10/Y53/SLICEB.FF1"},  # pnr_A_s2, smallest margin 1.48 ns
    2: {"clk_rx_raw_LUT4_Z": "X2/Y84/SLICED.K0",
        "g_sample.g_delay[0].u_invert": "X6/Y75/SLICEA.K1",
        "g_sample.g_delay[1].u_invert": "X7/Y75/SLICEA.K0",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X7/Y72/SLICED.FF1",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X7/Y71/SLICEB.FF0"},  # pnr_A_s2, smallest margin 1.62 ns
    3: {"clk_rx_raw_LUT4_Z": "X2/Y88/SLICEA.K1",
        "g_sample.g_delay[0].u_invert": "X2/Y88/SLICEC.K1",
        "g_sample.g_delay[1].u_invert": "X2/Y88/SLICED.K1",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X4/Y91/SLICED.FF1",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X4/Y93/SLICEA.FF0"},  # pnr_A_s4, smallest margin 0.93 ns
    4: {"clk_rx_raw_LUT4_Z": "X123/Y41/SLICEB.K1",
        "g_sample.g_delay[0].u_invert": "X123/Y41/SLICED.K0",
        "g_sample.g_delay[1].u_invert": "X123/Y41/SLICED.K1",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X122/Y42/SLICEA.FF0",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X123/Y40/SLICEB.FF1"},  # pnr_A_s3, smallest margin 1.59 ns
    5: {"clk_rx_raw_LUT4_Z": "X123/Y51/SLICEC.K0",
        "g_sample.g_delay[0].u_invert": "X119/Y49/SLICEA.K1",
        "g_sample.g_delay[1].u_invert": "X116/Y49/SLICED.K1",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X114/Y49/SLICEC.FF0",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X115/Y49/SLICEA.FF0"},  # pnr_B_s1, smallest margin 1.50 ns
    6: {"clk_rx_raw_LUT4_Z": "X124/Y80/SLICED.K1",
        "g_sample.g_delay[0].u_invert": "X121/Y80/SLICEB.K0",
        "g_sample.g_delay[1].u_invert": "X121/Y80/SLICED.K1",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X119/Y71/SLICEB.FF1",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X121/Y71/SLICEB.FF0"},  # pnr_A_s1, smallest margin 1.34 ns
    7: {"clk_rx_raw_LUT4_Z": "X124/Y92/SLICED.K1",
        "g_sample.g_delay[0].u_invert": "X124/Y91/SLICED.K1",
        "g_sample.g_delay[1].u_invert": "X124/Y91/SLICED.K0",
        "g_sample.g_double.sample_fall_TRELLIS_FF_Q": "X111/Y89/SLICED.FF1",
        "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "X121/Y93/SLICEC.FF1"},  # pnr_A_s2, smallest margin 1.13 ns
}

# The second flip-flop of each sampling pair has the other enable, so it
# cannot share the slice of the first. Unless the table names it, it takes the
# nearest free slice of the first one's tile or of the tiles beside it. The
# take flip-flops and the slot pointers are left to the placer, since their
# paths span one or two bits.
SECOND_SAMPLES = {"g_sample.g_double.sample_fall_TRELLIS_FF_Q": "g_sample.g_double.sample_fall_TRELLIS_FF_Q_1",
                  "g_sample.g_double.sample_rise_TRELLIS_FF_Q": "g_sample.g_double.sample_rise_TRELLIS_FF_Q_1"}


def bind_beside(cell_name, first_bel):
    x, y, slice_name = re.match(r"X(\d+)/Y(\d+)/SLICE([A-D])\.FF[01]", first_bel).groups()
    tiles = sorted(((x0, y0) for x0 in range(int(x) - 1, int(x) + 2) for y0 in range(int(y) - 1, int(y) + 2)),
                   key=lambda tile: abs(tile[0] - int(x)) + abs(tile[1] - int(y)))
    for x0, y0 in tiles:
        for letter in "ABCD":
            if (x0, y0, letter) == (int(x), int(y), slice_name):
                continue
            for ff in ("FF0", "FF1"):
                bel = "X%d/Y%d/SLICE%s.%s" % (x0, y0, letter, ff)
                try:
                    free = ctx.checkBelAvail(bel)
                except (IndexError, KeyError, RuntimeError, ValueError):
                    free = False
                if not free:
                    continue
                ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False):
                    return bel
                ctx.unbindBel(bel)
    raise RuntimeError("preplace: no free slice beside %s for %s" % (first_bel, cell_name))


# SWB_WINDOW_LINK=n binds link n's receive cells in the design of
# flow/swb_link_window.v, whose one link is u_link_io on link n's pins
# (make link-window LINK_NUMBER=n), and SWB_WINDOW_LINK=all those of every
# link in flow/swb_link_window8.v (make link-window-all).
WINDOW_LINK = os.environ.get("SWB_WINDOW_LINK")
for slot, bels in RECEIVE_CELLS.items():
    prefix = "g_slot[%d].g_link.u_link_io." % slot
    if WINDOW_LINK is not None:
        if not window_all and slot != int(WINDOW_LINK):
            continue
        prefix = window_prefix(slot)
    if prefix + "g_global.u_dcca" not in ctx.cells:
        continue
    for suffix, bel in bels.items():
        cell_name = prefix + suffix
        if cell_name not in ctx.cells:
            raise RuntimeError("preplace: no receive cell %s" % cell_name)
        if not ctx.checkBelAvail(bel):
            raise RuntimeError("preplace: %s for %s is taken" % (bel, cell_name))
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
    for first, second in SECOND_SAMPLES.items():
        if first in bels and second not in bels:
            cell_name = prefix + second
            if cell_name not in ctx.cells:
                raise RuntimeError("preplace: no receive cell %s" % cell_name)
            print("preplace: %s at %s" % (cell_name, bind_beside(cell_name, bels[first])))
    print("preplace: receive cells of link %d fixed" % slot)

# BLOCK RAM SITES
# A block RAM bound to a region without a free site holds the legaliser
# forever, so the sites are counted here and a short region stops the run.
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        for name, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[name] = sites.get(name, 0) + 1
needed = {}
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD":
        region = region_of(cell_name)
        if region is not None:
            needed[region] = needed.get(region, 0) + 1
short = ["%s needs %d block RAMs and has %d sites" % (name, count, sites.get(name, 0))
         for name, count in sorted(needed.items()) if count > sites.get(name, 0)]
if short:
    raise RuntimeError("preplace: " + ", ".join(short))
