#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutants.py
# Wrap test against hand-made counter mutants
# ----------------------------------------------------------------------

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
OUT = ROOT / "build" / "wrap" / "mutants"

# Each mutant: edits of rtl/cgp_regs.sv, and the text that its failing
# runs must print.
MUTANTS = {
    # Mutant 110 of the sign-off campaign. The flip-flop output is held at
    # 0 for every reader, the adder and the read mux, as a stuck-at on the
    # register's Q pin would be.
    "110": {
        "patches": [
            ("  logic [COUNTERS-1:0][31:0] counter;\n",
             "  logic [COUNTERS-1:0][31:0] counter;\n"
             "  logic [COUNTERS-1:0][31:0] counter_q;\n"
             "\n"
             "  always_comb begin\n"
             "    counter_q = counter;\n"
             "    counter_q[COUNT_UPDATES_WRITTEN][27] = 1'b0;\n"
             "  end\n"),
            ("counter[c] <= counter[c] + 32'(increment[c]);",
             "counter[c] <= counter_q[c] + 32'(increment[c]);"),
            ("read_value = counter[c];",
             "read_value = counter_q[c];"),
        ],
        "flag": "UPDATES_WRITTEN reads",
    },
    # Every counter holds at 0xFFFF_FFFF instead of wrapping. The preload
    # reads back correctly, so only the checks after the wrap can fail.
    "saturate": {
        "patches": [
            ("counter[c] <= counter[c] + 32'(increment[c]);",
             "counter[c] <= (33'(counter[c]) + 33'(increment[c]) > 33'h0_FFFF_FFFF) ? 32'hFFFF_FFFF\n"
             "                        : counter[c] + 32'(increment[c]);"),
        ],
        "flag": "after the traffic",
    },
}


def mutate(name, rtl):
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / "cgp_regs.sv"
    text = path.read_text()
    for old, new in MUTANTS[name]["patches"]:
        if text.count(old) != 1:
            raise SystemExit(f"mutants: '{old.strip()}' found {text.count(old)} times in cgp_regs.sv")
        text = text.replace(old, new)
    path.write_text(text)


def wrap_test(rtl, out, simulators):
    command = [sys.executable, str(ROOT / "tests" / "wrap" / "run_wrap.py"), "--rtl", str(rtl),
               "--out", str(out), "--simulators", simulators]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    logs = sorted(log for log in out.glob("*/*.log") if log.name != "build.log")
    return result.returncode, logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulators", default="verilator,simulator")
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    arguments = parser.parse_args()

    OUT.mkdir(parents=True, exist_ok=True)
    print("== rtl/")
    clean, _ = wrap_test(ROOT / "rtl", OUT / "clean", arguments.simulators)
    results = [f"rtl/ exit {clean}, {'passes' if clean == 0 else 'FAILS'}"]
    good = clean == 0

    for name in arguments.mutants:
        if name not in MUTANTS:
            raise SystemExit(f"mutants: no mutant {name}")
        mutate(name, OUT / name / "rtl")
        print(f"== mutant {name}")
        code, logs = wrap_test(OUT / name / "rtl", OUT / name / "run", arguments.simulators)
        flagged = [log for log in logs if MUTANTS[name]["flag"] in log.read_text()]
        caught = code != 0 and logs and len(flagged) == len(logs)
        good = good and caught
        results.append(f"mutant {name} exit {code}, {len(flagged)} of {len(logs)} runs fail on "
                       f"'{MUTANTS[name]['flag']}', {'caught' if caught else 'NOT CAUGHT'}")

    print("\n".join(results))
    print("every mutant caught and rtl/ passes" if good else "DEMONSTRATION FAILED")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
