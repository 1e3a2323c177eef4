# ----------------------------------------------------------------------
# test_gates.py
# Clock gate check on written simulation outputs
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_gates  # noqa: E402
from report import CheckError  # noqa: E402

CYCLES = 2591
TABLE_EDGES = 276
FILTER_EDGES = 900
FIRST_TABLE = check_gates.TABLE_MACROS[0]
FIRST_FILTER = check_gates.FILTER_MACROS[0]


def good_counts():
    counts = {name: (TABLE_EDGES, TABLE_EDGES, 0, 0) for name in check_gates.TABLE_MACROS}
    counts.update({name: (FILTER_EDGES, FILTER_EDGES, 0, 0) for name in check_gates.FILTER_MACROS})
    return counts


def simulation_output(counts, verdict="BENCH PASS", cycles=CYCLES):
    lines = ["case workload: 1269 requests, peak 14 outstanding", verdict,
             "- cgp_tb.sv:174: Verilog $finish"]
    if cycles is not None:
        lines.append(f"GATES cycles {cycles}")
    lines += [f"GATES {name} {' '.join(map(str, values))}" for name, values in counts.items()]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, output, *arguments):
    log = tmp_path / "workload.log"
    log.write_text(output)
    report = tmp_path / "gates.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_gates.py"), "--sim-log", log,
                             "--report", report, *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, report.read_text() if report.exists() else ""


def macro_line(text, name):
    return next(line for line in text.splitlines() if line.startswith(name + " "))


# ----------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------

def test_good(tmp_path):
    code, text = run_check(tmp_path, simulation_output(good_counts()))
    assert code == 0, text
    assert text.rstrip().endswith("PASS")
    assert f"table         32  {32 * TABLE_EDGES:>8}  {32 * TABLE_EDGES:>8}        0       0        0" in text
    assert macro_line(text, FIRST_TABLE).split()[1:] == [str(TABLE_EDGES), str(TABLE_EDGES), "0", "0", "0", "pass"]


def test_filter_within_bound(tmp_path):
    counts = good_counts()
    counts[FIRST_FILTER] = (FILTER_EDGES + 3, FILTER_EDGES, 0, 3)
    code, text = run_check(tmp_path, simulation_output(counts), "--filter-extra", 3)
    assert code == 0, text
    assert macro_line(text, FIRST_FILTER).split()[1:] == [str(FILTER_EDGES + 3), str(FILTER_EDGES), "3", "0", "3",
                                                         "pass"]


# ----------------------------------------------------------------------
# Bad counts
# ----------------------------------------------------------------------

def test_table_gate_held_open(tmp_path):
    counts = good_counts()
    counts[FIRST_TABLE] = (CYCLES, TABLE_EDGES, 0, CYCLES - TABLE_EDGES)
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    assert "clocked without access" in macro_line(text, FIRST_TABLE)
    assert "miss: table: 1 of 32 macros fail" in text


@pytest.mark.parametrize("name, edges, enables", [
    (FIRST_TABLE, TABLE_EDGES - 1, TABLE_EDGES),
    (FIRST_FILTER, FILTER_EDGES - 1, FILTER_EDGES),
])
def test_access_on_gated_cycle(tmp_path, name, edges, enables):
    counts = good_counts()
    counts[name] = (edges, enables, 1, 0)
    code, text = run_check(tmp_path, simulation_output(counts), "--filter-extra", 5)
    assert code == 1
    assert "access on a gated cycle" in macro_line(text, name)


def test_table_enable_one_cycle_late(tmp_path):
    # Every access clocked a cycle late, so the totals still match
    counts = good_counts()
    counts[FIRST_TABLE] = (TABLE_EDGES, TABLE_EDGES, 40, 40)
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    line = macro_line(text, FIRST_TABLE)
    assert line.split()[1:6] == [str(TABLE_EDGES), str(TABLE_EDGES), "0", "40", "40"]
    assert "access on a gated cycle" in line
    assert "miss: table: 1 of 32 macros fail" in text


def test_table_surplus_with_equal_totals(tmp_path):
    counts = good_counts()
    counts[FIRST_TABLE] = (TABLE_EDGES, TABLE_EDGES, 0, 1)
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    assert "clocked without access" in macro_line(text, FIRST_TABLE)


def test_filter_lost_access_under_surplus(tmp_path):
    # Two extra edges make up for two lost accesses, so the totals are within the bound
    counts = good_counts()
    counts[FIRST_FILTER] = (FILTER_EDGES, FILTER_EDGES, 2, 2)
    code, text = run_check(tmp_path, simulation_output(counts), "--filter-extra", 5)
    assert code == 1
    assert "access on a gated cycle" in macro_line(text, FIRST_FILTER)
    assert "miss: filter: 1 of 4 macros fail" in text


@pytest.mark.parametrize("values, extra", [
    ((FILTER_EDGES + 1, FILTER_EDGES, 0, 1), 0),
    ((FILTER_EDGES + 2, FILTER_EDGES, 0, 4), 3),
])
def test_filter_over_bound(tmp_path, values, extra):
    counts = good_counts()
    counts[FIRST_FILTER] = values
    code, text = run_check(tmp_path, simulation_output(counts), "--filter-extra", extra)
    assert code == 1
    assert f"more than {extra} extra edges" in macro_line(text, FIRST_FILTER)


def test_table_never_accessed(tmp_path):
    counts = good_counts()
    counts[FIRST_TABLE] = (0, 0, 0, 0)
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    assert "never accessed" in macro_line(text, FIRST_TABLE)


def test_ungated_netlist(tmp_path):
    counts = {name: (CYCLES, enables, 0, CYCLES - enables) for name, (_, enables, _, _) in good_counts().items()}
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    assert "miss: table: 32 of 32 macros fail" in text
    assert "miss: filter: 4 of 4 macros fail" in text


# ----------------------------------------------------------------------
# Missing or broken output
# ----------------------------------------------------------------------

def test_missing_count_line(tmp_path):
    counts = good_counts()
    del counts[check_gates.TABLE_MACROS[-1]]
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    assert "no count line" in macro_line(text, check_gates.TABLE_MACROS[-1])


def test_missing_cycle_line(tmp_path):
    code, text = run_check(tmp_path, simulation_output(good_counts(), cycles=None))
    assert code == 1
    assert "error: no cycle count line" in text


def test_bench_fail(tmp_path):
    code, text = run_check(tmp_path, simulation_output(good_counts(), verdict="BENCH FAIL watchdog expired (1 errors)"))
    assert code == 1
    assert "bench verdict fail" in text


def test_crashed_run(tmp_path):
    output = "%Error: cgp_final.v:12: Verilog $stop\nAborting...\n"
    code, text = run_check(tmp_path, output)
    assert code == 1
    assert "error: no count lines" in text


def test_missing_log(tmp_path):
    report = tmp_path / "gates.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_gates.py"),
                             "--sim-log", tmp_path / "absent.log", "--report", report],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "error:" in report.read_text()


def test_old_format_log(tmp_path):
    counts = {name: values[:2] for name, values in good_counts().items()}
    code, text = run_check(tmp_path, simulation_output(counts))
    assert code == 1
    assert "error: count line without edges, ce, late and surplus" in text


def test_missing_netlist(tmp_path):
    report = tmp_path / "gates.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_gates.py"),
                             "--netlist", tmp_path / "absent.v", "--work", tmp_path / "work",
                             "--report", report], capture_output=True, text=True)
    assert result.returncode == 1
    assert "error: no netlist" in report.read_text()


@pytest.mark.parametrize("line", [
    f"GATES {FIRST_TABLE} 276",
    f"GATES {FIRST_TABLE} 276 276",
    f"GATES {FIRST_TABLE} 276 276 0",
    f"GATES {FIRST_TABLE} 276 276 0 0 0",
    f"GATES {FIRST_TABLE} 276 276 0 -1",
    "GATES u_table.gen_bank[4].gen_way[0].u_low.u_macro 276 276 0 0",
    f"GATES {FIRST_TABLE} 276 276 0 0",
    "GATES cycles 2591",
    "GATES cycles 2591 0",
])
def test_bad_count_lines(line):
    with pytest.raises(CheckError):
        check_gates.parse_counts(simulation_output(good_counts()) + line + "\n")


def test_parse_counts():
    cycles, counts = check_gates.parse_counts(simulation_output(good_counts()))
    assert cycles == CYCLES
    assert counts == good_counts()
