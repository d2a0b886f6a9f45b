# ------------------------------------------------------------------
# test_recovery_cases.py    Release 1.2 case and bench runs
# ------------------------------------------------------------------

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RECOVERY = ROOT / "build" / "recovery"
WORK = RECOVERY / "checks" / "tests"
MODEL_PATCHES = (ROOT / "eco" / "model.patch", ROOT / "eco" / "recovery" / "model.patch")
CASE = "solve_branches"
PREFIX = "commit_strobe"
CASE_FILES = ("stim.mem", "expect.mem", "cfg.mem", "meta.mem")

OP_END = "0" * 24
ALIGNED_OFFSET = 40
SHIFTED_OFFSET = 43


def make(*arguments):
    return subprocess.run(["make", "--no-print-directory", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


def patched_copy(directory):
    """model/ copied under directory and patched as the second ECO's build does"""
    assert shutil.which("patch"), "patch is not installed"
    shutil.copytree(ROOT / "model", directory / "model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    for patch in MODEL_PATCHES:
        with open(patch) as patch_file:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s"],
                                    cwd=directory, stdin=patch_file, capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr

    # The generator writes and checks tests/cases beside its own model/
    (directory / "tests").mkdir()
    (directory / "tests" / "cases").symlink_to(CASES)
    return directory


def case_lines(case, name):
    return (CASES / case / name).read_text().split()


# ------------------------------------------------------------------
# Generator check
# ------------------------------------------------------------------

def test_committed_recovery_case_exists():
    for name in CASE_FILES + ("README.rst",):
        assert (CASES / CASE / name).is_file(), name


def test_patched_generator_matches_every_committed_case(tmp_path):
    copy = patched_copy(tmp_path)
    result = subprocess.run([sys.executable, str(copy / "model" / "make_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "up to date" in result.stdout


# ------------------------------------------------------------------
# Content of the case
# ------------------------------------------------------------------

def test_solve_branches_begins_with_commit_strobe():
    for name in ("stim.mem", "expect.mem"):
        release, recovery = case_lines(PREFIX, name), case_lines(CASE, name)
        assert len(recovery) > len(release)
        assert recovery[:len(release)] == release, name

    script, recovery = case_lines(PREFIX, "cfg.mem"), case_lines(CASE, "cfg.mem")
    assert script[-1] == OP_END
    assert recovery[:len(script) - 1] == script[:-1]


def stimulus(word):
    word = int(word, 16)
    return {"strobe": word >> 70 & 1, "tx_valid": word >> 69 & 1, "tx_branch": word >> 67 & 3,
            "rx_valid": word >> 34 & 1, "rx_branch": word >> 32 & 3}


def solve_starts():
    """Branch of each SOLVE write with its start bit, in script order"""
    lines = case_lines(CASE, "cfg.mem")
    starts = []
    for index, line in enumerate(lines[:-1]):
        if int(line[0], 16) == 2 and int(line[8:16], 16) == 0x10010008:
            word = int(lines[index + 1][8:16], 16)
            if word >> 31:
                starts.append(word & 3)
    return starts


def test_solve_branches_solves_every_branch_in_both_interleaves():
    prefix = len(case_lines(PREFIX, "stim.mem"))
    records = [stimulus(word) for word in case_lines(CASE, "stim.mem")]

    # The RX tag against the TX tag of the same cycle, over the new part
    phases = []
    for record in records[prefix:]:
        if record["rx_valid"] and record["tx_valid"]:
            shift = (record["rx_branch"] - record["tx_branch"]) % 4
            if not phases or phases[-1] != shift:
                phases.append(shift)
    assert phases == [0, (ALIGNED_OFFSET - SHIFTED_OFFSET) % 4]

    starts = solve_starts()
    release_starts = len([line for line in case_lines(PREFIX, "cfg.mem")
                          if line[8:16] == "10010008"])
    assert release_starts == 0
    assert starts[:4] == [0, 1, 2, 3] and sorted(starts[4:]) == [0, 1, 2, 3]


def test_every_case_is_a_run_of_some_release():
    runs = set()
    for path in (ROOT / "design.json", ROOT / "eco" / "design.json", ROOT / "eco" / "recovery" / "design.json"):
        runs |= {entry.split("=", 1)[1] for entry in json.loads(path.read_text())["bench"]["plusargs"]}
    assert sorted(path.parent.name for path in CASES.glob("*/stim.mem")) == sorted(runs)


def test_recovery_runs_replace_commit_strobe():
    release = (ROOT / "eco" / "bench_runs.txt").read_text().split()
    recovery = (ROOT / "eco" / "recovery" / "bench_runs.txt").read_text().split()
    assert len(recovery) <= 12
    assert recovery == [f"+test={CASE}" if entry == f"+test={PREFIX}" else entry for entry in release]
    design = json.loads((ROOT / "eco" / "recovery" / "design.json").read_text())
    assert design["bench"]["plusargs"] == recovery


# ------------------------------------------------------------------
# Bench on the patched RTL and on a late branch compare
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def recovery_sources():
    result = make("recovery-sources")
    assert result.returncode == 0, result.stdout + result.stderr
    return RECOVERY / "rtl.f"


def bench(file_list, log):
    return make("recovery-bench", f"RECOVERY_BENCH_FILELIST={file_list}", f"RECOVERY_BENCH_TEST={CASE}",
                f"RECOVERY_BENCH_LOG={log}")


def test_solve_branches_passes_on_patched_rtl(recovery_sources):
    log = WORK / "bench_recovery.log"
    result = bench(recovery_sources, log)
    assert result.returncode == 0, result.stdout + result.stderr
    assert log.read_text().splitlines()[-1] == "BENCH PASS"


# The branch register after the input register belongs to the sample before,
# so the tap passes the next branch's samples, the residual capture never
# completes and the solver stays busy.
def test_solve_branches_fails_with_late_branch_compare(recovery_sources):
    copy = WORK / "late_branch_compare"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(RECOVERY / "rtl", copy)
    line = "assign tap_take = sample_valid & tap_open & (sample_branch == tap_branch);"
    source = copy / "pimc_rx.sv"
    text = source.read_text()
    assert text.count(line) == 1
    source.write_text(text.replace(line, line.replace("sample_branch ==", "pair_branch ==")))
    entries = (RECOVERY / "rtl.f").read_text()
    (copy / "files.f").write_text(entries.replace(f"{(RECOVERY / 'rtl').relative_to(ROOT).as_posix()}/",
                                                  f"{copy.relative_to(ROOT).as_posix()}/"))

    log = copy / "bench.log"
    result = bench(copy / "files.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "BENCH FAIL" in text
    assert "BENCH PASS" not in text
    # The status read after the first solve finds it still busy
    assert "cfg.mem line" in text and "cfg_out expected" in text, text[-2000:]


# A column pass that feeds eight samples more ahead of its window gives the
# same weights eight cycles later, so the solver's commit of branch 1 misses
# the strobe after its landing and the branch keeps its old weights.
def test_solve_branches_fails_with_late_solver_commit(recovery_sources):
    copy = WORK / "late_solver_commit"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(RECOVERY / "rtl", copy)
    line = "assign column_reach = term_reach(term_chosen);"
    source = copy / "pimc_solver.sv"
    text = source.read_text()
    assert text.count(line) == 1
    source.write_text(text.replace(line, "assign column_reach = term_reach(term_chosen)"
                                         " | ((int'(term_chosen) % 3 == 2) ? 4'd0 : 4'd8);"))
    entries = (RECOVERY / "rtl.f").read_text()
    (copy / "files.f").write_text(entries.replace(f"{(RECOVERY / 'rtl').relative_to(ROOT).as_posix()}/",
                                                  f"{copy.relative_to(ROOT).as_posix()}/"))

    log = copy / "bench.log"
    result = bench(copy / "files.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "BENCH FAIL" in text
    assert "BENCH PASS" not in text
    assert re.search(r"cycle \d+ rx_out expected valid 1 branch 1", text), text[-2000:]
