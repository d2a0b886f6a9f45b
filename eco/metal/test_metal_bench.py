# ------------------------------------------------------------------
# test_metal_bench.py    Input register check of the release 2.1 RTL
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
# PIMC_BUILD names another build folder. The default is passed to make as
# it is, so that the copies' file lists keep their relative paths, which
# the other benches' tests rewrite.
BUILD_OPTION = [f"BUILD={Path(os.environ['PIMC_BUILD']).resolve()}"] if "PIMC_BUILD" in os.environ else []
BUILD = Path(os.environ["PIMC_BUILD"]).resolve() if "PIMC_BUILD" in os.environ else ROOT / "build"
METAL = BUILD / "metal"
RECOVERY = BUILD / "recovery"
WORK = METAL / "checks" / "tests"
MUTANTS = ROOT / "eco" / "metal" / "mutants"
MACRO_MODELS = "sim/fakeram_256x64.sv sim/fakeram7_128x64.sv"

HELD = re.compile(r"input register: held in (\d+) slots of disabled branches or invalid samples, "
                  r"(\d+) of them within 8 cycles after a core reset, loaded in (\d+) such slots after a strobe")
COPIES = re.compile(r"input copies: equal to release 2\.0's in (\d+) cycles, a branch off for one cycle (\d+) times "
                    r"and for two cycles (\d+) times, every branch off (\d+) times, (\d+) set switches")
LOADED = re.compile(r"u_bulk input register loaded in core cycle \d+, slot of branch \d with tx_valid [01], "
                    r"active enables [01]{4}")
COPY_MISSED = re.compile(r"u_bulk copies in core cycle \d+: enable_1 [01]{4} enable_2 [01]{4} select_1 [01]{4} "
                         r"select_2 [01]{4}, release 2\.0 gives")


def make(*arguments):
    return subprocess.run(["make", "--no-print-directory", *BUILD_OPTION, *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def metal_sources():
    for target in ("metal-sources", "recovery-sources"):
        result = make(target)
        assert result.returncode == 0, result.stdout + result.stderr
    return METAL / "rtl.f"


def xcheck(file_list, log):
    """The release 2.1 four-state bench on the RTL of a file list"""
    return make("xcheck", "LAYOUT_FROZEN=1", f"RTL_FILELIST={METAL / 'rtl.f'}", f"XCHECK_FILELIST={file_list}",
                f"CHECKS_DIR={METAL / 'checks'}", f"XCHECK_LOG={log}",
                f"XCHECK_SOURCES={MACRO_MODELS} {METAL / 'tb' / 'pimc_xcheck_tb.sv'}")


def file_list(copy):
    entries = (copy / "rtl" / "files.f").read_text()
    return "".join(f"{copy}/{line}\n" if line.startswith("rtl/") else f"{line}\n" for line in entries.splitlines())


def mutant_copy(name, patch=None, line=None, replacement=None):
    """The thrice-patched RTL copied with a patch applied or one line replaced, and its own file list"""
    copy = WORK / name
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(METAL / "rtl", copy / "rtl")

    if patch is not None:
        with open(patch) as patch_file:
            result = subprocess.run(["patch", "-d", str(copy), "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s"],
                                    stdin=patch_file, capture_output=True, text=True)
        assert result.returncode == 0, f"{patch.name} does not apply: {result.stdout}{result.stderr}"
    else:
        source = copy / "rtl" / "pimc_bulk.sv"
        text = source.read_text()
        assert text.count(line) == 1, f"pimc_bulk.sv: expected one '{line}'"
        source.write_text(text.replace(line, replacement))

    (copy / "rtl.f").write_text(file_list(copy))
    return copy


def test_metal_copies_carry_the_check(metal_sources):
    bench = (METAL / "tb" / "pimc_xcheck_tb.sv").read_text()
    assert "task automatic input_sequence;" in bench
    assert "strobe_seen_delayed" in (METAL / "rtl" / "pimc_bulk.sv").read_text()
    assert "strobe_seen_delayed" not in (RECOVERY / "rtl" / "pimc_bulk.sv").read_text()


def test_input_check_passes_on_metal_rtl(metal_sources):
    log = WORK / "xcheck_metal.log"
    result = xcheck(metal_sources, log)
    assert result.returncode == 0, result.stdout + result.stderr
    text = log.read_text()
    assert "XCHECK PASS" in text

    # The register loads after strobes, as the change allows, and holds elsewhere
    held = HELD.search(text)
    assert held, text[-3000:]
    slots, after_reset, after_strobe = map(int, held.groups())
    assert slots > 1000 and after_reset > 0 and after_strobe > 0

    copies = COPIES.search(text)
    assert copies, text[-3000:]
    cycles, off_one, off_two, every_off, switches = map(int, copies.groups())
    assert cycles > 100000
    assert off_one > 0 and off_two > 0 and every_off > 0 and switches > 0
    assert "settings: 16 gates shut for 4 cycles after each of 4 core resets" in text


# Release 2.0 keeps the gate open while any branch is on, so the register
# takes every sample of a disabled branch and every invalid one, while its
# copies are those of release 2.0 by definition.
def test_input_check_fails_on_release_rtl(metal_sources):
    log = WORK / "xcheck_release.log"
    result = xcheck(RECOVERY / "rtl.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert LOADED.search(text), text[-3000:]
    assert re.search(r"u_bulk input register loaded in \d+ of \d+ slots of disabled branches or invalid samples", text)
    assert re.search(r"u_bulk\.u_gate_input: ENA 1 in core cycle \d+, slot of branch \d with tx_valid 0", text)
    assert "u_bulk copies" not in text


# Without the strobe terms the copies wait for the next accepted sample after
# a strobe, and never follow a strobe that turns every branch off. The input
# register itself holds as it should, so only the copies tell this from the
# change.
def test_input_check_fails_without_strobe_terms(metal_sources):
    copy = mutant_copy("no_strobe", patch=MUTANTS / "no_strobe.patch")
    assert "strobe_seen" not in re.search(r"u_gate_input \((.*?)\);", (copy / "rtl" / "pimc_bulk.sv").read_text(),
                                          re.S).group(1)
    log = copy / "xcheck.log"
    result = xcheck(copy / "rtl.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert COPY_MISSED.search(text), text[-3000:]
    assert re.search(r"u_bulk copies differ from release 2\.0's in \d+ of \d+ cycles", text)
    assert "input register loaded" not in text
    assert "u_bulk.u_gate_input: ENA" not in text


# With strobe_seen alone, enable_2 misses the edge that would give it
# enable_1's new value unless a sample is accepted in that cycle.
def test_input_check_fails_without_delayed_strobe(metal_sources):
    copy = mutant_copy("no_delayed_strobe",
                       line="| strobe_seen | strobe_seen_delayed | reset)),",
                       replacement="| strobe_seen | reset)),")
    log = copy / "xcheck.log"
    result = xcheck(copy / "rtl.f", log)
    assert result.returncode != 0
    text = log.read_text()
    assert "XCHECK FAIL" in text
    assert COPY_MISSED.search(text), text[-3000:]
    assert "input register loaded" not in text
