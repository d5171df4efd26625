import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sta_report.py"
CASES = ROOT / "tests" / "cases"


def run(tmp_path, *options, sdf=None, log=None):
    command = [sys.executable, str(SCRIPT), "--routed", str(CASES / "sta_pair.json"),
               "--sdf", str(sdf or CASES / "sta_pair.sdf"), "--log", str(log or CASES / "sta_pair.log"),
               "--report", str(tmp_path / "sta.md"), "--tsv", str(tmp_path / "sta.tsv"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def failing(tmp_path):
    with open(tmp_path / "sta.tsv", newline="") as handle:
        return {(row["endpoint"], row["pin"]): row for row in csv.DictReader(handle, delimiter="\t")}


def edited_sdf(tmp_path, change):
    text = (CASES / "sta_pair.sdf").read_text()
    path = tmp_path / "edited.sdf"
    path.write_text(change(text))
    return path


# KNOWN SLACK
def test_slack_from_lpf_period(tmp_path):
    result = run(tmp_path, "--lpf", str(CASES / "sta_pair.lpf"))
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "sta.md").read_text()
    assert "| clk | LPF port | 100.00 | 3 | 0 | 6.000 | 0.00 | 250.00 | 250.00 |" in report
    assert failing(tmp_path) == {}


def test_failing_endpoints_and_groups(tmp_path):
    result = run(tmp_path, "--clock", "clk=500")
    assert result.returncode == 0, result.stderr
    rows = failing(tmp_path)
    assert set(rows) == {("u_clkrst.rst_sync_TRELLIS_FF_Q", "DI"),
                         ("g_slot[2].g_link.u_slot.u_port.q_TRELLIS_FF_Q", "DI")}

    # 0.4 clock to Q, 1.0 route, 0.2 LUT, 0.5 route and 0.1 setup against 2 ns
    row = rows[("g_slot[2].g_link.u_slot.u_port.q_TRELLIS_FF_Q", "DI")]
    assert (row["slack_ps"], row["arrival_ps"], row["required_ps"]) == ("-200", "2100", "1900")
    assert (row["source_unit"], row["sink_unit"], row["reset"], row["regions"]) == \
        ("u_clkrst", "g_slot[2].g_link.u_slot.u_port", "reset register", "core>slot")
    row = rows[("u_clkrst.rst_sync_TRELLIS_FF_Q", "DI")]
    assert (row["slack_ps"], row["longest_route_net"], row["longest_route_ps"]) == \
        ("-2000", "g_slot[2].g_link.u_slot.u_port.q", "3200")
    assert "## clk: 2 failing endpoints in 2 groups" in (tmp_path / "sta.md").read_text()


# BAD INPUT
def test_missing_timing_checks(tmp_path):
    sdf = edited_sdf(tmp_path, lambda text: "\n".join(l for l in text.splitlines() if "SETUPHOLD" not in l))
    result = run(tmp_path, sdf=sdf)
    assert result.returncode != 0
    assert "no TIMINGCHECK entries" in result.stderr


def test_unparsed_line(tmp_path):
    sdf = edited_sdf(tmp_path, lambda text: text.replace("(IOPATH A F", "(COND X (IOPATH A F", 1))
    result = run(tmp_path, sdf=sdf)
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_unknown_clock(tmp_path):
    result = run(tmp_path, "--clock", "clk_core=90")
    assert result.returncode != 0
    assert "clock clk_core drives no register" in result.stderr


def test_fmax_disagrees_with_log(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text((CASES / "sta_pair.log").read_text().replace("250.00 MHz (PASS", "256.41 MHz (PASS"))
    result = run(tmp_path, log=log)
    assert result.returncode == 1
    assert "MISMATCH clk: Fmax 250.00 MHz here, 256.41 MHz in the nextpnr log" in result.stderr


def test_missing_log(tmp_path):
    result = run(tmp_path, log=tmp_path / "absent.log")
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def path_log(tmp_path, total_ns):
    # a Max frequency line without the skew, and a critical path report with it
    text = (CASES / "sta_pair.log").read_text().replace("250.00 MHz (PASS", "320.00 MHz (PASS")
    text += ("Info: Critical path report for clock '$glbnet$clk$TRELLIS_IO_IN' (posedge -> posedge):\n"
             "Info:       type curr  total name\n"
             "Info:   clk-skew  0.80  0.80 Net $glbnet$clk$TRELLIS_IO_IN (1,1) -> (2,1)\n"
             "Info:   clk-to-q  0.40  1.20 Source a.Q\n"
             "Info:    routing  %.2f  %.2f Net a (1,1) -> (2,1)\n"
             "Info: 0.40 ns logic, %.2f ns routing\n" % (total_ns - 1.20, total_ns, total_ns - 1.20))
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    return log


def test_fmax_from_critical_path(tmp_path):
    result = run(tmp_path, log=path_log(tmp_path, 4.00))
    assert result.returncode == 0, result.stderr
    assert "PATH clk: Fmax 250.00 MHz here and 250.00 MHz from nextpnr's critical path" in \
        (tmp_path / "sta.md").read_text()


def test_fmax_above_critical_path(tmp_path):
    result = run(tmp_path, log=path_log(tmp_path, 4.50))
    assert result.returncode == 1
    assert "MISMATCH clk: Fmax 250.00 MHz here, 320.00 MHz in the nextpnr log" in result.stderr
