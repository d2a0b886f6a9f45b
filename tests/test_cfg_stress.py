# ------------------------------------------------------------------
# test_cfg_stress.py    Reset stress of the configuration unit
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
# PIMC_BUILD names another build folder. The default is passed to make as
# it is, so that the copies' file lists keep their relative paths.
BUILD_OPTION = [f"BUILD={Path(os.environ['PIMC_BUILD']).resolve()}"] if "PIMC_BUILD" in os.environ else []
BUILD = Path(os.environ["PIMC_BUILD"]).resolve() if "PIMC_BUILD" in os.environ else ROOT / "build"
DRAIN = BUILD / "drain"
STRESS = DRAIN / "checks" / "stress"
WORK = DRAIN / "checks" / "tests" / "stress"

RUNS = ["zero_1", "zero_2", "zero_3", "short_core", "core_twice", "first_cycle", "queued"]
SUMMARY = re.compile(r"^rounds (\d+), kinds (\d+) (\d+) (\d+) (\d+) (\d+) (\d+), command words pushed (\d+) and "
                     r"matched (\d+),\nresponse words pushed (\d+), beats taken (\d+), errors (\d+)$", re.M)
STALE_RESPONSE = re.compile(r"^ERROR [0-9.]+ ns: host took [0-9a-f]{9}, not a pushed response word after position \d+$",
                            re.M)
NOT_ANSWERED = re.compile(r"^ERROR [0-9.]+ ns: round \d+, .*: quiet write and read not answered", re.M)
FOREIGN_POP = re.compile(r"^ERROR [0-9.]+ ns: parser popped [0-9a-f]{9}, not a pushed word after position \d+$", re.M)
QUEUED = re.compile(r"^queued rounds (\d+), response FIFO full in (\d+), whole packets waiting (\d+) and at most (\d+),\n"
                    r"host inside a packet in (\d+), packets after the resets (\d+), (\d+) before cfg_in_tready fell,\n"
                    r"core resets of ([0-9.]+) to ([0-9.]+) cycles$", re.M)
ANSWERED = re.compile(r"^ERROR [0-9.]+ ns: round \d+, .*packets waiting: beat \d+ after the reset was [0-9a-f]{9}, "
                      r"the reference gives [0-9a-f]{9}$", re.M)
EXECUTED = re.compile(r"^ERROR [0-9.]+ ns: (CORR|NORM)_FLOOR took [0-9a-f]{8}, sent before the core reset$", re.M)


def make(*arguments):
    return subprocess.run(["make", "--no-print-directory", *BUILD_OPTION, *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def sources():
    result = make("drain-sources")
    assert result.returncode == 0, result.stdout + result.stderr
    return DRAIN / "rtl"


def stress(rtl=None, folder=None):
    """The stress target on the cfg files of an RTL folder, and the text of each run's log"""
    options = [f"CFG_STRESS_RTL={rtl}", f"CFG_STRESS_DIR={folder}"] if rtl is not None else []
    folder = folder or STRESS
    for run in RUNS:
        (folder / f"{run}.log").unlink(missing_ok=True)
    result = make("cfg-stress", *options)
    logs = {run: (folder / f"{run}.log").read_text() for run in RUNS if (folder / f"{run}.log").is_file()}
    assert sorted(logs) == sorted(RUNS), result.stdout + result.stderr
    return result, logs


def passed(text):
    return text.rstrip().splitlines()[-1] == "STRESS PASS"


def failed(text):
    return text.rstrip().splitlines()[-1] == "STRESS FAIL"


def bad_copy(sources, name, source, line, replacement):
    """Release 3.1's RTL copied with one line of one file replaced"""
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(sources, copy / "rtl")
    path = copy / "rtl" / source
    text = path.read_text()
    assert text.count(line) == 1, f"{source}: expected one '{line}', found {text.count(line)}"
    path.write_text(text.replace(line, replacement))
    return copy


def errors(text):
    return "\n".join(line for line in text.splitlines() if line.startswith(("ERROR", "round")))


# ------------------------------------------------------------------
# Release 3.1
# ------------------------------------------------------------------

def test_stress_passes_on_release_31(sources):
    result, logs = stress()
    assert result.returncode == 0, result.stdout + result.stderr
    for run, text in logs.items():
        assert passed(text), f"{run}:\n{errors(text)}"

    summaries = {run: [int(value) for value in SUMMARY.search(text).groups()] for run, text in logs.items()}
    for run in ("zero_1", "zero_2", "zero_3"):
        assert summaries[run][0] == 500 and min(summaries[run][1:7]) > 0, run
    assert summaries["short_core"][:7] == [400, 400, 0, 0, 0, 0, 0]
    assert summaries["core_twice"][:7] == [1000, 0, 0, 0, 0, 1000, 0]
    assert summaries["first_cycle"][0] == 1000 and min(summaries["first_cycle"][1:7]) > 0
    assert summaries["queued"][:7] == [1000, 1000, 0, 0, 0, 0, 0]
    for run, summary in summaries.items():
        assert summary[7] == summary[8] > 0 and summary[10] > 0 and summary[11] == 0, run

    # Every queued round finds the response FIFO full and about eight whole
    # packets waiting, and a few packets after the reset are taken before
    # cfg_in_tready falls
    queued = QUEUED.search(logs["queued"])
    assert queued, logs["queued"][-3000:]
    rounds, full, waiting, most, inside, after, early = (int(value) for value in queued.groups()[:7])
    shortest, longest = (float(value) for value in queued.groups()[7:])
    assert rounds == full == 1000
    assert waiting > 6 * rounds and most >= 14
    assert inside > 0 and after > 3 * rounds and early > 0
    assert 3.0 <= shortest < 3.2 and 7.8 < longest <= 8.0

    # The delayed runs take both synchronizers from the model
    stress_list = (STRESS / "cfg_sync_stress.f").read_text().split()
    assert "repair/stress/sync_stress.sv" in stress_list
    assert not [name for name in stress_list if name.endswith(("/pimc_sync.sv", "/pimc_reset_sync.sv"))]
    assert len((STRESS / "cfg.f").read_text().split()) == len(stress_list) + 1


# ------------------------------------------------------------------
# Bad copies
# ------------------------------------------------------------------

# Without the hold, the fabric half reads on as soon as its indication
# falls, while the core half's emptied write pointer is still on its way
# through a synchronizer at the crossing bound, and offers stale words.
def test_stress_fails_without_response_hold(sources):
    copy = bad_copy(sources, "no_response_hold", "pimc_cfg_fabric.sv",
                    "assign response_reset = reset || core_held || response_held;",
                    "assign response_reset = reset || core_held;")
    result, logs = stress(copy / "rtl", copy / "logs")
    assert result.returncode != 0
    assert "no_response_hold/logs/short_core.log: no pass line" in result.stdout
    assert failed(logs["short_core"]), logs["short_core"][-3000:]
    assert STALE_RESPONSE.search(logs["short_core"]), errors(logs["short_core"])


# Without the guard the parser leaves reset with a short core reset, before
# the acknowledge arrives, and takes a packet that starts in the first
# cycle. The acknowledge then resets the parser again and the packet gets
# no answer. The back-to-back run does not see this, because its host
# starts three cycles of each clock after the resets.
def test_stress_fails_without_acknowledge_guard(sources):
    copy = bad_copy(sources, "no_acknowledge_guard", "pimc_cfg.sv",
                    "localparam int ACK_GUARD = 24;",
                    "localparam int ACK_GUARD = 0;")
    result, logs = stress(copy / "rtl", copy / "logs")
    assert result.returncode != 0
    assert failed(logs["first_cycle"]), logs["first_cycle"][-3000:]
    assert NOT_ANSWERED.search(logs["first_cycle"]), errors(logs["first_cycle"])


# With the reset term in the entry gate, the first fabric edge in reset
# writes the bus into every command FIFO entry, and the parser pops one of
# them before the fabric reset reaches it.
def test_stress_fails_with_reset_in_entry_gate(sources):
    copy = bad_copy(sources, "reset_in_entry_gate", "pimc_async_fifo.sv",
                    ".enable    (write_valid && write_binary[3:0] == 4'(i)),",
                    ".enable    ((write_valid && write_binary[3:0] == 4'(i)) || write_reset),")
    result, logs = stress(copy / "rtl", copy / "logs")
    assert result.returncode != 0
    for run in ("zero_1", "zero_2", "zero_3"):
        assert failed(logs[run]), logs[run][-3000:]
        assert FOREIGN_POP.search(logs[run]), errors(logs[run])


# Release 3.0 drained only while the synchronized reset was high, one word a
# cycle, so after a reset of a few cycles the packets that still wait behind
# a full response FIFO are executed and answered.
def test_queued_run_fails_on_release_30(sources):
    result = make("drain-base-sources")
    assert result.returncode == 0, result.stdout + result.stderr
    folder = WORK / "release_30"
    shutil.rmtree(folder, ignore_errors=True)
    result, logs = stress(DRAIN / "base" / "rtl", folder / "logs")
    assert result.returncode != 0
    assert "release_30/logs/queued.log: no pass line" in result.stdout
    assert failed(logs["queued"]), logs["queued"][-3000:]
    assert ANSWERED.search(logs["queued"]), errors(logs["queued"])
    assert EXECUTED.search(logs["queued"]), errors(logs["queued"])


# A drain that stops with the reset leaves the same packets to the parser
def test_queued_run_fails_when_drain_stops_with_reset(sources):
    copy = bad_copy(sources, "drain_stops_with_reset", "pimc_cfg.sv",
                    "draining <= core_reset || (draining && !command_drained);",
                    "draining <= 1'b0;")
    result, logs = stress(copy / "rtl", copy / "logs")
    assert result.returncode != 0
    assert "drain_stops_with_reset/logs/queued.log: no pass line" in result.stdout
    assert failed(logs["queued"]), logs["queued"][-3000:]
    assert ANSWERED.search(logs["queued"]), errors(logs["queued"])
    assert EXECUTED.search(logs["queued"]), errors(logs["queued"])
