# ----------------------------------------------------------------------
# test_power_report.py
# Power breakdown on a hand-written sign-off run
# ----------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import power_report  # noqa: E402

MACRO = "u_table.gen_bank[0].gen_way[0].u_low.u_macro"

LEF = """MACRO BUFx2_ASAP7_75t_L
  SIZE 1 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO ICGx1_ASAP7_75t_L
  SIZE 2 BY 0.5 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  SIZE 3 BY 0.5 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  SIZE 0.5 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_SL
MACRO AND2x2_ASAP7_75t_R
  SIZE 1 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
MACRO DECAPx1_ASAP7_75t_L
  SIZE 1 BY 0.5 ;
END DECAPx1_ASAP7_75t_L
MACRO fakeram_256x64
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
  END ce_in
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
  END rd_out[1]
END fakeram_256x64
"""

NETLIST = r"""module cgp (clk, en, d, q);
 input clk;
 input en;
 input [1:0] d;
 output q;
 wire gclk;

 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_L clkbuf_macro_0 (.A(clknet_0_clk),
    .Y(clknet_macro_0));
 ICGx1_ASAP7_75t_L \u_core.u_gate.u_cell  (.ENA(en),
    .SE(1'b0),
    .CLK(clknet_0_clk),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_L clkbuf_1_gclk (.A(gclk),
    .Y(clknet_1_gclk));
 SDFHx1_ASAP7_75t_L \u_core.value[0]$_DFF_P_  (.CLK(clknet_1_gclk),
    .D(_001_),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q0));
 SDFHx1_ASAP7_75t_L \u_core.value[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d[1]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q1));
 SDFHx1_ASAP7_75t_L \u_table.valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_002_),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q2));
 INVx1_ASAP7_75t_SL _003_ (.A(d[0]),
    .Y(_001_));
 AND2x2_ASAP7_75t_R _004_ (.A(rd0),
    .B(q2),
    .Y(_002_));
 INVx1_ASAP7_75t_SL _005_ (.A(q1),
    .Y(q));
 fakeram_256x64 \u_table.gen_bank[0].gen_way[0].u_low.u_macro  (.clk(clknet_macro_0),
    .ce_in(q0),
    .rd_out({rd1,
    rd0}));
 DECAPx1_ASAP7_75t_L FILLER_0_1 ();
endmodule
"""

# Power in W: internal, switching, leakage, total
INSTANCES = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_L", 1e-6, 2e-6, 0.0, 3e-6),
    ("clkbuf_macro_0", "BUFx2_ASAP7_75t_L", 0.5e-6, 0.5e-6, 0.0, 1e-6),
    ("u_core.u_gate.u_cell", "ICGx1_ASAP7_75t_L", 1e-6, 0.0, 0.0, 1e-6),
    ("clkbuf_1_gclk", "BUFx2_ASAP7_75t_L", 1e-6, 1e-6, 0.0, 2e-6),
    ("u_core.value[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 2e-6, 0.0, 0.0, 2e-6),
    ("u_core.value[1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 4e-6, 0.0, 0.0, 4e-6),
    ("u_table.valid$_DFF_P_", "SDFHx1_ASAP7_75t_L", 4e-6, 0.0, 0.0, 4e-6),
    ("_003_", "INVx1_ASAP7_75t_SL", 0.0, 1e-6, 1e-6, 2e-6),
    ("_004_", "AND2x2_ASAP7_75t_R", 0.0, 2e-6, 1e-6, 3e-6),
    ("_005_", "INVx1_ASAP7_75t_SL", 0.0, 1e-6, 0.0, 1e-6),
    (MACRO, "fakeram_256x64", 3e-3, 1e-5, 1e-4, 3.11e-3),
    ("FILLER_0_1", "DECAPx1_ASAP7_75t_L", 0.0, 0.0, 0.0, 0.0),
]

FIGURES = {
    "power_mw": 4.633,
    "internal_power_mw": 3.0135,
    "switching_power_mw": 0.0175,
    "leakage_power_mw": 0.102,
    "clock_power_mw": 0.007,
    "sequential_power_mw": 0.010,
    "combinational_power_mw": 0.006,
    "macro_power_mw": 4.61,
    "workload_ns": 100.0,
    "cell_area_um2": 8.0,
}

ESCAPED = MACRO.replace("[", "\\[").replace("]", "\\]")
ACTIVITY = f"""set "::so::activity(clk)" {{2.5e+09 0.5}}
set "::so::activity({ESCAPED}.ce_in)" {{1e+08 0.25}}
set "::so::activity({ESCAPED}.clk)" {{2.5e+09 0.5}}
foreach {{objects setter}} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {{
    foreach object $objects {{
        set name [string map {{\\\\ {{}} / .}} [get_full_name $object]]
        if {{[info exists ::so::activity($name)]}} {{ $setter $object {{*}}$::so::activity($name) }}
    }}
}}
"""


@pytest.fixture
def run(tmp_path):
    power = tmp_path / "signoff" / "cgp_test"
    (power / "power").mkdir(parents=True)
    (power / "activity").mkdir()
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += ["\t".join(map(str, row)) for row in INSTANCES]
    (power / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (power / "activity" / "activity.tcl").write_text(ACTIVITY)
    (power / "report.json").write_text(json.dumps({"name": "cgp_test", "figures": FIGURES}))
    (tmp_path / "lef").mkdir()
    (tmp_path / "lef" / "cells.lef").write_text(LEF)
    (tmp_path / "cgp.v").write_text(NETLIST)
    (tmp_path / "config").mkdir()
    (tmp_path / "config" / "cgp_test.toml").write_text('include = ["config/cgp_test.limits.toml"]\n')
    (tmp_path / "config" / "cgp_test.limits.toml").write_text("[power]\nmacro_mw = { fakeram_256x64 = 1.5 }\n")
    return tmp_path


def arguments(folder):
    return ["--power", folder / "signoff" / "cgp_test", "--netlist", folder / "cgp.v",
            "--lef-dir", folder / "lef", "--config", folder / "config" / "cgp_test.toml"]


def command(folder, *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_report.py"),
                           *map(str, arguments(folder)), *map(str, extra)], capture_output=True, text=True)


# ----------------------------------------------------------------------
# Good run
# ----------------------------------------------------------------------

def test_breakdown(run):
    result = power_report.analyse(run / "signoff" / "cgp_test", run / "cgp.v", [run / "lef"],
                                  run / "config" / "cgp_test.toml")

    for name, value in result["groups"].items():
        assert value == pytest.approx(FIGURES[name])
    assert result["cell_sum"][0] == 11
    assert result["cell_sum"][4] == pytest.approx(0.023)
    assert result["by_class"]["macro"][1:] == pytest.approx([3.0, 0.01, 0.1, 3.11])
    assert result["adder_mw"] == pytest.approx(1.5)

    assert result["registers"]["u_core"] == pytest.approx([2, 1, 0.006])
    assert result["registers"]["u_table"] == pytest.approx([1, 0, 0.004])

    assert result["logic"]["(top)"][:2] == pytest.approx([3, 0.006])
    assert result["logic"]["u_core"][2:] == pytest.approx([1, 0.002])
    assert result["logic"]["u_table"][2:] == pytest.approx([1, 0.003])
    assert result["logic"]["(ports)"][2:] == pytest.approx([1, 0.001])

    assert result["flavours"]["LVT"] == pytest.approx([7, 7.0, 0.0])
    assert result["flavours"]["RVT"] == pytest.approx([1, 0.5, 0.001])
    assert result["flavours"]["SLVT"] == pytest.approx([2, 0.5, 0.001])
    assert result["flavours"]["macro"] == pytest.approx([1, 200.0, 0.1])
    assert result["physical"] == 1

    [macro] = result["macros"]
    assert macro["groups"] == ("u_table bank 0 way 0", "u_table bank 0")
    assert macro["enable_duty"] == pytest.approx(0.25)
    assert macro["clock_rate"] == pytest.approx(2.5e9)
    assert macro["gate"] is None
    assert macro["adder"] == pytest.approx(1.5)


def test_report_text(run):
    result = command(run, "--report", run / "power.txt")
    assert result.returncode == 0, result.stderr
    assert "1 of 3 registers (33.3 %) are behind a clock gate." in result.stdout
    assert "SLVT is 20.0 % of the standard cells by count and 6.2 % by area." in result.stdout
    assert "which leaves 0.000 mW" in result.stdout
    assert (run / "power.txt").read_text() == result.stdout


# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

def bad_line(folder):
    path = folder / "signoff" / "cgp_test" / "power" / "instances.tsv"
    path.write_text(path.read_text().replace("clkbuf_1_gclk\tBUFx2_ASAP7_75t_L\t1e-06",
                                             "clkbuf_1_gclk\tBUFx2_ASAP7_75t_L\tnan_w"))


def short_line(folder):
    path = folder / "signoff" / "cgp_test" / "power" / "instances.tsv"
    path.write_text(path.read_text() + "clkbuf_2_gclk\tBUFx2_ASAP7_75t_L\t1e-06\n")


def missing_column(folder):
    path = folder / "signoff" / "cgp_test" / "power" / "instances.tsv"
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    path.write_text("".join("\t".join(row[:3] + row[4:]) + "\n" for row in rows))


def missing_figure(folder):
    path = folder / "signoff" / "cgp_test" / "report.json"
    figures = dict(FIGURES)
    del figures["macro_power_mw"]
    path.write_text(json.dumps({"figures": figures}))


def bad_activity(folder):
    path = folder / "signoff" / "cgp_test" / "activity" / "activity.tcl"
    path.write_text(path.read_text().replace("{1e+08 0.25}", "{1e+08}"))


def missing_activity(folder):
    path = folder / "signoff" / "cgp_test" / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "ce_in" not in line))


def missing_netlist(folder):
    (folder / "cgp.v").unlink()


def foreign_netlist(folder):
    path = folder / "cgp.v"
    path.write_text(path.read_text().replace(r"\u_table.valid$_DFF_P_", r"\u_table.ready$_DFF_P_"))


def broken_netlist(folder):
    path = folder / "cgp.v"
    path.write_text(path.read_text().replace(".Y(_002_));", ".Y(_002_);"))


@pytest.mark.parametrize("damage, message", [
    (bad_line, "line 5: a power column is not a number"),
    (short_line, "line 14: 3 fields"),
    (missing_column, "no column switching_w"),
    (missing_figure, "figure macro_power_mw is missing"),
    (bad_activity, "activity.tcl line 2: cannot parse"),
    (missing_activity, "no activity for u_table"),
    (missing_netlist, "cgp.v"),
    (foreign_netlist, "no SDFHx1_ASAP7_75t_L u_table.valid$_DFF_P_"),
    (broken_netlist, "cannot parse the statement AND2x2_ASAP7_75t_R _004_"),
])
def test_bad_input(run, damage, message):
    damage(run)
    result = command(run)
    assert result.returncode == 1
    assert result.stderr.startswith("error: ")
    assert message in result.stderr
    assert result.stdout == ""
