# ----------------------------------------------------------------------
# test_check_views.py
# Faulty copies of the hand-off views fail their check
# ----------------------------------------------------------------------

# Each case doctors a copy of the committed views in a temporary folder
# and runs scripts/check_views.py on it. On the views of the R24 layout,
# the case with the raised l2_valid arc printed
#   cgp_ss     l2_*     c2q       51  l2_valid           866.1  -330.7   535.4  408.565   -126.9
#              1 over the bar: l2_valid
# and ended in FAIL with exit 1. Each other case asserts its own message.

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
VIEWS = ROOT / "views"
CHECK = ROOT / "scripts" / "check_views.py"


def run_check(folder, libraries=("cgp_ss.lib", "cgp_ff.lib")):
    command = [sys.executable, str(CHECK), "--lef", str(folder / "cgp.lef"),
               "--report", str(folder / "views.txt")]
    for library in libraries:
        command += ["--liberty", str(folder / library)]
    run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return run.returncode, run.stdout + run.stderr


@pytest.fixture
def views(tmp_path):
    for name in ("cgp.lef", "cgp_ss.lib", "cgp_ff.lib"):
        shutil.copy(VIEWS / name, tmp_path / name)
    return tmp_path


def pin_block(text, port):
    start = text.index(f'pin("{port}") {{')
    end = text.index("\n    pin(", start + 1)
    return start, end


def test_committed_views_pass(views):
    code, output = run_check(views)
    assert code == 0, output
    assert output.rstrip().endswith("PASS")


def test_arc_over_budget(views):
    path = views / "cgp_ss.lib"
    text = path.read_text()
    start, end = pin_block(text, "l2_valid")
    block = text[start:end]
    groups = block.split("timing() {")
    # The late arc is the rising_edge group without an sdf_cond
    late = next(index for index, group in enumerate(groups)
                if "timing_type : rising_edge;" in group and "sdf_cond" not in group)

    def raise_values(match):
        raised = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + 400:.2f}", match.group(2))
        return match.group(1) + raised + match.group(3)

    groups[late] = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", raise_values,
                          groups[late], flags=re.DOTALL)
    path.write_text(text[:start] + "timing() {".join(groups) + text[end:])
    code, output = run_check(views)
    assert code == 1, output
    assert "over the bar: l2_valid" in output


def test_port_without_arc(views):
    path = views / "cgp_ff.lib"
    text = path.read_text()
    start, end = pin_block(text, "miss_valid")
    block = text[start:end].replace("timing_type : setup_rising;", "timing_type : non_seq_setup_rising;")
    path.write_text(text[:start] + block + text[end:])
    code, output = run_check(views)
    assert code == 1, output
    assert "without an arc or budget: miss_valid" in output


def test_missing_view(views):
    (views / "cgp_ff.lib").unlink()
    code, output = run_check(views)
    assert code == 1, output
    assert "no Liberty file" in output


def test_unparsed_liberty(views):
    path = views / "cgp_ss.lib"
    text = path.read_text()
    path.write_text(text[: len(text) // 2])
    code, output = run_check(views)
    assert code == 1, output
    assert "error:" in output


def test_abstract_without_m8_pins(views):
    path = views / "cgp.lef"
    text = path.read_text()
    text = re.sub(r"      LAYER M8 ;\n(        RECT [^\n]*\n)+", "", text)
    path.write_text(text)
    code, output = run_check(views)
    assert code == 1, output
    assert "VDD lacks pin shapes on M8 or M9" in output


def test_abstract_blocking_m9(views):
    path = views / "cgp.lef"
    text = path.read_text()
    text = text.replace("    LAYER M7 ;\n", "    LAYER M9 ;\n     RECT  0 0 1 1 ;\n    LAYER M7 ;\n", 1)
    path.write_text(text)
    code, output = run_check(views)
    assert code == 1, output
    assert "obstructions on supply pin layers: M9" in output


def test_missing_tool(views, monkeypatch):
    monkeypatch.setenv("PATH", "/nonexistent")
    code, output = run_check(views)
    assert code == 1, output
    assert "tclsh" in output
