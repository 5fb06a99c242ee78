import gzip
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

KIT_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
LIBERTY_VTS = ["RVT", "LVT", "SLVT"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


# RESULTS
class Results:
    def __init__(self, key):
        self.key = key
        self.checked = 0
        self.failed = 0
        pending = Path("signoff/pending")
        lines = pending.read_text().splitlines() if pending.exists() else []
        self.pending = {line.split()[0] for line in lines if line.strip()}

    def result(self, name, ok, figure, planted=False):
        self.checked += 1
        key = f"{self.key}_{name.split()[0]}"
        if ok:
            print(f"PASS {name} {figure}", flush=True)
        elif key in self.pending and not planted:
            print(f"FAIL {name} {figure} (pending: {key})", flush=True)
        else:
            print(f"FAIL {name} {figure}", flush=True)
            self.failed += 1

    def finish(self):
        if self.checked == 0:
            print("FAIL nothing was checked")
            sys.exit(1)
        print(f"{self.checked} checks, {self.failed} failed")
        sys.exit(1 if self.failed else 0)


def stop(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        stop(f"missing {path}")


# CELL MODELS
def cell_models(work):
    """The kit ships RVT models only: each flavour gets a renamed copy in the work folder."""
    files = []
    text = "\n".join((KIT_MODELS / name).read_text() for name in KIT_FILES)
    # Flop and latch outputs get 10 ps, so that a register whose clock comes a few delta cycles
    # later, through buffers or a clock gate, still takes its neighbour's old value.
    text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
    for flavour in ("R", "L", "SL"):
        path = Path(work) / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(str(path))
    return files


def liberty_models(work):
    """Two-state models for Verilator, written by Yosys from the kit's Liberty files."""
    files = [str(LIBERTY / name.format(vt=vt)) for vt in LIBERTY_VTS for name in LIBERTY_FILES]
    for path in files:
        need_file(path)
    path = Path(work) / "cells_liberty.v"
    script = "".join(f"read_liberty -ignore_miss_func {name}; " for name in files) + f"write_verilog -noattr {path}"
    run(["yosys", "-q", "-p", script], Path(work) / "cells_liberty.log", limit=300)

    # Yosys leaves out the clock gates, whose Liberty function is a statetable. Each gets a
    # latch that is open while CLK is low, so that GCLK = CLK & latched(ENA | SE).
    gates = []
    for name in files:
        text = gzip.open(name, "rt").read() if name.endswith(".gz") else Path(name).read_text()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for cell, following in zip(cells, cells[1:] + [None]):
            body = text[cell.end():following.start() if following else len(text)]
            style = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not style:
                continue
            if style.group(1) != "latch_posedge_precontrol":
                stop(f"no model for clock gate {cell.group(1)} ({style.group(1)})")
            gates.append(CLOCK_GATE.format(cell=cell.group(1)))
    if not gates:
        stop(f"no clock gate cells found in {LIBERTY}")
    gate_path = Path(work) / "cells_clock_gate.v"
    gate_path.write_text("".join(gates))
    return [str(path), str(gate_path)]


CLOCK_GATE = """module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def model_names(paths):
    names = set()
    for path in paths:
        names.update(plain(name) for name in re.findall(rf"^\s*module\s+({IDENTIFIER})", Path(path).read_text(), re.M))
    return names


def run(command, log, limit=None, environment=None):
    """Runs a tool in a session of its own, so that a time-out also ends its children."""
    # A session of its own no longer hears a terminal's or a make's signals: SIGTERM and SIGINT
    # become an exception here, and the tool's group is ended on the way out.
    signal.signal(signal.SIGTERM, signal.default_int_handler)
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True,
                                       env=environment)
        except OSError as error:
            stop(f"cannot run {command[0]}: {error}")
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stop(f"{command[0]} timed out after {limit:.0f} s, see {log}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if process.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        stop(f"{command[0]} failed (exit {process.returncode}), see {log}:\n" + "\n".join(tail))


# NETLISTS
IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
TOKEN = re.compile(rf"\s*({IDENTIFIER}|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|,|\{{|\}})")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expand(self, text):
        """The bits of a connection or assignment, most significant first."""
        tokens = [token for token in TOKEN.findall(text)]
        if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", text):
            raise ValueError(f"unparsed expression in {self.name}: {text[:80]}")
        bits = []
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in "{},":
                i += 1
            elif "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    bits += ["1'bx"] * int(width)
                else:
                    number = int(digits, base)
                    bits += [f"1'b{(number >> k) & 1}" for k in range(int(width) - 1, -1, -1)]
                i += 1
            else:
                name = plain(token)
                if i + 1 < len(tokens) and tokens[i + 1] == "[":
                    if tokens[i + 3] == ":":
                        msb, lsb = int(tokens[i + 2]), int(tokens[i + 4])
                        step = -1 if msb >= lsb else 1
                        bits += [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
                        i += 6
                    else:
                        bits.append(f"{name}[{tokens[i + 2]}]")
                        i += 4
                else:
                    bits += self.bits(name)
                    i += 1
        return bits


STATEMENT_INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(plain(match.group(1)))
            module.ports = [plain(port.strip()) for port in match.group(2).split(",") if port.strip()]
            statements = [s.strip() for s in match.group(3).split(";") if s.strip()]
            for statement in statements:
                declaration = DECLARATION.match(statement)
                if declaration:
                    kind, msb, lsb, names = declaration.groups()
                    for name in re.findall(IDENTIFIER, names):
                        name = plain(name)
                        if msb is not None:
                            module.ranges[name] = (int(msb), int(lsb))
                        if kind != "wire":
                            module.directions[name] = kind
                    continue
                if statement.startswith("assign "):
                    lhs, rhs = statement[len("assign "):].split("=", 1)
                    module.assigns.append((lhs.strip(), rhs.strip()))
                    continue
                instance = STATEMENT_INSTANCE.match(statement)
                if not instance:
                    raise ValueError(f"unparsed statement in {module.name}: {statement[:80]}")
                pins = {plain(pin): connection for pin, connection in CONNECTION.findall(instance.group(3))}
                module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))
            modules[module.name] = module
    for module in modules.values():
        module.assigns = [(module.expand(lhs), module.expand(rhs)) for lhs, rhs in module.assigns]
        module.instances = [(cell, name, {pin: module.expand(connection) for pin, connection in pins.items()})
                            for cell, name, pins in module.instances]
    return modules


def drivers(module, modules):
    """Each net bit's driver: (instance, cell, pin, bit index) or ("assign", source bit)."""
    driven = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if cell in modules:
                output = modules[cell].directions.get(pin) == "output"
            else:
                output = pin in OUTPUT_PINS
            if output:
                for index, bit in enumerate(bits):
                    driven[bit] = (name, cell, pin, index)
    for lhs, rhs in module.assigns:
        for target, source in zip(lhs, rhs):
            driven[target] = ("assign", source)
    return driven


def reference(path):
    """A hierarchical name as Verilog writes it: escaped where it is not a plain identifier."""
    return ".".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} " for part in path)
