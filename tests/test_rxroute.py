"""Fixed receive routes (flow/rxroute.py) on the one-link design of
make link-window: two seeds give the same routes and the same receive window,
the post-route check passes on them, and it stops a run whose fixed route no
longer matches the routed design. A missing yosys or nextpnr-ecp5 fails."""
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


def window(build, seed):
    result = subprocess.run(["make", "--no-print-directory", "link-window", "BUILD=%s" % build,
                             "LINK_NUMBER=0", "LINK_SEED=%d" % seed],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    stdout = (Path(build) / "link" / "window" / "stdout.txt")
    log = stdout.read_text() if stdout.exists() else ""
    return result, log


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5", "make"):
        assert shutil.which(tool), "%s is not installed" % tool
    folders = [tmp_path_factory.mktemp("rx_s%d" % seed) for seed in (1, 2)]
    return [(folder,) + window(folder, seed) for folder, seed in zip(folders, (1, 2))]


def test_routes_and_window_equal_on_two_seeds(runs):
    routes = []
    windows = []
    for folder, result, log in runs:
        assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-2000:]
        assert "rxroute_check: 5 receive nets routed as fixed" in log
        fixed = [line for line in log.splitlines() if line.startswith("rxroute: ")]
        # every arc of the bound cells; the slot pointers move with the seed
        bound = [line for line in fixed if "slot_" not in line]
        assert len(bound) >= 12, "\n".join(fixed)
        routes.append(bound)
        match = re.search(r"window setup +([-\d.]+) hold +([-\d.]+)", result.stdout)
        assert match, result.stdout[-2000:]
        windows.append(match.groups())
    assert routes[0] == routes[1]
    assert windows[0] == windows[1]


def test_check_stops_a_changed_route(runs, tmp_path):
    folder = runs[0][0]
    netlist = folder / "link" / "window" / "window.json"
    lpf = folder / "link" / "window" / "window.lpf"
    tamper = tmp_path / "tamper.py"
    tamper.write_text(
        "name = sorted(RX_LOCKED)[0]\n"
        "wire = sorted(RX_LOCKED[name])[-1]\n"
        "RX_LOCKED[name][wire] = 'a pip the router did not take'\n"
        "exec(open('flow/rxroute_check.py').read())\n")
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--placer", "static",
         "--timing-allow-fail", "--json", str(netlist), "--lpf", str(lpf),
         "--pre-place", "flow/preplace.py", "--pre-route", "flow/preroute.py", "--post-route", str(tamper)],
        cwd=ROOT, env=dict(os.environ, SWB_WINDOW_LINK="0"), capture_output=True, text=True, timeout=900)
    out = result.stdout + result.stderr
    assert result.returncode != 0
    assert "rxroute_check: receive routes changed by the router" in out, out[-3000:]
