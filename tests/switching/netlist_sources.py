#!/usr/bin/env python3
# ============================================================================
# netlist_sources.py : netlist sources for the switching test
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from scan_shift import BUFFER, INVERTER, CheckError, build_library, read_netlist  # noqa: E402

SWITCH_PORTS = ["mem_hi_clk", "mem_lo_clk", "scan_clk", "test_mode", "rate_lo", "ch_clk", "rate_ack"]
SWITCH_INPUTS = {"mem_hi_clk", "mem_lo_clk", "scan_clk", "test_mode", "rate_lo"}
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")

# The partition's RTL, replaced by its netlist
PARTITION_RTL = re.compile(r"^(fetch_\w+|gray_fifo)\.sv$")


# ----------------------------------------------------------------------------
# Drivers of the flat top netlist
# ----------------------------------------------------------------------------

class Drivers:
    def __init__(self, module, outputs):
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            driven = outputs.get(instance.master, set())
            for pin, net in instance.pins.items():
                if not net:
                    continue
                if pin in driven:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            for pin, nets in instance.buses.items():
                for net in nets:
                    if pin in driven:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def source(self, net, inside):
        """Walks back through buffers and inverters to a net driven inside,
        a top input port or a tie cell; returns it and the inversion count."""
        inversions = 0
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0].name in inside:
                return net, inversions
            instance, _ = driver
            if TIE.match(instance.master):
                return ("1'b1" if instance.master.startswith("TIEHI") else "1'b0"), inversions
            if BUFFER.match(instance.master):
                net = instance.pins["A"]
            elif INVERTER.match(instance.master):
                net = instance.pins["A"]
                inversions += 1
            else:
                raise CheckError(f"net {net} is driven by {instance.name} ({instance.master}), "
                                 f"which is neither a buffer nor an inverter")


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

PEER_NETS = ("lo_enable_hi", "hi_enable_lo")


def peer_loads(drivers):
    """Input pins on every switch's synchronized peer enables, to be tied to 0.

    With both nets read as 0, each gate opens on its own select alone, so the
    switch no longer breaks before it makes.
    """
    loads = set()
    for channel in range(8):
        for name in PEER_NETS:
            net = f"\\u_switch{channel}/{name}"
            if net not in drivers.driver or not drivers.loads.get(net):
                raise CheckError(f"no driven net {net} to cut")
            loads.update((instance.name, pin) for instance, pin in drivers.loads[net])
    return loads


# ----------------------------------------------------------------------------
# Clock switch modules
# ----------------------------------------------------------------------------

def port_of(net, channel):
    """Switch port that a top port bit stands for."""
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", net)
    if not match:
        return None
    name, bit = match.group(1), match.group(2)
    if name in ("rate_lo", "rate_ack") and bit == str(channel):
        return name
    if name in SWITCH_INPUTS and bit is None:
        return name
    return None


def switch_module(module, drivers, channel, tied):
    """One clock switch's cells as a module with the RTL switch's ports."""
    prefix = f"\\u_switch{channel}/"
    cells = [instance for instance in module.instances if instance.name.startswith(prefix)]
    if not cells:
        raise CheckError(f"no cells named {prefix}* in the top netlist")
    inside = {instance.name for instance in cells}

    nets = set()
    driven = set()
    for instance in cells:
        for pin, net in instance.pins.items():
            if net:
                nets.add(net)
                if drivers.driver.get(net, (None,))[0] is instance:
                    driven.add(net)

    def local(net):
        port = port_of(net, channel)
        return port if port else net

    # Inputs: each undriven net goes back to a port, a tie or a net driven inside
    assigns = []
    for net in sorted(nets - driven):
        source, inversions = drivers.source(net, inside)
        port = port_of(source, channel)
        if port in SWITCH_INPUTS:
            value = port
        elif source in driven or source.startswith("1'b"):
            value = local(source)
        else:
            raise CheckError(f"u_switch{channel}: input net {net} comes from {source}, "
                             f"which is no input of the switch")
        if local(net) != value or inversions % 2:
            assigns.append((local(net), ("~" if inversions % 2 else "") + value))

    # Outputs, found from their loads: the partition's clock pin and the port
    outputs = []
    clock_pin = next((instance.pins.get("ch_clk") for instance in module.instances
                      if instance.name.lstrip("\\") == f"u_channel{channel}"), None)
    for port, net in (("ch_clk", clock_pin), ("rate_ack", f"rate_ack[{channel}]")):
        if not net:
            raise CheckError(f"u_switch{channel}: no net on {port}")
        source, inversions = drivers.source(net, inside)
        if source not in driven:
            raise CheckError(f"u_switch{channel}: {port} comes from {source}, outside the switch")
        if local(source) != port or inversions % 2:
            outputs.append((port, ("~" if inversions % 2 else "") + local(source)))

    name = f"channel_clock_switch_netlist{channel}"
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {'input ' if port in SWITCH_INPUTS else 'output'} {port}"
                            for port in SWITCH_PORTS))
    lines.append(");")
    lines.append("")
    for net in sorted(nets):
        if local(net) not in SWITCH_PORTS:
            lines.append(f"  wire {net} ;")
    lines.append("")
    for target, value in assigns + outputs:
        lines.append(f"  assign {target} = {value} ;")
    lines.append("")
    for instance in cells:
        pins = []
        for pin, net in instance.pins.items():
            if (instance.name, pin) in tied:
                net = "1'b0"
            pins.append(f".{pin}({local(net) if net else ''} )")
        lines.append(f"  {instance.master} {instance.name} ({', '.join(pins)});")
    lines.append("")
    lines.append("endmodule")
    return name, "\n".join(lines) + "\n", len(cells)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the netlist sources of the switching test.")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--partition-netlist", required=True, type=Path)
    parser.add_argument("--scope", choices=["units", "top"], default="top",
                        help="top: the whole top netlist; units: the switches, cut from the "
                             "top netlist, and the partitions as netlists in the RTL top")
    parser.add_argument("--fault", choices=["cut_peer"],
                        help="cut_peer ties the loads of every switch's peer enable nets to 0")
    options = parser.parse_args()

    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    work = options.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = Path.cwd()

    try:
        for path in (options.top_netlist, options.partition_netlist):
            if not path.exists():
                raise CheckError(f"no netlist {path}")
        library, outputs = build_library(kit_dir, work, nonblocking=True)
        outputs["fakeram7_256x256"] = {"rd_out"}
        partition = {}
        read_netlist(options.partition_netlist, partition)
        if "fetch_channel" not in partition:
            raise CheckError(f"no module fetch_channel in {options.partition_netlist}")
        outputs["fetch_channel"] = {name for name, (direction, _) in partition["fetch_channel"].ports.items()
                                    if direction == "output"}
        modules = {}
        read_netlist(options.top_netlist, modules)
        top = modules.get("cfe_top")
        if top is None:
            raise CheckError(f"no module cfe_top in {options.top_netlist}")
        if len(modules) > 1:
            raise CheckError(f"{options.top_netlist} is not flat ({len(modules)} modules)")

        drivers = Drivers(top, outputs)
        tied = peer_loads(drivers) if options.fault == "cut_peer" else set()
        sources = [root / "sim/fakeram7_256x256.sv", options.partition_netlist.resolve()]
        sources += library
        units = []
        if options.scope == "top":
            netlist = options.top_netlist.resolve()
            if tied:
                text = options.top_netlist.read_text()
                spans = sorted((instance.spans[pin] for instance in top.instances
                                for pin in instance.pins if (instance.name, pin) in tied), reverse=True)
                for start, end in spans:
                    text = text[:start] + "1'b0 " + text[end:]
                netlist = work / f"cut_peer_{options.top_netlist.name}"
                netlist.write_text(text)
            sources.append(netlist)
            units.append(f"cfe_top, its 8 channel_clock_switch instances included: netlist {options.top_netlist}")
        else:
            text = (root / "rtl/cfe_top.sv").read_text()
            switches = []
            for channel in range(8):
                name, module_text, count = switch_module(top, drivers, channel, tied)
                switches.append(module_text)
                text, replaced = re.subn(rf"^(\s*)channel_clock_switch(\s+u_switch{channel}\s*\()",
                                         rf"\g<1>{name}\g<2>", text, flags=re.M)
                if replaced != 1:
                    raise CheckError(f"u_switch{channel} not found once in rtl/cfe_top.sv")
                units.append(f"u_switch{channel}: netlist, {count} cells from {options.top_netlist}")
            (work / "channel_clock_switches.v").write_text("\n".join(switches))
            (work / "cfe_top.sv").write_text(text)
            sources += [work / "channel_clock_switches.v", work / "cfe_top.sv"]
            for path in sorted((root / "rtl").glob("*.sv")):
                if path.name in ("cfe_top.sv", "channel_clock_switch.sv") or PARTITION_RTL.match(path.name):
                    continue
                sources.append(path)
            units.append("rest of cfe_top: RTL (rtl/cfe_top.sv and its units, "
                         "clock gates from the kit's ICG model)")
        units.append(f"fetch_channel, all 8 instances: netlist {options.partition_netlist}")
        units.append("SRAMs: behavioural model sim/fakeram7_256x256.sv")
        if tied:
            units.append(f"fault: {len(tied)} loads of u_switch*/lo_enable_hi and u_switch*/hi_enable_lo "
                         f"tied to 0")
    except CheckError as error:
        print(f"switching netlist: ERROR {error}")
        return 2

    (work / "sources.txt").write_text("\n".join(str(path) for path in sources) + "\n")
    (work / "units.txt").write_text("\n".join(units) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
