# nextpnr-ecp5 --post-route script: every receive route that flow/rxroute.py
# fixed before routing is still there, wire for wire and pip for pip.
# A route that the router ripped up and laid again stops the run, since the
# receive window of that link would then depend on the seed.

if "RX_LOCKED" not in globals():
    raise RuntimeError("rxroute_check: no fixed receive routes from flow/rxroute.py in this interpreter")

changed = []
for net_name, wires in sorted(RX_LOCKED.items()):
    now = {str(wire): str(pip_map.pip) for wire, pip_map in rx_items(ctx.nets[net_name].wires)}
    if now != wires:
        changed.append("%s (%d wires fixed, %d routed, %d differ)"
                       % (net_name, len(wires), len(now), len(set(wires.items()) ^ set(now.items()))))
if changed:
    raise RuntimeError("rxroute_check: receive routes changed by the router: " + "; ".join(changed))
print("rxroute_check: %d receive nets routed as fixed" % len(RX_LOCKED))
