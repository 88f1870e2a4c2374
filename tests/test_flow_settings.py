import importlib.util
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_flow_settings.py"
COPIED = ["constraints", "flow/band_beamformer", "flow/hengelo_bf", "tools/flow.mk", "tools/flow_top.mk"]

SPEC = importlib.util.spec_from_file_location("check_flow_settings", SCRIPT)
CHECKER = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(CHECKER)

BAND_FLOW_CALL = "taskset -c $(BAND_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \\"
TOP_FLOW_CALL = "taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \\"
BAND_SRAM_HOLD = "set_clock_uncertainty -hold 0.2 $sram_clocks\n"
SRAM_REPAIR = 'puts "sram hold margin: [llength $sram_clocks] clock pins"\n\nrepair_timing_helper\n'
OVERRIDE = "tools/flow.mk sets no held variable"
TOP_OVERRIDE = "tools/flow_top.mk sets no held variable"

# LOOSENED SETTINGS
# Each: level, file, text, its replacement, the label of the one line that must fail, and the change.
LOOSENED = [
    ("partition", "constraints/band_beamformer.sdc", "set_max_transition 0.5", "set_max_transition 0.6",
     "transition limit in the layout flow", "0.5 -> 0.6"),
    ("partition", "constraints/band_beamformer.sdc", "    set_max_transition 0.5 [current_design]\n", "",
     "transition limit in the layout flow", "line removed"),
    ("partition", "constraints/band_beamformer.sdc", "if {![info exists ::SIGNOFF_ROLE]} {",
     "if {[info exists ::SIGNOFF_ROLE]} {", "transition limit in the layout flow", "guard inverted"),
    ("partition", "constraints/band_beamformer.sdc", "set_max_fanout 8", "set_max_fanout 12", "fanout limit",
     "8 -> 12"),
    ("partition", "flow/band_beamformer/config.mk", "SLEW_MARGIN = 20", "SLEW_MARGIN = 10", "SLEW_MARGIN", "20 -> 10"),
    ("partition", "flow/band_beamformer/config.mk", "export SLEW_MARGIN = 20\n",
     "ifeq ($(LOOSE),1)\nexport SLEW_MARGIN = 20\nendif\n", "SLEW_MARGIN", "inside a conditional"),
    ("partition", "flow/band_beamformer/config.mk", "HOLD_SLACK_MARGIN = 0.1", "HOLD_SLACK_MARGIN = 0.05",
     "HOLD_SLACK_MARGIN", "0.1 -> 0.05"),
    ("partition", "flow/band_beamformer/config.mk", "export HOLD_SLACK_MARGIN = 0.1\n",
     "export HOLD_SLACK_MARGIN = 0.1\nexport HOLD_SLACK_MARGIN = 0.0\n", "HOLD_SLACK_MARGIN", "set again to 0.0"),
    ("partition", "flow/band_beamformer/config.mk", "SETUP_SLACK_MARGIN = 0.05", "SETUP_SLACK_MARGIN = 0",
     "SETUP_SLACK_MARGIN", "0.05 -> 0"),
    ("partition", "flow/band_beamformer/config.mk", "CTS_CLUSTER_SIZE = 8", "CTS_CLUSTER_SIZE = 16",
     "CTS_CLUSTER_SIZE", "8 -> 16"),
    ("partition", "tools/flow.mk", "-sink_clustering_size 8", "-sink_clustering_size 16",
     "leaf size in the tree options", "8 -> 16"),
    ("partition", "flow/band_beamformer/config.mk", "export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl\n", "",
     "POST_CTS_TCL", "hook unset"),
    ("partition", "flow/band_beamformer/post_cts.tcl", "-hold 0.2 $sram_clocks", "-hold 0.1 $sram_clocks",
     "hold uncertainty at the SRAM clock pins", "0.2 -> 0.1"),
    ("partition", "flow/band_beamformer/post_cts.tcl", BAND_SRAM_HOLD + SRAM_REPAIR, SRAM_REPAIR + BAND_SRAM_HOLD,
     "hold uncertainty at the SRAM clock pins", "moved after the repair"),
    ("partition", "flow/band_beamformer/post_cts.tcl", BAND_SRAM_HOLD, "",
     "hold uncertainty at the SRAM clock pins", "line removed"),
    ("partition", "tools/flow.mk", BAND_FLOW_CALL, BAND_FLOW_CALL.replace("Makefile", "Makefile SLEW_MARGIN=5"),
     OVERRIDE, "SLEW_MARGIN=5 on the flow's command line"),
    ("top", "constraints/hengelo_bf.sdc", "set_max_transition 0.5", "set_max_transition 0.6",
     "transition limit in the layout flow", "0.5 -> 0.6"),
    ("top", "constraints/hengelo_bf.sdc", "    set_max_transition 0.5 [current_design]\n",
     "    if {0} {\n        set_max_transition 0.5 [current_design]\n    }\n", "transition limit in the layout flow",
     "inside if {0}"),
    ("top", "constraints/hengelo_bf.sdc", "set_max_fanout 8", "set_max_fanout 16", "fanout limit", "8 -> 16"),
    ("top", "constraints/hengelo_bf.sdc", "set port_hold_min -0.2", "set port_hold_min -0.1", "port hold budget",
     "-0.2 -> -0.1"),
    ("top", "flow/hengelo_bf/config.mk", "SLEW_MARGIN = 20", "SLEW_MARGIN = 15", "SLEW_MARGIN", "20 -> 15"),
    ("top", "flow/hengelo_bf/config.mk", "HOLD_SLACK_MARGIN = 0.15", "HOLD_SLACK_MARGIN = 0.1", "HOLD_SLACK_MARGIN",
     "0.15 -> 0.1"),
    ("top", "flow/hengelo_bf/config.mk", "HOLD_SLACK_MARGIN = 0.15", "HOLD_SLACK_MARGIN = $(HOLD)",
     "HOLD_SLACK_MARGIN", "not a number"),
    ("top", "flow/hengelo_bf/config.mk", "CTS_CLUSTER_SIZE = 8", "CTS_CLUSTER_SIZE = 10", "CTS_CLUSTER_SIZE",
     "8 -> 10"),
    ("top", "flow/hengelo_bf/config.mk", "export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl\n", "", "POST_CTS_TCL",
     "hook unset"),
    ("top", "flow/hengelo_bf/config.mk", "export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl\n", "",
     "POST_GLOBAL_ROUTE_TCL", "hook unset"),
    ("top", "flow/hengelo_bf/post_cts.tcl", "$::port_hold_min - 0.13", "$::port_hold_min - 0.05",
     "extra hold at the pixel outputs", "0.13 -> 0.05"),
    ("top", "flow/hengelo_bf/post_cts.tcl", "$::port_hold_min - 0.1}]", "$::port_hold_min - 0.05}]",
     "extra hold at the clk scan outputs", "0.1 -> 0.05"),
    ("top", "flow/hengelo_bf/post_cts.tcl", "-hold 0.15 [get_pins", "-hold 0.05 [get_pins",
     "hold uncertainty at the partitions' clock pins", "0.15 -> 0.05"),
    ("top", "flow/hengelo_bf/post_cts.tcl", "set_clock_uncertainty -hold 0.15", "# set_clock_uncertainty -hold 0.15",
     "hold uncertainty at the partitions' clock pins", "commented out"),
    ("top", "flow/hengelo_bf/post_global_route.tcl", "-ratio_margin 30", "-ratio_margin 10", "antenna ratio margin",
     "30 -> 10"),
    ("top", "tools/flow_top.mk", TOP_FLOW_CALL, TOP_FLOW_CALL.replace("Makefile", "Makefile HOLD_SLACK_MARGIN=0"),
     TOP_OVERRIDE, "HOLD_SLACK_MARGIN=0 on the flow's command line"),
    ("top", "tools/flow.mk", "FLOW_THREADS ?= 6\n", "FLOW_THREADS ?= 6\nexport CTS_CLUSTER_SIZE = 30\n", OVERRIDE,
     "CTS_CLUSTER_SIZE set in the include"),
]

# A removed file fails as well.
MISSING = [("partition", "flow/band_beamformer/post_cts.tcl"), ("top", "constraints/hengelo_bf.sdc")]


def copy_settings(folder):
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, folder / name)
        else:
            (folder / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, folder / name)


def run(folder, level):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", level, "--root", str(folder)],
                            capture_output=True, text=True)
    failed = [line[6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    return result.returncode, failed, result.stdout + result.stderr


# REAL SETTINGS
def test_real_settings_pass():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        copy_settings(folder)
        for level in ("partition", "top"):
            code, failed, output = run(folder, level)
            assert code == 0 and not failed, f"{level}: {failed or output}"
            print(f"  {level}: {output.splitlines()[-1]}")


# LOOSENED SETTINGS
def loosened(level, name, text, replacement, label, change):
    def test():
        with tempfile.TemporaryDirectory() as folder_name:
            folder = Path(folder_name)
            copy_settings(folder)
            path = folder / name
            content = path.read_text()
            assert content.count(text) == 1, f"'{text.strip()}' is not in {name} exactly once"
            path.write_text(content.replace(text, replacement))
            code, failed, output = run(folder, level)
            assert code == 1, f"exit {code} on a loosened {label}"
            assert len(failed) == 1 and failed[0].startswith(label), f"failed {failed}, expected only '{label}'"
            print(f"  FAIL  {failed[0]}")
    return test


def missing(level, name):
    def test():
        with tempfile.TemporaryDirectory() as folder_name:
            folder = Path(folder_name)
            copy_settings(folder)
            (folder / name).unlink()
            code, failed, output = run(folder, level)
            assert code == 1 and failed and all(name in line for line in failed), f"exit {code}, failed {failed}"
            print(f"  FAIL  {failed[0]}")
    return test


# Every held setting must fail on at least one loosening above.
def test_every_setting_loosened():
    held = {(level, label) for level, _, label, *_ in CHECKER.SETTINGS}
    held |= {(level, f"{name} sets no held variable") for level, names in CHECKER.OVERRIDE_FILES.items()
             for name in names}
    tried = {(level, label) for level, _, _, _, label, _ in LOOSENED}
    untried = sorted(held - tried)
    assert not untried, f"never loosened: {untried}"


TESTS = [("test_real_settings_pass", test_real_settings_pass)]
for level, name, text, replacement, label, change in LOOSENED:
    TESTS.append((f"loosened {level} {label}: {change}", loosened(level, name, text, replacement, label, change)))
for level, name in MISSING:
    TESTS.append((f"missing {level} {name}", missing(level, name)))
TESTS.append(("test_every_setting_loosened", test_every_setting_loosened))


if __name__ == "__main__":
    failed = 0
    for name, function in TESTS:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
