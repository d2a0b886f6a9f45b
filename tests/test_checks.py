# ------------------------------------------------------------------
# test_checks.py    Reset and cell checks on good and broken inputs
# ------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"
WORK = ROOT / "build" / "checks" / "tests"
CELL_STATS = ROOT / "scripts" / "cell_stats.py"

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIB_DIR / name for vt in ("LVT", "RVT", "SLVT") for name in (
    f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
)]


def run(command, timeout=600):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def make(*arguments):
    return run(["make", "--no-print-directory", *arguments])


# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

def broken_copy(name, source, line, replacement=None):
    """Copy the RTL into the build folder with one line of one file taken out or replaced."""
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)

    path = copy / source
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, text in enumerate(lines) if text.strip() == line]
    assert len(matches) == 1, f"{source}: expected one line '{line}', found {len(matches)}"
    if replacement is None:
        del lines[matches[0]]
    else:
        lines[matches[0]] = lines[matches[0]].replace(line, replacement)
    path.write_text("".join(lines))

    entries = (ROOT / "rtl" / "files.f").read_text().splitlines()
    relative = copy.relative_to(ROOT).as_posix()
    (copy / "files.f").write_text("\n".join(re.sub(r"^(\+incdir\+)?rtl/", rf"\g<1>{relative}/", entry)
                                            for entry in entries) + "\n")
    return copy


def test_xcheck_passes_on_rtl():
    log = WORK / "xcheck_rtl.log"
    result = make("xcheck", f"XCHECK_LOG={log}")
    assert result.returncode == 0, result.stdout + result.stderr
    text = log.read_text()
    assert "XCHECK PASS" in text
    assert re.search(r"checked [1-9]\d{2,} core and [1-9]\d+ fabric cycles", text)


def test_xcheck_fails_on_missing_output_reset():
    copy = broken_copy("no_output_reset", "pimc_rx.sv", "rx_out_branch <= 2'd0;")
    log = copy / "xcheck.log"
    result = make("xcheck", f"XCHECK_FILELIST={copy / 'files.f'}", f"XCHECK_LOG={log}")
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert re.search(r"rx_out_branch x+ unknown", text), text[-2000:]


GATE_ENABLES = [
    ("u_basis_cap.u_unit_gate", "pimc_capwin.sv", ".enable    (enable | reset),"),
    ("u_solver.u_unit_gate", "pimc_solver.sv", ".enable    (unit_enable | reset),"),
    ("u_solver.u_engine_gate", "pimc_solver.sv", ".enable    (computing | reset),"),
]


@pytest.mark.parametrize("gate, source, line", GATE_ENABLES, ids=[gate for gate, _, _ in GATE_ENABLES])
def test_xcheck_fails_on_gate_held_open(gate, source, line):
    copy = broken_copy("open_" + gate.replace(".", "_"), source, line, ".enable    (1'b1),")
    log = copy / "xcheck.log"
    result = make("xcheck", f"XCHECK_FILELIST={copy / 'files.f'}", f"XCHECK_LOG={log}")
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    for phase in ("after configuration", "after a solve"):
        assert f"{gate}: ENA not low in 200 of 200 idle cycles {phase}" in text, text[-2000:]
        assert f"{gate}: gated clock toggled 400 times in 200 idle cycles {phase}" in text, text[-2000:]


def test_xcheck_fails_on_engine_gate_never_open():
    copy = broken_copy("shut_engine_gate", "pimc_solver.sv", ".enable    (computing | reset),", ".enable    (reset),")
    log = copy / "xcheck.log"
    result = make("xcheck", f"XCHECK_FILELIST={copy / 'files.f'}", f"XCHECK_LOG={log}")
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert "u_solver.u_engine_gate: gated clock never toggled during the solve" in text, text[-2000:]


def test_xcheck_refuses_lanes_other_than_the_rtl_default():
    log = WORK / "xcheck_lanes.log"
    log.unlink(missing_ok=True)
    result = make("xcheck", "LANES=8", f"XCHECK_LOG={log}")
    assert result.returncode != 0
    assert "LANES=8 but the RTL default is 3" in result.stdout
    assert not log.exists()


# ------------------------------------------------------------------
# Cell statistics
# ------------------------------------------------------------------

def cell_stats(netlist, *options):
    return run([sys.executable, str(CELL_STATS), "--netlist", str(netlist),
                "--liberty", *map(str, LIBERTY), *options])


def figure(output, name):
    match = re.search(rf"^{name}\s+(\d+)(?:\s+([\d.]+) %)?", output, re.M)
    assert match, f"no '{name}' line in:\n{output}"
    return int(match.group(1)), float(match.group(2) or 0)


def test_cell_stats_passes_gated_netlist():
    result = cell_stats(CASES / "gated_majority.v", "--require")
    assert result.returncode == 0, result.stdout + result.stderr
    assert figure(result.stdout, "cells") == (13, 0.0)
    assert figure(result.stdout, "physical only") == (3, 0.0)
    assert figure(result.stdout, "flops") == (4, 0.0)
    assert figure(result.stdout, "gated flops") == (4, 100.0)
    assert figure(result.stdout, "SLVT cells")[0] == 1


def test_cell_stats_fails_ungated_netlist():
    result = cell_stats(CASES / "ungated_majority.v", "--require")
    assert result.returncode == 1, result.stdout + result.stderr
    assert figure(result.stdout, "gated flops") == (1, 25.0)
    assert figure(result.stdout, "SLVT cells")[0] == 6
    assert "MISSED gated flops 25.00 % below 90 %" in result.stdout
    assert "MISSED SLVT cells" in result.stdout


def test_cell_stats_rule_fails_ungated_netlist():
    result = make("cell-stats", f"CELL_STATS_NETLIST={CASES / 'ungated_majority.v'}")
    assert result.returncode != 0
    assert "MISSED gated flops 25.00 % below 90 %" in result.stdout


def test_cell_stats_fails_on_unknown_cell():
    WORK.mkdir(parents=True, exist_ok=True)
    netlist = WORK / "unknown_cell.v"
    text = (CASES / "gated_majority.v").read_text()
    netlist.write_text(text.replace("BUFx4_ASAP7_75t_L", "BUFx4_NOT_IN_KIT"))
    result = cell_stats(netlist)
    assert result.returncode == 2
    assert "BUFx4_NOT_IN_KIT" in result.stderr


def test_cell_stats_fails_on_missing_netlist():
    result = cell_stats(WORK / "no_such_netlist.v")
    assert result.returncode == 2


# Spare cells of one island, tied low and clocked from the port ahead of the gate
SPARE_CELLS = """
  wire spare_i00_low0;
  wire spare_i00_low1;
  TIELOx1_ASAP7_75t_L spare_i00_tie0 (.L(spare_i00_low0));
  TIELOx1_ASAP7_75t_L spare_i00_tie1 (.L(spare_i00_low1));
  INVx2_ASAP7_75t_R spare_i00_inv0 (.A(spare_i00_low0));
  SDFHx1_ASAP7_75t_L spare_i00_flop (.CLK(clk), .D(spare_i00_low1), .SI(spare_i00_low0), .SE(spare_i00_low1));
  ICGx1_ASAP7_75t_R spare_i00_gate (.CLK(clk), .ENA(spare_i00_low0), .SE(spare_i00_low1));
"""
SPARE_AREA = 2 * 0.04374 + 0.05832 + 0.3645 + 0.26244


def spare_netlist(tmp_path):
    text = (CASES / "gated_majority.v").read_text()
    netlist = tmp_path / "gated_spares.v"
    netlist.write_text(text.replace("\n  TAPCELL_ASAP7_75t_L", SPARE_CELLS + "\n  TAPCELL_ASAP7_75t_L", 1))
    return netlist


def test_cell_stats_counts_spares_apart(tmp_path):
    figures = tmp_path / "cell_stats.json"
    result = cell_stats(spare_netlist(tmp_path), "--spare-prefix", "spare_", "--json", str(figures), "--require")
    assert result.returncode == 0, result.stdout + result.stderr
    assert figure(result.stdout, "cells") == (13, 0.0)
    assert figure(result.stdout, "flops") == (4, 0.0)
    assert figure(result.stdout, "clock gates") == (1, 0.0)
    assert figure(result.stdout, "gated flops") == (4, 100.0)
    assert figure(result.stdout, "SLVT cells") == (1, 7.69)
    assert figure(result.stdout, "spares") == (5, 0.0)
    assert f"spares                  5   {SPARE_AREA:.2f} um2" in result.stdout
    assert re.search(r"^  TIELOx1_ASAP7_75t_L\s+2$", result.stdout, re.M)

    spares = json.loads(figures.read_text())["spares"]
    assert spares["cells"] == 5 and spares["flops"] == 1 and spares["clock_gates"] == 1
    assert spares["area_um2"] == pytest.approx(SPARE_AREA)
    assert spares["masters"]["TIELOx1_ASAP7_75t_L"] == 2


def test_cell_stats_without_prefix_counts_spare_flop_as_ungated(tmp_path):
    result = cell_stats(spare_netlist(tmp_path), "--require")
    assert result.returncode == 1, result.stdout + result.stderr
    assert figure(result.stdout, "cells") == (18, 0.0)
    assert figure(result.stdout, "gated flops") == (4, 80.0)
    assert "MISSED gated flops 80.00 % below 90 %" in result.stdout
    assert not re.search(r"^spare", result.stdout, re.M)


def test_cell_stats_refuses_prefix_without_spares():
    result = cell_stats(CASES / "gated_majority.v", "--spare-prefix", "spare_")
    assert result.returncode == 2
    assert "no instance is named spare_*" in result.stderr
