# nextpnr-ecp5 --pre-place script: floorplan regions shared by both variants.
# Grid of the LFE5U-85F: x 0 to 125, y 0 to 94. Links 0 to 3 have their pins on
# the left side and links 4 to 7 on the right (flow/pinplan.py).

# REGIONS
# name: (x0, y0, x1, y1), inclusive tile coordinates
REGIONS = {
    "core":   (36, 2, 90, 40),     # scheduler, SRAM controller, host, under the SRAM pins
}

# Link and slot rows follow their pins: links on rows 35-38, 53-56, 83-86 and
# 89-92 of each side.
SLOT_ROWS = [(24, 46), (44, 66), (66, 80), (80, 93)]
for slot in range(8):
    low, high = SLOT_ROWS[slot % 4]
    if slot < 4:
        REGIONS["link%d" % slot] = (2, low, 22, high)
        REGIONS["slot%d" % slot] = (2, low - 4, 44, high)
    else:
        REGIONS["link%d" % slot] = (103, low, 123, high)
        REGIONS["slot%d" % slot] = (81, low - 4, 123, high)

# CELL TO REGION
# The first matching prefix of the flattened cell name wins.
PREFIXES = [("u_sched.", "core"), ("u_sram.u_core", "core"), ("u_host.", "core")]
for slot in range(8):
    PREFIXES.append(("g_slot[%d].g_link.u_link." % slot, "link%d" % slot))
    PREFIXES.append(("g_slot[%d].g_link.u_slot." % slot, "slot%d" % slot))
    PREFIXES.append(("g_slot[%d].g_downlink.u_dl." % slot, "slot%d" % slot))

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {}
for cell_name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"):
        continue
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] = counts.get(region, 0) + 1
            break

for region in sorted(counts):
    print("preplace: %d cells in region %s" % (counts[region], region))
