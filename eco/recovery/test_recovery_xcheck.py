# ------------------------------------------------------------------
# test_recovery_xcheck.py    Four-state check of the release 1.2 RTL
# ------------------------------------------------------------------

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RECOVERY = ROOT / "build" / "recovery"
RELEASE = ROOT / "build" / "eco"
WORK = RECOVERY / "checks" / "tests"
MACRO_MODELS = "sim/fakeram_256x64.sv sim/fakeram7_128x64.sv"


def make(*arguments):
    return subprocess.run(["make", "--no-print-directory", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def recovery_sources():
    for target in ("recovery-sources", "eco-sources"):
        result = make(target)
        assert result.returncode == 0, result.stdout + result.stderr
    return RECOVERY / "rtl.f"


def xcheck(file_list, log):
    """The release 1.2 four-state bench on the RTL of a file list"""
    return make("xcheck", "LAYOUT_FROZEN=1", f"RTL_FILELIST={RECOVERY / 'rtl.f'}", f"XCHECK_FILELIST={file_list}",
                f"CHECKS_DIR={RECOVERY / 'checks'}", f"XCHECK_LOG={log}",
                f"XCHECK_SOURCES={MACRO_MODELS} {RECOVERY / 'tb' / 'pimc_xcheck_tb.sv'}")


def changed_copy(name, source, line, replacement, occurrence=None):
    """The patched RTL copied with one line of one file replaced, and its own file list

    A line that occurs more than once is picked by its occurrence, counted from 0.
    """
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(RECOVERY / "rtl", copy)

    path = copy / source
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, text in enumerate(lines) if text.strip() == line]
    if occurrence is None:
        assert len(matches) == 1, f"{source}: expected one line '{line}', found {len(matches)}"
        occurrence = 0
    lines[matches[occurrence]] = lines[matches[occurrence]].replace(line, replacement)
    path.write_text("".join(lines))

    entries = (RECOVERY / "rtl.f").read_text()
    (copy / "files.f").write_text(entries.replace(f"{(RECOVERY / 'rtl').relative_to(ROOT).as_posix()}/",
                                                  f"{copy.relative_to(ROOT).as_posix()}/"))
    return copy


def test_recovery_xcheck_passes_on_patched_rtl(recovery_sources):
    log = WORK / "xcheck_recovery.log"
    result = xcheck(recovery_sources, log)
    assert result.returncode == 0, result.stdout + result.stderr
    text = log.read_text()
    assert "XCHECK PASS" in text
    assert "capture gates: 20 tap and de-rotator gates shut outside 4 captures and their drains" in text
    assert re.search(r"solver capture gate: shut in \d+ cycles while solves compute", text)
    assert re.search(r"solver engine gate: shut in \d+ cycles before captures were complete", text)
    assert re.search(r"capture of branch 1 \(B = 511\) starts", text)
    assert re.search(r"capture of branch 2 void in core cycle \d+", text)
    assert "settings: 16 gates shut for 4 cycles after each of 3 core resets" in text


# Release 1.1 opens the tap while the solver is busy, for samples of every
# branch, and the traffic runs through each solve.
def test_recovery_xcheck_fails_on_release_rtl(recovery_sources):
    log = WORK / "xcheck_release.log"
    result = xcheck(RELEASE / "rtl.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert re.search(r"u_rx\.u_pair_tap_gate: ENA 1 in core cycle \d+ for RX valid 1 of branch 1, "
                     r"captured branch 0", text)
    assert re.search(r"u_derot\.g_pipe\[1\]\.u_gate: ENA 1 in core cycle \d+, outside a capture and its drain",
                     text)


# Each change only costs power: the block's outputs stay as they are.
GATE_FAULTS = [
    ("tap_without_branch", "pimc_rx.sv",
     "assign tap_take = sample_valid & tap_open & (sample_branch == tap_branch);",
     "assign tap_take = sample_valid & tap_open;",
     r"u_rx\.u_pair_tap_gate: ENA 1 in core cycle \d+ for RX valid 1 of branch \d, captured branch \d"),
    ("tap_for_whole_solve", "pimc.sv", ".tap_enable    (cap_residual),", ".tap_enable    (solver_busy),",
     r"u_rx\.u_pair_tap_gate: ENA 1 in core cycle \d+, outside a capture and its drain"),
]


@pytest.mark.parametrize("name, source, line, replacement, message", GATE_FAULTS,
                         ids=[fault[0] for fault in GATE_FAULTS])
def test_recovery_xcheck_fails_on_gate_opened_without_work(recovery_sources, name, source, line, replacement,
                                                           message):
    copy = changed_copy(name, source, line, replacement)
    log = copy / "xcheck.log"
    result = xcheck(copy / "files.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert re.search(message, text), text[-2000:]


# Solver gates left open without work: the capture gate through the whole
# solve, and the engine gate from the start of a solve whose previous capture
# completed, through its capture. Both leave every output as it is, so the
# mutant check counts them as survivors (its mutants 19 and 91 of release 1.2),
# and only this check sees them.
SOLVER_GATE_FAULTS = [
    ("capture_gate_through_solve", "pimc_solver.sv", "capturing     <= 1'b0;", 1, "capturing     <= capturing;",
     r"u_solver\.u_capture_gate: ENA 1 in core cycle \d+, while the solve computes"),
    ("engine_gate_through_capture", "pimc_solver.sv", "capturing     <= 1'b1;", None,
     "capturing     <= 1'b1; computing <= capture_done && !capture_void;",
     r"u_solver\.u_engine_gate: ENA 1 in core cycle \d+, before the capture is complete"),
]


@pytest.mark.parametrize("name, source, line, occurrence, replacement, message", SOLVER_GATE_FAULTS,
                         ids=[fault[0] for fault in SOLVER_GATE_FAULTS])
def test_recovery_xcheck_fails_on_solver_gate_left_open(recovery_sources, name, source, line, occurrence,
                                                       replacement, message):
    copy = changed_copy(name, source, line, replacement, occurrence)
    log = copy / "xcheck.log"
    result = xcheck(copy / "files.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert re.search(message, text), text[-2000:]
