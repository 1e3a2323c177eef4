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
