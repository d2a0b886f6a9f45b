# ------------------------------------------------------------------
# test_cases.py    Bench runs and reset lengths of the cases
# ------------------------------------------------------------------

import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

ECO_RUNS = ROOT / "eco" / "bench_runs.txt"
RECOVERY_RUNS = ROOT / "eco" / "recovery" / "bench_runs.txt"

MINIMUM_RESET = 3
OP_FABRIC_RESET = 4
MAXIMUM_RUNS = 12


def case_folders(root=CASES):
    return sorted(path.parent.name for path in root.glob("*/stim.mem"))


def bench_runs(design=ROOT / "design.json"):
    plusargs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    return sorted(entry.split("=", 1)[1] for entry in plusargs if entry.startswith("+test="))


def eco_runs(path=ECO_RUNS):
    plusargs = Path(path).read_text().split("\n")
    return [entry for entry in plusargs if entry]


def recovery_runs():
    return eco_runs(RECOVERY_RUNS)


def core_reset_lengths(folder):
    lengths, low = [], 0
    for line in (folder / "stim.mem").read_text().split():
        if int(line, 16) >> 71:
            if low:
                lengths.append(low)
            low = 0
        else:
            low += 1
    if low:
        lengths.append(low)
    return lengths


def fabric_reset_lengths(folder):
    words = [int(line, 16) for line in (folder / "cfg.mem").read_text().split()]
    return [(word >> 64) & 0xFFFFFFF for word in words if word >> 92 == OP_FABRIC_RESET]


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# The crossing tests are built into the bench and have no case files
BUILT_IN_RUNS = {"crossings"}
RELEASE_DESIGN = ROOT / "drain" / "design.json"


def test_every_case_is_a_bench_run():
    names = [entry.split("=", 1)[1] for entry in eco_runs() + recovery_runs()]
    release = set(bench_runs(RELEASE_DESIGN)) - BUILT_IN_RUNS
    assert case_folders() == sorted(set(bench_runs()) | set(names) | release)


def test_release_design_keeps_the_run_limit():
    runs = bench_runs(RELEASE_DESIGN)
    assert len(runs) <= MAXIMUM_RUNS
    assert BUILT_IN_RUNS <= set(runs) and "capture_enable" in runs


# The ECO cases that begin with, or contain, a release case
ECO_REPLACES = {"+test=cfg": "+test=counters", "+test=workload": "+test=workload_clipped"}


def test_eco_runs_replace_cfg_and_workload():
    release = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    assert len(eco_runs()) <= MAXIMUM_RUNS
    assert eco_runs() == [ECO_REPLACES.get(entry, entry) for entry in release]


def test_eco_design_names_the_eco_runs():
    design = json.loads((ROOT / "eco" / "design.json").read_text())
    assert design["bench"]["plusargs"] == eco_runs()


def test_short_resets_are_minimum_length():
    folder = CASES / "short_resets"
    assert core_reset_lengths(folder) == [MINIMUM_RESET]
    assert fabric_reset_lengths(folder) == [MINIMUM_RESET, MINIMUM_RESET]


def test_long_resets_stay_long():
    folder = CASES / "resets"
    assert min(core_reset_lengths(folder)) > MINIMUM_RESET
    assert min(fabric_reset_lengths(folder)) > MINIMUM_RESET
