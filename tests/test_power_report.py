import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACTIVITY = ROOT / "scripts" / "power_activity.py"
BREAKDOWN = ROOT / "scripts" / "power_breakdown.py"
SCOPE = "hengelo_bf_tb/dut/u_band0"
DURATION = 1_000_000  # ps
PERIOD_NS = 6.666
CLOCK_TOGGLES = 300
REGISTERS = 40

# A small flat netlist: a clock buffer, a clock gate, REGISTERS flops of two units
# behind it, an inverter in front of each flop and a tie cell.
INSTANCE_HEADER = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w"]
PIN_HEADER = ["instance", "pin", "direction", "net", "clock", "register_clock", "density", "duty", "origin"]


def netlist():
    instances = [("clkbuf_0_clk", "sg13g2_buf_8", "buffer"), ("u_input.u_gate.u_cell", "sg13g2_slgcp_1", "clock_gate"),
                 ("_100_", "sg13g2_tiehi", "logic")]
    pins = [("clkbuf_0_clk", "A", "input", "clk", "0", "0"), ("clkbuf_0_clk", "X", "output", "clknet_0_clk", "0", "0"),
            ("u_input.u_gate.u_cell", "CLK", "input", "clknet_0_clk", "1", "0"),
            ("u_input.u_gate.u_cell", "GATE", "input", "enable", "0", "0"),
            ("u_input.u_gate.u_cell", "SCE", "input", "scan_en", "0", "0"),
            ("u_input.u_gate.u_cell", "GCLK", "output", "gclk", "0", "0"),
            ("_100_", "L_HI", "output", "one", "0", "0")]
    for index in range(REGISTERS):
        unit = "u_input" if index % 2 else "g_lane[0].u_lane"
        flop = f"{unit}.data[{index}]$_DFF_P_"
        inverter = f"_{200 + index}_"
        instances += [(flop, "sg13g2_dfrbpq_1", "register"), (inverter, "sg13g2_inv_1", "inverter")]
        pins += [(inverter, "A", "input", f"q{index}", "0", "0"), (inverter, "Y", "output", f"d{index}", "0", "0"),
                 (flop, "D", "input", f"d{index}", "0", "0"), (flop, "CLK", "input", "gclk", "1", "1"),
                 (flop, "RESET_B", "input", "one", "0", "0"), (flop, "Q", "output", f"q{index}", "0", "0")]
    return instances, pins


def net_states(net):
    toggles = {"clk": CLOCK_TOGGLES, "clknet_0_clk": CLOCK_TOGGLES, "gclk": CLOCK_TOGGLES // 4}.get(net, 20)
    if net in ("one", "scan_en"):
        toggles = 0
    high = DURATION // 2 if toggles else (DURATION if net == "one" else 0)
    return {"T0": DURATION - high, "T1": high, "TX": 0, "TC": toggles}


def write_activity(path, skip=()):
    nets = sorted({pin[3] for pin in netlist()[1]} - set(skip))
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', '(TIMESCALE 1 ps)',
             f'(DURATION {DURATION})', '(INSTANCE hengelo_bf_tb', '(INSTANCE dut', '(INSTANCE u_band0', '(NET']
    for net in nets:
        states = net_states(net)
        escaped = net.replace("[", "\\[").replace("]", "\\]").replace(".", "\\.")
        lines.append(f"({escaped} " + " ".join(f"({key} {value})" for key, value in states.items()) + ")")
    lines += [")", ")", ")", ")", ")"]
    path.write_text("\n".join(lines) + "\n")


def write_pin_table(path, origin="saif"):
    rows = ["\t".join(PIN_HEADER)]
    for instance, pin, direction, net, clock, register_clock in netlist()[1]:
        states = net_states(net)
        rows.append("\t".join([instance, pin, direction, net, clock, register_clock,
                               f"{states['TC'] / DURATION * 1e12:.5e}", f"{states['T1'] / DURATION:.3f}", origin]))
    path.write_text("\n".join(rows) + "\n")


def write_instances(path):
    power = {"buffer": 2e-4, "clock_gate": 5e-5, "register": 2e-5, "inverter": 1e-6, "logic": 0.0}
    rows = ["\t".join(INSTANCE_HEADER)]
    for instance, cell, kind in netlist()[0]:
        rows.append("\t".join([instance, cell, kind, f"{power[kind]:.6e}", f"{power[kind] / 2:.6e}", "1e-9"]))
    path.write_text("\n".join(rows) + "\n")


def timer_report(scale=1.0):
    group = {"internal": 1e-3 * scale, "switching": 5e-4 * scale, "leakage": 4e-8, "total": 1.5e-3 * scale}
    empty = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    return {"Sequential": group, "Combinational": empty, "Clock": empty, "Macro": empty, "Pad": empty,
            "Total": group}


def write_inputs(folder):
    write_activity(folder / "activity.saif")
    write_pin_table(folder / "pins.tsv")
    write_instances(folder / "instances.tsv")
    (folder / "clocks.tsv").write_text("clock\tperiod_ns\tsource\nclk\t6.666\tclk\n")
    (folder / "power.json").write_text(json.dumps(timer_report()))
    (folder / "power_ungated.json").write_text(json.dumps(timer_report(1.5)))
    (folder / "window.txt").write_text(f"bench hengelo_bf_tb +test=workload +seed=1 +period_ns={PERIOD_NS}\n"
                                       f"scope {SCOPE}\nwindow_ns 1000.0 2000.0\nwindow_ps 1000000 2000000\n")
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": 1.2, "clock_power_mw": 0.4}}))


def convert(folder):
    result = subprocess.run([sys.executable, str(ACTIVITY), "--activity", str(folder / "activity.saif"),
                             "--scope", SCOPE, "--pins", str(folder / "pins.tsv"), "--window-ps", "1000000", "2000000",
                             "--period-ns", str(PERIOD_NS), "--out", str(folder / "pins.saif"),
                             "--summary", str(folder / "activity.json")], capture_output=True, text=True)
    return result.returncode, result.stderr.strip()


def breakdown(folder):
    result = subprocess.run([sys.executable, str(BREAKDOWN), "--level", "band_beamformer", "--title", "probe",
                             "--instances", str(folder / "instances.tsv"), "--pins", str(folder / "pins.tsv"),
                             "--clocks", str(folder / "clocks.tsv"), "--timer", str(folder / "power.json"),
                             "--timer-ungated", str(folder / "power_ungated.json"),
                             "--activity", str(folder / "activity.json"), "--window", str(folder / "window.txt"),
                             "--signoff", str(folder / "report.json"), "--text", str(folder / "summary.txt"),
                             "--json", str(folder / "summary.json")], capture_output=True, text=True)
    return result.returncode, result.stderr.strip()


def expect_failure(step, change, words):
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        write_inputs(folder)
        if step is breakdown:
            code, message = convert(folder)
            assert code == 0, message
        change(folder)
        code, message = step(folder)
        assert code == 1, f"exit {code} on a bad input"
        assert words in message, f"message '{message}' lacks '{words}'"
        output = folder / ("summary.txt" if step is breakdown else "activity.json")
        assert not output.exists(), f"{output.name} was written from a bad input"
        print(f"  {message}")


def cut(path, share=0.5):
    text = path.read_text()
    path.write_text(text[:int(len(text) * share)])


# GOOD INPUTS
def test_whole_inputs_pass():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        write_inputs(folder)
        code, message = convert(folder)
        assert code == 0, message
        summary = json.loads((folder / "activity.json").read_text())
        assert summary["annotated_pins"] == summary["connected_pins"] == len(netlist()[1])
        assert "(INSTANCE u_input\\.u_gate\\.u_cell" in (folder / "pins.saif").read_text()
        code, message = breakdown(folder)
        assert code == 0, message
        result = json.loads((folder / "summary.json").read_text())
        assert abs(sum(result["groups_mw"].values()) - result["total_mw"]) < 1e-9
        gate = result["clock_gates"][0]
        assert gate["registers"] == REGISTERS and abs(gate["open_pct"] - 25.0) < 1e-6, gate
        assert set(result["units"]) == {"u_input", "g_lane[0].u_lane"}, result["units"]
        assert "power_mw differs by" in (folder / "summary.txt").read_text()


# BAD ACTIVITY
def test_cut_activity_fails():
    expect_failure(convert, lambda folder: cut(folder / "activity.saif"), "cut short")


def test_empty_activity_fails():
    expect_failure(convert, lambda folder: (folder / "activity.saif").write_text(""), "is empty")


def test_missing_activity_fails():
    expect_failure(convert, lambda folder: (folder / "activity.saif").unlink(), "cannot read")


def test_unparsed_activity_line_fails():
    def edit(folder):
        path = folder / "activity.saif"
        path.write_text(path.read_text().replace("(NET\n", "(NET\n(gclk (T0 10) (T1 20) (TQ 3) (TC 4))\n", 1))
    expect_failure(convert, edit, "unparsed entry")


def test_thin_activity_fails():
    skipped = [f"d{index}" for index in range(REGISTERS)] + [f"q{index}" for index in range(REGISTERS)]
    expect_failure(convert, lambda folder: write_activity(folder / "activity.saif", skipped), "under 95.0%")


def test_short_window_fails():
    def edit(folder):
        path = folder / "activity.saif"
        path.write_text(path.read_text().replace(f"(DURATION {DURATION})", f"(DURATION {DURATION // 2})"))
    expect_failure(convert, edit, "is not the duration")


# BAD TABLES AND REPORTS
def test_cut_instance_table_fails():
    expect_failure(breakdown, lambda folder: cut(folder / "instances.tsv", 0.7), "unparsed row")


def test_missing_signoff_report_fails():
    expect_failure(breakdown, lambda folder: (folder / "report.json").unlink(), "cannot read sign-off report")


def test_signoff_report_without_power_fails():
    expect_failure(breakdown, lambda folder: (folder / "report.json").write_text('{"figures": {}}'),
                   "no power_mw")


def test_pins_without_activity_fail():
    expect_failure(breakdown, lambda folder: write_pin_table(folder / "pins.tsv", "propagated"),
                   "took no activity")


def test_missing_timer_group_fails():
    def edit(folder):
        report = timer_report()
        del report["Clock"]
        (folder / "power.json").write_text(json.dumps(report))
    expect_failure(breakdown, edit, "no Clock group")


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
