# ------------------------------------------------------------------
# test_eco_xcheck.py    Four-state check of the ECO's patched RTL
# ------------------------------------------------------------------

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
ECO = ROOT / "build" / "eco"
WORK = ECO / "checks" / "tests"
MACRO_MODELS = "sim/fakeram_256x64.sv sim/fakeram7_128x64.sv"


def make(*arguments):
    return subprocess.run(["make", "--no-print-directory", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def eco_sources():
    result = make("eco-sources")
    assert result.returncode == 0, result.stdout + result.stderr
    return ECO / "rtl.f"


def xcheck(file_list, log):
    """The ECO's four-state check on the patched bench, as the ECO's checks call it, without a layout"""
    return make("xcheck", "LAYOUT_FROZEN=1", f"RTL_FILELIST={ECO / 'rtl.f'}", f"XCHECK_FILELIST={file_list}",
                f"CHECKS_DIR={ECO / 'checks'}", f"XCHECK_LOG={log}",
                f"XCHECK_SOURCES={MACRO_MODELS} {ECO / 'tb' / 'pimc_xcheck_tb.sv'}")


def changed_copy(name, source, line, replacement):
    """The patched RTL copied with one line of one file replaced, and its own file list"""
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ECO / "rtl", copy)

    path = copy / source
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, text in enumerate(lines) if text.strip() == line]
    assert len(matches) == 1, f"{source}: expected one line '{line}', found {len(matches)}"
    lines[matches[0]] = lines[matches[0]].replace(line, replacement)
    path.write_text("".join(lines))

    entries = (ECO / "rtl.f").read_text()
    (copy / "files.f").write_text(entries.replace(f"{(ECO / 'rtl').relative_to(ROOT).as_posix()}/",
                                                  f"{copy.relative_to(ROOT).as_posix()}/"))
    return copy


def test_eco_xcheck_passes_on_patched_rtl(eco_sources):
    log = WORK / "xcheck_eco.log"
    result = xcheck(eco_sources, log)
    assert result.returncode == 0, result.stdout + result.stderr
    text = log.read_text()
    assert "XCHECK PASS" in text
    assert "idle after configuration: 200 cycles, solver and capture window gates shut, " \
           "RX path and counter gates shut" in text
    assert "settings: 16 gates shut for 4 cycles after each of 3 core resets" in text


# Each change only costs power: the block's outputs stay as they are.
GATE_FAULTS = [
    ("solve_write_reset", "pimc_cfg_registers.sv", "solve_write  <= 1'b0;", "solve_write  <= 1'b1;",
     r"u_cfg\.u_registers\.u_solve_gate: ENA 1 in cycle 1 after a core reset"),
    ("pair_gate_reset", "pimc_rx.sv", ".enable    (sample_valid | reset),", ".enable    (sample_valid | !reset),",
     r"u_rx\.u_pair_gate: ENA not low in 200 of 200 idle cycles after configuration"),
]


@pytest.mark.parametrize("name, source, line, replacement, message", GATE_FAULTS,
                         ids=[fault[0] for fault in GATE_FAULTS])
def test_eco_xcheck_fails_on_gate_opened_without_work(eco_sources, name, source, line, replacement, message):
    copy = changed_copy(name, source, line, replacement)
    log = copy / "xcheck.log"
    result = xcheck(copy / "files.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert re.search(message, text), text[-2000:]
