# ------------------------------------------------------------------
# test_power.py    Power windows, activity checks and figures
# ------------------------------------------------------------------

import json
import os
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

    # Every run's window is the one that its meta.mem gives the bench.
    for name in power.RUNS:
        meta = [int(word, 16) for word in (ROOT / "tests" / "cases" / name / "meta.mem").read_text().split()]
        assert (windows[name]["first_cycle"], windows[name]["last_cycle"]) == (meta[1], meta[2])
        assert windows[name]["from_ps"] < windows[name]["to_ps"]


def test_case_without_a_window_fails(tmp_path):
    reference = tmp_path / "reference.log"
    reference.write_text(REFERENCE)
    cases = tmp_path / "cases"
    for name in ("workload", "idle"):
        folder = cases / name
        folder.mkdir(parents=True)
        (folder / "stim.mem").write_text("0\n" * 100)
    (cases / "workload" / "meta.mem").write_text("00000064\n0000000A\n0000005A\n")
    (cases / "idle" / "meta.mem").write_text("00000064\n00000000\n00000000\n")
    with pytest.raises(power.PowerError, match="no window"):
        power.window(cases, "idle", reference)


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
# Activity by domain, unit and clock gate
# ------------------------------------------------------------------

GATED = """module pimc (clk_core, clk_fabric, a, y);
 input clk_core;
 input clk_fabric;
 input a;
 output y;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk_core),
    .Y(c1));
 ICGx1_ASAP7_75t_L \\u_unit.u_gate.u_icg  (.CLK(c1),
    .ENA(en),
    .GCLK(g1),
    .SE(zero));
 DFFHQNx1_ASAP7_75t_L \\u_unit.q$_DFF_P_  (.CLK(g1),
    .D(n1),
    .QN(n2));
 INVx1_ASAP7_75t_R _1_ (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L \\u_cfg.r$_DFF_P_  (.CLK(clk_fabric),
    .D(n2),
    .QN(y));
endmodule
"""


def test_activity_by_domain_unit_and_gate(tmp_path):
    netlist = tmp_path / "pimc.v"
    netlist.write_text(GATED)
    _, cells = power.parse_netlist(netlist)
    toggles = {"clk_core": 200, "clk_fabric": 40, "c1": 200, "g1": 50, "en": 2, "n1": 10, "n2": 20, "y": 4}
    nets = {net: {"T0": 1000, "T1": 0, "TX": 0, "TC": count} for net, count in toggles.items()}
    nets["en"]["T1"] = 250
    tables = power.activity_tables(cells, nets, 1000)
    assert tables["domains"]["core"] == {"cycles": 100, "registers": 1, "toggle_rate": 0.2, "clock_duty": 0.25}
    assert tables["domains"]["fabric"] == {"cycles": 20, "registers": 1, "toggle_rate": 0.2, "clock_duty": 1.0}
    assert tables["gates"] == {"u_unit.u_gate.u_icg": 0.25}
    assert tables["units"]["u_unit"]["cells"] == 2
    assert tables["units"]["u_unit"]["gate_duty_mean"] == 0.25
    assert tables["units"]["clock tree"]["cells"] == 2


def test_activity_without_a_core_clock_fails(tmp_path):
    netlist = tmp_path / "pimc.v"
    netlist.write_text(GATED)
    _, cells = power.parse_netlist(netlist)
    with pytest.raises(power.PowerError, match="clk_core does not toggle"):
        power.activity_tables(cells, {"clk_fabric": {"TC": 40}}, 1000)


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

GOOD_PARASITICS = {"source": "extracted", "driven_nets": 1000, "extracted_nets": 997,
                   "signal_nets": 990, "routed_nets": 990}


def power_report(folder, run, cells_mw, annotated=1000, label=None, parasitics=None, solver_duty=1.0):
    share = cells_mw / 3000.0
    groups = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": share}
              for group in ("Sequential", "Combinational", "Clock")}
    groups["Macro"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.004}
    groups["Pad"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    groups["Total"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": cells_mw / 1000 + 0.004}
    report = {"run": label or run, "database": "x.odb", "parasitics": parasitics or GOOD_PARASITICS,
              "annotation": {"pins": 1000, "annotated": annotated}, "power": groups}
    (folder / f"{run}.power.json").write_text(json.dumps(report))
    window = {"run": run, "first_cycle": 10, "last_cycle": 20, "from_ps": 1000, "to_ps": 8000,
              "period_ps": 678.0}
    units = {"u_solver": {"cells": 10, "nets": 10, "toggle_rate": 0.1, "gates": 1,
                          "gate_duty_mean": solver_duty, "gate_duty_max": solver_duty}}
    domains = {domain: {"cycles": 10, "registers": 5, "toggle_rate": 0.1, "clock_duty": 0.5}
               for domain in ("core", "fabric")}
    activity = {"domains": domains, "units": units, "gates": {power.SOLVER_GATE: solver_duty}}
    (folder / f"{run}.pins.json").write_text(json.dumps({"run": run, "window": window, "activity": activity}))


def summary(folder):
    return run("summary", "--dir", str(folder), "--out", str(folder / "power.json"))


def test_figures_within_targets(tmp_path):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 3.0)
    result = run("summary", "--dir", str(tmp_path), "--out", str(tmp_path / "power.json"),
                 "--table", str(tmp_path / "power.txt"))
    assert result.returncode == 0, result.stdout
    assert "ratio idle/full   5.00%" in result.stdout
    figures = json.loads((tmp_path / "power.json").read_text())
    assert figures["runs"]["workload"]["macro_mw"] == pytest.approx(4.0)
    assert figures["windows"]["idle"]["first_cycle"] == 10
    table = (tmp_path / "power.txt").read_text()
    assert "u_solver" in table and "fabric" in table


@pytest.mark.parametrize("parasitics, message", [
    ({"source": "estimated", "driven_nets": 1000, "extracted_nets": 0, "signal_nets": 990, "routed_nets": 0},
     "parasitics not extracted"),
    ("extracted", "parasitics not extracted"),
    (dict(GOOD_PARASITICS, routed_nets=0), "0 of 990 signal nets routed"),
    (dict(GOOD_PARASITICS, extracted_nets=500), "on 500 of 1000 driven nets"),
    ({"source": "extracted"}, "lacks"),
])
def test_summary_refuses_parasitics_not_extracted_from_the_routed_layout(tmp_path, parasitics, message):
    power_report(tmp_path, "workload", 60.0)
    power_report(tmp_path, "partial", 30.0, parasitics=parasitics)
    power_report(tmp_path, "idle", 3.0)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "FAIL partial: " in result.stdout and message in result.stdout


def test_full_load_without_the_solver_running_fails(tmp_path):
    power_report(tmp_path, "workload", 60.0, solver_duty=0.73)
    power_report(tmp_path, "partial", 30.0)
    power_report(tmp_path, "idle", 3.0)
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "not running throughout" in result.stdout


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
        assert not os.environ.get("PIMC_REQUIRE_BUILD"), f"{placed} is missing"
        pytest.skip("no placed database; make place builds one")
    result = make("clock-report", f"CLOCK_ODB={placed}", f"POWER_DIR={tmp_path}")
    assert result.returncode != 0
    assert "holds no clock tree" in result.stdout + result.stderr
