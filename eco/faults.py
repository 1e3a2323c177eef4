#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Faults of the release 1.1 and 1.3 changes, each put into a copy of the
# patched RTL, against which the patched testbench must fail
# ----------------------------------------------------------------------
#
# Each fault is one edit of the patched RTL, a way in which the change of
# its release could be built wrong: the per-thread prefetch enable of
# release 1.1, or STATUS bit 1 and the revision 0x13 of release 1.3
# (--release, 1.1 by default). For each, the patched copy is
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
ARBITER = "rtl/cgp_arbiter.sv"
PACKAGE = "rtl/cgp_pkg.sv"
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


# Release 1.3: STATUS bit 1, requests_outstanding, and the revision field
OUTSTANDING = ("  always_ff @(posedge clk) begin\n"
               "    if (reset) begin\n"
               "      requests_outstanding <= 1'b0;\n"
               "    end else begin\n"
               "      requests_outstanding <= |busy;\n"
               "    end\n"
               "  end\n")

FAULTS_13 = {
    # The last slot is left out of the OR
    "slot_15_left_out": [(ARBITER, "requests_outstanding <= |busy;",
                          "requests_outstanding <= |busy[TRACKER_SLOTS-2:0];")],
    # The first slot is left out of the OR
    "slot_0_left_out": [(ARBITER, "requests_outstanding <= |busy;",
                         "requests_outstanding <= |busy[TRACKER_SLOTS-1:1];")],
    # A slot in the middle is left out of the OR
    "slot_7_left_out": [(ARBITER, "requests_outstanding <= |busy;",
                         "requests_outstanding <= |{busy[TRACKER_SLOTS-1:8], busy[6:0]};")],
    # The bit is taken from the slots without its register, one edge early
    "combinational": [(ARBITER, OUTSTANDING, "  assign requests_outstanding = |busy;\n")],
    # A second register makes the bit one edge late
    "one_edge_late": [(ARBITER, OUTSTANDING,
                       "  logic outstanding_early;\n"
                       "  always_ff @(posedge clk) begin\n"
                       "    if (reset) begin\n"
                       "      outstanding_early    <= 1'b0;\n"
                       "      requests_outstanding <= 1'b0;\n"
                       "    end else begin\n"
                       "      outstanding_early    <= |busy;\n"
                       "      requests_outstanding <= outstanding_early;\n"
                       "    end\n"
                       "  end\n")],
    # A completion with a tag not outstanding clears the bit for one edge
    "bad_completion_clears": [(ARBITER, "requests_outstanding <= |busy;",
                               "requests_outstanding <= |busy && !bad_completion;")],
    # The bit resets to 1
    "reset_one": [(ARBITER, "      requests_outstanding <= 1'b0;",
                   "      requests_outstanding <= 1'b1;")],
    # The bit is read in STATUS bit 2
    "wrong_bit": [(REGS, "read_value = {30'b0, requests_outstanding, sweep_busy};",
                   "read_value = {29'b0, requests_outstanding, 1'b0, sweep_busy};")],
    # Revision bit 0 left on its tie-low cell
    "revision_12": [(PACKAGE, "localparam logic [7:0]  REVISION = 8'h13;",
                     "localparam logic [7:0]  REVISION = 8'h12;")],
}

SURVIVORS_13 = {
    "reset_one": "The bit is cleared again at the first edge after the core reset ends, "
                 "because no slot can be held then. A read is performed only after "
                 "core_reset_h, the core reset synchronized to hclk, has fallen, and an "
                 "access that overlaps a core reset ends with ERROR, so no read returns a "
                 "value held before that edge. The reset value is not visible at the ports.",
}

RELEASES = {
    "1.1": (FAULTS, SURVIVORS),
    "1.3": (FAULTS_13, SURVIVORS_13),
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
    parser.add_argument("--release", default="1.1", choices=sorted(RELEASES),
                        help="release whose change the faults break")
    arguments = parser.parse_args()

    faults, survivors = RELEASES[arguments.release]
    source = Path(arguments.source)
    work = Path(arguments.work)
    names = arguments.only or list(faults)
    unknown = [name for name in names if name not in faults]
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
        problem = apply(folder, faults[name])
        if problem:
            lines.append(f"{name:20s} ERROR {problem}")
            misses += 1
            continue
        code, failed, built = run_bench(folder)
        if not built:
            lines.append(f"{name:20s} ERROR the faulted bench does not build, see {folder}/bench.txt")
            misses += 1
        elif code == 0 and name in survivors:
            lines.append(f"{name:20s} survives, as argued: {survivors[name]}")
        elif code == 0:
            lines.append(f"{name:20s} MISSED: the bench passes")
            misses += 1
        elif name in survivors:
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
