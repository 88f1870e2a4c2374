import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "reset_crossings.py"
DESIGN = ROOT / "designs" / "hengelo_bf.json"
ALLOWED = ROOT / "tests" / "reset_crossings" / "allowed.toml"

# The APB slave as it was before its alive flag's clear was synchronized in pclk.
BEFORE_REPAIR = ROOT / "tests" / "reset_crossings" / "before_repair.patch"
RESPONSE = ("req", "pready", "pslverr", "prdata")


def run(folder, root=ROOT, design=DESIGN, allowed=ALLOWED):
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(design), "--root", str(root),
                             "--allowed", str(allowed), "--out", str(folder / "out")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_rtl(folder):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    return folder


def summary(output):
    return output.strip().splitlines()[-1]


# REPAIRED RTL
def test_repaired_passes(folder):
    code, output = run(folder)
    assert code == 0, f"exit {code}\n{output}"
    print(f"  {summary(output)}")


# RTL BEFORE THE REPAIR
def test_before_repair_fails(folder):
    root = copy_rtl(folder)
    subprocess.run(["patch", "-s", "-p1", "-d", str(root), "-i", str(BEFORE_REPAIR)], check=True)
    code, output = run(folder, root=root)
    assert code == 1, f"exit {code} on the RTL before the repair"
    for register in RESPONSE:
        line = (f"NOT ALLOWED u_apb_slave.{register}  clock pclk  reset u_apb_reset.rst_n_sync  "
                f"<- source reset rst_n")
        assert line in output, f"no group for u_apb_slave.{register} from rst_n\n{output}"
    assert "from u_apb_slave.u_alive_sync.q" in output, "u_alive_sync is not named as the source"
    for line in output.splitlines():
        if line.startswith("  NOT ALLOWED"):
            print(f"  {line.strip()}")
    print(f"  {summary(output)}")


# BAD INPUTS
def test_missing_file_fails(folder):
    root = copy_rtl(folder)
    (root / "rtl" / "sync_2ff.sv").unlink()
    code, output = run(folder, root=root)
    assert code == 1 and "cannot read" in output and "sync_2ff.sv" in output, f"exit {code}\n{output}"
    print(f"  {summary(output)}")


def test_missing_allowed_list_fails(folder):
    code, output = run(folder, allowed=folder / "allowed.toml")
    assert code == 1 and "cannot read" in output, f"exit {code}\n{output}"
    print(f"  {summary(output)}")


def test_unmatched_entry_fails(folder):
    allowed = folder / "allowed.toml"
    allowed.write_text(ALLOWED.read_text() + '\n[[crossing]]\nsource_reset = "rst_n"\ndestination_reset = "none"\n'
                       'clock = "clk"\ndestination = "u_config_bridge.core_rdata"\nreason = "no such crossing"\n')
    code, output = run(folder, allowed=allowed)
    assert code == 1 and "u_config_bridge.core_rdata <- rst_n matches no group" in output, f"exit {code}\n{output}"
    print(f"  {summary(output)}")


def test_empty_design_fails(folder):
    (folder / "rtl").mkdir()
    (folder / "rtl" / "empty.sv").write_text("module empty (input logic a, output logic y);\n"
                                             "  assign y = a;\nendmodule\n")
    design = folder / "empty.json"
    design.write_text(json.dumps({"top": "empty", "files": ["rtl/empty.sv"]}))
    code, output = run(folder, root=folder, design=design)
    assert code == 1 and "no register" in output, f"exit {code}\n{output}"
    print(f"  {summary(output)}")


TESTS = [test_repaired_passes, test_before_repair_fails, test_missing_file_fails, test_missing_allowed_list_fails,
         test_unmatched_entry_fails, test_empty_design_fails]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, help="folder for the runs, a temporary one when not given")
    args = parser.parse_args()
    if args.build:
        args.build.mkdir(parents=True, exist_ok=True)
    failed = 0
    with tempfile.TemporaryDirectory(dir=args.build) as name:
        for test in TESTS:
            folder = Path(name) / test.__name__
            folder.mkdir()
            try:
                test(folder)
                print(f"PASS {test.__name__}")
            except Exception as error:
                failed += 1
                print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
