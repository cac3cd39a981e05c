#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py : one flat SPEF from top and partition extractions
# ============================================================================

import argparse
import os
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class StitchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.port_lines = []
        self.nets = []
        with open(path) as stream:
            lines = stream.read().split("\n")
        section = "header"
        net_start = None
        for number, line in enumerate(lines):
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                net_start = number
                continue
            if section == "header":
                self.header.append(line)
                key = line.split(" ", 1)[0]
                if key in UNITS:
                    self.settings[key] = line.split(None, 1)[1].strip()
            elif section == "names":
                if line.startswith("*"):
                    index, name = line.split(None, 1)
                    self.names[int(index[1:])] = name.strip()
            elif section == "ports":
                if line.strip():
                    self.port_lines.append(line)
                    fields = line.split()
                    self.ports.append(self.name(fields[1] if fields[0] == "*P" else fields[0]))
            elif line.startswith("*END"):
                self.nets.append(Net(lines[net_start:number + 1], path, net_start + 1))
                net_start = None
        if net_start is not None:
            raise StitchError(f"{path}: D_NET at line {net_start + 1} has no *END")
        self.delimiter = self.settings.get("*DELIMITER", ":")

    def name(self, token):
        if not token.startswith("*"):
            return token
        return self.names[int(token[1:])]


class Net:
    def __init__(self, lines, path, line_number):
        fields = lines[0].split()
        if len(fields) != 3:
            raise StitchError(f"{path}:{line_number}: D_NET header not parsed: {lines[0]}")
        self.token = fields[1]
        self.total = float(fields[2])
        self.connections = []
        self.capacitors = []
        self.resistors = []
        target = None
        for line in lines[1:-1]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*CONN":
                target = self.connections
            elif fields[0] == "*CAP":
                target = self.capacitors
            elif fields[0] == "*RES":
                target = self.resistors
            elif target is None or (fields[0].startswith("*") and fields[0] not in ("*I", "*P")):
                raise StitchError(f"{path}: D_NET {self.token}: line not parsed: {line}")
            else:
                target.append(fields)


# ----------------------------------------------------------------------------
# Name mapping
# ----------------------------------------------------------------------------

def split_node(token, delimiter):
    head, separator, tail = token.partition(delimiter)
    return head, separator, tail


def internal_ids(net, delimiter):
    ids = set()
    for fields in net.capacitors + net.resistors:
        for token in fields[1:-1]:
            head, separator, tail = split_node(token, delimiter)
            if separator and head == net.token:
                ids.add(tail)
    return ids


def highest_id(net, delimiter):
    highest = 0
    for value in internal_ids(net, delimiter):
        if value.isdigit():
            highest = max(highest, int(value))
    return highest


class Copy:
    def __init__(self, name, instance_token, offset):
        self.name = name
        self.instance_token = instance_token
        self.offset = offset
        self.stitched = {}

    def junction(self, port, delimiter):
        return f"{self.instance_token}{delimiter}{port}"


def copy_node(token, copy, partition, port_names, delimiter):
    if not token.startswith("*"):
        if token in port_names:
            return copy.junction(token, delimiter)
        raise StitchError(f"{copy.name}: node {token} is neither mapped nor a port")
    head, separator, tail = split_node(token, delimiter)
    index = int(head[1:])
    if index not in partition.names:
        raise StitchError(f"{copy.name}: node {token} is not in the partition's name map")
    if not separator:
        name = partition.names[index]
        if name in port_names:
            return copy.junction(name, delimiter)
        raise StitchError(f"{copy.name}: node {token} is neither a pin nor a port")
    if (head, tail) in copy.stitched:
        return copy.stitched[(head, tail)]
    return f"*{index + copy.offset}{separator}{tail}"


def format_value(value):
    return f"{value:.6g}"


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

def stitch(arguments, provenance):
    top = Spef(arguments.top)
    partition = Spef(arguments.partition)
    for key in UNITS:
        if top.settings.get(key) != partition.settings.get(key):
            raise StitchError(f"{key} differs: top {top.settings.get(key)}, partition {partition.settings.get(key)}")
    delimiter = top.delimiter
    divider = top.settings.get("*DIVIDER", "/")

    # Partition copies, found by their cell in the top's connections
    copies = {}
    for net in top.nets:
        for fields in net.connections:
            if fields[0] == "*I" and "*D" in fields and fields[fields.index("*D") + 1] == arguments.cell:
                instance_token = split_node(fields[1], delimiter)[0]
                name = top.name(instance_token)
                if name not in copies:
                    copies[name] = instance_token
    if not copies:
        raise StitchError(f"no instance of {arguments.cell} in {top.path}")
    for name in arguments.omit_instance:
        if name not in copies:
            raise StitchError(f"--omit-instance {name} is no {arguments.cell} instance")

    offset = max(top.names) + 1
    span = max(partition.names) + 1
    by_name = {}
    for number, name in enumerate(sorted(copies, key=natural_key)):
        by_name[name] = Copy(name, copies[name], offset + number * span)
    by_token = {copy.instance_token: copy for copy in by_name.values()}

    # Partition nets that end at a port
    port_names = set(partition.ports)
    port_net = {}
    for net in partition.nets:
        for fields in net.connections:
            if fields[0] == "*P":
                port = partition.name(fields[1])
                if port in port_net:
                    raise StitchError(f"partition port {port} is on two nets")
                port_net[port] = net

    # Boundary nets: top nets that reach a partition pin. Each partition
    # segment's own nodes are numbered on from the top net's last node.
    kept = [copy for copy in by_name.values() if copy.name not in arguments.omit_instance]
    boundary = {}
    unused_inside = 0
    omitted_top = None
    omitted_net = None
    for net in top.nets:
        segments = []
        for fields in net.connections:
            if fields[0] != "*I":
                continue
            instance_token, separator, port = split_node(fields[1], delimiter)
            if instance_token not in by_token:
                continue
            copy = by_token[instance_token]
            if port not in port_names:
                raise StitchError(f"top net {top.name(net.token)} reaches {copy.name}{divider}{port}, "
                                  f"which is no port of {arguments.cell}")
            if f"{copy.name}{divider}{port}" == arguments.omit_top_segment:
                omitted_top = (top.name(net.token), copy.name, port)
                omitted_net = id(net)
            if port not in port_net:
                unused_inside += 1
            elif copy in kept:
                segments.append((copy, port_net[port]))
        if not segments or id(net) == omitted_net:
            continue
        next_id = highest_id(net, delimiter) + 1
        for copy, segment in segments:
            for value in sorted(internal_ids(segment, delimiter), key=natural_key):
                if (segment.token, value) in copy.stitched:
                    raise StitchError(f"partition net {partition.name(segment.token)} of {copy.name} "
                                      f"reaches the top twice")
                copy.stitched[(segment.token, value)] = f"{net.token}{delimiter}{next_id}"
                next_id += 1
        boundary[id(net)] = segments
    if arguments.omit_top_segment and omitted_top is None:
        raise StitchError(f"--omit-top-segment {arguments.omit_top_segment} is on no top net")

    # ------------------------------------------------------------------------
    # Writing
    # ------------------------------------------------------------------------

    temporary = arguments.out + ".partial"
    counts = {"top": 0, "boundary": 0, "segments": 0, "partition": 0, "alone": 0}
    joined = set()
    with open(temporary, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(provenance + "\n")
        for line in top.header[1:]:
            if line.strip():
                out.write(line + "\n")

        out.write("\n*NAME_MAP\n")
        for index in sorted(top.names):
            out.write(f"*{index} {top.names[index]}\n")
        # The partition writes some flattened names with bare dividers, which
        # OpenSTA finds only relative to the partition (read_spef -path). They
        # are escaped here, or a lookup from the top would take them as
        # instances of the hierarchy.
        bare_divider = re.compile(r"(?<!\\)" + re.escape(divider))
        for copy in kept:
            for index in sorted(partition.names):
                name = bare_divider.sub(lambda match: "\\" + divider, partition.names[index])
                out.write(f"*{index + copy.offset} {copy.name}{divider}{name}\n")

        out.write("\n*PORTS\n")
        for line in top.port_lines:
            out.write(line + "\n")

        # Top nets, each boundary net joined to its partition segments
        for net in top.nets:
            if id(net) == omitted_net:
                continue
            total = net.total
            connections = list(net.connections)
            capacitors = list(net.capacitors)
            resistors = list(net.resistors)
            for copy, segment in boundary.get(id(net), []):
                rename = renamer(copy, partition, port_names, delimiter)
                total += segment.total
                connections += [[fields[0], rename(fields[1])] + fields[2:]
                                for fields in segment.connections if fields[0] != "*P"]
                capacitors += [[fields[0]] + [rename(token) for token in fields[1:-1]] + [fields[-1]]
                               for fields in segment.capacitors]
                resistors += [[fields[0]] + [rename(token) for token in fields[1:-1]] + [fields[-1]]
                              for fields in segment.resistors]
                joined.add((copy.name, segment.token))
                counts["segments"] += 1
            write_net(out, net.token, total, connections, capacitors, resistors)
            counts["boundary" if id(net) in boundary else "top"] += 1

        # Remaining partition nets of every copy, under the copy's name. A
        # net at a pin that no top net reaches (a tie cell on a pin that the
        # top leaves open) is kept too, though OpenSTA does not attach it to
        # its driver when it is named from the top, so the tie cell shows as
        # unannotated and without load.
        for copy in kept:
            rename = renamer(copy, partition, port_names, delimiter)
            for net in partition.nets:
                if (copy.name, net.token) in joined:
                    continue
                connections = [[fields[0], rename(fields[1])] + fields[2:]
                               for fields in net.connections if fields[0] != "*P"]
                capacitors = [[fields[0]] + [rename(token) for token in fields[1:-1]] + [fields[-1]]
                              for fields in net.capacitors]
                resistors = [[fields[0]] + [rename(token) for token in fields[1:-1]] + [fields[-1]]
                             for fields in net.resistors]
                token = f"*{int(net.token[1:]) + copy.offset}"
                write_net(out, token, net.total, connections, capacitors, resistors)
                counts["partition"] += 1
                counts["alone"] += any(fields[0] == "*P" for fields in net.connections)
    os.replace(temporary, arguments.out)

    print(f"stitch_spef: {len(by_name)} copies of {arguments.cell}: {' '.join(by_name)}")
    print(f"stitch_spef: {counts['boundary']} boundary nets joined to {counts['segments']} partition segments, "
          f"{unused_inside} partition pins without a net inside")
    print(f"stitch_spef: {counts['top']} further top nets and {counts['partition']} partition nets, "
          f"{counts['alone']} of them at a pin that no top net reaches")
    for name in arguments.omit_instance:
        print(f"planted: no parasitics on {name}")
    if omitted_top:
        print(f"planted: top segment of {omitted_top[0]} left out at {omitted_top[1]}{divider}{omitted_top[2]}")
    print(f"stitch_spef: PASS {arguments.out}")


def renamer(copy, partition, port_names, delimiter):
    return lambda token: copy_node(token, copy, partition, port_names, delimiter)


def write_net(out, token, total, connections, capacitors, resistors):
    out.write(f"\n*D_NET {token} {format_value(total)}\n*CONN\n")
    for fields in connections:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for number, fields in enumerate(capacitors, 1):
        out.write(f"{number} {' '.join(fields[1:])}\n")
    out.write("*RES\n")
    for number, fields in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(fields[1:])}\n")
    out.write("*END\n")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Stitches a top SPEF and its partition's SPEF into one.")
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("out")
    parser.add_argument("--cell", default="fetch_channel")
    parser.add_argument("--omit-instance", action="append", default=[])
    parser.add_argument("--omit-top-segment", default="")
    arguments = parser.parse_args()

    # The file's second line records its inputs; a file that is newer than
    # them and this script, with the same line, is kept.
    options = [f"cell {arguments.cell}"] + [f"without {name}" for name in arguments.omit_instance]
    if arguments.omit_top_segment:
        options.append(f"without the top segment at {arguments.omit_top_segment}")
    provenance = (f"// Generated by scripts/stitch_spef.py from {os.path.abspath(arguments.top)} and "
                  f"{os.path.abspath(arguments.partition)} ({', '.join(options)}). Do not edit.")
    sources = [arguments.top, arguments.partition, os.path.abspath(__file__)]
    try:
        if os.path.exists(arguments.out) and \
                os.path.getmtime(arguments.out) > max(os.path.getmtime(source) for source in sources):
            with open(arguments.out) as stream:
                stream.readline()
                if stream.readline().rstrip("\n") == provenance:
                    print(f"stitch_spef: PASS {arguments.out}, up to date")
                    return 0
        stitch(arguments, provenance)
    except (StitchError, OSError, ValueError, KeyError) as error:
        if os.path.exists(arguments.out + ".partial"):
            os.remove(arguments.out + ".partial")
        print(f"stitch_spef: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
