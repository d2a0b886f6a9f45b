# ------------------------------------------------------------------
# test_eco_cases.py    Release 1.1 cases from the patched model
# ------------------------------------------------------------------

import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MODEL_PATCH = ROOT / "eco" / "model.patch"
ECO_CASES = ("counters", "workload_clipped")
CASE_FILES = ("stim.mem", "expect.mem", "cfg.mem", "meta.mem")

SAT_COUNT = 0x018


def patched_copy(directory, restore_model=False):
    """model/ copied under directory and patched as the ECO's build does"""
    assert shutil.which("patch"), "patch is not installed"
    shutil.copytree(ROOT / "model", directory / "model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    with open(MODEL_PATCH) as patch_file:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s"],
                                cwd=directory, stdin=patch_file, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

    # The generator writes and checks tests/cases beside its own model/
    (directory / "tests").mkdir()
    (directory / "tests" / "cases").symlink_to(CASES)

    if restore_model:
        shutil.copy(ROOT / "model" / "pimc_model.py", directory / "model" / "pimc_model.py")
    return directory


def load_model(directory):
    spec = importlib.util.spec_from_file_location("eco_pimc_model", directory / "model" / "pimc_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ------------------------------------------------------------------
# Generator check
# ------------------------------------------------------------------

@pytest.mark.parametrize("case", ECO_CASES)
def test_committed_eco_case_exists(case):
    for name in CASE_FILES + ("README.rst",):
        assert (CASES / case / name).is_file(), name


def test_patched_generator_matches_every_committed_case(tmp_path):
    copy = patched_copy(tmp_path)
    result = subprocess.run([sys.executable, str(copy / "model" / "make_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "up to date" in result.stdout


# The release model has no counters: the reads of 0x018 to 0x01B answer
# ADDRESS with data 0, so the committed responses of each ECO case differ.
# The address is given to it, since the patched generator names it.
RELEASE_RUN = """
import sys
sys.path.insert(0, sys.argv[1])
import pimc_model
pimc_model.REG_SAT_COUNT = %d
import make_cases
case = getattr(make_cases, "case_" + sys.argv[3])()
block, expect = make_cases.simulate(case)
files = {"stim.mem": make_cases.stim_lines(case), "cfg.mem": make_cases.script_lines(case),
         "expect.mem": make_cases.expect_lines(expect)}
for name, lines in sorted(files.items()):
    with open(sys.argv[2] + "/" + name) as handle:
        same = handle.read() == "\\n".join(lines) + "\\n"
    print(name, "same" if same else "differs")
""" % SAT_COUNT


@pytest.mark.parametrize("case", ECO_CASES)
def test_release_model_fails_the_eco_case(tmp_path, case):
    copy = patched_copy(tmp_path, restore_model=True)
    assert not hasattr(load_model(copy), "REG_SAT_COUNT")
    result = subprocess.run([sys.executable, "-c", RELEASE_RUN, str(copy / "model"),
                             str(CASES / case), case], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    verdicts = dict(line.split() for line in result.stdout.splitlines())
    assert verdicts["stim.mem"] == "same"
    assert verdicts["cfg.mem"] == "differs"


# ------------------------------------------------------------------
# Workload with clipped samples
# ------------------------------------------------------------------

OP_EXPECT = 3
OP_END = "0" * 24
FULL_SCALE = (0x7FFF, 0x8000)
CAPTURE_CYCLES = 4 * 512


def case_lines(case, name):
    return (CASES / case / name).read_text().split()


def parts(word):
    return word >> 16 & 0xFFFF, word & 0xFFFF


def test_workload_clipped_is_the_workload_with_clipped_samples():
    stim = case_lines("workload", "stim.mem")
    clipped_stim = case_lines("workload_clipped", "stim.mem")
    assert len(clipped_stim) > len(stim)

    # Inputs differ in RX data only, and only where RX is valid
    clipped = {}
    for cycle, (release, word) in enumerate(zip(stim, clipped_stim)):
        if release != word:
            release, word = int(release, 16), int(word, 16)
            assert release >> 32 == word >> 32 and word >> 34 & 1, cycle
            clipped[cycle] = (word >> 32 & 3, parts(word), parts(release))
    assert clipped

    # Outputs differ four cycles later, at full scale in the clipped parts
    expect = case_lines("workload", "expect.mem")
    clipped_expect = case_lines("workload_clipped", "expect.mem")
    changed = [cycle for cycle, (release, word) in enumerate(zip(expect, clipped_expect))
               if release != word]
    assert changed == [cycle + 4 for cycle in sorted(clipped)]
    in_i = in_q = 0
    for cycle in changed:
        word = int(clipped_expect[cycle], 16)
        branch, forced, _ = clipped[cycle - 4]
        assert word >> 32 & 3 == branch
        for part, (output, received) in enumerate(zip(parts(word), forced)):
            if output != parts(int(expect[cycle], 16))[part]:
                assert output in FULL_SCALE and received in FULL_SCALE, cycle
                in_i += part == 0
                in_q += part == 1
    assert in_i and in_q

    # Same window, and every clipped output inside it
    meta = [int(word, 16) for word in case_lines("workload", "meta.mem")]
    clipped_meta = [int(word, 16) for word in case_lines("workload_clipped", "meta.mem")]
    assert clipped_meta[1:] == meta[1:]
    assert meta[1] <= changed[0] and changed[-1] <= meta[2]

    # The script is the workload's, then one read of the four counters,
    # which answers the clipped samples of each branch
    script = case_lines("workload", "cfg.mem")
    clipped_script = case_lines("workload_clipped", "cfg.mem")
    assert script[-1] == OP_END and clipped_script[:len(script) - 1] == script[:-1]
    responses = [int(line[8:16], 16) for line in clipped_script[len(script) - 1:]
                 if int(line[0], 16) == OP_EXPECT]
    assert responses[0] == 0x20040000 | SAT_COUNT
    counts = [sum(1 for branch, _, _ in clipped.values() if branch == number) for number in range(4)]
    assert responses[1:] == counts
    # About one in 500 cycles on each branch, branch 1 none in its capture
    assert min(counts) >= (meta[2] - meta[1] - CAPTURE_CYCLES) // 500


# ------------------------------------------------------------------
# Counter rules of the patched model
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def model(tmp_path_factory):
    return load_model(patched_copy(tmp_path_factory.mktemp("eco")))


def idle(model, rst_n=1):
    return model.Port(rst_n, 0, 0, 0, 0, 0, 0, 0)


def clipping_block(model):
    """Branch 0 with an estimate stuck at -0x7FFF, so that RX of 0x7FFF clips in I and Q"""
    block = model.Block()
    block.step(idle(model))
    block.step(idle(model))
    block.active_enable = 1
    block.entries[0] = (-0x7FFF, -0x7FFF, 0, 0)
    block.entry_writes.clear()
    return block


def rx(model, data=0x7FFF7FFF):
    return model.Port(1, 0, 0, 0, 0, 1, 0, data)


def read(model, block, address, count=1):
    words = [word for word, _ in block.execute_packet([((2 << 28) | (count << 16) | address, True)])]
    return (words[0] >> 24) & 0xF, words[1:]


def test_clipped_sample_counts_once(model):
    block = clipping_block(model)
    block.step(rx(model))
    for _ in range(100):
        block.step(idle(model))
    assert read(model, block, SAT_COUNT) == (0, [1])


def test_clear_on_the_edge_of_an_event_leaves_one(model):
    block = clipping_block(model)
    for _ in range(3):
        block.step(rx(model))
    for _ in range(4):
        block.step(idle(model))
    assert read(model, block, SAT_COUNT) == (0, [3])

    # The event leaves rx_out four cycles after the port, the clear lands
    # one edge after its issue
    block.step(rx(model))
    block.step(idle(model))
    block.step(idle(model))
    block.execute_packet([(0x10010018, False), (0, True)])
    block.step(idle(model))
    block.step(idle(model))
    block.step(idle(model))
    assert read(model, block, SAT_COUNT) == (0, [1])


def test_counter_holds_at_its_limit(model):
    block = clipping_block(model)
    block.sat_count[0] = 0xFFFE
    for _ in range(6):
        block.step(rx(model))
    assert block.sat_count[0] == 0xFFFF


def test_core_reset_clears_the_counters(model):
    block = clipping_block(model)
    block.sat_count = [5, 6, 7, 8]
    block.step(idle(model, rst_n=0))
    assert block.sat_count == [0, 0, 0, 0]


@pytest.mark.parametrize("address, count, status", [
    (0x018, 1, 0), (0x01B, 1, 0), (0x010, 12, 0), (0x014, 8, 0), (0x010, 13, 2), (0x01C, 1, 2),
])
def test_read_status_of_the_new_range(model, address, count, status):
    assert read(model, model.Block(), address, count)[0] == status
