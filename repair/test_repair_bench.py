# ------------------------------------------------------------------
# test_repair_bench.py    Crossing and capture tests of the repaired RTL
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
# PIMC_BUILD names another build folder. The default is passed to make as
# it is, so that the copies' file lists keep their relative paths.
BUILD_OPTION = [f"BUILD={Path(os.environ['PIMC_BUILD']).resolve()}"] if "PIMC_BUILD" in os.environ else []
BUILD = Path(os.environ["PIMC_BUILD"]).resolve() if "PIMC_BUILD" in os.environ else ROOT / "build"
REPAIR = BUILD / "repair"
BASE = REPAIR / "base"
WORK = REPAIR / "checks" / "tests"
CAPTURE_CASE = ROOT / "tests" / "cases" / "capture_enable"

# One bench run on the RTL of a file list, by the simulator command of the
# own checks. The bench is the repaired copy in every run. The base copy
# holds release 2.0's twice-patched RTL.
BENCH_RULE = """\
repair-test-bench:
\t@mkdir -p $(dir $(TEST_LOG))
\t$(call four_state_sim,$(TEST_FILELIST),$(XCHECK_CELL_MODELS),$(BENCH_MODELS) $(TEST_BENCH) +test=$(TEST_NAME),pimc_tb,1,) \\
\t  > $(TEST_LOG) 2>&1
"""

FABRIC_SUMMARY = re.compile(r"^fabric resets: (\d+) fabric reset rounds, CORR_FLOOR kept in (\d+) and written in (\d+), "
                            r"(\d+) failed$", re.M)
CORE_SUMMARY = re.compile(r"^case core_reset_host: \d+ core cycles, (\d+) core reset rounds, (\d+) cfg_in_tready faults$",
                          re.M)
STATUS = re.compile(r"^SOLVE_STATUS ([0-9a-f]{8}) in core cycle \d+: result (\d+), stop \d+, terms \d+, lag (\d+), "
                    r"delay (\d+), branch \d+, Delta (\d+)$", re.M)

# SOLVE_STATUS of the five forms, from the case's plan: commits of delay 42
# with lag 81 - 42 - 9, LAG_RANGE with lag 184 and Delta 0, and a commit of
# delay 42 on branch 2
CAPTURE_EXPECTED = ["0821e0a8", "0821e0a8", "0821e0a8", "180b8cfc", "0821e0aa"]
CAPTURE_DELTAS = [81, 81, 81, 0, 81]
BASE_DELTA = 81


def make(*arguments, makefiles=()):
    files = [option for makefile in makefiles for option in ("-f", str(makefile))]
    return subprocess.run(["make", "--no-print-directory", *files, *BUILD_OPTION, *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def sources():
    for target in ("repair-sources", "repair-base-sources"):
        result = make(target)
        assert result.returncode == 0, result.stdout + result.stderr
    WORK.mkdir(parents=True, exist_ok=True)
    rule = WORK / "bench.mk"
    rule.write_text(BENCH_RULE)
    return rule


def bench(rule, copy, test):
    """The repaired bench's test on the RTL of a copy, and the text of its log"""
    log = WORK / f"{test}_{copy.name}.log"
    result = make("repair-test-bench", f"TEST_FILELIST={copy / 'rtl.f'}", f"TEST_BENCH={REPAIR / 'tb' / 'pimc_tb.sv'}",
                  f"TEST_NAME={test}", f"TEST_LOG={log}", makefiles=(ROOT / "Makefile", rule))
    assert log.is_file(), result.stdout + result.stderr
    return result.returncode, log.read_text()


def passed(code, text):
    return code == 0 and text.rstrip().splitlines()[-1] == "BENCH PASS"


def failed(code, text):
    return code != 0 and "BENCH FAIL" in text and "BENCH PASS" not in text


def changed_copy(name, file, original, replacement):
    """A copy of the repaired RTL with one exact change, and its file list"""
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(REPAIR / "rtl", copy / "rtl")
    path = copy / "rtl" / file
    text = path.read_text()
    assert text.count(original) == 1, (file, original)
    path.write_text(text.replace(original, replacement))
    files = (copy / "rtl" / "files.f").read_text()
    (copy / "rtl.f").write_text(re.sub(r"^rtl/", f"{copy / 'rtl'}/", files, flags=re.M))
    return copy


# ------------------------------------------------------------------
# Copies and case
# ------------------------------------------------------------------

def test_copies_carry_the_tests(sources):
    bench_text = (REPAIR / "tb" / "pimc_tb.sv").read_text()
    for name in ("task automatic fabric_reset_parse;", "task automatic core_reset_host;", "solve_report = meta[3][0];"):
        assert name in bench_text, name
    assert (BASE / "tb" / "pimc_tb.sv").read_text() == bench_text
    assert "|| write_reset)" in (BASE / "rtl" / "pimc_async_fifo.sv").read_text()
    assert "|| write_reset)" not in (REPAIR / "rtl" / "pimc_async_fifo.sv").read_text()


def test_capture_case_is_up_to_date():
    result = subprocess.run([sys.executable, str(CAPTURE_CASE / "make_case.py"), "--check"], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "up to date" in result.stdout


# ------------------------------------------------------------------
# Fabric reset while a write packet is parsed
# ------------------------------------------------------------------

def test_fabric_reset_passes_on_repaired_rtl(sources):
    code, text = bench(sources, REPAIR, "fabric_reset_parse")
    assert passed(code, text), text[-3000:]
    summary = FABRIC_SUMMARY.search(text)
    assert summary, text[-3000:]
    rounds, kept, written, failures = map(int, summary.groups())
    assert rounds == 792 and failures == 0
    assert kept + written == rounds and kept > 0 and written > 0


# The first fabric edge in reset writes the bus into every entry of the
# command FIFO, and the parser still pops one of them, so CORR_FLOOR takes
# the bits on the bus, among others with the report's instant of 0.9 of the
# period after the edge that takes the first data word.
def test_fabric_reset_fails_on_twice_patched_rtl(sources):
    code, text = bench(sources, BASE, "fabric_reset_parse")
    assert failed(code, text), text[-3000:]
    assert re.search(r"^FAIL fabric reset at 0\.90 of the period, after the first data word, .*"
                     r"CORR_FLOOR 0f20ff98", text, re.M), text[-3000:]
    assert re.search(r"^FAIL fabric reset .*, whole packet sent, .*CORR_FLOOR 0f20ff98", text, re.M), text[-3000:]
    failures = int(FABRIC_SUMMARY.search(text).group(4))
    assert failures == len(re.findall(r"^FAIL fabric reset ", text, re.M)) > 0


# ------------------------------------------------------------------
# Core reset with a host that sees cfg_in_tready late
# ------------------------------------------------------------------

def test_core_reset_passes_on_repaired_rtl(sources):
    code, text = bench(sources, REPAIR, "core_reset_host")
    assert passed(code, text), "\n".join(line for line in text.splitlines() if line.startswith(("FAIL", "ERROR")))
    summary = CORE_SUMMARY.search(text)
    assert summary, text[-3000:]
    assert summary.groups() == ("48", "0")
    assert len(re.findall(r"^pass core reset .* P2 executed", text, re.M)) == 22
    assert len(re.findall(r"^pass core reset .* of a read of 24 words", text, re.M)) == 24
    assert len(re.findall(r"^pass core reset of \d+ core cycles with writes of both floors queued: both dropped",
                          text, re.M)) == 2


# Without the drain, the writes that wait behind a full response FIFO are
# executed once the core leaves reset, and answered.
def test_core_reset_fails_when_queued_writes_are_kept(sources):
    copy = changed_copy("kept_queue", "pimc_cfg.sv", ".drain          (core_reset && !command_read_reset),",
                        ".drain          (1'b0 && !command_read_reset),")
    code, text = bench(sources, copy, "core_reset_host")
    assert failed(code, text), text[-3000:]
    assert len(re.findall(r"^FAIL core reset of \d+ core cycles with writes of both floors queued", text, re.M)) == 2
    assert re.search(r"^ERROR core reset of 40 core cycles with writes of both floors queued: CORR_FLOOR and NORM_FLOOR "
                     r"read 3c5a96e1 and 6b2d0f4e after the core reset", text, re.M), text[-3000:]
    assert re.search(r"queued: response beat \d+ answers the queued write of CORR_FLOOR", text), text[-3000:]
    assert re.search(r"^ERROR 2 of 48 core reset rounds failed$", text, re.M), text[-3000:]


# cfg_in_tready falls 200 ps before the edge that offers the last beat of
# P1, the host's flop still sees it high and counts the beat, the block does
# not take it, and P2 is discarded as the tail of P1.
def test_core_reset_fails_on_twice_patched_rtl(sources):
    code, text = bench(sources, BASE, "core_reset_host")
    assert failed(code, text), text[-3000:]
    assert re.search(r"^FAIL core reset 0\.20 ns before the last beat of P1, 3 core cycles, P2 two fabric cycles later: "
                     r"host counted 8 command beats, block took 7", text, re.M), text[-3000:]
    assert re.search(r"core reset 0\.20 ns before the last beat of P1, 3 core cycles, P2 two fabric cycles later, P2: "
                     r"no response beat", text), text[-3000:]
    assert re.search(r"cfg_in_tready went to 0 at [0-9.]+ ns, 3\.869 ns after the fabric edge", text), text[-3000:]


# ------------------------------------------------------------------
# Residual capture after a branch is enabled again
# ------------------------------------------------------------------

def test_capture_passes_on_repaired_rtl(sources):
    code, text = bench(sources, REPAIR, "capture_enable")
    assert passed(code, text), text[-3000:]
    statuses = STATUS.findall(text)
    assert [status[0] for status in statuses] == CAPTURE_EXPECTED
    assert [int(status[4]) for status in statuses] == CAPTURE_DELTAS


# With the entry's index zeroed at the disable, the first RX samples after
# the enable start the capture with Delta (0 - m0) mod 1024, and after a core
# reset a sample with no TX sample behind it starts it. Form 5 disables no
# branch and starts its capture well after branch 2's first TX sample, so it
# passes.
def test_capture_fails_on_twice_patched_rtl(sources):
    code, text = bench(sources, BASE, "capture_enable")
    assert failed(code, text), text[-3000:]
    statuses = STATUS.findall(text)
    assert len(statuses) == len(CAPTURE_EXPECTED), text[-3000:]
    assert [int(status[4]) for status in statuses[:3]] == [711, 705, 711]
    assert all(status[0] != expected for status, expected in zip(statuses[:4], CAPTURE_EXPECTED))
    assert int(statuses[3][2]) != 184 and int(statuses[3][4]) == 0
    assert statuses[4][0] == CAPTURE_EXPECTED[4]
    assert len(re.findall(r"^ERROR cfg\.mem line \d+: cfg_out expected", text, re.M)) == 4


# With the index gate always open, every entry takes the index of the
# sample at the write stage in every cycle, whatever its branch, so the
# captures after the enables start from a wrong m0.
def test_capture_fails_with_index_loaded_every_cycle(sources):
    copy = changed_copy("open_index", "pimc_rx.sv", ".enable    (write_index | reset),",
                        ".enable    (write_index | 1'b1),")
    code, text = bench(sources, copy, "capture_enable")
    assert failed(code, text), text[-3000:]
    statuses = STATUS.findall(text)
    assert len(statuses) == len(CAPTURE_EXPECTED), text[-3000:]
    assert all(status[0] != expected for status, expected in zip(statuses[:3], CAPTURE_EXPECTED))
    assert all(int(status[4]) != BASE_DELTA for status in statuses[:3])


# With the index gate of entry 2 always open, that entry takes the index of
# the branch 0 sample written just before each RX sample of branch 2. Branch
# 0 counts 400 samples ahead of branch 2 in form 5, so the capture starts
# with the first tapped residual and a Delta near 400.
def test_capture_fails_with_branch_2_index_loaded_every_cycle(sources):
    copy = changed_copy("open_index_2", "pimc_rx.sv", ".enable    (write_index | reset),",
                        ".enable    (write_index | (b == 2 ? 1'b1 : reset)),")
    code, text = bench(sources, copy, "capture_enable")
    assert failed(code, text), text[-3000:]
    statuses = STATUS.findall(text)
    assert len(statuses) == len(CAPTURE_EXPECTED), text[-3000:]
    assert [status[0] for status in statuses[:4]] == CAPTURE_EXPECTED[:4]
    assert statuses[4][0] != CAPTURE_EXPECTED[4] and int(statuses[4][4]) != BASE_DELTA
    assert len(re.findall(r"^ERROR cfg\.mem line \d+: cfg_out expected", text, re.M)) == 1


# ------------------------------------------------------------------
# Release cases with the repaired bench
# ------------------------------------------------------------------

# The bench's core reset checks allow cfg_in_tready up to three fabric
# cycles to fall and five to rise again, and must still pass the reset
# cases of the twice-patched RTL.
@pytest.mark.parametrize("case", ["resets", "short_resets"])
def test_reset_cases_pass_on_twice_patched_rtl(sources, case):
    code, text = bench(sources, BASE, case)
    assert passed(code, text), text[-3000:]
