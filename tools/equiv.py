#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv.py
# Proves a cgp netlist equal to the RTL
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import string
import subprocess
import sys

MAX_THREADS = 8
MAX_WALL = 1200

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--template", required=True)
parser.add_argument("--top", default="cgp")
parser.add_argument("--gatesyn", default="gatesyn")
parser.add_argument("--eqcheck", default="eqcheck")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--scan", action="store_true")
parser.add_argument("--threads", type=int, default=MAX_THREADS)
parser.add_argument("--wall", type=int, default=MAX_WALL)
parser.add_argument("--rename", action="append", default=[],
                    help="INSTANCE=REGISTER: a register of the netlist that implements a register of the RTL")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

threads = max(1, min(args.threads, MAX_THREADS))
wall = max(60, min(args.wall, MAX_WALL))
netlist = os.path.realpath(args.netlist)
stages = os.path.realpath(args.stages)
libraries = [os.path.realpath(lib) for lib in args.lib]

for path in [netlist, stages, *libraries]:
    if not os.path.exists(path):
        sys.exit(f"equiv: {path} is missing")

# ----------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------

# The checker refuses inputs reached through a link or lying in its own
# working folder, so it runs in the real build folder with inputs in in/.
run = os.path.join(os.path.realpath(args.build), "equiv", args.name)
inputs = os.path.join(run, "in")
shutil.rmtree(run, ignore_errors=True)
os.makedirs(inputs)

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

reference = [
    args.gatesyn, "ref", "--top", args.top,
    "-o", os.path.join(inputs, "ref.v"),
    "--findings", os.path.join(inputs, "ref.findings"),
]
for lib in libraries:
    reference += ["--lib", lib]
if args.scan:
    reference += ["--remove-port", "scan_out"]
reference += args.rtl

with open(os.path.join(run, "ref.log"), "w") as log:
    if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"equiv: reference failed, see {run}/ref.log")

# Names and files are listed for every design; the rest is worth a look.
with open(os.path.join(inputs, "ref.findings")) as findings:
    for line in findings:
        if line.split()[0] not in ("wire", "memory", "module", "file"):
            print(f"equiv: reference finding: {line.strip()}")

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------

with open(netlist) as source:
    text = source.read()

# The port goes and its net stays, as a wire, since a buffer or a scan
# flop may still drive it by name.
if args.scan:
    text, ports = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
    text, nets = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text,
                         count=1, flags=re.MULTILINE)
    if ports != 1 or nets != 1:
        sys.exit("equiv: scan_out is not the last port of the netlist")

# A spare flop that a metal change takes keeps its layout name, so the
# copy gives it the name of the RTL register that it implements, and the
# checker pairs the two by name.
for pair in args.rename:
    instance, register = pair.split("=", 1)
    text, count = re.subn(r"^(\s*SDFH\w+\s+)" + re.escape(instance) + r"(\s)",
                          lambda match: match.group(1) + "\\" + register + " " + match.group(2), text,
                          flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"equiv: {instance} is not one register of the netlist")

with open(os.path.join(inputs, "net.v"), "w") as copy:
    copy.write(text)

# Cells that no library defines may be dropped only when nothing is
# connected to them (tap and fill cells).
defined = set()
for lib in libraries:
    with open(lib) as liberty:
        defined.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", liberty.read(), re.MULTILINE))

ignored = set()
for master, pins in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    if master in defined or master in ("module", "input", "output", "wire", "assign"):
        continue
    if pins.strip():
        sys.exit(f"equiv: {master} has pins and no library view")
    ignored.add(master)

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

with open(args.template) as template:
    job = string.Template(template.read()).substitute(
        top=args.top,
        libraries=", ".join(f"'{lib}'" for lib in libraries),
        ignored_cells=", ".join(sorted(ignored)),
        hints=stages,
        threads=threads,
        wall=wall,
    )
with open(os.path.join(run, "job.yaml"), "w") as out:
    out.write(job)

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

print(f"equiv: {netlist} in {run}, {threads} threads, {wall} s")
with open(os.path.join(run, "eqcheck.out"), "w") as log:
    try:
        check = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=run, stdout=log,
                               stderr=subprocess.STDOUT, timeout=wall + 300)
        status = check.returncode
    except subprocess.TimeoutExpired:
        status = 2

verdict = "no verdict line"
with open(os.path.join(run, "eqcheck.out")) as log:
    for line in log:
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
print(f"equiv: {verdict}")

# Exit 0 alone is a proof; 2 (no answer) fails like a difference.
if status == 0 and verdict.startswith("EQUIVALENT"):
    sys.exit(0)
sys.exit(status or 1)
