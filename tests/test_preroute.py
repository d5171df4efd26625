"""flow/preroute.py on a small design: SWB_PREROUTE_TEST moves the region far
from where the placer put every flip-flop, so the script must move all sixteen
(eight with their LUTs) and the design must still route; a region too small
for them must stop the run. A missing yosys or nextpnr-ecp5 fails the test."""
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), "%s is not installed" % tool
    folder = tmp_path_factory.mktemp("preroute")
    json_path = folder / "small.json"
    subprocess.run(["yosys", "-q", "-p", "synth_ecp5 -nowidelut -top preroute_small -json %s" % json_path,
                    str(CASES / "preroute_small.v")], check=True)
    return folder, json_path


def run_pnr(folder, json_path, box):
    env = dict(os.environ, SWB_PREROUTE_TEST=box)
    return subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", str(json_path), "--placer", "static",
         "--out-of-context", "--pre-place", str(CASES / "preroute_small_preplace.py"),
         "--pre-route", str(ROOT / "flow" / "preroute.py"), "--write", str(folder / "routed.json")],
        cwd=folder, env=env, capture_output=True, text=True, timeout=300)


def test_moves_every_flip_flop_into_the_region(netlist):
    folder, json_path = netlist
    result = run_pnr(folder, json_path, "10,60,12,62")
    out = result.stdout + result.stderr
    assert result.returncode == 0, out[-3000:]
    moves = re.findall(r"preroute: moved (\S+) from \S+, outside region box, to X(\d+)/Y(\d+)/\S+( with its LUT)?", out)
    assert len(moves) == 16, out[-3000:]
    assert sum(1 for move in moves if move[3]) == 8
    assert all(10 <= int(x) <= 12 and 60 <= int(y) <= 62 for _, x, y, _ in moves)
    assert "preroute: 16 of 16 bound cells were outside their regions and were moved" in out
    assert "Routing complete" in out or "Max frequency" in out.split("preroute: 16 of 16")[1]


def test_stops_when_the_region_has_no_room(netlist):
    folder, json_path = netlist
    # One tile holds eight flip-flops, not sixteen.
    result = run_pnr(folder, json_path, "10,60,10,60")
    out = result.stdout + result.stderr
    assert result.returncode != 0
    assert "preroute: no valid free flip-flop site in region box" in out
