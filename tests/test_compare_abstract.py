# ------------------------------------------------------------------
# test_compare_abstract.py    Abstract against a released one
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "compare_abstract.py"

LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 4 0.2 4.024 ;
    END
  END a
  OBS
    LAYER M4 ;
     RECT 2 2 18 8 ;
     RECT 0.2 3.9 2 4.1 ;
  END
END blk
END LIBRARY
"""


def run(tmp_path, new, *flags, released=LEF):
    (tmp_path / "released.lef").write_text(released)
    (tmp_path / "new.lef").write_text(new)
    return subprocess.run([sys.executable, str(SCRIPT), "--released", str(tmp_path / "released.lef"),
                           "--new", str(tmp_path / "new.lef"), *flags], capture_output=True, text=True)


def test_equal_abstracts_pass_strict(tmp_path):
    result = run(tmp_path, LEF, "--strict")
    assert result.returncode == 0, result.stdout
    assert "PASS obstructions: 0.000" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, LEF.replace("RECT 0 4 0.2 4.024", "RECT 0 5 0.2 5.024"))
    assert result.returncode == 1
    assert "FAIL abstract: size, pins or header differ" in result.stdout


def test_other_size_fails(tmp_path):
    result = run(tmp_path, LEF.replace("SIZE 20 BY 10", "SIZE 20 BY 11"))
    assert result.returncode == 1


def test_new_obstruction_noted_and_strict_fails(tmp_path):
    new = LEF.replace("     RECT 0.2 3.9 2 4.1 ;\n", "     RECT 0.2 3.9 2 4.1 ;\n     RECT 0.5 0.5 1.5 1.0 ;\n")
    noted = run(tmp_path, new)
    assert noted.returncode == 0
    assert "0.500 um2 blocked where the released abstract is open" in noted.stdout
    strict = run(tmp_path, new, "--strict")
    assert strict.returncode == 1


def test_missing_obstructions_cannot_run(tmp_path):
    result = run(tmp_path, LEF.split("  OBS")[0] + "END blk\nEND LIBRARY\n")
    assert result.returncode == 1
    assert "cannot run" in result.stdout
