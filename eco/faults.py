#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Faults of the release 1.1 change, each put into a copy of the patched
# RTL, against which the patched testbench must fail
# ----------------------------------------------------------------------
#
# Each fault is one edit of the patched RTL, a way in which the per-thread
# prefetch enable could be built wrong. For each, the patched copy is
# copied, the edit is made (its text must occur exactly once), and the
# bench is built and run without its four-state smoke run. A fault that
# the bench passes is a miss and makes the script exit 1, as does an edit
# that does not apply or a bench that cannot be built. The unfaulted copy
# is run first and must pass.

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = "rtl/cgp_table.sv"
REGS = "rtl/cgp_regs.sv"
QUALIFY = "result_qualify <= selected_strong && cfg_prefetch_enable && cfg_thread_enable[stage3.thread];"

FAULTS = {
    # The thread's bit is not read: every thread's hits still qualify
    "bit_ignored": [(TABLE, QUALIFY,
                     "result_qualify <= selected_strong && cfg_prefetch_enable;")],
    # The next thread's bit qualifies the hit
    "thread_off_by_one": [(TABLE, "cfg_thread_enable[stage3.thread]",
                           "cfg_thread_enable[stage3.thread + 3'd1]")],
    # The bits are taken in reverse order
    "bits_reversed": [(REGS, "cfg_thread_enable   <= request_wdata[11:4];",
                       "cfg_thread_enable   <= {<<{request_wdata[11:4]}};")],
    # The field is sampled one core cycle after the write is performed
    "sampled_late": [(TABLE, QUALIFY,
                      "result_qualify <= selected_strong && cfg_prefetch_enable && thread_enable_late[stage3.thread];"),
                     (TABLE, "  always_ff @(posedge clk) begin\n    if (reset) begin\n      result_valid   <= 1'b0;",
                      "  logic [THREADS-1:0] thread_enable_late;\n"
                      "  always_ff @(posedge clk) thread_enable_late <= cfg_thread_enable;\n"
                      "  always_ff @(posedge clk) begin\n    if (reset) begin\n      result_valid   <= 1'b0;")],
    # Both enables are sampled one core cycle late, as if every CTRL write
    # were performed one edge after the edge that the specification gives
    "both_late": [(TABLE, QUALIFY,
                   "result_qualify <= selected_strong && prefetch_enable_late && thread_enable_late[stage3.thread];"),
                  (TABLE, "  always_ff @(posedge clk) begin\n    if (reset) begin\n      result_valid   <= 1'b0;",
                   "  logic [THREADS-1:0] thread_enable_late;\n"
                   "  logic prefetch_enable_late;\n"
                   "  always_ff @(posedge clk) thread_enable_late <= cfg_thread_enable;\n"
                   "  always_ff @(posedge clk) prefetch_enable_late <= cfg_prefetch_enable;\n"
                   "  always_ff @(posedge clk) begin\n    if (reset) begin\n      result_valid   <= 1'b0;")],
    # Both enables are sampled two core cycles late, so that a write appears
    # after the fourth core edge that the specification allows
    "both_late_two": [(TABLE, QUALIFY,
                       "result_qualify <= selected_strong && prefetch_enable_late[1] && thread_enable_late[1][stage3.thread];"),
                      (TABLE, "  always_ff @(posedge clk) begin\n    if (reset) begin\n      result_valid   <= 1'b0;",
                       "  logic [1:0][THREADS-1:0] thread_enable_late;\n"
                       "  logic [1:0] prefetch_enable_late;\n"
                       "  always_ff @(posedge clk) thread_enable_late <= {thread_enable_late[0], cfg_thread_enable};\n"
                       "  always_ff @(posedge clk) prefetch_enable_late <= {prefetch_enable_late[0], cfg_prefetch_enable};\n"
                       "  always_ff @(posedge clk) begin\n    if (reset) begin\n      result_valid   <= 1'b0;")],
    # The field resets to 0, which stops prefetch for every thread
    "reset_zero": [(REGS, "cfg_thread_enable   <= CTRL_RESET[15:8];",
                    "cfg_thread_enable   <= 8'h00;")],
    # The field resets to 1 but reads back as 0
    "read_zero": [(REGS, "read_value = {16'b0, cfg_thread_enable, 2'b0,",
                   "read_value = {16'b0, 8'h00, 2'b0,")],
    # The mask is applied to the hit itself, so that a masked thread's
    # hits also stop counting and learning
    "masks_hit": [(TABLE, "result_hit     <= next_hit;",
                   "result_hit     <= next_hit && cfg_thread_enable[stage3.thread];")],
}


# Faults that no test at the ports can tell from a design that meets the
# specification, each with its argument. They are run and listed, and one
# that the bench passes is not a miss.
SURVIVORS = {
    "both_late": "A write whose enables take effect one core edge late behaves at the ports as "
                 "a design that performs every CTRL write at the fourth core edge after the "
                 "first wait state, which the interface specification allows; zero-delay "
                 "simulation performs it at the third. The bench holds the edge to the third "
                 "or fourth (both_late_two is caught).",
}


def copy_source(source, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ("rtl", "tb", "tests", "model"):
        shutil.copytree(source / name, folder / name)
    shutil.copy(source / "design.json", folder / "design.json")


def apply(folder, edits):
    for path, old, new in edits:
        target = folder / path
        text = target.read_text()
        if text.count(old) != 1:
            return f"edit of {path} does not apply: found {text.count(old)} times"
        target.write_text(text.replace(old, new))
    return ""


def run_bench(folder):
    result = subprocess.run([sys.executable, "tests/run_bench.py", "--skip-four-state"],
                            cwd=folder, capture_output=True, text=True)
    (folder / "bench.txt").write_text(result.stdout + result.stderr)
    failed = [line.split()[3] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    built = "testbench build failed" not in result.stdout + result.stderr
    return result.returncode, failed, built


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy")
    parser.add_argument("--work", required=True, help="folder for the faulted copies")
    parser.add_argument("--report", required=True)
    parser.add_argument("--only", nargs="*", help="names of faults to run")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    names = arguments.only or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"faults: unknown fault {' '.join(unknown)}")

    lines = []
    misses = 0
    folder = work / "unfaulted"
    copy_source(source, folder)
    code, failed, built = run_bench(folder)
    lines.append(f"unfaulted            {'pass' if code == 0 else 'FAIL'} {' '.join(failed)}")
    if code != 0:
        misses += 1
    for name in names:
        folder = work / name
        copy_source(source, folder)
        problem = apply(folder, FAULTS[name])
        if problem:
            lines.append(f"{name:20s} ERROR {problem}")
            misses += 1
            continue
        code, failed, built = run_bench(folder)
        if not built:
            lines.append(f"{name:20s} ERROR the faulted bench does not build, see {folder}/bench.txt")
            misses += 1
        elif code == 0 and name in SURVIVORS:
            lines.append(f"{name:20s} survives, as argued: {SURVIVORS[name]}")
        elif code == 0:
            lines.append(f"{name:20s} MISSED: the bench passes")
            misses += 1
        elif name in SURVIVORS:
            lines.append(f"{name:20s} detected by {' '.join(failed)}, although listed as a survivor")
        else:
            lines.append(f"{name:20s} detected by {' '.join(failed) or 'the bench (exit ' + str(code) + ')'}")
        print(lines[-1], flush=True)
    lines.append(f"{len(names)} faults, {misses} missed or not run")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
