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
ECO_CASE = "counters"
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

def test_committed_eco_case_exists():
    for name in CASE_FILES + ("README.rst",):
        assert (CASES / ECO_CASE / name).is_file(), name


def test_patched_generator_matches_every_committed_case(tmp_path):
    copy = patched_copy(tmp_path)
    result = subprocess.run([sys.executable, str(copy / "model" / "make_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "up to date" in result.stdout


# The release model has no counters: the reads of 0x018 to 0x01B answer
# ADDRESS with data 0, so the committed responses of the ECO case differ.
# The address is given to it, since the patched generator names it.
RELEASE_RUN = """
import sys
sys.path.insert(0, sys.argv[1])
import pimc_model
pimc_model.REG_SAT_COUNT = %d
import make_cases
case = make_cases.case_counters()
block, expect = make_cases.simulate(case)
files = {"stim.mem": make_cases.stim_lines(case), "cfg.mem": make_cases.script_lines(case),
         "expect.mem": make_cases.expect_lines(expect)}
for name, lines in sorted(files.items()):
    with open(sys.argv[2] + "/" + name) as handle:
        same = handle.read() == "\\n".join(lines) + "\\n"
    print(name, "same" if same else "differs")
""" % SAT_COUNT


def test_release_model_fails_the_eco_case(tmp_path):
    copy = patched_copy(tmp_path, restore_model=True)
    assert not hasattr(load_model(copy), "REG_SAT_COUNT")
    result = subprocess.run([sys.executable, "-c", RELEASE_RUN, str(copy / "model"),
                             str(CASES / ECO_CASE)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    verdicts = dict(line.split() for line in result.stdout.splitlines())
    assert verdicts["stim.mem"] == "same"
    assert verdicts["cfg.mem"] == "differs"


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
