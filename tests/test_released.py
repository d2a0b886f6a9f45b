# ------------------------------------------------------------------
# test_released.py    Comparison of the released layouts' MD5 sums
# ------------------------------------------------------------------

import hashlib
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMS = ROOT / "runs" / "released.md5"


def released_files():
    return [line.split()[1] for line in SUMS.read_text().splitlines() if line.strip()]


def compare(root, sums=SUMS, only=None):
    select = [f"RELEASED_ONLY={only}"] if only is not None else []
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "released-md5",
                           f"RELEASED_ROOT={root}", f"RELEASED_MD5={sums}", *select],
                          capture_output=True, text=True)


def write_layouts(root, text):
    for name in released_files():
        path = root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text + name)


def test_four_releases_listed():
    assert released_files() == ["pnr/6_final.def", "eco/pnr/6_final.def", "recovery/pnr/6_final.def",
                                "respin/pnr/6_final.def"]


def test_equal_layouts_pass(tmp_path):
    write_layouts(tmp_path, "DESIGN pimc ;\n")
    sums = tmp_path / "sums.md5"
    sums.write_text("".join(f"{hashlib.md5((tmp_path / name).read_bytes()).hexdigest()}  {name}\n"
                            for name in released_files()))
    result = compare(tmp_path, sums)
    assert result.returncode == 0, result.stdout + result.stderr


def test_changed_layout_fails(tmp_path):
    write_layouts(tmp_path, "DESIGN pimc ;\n")
    sums = tmp_path / "sums.md5"
    sums.write_text("".join(f"{hashlib.md5((tmp_path / name).read_bytes()).hexdigest()}  {name}\n"
                            for name in released_files()))
    (tmp_path / "eco/pnr/6_final.def").write_text("DESIGN pimc ;\nCOMPONENTS 1 ;\n")
    result = compare(tmp_path, sums)
    assert result.returncode != 0
    assert "eco/pnr/6_final.def: FAILED" in result.stdout


def test_missing_layout_fails(tmp_path):
    result = compare(tmp_path)
    assert result.returncode != 0


def test_other_layouts_fail_against_the_released_sums(tmp_path):
    write_layouts(tmp_path, "DESIGN pimc ;\n")
    result = compare(tmp_path)
    assert result.returncode != 0
    assert result.stdout.count("FAILED") == 4


def write_sums(root):
    sums = root / "sums.md5"
    sums.write_text("".join(f"{hashlib.md5((root / name).read_bytes()).hexdigest()}  {name}\n"
                            for name in released_files()))
    return sums


def test_selected_entry_alone_is_checked(tmp_path):
    write_layouts(tmp_path, "DESIGN pimc ;\n")
    sums = write_sums(tmp_path)
    (tmp_path / "eco/pnr/6_final.def").unlink()
    result = compare(tmp_path, sums, only="pnr/6_final.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip() == "pnr/6_final.def: OK"


def test_selected_entry_changed_fails(tmp_path):
    write_layouts(tmp_path, "DESIGN pimc ;\n")
    sums = write_sums(tmp_path)
    (tmp_path / "pnr/6_final.def").write_text("DESIGN pimc ;\nCOMPONENTS 1 ;\n")
    result = compare(tmp_path, sums, only="pnr/6_final.def")
    assert result.returncode != 0
    assert "pnr/6_final.def: FAILED" in result.stdout


def test_selected_entry_missing_fails(tmp_path):
    result = compare(tmp_path, only="pnr/6_final.def")
    assert result.returncode != 0


def test_unlisted_entry_fails(tmp_path):
    write_layouts(tmp_path, "DESIGN pimc ;\n")
    sums = write_sums(tmp_path)
    result = compare(tmp_path, sums, only="drain/pnr/6_final.def")
    assert result.returncode != 0
    assert "not listed once" in result.stdout
