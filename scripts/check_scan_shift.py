#!/usr/bin/env python3
import os
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import Results, drivers, liberty_models, model_names, need_file, read_netlists, run, stop

# The whole check stops at 12 minutes; the top's takes about 5.5, nearly all of it in the
# Verilator build.
deadline = time.monotonic() + 720
level = os.environ["LEVEL"]
netlist = os.environ["NETLIST"]
work = Path(os.environ["WORK"])
fault = os.environ.get("BREAK", "")
netlists = [netlist]
if level == "ifm_top":
    netlists.insert(0, os.environ["LANE_NETLIST"])
sram_model = "rtl/models/fakeregfile_128x64.sv"
for path in netlists + [sram_model]:
    need_file(path)
work.mkdir(parents=True, exist_ok=True)
results = Results(f"scan_shift_{level}")


def remaining():
    return max(1, deadline - time.monotonic())


def load(paths):
    try:
        modules = read_netlists(paths)
    except ValueError as error:
        stop(str(error))
    if level not in modules:
        stop(f"the netlists define no {level}")
    return modules


# CHAINS
# Each chain is traced from scan_out[i] back to a scan input through the scan flops' SI pins,
# buffers and inverters, down into a partition and out of it where the top's chain passes
# through one. SDFH has only QN, so every flop inverts.
def trace(modules, chain):
    tables = {}

    def table(module):
        if module.name not in tables:
            tables[module.name] = (drivers(module, modules), {name: pins for _, name, pins in module.instances})
        return tables[module.name]

    module = modules[level]
    path = []
    above = []
    bit = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if (tuple(path), bit) in seen:
            return None, flops, inversions, f"loop at {bit}"
        seen.add((tuple(path), bit))
        port = bit.split("[")[0]
        if module.directions.get(port) == "input" and bit in module.bits(port):
            if not above:
                return bit, flops, inversions, ""
            child = module
            module, path, pins = above.pop()
            bit = pins[port][child.bits(port).index(bit)]
            continue
        driven, instances = table(module)
        if bit not in driven:
            return None, flops, inversions, f"{'.'.join(path + [bit])} has no driver"
        if driven[bit][0] == "assign":
            bit = driven[bit][1]
            if bit.startswith("1'b"):
                return None, flops, inversions, f"tied to {bit}"
            continue
        name, cell, pin, index = driven[bit]
        pins = instances[name]
        if cell in modules:
            above.append((module, path, pins))
            module = modules[cell]
            path = path + [name]
            bit = module.bits(pin)[index]
        elif re.match(r"(BUF|HB)", cell):
            bit = pins["A"][0]
        elif cell.startswith("INV"):
            inversions += 1
            bit = pins["A"][0]
        elif cell.startswith("SDF") and pin == "QN":
            flops.append((tuple(path), name))
            inversions += 1
            bit = pins["SI"][0]
        else:
            return None, flops, inversions, f"{'.'.join(path + [name])} ({cell}) is no scan cell"
        if bit.startswith("1'b"):
            return None, flops, inversions, f"tied to {bit} at {'.'.join(path + [name])}"


def scan_flops(modules, module, path):
    found = []
    for cell, name, pins in module.instances:
        if cell in modules:
            found += scan_flops(modules, modules[cell], path + [name])
        elif cell.startswith("SDF"):
            found.append((tuple(path), name))
    return found


# PLANTED FAULT
# BREAK=cut_chain ties the scan input of the middle flop of chain 1 low, BREAK=gate_off the test
# enable of the first clock gate of NETLIST, each in a copy of the netlist that holds the cell. On
# the top, chain 1's flops are inside a partition, so the cut lands in all eight copies.
if fault:
    if fault not in ("cut_chain", "gate_off"):
        stop(f"unknown fault {fault}")
    target = len(netlists) - 1
    holder = level
    if fault == "cut_chain":
        modules = load(netlists)
        flops = trace(modules, 1)[1]
        if not flops:
            stop("chain 1 has no flop to cut")
        path, middle = flops[len(flops) // 2]
        owner = modules[level]
        for name in path:
            owner = modules[next(cell for cell, instance, _ in owner.instances if instance == name)]
        target = next(index for index, name in enumerate(netlists)
                      if re.search(rf"\bmodule\s+{re.escape(owner.name)}\b", Path(name).read_text()))
        holder = owner.name
        text = Path(netlists[target]).read_text()
        escaped = f"\\{middle} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", middle) else middle
        start = text.index(f" {escaped}")
        end = text.index(");", start)
        text = text[:start] + re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end]) + text[end:]
        print(f"planting fault: scan input of {'.'.join(path + (middle,))} (chain 1) tied low in {holder}")
    else:
        text = Path(netlist).read_text()
        gate = re.search(r"ICGx\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not gate:
            stop(f"{netlist} has no clock gate")
        text = text.replace(gate.group(0), re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", gate.group(0)), 1)
        print(f"planting fault: test enable of {gate.group(1)} tied low")
    copy = work / f"{holder}_{fault}.v"
    copy.write_text(text)
    netlists[target] = str(copy)

modules = load(netlists)
top = modules[level]
if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
    stop(f"{level} has no scan_in or scan_out bus")
count = len(top.bits("scan_out"))
planted = bool(fault)
chains = []
on_chains = []
for chain in range(count):
    start, flops, inversions, broken = trace(modules, chain)
    reached = start == f"scan_in[{chain}]"
    figure = f"{len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}"
    if not reached:
        figure += f", broken: {broken or 'starts at ' + str(start)}"
    results.result(f"chain_{chain}_traced", reached and len(flops) > 0, figure, planted)
    chains.append((len(flops), inversions % 2) if reached else None)
    on_chains += flops
all_flops = scan_flops(modules, top, [])
covered = len(set(on_chains)) == len(on_chains) == len(all_flops)
results.result("coverage", covered,
               f"{len(set(on_chains))} of {len(all_flops)} scan flops on the chains, {len(on_chains) - len(set(on_chains))} on two")

# BENCH
# Shift mode at 100 MHz on every clock port: scan_en and scan_mode high, resets inactive and
# functional inputs at 0. A random pattern runs long enough to flush the longest chain and then
# 256 cycles more; scan_out is sampled at each falling edge.
longest = max([chain[0] for chain in chains if chain] + [1])
cycles = longest + 256
generator = random.Random(1)
pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles + 1)]
(work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg clock = 0;", "  always #5 clock = ~clock;",
         f"  reg [{count - 1}:0] pattern [0:{cycles}];", "  integer cycle;"]
for port in top.ports:
    width = top.ranges.get(port)
    declaration = f"[{width[0]}:{width[1]}] " if width else ""
    kind = "wire" if top.directions[port] == "output" else "reg"
    if port not in ("core_clk", "ring_clk"):
        lines.append(f"  {kind} {declaration}{port};")
lines.append(f"  {level} dut (" + ", ".join(
    f".{port}({'clock' if port in ('core_clk', 'ring_clk') else port})" for port in top.ports) + ");")
lines += ["  initial begin", f'    $readmemb("{work / "pattern.txt"}", pattern);']
for port in top.ports:
    if top.directions[port] == "input" and port not in ("core_clk", "ring_clk"):
        value = "1" if port in ("scan_en", "scan_mode", "core_rst_n", "ring_rst_n") else "0"
        lines.append(f"    {port} = {value};")
lines += [
    "    scan_in = pattern[0];",
    f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    "      @(negedge clock);",
    '      $display("OUT %0d %b", cycle, scan_out);',
    "      scan_in = pattern[cycle + 1];",
    "    end",
    '    $display("DONE");',
    "    $finish;",
    "  end",
    "endmodule",
]
bench = work / "scan_tb.v"
bench.write_text("\n".join(lines) + "\n")

# SIMULATION
# Verilator with two-state models. The flops start at random values, so a stretch of chain that
# never shifts shows wrong bits where a four-state simulator would show unknowns.
models = liberty_models(work)
missing = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                  if cell not in modules} - model_names(models + [sram_model]))
if missing:
    stop(f"no simulation model for {len(missing)} cells: {', '.join(missing[:10])}")
build = work / "verilator"

# The make that Verilator starts must keep to its own -j 3, not join a calling make's job server.
environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
started = time.monotonic()
run(["verilator", "--binary", "--timing", "-j", "3", "--top-module", "scan_tb", "--timescale", "1ns/1ps",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
     "-CFLAGS", "-O1", "--Mdir", str(build), "-o", "scan_sim", str(bench), sram_model] + netlists + models,
    work / "compile.log", limit=remaining(), environment=environment)
built = time.monotonic()
run([str(build / "scan_sim"), "+verilator+seed+1", "+verilator+rand+reset+2"], work / "simulation.log",
    limit=remaining())
print(f"note: Verilator build {built - started:.0f} s, simulation {time.monotonic() - built:.0f} s", flush=True)
log = [line for line in (work / "simulation.log").read_text().splitlines() if line.startswith(("OUT ", "DONE"))]
if not log or log[-1] != "DONE" or len(log) != cycles + 1:
    stop(f"the simulation did not finish, see {work / 'simulation.log'}")
samples = []
for line in log[:-1]:
    fields = line.split()
    if len(fields) != 3 or not re.fullmatch(f"[01]{{{count}}}", fields[2]):
        stop(f"unparsed line in {work / 'simulation.log'}: {line}")
    samples.append(fields[2][::-1])

# After rising edge k, a chain of L flops shows the bit shifted in before edge k - L + 1,
# inverted if the chain inverts.
for chain in range(count):
    if chains[chain] is None:
        results.result(f"chain_{chain}_shift", False, "not simulated: the chain is broken", planted)
        continue
    length, inverting = chains[chain]
    wrong = sum(samples[cycle][chain] != str(pattern[cycle - length + 1][chain] ^ inverting)
                for cycle in range(length - 1, cycles))
    compared = cycles - length + 1
    results.result(f"chain_{chain}_shift", wrong == 0,
                   f"{compared} bits compared after {length} flush cycles, {wrong} wrong", planted)
results.finish()
