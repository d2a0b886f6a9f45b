# ------------------------------------------------------------------
# test_power_units.py    Power, gate duty and toggle rate by unit
# ------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
UNITS = ROOT / "scripts" / "power_units.py"

# ------------------------------------------------------------------
# A small block
# ------------------------------------------------------------------

# Input buffer, a gate behind a clock buffer, two gated flops of u_a with
# their logic, and a flop of u_b on the free-running clock
NETLIST = """module pimc (clk_core,
    a,
    y);
 input clk_core;
 input a;
 output y;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(net1));
 BUFx4_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R \\u_a.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(net1),
    .SE(net0),
    .GCLK(gclk));
 INVx1_ASAP7_75t_R _101_ (.A(net1),
    .Y(_001_));
 SDFHx1_ASAP7_75t_R \\u_a.q_reg[0]  (.CLK(gclk),
    .D(_001_),
    .SE(net0),
    .SI(net0),
    .QN(_002_));
 SDFHx1_ASAP7_75t_R \\u_a.q_reg[1]  (.CLK(gclk),
    .D(_002_),
    .SE(net0),
    .SI(net0),
    .QN(_003_));
 SDFHx1_ASAP7_75t_R \\u_b.q_reg  (.CLK(clknet_0),
    .D(_003_),
    .SE(net0),
    .SI(net0),
    .QN(_004_));
 BUFx2_ASAP7_75t_R output1 (.A(_004_),
    .Y(y));
 TIELOx1_ASAP7_75t_R tie (.L(net0));
endmodule
"""

DURATION = 10000

# Clock of 10 cycles, gate passing 4 of them
NETS = {"clk_core": 20, "clknet_0": 20, "gclk": 8, "a": 4, "net1": 4, "_001_": 4, "_002_": 2,
        "_003_": 2, "_004_": 1, "y": 1, "net0": 0}

CELLS = {"input1": 2e-6, "clkbuf_0_clk_core": 3e-6, "u_a.u_gate.u_icg": 1e-6, "_101_": 1e-6,
         "u_a.q_reg\\[0\\]": 2e-6, "u_a.q_reg\\[1\\]": 2e-6, "u_b.q_reg": 4e-6, "output1": 1e-6,
         "tie": 0.0, "FILLER_0_1": 1e-7}


def write_run(folder, run="partial", scale=1.0, cells=None):
    folder.mkdir(exist_ok=True)
    (folder / "pimc.v").write_text(NETLIST)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {DURATION})",
             "(INSTANCE pimc_tb", "(INSTANCE dut", "(NET"]
    high = {"net1": 4000, "net0": 0}
    for net, toggles in NETS.items():
        one = high.get(net, DURATION // 2)
        lines.append(f"({net} (T0 {DURATION - one}) (T1 {one}) (TX 0) (TC {toggles}))")
    lines += [")", ")", ")", ")"]
    (folder / f"{run}.saif").write_text("\n".join(lines) + "\n")
    (folder / f"{run}.window.json").write_text(json.dumps(
        {"run": run, "first_cycle": 10, "last_cycle": 20, "from_ps": 5000, "to_ps": 5000 + DURATION,
         "period_ps": 1000}))

    power = cells or CELLS
    total = sum(power.values())
    groups = {"Sequential": {"total": 8e-6 * scale}, "Combinational": {"total": (total - 12e-6) * scale},
              "Clock": {"total": 4e-6 * scale}, "Macro": {"total": 0.0}, "Pad": {"total": 0.0},
              "Total": {"total": total * scale}}
    (folder / f"{run}.power.json").write_text(json.dumps(
        {"run": run, "database": "pnr/6_final.odb",
         "parasitics": {"source": "extracted", "driven_nets": 10, "extracted_nets": 10,
                        "signal_nets": 10, "routed_nets": 10},
         "annotation": {"pins": 30, "annotated": 30}, "power": groups}))
    report = {"database": "pnr/6_final.odb", "activity": f"{run}.pins.saif",
              "groups": {name: dict(group) for name, group in groups.items()},
              "cells": [{"name": name, "internal": 0.0, "switching": value, "leakage": 0.0, "total": value}
                        for name, value in power.items()]}
    for name in report["groups"]:
        report["groups"][name]["total"] /= scale
    (folder / f"{run}.cells.json").write_text(json.dumps(report))
    return folder


def units(folder, run="partial"):
    return subprocess.run([sys.executable, str(UNITS), "--run", run, "--netlist", str(folder / "pimc.v"),
                           "--cells", str(folder / f"{run}.cells.json"), "--activity", str(folder / f"{run}.saif"),
                           "--dir", str(folder), "--out", str(folder / f"units_{run}.txt")],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


# ------------------------------------------------------------------
# Tables and the check against the power run
# ------------------------------------------------------------------

def test_units_gates_and_toggles(tmp_path):
    folder = write_run(tmp_path / "power")
    result = units(folder)
    assert result.returncode == 0, result.stdout
    table = json.loads((folder / "units_partial.json").read_text())

    assert table["core_cycles"] == 10
    assert table["cell_mw"] == pytest.approx(1000 * sum(CELLS.values()))
    assert table["units"]["u_a"]["cells"] == 5
    assert table["units"]["u_a"]["power_mw"] == pytest.approx(7e-3)
    assert table["units"]["u_b"]["cells"] == 2
    assert table["units"]["clock tree"]["cells"] == 2
    assert table["units"]["fill and taps"]["cells"] == 1

    # The input buffer, inverter and tie cell take the gated unit, the output
    # buffer its driver's, and the gate sits in the clock tree.
    assert table["units"]["u_a"]["toggle_rate"] == pytest.approx((4 + 4 + 2 + 2 + 0) / (5 * 10))
    assert table["units"]["u_b"]["toggle_rate"] == pytest.approx((1 + 1) / (2 * 10))
    assert table["units"]["u_a"]["clocked"] == pytest.approx(0.4)

    gate = table["gates"]["u_a.u_gate.u_icg"]
    assert (gate["registers"], gate["duty"], gate["enable"]) == (2, 0.4, 0.4)
    assert "u_a.u_gate.u_icg" in (folder / "units_partial.txt").read_text()


def test_power_of_another_run_fails(tmp_path):
    folder = write_run(tmp_path / "power", scale=1.5)
    result = units(folder)
    assert result.returncode == 1
    assert "against the partial power run" in result.stdout
    assert not (folder / "units_partial.txt").exists()


def test_cells_left_out_fail(tmp_path):
    cells = dict(CELLS)
    del cells["u_b.q_reg"]
    folder = write_run(tmp_path / "power", cells=cells)
    result = units(folder)
    assert result.returncode == 1
    assert "without a figure" in result.stdout


def test_truncated_cell_report_fails(tmp_path):
    folder = write_run(tmp_path / "power")
    report = folder / "partial.cells.json"
    report.write_text(report.read_text()[:-400])
    result = units(folder)
    assert result.returncode == 1
    assert "FAIL power by cell" in result.stdout


def test_activity_of_another_window_fails(tmp_path):
    folder = write_run(tmp_path / "power")
    window = json.loads((folder / "partial.window.json").read_text())
    window["to_ps"] += 1000
    (folder / "partial.window.json").write_text(json.dumps(window))
    result = units(folder)
    assert result.returncode == 1
    assert "window" in result.stdout


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

def built_power_dir():
    for folder in (ROOT / "build" / "eco" / "power", ROOT / "build" / "power"):
        if all((folder / f"{run}.pins.saif").exists() for run in ("partial", "idle")):
            return folder
    assert not os.environ.get("PIMC_REQUIRE_BUILD"), "no power runs in build/eco/power or build/power"
    pytest.skip("no power runs; make power or make eco-power makes them")


def test_layout_activity_of_another_run_fails(tmp_path):
    """The idle run's pin activity read as the partial run's gives another total"""
    source = built_power_dir()
    folder = tmp_path / "power"
    folder.mkdir()
    for name in ("pimc.v", "partial.power.json", "partial.saif", "partial.window.json"):
        shutil.copy(source / name, folder / name)
    shutil.copy(source / "idle.pins.saif", folder / "partial.pins.saif")
    database = json.loads((folder / "partial.power.json").read_text())["database"]
    result = subprocess.run(["make", "--no-print-directory", f"{folder}/units_partial.txt", f"POWER_DIR={folder}",
                             f"POWER_ODB={database}", "LAYOUT_FROZEN=1", "-o", f"{folder}/partial.power.json"],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "against the partial power run" in output
    assert not (folder / "units_partial.txt").exists()
