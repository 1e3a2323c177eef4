# ----------------------------------------------------------------------
# gatesim.py
# Netlist reader, cell models and netlist simulation builds
# ----------------------------------------------------------------------

import os
import re
import shlex
import subprocess
from pathlib import Path

from report import CheckError

ROOT = Path(__file__).resolve().parent.parent
KIT = ROOT / "build" / "kit"
MODELS = ROOT / "tb" / "models"
OWN_MODELS = sorted(MODELS.glob("*.v"))


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def cell_libraries():
    libraries = sorted(KIT.glob("lib/asap7sc7p5t_*_SS_nldm_*.lib"))
    if not libraries:
        raise CheckError(f"no SS cell Liberty under {KIT}/lib")
    return libraries


def physical_cells(names):
    # Taps, fill and decap have no Liberty function but stand in the netlist
    cells = set()
    for lef in sorted(KIT.glob("lef/asap7sc7p5t_*.lef")):
        cells.update(re.findall(r"^MACRO\s+(\S+)\s+CLASS\s+CORE\s+(?:WELLTAP|SPACER)\s*;",
                                lef.read_text(), re.MULTILINE))
    return sorted(cell for cell in cells if cell not in names)


def build_cell_models(out_dir):
    """Writes the standard cells as Verilog from Liberty, once per kit."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / "asap7_cells.v"
    libraries = cell_libraries()
    newest = max(path.stat().st_mtime for path in libraries + OWN_MODELS + [Path(__file__)])
    if target.exists() and target.stat().st_mtime > newest:
        return target

    # Liberty gives the clock gates no function, so tb/models stands in for them
    own = {path.stem for path in OWN_MODELS}
    raw = out_dir / f"liberty_cells.{os.getpid()}.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {raw}"
    yosys = shlex.split(os.environ.get("YOSYS", "yosys"))
    result = subprocess.run(yosys + ["-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=300)
    if result.returncode or not raw.exists():
        raise CheckError(f"cell models not written: {result.stderr.strip()[-400:]}")

    modules = re.finditer(r"^module (\S+?)\(.*?^endmodule\n", raw.read_text(), re.MULTILINE | re.DOTALL)
    names = set()
    kept = []
    for match in modules:
        names.add(match.group(1))
        if match.group(1) not in own:
            kept.append(match.group(0))
    for cell in physical_cells(names | own):
        kept.append(f"module {cell}();\nendmodule\n")
    # Checks of several releases may build the models at once, so each
    # writes its own copy and renames it into place
    partial = out_dir / f"asap7_cells.{os.getpid()}.v"
    partial.write_text("// cell models from Liberty\n" + "".join(kept))
    os.replace(partial, target)
    raw.unlink()
    return target


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                  r"([A-Za-z_][\w$]*)")


def module_pins(paths):
    """Pin directions of every module in the given model files."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+([\w$]+)\s*(.*?)^\s*endmodule", text,
                                 re.MULTILINE | re.DOTALL):
            directions = {}
            for port in PORT.finditer(match.group(2)):
                directions[port.group(5)] = port.group(1)
            pins[match.group(1)] = directions
    return pins


def bits(expression):
    """Nets of one connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        parts = split_top(expression[1:-1])
        return [net for part in parts for net in bits(part)]
    return [expression]


def split_top(text):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*((?:\\\S+\s+|[^()])*?)\s*\)")
STATEMENT_START = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.DOTALL)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}          # port bit -> direction
        self.instances = {}      # name -> (master, {pin: [nets]})
        self.aliases = {}
        self.read()

    def read(self):
        if not self.path.exists():
            raise CheckError(f"no netlist {self.path}")
        text = re.sub(r"/\*.*?\*/", "", self.path.read_text(), flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.MULTILINE)
        if len(modules) != 1:
            raise CheckError(f"{self.path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare(statement, keyword)
            elif keyword in ("wire", "tri", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$", statement)
                if not match:
                    raise CheckError(f"unparsed assign: {statement[:80]}")
                self.aliases[match.group(1).strip()] = match.group(2).strip()
            else:
                match = STATEMENT_START.match(statement)
                if not match:
                    raise CheckError(f"unparsed statement: {statement[:80]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, expression in CONNECTION.findall(connections):
                    pins[pin] = [net.strip() for net in bits(expression)]
                leftover = CONNECTION.sub("", connections).replace(",", "").strip()
                if leftover:
                    raise CheckError(f"unparsed connection in {name}: {leftover[:60]}")
                self.instances[name] = (master, pins)

    def declare(self, statement, direction):
        match = re.match(r"(input|output|inout)\s*(?:wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                         statement, re.DOTALL)
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction

    def masters(self):
        return sorted({master for master, _ in self.instances.values()})

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def drivers(self, pin_directions):
        """Driver of each net: an instance output pin or an input port."""
        driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            directions = pin_directions.get(master)
            if directions is None:
                raise CheckError(f"no model for {master} ({name})")
            for pin, nets in pins.items():
                if directions.get(pin) != "output":
                    continue
                for net in nets:
                    driver[self.resolve(net)] = (name, pin)
        return driver


# ----------------------------------------------------------------------
# Verilator build and run
# ----------------------------------------------------------------------

def verilate(files, top, obj_dir, log, timeout=900):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", top, "--Mdir", str(obj_dir), "-o", top]
    # Optimisation is off because the runs are short and compiling a flat
    # netlist at -Os took five minutes
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"] + [str(f) for f in files]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation build timed out after {timeout} s, see {log}")
    binary = Path(obj_dir) / top
    if result.returncode or not binary.exists():
        raise CheckError(f"simulation build failed, see {log}")
    return binary


def run(command, log, timeout):
    try:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"run timed out after {timeout} s: {' '.join(map(str, command))}")
    output = result.stdout + result.stderr
    Path(log).write_text(output)
    return result.returncode, output
