# Receive routes of every link, fixed before the router runs. flow/preroute.py
# runs this file in the interpreter of the nextpnr --pre-route script.
#
# The receive cells of each link (the D xor S LUT, the two delay LUTs and the
# sampling flip-flops) sit where flow/preplace.py binds them, but in release
# runs of f0556cf the router still took a different path for their nets in
# every seed: with all cells in place, the clock arrival at link 0's rising
# sample moved by 1.1 ns between seeds 2 and 4 of variant A (1.38 ns on the
# last delay LUT to the flip-flop's clock against 0.79 ns) and the window
# hold fell to 0.39 ns. Here every arc of the five nets of each receive
# clock is routed by a shortest-delay search over the routing graph and
# bound at STRENGTH_LOCKED, which the router does not rip up, so the window
# depends on the cell sites only and is the same in every seed and in both
# images:
#
#   the D pad to the XOR and to the sampling flip-flops,
#   the S pad to the XOR,
#   the XOR to the first delay LUT and to the global clock buffer (DCCA),
#   the first delay LUT to the second,
#   the second delay LUT to the sampling flip-flops and the slot pointers.
#
# Arcs to cells that flow/preplace.py binds (the DCCA included) are routed
# first for every link, in a fixed order, so their routes do not depend on
# where the placer put the others (the slot pointers), which come after. The search keeps to the
# bounding box of source and sink widened by BOX_MARGIN tiles (a receive DCC
# takes its input from a fabric wire five tiles from its own site) and uses only
# wires and pips that no other net holds. An arc without a route stops the run.
#
# flow/rxroute_check.py, run by nextpnr --post-route, compares every fixed
# wire with the routed design and stops the run if one was ripped up.

import heapq

BOX_MARGIN = 8
DCC_BOX_MARGIN = 30
CLOCK_SUFFIX = "clk_rx_raw_LUT4_Z"
DELAY_CELLS = ("g_sample.g_delay[0].u_invert", "g_sample.g_delay[1].u_invert")


def rx_items(mapping):
    """(name, object) pairs of ctx.cells or a net's wires, whose iterators
    cannot be iterated again as a generator expression needs."""
    items = []
    for name, value in mapping:
        items.append((name, value))
    return items


def rx_fail(message):
    raise RuntimeError("rxroute: " + message)


def rx_cell_name(port_ref):
    return port_ref.cell.name if port_ref.cell is not None else None


def rx_items_list(sequence):
    items = []
    for item in sequence:
        items.append(item)
    return items


def rx_route_arc(net, tree, sink_wire, box):
    """Shortest-delay path from any wire of the tree to sink_wire, as a list of pips."""
    x0, y0, x1, y1 = box
    best = dict(tree)
    heap = [(delay, index, wire) for index, (wire, delay) in enumerate(sorted(tree.items()))]
    heapq.heapify(heap)
    came = {}
    counter = len(heap)
    while heap:
        delay, _, wire = heapq.heappop(heap)
        if delay > best.get(wire, float("inf")):
            continue
        if wire == sink_wire:
            path = []
            while wire not in tree:
                pip = came[wire]
                path.append(pip)
                wire = ctx.getPipSrcWire(pip)
            path.reverse()
            return path, delay
        for pip in ctx.getPipsDownhill(wire):
            loc = ctx.getPipLocation(pip)
            if loc.x < x0 or loc.x > x1 or loc.y < y0 or loc.y > y1:
                continue
            if not ctx.checkPipAvail(pip):
                continue
            nxt = ctx.getPipDstWire(pip)
            if nxt in tree or not ctx.checkWireAvail(nxt):
                continue
            step = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if step < best.get(nxt, float("inf")):
                best[nxt] = step
                came[nxt] = pip
                counter += 1
                heapq.heappush(heap, (step, counter, nxt))
    return None, None


def rx_start_net(net):
    driver = net.driver
    if driver.cell is None or driver.cell.bel is None:
        rx_fail("net %s has no placed driver" % net.name)
    if len(net.wires) != 0:
        rx_fail("net %s is already routed" % net.name)
    source = ctx.getBelPinWire(driver.cell.bel, driver.port)
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    return {source: 0.0}


def rx_route_users(net, tree, users, report, margin=BOX_MARGIN):
    src_loc = ctx.getBelLocation(net.driver.cell.bel)
    for cell_name, port, user in users:
        if user.cell.bel is None:
            rx_fail("%s of net %s is not placed" % (cell_name, net.name))
        sink = ctx.getBelPinWire(user.cell.bel, port)
        if sink in tree:
            report.append((net.name, cell_name, port, tree[sink]))
            continue
        dst_loc = ctx.getBelLocation(user.cell.bel)
        box = (min(src_loc.x, dst_loc.x) - margin, min(src_loc.y, dst_loc.y) - margin,
               max(src_loc.x, dst_loc.x) + margin, max(src_loc.y, dst_loc.y) + margin)
        path, delay = rx_route_arc(net, tree, sink, box)
        if path is None:
            rx_fail("no free route from %s to %s/%s" % (net.name, cell_name, port))
        for pip in path:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
            wire = ctx.getPipDstWire(pip)
            tree[wire] = tree[ctx.getPipSrcWire(pip)] + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        report.append((net.name, cell_name, port, delay))


def rx_dcc_entries(bel):
    """Free fabric entries (the CIB wires) that can reach a DCC's input."""
    count = 0
    for pip in ctx.getPipsUphill(ctx.getBelPinWire(bel, "CLKI")):
        for entry in ctx.getPipsUphill(ctx.getPipSrcWire(pip)):
            wire = ctx.getPipSrcWire(entry)
            if "CIB" in str(wire) and ctx.checkWireAvail(wire):
                count += 1
    return count


def rx_lock_all():
    cells = rx_items(ctx.cells)
    links = sorted(name[:-len(CLOCK_SUFFIX)] for name, cell in cells if name.endswith(CLOCK_SUFFIX))
    if not links:
        rx_fail("no receive clock LUT (*%s) in the design" % CLOCK_SUFFIX)
    # Phase 1 routes, link by link, the arcs to the cells that flow/preplace.py
    # binds (XOR, delay LUTs, sampling flip-flops, DCCA); phase 2 the arcs to
    # the cells the placer moves with the seed (the slot pointers), so that no
    # phase-1 route depends on the seed.
    plan = []
    for prefix in links:
        xor = ctx.cells[prefix + CLOCK_SUFFIX]
        nets = []
        for pin in ("A", "B", "C", "D"):
            port = xor.ports[pin]
            if port.net is not None and port.net.driver.cell is not None \
                    and port.net.driver.cell.type == "TRELLIS_IO":
                nets.append(port.net)
        if len(nets) != 2:
            rx_fail("%s has %d pad inputs, not 2" % (xor.name, len(nets)))
        nets.append(xor.ports["F"].net)
        for suffix in DELAY_CELLS:
            if prefix + suffix not in ctx.cells:
                rx_fail("no delay LUT %s%s" % (prefix, suffix))
            nets.append(ctx.cells[prefix + suffix].ports["F"].net)
        fixed = {prefix + CLOCK_SUFFIX, prefix + "g_global.u_dcca"} | {prefix + s for s in DELAY_CELLS} | {
            name for name, cell in cells if name.startswith(prefix + "g_sample.g_double.sample_")}
        for net in nets:
            users = sorted((user.cell.name, str(user.port), user) for user in rx_items_list(net.users))
            plan.append((prefix, net, rx_start_net(net),
                         [u for u in users if u[0] in fixed], [u for u in users if u[0] not in fixed]))
    # A DCC takes its input from the fabric through a few shared CIB wires:
    # on the left side LDCC3 (link 0) and LDCC4 (link 3) share the one at
    # X1/Y41, which is LDCC4's only one, so a shortest route of link 0 would
    # leave link 3 none. The DCC arcs are therefore routed apart, after the
    # window arcs, the DCC with the fewest free entries first, in a box wide
    # enough to reach an entry at the far end of the side (X12/Y22 for LDCC3).
    reports = {prefix: [] for prefix in links}
    dcc_arcs = []
    for prefix, net, tree, bound, free in plan:
        window = [u for u in bound if u[0] != prefix + "g_global.u_dcca"]
        rx_route_users(net, tree, window, reports[prefix])
        dcc_arcs += [(rx_dcc_entries(u[2].cell.bel), prefix, net, tree, u) for u in bound if u not in window]
    for _, prefix, net, tree, user in sorted(dcc_arcs, key=lambda arc: (arc[0], arc[1])):
        rx_route_users(net, tree, [user], reports[prefix], margin=DCC_BOX_MARGIN)
    for prefix, net, tree, bound, free in plan:
        rx_route_users(net, tree, free, reports[prefix])
    locked = {}
    for prefix, net, _, _, _ in plan:
        locked[net.name] = {str(wire): str(pip_map.pip) for wire, pip_map in rx_items(net.wires)}
    for prefix in links:
        for net_name, cell_name, port, delay in reports[prefix]:
            print("rxroute: %-40s -> %-70s %-4s %.3f ns" % (net_name[-40:], cell_name[-70:], port, delay))
        print("rxroute: receive routes of %s fixed, %d arcs" % (prefix or "the link", len(reports[prefix])))
    return locked


RX_LOCKED = rx_lock_all()
