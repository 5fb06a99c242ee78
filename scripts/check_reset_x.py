#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import Results, cell_models, drivers, need_file, read_netlists, reference, run, stop

top_netlist = os.environ.get("TOP_NETLIST", "build/ifm_top/1_synth.v")
lane_netlist = os.environ.get("LANE_NETLIST", "build/ifm_lane/1_synth.v")
sram_model = "rtl/models/fakeregfile_128x64.sv"
work = Path(os.environ.get("WORK", "build/checks/reset_x"))
fault = os.environ.get("BREAK", "")
for path in (top_netlist, lane_netlist, sram_model):
    need_file(path)
work.mkdir(parents=True, exist_ok=True)
results = Results("reset_x")

# PLANTED FAULT
# BREAK=closed_gate ties the enable of the partition's first clock gate low in a copy of
# LANE_NETLIST; BREAK=short_reset holds core_rst_n for two cycles.
if fault == "closed_gate":
    text = Path(lane_netlist).read_text()
    gate = re.search(r"ICGx\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
    patched = re.sub(r"\.ENA\([^()]*\)", ".ENA(1'b0)", gate.group(0))
    lane_netlist = str(work / "lane_closed_gate.v")
    Path(lane_netlist).write_text(text.replace(gate.group(0), patched, 1))
    print(f"planting fault: enable of {gate.group(1)} tied low in {lane_netlist}")
elif fault == "short_reset":
    print("planting fault: core_rst_n held for 2 cycles")
elif fault:
    stop(f"unknown fault {fault}")

try:
    modules = read_netlists([lane_netlist, top_netlist])
except ValueError as error:
    stop(str(error))
if "ifm_top" not in modules or "ifm_lane" not in modules:
    stop("the netlists define no ifm_top or no ifm_lane")
top = modules["ifm_top"]


# REGISTERS BEHIND CLOCK GATES
# A flop is behind a gate when its clock pin's net comes from a clock gate's GCLK, through
# buffers and inverters, in its own module or through the ports of the modules above it.
# A flop whose D comes straight from an SRAM's read data holds the memory's content, which no
# reset defines; such flops are counted apart.
def from_memory(bit, driven, inputs):
    while bit in driven and driven[bit][0] != "assign":
        name, cell, pin, index = driven[bit]
        if cell.startswith("fakeregfile"):
            return True
        if not re.match(r"(BUF|HB|INV)", cell):
            return False
        bit = inputs[name]
    return False


def gated_registers(module, path, gated_ports):
    driven = drivers(module, modules)
    inputs = {name: pins["A"][0] for cell, name, pins in module.instances if "A" in pins}
    gated = set(gated_ports)
    for cell, name, pins in module.instances:
        if cell.startswith("ICG"):
            gated.update(pins["GCLK"])
    changed = True
    while changed:
        changed = False
        for cell, name, pins in module.instances:
            if re.match(r"(BUF|HB|INV)", cell) and pins.get("A", [None])[0] in gated and pins["Y"][0] not in gated:
                gated.add(pins["Y"][0])
                changed = True
    for lhs, rhs in module.assigns:
        gated.update(target for target, source in zip(lhs, rhs) if source in gated)
    found = []
    for cell, name, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            ports = [port_bit for pin, bits in pins.items() for port_bit, bit in zip(child.bits(pin), bits) if bit in gated]
            found += gated_registers(child, path + [name], ports)
        elif re.match(r"(DFF|SDF)", cell) and pins["CLK"][0] in gated:
            memory = from_memory(pins["D"][0], driven, inputs)
            found.append((path + [name], "QN" if "QN" in pins else "Q", memory))
    return found


registers = gated_registers(top, ["dut"], [])
if not registers:
    stop("no register behind a clock gate was found")

# BENCH
# Both resets start low at power-up, with every register unknown, and each is held for its
# minimum: 64 core_clk and 16 ring_clk cycles. The host is idle: host_valid low, and host_data
# unknown (+host_x), which the interface note allows since such words are ignored, or 0. The
# ring is idle with its data at 0. The outputs are sampled on falling edges from each reset's
# release.
core_half = 0.4705
core_cycles = 2 if fault == "short_reset" else 64
core_release = 2 * core_half * core_cycles
ring_release = 8.0 * 16
end = ring_release + 320 * 2 * core_half
core_outputs = ["opt_valid", "opt_am", "opt_am_slot"]
ring_outputs = ["ring_out_valid", "ring_out_data", "status_aligned", "status_commit_pending",
                "status_core_current", "status_error"]
for port in core_outputs + ring_outputs + ["opt_data"]:
    if top.directions.get(port) != "output":
        stop(f"ifm_top has no output {port}")

lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
for port in top.ports:
    width = top.ranges.get(port)
    declaration = f"[{width[0]}:{width[1]}] " if width else ""
    kind = "wire" if top.directions[port] == "output" else "reg"
    lines.append(f"  {kind} {declaration}{port};")
lines.append("  ifm_top dut (" + ", ".join(f".{port}({port})" for port in top.ports) + ");")
lines += [
    "  integer x_samples [0:31];",
    "  real first_x [0:31];",
    "  integer samples [0:1];",
    "  integer i;",
    "  initial begin",
    "    for (i = 0; i < 32; i = i + 1) begin x_samples[i] = 0; first_x[i] = -1; end",
    "    samples[0] = 0; samples[1] = 0;",
]
for port in top.ports:
    if top.directions[port] == "input":
        lines.append(f"    {port} = 0;")
lines += [
    '    if ($test$plusargs("host_x")) host_data = \'x;',
    "    core_rst_n = 0;",
    "    ring_rst_n = 0;",
    f"    #{core_release:.4f} core_rst_n = 1;",
    f"    #{ring_release - core_release:.4f} ring_rst_n = 1;",
    "  end",
    f"  always #{core_half} core_clk = ~core_clk;",
    "  initial begin #3.3137; forever #4 ring_clk = ~ring_clk; end",
]


def sampler(clock, release, ports, first, side):
    body = [f"  always @(negedge {clock}) if ($realtime > {release:.4f}) begin", f"    samples[{side}] = samples[{side}] + 1;"]
    for index, port in enumerate(ports, first):
        body.append(f"    if (^{port} === 1'bx) begin x_samples[{index}] = x_samples[{index}] + 1;"
                    f" if (first_x[{index}] < 0) first_x[{index}] = $realtime; end")
    return body + ["  end"]


lines += sampler("core_clk", core_release, core_outputs, 0, 0)
lines += sampler("ring_clk", ring_release, ring_outputs, len(core_outputs), 1)
data = len(core_outputs) + len(ring_outputs)
lines += [
    "  reg data_fault;",
    f"  always @(negedge core_clk) if ($realtime > {core_release:.4f}) begin",
    "    data_fault = 0;",
    "    for (i = 0; i < 8; i = i + 1)",
    "      if (opt_valid[i] !== 1'b1 && opt_data[200*i +: 200] !== 200'd0) data_fault = 1;",
    f"    if (data_fault) begin x_samples[{data}] = x_samples[{data}] + 1;"
    f" if (first_x[{data}] < 0) first_x[{data}] = $realtime; end",
    "  end",
    "  initial begin",
    f"    #{end:.4f};",
]
for index, port in enumerate(core_outputs + ring_outputs + ["opt_data"]):
    side = 0 if port in core_outputs or port == "opt_data" else 1
    lines.append(f'    $display("SAMPLE {port} %0d %0d %0.3f", samples[{side}], x_samples[{index}], first_x[{index}]);')
for path, pin, memory in registers:
    kind = "XMEM" if memory else "XREG"
    lines.append(f'    if (^{reference(path)}.{pin} === 1\'bx) $display("{kind} {".".join(path[1:])}");')
lines += [
    '    $display("DONE");',
    "    $finish;",
    "  end",
    "endmodule",
]
bench = work / "reset_x_tb.v"
bench.write_text("\n".join(lines) + "\n")

# SIMULATION
models = cell_models(work)
image = work / "reset_x.vvp"
run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", str(bench), top_netlist, lane_netlist, sram_model] + models,
    work / "compile.log")


# Outputs are judged with unknown host data, registers with host data at 0: a register that
# holds the unknown word it was given is no reset fault.
def simulate(name, arguments):
    log = work / f"{name}.log"
    run(["vvp", "-n", str(image)] + arguments, log)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    if "DONE" not in lines:
        stop(f"the simulation did not finish, see {log}")
    samples = {}
    unknown = {"XREG": [], "XMEM": []}
    for line in lines:
        if line.startswith("SAMPLE "):
            _, port, count, x_count, first = line.split()
            samples[port] = (int(count), int(x_count), float(first))
        elif line.split()[0] in unknown:
            unknown[line.split()[0]].append(line.split()[1])
    if len(samples) != len(core_outputs) + len(ring_outputs) + 1:
        stop(f"unparsed simulation log {log}")
    return samples, unknown


samples, _ = simulate("host_unknown", ["+host_x"])
_, unknown = simulate("host_zero", [])

print(f"control outputs: {', '.join(core_outputs)} on core_clk; {', '.join(ring_outputs)} on ring_clk")
print(f"core_rst_n held {core_cycles} core_clk cycles, ring_rst_n 16 ring_clk cycles, both from power-up; "
      f"sampled to {end:.1f} ns")
planted = bool(fault)
for port in core_outputs + ring_outputs:
    count, x_count, first = samples[port]
    figure = f"{x_count} of {count} samples unknown" + (f", first at {first:.3f} ns" if x_count else "")
    results.result(port, count > 0 and x_count == 0, figure, planted)
count, x_count, first = samples["opt_data"]
results.result("opt_data_zero", count > 0 and x_count == 0,
               f"{x_count} of {count} samples not zero while opt_valid is low", planted)
memory_fed = sum(1 for register in registers if register[2])
logic_fed = len(registers) - memory_fed
shown = ", ".join(unknown["XREG"][:5])
results.result("gated_registers", len(unknown["XREG"]) == 0,
               f"{len(unknown['XREG'])} of {logic_fed} registers behind clock gates unknown at {end:.1f} ns with host data 0"
               + (f": {shown}" if shown else ""), planted)
print(f"note: {len(unknown['XMEM'])} of {memory_fed} registers fed straight from SRAM read data are unknown "
      "(the memory's content; not judged)")
results.finish()
