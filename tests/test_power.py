# ------------------------------------------------------------------
# test_power.py    Power windows, activity checks and figures
# ------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
POWER = ROOT / "scripts" / "power.py"

sys.path.insert(0, str(ROOT / "scripts"))
import power  # noqa: E402


def run(*arguments):
    return subprocess.run([sys.executable, str(POWER), *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)


# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------

REFERENCE = """FIGURE rx_samples_per_cycle 1.000000
FIGURE window_start_ns 1301.760
FIGURE window_end_ns 42021.084
FIGURE cycles 61936
BENCH PASS
"""


def test_windows_follow_the_cases(tmp_path):
    reference = tmp_path / "reference.log"
    reference.write_text(REFERENCE)
    windows = {name: power.window(ROOT / "tests" / "cases", name, reference) for name in power.RUNS}

    workload = windows["workload"]
    assert (workload["from_ps"], workload["to_ps"]) == (1301760, 42021084)
    assert workload["period_ps"] == 678.0

    # Same settling time after the setup strobe as the workload's window
    for name in ("partial", "idle"):
        stim = [int(word, 16) for word in (ROOT / "tests" / "cases" / name / "stim.mem").read_text().split()]
        strobe = power.first_strobe(stim, name)
        assert windows[name]["first_cycle"] == strobe + 440
        assert windows[name]["last_cycle"] < len(stim)


def test_window_needs_a_passing_reference(tmp_path):
    reference = tmp_path / "reference.log"
    reference.write_text(REFERENCE.replace("BENCH PASS", "BENCH FAIL"))
    result = run("window", "--run", "idle", "--reference", str(reference), "--out", str(tmp_path / "w.json"))
    assert result.returncode == 1
    assert "did not pass" in result.stdout


# ------------------------------------------------------------------
# Pin activity
# ------------------------------------------------------------------

NETLIST = """module pimc (clk_core,
    a,
    y);
 input clk_core;
 input [1:0] a;
 output y;

 wire n1;
 wire n2;

 INVx1_ASAP7_75t_R _1_ (.A(a[0]),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L \\u_x.q[0]$_DFF_P_  (.CLK(clk_core),
    .D(n1),
    .QN(n2));
 BUFx2_ASAP7_75t_SL _2_ (.A(n2),
    .Y(y));
endmodule
"""


def saif(duration, scope=("pimc_tb", "dut"), unknown=0):
    nets = {"clk_core": 1000, "a\\[0\\]": 40, "a\\[1\\]": 0, "n1": 40, "n2": 20, "y": 20}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', "(DIRECTION \"backward\")", "(DESIGN )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {level}" for level in scope]
    lines.append("(NET")
    for name, toggles in nets.items():
        lines.append(f"({name} (T0 {duration - unknown}) (T1 0) (TX {unknown}) (TC {toggles}))")
    lines.append(")")
    lines.append("(INSTANCE u_macro (NET (clk (T0 1) (T1 1) (TX 0) (TC 2))))")
    lines += [")"] * len(scope)
    lines.append(")")
    return "\n".join(lines) + "\n"


@pytest.fixture
def activity_run(tmp_path):
    window = {"run": "partial", "first_cycle": 10, "last_cycle": 20, "from_ps": 1000, "to_ps": 8000,
              "period_ps": 678.0}
    files = {
        "netlist": tmp_path / "pimc.v",
        "activity": tmp_path / "partial.saif",
        "window": tmp_path / "partial.window.json",
        "log": tmp_path / "partial.sim.log",
        "status": tmp_path / "partial.status",
        "out": tmp_path / "partial.pins.saif",
    }
    files["netlist"].write_text(NETLIST)
    files["activity"].write_text(saif(7000))
    files["window"].write_text(json.dumps(window))
    files["log"].write_text("pimc.v:1: warning: pimc has no time unit\n")
    files["status"].write_text("stopped 0\ntimeout 8000\n")
    return files


def pins(files):
    arguments = ["pins"]
    for key, path in files.items():
        arguments += [f"--{key}", str(path)]
    return run(*arguments)


def test_pin_activity_of_a_good_run(activity_run):
    result = pins(activity_run)
    assert result.returncode == 0, result.stdout
    text = activity_run["out"].read_text()
    assert "(INSTANCE u_x\\.q\\[0\\]\\$_DFF_P_" in text
    assert "(CLK (T0 7000) (T1 0) (TX 0) (TC 1000))" in text
    assert "(INSTANCE u_macro" in text
    summary = json.loads(activity_run["out"].with_suffix(".json").read_text())
    assert summary["cells"] == 3 and summary["pins_without_activity"] == 0


def test_activity_of_another_run_fails(activity_run):
    activity_run["activity"].write_text(saif(30000))
    result = pins(activity_run)
    assert result.returncode == 1
    assert "another run" in result.stdout


def test_missing_activity_fails(activity_run):
    activity_run["activity"].unlink()
    result = pins(activity_run)
    assert result.returncode == 1
    assert "FAIL activity" in result.stdout


def test_activity_of_another_scope_fails(activity_run):
    activity_run["activity"].write_text(saif(7000, scope=("pimc_xcheck_tb", "dut")))
    result = pins(activity_run)
    assert result.returncode == 1
    assert "no scope" in result.stdout


def test_unknown_activity_fails(activity_run):
    activity_run["activity"].write_text(saif(7000, unknown=3500))
    result = pins(activity_run)
    assert result.returncode == 1
    assert "unknown" in result.stdout


def test_run_with_bench_errors_fails(activity_run):
    activity_run["log"].write_text("ERROR cycle 12 rx latency\n")
    result = pins(activity_run)
    assert result.returncode == 1
    assert "ERROR cycle 12" in result.stdout


def test_run_that_ended_early_fails(activity_run):
    activity_run["status"].write_text("finished 0\n")
    result = pins(activity_run)
    assert result.returncode == 1
    assert "not at the end of its window" in result.stdout


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def power_report(folder, run, cells_mw, annotated=1000, label=None):
    share = cells_mw / 3000.0
    groups = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": share}
              for group in ("Sequential", "Combinational", "Clock")}
    groups["Macro"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.004}
    groups["Pad"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    groups["Total"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": cells_mw / 1000 + 0.004}
    report = {"run": label or run, "database": "x.odb", "parasitics": "extracted",
              "annotation": {"pins": 1000, "annotated": annotated}, "power": groups}
    (folder / f"{run}.power.json").write_text(json.dumps(report))


def summary(folder):
    return run("summary", "--dir", str(folder), "--out", str(folder / "power.json"))


def test_figures_within_targets(tmp_path):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 3.0)
    result = summary(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "ratio idle/full   5.00%" in result.stdout
    figures = json.loads((tmp_path / "power.json").read_text())
    assert figures["runs"]["workload"]["macro_mw"] == pytest.approx(4.0)


def test_idle_over_target_fails(tmp_path):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 12.0)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "FAIL idle/full 20.00% over 15%" in result.stdout


def test_unannotated_pins_fail(tmp_path):
    power_report(tmp_path, "workload", 60.0, annotated=900)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 3.0)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "10.00% of pins without activity" in result.stdout


def test_power_of_another_run_fails(tmp_path):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 3.0, label="partial")
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "made from the partial run" in result.stdout


def test_missing_power_report_fails(tmp_path):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "idle", 3.0)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "FAIL power partial" in result.stdout


def test_groups_that_do_not_add_up_fail(tmp_path):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 3.0)
    report = json.loads((tmp_path / "idle.power.json").read_text())
    report["power"]["Total"]["total"] += 0.002
    (tmp_path / "idle.power.json").write_text(json.dumps(report))
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "do not add up" in result.stdout


# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

def make(*arguments):
    return subprocess.run(["make", "--no-print-directory", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)


def test_clock_report_fails_without_a_database(tmp_path):
    result = make("clock-report", f"CLOCK_ODB={tmp_path / 'none.odb'}", f"POWER_DIR={tmp_path}")
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert "No rule to make target" not in output
    assert "none.odb" in output


def test_clock_report_fails_without_a_tree(tmp_path):
    placed = ROOT / "build" / "pnr" / "2_place.odb"
    if not placed.exists():
        pytest.skip("no placed database; make place builds one")
    result = make("clock-report", f"CLOCK_ODB={placed}", f"POWER_DIR={tmp_path}")
    assert result.returncode != 0
    assert "holds no clock tree" in result.stdout + result.stderr
