#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PASSED = 0
CAUGHT = 1
BROKEN = 2

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

# Zero-delay flops race the delta delays of clock gates and buffers on the
# clock, so flop outputs get a small clock-to-output delay in simulation.
FLOP_OUTPUT_DELAY = "#(0.02)"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND\d\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def tie_delayed_inputs(match):
    module = match.group(0)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]+);", module, re.M):
        inputs.update(pin.strip() for pin in declaration.split(","))

    def tie(name):
        base = name[len("delayed_"):]
        return f"{name} = {base}" if base in inputs else name

    def declaration(line):
        names = [name.strip() for name in line.group(1).split(",")]
        return "wire " + ", ".join(tie(name) for name in names) + ";"

    return re.sub(r"wire\s+(delayed_[^;]+);", declaration, module)


def build_library(kit_dir, work):
    """Copies the kit's RVT models once per flavour; returns files and pin directions."""
    library = work / "cells"
    library.mkdir(parents=True, exist_ok=True)
    outputs = {}
    files = []
    for flavour in FLAVOURS:
        target = library / f"asap7_{flavour}.v"
        pieces = []
        for name in KIT_FILES:
            text = (kit_dir / name).read_text()
            if name.startswith("asap7sc7p5t_SEQ"):
                text = re.sub(r"\bbuf \((QN?), ", rf"buf {FLOP_OUTPUT_DELAY} (\1, ", text)

            # Timing checks and their gates are dropped, and the delayed copies
            # of the inputs that the checks drove are tied to the inputs.
            text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule\b)", "", text, flags=re.M | re.S)
            text = re.sub(r"^module\b.*?^endmodule\b", tie_delayed_inputs, text, flags=re.M | re.S)
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            pieces.append(text)
        text = "\n".join(pieces)
        target.write_text(text)
        files.append(target)
        for module, body in re.findall(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text,
                                       re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[module] = pins
    return files, outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def statements(text, start, end):
    """Splits text[start:end] at semicolons, skipping escaped identifiers."""
    begin = start
    index = start
    while index < end:
        char = text[index]
        if char == "\\":
            while index < end and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            yield begin, text[begin:index]
            begin = index + 1
        index += 1


PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


def read_netlist(path):
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        for offset, statement in statements(text, match.start(2), match.end(2)):
            declared = PORT_DECLARATION.match(statement)
            if declared:
                direction, msb, lsb, name = declared.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                module.ports[name] = (direction, width)
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                module.aliases.append((assigned.group(1).strip(), assigned.group(2).strip()))
                continue
            if re.match(r"^\s*wire\b", statement):
                continue
            placed = INSTANCE.match(statement)
            if not placed:
                continue
            instance = Instance(placed.group(1), placed.group(2).strip())
            connections = placed.group(3)
            base = offset + placed.start(3)
            for pin in PIN.finditer(connections):
                instance.pins[pin.group(1)] = pin.group(2).strip()
                instance.spans[pin.group(1)] = (base + pin.start(2), base + pin.end(2))
            module.instances.append(instance)
        modules[module.name] = module
    return text, modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width == 0:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, outputs, scan_out_port):
        self.module = module
        self.loads = {}
        self.output_ports = set(port_bits(module, scan_out_port))
        for instance in module.instances:
            driven = outputs.get(instance.master)
            if driven is None:
                raise CheckError(f"no model for cell {instance.master} ({instance.name})")
            for pin, net in instance.pins.items():
                if net and pin not in driven:
                    self.loads.setdefault(net, []).append((instance, pin))
        # assign a = b passes b to a
        self.alias_of = {}
        for target, source in module.aliases:
            self.alias_of.setdefault(source, []).append(target)
        self.outputs = outputs
        self.enable_nets = self.follow_buffers("scan_en")

    def follow_buffers(self, net):
        reached = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if BUFFER.match(instance.master) and pin == "A":
                    output = instance.pins.get("Y")
                    if output and output not in reached:
                        reached.add(output)
                        pending.append(output)
        return reached

    def passes(self, instance, pin):
        """Output net and inversion of a cell that carries the scan path."""
        if pin != "A" and not AND_GATE.match(instance.master):
            return None
        if BUFFER.match(instance.master):
            return instance.pins.get("Y"), 0
        if INVERTER.match(instance.master):
            return instance.pins.get("Y"), 1
        if AND_GATE.match(instance.master):
            others = [net for other, net in instance.pins.items() if other not in (pin, "Y")]
            if others and all(net in self.enable_nets for net in others):
                return instance.pins.get("Y"), 0
        return None

    def next_stage(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.output_ports:
                found.append(("port", current, inversions))
            for target in self.alias_of.get(current, []):
                pending.append((target, inversions))
            for instance, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                passed = self.passes(instance, pin)
                if passed and passed[0]:
                    pending.append((passed[0], inversions + passed[1]))
        return found


def walk_chain(connectivity, scan_in, scan_out):
    flops = []
    inversions = 0
    visited = set()
    net = scan_in
    where = scan_in
    while True:
        found = connectivity.next_stage(net)
        if not found:
            raise CheckError(f"chain from {scan_in} stops after {len(flops)} flops: "
                             f"net {net} at {where} reaches no scan input or scan_out")
        if len(found) > 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
            raise CheckError(f"chain from {scan_in} forks after {len(flops)} flops at {where}: {names}")
        kind, target, stage_inversions = found[0]
        inversions += stage_inversions
        if kind == "port":
            if target != scan_out:
                raise CheckError(f"chain from {scan_in} ends at {target}, not {scan_out}")
            return flops, inversions
        if target.name in visited:
            raise CheckError(f"chain from {scan_in} loops back to {target.name}")
        visited.add(target.name)
        flops.append(target)
        if "QN" in target.pins:
            net = target.pins["QN"]
            inversions += 1
        else:
            net = target.pins.get("Q")
        where = target.name
        if not net:
            raise CheckError(f"chain from {scan_in}: {target.name} has no output net")


def walk_all(connectivity, module, scan_in_port, scan_out_port):
    scan_ins = port_bits(module, scan_in_port)
    scan_outs = port_bits(module, scan_out_port)
    if len(scan_ins) != len(scan_outs):
        raise CheckError(f"{len(scan_ins)} scan inputs but {len(scan_outs)} scan outputs")
    chains = []
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        flops, inversions = walk_chain(connectivity, scan_in, scan_out)
        chains.append({"in": scan_in, "out": scan_out, "flops": flops, "inversions": inversions})

    on_chain = {flop.name for chain in chains for flop in chain["flops"]}
    scan_flops = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise CheckError(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, "
                         f"for example {missing[0]}")
    return chains


def stitched_lengths(report):
    lengths = {}
    for line in report.read_text().splitlines():
        match = re.match(r"^chain \d+ (\S+) -> (\S+) length (\d+)", line)
        if match:
            lengths[match.group(1)] = int(match.group(3))
    return lengths


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def plant_fault(text, chains, fault):
    """Returns the netlist text with one scan connection cut or two swapped."""
    kind, _, place = fault.partition(":")
    chain_index, _, position = place.partition(":")
    chain = chains[int(chain_index) if chain_index else 0]
    flops = chain["flops"]
    index = int(position) if position else len(flops) // 2
    if kind == "cut":
        flop = flops[index]
        start, end = flop.spans["SI"]
        description = f"SI of {flop.name} (position {index} of {chain['in']}) left open"
        return text[:start] + text[end:], description
    if kind == "swap":
        first, second = flops[index], flops[index + 1]
        spans = sorted([(first.spans["SI"], second.pins["SI"]), (second.spans["SI"], first.pins["SI"])],
                       reverse=True)
        for (start, end), net in spans:
            text = text[:start] + net + " " + text[end:]
        description = (f"SI of {first.name} and {second.name} (positions {index} and {index + 1} "
                       f"of {chain['in']}) swapped")
        return text, description
    raise CheckError(f"unknown fault {fault} (cut or swap, optionally :chain:position)")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_bench(path, module, scan_in_port, scan_out_port, clocks, held_high, cycles, period):
    width = len(port_bits(module, scan_in_port))
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic shift_clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire  [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [CYCLES];",
        "  int observed;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name, (direction, port_width) in module.ports.items():
        if name == scan_in_port:
            value = "scan_in"
        elif name == scan_out_port:
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "shift_clk"
        elif name in held_high:
            value = "1'b1" if port_width == 0 else f"{{{port_width}{{1'b1}}}}"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        f"  always #({period / 2.0}) shift_clk = ~shift_clk;",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    observed = $fopen("observed.txt", "w");',
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      @(negedge shift_clk);",
        '      $fdisplay(observed, "%b", scan_out);',
        "      scan_in = pattern[t];",
        "    end",
        "    $fclose(observed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))
    return width


def simulate(work, netlist, library, bench):
    binary = work / "scan_shift.vvp"
    if binary.exists():
        binary.unlink()
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench),
               str(netlist)] + [str(path) for path in library]
    with compile_log.open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0 or not binary.exists():
        raise CheckError(f"iverilog failed, see {compile_log}")
    observed = work / "observed.txt"
    if observed.exists():
        observed.unlink()
    with (work / "simulate.log").open("w") as log:
        result = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT,
                                cwd=work)
    if result.returncode != 0 or not observed.exists():
        raise CheckError(f"vvp failed, see {work / 'simulate.log'}")
    return [line.strip() for line in observed.read_text().splitlines()]


def fitting_delay(pattern, stream):
    """Delay and inversion at which the stream repeats the pattern, if any."""
    cycles = len(stream)
    for delay in range(cycles - 64):
        for inverted in (0, 1):
            if all(stream[delay + t] == str(pattern[t] ^ inverted) for t in range(cycles - delay)):
                return delay, inverted
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--clocks", default="core_clk ch_clk",
                        help="ports driven by the shift clock")
    parser.add_argument("--high", default="test_mode scan_en core_rst_n mem_rst_n apb_rst_n",
                        help="inputs held at 1; all other inputs are 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains-report", type=Path,
                        help="the stitcher's chain report, whose lengths must match the walk")
    parser.add_argument("--fault", help="cut or swap[:chain[:position]], planted after the walk")
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    options.work = options.work.resolve()
    options.netlist = options.netlist.resolve()
    options.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    label = f"scan shift {options.top}"

    try:
        library, outputs = build_library(kit_dir, options.work)
        text, modules = read_netlist(options.netlist)
        if options.top not in modules:
            raise CheckError(f"no module {options.top} in {options.netlist}")
        module = modules[options.top]
        connectivity = Connectivity(module, outputs, options.scan_out)

        # Walk
        chains = walk_all(connectivity, module, options.scan_in, options.scan_out)
        if options.chains_report:
            lengths = stitched_lengths(options.chains_report)
            for chain in chains:
                stitched = lengths.get(chain["in"])
                if stitched != len(chain["flops"]):
                    raise CheckError(f"{chain['in']}: {len(chain['flops'])} flops walked, "
                                     f"{stitched} stitched")
        for chain in chains:
            print(f"{label}: {chain['in']} -> {chain['out']}, {len(chain['flops'])} flops, "
                  f"{chain['inversions']} inverting stages")

        # Fault
        simulated = options.netlist
        if options.fault:
            damaged, description = plant_fault(text, chains, options.fault)
            simulated = options.work / "damaged_netlist.v"
            simulated.write_text(damaged)
            print(f"{label}: planted fault: {description}")

        # Pattern and bench
        cycles = max(len(chain["flops"]) for chain in chains) + options.margin
        generator = random.Random(options.seed)
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
        with (options.work / "pattern.mem").open("w") as memory:
            for t in range(cycles):
                memory.write("".join(str(patterns[k][t]) for k in reversed(range(len(chains)))) + "\n")
        bench = options.work / "scan_shift_tb.sv"
        clocks = set(options.clocks.split())
        held_high = set(options.high.split())
        width = write_bench(bench, module, options.scan_in, options.scan_out, clocks, held_high,
                            cycles, options.period)

        # Shift
        observed = simulate(options.work, simulated, library, bench)
        if len(observed) != cycles:
            raise CheckError(f"{len(observed)} cycles observed, {cycles} applied")
    except CheckError as error:
        print(f"{label}: ERROR {error}")
        print(f"{label}: FAIL, the check could not run")
        return BROKEN

    # Compare
    failed = 0
    for k, chain in enumerate(chains):
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        stream = [line[width - 1 - k] for line in observed]
        errors = 0
        first = None
        for t in range(length, cycles):
            if stream[t] != str(patterns[k][t - length] ^ parity):
                errors += 1
                if first is None:
                    first = t
        compared = cycles - length
        expected = f"{'inverted' if parity else 'true'} input delayed {length} cycles"
        if errors == 0:
            print(f"{label}: {chain['out']} gives the {expected}, {compared} bits compared: PASS")
        else:
            failed += 1
            fit = fitting_delay(patterns[k], stream)
            seen = ("no delay fits" if fit is None else
                    f"it fits the {'inverted' if fit[1] else 'true'} input delayed {fit[0]} cycles")
            print(f"{label}: {chain['out']} expected the {expected}, {errors} of {compared} bits "
                  f"differ from cycle {first} ({seen}): FAIL")

    seconds = time.time() - started
    flops = sum(len(chain["flops"]) for chain in chains)
    if failed:
        print(f"{label}: FAIL, {failed} of {len(chains)} chains wrong ({seconds:.0f} s)")
        return CAUGHT
    print(f"{label}: PASS, {len(chains)} chains, {flops} flops, {cycles} shift cycles ({seconds:.0f} s)")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
