import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "timing_triage.py"
LEVELS = ("band_beamformer", "hengelo_bf")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COUNT = 1000


def record(index, level):
    prefix = "u_band0/" if level == "hengelo_bf" else ""
    start = f"{prefix}g_lane[{index % 3}].u_lane.sum_q[{index}]$_DFF_P_/Q"
    end = f"{prefix}u_detector.power[{index}]$_DFF_P_/{'SCD' if index % 4 == 0 else 'D'}"
    return {
        "slack": round(0.3 + index * 0.001, 6), "arrival": 2.0, "required": 2.3, "role": "setup", "group": "clk",
        "start": start, "start_clock": "clk", "start_port": 0, "start_cell": "sg13g2_sdfrbpq_1", "start_pin": "Q",
        "end": end, "end_clock": "clk", "end_port": 0, "end_cell": "sg13g2_sdfrbpq_1",
        "end_pin": end.rsplit("/", 1)[1], "points": 12,
    }


def session(level, mode, corner, endpoints=1500):
    paths = [record(index, level) for index in range(min(COUNT, endpoints))]
    return {"level": level, "mode": mode, "corner": corner, "requested": COUNT, "partition_instances": 0,
            "checks": [{"check": check, "endpoints": endpoints, "paths": paths} for check in ("setup", "hold")]}


def write_sessions(folder):
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                (folder / f"{level}_{mode}_{corner}.json").write_text(json.dumps(session(level, mode, corner)))


def run(folder, count=COUNT):
    result = subprocess.run([sys.executable, str(SCRIPT), "--sessions", str(folder), "--endpoints", str(count),
                             "--layouts", "band_beamformer:r0 hengelo_bf:r0", "--out", str(folder / "out")],
                            capture_output=True, text=True)
    return result.returncode, result.stderr.strip()


def expect_failure(change, words):
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        write_sessions(folder)
        target = folder / "hengelo_bf_func_slow.json"
        change(target)
        code, message = run(folder)
        assert code == 1, f"exit {code} on a bad list"
        assert words in message, f"message '{message}' lacks '{words}'"
        assert not (folder / "out" / "summary.txt").exists(), "a summary was written from a bad list"
        print(f"  {message}")


# GOOD LISTS
def test_whole_lists_pass():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        write_sessions(folder)
        code, message = run(folder)
        assert code == 0, message
        summary = (folder / "out" / "summary.txt").read_text()
        assert "hengelo_bf func slow setup: 1000 worst of 1500 endpoints" in summary
        assert "scan" in summary and "u_band0/g_lane[0].u_lane" in summary
        rows = (folder / "out" / "endpoints.csv").read_text().splitlines()
        assert len(rows) == 1 + 8 * 2 * COUNT


# BAD LISTS
def test_truncated_list_fails():
    expect_failure(lambda path: path.write_text(path.read_text()[:len(path.read_text()) // 2]), "cut short")


def test_missing_list_fails():
    expect_failure(lambda path: path.unlink(), "does not exist")


def test_short_list_fails():
    def drop(path):
        data = json.loads(path.read_text())
        data["checks"][1]["paths"].pop()
        path.write_text(json.dumps(data))
    expect_failure(drop, "999 endpoints listed where 1000 of 1500")


def test_empty_session_fails():
    expect_failure(lambda path: path.write_text(json.dumps(session("hengelo_bf", "func", "slow", 0))),
                   "timed no endpoint")


def test_unknown_pin_fails():
    def edit(path):
        path.write_text(path.read_text().replace('"end_pin": "D"', '"end_pin": "CLK"', 1))
    expect_failure(edit, "no class for")


def test_small_count_fails():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        write_sessions(folder)
        code, message = run(folder, 999)
        assert code == 1 and "below 1000" in message, message


if __name__ == "__main__":
    failed = 0
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
