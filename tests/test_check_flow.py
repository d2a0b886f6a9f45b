# ------------------------------------------------------------------
# test_check_flow.py    Flow gate on small written reports
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_flow.py"

HEADER = """
                                     Required  Actual
Endpoint                               Delay   Delay   Slack
------------------------------------------------------------"""

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------


def paths(*rows):
    """report_checks -format end text: (group, endpoint, cell, slack) rows."""
    if not rows:
        return "No paths found."
    lines, group = [], None
    for name, endpoint, cell, slack in rows:
        if name != group:
            lines += ["", f"max_delay/setup group {name}", HEADER]
            group = name
        status = "VIOLATED" if slack < 0 else "MET"
        lines.append(f"{endpoint} ({cell})  500.00  {500 - slack:.2f}  {slack:7.2f} ({status})")
    return "\n".join(lines)


def hold_paths(*rows):
    return paths(*rows).replace("max_delay/setup", "min_delay/hold")


def clean_sections():
    sections = {
        "read": "[INFO EST-0324] Estimates go by these values from now on.\n"
                "[WARNING STA-1122] lib/XOR2x1 A to Y: the linked cell has no such group, so it is passed by.",
        "check_setup": "Warning: There are 2 input ports missing set_input_delay.\n  rst_core_n\n  rst_fabric_n",
        "macros": "macros 10 faults 0",
        "supply": "supply_pins 8000 faults 0",
        "power_grid": "connected VDD yes\nconnected VSS yes",
        "placement": "faults 0",
        "wiring": "[INFO DRT-9905] check_wiring: 0 faults.",
        "unrouted": "signal_nets 900 unrouted 0",
        "drc": "[INFO DRT-0199]   Number of violations = 0.\nTotal wire length = 7000 um.",
    }
    for scene in ("slow", "fast"):
        sections[f"slack {scene} max"] = paths(("clk_core", "u_a/D", "SDFHx1", 10.25),
                                               ("clk_fabric", "cfg_in_tready", "output", 1594.65))
        sections[f"violators {scene} max"] = paths()
        sections[f"slack {scene} min"] = hold_paths(("asynchronous", "u_rst/RESETN", "DFFASRHQNx1", 16.06),
                                                    ("clk_core", "u_b/SI", "SDFHx1", 9.69))
        sections[f"violators {scene} min"] = paths()
    sections["end"] = ""
    return sections


def write(folder, sections, drc=""):
    reports = folder / "reports"
    reports.mkdir(exist_ok=True)
    text = "".join(f"==== {name}\n" + (body + "\n" if body else "") for name, body in sections.items())
    (reports / "6_final_gate.rpt").write_text(text)
    if drc is not None:
        (reports / "6_final_drc.rpt").write_text(drc)
    return reports


def run(folder, reports, pending="", design=None):
    (folder / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(CHECK), "--reports", str(reports), "--pending", str(folder / "pending")]
                            + (["--design", design] if design else []),
                            cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout


def broken(sections):
    """A layout with an unmatched name, a floating supply pin, a short and a hold miss at the fast corner."""
    sections["read"] += "\n[WARNING STA-0366] port 'no_such_port' not found."
    sections["supply"] = "pins u_a/VDD is on no net\nsupply_pins 8000 faults 1"
    sections["drc"] = "[INFO DRT-0199]   Number of violations = 1."
    sections["violators fast min"] = hold_paths(("clk_core", "u_b/SI", "SDFHx1", -3.10), ("clk_core", "u_c/SI", "SDFHx1", -1.20))
    sections["slack fast min"] = hold_paths(("clk_core", "u_b/SI", "SDFHx1", -3.10))
    drc = "violation type: Short\n\tsrcs: net:n1 net:n2\n\tbbox = (1.0, 2.0) - (1.1, 2.1) on Layer M2\n"
    return sections, drc


# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------


def test_clean_reports_pass(tmp_path):
    code, out = run(tmp_path, write(tmp_path, clean_sections()))
    assert code == 0, out
    assert "FLOW GATE PASS" in out
    assert "note   pimc:constrained:input_delay/func" in out


def test_broken_layout_fails(tmp_path):
    sections, drc = broken(clean_sections())
    code, out = run(tmp_path, write(tmp_path, sections, drc))
    assert code == 1, out
    for key in ("sdc:read/func", "grid:pins", "routing:rules/Short/M2", "slack:hold/func/FF"):
        assert f"FAIL   pimc:{key}" in out
    assert "2 endpoints fail, worst -3.10 ps at u_b/SI" in out
    assert "PASS   pimc:slack:hold/func/SS" in out


def test_pending_rows_open_the_failures(tmp_path):
    sections, drc = broken(clean_sections())
    reports = write(tmp_path, sections, drc)
    rows = ["pimc:sdc:read/*         the port list is renamed in the next netlist",
            "pimc:grid               one supply pin is tied in the next release",
            "pimc:routing:rules/Short/*  the short is cleared by the next route",
            "early/pimc:slack:hold/* an early row covers nothing in a whole run",
            "timing_closure          the project's own key is not the gate's"]
    code, out = run(tmp_path, reports, "\n".join(rows) + "\n")
    assert code == 1, out
    assert out.count("OPEN   ") == 3
    assert "FAIL   pimc:slack:hold/func/FF" in out

    rows.append("*:slack:hold/func/FF    hold at the fast corner is closed in the next route")
    code, out = run(tmp_path, reports, "\n".join(rows) + "\n")
    assert code == 0, out
    assert "FLOW GATE OPEN: 4 items pending" in out


def test_rows_of_another_configuration_open_nothing(tmp_path):
    sections = clean_sections()
    sections["violators slow max"] = paths(("clk_core", "u_gate/ENA", "ICGx1", -80.6))
    sections["slack slow max"] = paths(("clk_core", "u_gate/ENA", "ICGx1", -80.6))
    reports = write(tmp_path, sections)
    rows = "pimc-metal:slack:*/func/SS  the gate's enable misses setup at the slow corner\n"
    code, out = run(tmp_path, reports, rows)
    assert code == 1, out
    assert "FAIL   pimc:slack:" in out

    code, out = run(tmp_path, reports, rows, design="pimc-metal")
    assert code == 0, out
    assert "OPEN   pimc-metal:slack:" in out
    assert "FLOW GATE OPEN: 1 item pending" in out


def test_unconstrained_endpoint_and_macro_overlap_fail(tmp_path):
    sections = clean_sections()
    sections["check_setup"] += "\nWarning: There is 1 unconstrained endpoint.\n  rx_out_data[0]"
    sections["macros"] = "overlap u_m0 overlaps u_m1\nmacros 10 faults 1"
    code, out = run(tmp_path, write(tmp_path, sections))
    assert code == 1, out
    assert "FAIL   pimc:constrained:endpoints/func" in out and "rx_out_data[0]" in out
    assert "FAIL   pimc:macros:overlap" in out


# ------------------------------------------------------------------
# Reports that can't be judged
# ------------------------------------------------------------------


def without(name):
    sections = clean_sections()
    del sections[name]
    return sections


@pytest.mark.parametrize("sections, drc, message", [
    (without("end"), "", "no closing line"),
    (without("violators fast min"), "", "no section 'violators fast min'"),
    (without("supply"), "", "no section 'supply'"),
    (clean_sections(), None, "6_final_drc.rpt is missing"),
    (dict(clean_sections(), drc="Total wire length = 7000 um."), "", "no violation count"),
    (dict(clean_sections(), macros="overlap u_m0 overlaps u_m1\nmacros 10 faults 0"), "", "1 faults listed"),
    (dict(clean_sections(), **{"slack slow max": paths()}), "", "no path is timed"),
    (dict(clean_sections(), **{"slack fast min": hold_paths(("clk_core", "u_b/SI", "SDFHx1", -3.1))}), "",
     "no failing endpoint listed"),
    (dict(clean_sections(), check_setup="Error: check_setup stopped"), "", "cannot read"),
])
def test_unreadable_reports_are_errors(tmp_path, sections, drc, message):
    code, out = run(tmp_path, write(tmp_path, sections, drc))
    assert code == 2, out
    assert message in out
    assert "FLOW GATE ERROR" in out


def test_missing_report_and_bad_row_are_errors(tmp_path):
    code, out = run(tmp_path, tmp_path / "nowhere")
    assert code == 2 and "6_final_gate.rpt is missing" in out

    code, out = run(tmp_path, write(tmp_path, clean_sections()), "pimc:slack:hold/func/FF  later\n")
    assert code == 2 and "three words or more" in out
