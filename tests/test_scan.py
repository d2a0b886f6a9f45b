# ------------------------------------------------------------------
# test_scan.py    Scan shift check on good and damaged netlists
# ------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "scan_sim.py"
MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MACROS = [ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeram7_128x64.sv"]
LAYOUT = ROOT / "build" / "scaneq" / "scan"


def make_variable(name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/scan.mk",
                             "--eval", f"show: ; @echo $({name})", "show"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


SIMULATE = make_variable("SCAN_SIMULATE")


def run_check(netlist, chains, out, top="pimc", count=16, macros=MACROS, simulate=SIMULATE, extra=()):
    command = [sys.executable, str(CHECK), "--netlist", str(netlist), "--chains", str(chains),
               "--top", top, "--count", str(count), "--models", str(MODELS), "--simulate", simulate,
               "--out", str(out), *extra, "--macros", *map(str, macros)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------


def statement_span(text, name):
    match = re.search(rf"(\\{re.escape(name)}\s+|\s{re.escape(name)}\s*)\(", text)
    assert match, f"no instance {name}"
    return match.start(), text.index(";", match.start())


def pin_net(text, name, pin):
    start, end = statement_span(text, name)
    return re.search(rf"\.{pin}\(([^()]*)\)", text[start:end]).group(1)


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    return text[:start] + statement + text[end:]


def read_chain(chains, chain):
    rows = [line.split() for line in Path(chains).read_text().splitlines() if line and not line.startswith("#")]
    return [(row[-3], row[-2]) for row in rows if row[0] == str(chain)]


def data_pin(kind):
    return "SI" if kind == "flop" else "D"


def swap_flops(text, chains, chain, position):
    """Exchange two neighbouring flops of a chain by rewiring their scan inputs."""
    cells = read_chain(chains, chain)
    (first, first_kind), (second, second_kind), (after, kind) = cells[position:position + 3]
    assert first_kind == second_kind == "flop"
    into_first = pin_net(text, first, "SI")
    into_second = pin_net(text, second, "SI")
    into_after = pin_net(text, after, data_pin(kind))
    text = set_pin(text, second, "SI", into_first)
    text = set_pin(text, first, "SI", into_after)
    return set_pin(text, after, data_pin(kind), into_second)


def cut_scan_input(text, chains, chain, position):
    name, _ = read_chain(chains, chain)[position]
    return set_pin(text, name, "SI", "")


# ------------------------------------------------------------------
# Small block
# ------------------------------------------------------------------

# Two chains with both flavours of buffer, inverters at either end, a
# lockup latch between the clocks and a clock gate held open by scan_en
FLOPS = {
    0: [("SDFHx1_ASAP7_75t_L", "clk_core"), ("SDFHx1_ASAP7_75t_L", "clk_core"), ("SDFHx2_ASAP7_75t_L", "clk_core"),
        ("SDFHx1_ASAP7_75t_SL", "clk_fabric"), ("SDFHx3_ASAP7_75t_R", "clk_fabric")],
    1: [("SDFHx1_ASAP7_75t_L", "gated"), ("SDFHx1_ASAP7_75t_SL", "gated"), ("SDFHx1_ASAP7_75t_L", "gated"),
        ("SDFHx1_ASAP7_75t_R", "clk_core")],
}


def small_block(folder):
    cells, rows, wires = [], ["# chain position instance kind clock"], set()

    def wire(name):
        wires.add(name)
        return name

    cells.append("TIELOx1_ASAP7_75t_L tie (.L(low));")
    cells.append("ICGx1_ASAP7_75t_L gate (.CLK(clk_core), .ENA(low), .SE(scan_en), .GCLK(gated));")
    cells.append("TAPCELL_ASAP7_75t_R tap ();")
    cells.append("FILLER_ASAP7_75t_L fill ();")
    wires.update({"low", "gated"})
    for chain, flops in FLOPS.items():
        net = wire(f"head_{chain}")
        head = "BUFx2_ASAP7_75t_L" if chain == 0 else "INVx2_ASAP7_75t_SL"
        cells.append(f"{head} head{chain} (.A(scan_in[{chain}]), .Y({net}));")
        position = 0
        for index, (master, clock) in enumerate(flops):
            name = f"u_core.data_{chain}[{index}]$_DFF_P_"
            if index == 3 and chain == 0:
                latch_q = wire("lockup_0_q")
                cells.append(f"DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk_core), .D({net}), .Q({latch_q}));")
                rows.append(f"0 {position + 1} scan_lockup_0 lockup clk_core")
                position += 1
                net = latch_q
            if index == 2 and chain == 0:
                held = wire("hold_0")
                cells.append(f"HB1xp67_ASAP7_75t_R hold0 (.A({net}), .Y({held}));")
                net = held
            data = wire(f"d_{chain}_{index}")
            output = wire(f"q_{chain}_{index}")
            cells.append(f"NAND2x1_ASAP7_75t_L logic_{chain}_{index} (.A(data_in), .B({net}), .Y({data}));")
            cells.append(f"{master} \\{name}  (.CLK({clock}), .D({data}), .SE(scan_en), .SI({net}), .QN({output}));")
            rows.append(f"{chain} {position + 1} {name} flop {'clk_core' if clock == 'gated' else clock}")
            position += 1
            net = output
        tail = "INVx1_ASAP7_75t_L" if chain == 0 else "BUFx2_ASAP7_75t_R"
        cells.append(f"{tail} tail{chain} (.A({net}), .Y(scan_out[{chain}]));")

    ports = ["clk_core", "clk_fabric", "scan_en", "test_mode", "data_in", "scan_in", "scan_out"]
    lines = [f"module block ({', '.join(ports)});",
             " input clk_core;", " input clk_fabric;", " input scan_en;", " input test_mode;", " input data_in;",
             " input [1:0] scan_in;", " output [1:0] scan_out;"]
    lines += [f" wire {name};" for name in sorted(wires)]
    lines += [" " + cell for cell in cells] + ["endmodule"]
    netlist = folder / "block.v"
    netlist.write_text("\n".join(lines) + "\n")
    chains = folder / "chains.txt"
    chains.write_text("\n".join(rows) + "\n")
    return netlist, chains


def run_small(netlist, chains, out, **options):
    return run_check(netlist, chains, out, top="block", count=2, macros=[], **options)


def test_small_block_shifts(tmp_path):
    netlist, chains = small_block(tmp_path)
    code, output = run_small(netlist, chains, tmp_path / "good")
    assert code == 0, output
    assert "scan shift: pass, 2 chains, 9 flops" in output
    assert "inverted chains 1" in output


def test_small_block_swapped_flops_fail(tmp_path):
    netlist, chains = small_block(tmp_path)
    bad = tmp_path / "swapped.v"
    bad.write_text(swap_flops(netlist.read_text(), chains, 0, 1))
    code, output = run_small(bad, chains, tmp_path / "swapped")
    assert code == 1, output
    assert "chain 0 position 2: listed" in output
    assert re.search(r"chain 0 flop [23] .* holds", (tmp_path / "swapped" / "sim.log").read_text())


def test_small_block_cut_connection_fails(tmp_path):
    netlist, chains = small_block(tmp_path)
    bad = tmp_path / "cut.v"
    bad.write_text(cut_scan_input(netlist.read_text(), chains, 1, 2))
    code, output = run_small(bad, chains, tmp_path / "cut")
    assert code == 1, output
    assert "chain 1: broken" in output
    assert "chain 1 after" in (tmp_path / "cut" / "sim.log").read_text()


SPARE = "SDFHx1_ASAP7_75t_L spare_i00_flop (.CLK(clk_core), .D(low), .SE(low), .SI(low), .QN());"


def with_spare(text):
    return text.replace(" TAPCELL_ASAP7_75t_R tap ();", " TAPCELL_ASAP7_75t_R tap ();\n " + SPARE)


def test_spare_flop_off_the_chains_passes_with_the_prefix(tmp_path):
    netlist, chains = small_block(tmp_path)
    spare = tmp_path / "spare.v"
    spare.write_text(with_spare(netlist.read_text()))
    code, output = run_small(spare, chains, tmp_path / "plain")
    assert code == 1, output
    assert "1 scan flops on no chain, first spare_i00_flop" in output
    code, output = run_small(spare, chains, tmp_path / "prefix", extra=("--spare-prefix", "spare_"))
    assert code == 0, output
    assert "1 spare scan flops on no chain, as designed" in output


def test_spare_flop_on_a_chain_fails(tmp_path):
    netlist, chains = small_block(tmp_path)
    text = with_spare(netlist.read_text())
    # The spare takes the place of the scan input of chain 1's first flop.
    text = text.replace(".SI(low), .QN());", ".SI(head_1), .QN(spare_q));").replace(" wire low;", " wire low;\n wire spare_q;")
    first = "u_core.data_1[0]$_DFF_P_"
    text = set_pin(text, first, "SI", "spare_q")
    spare = tmp_path / "chained.v"
    spare.write_text(text)
    code, output = run_small(spare, chains, tmp_path / "chained", extra=("--spare-prefix", "spare_"))
    assert code == 1, output
    assert "spare flops on a chain, first spare_i00_flop" in output


# ------------------------------------------------------------------
# Spares used by a metal-only ECO
# ------------------------------------------------------------------


def chain_spare(text, chains, chain, name):
    """Put a spare flop at the head of a chain, in the netlist and the chain file."""
    first = read_chain(chains, chain)[0][0]
    output = f"{name}_q"
    cell = f"SDFHx1_ASAP7_75t_L {name} (.CLK(clk_core), .D(low), .SE(scan_en), .SI({pin_net(text, first, 'SI')}), .QN({output}));"
    text = text.replace(" TAPCELL_ASAP7_75t_R tap ();", f" TAPCELL_ASAP7_75t_R tap ();\n {cell}")
    text = text.replace(" wire low;", f" wire low;\n wire {output};")
    text = set_pin(text, first, "SI", output)

    rows = []
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == str(chain):
            if fields[1] == "1":
                rows.append(f"{chain} 1 {name} flop clk_core")
            fields[1] = str(int(fields[1]) + 1)
        rows.append(" ".join(fields) if fields else line)
    Path(chains).write_text("\n".join(rows) + "\n")
    return text


def used_flop(name="spare_i00_flop", chain=1, position=1):
    return {"instance": name, "master": "SDFHx1_ASAP7_75t_L", "use": "strobe_seen one cycle later",
            "pins": {"CLK": "clk_core", "D": "low", "SI": "head_1", "SE": "scan_en", "QN": f"{name}_q"},
            "chain": chain, "position": position}


def used_list(folder, *spares, prefix="spare_"):
    path = folder / "used_spares.json"
    path.write_text(json.dumps({"prefix": prefix, "spares": list(spares)}, indent=2))
    return path


def eco_block(folder, names=("spare_i00_flop",)):
    netlist, chains = small_block(folder)
    text = netlist.read_text()
    for chain, name in enumerate(names, 1):
        text = chain_spare(text, chains, chain % 2, name)
    eco = folder / "eco.v"
    eco.write_text(text)
    return eco, chains


def test_used_spare_flop_shifts(tmp_path):
    netlist, chains = eco_block(tmp_path)
    listed = used_list(tmp_path, used_flop())
    code, output = run_small(netlist, chains, tmp_path / "used", extra=("--used-spares", str(listed)))
    assert code == 0, output
    assert "scan shift: used spare spare_i00_flop on chain 1 at position 1, as listed" in output
    assert "scan shift: pass, 2 chains, 10 flops" in output


def test_used_spare_flop_with_tied_scan_enable_fails(tmp_path):
    netlist, chains = eco_block(tmp_path)
    netlist.write_text(set_pin(netlist.read_text(), "spare_i00_flop", "SE", "low"))
    listed = used_list(tmp_path, used_flop())
    code, output = run_small(netlist, chains, tmp_path / "tied", extra=("--used-spares", str(listed)))
    assert code == 1, output
    assert "scan shift: fail" in output
    assert "chain 1 after" in (tmp_path / "tied" / "sim.log").read_text()


def test_used_spare_flop_fails_without_the_list(tmp_path):
    netlist, chains = eco_block(tmp_path)
    code, output = run_small(netlist, chains, tmp_path / "plain", extra=("--spare-prefix", "spare_"))
    assert code == 1, output
    assert "1 spare flops on a chain, first spare_i00_flop" in output


def test_unlisted_spare_flop_on_a_chain_fails(tmp_path):
    netlist, chains = eco_block(tmp_path, ("spare_i00_flop", "spare_i01_flop"))
    listed = used_list(tmp_path, used_flop())
    code, output = run_small(netlist, chains, tmp_path / "unlisted", extra=("--used-spares", str(listed)))
    assert code == 1, output
    assert "scan shift: used spare spare_i00_flop on chain 1 at position 1, as listed" in output
    assert "1 spare flops on a chain, first spare_i01_flop" in output


def test_listed_spare_flop_off_its_chain_fails(tmp_path):
    netlist, chains = small_block(tmp_path)
    loose = tmp_path / "loose.v"
    loose.write_text(with_spare(netlist.read_text()))
    listed = used_list(tmp_path, used_flop())
    code, output = run_small(loose, chains, tmp_path / "loose", extra=("--used-spares", str(listed)))
    assert code == 1, output
    assert "used spare spare_i00_flop on no chain, listed at chain 1 position 1" in output


def test_listed_spare_flop_elsewhere_fails(tmp_path):
    netlist, chains = eco_block(tmp_path)
    listed = used_list(tmp_path, used_flop(chain=0, position=3))
    code, output = run_small(netlist, chains, tmp_path / "elsewhere", extra=("--used-spares", str(listed)))
    assert code == 1, output
    assert "used spare spare_i00_flop at chain 1 position 1, listed at chain 0 position 3" in output


def test_listed_spare_missing_from_the_netlist_fails(tmp_path):
    netlist, chains = eco_block(tmp_path)
    listed = used_list(tmp_path, used_flop(), dict(used_flop("spare_i07_flop"), chain=0, position=2))
    code, output = run_small(netlist, chains, tmp_path / "missing", extra=("--used-spares", str(listed)))
    assert code == 1, output
    assert "used spare spare_i07_flop is not in the netlist" in output


@pytest.mark.parametrize("text, reason", [
    (None, "No such file"),
    ("[]", "top level holds list"),
    ("{\"prefix\": \"spare_\", \"spares\": [{\"instance\": \"spare_i00_flop\", \"master\": \"SDFHx1_ASAP7_75t_L\", "
     "\"pins\": {\"SI\": \"head_1\"}, \"chain\": 1, \"position\": 1, \"island\": 0}]}", "unknown keys ['island']"),
])
def test_unreadable_list_cannot_run(tmp_path, text, reason):
    netlist, chains = eco_block(tmp_path)
    listed = tmp_path / "used_spares.json"
    if text is not None:
        listed.write_text(text)
    code, output = run_small(netlist, chains, tmp_path / "unread", extra=("--used-spares", str(listed)))
    assert code == 2, output
    assert "cannot run" in output and reason in output, output


def test_list_of_other_prefix_cannot_run(tmp_path):
    netlist, chains = eco_block(tmp_path)
    listed = used_list(tmp_path, prefix="island_")
    code, output = run_small(netlist, chains, tmp_path / "prefix",
                             extra=("--spare-prefix", "spare_", "--used-spares", str(listed)))
    assert code == 2, output
    assert "lists spares named island_*, not spare_*" in output


def test_missing_simulator_fails(tmp_path):
    netlist, chains = small_block(tmp_path)
    code, output = run_small(netlist, chains, tmp_path / "none", simulate="no-such-simulator -f")
    assert code == 2, output
    assert "cannot run" in output


def test_missing_chain_file_fails(tmp_path):
    netlist, _ = small_block(tmp_path)
    code, output = run_small(netlist, tmp_path / "absent.txt", tmp_path / "none")
    assert code == 2, output


# ------------------------------------------------------------------
# Layout netlist
# ------------------------------------------------------------------

# The netlist and chain file that the last scan run used
# With PIMC_REQUIRE_BUILD set, as make test-built does, a missing netlist fails
needs_layout = pytest.mark.skipif(not os.environ.get("PIMC_REQUIRE_BUILD")
                                  and (not (LAYOUT / "pimc.v").is_file() or not (LAYOUT / "chains.txt").is_file()),
                                  reason="no layout netlist: run the scan shift check of the layout first")


@needs_layout
def test_layout_swapped_flops_fail(tmp_path):
    bad = tmp_path / "pimc.v"
    bad.write_text(swap_flops((LAYOUT / "pimc.v").read_text(), LAYOUT / "chains.txt", 5, 400))
    code, output = run_check(bad, LAYOUT / "chains.txt", tmp_path / "swapped")
    assert code == 1, output
    assert "chain 5 position 401: listed" in output
    assert re.search(r"chain 5 flop 40\d .* holds", (tmp_path / "swapped" / "sim.log").read_text())


@needs_layout
def test_layout_cut_connection_fails(tmp_path):
    bad = tmp_path / "pimc.v"
    bad.write_text(cut_scan_input((LAYOUT / "pimc.v").read_text(), LAYOUT / "chains.txt", 11, 700))
    code, output = run_check(bad, LAYOUT / "chains.txt", tmp_path / "cut")
    assert code == 1, output
    assert "chain 11: broken" in output
    assert "chain 11 after" in (tmp_path / "cut" / "sim.log").read_text()
