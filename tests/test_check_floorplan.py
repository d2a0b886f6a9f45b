# ------------------------------------------------------------------
# test_check_floorplan.py    Floorplan check on a small generated block
# ------------------------------------------------------------------

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
sys.path.insert(0, str(ROOT / "flow"))
import plan  # noqa: E402

# The block has the frozen outline and pins, and logic enough for 62%
WIDTH, HEIGHT = plan.DIE_WIDTH, plan.DIE_HEIGHT
THIRD, HALF = WIDTH / 3, HEIGHT / 2
MARGIN = plan.CORE_MARGIN
SETBACK = 0.0
CHAINS, FLOPS = 16, 4
LOGIC_CELLS = 13200
SYNCHRONIZERS = ["u_rst_core", "u_rst_fabric", "u_cfg.u_core_reset_fabric", "u_cfg.u_fabric_reset_core"]
LAYERS = ["M1", "M2", "M3", "M8"]
CUTS = ["V1", "V2"]
OUTPUT_PORTS = re.compile(r"rx_out_|scan_out|cfg_out_t(data|valid|last)|cfg_in_tready")

# Spare islands of a tie pair, an inverter, a NAND, a flop and a clock gate
SPARES = ["--spare-prefix", "spare_"]
SPARE_MIX = [("tie0", "TIELOx1"), ("tie1", "TIELOx1"), ("inv0", "INVx2"), ("nand0", "NAND2x1"),
             ("flop", "SDFHx1"), ("gate", "ICGx1")]
SPARE_TIES = {"tie0": [("inv0", "A"), ("nand0", "B"), ("flop", "SI"), ("gate", "ENA")],
              "tie1": [("nand0", "A"), ("flop", "D"), ("flop", "SE"), ("gate", "SE")]}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------


def lef_text():
    parts = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS"]
    for index, layer in enumerate(LAYERS):
        direction = "VERTICAL" if index % 2 == 0 else "HORIZONTAL"
        parts += [f"LAYER {layer}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;", f"END {layer}"]
        if index < len(CUTS):
            parts += [f"LAYER {CUTS[index]}", "  TYPE CUT ;", f"END {CUTS[index]}"]
    inverter = {"A": "INPUT", "Y": "OUTPUT"}
    cells = [("SDFHx1", "CORE", 1.35, 0.27, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
             ("DFFASRHQNx1", "CORE", 1.35, 0.27, {}), ("LOGICx20", "CORE", 5.4, 0.27, {}),
             ("TAPCELL", "CORE WELLTAP", 0.216, 0.27, {}), ("SRAM", "BLOCK", 4.0, 4.8, {}),
             ("TIELOx1", "CORE", 0.162, 0.27, {"L": "OUTPUT"}), ("INVx2", "CORE", 0.216, 0.27, inverter),
             ("BUFx4", "CORE", 0.378, 0.27, inverter), ("CKINVDCx20", "CORE", 2.052, 0.27, inverter),
             ("NAND2x1", "CORE", 0.324, 0.27, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
             ("ICGx1", "CORE", 0.972, 0.27, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"})]
    for name, kind, width, height, pins in cells:
        parts += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY {height} ;"]
        for pin, direction in pins.items():
            parts += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        parts.append(f"END {name}")
    return "\n".join(parts) + "\nEND LIBRARY\n"


def um(value):
    return int(round(value * 1000))


class Block:
    """A small L-shaped block that meets every target of the check."""

    def __init__(self):
        self.die = [(0, 0), (WIDTH, 0), (WIDTH, HALF), (THIRD, HALF), (THIRD, HEIGHT), (0, HEIGHT)]
        self.macros = {"u_mem0": ("SRAM", 200.0, 2.16, "N"), "u_mem1": ("SRAM", 210.0, 2.16, "FN")}
        self.pins = {pin["name"]: (pin["layer"], pin["edge"], pin["along"])
                     for pin in plan.pins(HEIGHT, WIDTH)}
        self.synchronizers = [f"{name}.stage_{stage}" for name in SYNCHRONIZERS for stage in (1, 2)]
        self.logic = LOGIC_CELLS
        self.blocked = ["PLACEMENT"] + LAYERS + CUTS
        self.broken_chain = None
        self.setback = SETBACK
        self.islands = 0
        self.cells = []
        self.moves = []

    def pin_box(self, edge, along):
        depth, half_width, notch_x, notch_y = 0.4, 0.012, THIRD - self.setback, HALF - self.setback
        return {"west": (0, along - half_width, depth, along + half_width),
                "notch_west": (notch_x - depth, along - half_width, notch_x, along + half_width),
                "notch_south": (along - half_width, notch_y - depth, along + half_width, notch_y),
                "south": (along - half_width, 0, along + half_width, depth)}[edge]

    def text(self):
        lines = ["VERSION 5.8 ;", "DESIGN pimc ;", "UNITS DISTANCE MICRONS 1000 ;"]
        lines.append("DIEAREA " + " ".join(f"( {um(x)} {um(y)} )" for x, y in self.die) + " ;")
        rows = int((HEIGHT - 2 * MARGIN) / 0.27)
        for row in range(rows):
            y = MARGIN + row * 0.27
            right = WIDTH - MARGIN if y + 0.27 <= HALF - MARGIN + 1e-9 else THIRD - MARGIN
            lines.append(f"ROW ROW_{row} site {um(MARGIN)} {um(y)} N DO {int((right - MARGIN) / 0.054)} BY 1 STEP 54 0 ;")

        flops = [f"u_core.r{chain}_{index}" for chain in range(CHAINS) for index in range(FLOPS)]
        components = [(name, "SDFHx1", 5.0, 5.0, "N") for name in flops]
        components += [(name, "DFFASRHQNx1", 5.0, 5.0, "N") for name in self.synchronizers]
        components += [(f"_{index}_", "LOGICx20", 6.0, 6.0, "N") for index in range(self.logic)]
        components += [("TAP_0", "TAPCELL", 2.0, 2.0, "N")]
        components += [(name, master, x, y, orient) for name, (master, x, y, orient) in self.macros.items()]
        components += [(name, master, 20.0, 4.0, "N") for name, master in self.cells]
        if self.islands:
            components += [("u_clock_buffer", "BUFx4", 20.0, 3.0, "N"), ("u_core.u_gate", "ICGx1", 22.0, 3.0, "N")]
        for island in range(self.islands):
            components += [(f"spare_i{island:02d}_{kind}", master, 20.0 + 25 * island, 20.0, "N")
                           for kind, master in SPARE_MIX]
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, master, x, y, orient in components:
            lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
        lines.append("END COMPONENTS")

        lines.append(f"PINS {len(self.pins)} ;")
        for name, (layer, edge, along) in self.pins.items():
            x0, y0, x1, y1 = self.pin_box(edge, along)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            direction = "OUTPUT" if OUTPUT_PORTS.match(name) else "INPUT"
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER {layer} ( {um(x0 - cx)} {um(y0 - cy)} ) ( {um(x1 - cx)} {um(y1 - cy)} )")
            lines.append(f"        + FIXED ( {um(cx)} {um(cy)} ) N ;")
        lines.append("END PINS")

        lines.append(f"BLOCKAGES {len(self.blocked)} ;")
        for layer in self.blocked:
            head = "- PLACEMENT" if layer == "PLACEMENT" else f"- LAYER {layer}"
            lines.append(f"    {head} RECT ( {um(THIRD + 0.1)} {um(HALF + 0.1)} ) ( {um(WIDTH)} {um(HEIGHT)} ) ;")
        lines.append("END BLOCKAGES")

        nets = {}
        for chain in range(CHAINS):
            members = flops[chain * FLOPS:(chain + 1) * FLOPS]
            source = ("PIN", f"scan_in[{chain}]")
            for index, flop in enumerate(members):
                net = f"scan_{chain}_{index}"
                if self.broken_chain == (chain, index):
                    nets[net] = [source]
                else:
                    nets[net] = [source, (flop, "SI")]
                source = (flop, "QN")
            nets[f"scan_{chain}_out"] = [source, ("PIN", f"scan_out[{chain}]")]

        # Even islands clock from the port, odd ones behind a buffer and a gate
        if self.islands:
            nets["clk_core"] = [("PIN", "clk_core"), ("u_clock_buffer", "A")]
            nets["clk_core_buffered"] = [("u_clock_buffer", "Y"), ("u_core.u_gate", "CLK")]
            nets["clk_core_gated"] = [("u_core.u_gate", "GCLK")]
        for island in range(self.islands):
            spare = f"spare_i{island:02d}_"
            for tie, loads in SPARE_TIES.items():
                nets[f"{spare}low{tie[-1]}"] = [(spare + tie, "L")] + [(spare + kind, pin) for kind, pin in loads]
            nets[f"{spare}flop_qn"] = [(spare + "flop", "QN")]
            flop_clock, gate_clock = ("clk_core", "clk_core") if island % 2 == 0 else ("clk_core_gated", "clk_core_buffered")
            nets[flop_clock].append((spare + "flop", "CLK"))
            nets[gate_clock].append((spare + "gate", "CLK"))

        for inst, pin, net in self.moves:
            for members in nets.values():
                if (inst, pin) in members:
                    members.remove((inst, pin))
            if net is not None:
                nets.setdefault(net, []).append((inst, pin))
        nets = {name: pins for name, pins in nets.items() if pins}
        lines.append(f"NETS {len(nets)} ;")
        for name, pins in nets.items():
            lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------


def run_check(tmp_path, block, floorplan=None, options=()):
    lef = tmp_path / "kit.lef"
    lef.write_text(lef_text())
    settings = tmp_path / "settings.tcl"
    settings.write_text("set signal_layers  M2-M7\nset scan_chains   16\n")
    placed = tmp_path / "placed.def"
    placed.write_text(block.text())
    start = tmp_path / "floorplan.def"
    start.write_text((floorplan or block).text())
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(placed), "--floorplan-def", str(start),
                             "--lef", str(lef), "--settings", str(settings), *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_block_passes(tmp_path):
    code, out = run_check(tmp_path, Block())
    assert code == 0, out
    assert "8 passed, 0 failed" in out


def rotated_macro(block):
    block.macros["u_mem0"] = ("SRAM", 200.0, 2.16, "E")


def tx_on_south(block):
    block.pins["tx_data[0]"] = ("M5", "south", 25.0)


def pin_off_track(block):
    layer, edge, along = block.pins["cfg_in_tdata[3]"]
    block.pins["cfg_in_tdata[3]"] = (layer, edge, along + 0.048)


def other_outline(block):
    block.die = [(x * 1.01, y) for x, y in block.die]


def unlisted_flop(block):
    block.synchronizers.append("u_nco.phase_0")


def chained_synchronizer(block):
    block.synchronizers.remove("u_rst_fabric.stage_1")


def broken_chain(block):
    block.broken_chain = (3, 2)


def open_notch(block):
    block.blocked.remove("M2")


def rectangle_die(block):
    block.die = [(0, 0), (WIDTH, 0), (WIDTH, HEIGHT), (0, HEIGHT)]


def sparse_cells(block):
    block.logic = 250


def pin_above_m7(block):
    layer, edge, along = block.pins["rx_in_data[0]"]
    block.pins["rx_in_data[0]"] = ("M8", edge, along)


def notch_pins_inside(block):
    block.setback = 1.0


def notch_pins_set_back(block):
    block.setback = 0.096


@pytest.mark.parametrize("corrupt, failing", [
    (rotated_macro, "macro_orientation"),
    (tx_on_south, "pin_sides"),
    (pin_off_track, "pin_coordinates"),
    (other_outline, "outline"),
    (unlisted_flop, "scan_chains"),
    (chained_synchronizer, "scan_chains"),
    (broken_chain, "scan_chains"),
    (open_notch, "notch_keepouts"),
    (rectangle_die, "outline"),
    (sparse_cells, "utilization"),
    (pin_above_m7, "signal_layers"),
    (notch_pins_inside, "pin_sides"),
    (notch_pins_set_back, "pin_sides"),
])
def test_corrupted_block_fails(tmp_path, corrupt, failing):
    block = Block()
    corrupt(block)
    code, out = run_check(tmp_path, block)
    assert code == 1, out
    assert f"FAIL {failing}:" in out


def test_missing_def_cannot_run(tmp_path):
    lef = tmp_path / "kit.lef"
    lef.write_text(lef_text())
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "none.def"),
                             "--floorplan-def", str(tmp_path / "none.def"), "--lef", str(lef)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot run" in result.stdout


def test_chain_through_clock_inverter_passes(tmp_path):
    block = Block()
    block.cells.append(("u_scan_inverter", "CKINVDCx20"))
    block.moves += [("u_scan_inverter", "A", "scan_5_out"), ("u_scan_inverter", "Y", "scan_5_inverted"),
                    ("PIN", "scan_out[5]", "scan_5_inverted")]
    code, out = run_check(tmp_path, block)
    assert code == 0, out
    assert "PASS scan_chains:" in out

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------


def spare_block():
    block = Block()
    block.islands = 2
    return block


def test_spares_pass(tmp_path):
    code, out = run_check(tmp_path, spare_block(), options=SPARES)
    assert code == 0, out
    assert "9 passed, 0 failed" in out
    assert "PASS spares: 12 spares in 2 islands (2 ICGx1, 2 INVx2, 2 NAND2x1, 2 SDFHx1, 4 TIELOx1), " \
           "4 clock pins from clk_core" in out
    assert "\n  spare_i00: flop gate inv0 nand0 tie0 tie1\n  spare_i01: flop gate inv0 nand0 tie0 tie1\n" in out
    assert "64 of 72 flops chained, 8 listed off the chains, 2 spare flops left to the spares item" in out


def test_spare_flops_are_loose_without_the_prefix(tmp_path):
    code, out = run_check(tmp_path, spare_block())
    assert code == 1, out
    assert "FAIL scan_chains:" in out
    assert "2 flops in no chain and not listed" in out
    assert "spares" not in out


def test_no_spare_fails_with_the_prefix(tmp_path):
    code, out = run_check(tmp_path, Block(), options=SPARES)
    assert code == 1, out
    assert "FAIL spares: no instance named spare_*" in out


def test_spares_count_in_utilization(tmp_path):
    code, out = run_check(tmp_path, spare_block(), floorplan=Block(), options=SPARES)
    assert code == 0, out
    area = 2 * 0.27 * (2 * 0.162 + 0.216 + 0.324 + 1.35 + 0.972)
    assert f"spares included: 12 of {area:.1f} um2 added from the placed DEF, 0 already in the floorplan DEF" in out

    code, out = run_check(tmp_path, spare_block(), options=SPARES)
    assert "spares included: 0 of 0.0 um2 added from the placed DEF, 12 already in the floorplan DEF" in out


def clock_open(block):
    block.moves.append(("spare_i00_flop", "CLK", None))


def clock_tied(block):
    block.moves.append(("spare_i01_gate", "CLK", "spare_i01_low0"))


def clock_undriven(block):
    block.moves.append(("spare_i01_flop", "CLK", "spare_clock"))


def stitched_flop(block):
    block.moves += [("spare_i00_flop", "SI", "scan_0_2"), ("u_core.r0_2", "SI", "scan_0_spare"),
                    ("spare_i00_flop", "QN", "scan_0_spare")]


def scan_input_on_chain(block):
    block.moves.append(("spare_i01_flop", "SI", "scan_3_1"))


def loaded_output(block):
    block.moves += [("spare_i00_inv0", "Y", "spare_fix"), ("_0_", "A", "spare_fix")]


def output_on_port(block):
    block.moves += [("spare_i01_nand0", "Y", "rx_out_valid"), ("PIN", "rx_out_valid", "rx_out_valid")]


def tie_into_logic(block):
    block.moves.append(("_1_", "A", "spare_i00_low1"))


@pytest.mark.parametrize("corrupt, fault", [
    (clock_open, "spare_i00_flop CLK from no net"),
    (clock_tied, "spare_i01_gate CLK from spare_i01_tie0 (TIELOx1)"),
    (clock_undriven, "spare_i01_flop CLK from undriven net spare_clock"),
    (stitched_flop, "spare_i00_flop on chain 0"),
    (scan_input_on_chain, "spare_i01_flop SI from u_core.r3_0 (SDFHx1)"),
    (loaded_output, "spare_i00_inv0 Y loaded on spare_fix by 1 pin (_0_ A)"),
    (output_on_port, "spare_i01_nand0 Y loaded on rx_out_valid by 1 pin (port rx_out_valid)"),
    (tie_into_logic, "spare_i00_tie1 L loaded on spare_i00_low1 by 1 pin (_1_ A)"),
])
def test_corrupted_spares_fail(tmp_path, corrupt, fault):
    block = spare_block()
    corrupt(block)
    code, out = run_check(tmp_path, block, options=SPARES)
    assert code == 1, out
    assert "FAIL spares:" in out
    assert fault in out, out

# ------------------------------------------------------------------
# Spares used by a metal-only ECO
# ------------------------------------------------------------------

# Island 0's flop joins chain 0 at position 3 and registers a strobe, and
# its NAND combines both into a gate's enable.
USED_FLOP = {"instance": "spare_i00_flop", "master": "SDFHx1", "use": "strobe_seen one cycle later",
             "pins": {"CLK": "clk_core", "D": "strobe_seen", "SI": "scan_0_2", "SE": "scan_en", "QN": "scan_0_spare"},
             "chain": 0, "position": 3}
USED_NAND = {"instance": "spare_i00_nand0", "master": "NAND2x1", "use": "strobe term",
             "pins": {"A": "scan_0_spare", "B": "strobe_seen", "Y": "strobe_term"}}
ECO_MOVES = [("u_cfg.u_strobe", "Y", "strobe_seen"),
             ("spare_i00_flop", "D", "strobe_seen"), ("spare_i00_flop", "SE", "scan_en"), ("PIN", "scan_en", "scan_en"),
             ("spare_i00_flop", "SI", "scan_0_2"), ("u_core.r0_2", "SI", "scan_0_spare"),
             ("spare_i00_flop", "QN", "scan_0_spare"),
             ("spare_i00_nand0", "A", "scan_0_spare"), ("spare_i00_nand0", "B", "strobe_seen"),
             ("spare_i00_nand0", "Y", "strobe_term"), ("u_bulk.u_gate_input", "ENA", "strobe_term")]


def eco_block(skip=()):
    block = spare_block()
    block.cells += [("u_cfg.u_strobe", "INVx2"), ("u_bulk.u_gate_input", "ICGx1")]
    block.moves += [move for move in ECO_MOVES if move[:2] not in skip]
    return block


def used_list(tmp_path, spares=(USED_FLOP, USED_NAND), prefix="spare_"):
    path = tmp_path / "used_spares.json"
    path.write_text(json.dumps({"prefix": prefix, "spares": list(spares)}, indent=2))
    return path


def run_used(tmp_path, block, listed, options=SPARES):
    return run_check(tmp_path, block, options=(*options, "--used-spares", str(listed)))


def test_used_spares_pass(tmp_path):
    code, out = run_used(tmp_path, eco_block(), used_list(tmp_path))
    assert code == 0, out
    assert "9 passed, 0 failed" in out
    assert "65 of 73 flops chained, 8 listed off the chains, 1 spare flops left to the spares item, " \
           "1 used spare flop held to the list" in out
    assert "4 clock pins from clk_core, 2 used as listed, the others none on a chain" in out
    assert "\n  used: spare_i00_flop spare_i00_nand0\n" in out


def test_used_spares_take_the_prefix_from_the_list(tmp_path):
    code, out = run_used(tmp_path, eco_block(), used_list(tmp_path), options=())
    assert code == 0, out
    assert "PASS spares:" in out


def test_used_spares_fail_without_the_list(tmp_path):
    code, out = run_check(tmp_path, eco_block(), options=SPARES)
    assert code == 1, out
    assert "8 passed, 1 failed" in out
    assert "spare_i00_flop on chain 0" in out
    assert "spare_i00_nand0 Y loaded on strobe_term by 1 pin (u_bulk.u_gate_input ENA)" in out


def test_empty_list_keeps_the_spare_rule(tmp_path):
    code, out = run_used(tmp_path, spare_block(), used_list(tmp_path, spares=()))
    assert code == 0, out
    assert "0 used spare flops held to the list" in out
    code, out = run_used(tmp_path, eco_block(), used_list(tmp_path, spares=()))
    assert code == 1, out
    assert "spare_i00_flop on chain 0" in out


def unlisted_flop_chained(block):
    block.moves += [("spare_i01_flop", "SI", "scan_5_1"), ("u_core.r5_1", "SI", "scan_5_spare"),
                    ("spare_i01_flop", "QN", "scan_5_spare")]


def unlisted_inverter_loaded(block):
    block.moves += [("spare_i01_inv0", "Y", "spare_fix"), ("_0_", "A", "spare_fix")]


@pytest.mark.parametrize("corrupt, fault", [
    (unlisted_flop_chained, "spare_i01_flop on chain 5"),
    (unlisted_inverter_loaded, "spare_i01_inv0 Y loaded on spare_fix by 1 pin (_0_ A)"),
])
def test_unlisted_spare_in_use_fails(tmp_path, corrupt, fault):
    block = eco_block()
    corrupt(block)
    code, out = run_used(tmp_path, block, used_list(tmp_path))
    assert code == 1, out
    assert "8 passed, 1 failed" in out
    assert "FAIL spares:" in out
    assert fault in out, out


@pytest.mark.parametrize("skip, faults", [
    ([("spare_i00_nand0", "B")], ["FAIL spares:", "spare_i00_nand0 B on spare_i00_low0, listed strobe_seen"]),
    ([("spare_i00_nand0", "Y")], ["FAIL spares:", "spare_i00_nand0 Y on no net, listed strobe_term"]),
    ([("u_bulk.u_gate_input", "ENA")], ["FAIL spares:", "spare_i00_nand0 Y drives no load on strobe_term"]),
    ([("spare_i00_flop", "SE")], ["FAIL spares:", "spare_i00_flop SE on spare_i00_low1, listed scan_en",
                                  "spare_i00_flop SE from spare_i00_tie1 (TIELOx1)"]),
    ([("spare_i00_flop", "SI"), ("u_core.r0_2", "SI")],
     ["FAIL spares:", "spare_i00_flop SI on spare_i00_low0, listed scan_0_2", "FAIL scan_chains:",
      "used spare spare_i00_flop on no chain, listed at chain 0 position 3"]),
])
def test_listed_spare_left_unconnected_fails(tmp_path, skip, faults):
    code, out = run_used(tmp_path, eco_block(skip), used_list(tmp_path))
    assert code == 1, out
    for fault in faults:
        assert fault in out, out


def moved_flop(flop, nand):
    return dict(flop, position=2), nand


def flop_without_place(flop, nand):
    return {key: value for key, value in flop.items() if key not in ("chain", "position")}, nand


def nand_on_a_chain(flop, nand):
    return flop, dict(nand, chain=0, position=7)


def other_master(flop, nand):
    return flop, dict(nand, master="NOR2x1")


def foreign_pin(flop, nand):
    return flop, dict(nand, pins=dict(nand["pins"], C="strobe_seen"))


def pin_left_out(flop, nand):
    return flop, dict(nand, pins={"A": "scan_0_spare", "Y": "strobe_term"})


def open_pin(flop, nand):
    return flop, dict(nand, pins=dict(nand["pins"], B=""))


def absent_spare(flop, nand):
    return flop, nand, dict(nand, instance="spare_i07_nand0")


@pytest.mark.parametrize("corrupt, failing, fault", [
    (moved_flop, "scan_chains", "used spare spare_i00_flop at chain 0 position 3, listed at chain 0 position 2"),
    (flop_without_place, "scan_chains", "used spare spare_i00_flop has no chain and position in the list"),
    (nand_on_a_chain, "spares", "spare_i00_nand0 has no scan input but is listed at chain 0"),
    (other_master, "spares", "spare_i00_nand0 is NAND2x1, listed as NOR2x1"),
    (foreign_pin, "spares", "spare_i00_nand0 (NAND2x1) has no pin C"),
    (pin_left_out, "spares", "spare_i00_nand0 pin B not in the list"),
    (open_pin, "spares", "spare_i00_nand0 B listed open"),
    (absent_spare, "spares", "1 used spare not in the DEF: spare_i07_nand0"),
])
def test_wrong_list_fails(tmp_path, corrupt, failing, fault):
    code, out = run_used(tmp_path, eco_block(), used_list(tmp_path, spares=corrupt(USED_FLOP, USED_NAND)))
    assert code == 1, out
    assert f"FAIL {failing}:" in out
    assert fault in out, out


@pytest.mark.parametrize("text, reason", [
    (None, "No such file"),
    ("{\"prefix\": \"spare_\", \"spares\": [", "Expecting"),
    ("{\"prefix\": \"spare_\", \"spares\": [], \"release\": \"2.1\"}", "top level holds"),
    ("{\"prefix\": \"spare_\", \"spares\": [{\"instance\": \"spare_i00_nand0\", \"master\": \"NAND2x1\", "
     "\"pins\": {\"A\": \"x\"}, \"net\": \"x\"}]}", "unknown keys ['net']"),
    ("{\"prefix\": \"spare_\", \"spares\": [{\"instance\": \"spare_i00_nand0\", \"master\": \"NAND2x1\", "
     "\"pins\": {\"A\": \"x\", \"A\": \"y\"}}]}", "key A given twice"),
    ("{\"prefix\": \"spare_\", \"spares\": [{\"instance\": \"spare_i00_flop\", \"master\": \"SDFHx1\", "
     "\"pins\": {\"SI\": \"x\"}, \"chain\": 0}]}", "chain and position go together"),
    ("{\"prefix\": \"spare_\", \"spares\": [{\"instance\": \"u_cfg.strobe_seen\", \"master\": \"SDFHx1\", "
     "\"pins\": {\"SI\": \"x\"}}]}", "does not start with spare_"),
    ("{\"prefix\": \"island_\", \"spares\": []}", "lists spares named island_*, not spare_*"),
])
def test_unreadable_list_cannot_run(tmp_path, text, reason):
    listed = tmp_path / "used_spares.json"
    if text is not None:
        listed.write_text(text)
    code, out = run_used(tmp_path, eco_block(), listed)
    assert code == 1, out
    assert "FAIL check_floorplan: cannot run" in out
    assert reason in out, out
