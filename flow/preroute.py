# nextpnr-ecp5 --pre-route script: every flip-flop that flow/preplace.py bound
# to a region ends inside it.
#
# The static placer's legaliser leaves a bound flip-flop outside its region
# when the region has no free and compatible slice near the spot the analytic
# placement chose: in the runs of b9d13e9 and 7e94edf variant B seed 4 put
# u_sched.g_channel[1].u_rq.push three tiles below the core region, and up to
# five flip-flops a run one or two tiles out. The shell check fails on the
# first, because a shell cell outside the shell's region breaks the promise
# that both images share the shell's regions. This script runs after placement
# and before routing, in the interpreter that ran flow/preplace.py. It moves
# each such flip-flop to the nearest free flip-flop site inside its region
# whose slice stays valid (same clock, set/reset and enable), so the router
# and the timing report see the moved cell.
#
# SWB_PREROUTE_TEST=x0,y0,x1,y1 replaces every region by that rectangle, which
# moves every bound flip-flop of a small design: the script's own test
# (tests/test_preroute.py runs it on a small design).

import os


def fail(message):
    raise RuntimeError("preroute: " + message)


if "REGION_OF_CELL" not in globals() or "REGIONS" not in globals():
    fail("no region table from flow/preplace.py in this interpreter")

regions = dict(REGIONS)
test_box = os.environ.get("SWB_PREROUTE_TEST")
if test_box:
    box = tuple(int(v) for v in test_box.split(","))
    if len(box) != 4:
        fail("SWB_PREROUTE_TEST needs x0,y0,x1,y1")
    regions = {name: box for name in regions}


def inside(loc, box):
    x0, y0, x1, y1 = box
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


# Free flip-flop sites by region, searched nearest first for each cell.
ff_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    loc = ctx.getBelLocation(bel)
    for name, box in regions.items():
        if inside(loc, box):
            ff_sites.setdefault(name, []).append((loc.x, loc.y, bel))

outside = []
for cell_name, region in sorted(REGION_OF_CELL.items()):
    cell = ctx.cells[cell_name]
    if cell.bel is None:
        fail("%s is not placed" % cell_name)
    loc = ctx.getBelLocation(cell.bel)
    if not inside(loc, regions[region]):
        if cell.type != "TRELLIS_FF":
            fail("%s (%s) at %s is outside region %s and is not a flip-flop"
                 % (cell_name, cell.type, cell.bel, region))
        outside.append((cell_name, region, loc.x, loc.y))

# A flip-flop fed on its DI pin takes its data from the LUT of the same slice
# position (F0 to FF0, F1 to FF1), so it moves with that LUT. One fed on M
# takes general routing and moves alone. A DI driver that is not a plain LUT
# (a carry or RAM slice) stops the run.
PAIR_MODES = (None, "LOGIC")


def di_driver(cell):
    port = None
    for port_name, candidate in cell.ports:
        if port_name == "DI":
            port = candidate
    if port is None or port.net is None:
        return None
    driver = port.net.driver.cell
    if driver is None or driver.type != "TRELLIS_COMB":
        fail("%s has DI from %s, not from a LUT" % (cell.name, driver.type if driver else "no cell"))
    mode = None
    for key, value in driver.params:
        if key == "MODE":
            mode = str(value)
    if mode not in PAIR_MODES:
        fail("%s has DI from %s in mode %s, which cannot move" % (cell.name, driver.name, mode))
    if driver.bel is None or driver.bel != cell.bel.replace(".FF", ".K"):
        fail("%s at %s has DI from %s at %s, not its slice partner"
             % (cell.name, cell.bel, driver.name, driver.bel))
    return driver


def try_site(cells_and_bels):
    bound = []
    for cell, bel in cells_and_bels:
        if not ctx.checkBelAvail(bel):
            break
        ctx.bindBel(bel, cell, STRENGTH_USER)
        bound.append(bel)
    if len(bound) == len(cells_and_bels) and all(ctx.isBelLocationValid(bel, False) for bel in bound):
        return True
    for bel in bound:
        ctx.unbindBel(bel)
    return False


moved = 0
for cell_name, region, x, y in outside:
    cell = ctx.cells[cell_name]
    lut = di_driver(cell)
    group = [cell] + ([lut] if lut is not None else [])
    old = [(c, c.bel) for c in group]
    sites = sorted(ff_sites.get(region, []), key=lambda s: abs(s[0] - x) + abs(s[1] - y))
    for c, bel in old:
        ctx.unbindBel(bel)
    new = None
    for _, _, bel in sites:
        plan = [(cell, bel)] + ([(lut, bel.replace(".FF", ".K"))] if lut is not None else [])
        if try_site(plan):
            new = plan
            break
    if new is None:
        for c, bel in old:
            ctx.bindBel(bel, c, STRENGTH_USER)
        fail("no valid free flip-flop site in region %s for %s" % (region, cell_name))
    moved += 1
    print("preroute: moved %s from %s, outside region %s, to %s%s"
          % (cell_name, old[0][1], region, new[0][1],
             " with its LUT %s" % lut.name if lut is not None else ""))

# Every bound cell is now inside its region, or the run stops.
for cell_name, region in REGION_OF_CELL.items():
    bel = ctx.cells[cell_name].bel
    if bel is None or not inside(ctx.getBelLocation(bel), regions[region]):
        fail("%s is still outside region %s" % (cell_name, region))
print("preroute: %d of %d bound cells were outside their regions and were moved"
      % (moved, len(REGION_OF_CELL)))

# RECEIVE ROUTES
# The receive nets of every link are routed here and fixed (flow/rxroute.py,
# found from the working folder, which is the checkout in every flow). The
# script's own test runs elsewhere on a design without links, and leaves them.
if test_box:
    print("preroute: SWB_PREROUTE_TEST is set, receive routes left to the router")
else:
    exec(open("flow/rxroute.py").read())
