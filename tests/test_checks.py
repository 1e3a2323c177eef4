# ----------------------------------------------------------------------
# test_checks.py
# Own layout checks fail on doctored and missing inputs
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
NETLIST = """module cgp (clk);
  input clk;
  {macro} u_table_macro (.clk(clk));
endmodule
"""


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True)


# ----------------------------------------------------------------------
# Withdrawn shape
# ----------------------------------------------------------------------

def write_gds(path, macro):
    import klayout.db as db
    layout = db.Layout()
    top = layout.create_cell("cgp")
    child = layout.create_cell(macro)
    child.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans()))
    layout.write(str(path))


@pytest.mark.parametrize("macro, code", [("fakeram_256x64", 0), ("fakeram_256x128", 1)])
def test_withdrawn_netlist(tmp_path, macro, code):
    netlist = tmp_path / "cgp.v"
    netlist.write_text(NETLIST.format(macro=macro))
    result = run("check_withdrawn.py", "--netlist", netlist, "--report", tmp_path / "report.txt")
    assert result.returncode == code, result.stdout


@pytest.mark.parametrize("macro, code", [("fakeram_256x64", 0), ("fakeram_256x128", 1)])
def test_withdrawn_gds(tmp_path, macro, code):
    gds = tmp_path / "cgp.gds"
    write_gds(gds, macro)
    result = run("check_withdrawn.py", "--gds", gds, "--report", tmp_path / "report.txt")
    assert result.returncode == code, result.stdout


def test_withdrawn_missing_input(tmp_path):
    result = run("check_withdrawn.py", "--netlist", tmp_path / "absent.v", "--report", tmp_path / "report.txt")
    assert result.returncode == 1
    assert "unreadable" in result.stdout


# ----------------------------------------------------------------------
# Flow bars
# ----------------------------------------------------------------------

CHECKS = """check_setup_unconstrained 0
check_setup_loops 0
check_setup_clocks 0
illegal_macros 0
placement_errors 0
unconnected_supplies 0
unrouted_nets 0
setup_slack_ss 4.16
hold_slack_ss 33.43
setup_slack_ff 198.94
hold_slack_ff 10.66
"""
CONGESTION = """Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
M2              622209        179851           28.91%             {h} /  0 /  {total}
Total          6624525       1822127           27.51%             {h} /  0 /  {total}
"""


def write_flow(folder, overflow, eco_line, electrical=""):
    reports = folder / "reports"
    reports.mkdir(parents=True)
    (reports / "7_checks.rpt").write_text(CHECKS)
    (reports / "6_eco_drc.rpt").write_text("")
    (reports / "6_eco_electrical.rpt").write_text(electrical)
    (folder / "4_1_global_route.log").write_text(CONGESTION.format(h=min(overflow, 1), total=overflow))
    (folder / "6_eco.log").write_text(eco_line + "\n")
    (folder / "7_checks.log").write_text("")
    (folder / "pending").write_text("# none\n")
    return reports


CLEAN_ECO = "[WARNING GRT-1279] This global route stored no congestion markers."


@pytest.mark.parametrize("overflow, eco_line, electrical, code", [
    (0, CLEAN_ECO, "", 0),
    (2, CLEAN_ECO, "", 1),
    (0, "[INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges", "", 1),
    (0, "no route figure", "", 1),
    (0, CLEAN_ECO, "_000001_/A 0.320 0.341 -0.021 (VIOLATED)\n", 1),
])
def test_flow_bars(tmp_path, overflow, eco_line, electrical, code):
    reports = write_flow(tmp_path, overflow, eco_line, electrical)
    result = run("check_flow.py", "--reports", reports, "--log", tmp_path / "7_checks.log",
                 "--pending", tmp_path / "pending")
    assert result.returncode == code, result.stdout + result.stderr


# ----------------------------------------------------------------------
# Missing inputs
# ----------------------------------------------------------------------

@pytest.mark.parametrize("script, arguments", [
    ("check_scan.py", ["--netlist", "absent.v", "--work", "work"]),
    ("check_xprop.py", ["--netlist", "absent.v", "--work", "work"]),
    ("check_latency.py", ["--netlist", "absent.v", "--work", "work"]),
    ("check_layout.py", ["--def", "absent.def", "--clock-report", "absent.rpt"]),
    ("check_views.py", ["--liberty", "absent.lib", "--lef", "absent.lef"]),
])
def test_missing_input(tmp_path, script, arguments):
    paths = [argument if argument.startswith("--") else tmp_path / argument for argument in arguments]
    report = tmp_path / "report.txt"
    result = run(script, *paths, "--report", report)
    assert result.returncode == 1, result.stdout + result.stderr
    assert report.read_text().splitlines()[-1] == "FAIL"
    assert "error:" in report.read_text()


# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

SPARE_LEF = """MACRO {name}
  CLASS {kind} ;
  SIZE {width} BY 0.27 ;
{pins}END {name}
"""
SPARE_MASTERS = {
    "SDFHx1_ASAP7_75t_L": ("CORE", 1.35, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT",
                                          "QN": "OUTPUT"}),
    "BUFx2_ASAP7_75t_L": ("CORE", 0.27, {"A": "INPUT", "Y": "OUTPUT"}),
    "ICGx1_ASAP7_75t_L": ("CORE", 0.972, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "NAND2x1_ASAP7_75t_L": ("CORE", 0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_L": ("CORE TIELOW", 0.162, {"L": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_L": ("CORE TIEHIGH", 0.162, {"H": "OUTPUT"}),
    "DFFHQNx1_ASAP7_75t_L": ("CORE", 1.08, {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
}
SPARE_DEF = """VERSION 5.8 ;
DESIGN cgp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clkbuf BUFx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - clock_gate ICGx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_regs.first SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_regs.second SDFHx1_ASAP7_75t_L + PLACED ( 14000 0 ) N ;
    - u_regs.gated SDFHx1_ASAP7_75t_L + PLACED ( {gated_x} 0 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - spare_00_tie_source TIELOx1_ASAP7_75t_L + PLACED ( 13500 0 ) N ;
END COMPONENTS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK ;
    - leaf ( clkbuf Y ) ( u_regs.first CLK ) ( u_regs.second CLK ) ( spare_00_flop_0 CLK )
      ( clock_gate CLK ) + USE CLOCK ;
    - gated_leaf ( clock_gate GCLK ) ( u_regs.gated CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_regs.first SE ) ( u_regs.second SE ) ( u_regs.gated SE )
      ( spare_00_flop_0 SE ) ( clock_gate SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in[0] ) ( u_regs.first SI ) + USE SIGNAL ;
    - first_q ( u_regs.first QN ) ( spare_00_flop_0 SI ) ( u_regs.second D ) + USE SIGNAL ;
    - spare_q ( spare_00_flop_0 QN ) ( u_regs.second SI ) + USE SIGNAL ;
    - second_q ( u_regs.second QN ) ( u_regs.gated SI ) ( u_regs.first D ) ( u_regs.gated D ) + USE SIGNAL ;
    - gated_q ( u_regs.gated QN ) ( PIN scan_out[0] ) ( clock_gate ENA ) + USE SIGNAL ;
    - tie ( spare_00_tie_source L ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B )
      ( spare_00_flop_0 D ) + USE SIGNAL ;
    - nand_y ( spare_00_nand2_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""
SPARE_FAULTS = {
    "untied_input": [("( spare_00_nand2_0 B )\n", "\n"), ("( u_regs.second D )", "( u_regs.second D ) "
                                                                                "( spare_00_nand2_0 B )")],
    "gated_clock": [("( spare_00_flop_0 CLK )", ""), ("( u_regs.gated CLK )", "( u_regs.gated CLK ) "
                                                                            "( spare_00_flop_0 CLK )")],
    "driving_output": [("( spare_00_nand2_0 Y )", "( spare_00_nand2_0 Y ) ( clock_gate ENA )"),
                       ("( PIN scan_out[0] ) ( clock_gate ENA )", "( PIN scan_out[0] )")],
    "missing_cell": [("    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 11000 0 ) N ;\n", "")],
    "far_register": [("{gated_x}", "60000")],
    "unstitched_flop": [("( spare_00_flop_0 SI ) ", ""), ("( spare_00_flop_0 D )", "( spare_00_flop_0 D ) "
                                                                                 "( spare_00_flop_0 SI )")],
    "wrong_clock": [("( PIN clk )", "( PIN hclk )")],
    "looped_flop": [("( spare_00_flop_0 SI ) ", ""), ("( spare_00_flop_0 QN ) ( u_regs.second SI )",
                                                      "( spare_00_flop_0 QN ) ( u_regs.second SI ) "
                                                      "( spare_00_flop_0 SI )")],
}


# Revision cells reading 0x12, each through a buffer to its read_data flop
REVISION = 0x12


def revision_text():
    components = ""
    nets = ""
    clocks = ""
    for bit in range(8):
        stem = f"u_regs.g_revision\\[{bit}\\].u_cell"
        flop = f"u_regs.read_data\\[{bit}\\]$_DFFE_PP_"
        x = 20000 + 1000 * bit
        components += (f"    - {stem}.u_high TIEHIx1_ASAP7_75t_L + FIXED ( {x} 2160 ) N ;\n"
                       f"    - {stem}.u_low TIELOx1_ASAP7_75t_L + FIXED ( {x + 162} 2160 ) N ;\n"
                       f"    - read_buffer_{bit} BUFx2_ASAP7_75t_L + PLACED ( {x} 1080 ) N ;\n"
                       f"    - {flop} DFFHQNx1_ASAP7_75t_L + PLACED ( {5000 + 1500 * bit} 1080 ) N ;\n")
        source = f"( {stem}.u_high H )" if REVISION >> bit & 1 else f"( {stem}.u_low L )"
        nets += (f"    - revision_{bit} {source} ( read_buffer_{bit} A ) + USE SIGNAL ;\n"
                 f"    - read_next_{bit} ( read_buffer_{bit} Y ) ( {flop} D ) + USE SIGNAL ;\n")
        clocks += f" ( {flop} CLK )"
    nets += f"    - read_leaf ( PIN clk ){clocks} + USE CLOCK ;\n"
    return components, nets


def chain_record(flops):
    return (f"chain  0  {flops:5d} flops  first u_regs.first  last u_regs.gated\n"
            "synchronizer first stages: 0, none at a chain end\n")


def write_spares(folder, faults=(), record=chain_record(4)):
    import json
    lef = folder / "lef"
    lef.mkdir(parents=True)
    text = ""
    for name, (kind, width, pins) in SPARE_MASTERS.items():
        pin_text = "".join(f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n"
                           for pin, direction in pins.items())
        text += SPARE_LEF.format(name=name, kind=kind, width=width, pins=pin_text)
    (lef / "asap7sc7p5t_spares.lef").write_text(text + "END LIBRARY\n")

    components, nets = revision_text()
    layout = SPARE_DEF.replace("END COMPONENTS", components + "END COMPONENTS").replace("END NETS", nets + "END NETS")
    for old, new in faults:
        assert old in layout, old
        layout = layout.replace(old, new)
    (folder / "cgp.def").write_text(layout.replace("{gated_x}", "16000"))

    cells = [{"name": "spare_00_nand2_0", "master": "NAND2x1_ASAP7_75t_L", "kind": "gate"},
             {"name": "spare_00_flop_0", "master": "SDFHx1_ASAP7_75t_L", "kind": "flop", "clock": "clk"},
             {"name": "spare_00_tie_source", "master": "TIELOx1_ASAP7_75t_L", "kind": "source"}]
    plan = {"reach_um": 20.0, "clusters": [{"name": "spare_00", "unit": "regs", "x_um": 12.0, "y_um": 0.135,
                                            "cells": cells}]}
    (folder / "plan.json").write_text(json.dumps(plan))
    (folder / "chains.txt").write_text(record)


def run_spares(folder, revision=REVISION, used=None):
    arguments = ["--used", used] if used else []
    return run("check_spares.py", "--def", folder / "cgp.def", "--plan", folder / "plan.json",
               "--chains", folder / "chains.txt", "--revision", hex(revision), *arguments,
               "--lef-dir", folder / "lef", "--report", folder / "report.txt")


def test_spares_good(tmp_path):
    import re
    write_spares(tmp_path)
    result = run_spares(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"spare cells found\s+3\s+3\n", result.stdout), result.stdout


@pytest.mark.parametrize("fault", sorted(SPARE_FAULTS))
def test_spares_bad(tmp_path, fault):
    write_spares(tmp_path, SPARE_FAULTS[fault])
    result = run_spares(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "miss:" in result.stdout


def test_spares_missing_input(tmp_path):
    write_spares(tmp_path)
    (tmp_path / "plan.json").unlink()
    result = run_spares(tmp_path)
    assert result.returncode == 1
    assert "error: no plan" in result.stdout


# ----------------------------------------------------------------------
# Spare chains, spread and revision cells
# ----------------------------------------------------------------------

def revision_pin(bit, half):
    return f"( u_regs.g_revision\\[{bit}\\].u_cell.u_{half} {'H' if half == 'high' else 'L'} )"


OFF_CHAIN = [("( u_regs.first QN ) ( spare_00_flop_0 SI )",
              "( u_regs.first QN ) ( spare_00_flop_0 SI ) ( u_regs.second SI )"),
             ("( spare_00_flop_0 QN ) ( u_regs.second SI )", "( spare_00_flop_0 QN )")]
HCLK_CHAIN = [("( clkbuf Y ) ( u_regs.first CLK ) ( u_regs.second CLK ) ( spare_00_flop_0 CLK )\n"
               "      ( clock_gate CLK )", "( clkbuf Y ) ( spare_00_flop_0 CLK )"),
              ("END NETS", "    - hleaf ( PIN hclk ) ( u_regs.first CLK ) ( u_regs.second CLK ) "
                           "( clock_gate CLK ) + USE CLOCK ;\nEND NETS")]

# Fault, record of the chain and the item that must fail
SPARE_NEW_FAULTS = {
    "flop_off_chain": (OFF_CHAIN, chain_record(3), "flop not in a chain of the record"),
    "flop_left_out_of_record": ([], chain_record(3), "chain differs from its record"),
    "flop_in_hclk_chain": (HCLK_CHAIN, chain_record(4), "flop in a chain of another clock"),
    "flop_with_extra_load": ([("( spare_00_flop_0 QN ) ( u_regs.second SI )",
                               "( spare_00_flop_0 QN ) ( u_regs.second SI ) ( u_regs.gated SI )"),
                              ("( u_regs.second QN ) ( u_regs.gated SI )", "( u_regs.second QN )")],
                             chain_record(3), "flop QN not on the next SI alone"),
    "cell_far_from_centroid": ([("PLACED ( 11000 0 )", "PLACED ( 30000 0 )")], chain_record(4),
                               "spare cell far from its centroid"),
    "revision_apart": ([("FIXED ( 23162 2160 )", "FIXED ( 23216 2160 )")], chain_record(4),
                       "revision pair not abutting in one row"),
    "revision_other_row": ([("FIXED ( 23162 2160 )", "FIXED ( 23162 2430 )")], chain_record(4),
                           "revision pair not abutting in one row"),
    "revision_wrong_half": ([(revision_pin(2, "low"), revision_pin(2, "high"))], chain_record(4),
                            "revision bit on the wrong tie cell"),
    "revision_both_halves": ([(revision_pin(4, "high"), revision_pin(4, "high") + " " + revision_pin(4, "low"))],
                             chain_record(4), "revision pair without exactly one output connected"),
    "revision_cell_missing": ([("    - u_regs.g_revision\\[5\\].u_cell.u_high TIEHIx1_ASAP7_75t_L "
                                "+ FIXED ( 25000 2160 ) N ;\n", "")], chain_record(4), "revision cell missing"),
    "revision_cone_cut": ([("( u_regs.read_data\\[6\\]$_DFFE_PP_ D )", "")], chain_record(4),
                          "revision net not reaching its read_data D"),
    "revision_cone_crossed": ([("( read_buffer_0 A )", "( read_buffer_0 A ) ( read_buffer_1 A )")],
                              chain_record(4), "revision net reaching another read_data bit"),
}


def test_spares_chain_and_revision_good(tmp_path):
    import re
    write_spares(tmp_path)
    result = run_spares(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"spare flops linked in a chain of their clock\s+1\s+1\n", result.stdout), result.stdout
    assert re.search(r"revision cells\s+16\s+16\n", result.stdout), result.stdout
    assert re.search(r"revision read from the connected cells\s+0x12\s+0x12\n", result.stdout), result.stdout


@pytest.mark.parametrize("fault", sorted(SPARE_NEW_FAULTS))
def test_spares_chain_and_revision_bad(tmp_path, fault):
    faults, record, item = SPARE_NEW_FAULTS[fault]
    write_spares(tmp_path, faults, record)
    result = run_spares(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"miss: {item}:" in result.stdout, result.stdout


@pytest.mark.parametrize("dropped, message", [
    ("--chains", "error: no chain record given"),
    ("--revision", "error: no revision given"),
])
def test_spares_missing_option(tmp_path, dropped, message):
    write_spares(tmp_path)
    arguments = ["--def", tmp_path / "cgp.def", "--plan", tmp_path / "plan.json",
                 "--chains", tmp_path / "chains.txt", "--revision", hex(REVISION), "--lef-dir", tmp_path / "lef"]
    index = arguments.index(dropped)
    del arguments[index:index + 2]
    result = run("check_spares.py", *arguments, "--report", tmp_path / "report.txt")
    assert result.returncode == 1
    assert message in result.stdout
    assert (tmp_path / "report.txt").read_text().splitlines()[-1] == "FAIL"


def test_spares_missing_chain_record(tmp_path):
    write_spares(tmp_path)
    (tmp_path / "chains.txt").unlink()
    result = run_spares(tmp_path)
    assert result.returncode == 1
    assert "error: no chain record" in result.stdout


# ----------------------------------------------------------------------
# Spares used by a metal change
# ----------------------------------------------------------------------

# NAND2 on first_q with B left on the tie net, driving the gated D
NAND_INPUT = [("( spare_00_tie_source L ) ( spare_00_nand2_0 A )", "( spare_00_tie_source L )"),
              ("( u_regs.second D )", "( u_regs.second D ) ( spare_00_nand2_0 A )")]
NAND_OUTPUT = [("( u_regs.first D ) ( u_regs.gated D )", "( u_regs.first D )"),
               ("( spare_00_nand2_0 Y )", "( spare_00_nand2_0 Y ) ( u_regs.gated D )")]
# Flop on second_q, driving the clock gate enable besides its scan link
FLOP_USE = [("\n      ( spare_00_flop_0 D ) + USE SIGNAL", " + USE SIGNAL"),
            ("( u_regs.second QN ) ( u_regs.gated SI )", "( u_regs.second QN ) ( u_regs.gated SI ) "
                                                         "( spare_00_flop_0 D )"),
            ("( PIN scan_out[0] ) ( clock_gate ENA )", "( PIN scan_out[0] )"),
            ("( spare_00_flop_0 QN ) ( u_regs.second SI )", "( spare_00_flop_0 QN ) ( u_regs.second SI ) "
                                                            "( clock_gate ENA )")]
# Bit 0 read from u_high, with u_low left on a net without loads
REVISION_13 = [(revision_pin(0, "low"), revision_pin(0, "high")),
               ("END NETS", f"    - revision_0_low {revision_pin(0, 'low')} + USE SIGNAL ;\nEND NETS")]
USED_LAYOUT = NAND_INPUT + NAND_OUTPUT + FLOP_USE + REVISION_13

USED_NAND = "used_spare spare_00_nand2_0 NAND2x1_ASAP7_75t_L nand2 nand_y 1.62\n"
USED_FLOP = "used_spare spare_00_flop_0 SDFHx1_ASAP7_75t_L flop spare_q 0.81\n"
USED_OTHER = ("rewired spare_00_nand2_0/A tie first_q\n"
              "rerouted_net nand_y\n"
              "revision_bit 0 0 1\n"
              "added_cell eco13_0 INVx1_ASAP7_75t_L\n")

# Layout, record, chain record, revision and the item that must fail
USED_FAULTS = {
    "used_open_output": (NAND_INPUT + FLOP_USE + REVISION_13, USED_NAND + USED_FLOP, chain_record(4), 0x13,
                         "used spare output without a load"),
    "unrecorded_use": (USED_LAYOUT, USED_FLOP, chain_record(4), 0x13, "spare used without a used_spare line"),
    "used_not_in_plan": (USED_LAYOUT, USED_NAND + USED_FLOP + "used_spare spare_01_inv_0 INVx1_ASAP7_75t_L inv "
                                                              "spare_01_y 2.43\n",
                         chain_record(4), 0x13, "used spare not in the plan"),
    "revision_bit_on_low": (NAND_INPUT + NAND_OUTPUT + FLOP_USE, USED_NAND + USED_FLOP, chain_record(4), 0x13,
                            "revision bit on the wrong tie cell"),
    "used_flop_off_chain": (USED_LAYOUT + OFF_CHAIN, USED_NAND + USED_FLOP, chain_record(3), 0x13,
                            "flop not in a chain of the record"),
}


def test_spares_used_good(tmp_path):
    import re
    write_spares(tmp_path, USED_LAYOUT)
    (tmp_path / "changes.txt").write_text(USED_NAND + USED_FLOP + USED_OTHER)
    result = run_spares(tmp_path, 0x13, tmp_path / "changes.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"spare cells recorded as used\s+2\s+\n", result.stdout), result.stdout
    assert re.search(r"spare flops linked in a chain of their clock\s+1\s+1\n", result.stdout), result.stdout
    assert re.search(r"revision read from the connected cells\s+0x13\s+0x13\n", result.stdout), result.stdout
    assert re.search(r"spare_00_nand2_0 +NAND2x1_ASAP7_75t_L +nand2 +1 +1.62 +nand_y\n", result.stdout), result.stdout


@pytest.mark.parametrize("fault", sorted(USED_FAULTS))
def test_spares_used_bad(tmp_path, fault):
    faults, changes, record, revision, item = USED_FAULTS[fault]
    write_spares(tmp_path, faults, record)
    (tmp_path / "changes.txt").write_text(changes + USED_OTHER)
    result = run_spares(tmp_path, revision, tmp_path / "changes.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"miss: {item}:" in result.stdout, result.stdout


def test_spares_used_without_record(tmp_path):
    write_spares(tmp_path, USED_LAYOUT)
    result = run_spares(tmp_path, 0x13, tmp_path / "changes.txt")
    assert result.returncode == 1
    assert "error: no change record" in result.stdout


# ----------------------------------------------------------------------
# One slot for two releases
# ----------------------------------------------------------------------

SLOT_DEF = """VERSION 5.8 ;
DESIGN cgp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 543888 110160 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 144 )
        + PLACED ( 268044 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 144 )
        + PLACED ( 267948 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2000 0 ) ( 2000 110160 )
      NEW M8 800 + SHAPE STRIPE ( 0 5000 ) ( 543888 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 6000 0 ) ( 6000 110160 ) ;
END SPECIALNETS
END DESIGN
"""

SLOT_LEF = """MACRO cgp
  CLASS BLOCK ;
  SIZE 543.888 BY 110.16 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END cgp
"""

SLOT_CLK = """    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 144 )
        + PLACED ( 268044 42 ) N ;
"""

SLOT_RST = """    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 144 )
        + PLACED ( 267948 42 ) N ;
"""

# Edits of the second release's DEF or LEF, and the item that must fail
SLOT_FAULTS = {
    "pin_moved": ("def", "PLACED ( 268044 42 )", "PLACED ( 268236 42 )", "pins"),
    "pin_layer": ("def", "+ LAYER M5 ( -36 0 ) ( 36 144 )\n        + PLACED ( 268044",
                  "+ LAYER M4 ( -36 0 ) ( 36 144 )\n        + PLACED ( 268044", "pins"),
    "pin_order": ("def", SLOT_CLK + SLOT_RST, SLOT_RST + SLOT_CLK, "pins"),
    "outline": ("def", "( 543888 110160 )", "( 543888 110376 )", "outline"),
    "strap_moved": ("def", "( 6000 0 ) ( 6000 110160 )", "( 6144 0 ) ( 6144 110160 )", "straps"),
    "strap_width": ("def", "NEW M8 800", "NEW M8 720", "straps"),
    "lef_line": ("lef", "SIZE 543.888 BY 110.16 ;", "SIZE 543.888 BY 110.376 ;", "abstract"),
}


def run_slot(folder, new_def=None, new_lef=None):
    (folder / "old.def").write_text(SLOT_DEF)
    (folder / "old.lef").write_text(SLOT_LEF)
    (folder / "new.def").write_text(SLOT_DEF if new_def is None else new_def)
    (folder / "new.lef").write_text(SLOT_LEF if new_lef is None else new_lef)
    return run("check_slot.py", "--def", folder / "old.def", folder / "new.def",
               "--lef", folder / "old.lef", folder / "new.lef", "--report", folder / "report.txt")


def test_slot_good(tmp_path):
    result = run_slot(tmp_path, SLOT_DEF.replace("PLACED", "FIXED"),
                      "\n".join(reversed(SLOT_LEF.splitlines())) + "\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "PASS"


@pytest.mark.parametrize("fault", sorted(SLOT_FAULTS))
def test_slot_bad(tmp_path, fault):
    kind, old, new, item = SLOT_FAULTS[fault]
    source = SLOT_DEF if kind == "def" else SLOT_LEF
    assert source.count(old) == 1, old
    edited = source.replace(old, new)
    result = run_slot(tmp_path, edited if kind == "def" else None, edited if kind == "lef" else None)
    assert result.returncode == 1, result.stdout + result.stderr
    rows = [line for line in result.stdout.splitlines() if line.startswith(item + " ")]
    assert rows and rows[0].endswith("FAIL"), result.stdout


def test_slot_missing_section(tmp_path):
    layout = SLOT_DEF.split("SPECIALNETS 2 ;")[0] + "END DESIGN\n"
    result = run_slot(tmp_path, layout)
    assert result.returncode == 1
    assert "error:" in result.stdout and "no SPECIALNETS" in result.stdout
