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
FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF)\w*_ASAP7_75t_\w+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND\d\w*_ASAP7_75t_\w+$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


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


# Verilator runs the kit's flop primitive as a blocking update, so a flop
# can see its neighbour's new value in the same edge. For Verilator the
# primitive is replaced by a flop with a nonblocking update.
NONBLOCKING_FLOP = """
module altos_dff_nonblocking (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk)
    q <= d;

endmodule
"""


def build_library(kit_dir, work, nonblocking=False):
    """Copies the kit's RVT models once per flavour; returns files and pin directions.

    Flops get a clock-to-output delay, or with nonblocking a flop primitive
    that updates after the edge.
    """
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
                if nonblocking:
                    text = re.sub(r"^\s+altos_dff_err \(.*?\);\n", "", text, flags=re.M)
                    text = re.sub(r"^(\s+)altos_dff \(", r"\1altos_dff_nonblocking storage (", text, flags=re.M)
                else:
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
    if nonblocking:
        target = library / "altos_dff_nonblocking.v"
        target.write_text(NONBLOCKING_FLOP.lstrip())
        files.append(target)
    return files, outputs


def model_outputs(path):
    """Output ports of the behavioural models (macros) in a SystemVerilog file."""
    outputs = {}
    text = path.read_text()
    for module, header in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        outputs[module] = set(re.findall(
            r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header))
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}
        self.buses = {}
        self.master_span = None


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.span = None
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
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


def read_netlist(path, modules):
    """Adds the modules of one netlist file; returns its text."""
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule\b", text, re.M | re.S):
        module = Module(match.group(1), path)
        module.span = (match.start(), match.end())
        for offset, statement in statements(text, match.start(2), match.end(2)):
            declared = PORT_DECLARATION.match(statement)
            if declared:
                direction, msb, lsb, name = declared.groups()
                bits = None if msb is None else (int(msb), int(lsb))
                module.ports[name] = (direction, bits)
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
            instance.master_span = (offset + placed.start(1), offset + placed.end(1))
            connections = placed.group(3)
            base = offset + placed.start(3)
            for pin in PIN.finditer(connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    instance.buses[pin.group(1)] = [net.strip() for net in value[1:-1].split(",")]
                    continue
                instance.pins[pin.group(1)] = value
                instance.spans[pin.group(1)] = (base + pin.start(2), base + pin.end(2))
            module.instances.append(instance)
        if module.name in modules:
            raise CheckError(f"module {module.name} is defined twice ({modules[module.name].source}, {path})")
        modules[module.name] = module
    return text


def bit_range(bits):
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def port_bits(module, name):
    direction, bits = module.ports[name]
    if bits is None:
        return [name]
    return [f"{name}[{bit}]" for bit in sorted(bit_range(bits))]


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

class Cell:
    """A leaf instance seen from the top, with nets named from the top."""

    def __init__(self, instance, module, path, pins):
        self.instance = instance
        self.module = module
        self.path = path
        self.master = instance.master
        self.name = path + instance.name.lstrip("\\")
        self.pins = pins


def flatten(modules, top, leaf_outputs):
    """Leaf cells below the top module and the aliases between flat nets."""
    cells = []
    aliases = []

    def expand(module, path, binding):
        def flat(net):
            if not net or CONSTANT.match(net):
                return net
            if net in binding:
                return binding[net]
            return path + net

        for target, source in module.aliases:
            aliases.append((flat(target), flat(source)))
        for instance in module.instances:
            if instance.master in leaf_outputs:
                pins = {pin: flat(net) for pin, net in instance.pins.items()}
                for pin, nets in instance.buses.items():
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = flat(net)
                cells.append(Cell(instance, module, path, pins))
                continue
            child = modules.get(instance.master)
            if child is None:
                raise CheckError(f"no model or netlist for {instance.master} ({path}{instance.name})")
            child_binding = {}
            for pin, (direction, bits) in child.ports.items():
                if bits is None:
                    if pin in instance.pins:
                        child_binding[pin] = flat(instance.pins[pin])
                    continue
                nets = instance.buses.get(pin)
                if nets is None and instance.pins.get(pin):
                    nets = [f"{instance.pins[pin]}[{bit}]" for bit in bit_range(bits)]
                if nets is None:
                    continue
                if len(nets) != len(bit_range(bits)):
                    raise CheckError(f"{path}{instance.name}: {len(nets)} nets on {pin}")
                for bit, net in zip(bit_range(bits), nets):
                    child_binding[f"{pin}[{bit}]"] = flat(net)
            expand(child, path + instance.name.lstrip("\\") + "/", child_binding)

    expand(modules[top], "", {})
    return cells, aliases


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, cells, aliases, outputs, scan_out_bits):
        self.cells = cells
        self.loads = {}
        self.output_ports = set(scan_out_bits)
        for cell in cells:
            driven = outputs[cell.master]
            for pin, net in cell.pins.items():
                if net and pin.split("[")[0] not in driven:
                    self.loads.setdefault(net, []).append((cell, pin))
        # assign a = b passes b to a
        self.alias_of = {}
        for target, source in aliases:
            self.alias_of.setdefault(source, []).append(target)
        self.enable_nets = self.follow_buffers("scan_en")

    def follow_buffers(self, net):
        reached = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            following = [(cell.pins.get("Y"), cell, pin) for cell, pin in self.loads.get(current, [])]
            following += [(target, None, None) for target in self.alias_of.get(current, [])]
            for output, cell, pin in following:
                if cell is not None and not (BUFFER.match(cell.master) and pin == "A"):
                    continue
                if output and output not in reached:
                    reached.add(output)
                    pending.append(output)
        return reached

    def passes(self, cell, pin):
        """Output net and inversion of a cell that carries the scan path."""
        if pin != "A" and not AND_GATE.match(cell.master):
            return None
        if BUFFER.match(cell.master):
            return cell.pins.get("Y"), 0
        if INVERTER.match(cell.master):
            return cell.pins.get("Y"), 1
        if AND_GATE.match(cell.master):
            others = [net for other, net in cell.pins.items() if other not in (pin, "Y")]
            if others and all(net in self.enable_nets for net in others):
                return cell.pins.get("Y"), 0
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
            for cell, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(cell.master) and pin == "SI":
                    found.append(("flop", cell, inversions))
                    continue
                passed = self.passes(cell, pin)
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


def walk_all(connectivity, scan_ins, scan_outs):
    if len(scan_ins) != len(scan_outs):
        raise CheckError(f"{len(scan_ins)} scan inputs but {len(scan_outs)} scan outputs")
    chains = []
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        flops, inversions = walk_chain(connectivity, scan_in, scan_out)
        chains.append({"in": scan_in, "out": scan_out, "flops": flops, "inversions": inversions})

    on_chain = {flop.name for chain in chains for flop in chain["flops"]}
    scan_flops = [cell.name for cell in connectivity.cells if SCAN_FLOP.match(cell.master)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise CheckError(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, "
                         f"for example {missing[0]}")
    return chains


def segments(chain):
    """Runs of consecutive flops in one module instance: (path, module, flops)."""
    runs = []
    for flop in chain["flops"]:
        if runs and runs[-1][0] == flop.path:
            runs[-1][2].append(flop)
        else:
            runs.append((flop.path, flop.module.name, [flop]))
    return runs


# ----------------------------------------------------------------------------
# Stitcher's reports
# ----------------------------------------------------------------------------

def stitched_chains(report):
    """Flop names of each chain in a stitcher's report, by scan input bit."""
    chains = {}
    current = None
    for line in report.read_text().splitlines():
        match = re.match(r"^chain \d+ (\S+) -> (\S+) length (\d+)", line)
        if match:
            current = chains.setdefault(match.group(1), {"length": int(match.group(3)), "flops": []})
        elif current is not None and line.startswith("  "):
            current["flops"].append(line.strip().replace("\\", ""))
    return chains


def compare_with_reports(chains, reports, top):
    """Each segment must be one stitched chain of its module, in the stitched order."""
    for chain in chains:
        for path, module, flops in segments(chain):
            report = reports.get(module)
            if report is None:
                continue
            names = [flop.instance.name.replace("\\", "") for flop in flops]
            if module == top:
                stitched = report.get(chain["in"])
            else:
                stitched = next((entry for entry in report.values()
                                 if entry["flops"][:1] == names[:1]), None)
            where = f"{chain['in']}{' in ' + path.rstrip('/') if path else ''}"
            if stitched is None:
                raise CheckError(f"{where}: {len(names)} flops walked from {names[0]}, "
                                 f"which starts no chain in the {module} report")
            if stitched["length"] != len(names) or (stitched["flops"] and stitched["flops"] != names):
                raise CheckError(f"{where}: {len(names)} flops walked, {stitched['length']} stitched"
                                 f"{'' if stitched['length'] != len(names) else ' in another order'}")


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def plant_fault(texts, modules, chains, fault, top):
    """Returns the netlist texts with one scan connection cut or two swapped.

    A fault inside a block instance goes into a renamed copy of the block's
    module that only this instance uses, so the other copies stay intact.
    """
    kind, _, place = fault.partition(":")
    chain_index, _, position = place.partition(":")
    chain = chains[int(chain_index) if chain_index else 0]
    flops = chain["flops"]
    index = int(position) if position else len(flops) // 2
    edits = []
    if kind == "cut":
        flop = flops[index]
        edits.append((flop.instance.spans["SI"], ""))
        description = f"SI of {flop.name} (position {index} of {chain['in']}) left open"
    elif kind == "swap":
        first, second = flops[index], flops[index + 1]
        if first.path != second.path:
            raise CheckError(f"swap at position {index} of {chain['in']} crosses a block boundary")
        edits.append((first.instance.spans["SI"], second.instance.pins["SI"] + " "))
        edits.append((second.instance.spans["SI"], first.instance.pins["SI"] + " "))
        description = (f"SI of {first.name} and {second.name} (positions {index} and {index + 1} "
                       f"of {chain['in']}) swapped")
    elif kind == "unknown":
        # Held at X by the bench rather than edited in the netlist
        flop = flops[index]
        description = f"output of {flop.name} (position {index} of {chain['in']}) held at X"
        return texts, None, description, flop
    else:
        raise CheckError(f"unknown fault {fault} (cut, swap or unknown, optionally :chain:position)")

    module = flops[index].module
    text = texts[module.source]
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    shift = sum(len(value) - (end - start) for (start, end), value in edits)
    if module.name == top:
        return {**texts, module.source: text}, None, description, None

    # Faulty copy of the block for the one instance on the chain
    copy_name = f"{module.name}_fault"
    start, end = module.span
    copy = text[start:end + shift]
    copy = re.sub(rf"^module\s+{re.escape(module.name)}\b", f"module {copy_name}", copy, count=1, flags=re.M)
    path = flops[index].path.rstrip("/")
    parent = next((instance for instance in modules[top].instances
                   if instance.name.lstrip("\\") == path), None)
    if parent is None:
        raise CheckError(f"faults below the top's own block instances are not supported ({path})")
    source = modules[top].source
    start, end = parent.master_span
    parent_text = texts[source][:start] + copy_name + texts[source][end:]
    return {**texts, source: parent_text}, copy, f"{description}, in {path} only", None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def escaped(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def output_reference(cell, outputs):
    """Hierarchical reference from the bench to a cell's output pin."""
    pins = sorted(pin for pin in cell.pins if pin in outputs[cell.master])
    if len(pins) != 1:
        raise CheckError(f"{cell.name} ({cell.master}) has outputs {pins}, not one")
    parts = [part for part in cell.path.split("/") if part]
    parts.append(cell.instance.name.lstrip("\\"))
    return "dut." + ".".join(escaped(part) for part in parts) + "." + pins[0]


def write_bench(path, module, scan_in_port, scan_out_port, clocks, held_high, cycles, period,
                unknown=()):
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
    for name, (direction, bits) in module.ports.items():
        port_width = 0 if bits is None else len(bit_range(bits))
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
    ]
    # Outputs held at X for the whole shift (--unknown-nonscan and the
    # fault unknown)
    if unknown:
        lines.append("  initial begin")
        lines += [f"    force {reference} = 1'bx;" for reference in unknown]
        lines += ["  end", ""]
    lines += [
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


def simulate(work, sources, bench):
    binary = work / "scan_shift.vvp"
    if binary.exists():
        binary.unlink()
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench)]
    command += [str(path) for path in sources]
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


def describe_lengths(chain):
    runs = segments(chain)
    if all(not path for path, _, _ in runs):
        return f"{len(chain['flops'])} flops"
    parts = ", ".join(f"{path.rstrip('/') or 'top'} {len(flops)}" for path, _, flops in runs)
    return f"{len(chain['flops'])} flops ({parts})"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--blocks", nargs="*", type=Path, default=[],
                        help="netlists of the hardened blocks that the top instantiates")
    parser.add_argument("--models", nargs="*", type=Path, default=[],
                        help="behavioural models of the macros (SRAMs)")
    parser.add_argument("--clocks", default="core_clk ch_clk",
                        help="ports driven by the shift clock")
    parser.add_argument("--high", default="test_mode scan_en core_rst_n mem_rst_n apb_rst_n",
                        help="inputs held at 1; all other inputs are 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains-report", action="append", default=[],
                        help="a stitcher's chain report, [MODULE=]PATH, whose chains must match "
                             "the walk (MODULE defaults to the top)")
    parser.add_argument("--fault", help="cut, swap or unknown[:chain[:position]], planted after "
                        "the walk (unknown holds the chain flop's output at X)")
    parser.add_argument("--unknown-nonscan", action="store_true",
                        help="hold the output of every flop that is on no chain at X for the "
                             "whole shift: the chains must shift as before")
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    options.work = options.work.resolve()
    options.netlist = options.netlist.resolve()
    options.blocks = [path.resolve() for path in options.blocks]
    options.models = [path.resolve() for path in options.models]
    options.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    label = f"scan shift {options.top}"

    try:
        library, outputs = build_library(kit_dir, options.work)
        for model in options.models:
            outputs.update(model_outputs(model))
        modules = {}
        texts = {}
        for netlist in [options.netlist] + options.blocks:
            if not netlist.exists():
                raise CheckError(f"no netlist {netlist}")
            texts[netlist] = read_netlist(netlist, modules)
        if options.top not in modules:
            raise CheckError(f"no module {options.top} in {options.netlist}")
        module = modules[options.top]
        cells, aliases = flatten(modules, options.top, outputs)
        scan_outs = port_bits(module, options.scan_out)
        connectivity = Connectivity(cells, aliases, outputs, scan_outs)
        print(f"{label}: {len(cells)} cells, {len(texts)} netlist files "
              f"({', '.join(str(path) for path in texts)})")

        # Walk
        chains = walk_all(connectivity, port_bits(module, options.scan_in), scan_outs)
        reports = {}
        for entry in options.chains_report:
            owner, _, path = entry.rpartition("=")
            reports[owner or options.top] = stitched_chains(Path(path))
        compare_with_reports(chains, reports, options.top)
        for chain in chains:
            print(f"{label}: {chain['in']} -> {chain['out']}, {describe_lengths(chain)}, "
                  f"{chain['inversions']} inverting stages")

        # Flops held at X
        unknown = []
        if options.unknown_nonscan:
            on_chain = {flop.name for chain in chains for flop in chain["flops"]}
            held = [cell for cell in cells if FLOP.match(cell.master) and cell.name not in on_chain]
            if not held:
                raise CheckError("--unknown-nonscan: every flop is on a chain, none to hold at X")
            unknown = [output_reference(cell, outputs) for cell in held]
            print(f"{label}: {len(held)} flops on no chain held at X, for example {held[0].name}")

        # Fault
        sources = list(texts)
        if options.fault:
            damaged, copy, description, held_flop = plant_fault(texts, modules, chains,
                                                                options.fault, options.top)
            if held_flop is not None:
                unknown.append(output_reference(held_flop, outputs))
            sources = []
            for index, (path, text) in enumerate(damaged.items()):
                if text is texts[path]:
                    sources.append(path)
                    continue
                target = options.work / f"damaged_{index}_{path.name}"
                target.write_text(text)
                sources.append(target)
            if copy is not None:
                target = options.work / "damaged_block.v"
                target.write_text(copy + "\n")
                sources.append(target)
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
                            cycles, options.period, unknown)

        # Shift
        observed = simulate(options.work, sources + library + options.models, bench)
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
