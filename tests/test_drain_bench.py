# ------------------------------------------------------------------
# test_drain_bench.py    Bench tests of the core reset drain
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
DRAIN = BUILD / "drain"
BASE = DRAIN / "base"
WORK = DRAIN / "checks" / "tests"
CAPTURE_CASE = ROOT / "tests" / "cases" / "capture_enable"

# One bench run on the RTL of a file list, by the simulator command of the
# own checks. The bench is release 3.1's in every run. The base copy holds
# release 3.0's RTL.
BENCH_RULE = """\
drain-test-bench:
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

CORE_ROUNDS = 56

# ------------------------------------------------------------------
# Drain rounds
# ------------------------------------------------------------------

QUEUED = "core reset of {} core cycles with 15 command words queued"
FULL = "core reset of 3 core cycles with the command FIFO full"
KEPT_FIRST = "core reset of 3 core cycles with 15 command words queued, write taken as the core leaves reset"
KEPT_READY = "core reset of 3 core cycles with 15 command words queued, write sent once cfg_in_tready is high again"
DROPPED = [QUEUED.format(cycles) for cycles in (3, 4, 5, 6, 8)] + [FULL]
KEPT = [KEPT_FIRST, KEPT_READY]

STEPS_WRITTEN = "01000000 02000000 03000000 04000000"
STEPS_RESET = "00000000 00000000 00000000 00000000"


def drain_fail(what, enable, steps, floor, norm, answer, expected="200d0000 last 0"):
    return (f"FAIL {what}: ENABLE {enable}, NCO_STEP {steps}, CORR_FLOOR {floor}, NORM_FLOOR {norm}, first fault: "
            f"{what}: response 1 after the closing beat is {answer}, expected {expected}")


# Release 3.0 drops only the words that it pops while the synchronized core
# reset lasts, and then the rest of the packet that they cut, so the later
# packets are executed and answered. A reset of 8 core cycles pops past the
# last queued header, and the rest of that packet is dropped.
RELEASE_30_FAILS = [
    drain_fail(QUEUED.format(3), "0000000f", STEPS_WRITTEN, "0c0c0003", "00000100", "1001000a last 1"),
    drain_fail(QUEUED.format(4), "0000000f", STEPS_WRITTEN, "00000100", "00000100", "10010001 last 1"),
    drain_fail(QUEUED.format(5), "0000000f", STEPS_WRITTEN, "00000100", "00000100", "10010001 last 1"),
    drain_fail(QUEUED.format(6), "00000000", STEPS_WRITTEN, "00000100", "00000100", "10040004 last 1"),
    drain_fail(FULL, "0000000f", STEPS_WRITTEN, "0c0c0003", "0c0c0004", "1001000a last 1"),
    drain_fail(KEPT_FIRST, "0000000f", STEPS_WRITTEN, "0c0c00a5", "0c0c005a", "1001000a last 1", "1002000a last 1"),
    drain_fail(KEPT_READY, "0000000f", STEPS_WRITTEN, "0c0c00a5", "0c0c005a", "1001000a last 1", "1002000a last 1"),
]


def make(*arguments, makefiles=()):
    files = [option for makefile in makefiles for option in ("-f", str(makefile))]
    return subprocess.run(["make", "--no-print-directory", *files, *BUILD_OPTION, *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def sources():
    for target in ("drain-sources", "drain-base-sources"):
        result = make(target)
        assert result.returncode == 0, result.stdout + result.stderr
    WORK.mkdir(parents=True, exist_ok=True)
    rule = WORK / "bench.mk"
    rule.write_text(BENCH_RULE)
    return rule


def bench(rule, copy, test):
    """Release 3.1's bench test on the RTL of a copy, and the text of its log"""
    log = WORK / f"{test}_{copy.name}.log"
    result = make("drain-test-bench", f"TEST_FILELIST={copy / 'rtl.f'}", f"TEST_BENCH={DRAIN / 'tb' / 'pimc_tb.sv'}",
                  f"TEST_NAME={test}", f"TEST_LOG={log}", makefiles=(ROOT / "Makefile", rule))
    assert log.is_file(), result.stdout + result.stderr
    return result.returncode, log.read_text()


def passed(code, text):
    return code == 0 and text.rstrip().splitlines()[-1] == "BENCH PASS"


def failed(code, text):
    return code != 0 and "BENCH FAIL" in text and "BENCH PASS" not in text


def fail_lines(text):
    return [line for line in text.splitlines() if line.startswith("FAIL ")]


def faults(text):
    return "\n".join(line for line in text.splitlines() if line.startswith(("FAIL", "ERROR")))


def changed_copy(name, file, original, replacement):
    """A copy of release 3.1's RTL with one exact change, and its file list"""
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(DRAIN / "rtl", copy / "rtl")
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
    bench_text = (DRAIN / "tb" / "pimc_tb.sv").read_text()
    for name in ("task automatic fabric_reset_parse;", "task automatic core_reset_host;", "solve_report = meta[3][0];",
                 "task automatic queued_round(", "task automatic drain_round("):
        assert name in bench_text, name
    assert (BASE / "tb" / "pimc_tb.sv").read_text() == bench_text
    assert "read_drained" in (DRAIN / "rtl" / "pimc_async_fifo.sv").read_text()
    assert "read_drained" not in (BASE / "rtl" / "pimc_async_fifo.sv").read_text()


def test_capture_case_is_up_to_date():
    result = subprocess.run([sys.executable, str(CAPTURE_CASE / "make_case.py"), "--check"], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "up to date" in result.stdout


# ------------------------------------------------------------------
# Fabric reset while a write packet is parsed
# ------------------------------------------------------------------

def test_fabric_reset_passes_on_release_31(sources):
    code, text = bench(sources, DRAIN, "fabric_reset_parse")
    assert passed(code, text), text[-3000:]
    summary = FABRIC_SUMMARY.search(text)
    assert summary, text[-3000:]
    rounds, kept, written, failures = map(int, summary.groups())
    assert rounds == 792 and failures == 0
    assert kept + written == rounds and kept > 0 and written > 0


# ------------------------------------------------------------------
# Core reset with a host that sees cfg_in_tready late
# ------------------------------------------------------------------

def test_core_reset_passes_on_release_31(sources):
    code, text = bench(sources, DRAIN, "core_reset_host")
    assert passed(code, text), faults(text)
    summary = CORE_SUMMARY.search(text)
    assert summary, text[-3000:]
    assert summary.groups() == (str(CORE_ROUNDS), "0")
    assert len(re.findall(r"^pass core reset .* P2 executed", text, re.M)) == 22
    assert len(re.findall(r"^pass core reset .* of a read of 24 words", text, re.M)) == 24
    assert len(re.findall(r"^pass core reset of \d+ core cycles with writes of both floors queued: both dropped",
                          text, re.M)) == 2
    for what in DROPPED:
        assert re.search(rf"^pass {re.escape(what)}: none answered or executed, closing beat as response beat [1-9]",
                         text, re.M), what
    for what in KEPT:
        assert re.search(rf"^pass {re.escape(what)}: only the new write answered and executed, closing beat as response "
                         r"beat [1-9]", text, re.M), what


# Release 3.0 executes and answers the writes that are still queued once
# its short drain ends.
def test_drain_rounds_fail_on_release_30(sources):
    code, text = bench(sources, BASE, "core_reset_host")
    assert failed(code, text), text[-3000:]
    assert fail_lines(text) == RELEASE_30_FAILS, faults(text)
    assert re.search(rf"^pass {re.escape(QUEUED.format(8))}: none answered or executed", text, re.M), faults(text)


# A drain that stops with the reset is release 3.0's drain, and fails the
# same rounds in the same way.
def test_drain_rounds_fail_when_drain_stops_with_reset(sources):
    copy = changed_copy("drain_stops", "pimc_cfg.sv", "draining <= core_reset || (draining && !command_drained);",
                        "draining <= 1'b0;")
    code, text = bench(sources, copy, "core_reset_host")
    assert failed(code, text), text[-3000:]
    assert fail_lines(text) == RELEASE_30_FAILS, faults(text)


# With a mark that follows the write pointer, the drain goes on over the
# words that arrive while it runs, and drops the write taken as the core
# leaves reset. Every other round still passes.
def test_write_after_reset_fails_when_mark_follows_writes(sources):
    copy = changed_copy("mark_follows", "pimc_async_fifo.sv",
                        "assign read_drained = read_gray == (read_mark ? write_gray_late : mark_gray);",
                        "assign read_drained = read_gray == write_gray_late;")
    code, text = bench(sources, copy, "core_reset_host")
    assert failed(code, text), text[-3000:]
    assert fail_lines(text) == [drain_fail(KEPT_FIRST, "00000000", STEPS_RESET, "00000100", "00000100",
                                           "200d0000 last 0", "1002000a last 1")], faults(text)
    assert re.search(rf"^ERROR 1 of {CORE_ROUNDS} core reset rounds failed$", text, re.M), text[-3000:]


# Without any drain, the writes that wait behind a full response FIFO are
# executed once the core leaves reset, and answered, whatever the length of
# the reset.
def test_core_reset_fails_when_queued_writes_are_kept(sources):
    copy = changed_copy("kept_queue", "pimc_cfg.sv", ".drain          (command_drain),", ".drain          (1'b0),")
    code, text = bench(sources, copy, "core_reset_host")
    assert failed(code, text), text[-3000:]
    assert len(re.findall(r"^FAIL core reset of \d+ core cycles with writes of both floors queued", text, re.M)) == 2
    assert re.search(r"^ERROR core reset of 40 core cycles with writes of both floors queued: CORR_FLOOR and NORM_FLOOR "
                     r"read 3c5a96e1 and 6b2d0f4e after the core reset", text, re.M), text[-3000:]
    assert re.search(r"queued: response beat \d+ answers the queued write of CORR_FLOOR", text), text[-3000:]
    for what in DROPPED + KEPT:
        assert re.search(rf"^FAIL {re.escape(what)}: ", text, re.M), what


# ------------------------------------------------------------------
# Residual capture after a branch is enabled again
# ------------------------------------------------------------------

def test_capture_passes_on_release_31(sources):
    code, text = bench(sources, DRAIN, "capture_enable")
    assert passed(code, text), text[-3000:]
    statuses = STATUS.findall(text)
    assert [status[0] for status in statuses] == CAPTURE_EXPECTED
    assert [int(status[4]) for status in statuses] == CAPTURE_DELTAS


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
# Release cases with release 3.1's bench
# ------------------------------------------------------------------

# The bench's core reset checks allow cfg_in_tready up to three fabric
# cycles to fall and five to rise again, and must still pass the reset
# cases.
@pytest.mark.parametrize("case", ["resets", "short_resets"])
def test_reset_cases_pass_on_release_31(sources, case):
    code, text = bench(sources, DRAIN, case)
    assert passed(code, text), text[-3000:]
