# ------------------------------------------------------------------
# test_edge_keepouts.py    Keep-outs over a released abstract's open area
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TECH = """LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  PITCH 0.048 ;
END M4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  PITCH 0.048 ;
END M5
"""

# A 40 x 20 um block: the core 2 um inside its edges is closed, the band
# holds one M4 wire from the pin at the west edge into the core.
LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 4 0.2 4.024 ;
    END
  END a
  OBS
    LAYER M4 ;
     RECT 2 2 38 18 ;
     RECT 0.2 4 2 4.024 ;
    LAYER M5 ;
     RECT 2 2 38 18 ;
  END
END blk
END LIBRARY
"""


def keepouts(tmp_path, released=LEF, layers="M4-M5", flags=()):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "released.lef").write_text(released)
    out = tmp_path / "keepouts.txt"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "edge_keepouts.py"), "--released",
                             str(tmp_path / "released.lef"), "--tech", str(tmp_path / "tech.lef"),
                             "--layers", layers, "--out", str(out), *flags], capture_output=True, text=True)
    boxes = {}
    if result.returncode == 0:
        for line in out.read_text().splitlines():
            layer, *values = line.split()
            boxes.setdefault(layer, []).append(tuple(float(value) for value in values))
    return result, boxes


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def covers(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def test_keepouts_cover_the_open_band(tmp_path):
    result, boxes = keepouts(tmp_path)
    assert result.returncode == 0, result.stdout
    # M5 is open all round the core: 800 - 576 um2
    assert abs(area(boxes["M5"]) - 224.0) < 1e-6
    # M4 leaves the pin, the wire and a spacing across its direction open
    assert abs(area(boxes["M4"]) - (224.0 - 2.0 * (0.024 + 2 * 0.024))) < 1e-6
    assert not covers(boxes["M4"], 1.0, 4.012)
    assert not covers(boxes["M4"], 1.0, 3.99)
    assert covers(boxes["M4"], 1.0, 3.9)
    assert covers(boxes["M4"], 1.0, 1.0)


def test_keepouts_around_leave_a_pitch_on_every_side(tmp_path):
    result, boxes = keepouts(tmp_path, flags=["--around"])
    assert result.returncode == 0, result.stdout
    # the pin and wire from x 0 to 2 with a pitch above, below and towards
    # the core, which the core already closes
    assert abs(area(boxes["M4"]) - (224.0 - 2.0 * (0.024 + 2 * 0.048))) < 1e-6
    assert not covers(boxes["M4"], 1.0, 3.96)
    assert covers(boxes["M4"], 1.0, 3.9)


def test_keepouts_of_an_abstract_without_a_layer_fail(tmp_path):
    result, _ = keepouts(tmp_path, layers="M4-M6")
    assert result.returncode == 1
    assert "cannot run" in result.stdout


def test_keepouts_of_an_abstract_without_obstructions_fail(tmp_path):
    result, _ = keepouts(tmp_path, released=LEF.split("  OBS")[0] + "END blk\nEND LIBRARY\n")
    assert result.returncode == 1
    assert "cannot run" in result.stdout
