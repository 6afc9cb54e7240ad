#!/usr/bin/env python3
# ============================================================================
# join_spef.py : one flat SPEF of the top and its slice copies
# ============================================================================

import argparse
import os
import re
import sys


class JoinError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SHARED_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
               "*L_UNIT")
ESCAPED_WORD = re.compile(r"(?:\\.|\S)+")
VALUE = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?(?::[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?){0,2}")


def split(text):
    # An escaped blank belongs to its name
    return ESCAPED_WORD.findall(text) if "\\" in text else text.split()


class Net:
    def __init__(self, words, where):
        if len(words) != 3 or not VALUE.fullmatch(words[2]):
            raise JoinError(f"{where}: a *D_NET line needs a name and a total capacitance")
        self.name = words[1]
        self.total = words[2]
        self.where = where
        self.conns = []
        self.caps = []
        self.resistors = []


def read_spef(path):
    """Events of one SPEF: ('header', key, values), ('map', index, name), ('port', words), ('net', Net)."""
    if not os.path.isfile(path):
        raise JoinError(f"no SPEF {path}")
    section = "header"
    net = None
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = split(text)
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if net is not None:
                if key == "*CONN" or key == "*CAP" or key == "*RES":
                    if len(words) != 1:
                        raise JoinError(f"{where}: unreadable line '{text.strip()}'")
                    section = key
                elif key == "*END":
                    yield ("net", net)
                    net = None
                    section = "nets"
                elif section == "*CONN" and key in ("*I", "*P"):
                    if len(words) < 3:
                        raise JoinError(f"{where}: unreadable connection '{text.strip()}'")
                    net.conns.append(words)
                elif section == "*CAP" and key.isdigit() and len(words) in (3, 4) and VALUE.fullmatch(words[-1]) \
                        and not VALUE.fullmatch(words[-2]):
                    net.caps.append(words)
                elif section == "*RES" and key.isdigit() and len(words) == 4 and VALUE.fullmatch(words[-1]) \
                        and not VALUE.fullmatch(words[-2]):
                    net.resistors.append(words)
                elif key.startswith("*"):
                    raise JoinError(f"{where}: unknown section {key} in net {net.name}")
                else:
                    raise JoinError(f"{where}: unreadable line '{text.strip()}' in net {net.name}")
            elif key == "*D_NET":
                net = Net(words, where)
                section = "net"
            elif section == "header" and key in HEADER_KEYS:
                yield ("header", key, words[1:])
            elif key in ("*NAME_MAP", "*PORTS") and len(words) == 1 and section in ("header", "*NAME_MAP"):
                section = key
            elif section == "*NAME_MAP" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                yield ("map", int(key[1:]), words[1])
            elif section == "*PORTS" and (not key.startswith("*") or key[1:].isdigit()) and len(words) >= 2:
                yield ("port", words)
            elif key.startswith("*"):
                raise JoinError(f"{where}: unknown section {key}")
            else:
                raise JoinError(f"{where}: unreadable line '{text.strip()}'")
    if net is not None:
        raise JoinError(f"{path}: net {net.name} has no *END")


def split_node(token, delimiter):
    """A node as (name, suffix); suffix None for a port."""
    position = token.rfind(delimiter)
    while position > 0 and token[position - 1] == "\\":
        position = token.rfind(delimiter, 0, position - 1)
    if position <= 0:
        return token, None
    return token[:position], token[position + 1:]


def add_values(first, second):
    """Sum of two SPEF values, each a number or a min:typ:max triple."""
    left = [float(value) for value in first.split(":")]
    right = [float(value) for value in second.split(":")]
    if len(left) != len(right):
        if len(left) == 1:
            left = left * len(right)
        elif len(right) == 1:
            right = right * len(left)
        else:
            raise JoinError(f"values {first} and {second} do not add")
    return ":".join(f"{a + b:.6g}" for a, b in zip(left, right))


# ----------------------------------------------------------------------------
# First pass of each file
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_order = []
        self.names = {}
        self.ports = []


def scan_top(path, copies, slice_design):
    """The top's header and names, and its nets that touch a slice pin, whole."""
    top = Design(path)
    top.copies = set(copies)
    top.delimiter = ":"
    top.boundary = {}
    top.copy_index = {}
    top.pin_net = {}
    for event in read_spef(path):
        kind = event[0]
        if kind == "header":
            top.header[event[1]] = event[2]
            top.header_order.append(event[1])
            if event[1] == "*DELIMITER" and len(event[2]) == 1:
                top.delimiter = event[2][0]
        elif kind == "map":
            top.names[event[1]] = event[2]
            if event[2] in copies:
                top.copy_index[event[1]] = event[2]
        elif kind == "port":
            top.ports.append(event[1])
        else:
            net = event[1]
            touched = []
            for words in net.conns:
                name, pin = split_node(words[1], top.delimiter)
                copy = top_copy(top, name)
                cell = words[words.index("*D") + 1] if "*D" in words[3:-1] else None
                if copy is not None:
                    if cell not in (None, slice_design):
                        raise JoinError(f"{net.where}: copy {copy} is a {cell}, not a {slice_design}")
                    touched.append((copy, pin))
                elif cell == slice_design:
                    raise JoinError(f"{net.where}: {resolve(top, name)} is a {slice_design} that is not a named copy")
            if touched:
                for key in touched:
                    if key in top.pin_net:
                        raise JoinError(f"{net.where}: {key[0]}:{key[1]} is on two top nets")
                    top.pin_net[key] = net.name
                net.touched = touched
                top.boundary[net.name] = net
    return top


def resolve(design, name):
    if name.startswith("*"):
        index = name[1:]
        if not index.isdigit() or int(index) not in design.names:
            raise JoinError(f"{design.path}: no name map entry for {name}")
        return design.names[int(index)]
    return name


def top_copy(top, name):
    if name.startswith("*") and name[1:].isdigit():
        return top.copy_index.get(int(name[1:]))
    return name if name in top.copies else None


def scan_slice(path):
    """The slice's header, names and ports, and its port nets, whole."""
    part = Design(path)
    part.port_nets = {}
    part.port_of_net = {}
    for event in read_spef(path):
        kind = event[0]
        if kind == "header":
            part.header[event[1]] = event[2]
            part.header_order.append(event[1])
        elif kind == "map":
            part.names[event[1]] = event[2]
        elif kind == "port":
            part.ports.append(event[1])
        else:
            net = event[1]
            ports = [words[1] for words in net.conns if words[0] == "*P"]
            if len(ports) > 1:
                raise JoinError(f"{net.where}: slice net {net.name} connects ports {' '.join(ports)}, "
                                "which would join two top nets")
            if ports:
                port = resolve(part, ports[0])
                if port in part.port_nets:
                    raise JoinError(f"{net.where}: slice port {port} is on two nets")
                part.port_nets[port] = net
                part.port_of_net[net.name] = port
    return part


# ----------------------------------------------------------------------------
# Join plan
# ----------------------------------------------------------------------------

def max_node_id(net, delimiter):
    """The highest internal node number of a net."""
    highest = 0
    for words in net.caps + net.resistors:
        for token in words[1:-1]:
            name, suffix = split_node(token, delimiter)
            if name == net.name and suffix is not None and suffix.isdigit():
                highest = max(highest, int(suffix))
    return highest


def check_headers(top, part):
    for key in SHARED_KEYS:
        if key not in top.header or key not in part.header:
            raise JoinError(f"no {key} in {top.path if key not in top.header else part.path}")
        if top.header[key] != part.header[key]:
            kind = "unit mismatch" if key.endswith("_UNIT") else "header mismatch"
            raise JoinError(f"{kind}: {key} {' '.join(top.header[key])} in {top.path}, "
                            f"{' '.join(part.header[key])} in {part.path}")


def plan(top, part, copies):
    """Joined node numbers: (copy, port) -> (net, id), and each slice piece's number offset."""
    delimiter = top.delimiter
    slice_ports = {resolve(part, words[0]) for words in part.ports}
    for port in part.port_nets:
        if port not in slice_ports:
            raise JoinError(f"slice net {part.port_nets[port].name} names {port}, which is not in *PORTS")
    for copy in copies:
        if copy not in top.copy_index.values() and copy not in {c for c, _ in top.pin_net}:
            raise JoinError(f"copy {copy} is not in the top SPEF")

    # A port that neither side extracted (an ideal clock before the tree) is
    # left out here; its net stays unannotated in the timing session, which
    # fails on it
    unextracted = []
    for port in sorted(slice_ports):
        on_top = [copy for copy in copies if (copy, port) in top.pin_net]
        if port not in part.port_nets and not on_top:
            unextracted.append(port)
        elif port not in part.port_nets:
            raise JoinError(f"port net missing in the slice SPEF: {port}")
        elif len(on_top) < len(copies):
            missing = [copy for copy in copies if copy not in on_top][0]
            raise JoinError(f"port net missing in the top SPEF: {missing}:{port}")
    for copy, pin in top.pin_net:
        if pin not in slice_ports:
            raise JoinError(f"the top connects {copy}:{pin}, which the slice SPEF has no port for")

    joined_node = {}
    piece_offset = {}
    for net in top.boundary.values():
        next_id = max_node_id(net, delimiter) + 1
        for copy, pin in net.touched:
            joined_node[(copy, pin)] = (net.name, next_id)
            next_id += 1
        for copy, pin in net.touched:
            piece = part.port_nets[pin]
            piece_offset[(copy, piece.name)] = (net.name, next_id)
            next_id += max_node_id(piece, delimiter) + 1
    return joined_node, piece_offset, unextracted


# ----------------------------------------------------------------------------
# Renaming
# ----------------------------------------------------------------------------

class SliceCopy:
    """Names of one slice copy as the flat netlist gives them."""

    def __init__(self, part, copy, offset, joined_node, piece_offset, delimiter):
        self.part = part
        self.copy = copy
        self.offset = offset
        self.joined_node = joined_node
        self.piece_offset = piece_offset
        self.delimiter = delimiter
        self.prefix = copy + part.divider
        self.port_net_names = {part.names.get(int(name[1:]), name) if name.startswith("*") else name: name
                               for name in part.port_of_net}

    def port_node(self, port):
        key = (self.copy, port)
        if key not in self.joined_node:
            raise JoinError(f"{self.part.path}: {port} is not a slice port")
        net, number = self.joined_node[key]
        return f"{net}{self.delimiter}{number}"

    def name(self, name):
        if name.startswith("*"):
            index = name[1:]
            if not index.isdigit() or int(index) not in self.part.names:
                raise JoinError(f"{self.part.path}: no name map entry for {name}")
            return f"*{int(index) + self.offset}"
        return self.prefix + name

    def node(self, token):
        name, suffix = split_node(token, self.delimiter)
        if suffix is None:
            return self.port_node(resolve(self.part, name))
        net = name if name in self.part.port_of_net else self.port_net_names.get(name)
        if net is not None:
            if not suffix.isdigit():
                raise JoinError(f"{self.part.path}: node {token} of a port net is not a number")
            joined, base = self.piece_offset[(self.copy, net)]
            return f"{joined}{self.delimiter}{base + int(suffix)}"
        return f"{self.name(name)}{self.delimiter}{suffix}"


def top_node(top, joined_node, token):
    name, suffix = split_node(token, top.delimiter)
    if suffix is None:
        return token
    copy = top_copy(top, name)
    if copy is None:
        return token
    if (copy, suffix) not in joined_node:
        raise JoinError(f"{top.path}: node {token} is no slice port of {copy}")
    net, number = joined_node[(copy, suffix)]
    return f"{net}{top.delimiter}{number}"


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_net(out, name, total, conns, caps, resistors):
    out.write(f"*D_NET {name} {total}\n*CONN\n")
    for words in conns:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for number, words in enumerate(caps, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*RES\n")
    for number, words in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*END\n\n")


def copy_net(net, rename_conn, rename_node):
    conns = [[words[0], rename_conn(words[1])] + words[2:] for words in net.conns]
    caps = [[rename_node(token) for token in words[1:-1]] + [words[-1]] for words in net.caps]
    resistors = [[rename_node(words[1]), rename_node(words[2]), words[3]] for words in net.resistors]
    return conns, caps, resistors


def joined_net(top, part, copies_by_name, joined_node, net):
    """A top net with the slice side of every slice pin on it, as one network."""
    total = net.total
    conns = []
    caps = []
    resistors = []
    ground = {}

    def ground_cap(node, value):
        ground[node] = add_values(ground[node], value) if node in ground else value

    top_rename = lambda token: top_node(top, joined_node, token)
    for words in net.conns:
        name, pin = split_node(words[1], top.delimiter)
        if top_copy(top, name) is None:
            conns.append(words)
    for words in net.caps:
        nodes = [top_rename(token) for token in words[1:-1]]
        if len(nodes) == 1 and nodes[0] != words[1]:
            ground_cap(nodes[0], words[-1])
        else:
            caps.append(nodes + [words[-1]])
    resistors.extend([top_rename(words[1]), top_rename(words[2]), words[3]] for words in net.resistors)

    for copy, pin in net.touched:
        piece = part.port_nets[pin]
        names = copies_by_name[copy]
        total = add_values(total, piece.total)
        conns.extend([words[0], names.node(words[1])] + words[2:] for words in piece.conns if words[0] == "*I")
        for words in piece.caps:
            nodes = [names.node(token) for token in words[1:-1]]
            if len(nodes) == 1 and split_node(words[1], top.delimiter)[1] is None:
                ground_cap(nodes[0], words[-1])
            else:
                caps.append(nodes + [words[-1]])
        resistors.extend([names.node(words[1]), names.node(words[2]), words[3]] for words in piece.resistors)
    caps = [[node, value] for node, value in ground.items()] + caps
    return net.name, total, conns, caps, resistors


def join(top_path, slice_path, out_path, copies, slice_design):
    top = scan_top(top_path, copies, slice_design)
    part = scan_slice(slice_path)
    check_headers(top, part)
    top.delimiter = top.header["*DELIMITER"][0]
    top.divider = top.header["*DIVIDER"][0]
    part.divider = part.header["*DIVIDER"][0]
    if top.delimiter != ":":
        raise JoinError(f"{top_path}: delimiter {top.delimiter}, only ':' is read")
    design = " ".join(part.header.get("*DESIGN", []))
    if design.strip('"') != slice_design:
        raise JoinError(f"{slice_path} is the SPEF of {design}, not {slice_design}")
    joined_node, piece_offset, unextracted = plan(top, part, copies)

    top_last = max(top.names, default=0)
    slice_last = max(part.names, default=0)
    copies_by_name = {}
    for number, copy in enumerate(copies):
        offset = top_last + number * slice_last
        copies_by_name[copy] = SliceCopy(part, copy, offset, joined_node, piece_offset, top.delimiter)

    temporary = out_path + ".partial"
    counts = {"top": 0, "joined": 0, "slice": 0}
    with open(temporary, "w") as out:

        # Header, names and ports
        for key in top.header_order:
            out.write(f"{key} {' '.join(top.header[key])}\n")
        out.write(f"// joined by join_spef.py from {os.path.basename(top_path)} and "
                  f"{os.path.basename(slice_path)} under {' '.join(copies)}\n\n")
        out.write("*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"*{index} {name}\n")
        for copy in copies:
            names = copies_by_name[copy]
            for index, name in part.names.items():
                out.write(f"*{index + names.offset} {names.prefix}{name}\n")
        out.write("\n*PORTS\n")
        for words in top.ports:
            out.write(" ".join(words) + "\n")
        out.write("\n")

        # Top nets, joined where they touch a slice pin
        top_rename = lambda token: top_node(top, joined_node, token)
        keep = lambda token: token
        for event in read_spef(top_path):
            if event[0] != "net":
                continue
            net = event[1]
            if net.name in top.boundary:
                write_net(out, *joined_net(top, part, copies_by_name, joined_node, top.boundary[net.name]))
                counts["joined"] += 1
            else:
                conns, caps, resistors = copy_net(net, keep, top_rename)
                write_net(out, net.name, net.total, conns, caps, resistors)
                counts["top"] += 1

        # Every other slice net under each copy
        for copy in copies:
            names = copies_by_name[copy]
            for event in read_spef(slice_path):
                if event[0] != "net" or event[1].name in part.port_of_net:
                    continue
                net = event[1]
                conns, caps, resistors = copy_net(net, names.node, names.node)
                write_net(out, names.name(net.name), net.total, conns, caps, resistors)
                counts["slice"] += 1
    os.replace(temporary, out_path)
    counts["unextracted"] = unextracted
    return counts, len(joined_node)


def main():
    parser = argparse.ArgumentParser(description="one flat SPEF of a top and its hardened slice copies")
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--slice", required=True, help="the slice's SPEF")
    parser.add_argument("--slice-design", required=True, help="the slice's module name")
    parser.add_argument("--instances", nargs="+", required=True, help="the slice copies in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        counts, pins = join(args.top, args.slice, args.out, args.instances, args.slice_design)
    except (JoinError, OSError, UnicodeDecodeError, ValueError, KeyError) as error:
        if os.path.exists(args.out + ".partial"):
            os.remove(args.out + ".partial")
        print(f"FAIL join_spef error: {type(error).__name__ + ': ' if not isinstance(error, JoinError) else ''}"
              f"{error}")
        return 1
    print(f"PASS join_spef {counts['joined']} nets joined at {pins} slice pins of {len(args.instances)} copies, "
          f"{counts['top']} top nets and {counts['slice']} slice nets renamed"
          + (f", ports extracted on neither side: {' '.join(counts['unextracted'])}" if counts["unextracted"] else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
