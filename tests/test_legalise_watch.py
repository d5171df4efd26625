import os
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WATCH = ROOT / "flow" / "legalise_watch.sh"


def start_run(tmp_path, last_line, seconds):
    log = tmp_path / "nextpnr.log"
    script = tmp_path / "run.sh"
    script.write_text("printf 'Info: placing\\n%s\\n' >> %s\nsleep %d\n" % (last_line, log, seconds))
    return subprocess.Popen(["sh", str(script)]), log


def watch(run, log, limit):
    env = dict(os.environ, LEGALISE_LIMIT=str(limit), LEGALISE_POLL="1")
    return subprocess.Popen(["sh", str(WATCH), str(run.pid), str(log)], env=env)


def test_stops_a_run_left_in_strict_legalisation(tmp_path):
    run, log = start_run(tmp_path, "Info: Strict legalising 69582 cells...", 120)
    watcher = watch(run, log, 2)
    started = time.time()
    run.wait(timeout=30)
    watcher.wait(timeout=30)
    assert time.time() - started < 30
    assert log.read_text().splitlines()[-1].startswith("ERROR: strict legalisation stopped by flow/legalise_watch.sh")


def test_leaves_a_run_in_another_step(tmp_path):
    run, log = start_run(tmp_path, "Info: Routing..", 4)
    watcher = watch(run, log, 2)
    assert run.wait(timeout=30) == 0
    watcher.wait(timeout=30)
    assert "ERROR" not in log.read_text()


def test_leaves_a_short_legalisation(tmp_path):
    run, log = start_run(tmp_path, "Info: Strict legalising 378 cells...", 3)
    watcher = watch(run, log, 60)
    assert run.wait(timeout=30) == 0
    watcher.wait(timeout=30)
    assert "ERROR" not in log.read_text()
