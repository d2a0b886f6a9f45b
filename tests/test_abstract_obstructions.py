# ------------------------------------------------------------------
# test_abstract_obstructions.py    A block's abstract takes a released
#                                  abstract's obstructions only where its
#                                  own lie inside them
# ------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import abstract  # noqa: E402

RELEASED = """VERSION 5.8 ;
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


def test_obstructions_inside_the_released_ones_are_swapped():
    own = RELEASED.replace("     RECT 0.2 4 2 4.024 ;\n", "     RECT 0.2 4 1.5 4.024 ;\n")
    swapped, outside = abstract.released_obstructions(own, RELEASED)
    assert outside == {}
    assert swapped == RELEASED


def test_a_shape_on_the_released_pin_counts_as_inside():
    own = RELEASED.replace("     RECT 0.2 4 2 4.024 ;\n", "     RECT 0 4 2 4.024 ;\n")
    _, outside = abstract.released_obstructions(own, RELEASED)
    assert outside == {}


def test_a_shape_4_nm_past_the_released_one_fails():
    own = RELEASED.replace("     RECT 0.2 4 2 4.024 ;\n", "     RECT 0.2 4 2 4.028 ;\n")
    _, outside = abstract.released_obstructions(own, RELEASED)
    assert set(outside) == {"M4"}
    assert abs(outside["M4"] - 1.8 * 0.004) < 1e-9


def test_an_obstruction_outside_the_released_ones_fails():
    own = RELEASED.replace("     RECT 0.2 4 2 4.024 ;\n", "     RECT 0.2 4 2 4.024 ;\n     RECT 0.5 1 1.5 1.024 ;\n")
    _, outside = abstract.released_obstructions(own, RELEASED)
    assert set(outside) == {"M4"}
    assert abs(outside["M4"] - 0.024) < 1e-9


def test_an_obstruction_on_a_layer_that_the_released_one_leaves_open_fails():
    own = RELEASED.replace("    LAYER M5 ;\n", "    LAYER M3 ;\n     RECT 0.5 1 0.518 1.5 ;\n    LAYER M5 ;\n")
    _, outside = abstract.released_obstructions(own, RELEASED)
    assert set(outside) == {"M3"}
