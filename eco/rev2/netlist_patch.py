# ============================================================================
# netlist_patch.py : revision 2 netlist patch by cone transplant
# ============================================================================
"""Write the netlist change that turns the released top into revision 2.

Both netlists are read through Yosys as JSON: the release's final netlist
(the routed database's) and the synthesis of the patched RTL. Every net of
both is simulated over the same random values of the registers, the slice
outputs and the top's inputs, with scan_en at 0. A register, clock gate,
slice input or output port whose input differs between the two is an
endpoint to change, and so is every register that only the patched RTL has.
Each such endpoint's cone is copied from the patched netlist back to the
nets of the release that carry the same function, and the release's gates
that lose every load are removed. The result is a Tcl file of edits for the
patch stage and a report of every change.

Signatures that match by chance are guarded against in two ways: the
random values come in phases biased towards 0 and towards 1 (so that wide
ANDs such as a counter near its limit are exercised), and a net is only
reused when its signature is neither almost constant nor almost all ones.
Simulation only finds the change. The sign-off's equiv check proves the
final netlist against the patched RTL's synthesis.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def liberty_cells(paths):
    """Pins, output functions and sequential kind of every cell."""
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        text = read_text(path)
        starts = [(m.start(), m.group(1)) for m in cell_re.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = {"pins": {}, "functions": {}, "kind": "comb"}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                if direction:
                    cell["pins"][pin] = direction.group(1)
                # The function belongs to this pin if it comes before the next pin group
                next_pin = re.search(r"\bpin\s*\(", chunk)
                limit = next_pin.start() if next_pin else len(chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk[:limit])
                if function and cell["pins"].get(pin) == "output":
                    cell["functions"][pin] = function.group(1)
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "icg"
            elif ff:
                cell["kind"] = "ff"
                cell["state"] = (ff.group(1), ff.group(2))
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
            elif latch:
                cell["kind"] = "latch"
                cell["state"] = (latch.group(1), latch.group(2))
                cell["next_state"] = re.search(r"data_in\s*:\s*\"([^\"]*)\"", latch.group(3)).group(1)
            cells[name] = cell
    return cells


def python_expression(function):
    """A Liberty function as a Python expression over masked integers."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    # Juxtaposition means AND
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return text.strip()

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    """A flat netlist from Yosys JSON: cells, bits, drivers and loads."""

    def __init__(self, path, library, top):
        with open(path) as handle:
            data = json.load(handle)
        module = data["modules"][top]
        self.library = library
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                self.ports[label] = (port["direction"], bit)
        self.cells = {}
        for name, cell in module["cells"].items():
            self.cells[name] = {"type": cell["type"], "connections": cell["connections"],
                                "directions": cell.get("port_directions", {})}
        self.names = {}
        for name, info in module["netnames"].items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = name if len(info["bits"]) == 1 else f"{name}[{index + info.get('offset', 0)}]"
                    hidden = info.get("hide_name", 0)
                    if bit not in self.names or (not hidden and self.names[bit][1]):
                        self.names[bit] = (label, hidden)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = self.direction(name, pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        for label, (direction, bit) in self.ports.items():
            if isinstance(bit, int):
                if direction == "input":
                    self.driver[bit] = ("", label)
                else:
                    self.loads[bit].append(("", label))

    def direction(self, cell_name, pin):
        cell = self.cells[cell_name]
        lib = self.library.get(cell["type"])
        if lib and pin in lib["pins"]:
            return lib["pins"][pin]
        return cell["directions"].get(pin, "input")

    def pin_bit(self, cell_name, pin_bit):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match:
            return self.cells[cell_name]["connections"][match.group(1)][int(match.group(2))]
        return self.cells[cell_name]["connections"][pin_bit][0]

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"const{bit}"
        return self.names.get(bit, (f"bit{bit}", 1))[0]


def to_json(netlist, libraries, slice_lib, out_path, log_path):
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_liberty -lib {slice_lib}; read_verilog {netlist}; hierarchy -top hazel_atc; write_json {out_path}"
    with open(log_path, "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=log, stderr=subprocess.STDOUT)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

PHASES = (0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.995, 0.005)
PHASE_BITS = 2048


def random_word(generator, key):
    """The same random value for a key in both netlists, in biased phases."""
    seed = int.from_bytes(hashlib.sha256(f"{generator}:{key}".encode()).digest()[:8], "little")
    draws = numpy.random.default_rng(seed).random(len(PHASES) * PHASE_BITS)
    limits = numpy.repeat(numpy.array(PHASES), PHASE_BITS)
    bits = numpy.packbits(draws < limits, bitorder="little")
    return int.from_bytes(bits.tobytes(), "little")


MASK = (1 << (len(PHASES) * PHASE_BITS)) - 1
LEAVES = {}


class Simulator:
    """Signatures of every bit of a netlist. Leaves are keyed by name."""

    def __init__(self, netlist, seed, held, flipped=(), icg_names=None):
        self.netlist = netlist
        self.seed = seed
        self.held = held
        self.flipped = set(flipped)
        self.icg_names = icg_names or {}
        self.value = {"0": 0, "1": MASK, "x": 0, "z": 0}
        self.expressions = {}

    def leaf(self, key):
        if key not in LEAVES:
            LEAVES[key] = random_word(self.seed, key)
        return LEAVES[key]

    def expression(self, text):
        if text not in self.expressions:
            self.expressions[text] = compile(python_expression(text), text, "eval")
        return self.expressions[text]

    def state_value(self, cell_name, lib):
        """A register's state variables, from the random true value of what it stores."""
        stored = self.leaf("reg:" + cell_name)
        if cell_name in self.flipped:
            stored = ~stored & MASK
        pins = {pin: 0 for pin in lib["pins"]}
        pins["MASK"] = MASK
        pins.update({"SE": 0, "SI": 0, "D": MASK})
        polarity = eval(self.expression(lib["next_state"]), {}, pins) & 1
        first = stored if polarity else (~stored & MASK)
        return {lib["state"][0]: first, lib["state"][1]: ~first & MASK}

    def run(self):
        netlist = self.netlist
        order = []
        pending = {}
        ready = []
        for name, cell in netlist.cells.items():
            lib = netlist.library.get(cell["type"])
            if lib is None or lib["kind"] != "comb":
                ready.append(name)
                continue
            count = 0
            for pin, bits in cell["connections"].items():
                if netlist.direction(name, pin) == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int) and bit in netlist.driver:
                        driver = netlist.driver[bit][0]
                        if driver and netlist.library.get(netlist.cells[driver]["type"], {}).get("kind") == "comb":
                            count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        # Sources first: ports and sequential outputs
        for label, (direction, bit) in netlist.ports.items():
            if direction == "input" and isinstance(bit, int):
                self.value[bit] = 0 if label in self.held else self.leaf("port:" + label)
        sources = [name for name in ready if netlist.library.get(netlist.cells[name]["type"], {"kind": "macro"})["kind"] != "comb"]
        source_set = set(sources)
        queue = [name for name in ready if name not in source_set]
        done = set()
        while sources or queue:
            name = sources.pop() if sources else queue.pop()
            if name in done:
                continue
            done.add(name)
            cell = netlist.cells[name]
            lib = netlist.library.get(cell["type"])
            outputs = []
            if lib is None:
                # A hard macro (the slice): each output bit is a leaf of its own
                for pin, bits in cell["connections"].items():
                    if netlist.direction(name, pin) == "output":
                        for index, bit in enumerate(bits):
                            pin_bit = pin if len(bits) == 1 else f"{pin}[{index}]"
                            self.value[bit] = self.leaf(f"macro:{name}/{pin_bit}")
                            outputs.append(bit)
            elif lib["kind"] in ("ff", "latch"):
                states = self.state_value(name, lib)
                for pin, function in lib["functions"].items():
                    if pin in cell["connections"]:
                        self.value[cell["connections"][pin][0]] = eval(self.expression(function), {}, {**states, "MASK": MASK}) & MASK
                        outputs.append(cell["connections"][pin][0])
            elif lib["kind"] == "icg":
                for pin in lib["pins"]:
                    if lib["pins"][pin] == "output" and pin in cell["connections"]:
                        self.value[cell["connections"][pin][0]] = self.leaf("gclk:" + self.icg_names.get(name, name))
                        outputs.append(cell["connections"][pin][0])
            else:
                values = {"MASK": MASK}
                for pin, bits in cell["connections"].items():
                    if lib["pins"].get(pin) == "input":
                        values[pin] = self.value.get(bits[0], 0)
                for pin, function in lib["functions"].items():
                    if pin in cell["connections"]:
                        bit = cell["connections"][pin][0]
                        self.value[bit] = eval(self.expression(function), {}, values) & MASK
                        outputs.append(bit)
            if lib is None or lib["kind"] != "comb":
                continue
            for bit in outputs:
                for load, _pin in netlist.loads.get(bit, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            queue.append(load)
        left = [name for name, count in pending.items() if count > 0 and name not in done]
        if left:
            raise SystemExit(f"netlist_patch: {len(left)} gates in a combinational loop, e.g. {left[:3]}")

    def bit(self, bit):
        if isinstance(bit, str):
            return self.value[bit]
        return self.value.get(bit, 0)

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

def endpoints(netlist, simulator):
    """Every endpoint's function: registers, clock gates, macro inputs and outputs."""
    result = {}
    icg_names = simulator.icg_names
    for name, cell in netlist.cells.items():
        lib = netlist.library.get(cell["type"])
        if lib is None:
            for pin, bits in cell["connections"].items():
                if netlist.direction(name, pin) != "output":
                    for index, bit in enumerate(bits):
                        pin_bit = pin if len(bits) == 1 else f"{pin}[{index}]"
                        result[f"macro:{name}/{pin_bit}"] = (simulator.bit(bit), [(name, pin_bit)])
        elif lib["kind"] in ("ff", "latch"):
            values = {"MASK": MASK}
            for pin, bits in cell["connections"].items():
                if lib["pins"].get(pin) == "input":
                    values[pin] = simulator.bit(bits[0])
            probe = {pin: 0 for pin in lib["pins"]}
            probe.update({"MASK": MASK, "SE": 0, "SI": 0, "D": MASK})
            polarity = eval(simulator.expression(lib["next_state"]), {}, probe) & 1
            stored = eval(simulator.expression(lib["next_state"]), {}, values) & MASK
            if not polarity:
                stored = ~stored & MASK
            if name in simulator.flipped:
                stored = ~stored & MASK
            result["reg:" + name] = (stored, [(name, "D")])
        elif lib["kind"] == "icg":
            enable = simulator.bit(cell["connections"]["ENA"][0])
            test = simulator.bit(cell["connections"]["SE"][0]) if "SE" in cell["connections"] else 0
            result["icg:" + icg_names.get(name, name)] = (enable | test, [(name, "ENA")])
    for label, (direction, bit) in netlist.ports.items():
        if direction == "output":
            result["port:" + label] = (simulator.bit(bit), [("", label)])
    return result

def clock_gate_loads(netlist):
    """The registers behind each clock gate, through the clock tree's buffers."""
    result = {}
    for name, cell in netlist.cells.items():
        lib = netlist.library.get(cell["type"])
        if not lib or lib["kind"] != "icg":
            continue
        registers = set()
        stack = [cell["connections"]["GCLK"][0]]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in netlist.loads.get(bit, []):
                if not load:
                    continue
                load_lib = netlist.library.get(netlist.cells[load]["type"])
                if load_lib and load_lib["kind"] == "comb":
                    for out_pin in load_lib["functions"]:
                        if out_pin in netlist.cells[load]["connections"]:
                            stack.append(netlist.cells[load]["connections"][out_pin][0])
                elif load_lib and load_lib["kind"] in ("ff", "latch"):
                    registers.add(load)
        result[name] = registers
    return result


def match_clock_gates(release, patched):
    """Patched clock gates named by the release gate that clocks the same registers."""
    release_loads = clock_gate_loads(release)
    patched_loads = clock_gate_loads(patched)
    names = {}
    for name, registers in patched_loads.items():
        if name in release_loads:
            continue
        best, best_count = None, 0
        for release_name, release_registers in release_loads.items():
            count = len(registers & release_registers)
            if count > best_count:
                best, best_count = release_name, count
        if best is not None:
            names[name] = best
    return names


def match_polarity(release, patched, held, icg_names):
    """Registers that the two syntheses store in opposite polarity, found by
    flipping until every register's input agrees or differs beyond a flip."""
    release_sim = Simulator(release, 2, held)
    release_sim.run()
    release_ends = endpoints(release, release_sim)
    flipped = set()
    for round_number in range(12):
        patched_sim = Simulator(patched, 2, held, flipped, icg_names)
        patched_sim.run()
        patched_ends = endpoints(patched, patched_sim)
        toggles = set()
        for key, (signature, _pins) in patched_ends.items():
            if key.startswith("reg:") and key in release_ends:
                if signature != release_ends[key][0] and signature == (~release_ends[key][0] & MASK):
                    toggles.add(key[4:])
        print(f"netlist_patch: polarity round {round_number + 1}, {len(toggles)} registers flipped")
        if not toggles:
            return release_sim, release_ends, patched_sim, patched_ends
        flipped ^= toggles
    raise SystemExit("netlist_patch: register polarities do not settle")

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def entropy_ok(signature):
    ones = bin(signature).count("1")
    total = len(PHASES) * PHASE_BITS
    return 64 <= ones <= total - 64


class Patch:
    def __init__(self, release, patched, release_sim, patched_sim, args):
        self.release = release
        self.patched = patched
        self.release_sim = release_sim
        self.patched_sim = patched_sim
        self.args = args
        self.lines = []
        self.report = []
        self.mapped = {}
        self.new_cells = []
        self.new_nets = []
        self.serial = 0
        # Release nets by signature, skipping clock nets and nets of no function
        self.by_signature = {}
        clock_bits = set()
        for name, cell in release.cells.items():
            lib = release.library.get(cell["type"])
            if lib and lib["kind"] in ("ff", "latch", "icg"):
                for pin in ("CLK", "GCLK"):
                    if pin in cell["connections"]:
                        clock_bits.add(cell["connections"][pin][0])
        self.clock_bits = clock_bits
        for bit, (driver, pin) in release.driver.items():
            if bit in clock_bits:
                continue
            signature = release_sim.bit(bit)
            if not entropy_ok(signature):
                continue
            # A net driven by logic, a register or a port before a buffer's or hold buffer's copy
            copy = driver and release.cells[driver]["type"].startswith(("BUF", "HB"))
            if signature not in self.by_signature or (not copy and self.by_signature[signature][1]):
                self.by_signature[signature] = (bit, copy)
        self.inverter = args.inverter

    def new_net(self, hint):
        self.serial += 1
        name = f"rev2_net_{self.serial}"
        self.new_nets.append(name)
        self.lines.append(f"rev2_net {name}")
        return ("new", name)

    def release_net(self, bit):
        return ("old", self.release.net_name(bit), bit)

    def map_bit(self, bit, depth=0):
        """The release net (existing or new) that carries a patched net's function."""
        if isinstance(bit, str):
            return ("const", bit)
        if bit in self.mapped:
            return self.mapped[bit]
        driver, pin = self.patched.driver.get(bit, (None, None))
        if driver is None:
            raise SystemExit(f"netlist_patch: patched net {self.patched.net_name(bit)} has no driver")
        if driver == "":
            # A top input port
            direction, release_bit = self.release.ports[pin]
            result = self.release_net(release_bit)
            self.mapped[bit] = result
            return result
        cell = self.patched.cells[driver]
        lib = self.patched.library.get(cell["type"])
        signature = self.patched_sim.bit(bit)
        if lib is None:
            release_bit = self.release.pin_bit(driver, pin)
            result = self.release_net(release_bit)
        elif lib["kind"] in ("ff", "latch", "icg"):
            if driver in self.release.cells:
                release_cell = self.release.cells[driver]
                release_lib = self.release.library[release_cell["type"]]
                candidates = [p for p, f in release_lib["functions"].items() if p in release_cell["connections"]]
                # The release register's output of the same function
                result = None
                for candidate in candidates:
                    release_bit = release_cell["connections"][candidate][0]
                    if self.release_sim.bit(release_bit) == signature:
                        result = self.release_net(release_bit)
                if result is None:
                    result = self.invert(self.release_net(release_cell["connections"][candidates[0]][0]))
            else:
                result = self.new_register_output(driver, pin)
        elif entropy_ok(signature) and signature in self.by_signature:
            result = self.release_net(self.by_signature[signature][0])
        elif entropy_ok(signature) and (~signature & MASK) in self.by_signature:
            result = self.invert(self.release_net(self.by_signature[~signature & MASK][0]))
        elif signature == 0 and self.is_constant(bit, 0):
            result = ("const", "0")
        elif signature == MASK and self.is_constant(bit, 1):
            result = ("const", "1")
        else:
            result = self.copy_gate(driver, bit, depth)
        self.mapped[bit] = result
        return result

    def is_constant(self, bit, value):
        driver = self.patched.driver.get(bit, (None, None))[0]
        if not driver:
            return False
        return self.patched.cells[driver]["type"].startswith("TIE")

    def invert(self, net):
        output = self.new_net("inv")
        name = self.add_cell(self.inverter, {"A": net, "Y": output}, "inverter for a function the release has in the other polarity")
        return output

    def add_cell(self, master, pins, reason, name=None):
        if name is None:
            self.serial += 1
            name = f"rev2_cell_{self.serial}"
        self.new_cells.append((name, master, reason))
        connects = " ".join(f"{pin} {{{self.net_text(net)}}}" for pin, net in pins.items())
        self.lines.append(f"rev2_cell {{{name}}} {master} {{{connects}}}")
        self.report.append(f"add      {name:56s} {master:28s} {reason}")
        return name

    def net_text(self, net):
        if net[0] == "const":
            return "const" + net[1]
        return net[1]

    def copy_gate(self, driver, bit, depth):
        cell = self.patched.cells[driver]
        lib = self.patched.library[cell["type"]]
        output = self.new_net(driver)
        self.mapped[bit] = output
        pins = {}
        for pin, bits in cell["connections"].items():
            if lib["pins"].get(pin) == "input":
                pins[pin] = self.map_bit(bits[0], depth + 1)
        for pin in lib["functions"]:
            if pin in cell["connections"]:
                if cell["connections"][pin][0] == bit:
                    pins[pin] = output
        self.add_cell(cell["type"], pins, f"copy of {driver}")
        return output

    def new_register_output(self, driver, pin):
        """A register that only the patched RTL has; its D is wired after the cone is mapped."""
        cell = self.patched.cells[driver]
        bit = cell["connections"][pin][0]
        output = self.new_net(driver)
        self.mapped[bit] = output
        self.pending_registers.append((driver, output))
        return output


def closest_register(release, patched, name):
    """The release register that a new register sits beside: same clock net in
    the patched netlist and the longest common name prefix."""
    clock_bit = patched.cells[name]["connections"]["CLK"][0]
    best, best_length = None, -1
    for load, pin in patched.loads.get(clock_bit, []):
        if pin != "CLK" or load == name or load not in release.cells:
            continue
        length = len(os.path.commonprefix([load, name]))
        if length > best_length:
            best, best_length = load, length
    if best is None:
        raise SystemExit(f"netlist_patch: no release register shares the clock of {name}")
    return best

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the release's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--slice-lib", required=True, help="the slice's Liberty view")
    parser.add_argument("--libs", help="file naming the cell Liberty files; default the kit's SS views")
    parser.add_argument("--out", required=True, help="Tcl edits for the patch stage")
    parser.add_argument("--report", required=True, help="change list")
    parser.add_argument("--work", required=True, help="folder for the JSON netlists")
    parser.add_argument("--vt", default="L R SL", help="threshold flavours of the cells")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--held", default="scan_en", help="input ports held at 0")
    args = parser.parse_args()

    if args.libs:
        with open(args.libs) as handle:
            libraries = handle.read().split()
    else:
        lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        libraries = []
        for vt in args.vt.split():
            for group in ("AO", "INVBUF", "OA", "SIMPLE"):
                stamp = "220122" if group == "INVBUF" else "211120"
                libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{stamp}.lib.gz"))
            libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib"))
    library = liberty_cells(libraries)
    os.makedirs(args.work, exist_ok=True)
    release_json = os.path.join(args.work, "release.json")
    patched_json = os.path.join(args.work, "patched.json")
    to_json(args.release, libraries, args.slice_lib, release_json, os.path.join(args.work, "release_json.log"))
    to_json(args.patched, libraries, args.slice_lib, patched_json, os.path.join(args.work, "patched_json.log"))
    release = Netlist(release_json, library, "hazel_atc")
    patched = Netlist(patched_json, library, "hazel_atc")
    held = set(args.held.split(","))

    icg_names = match_clock_gates(release, patched)
    print(f"netlist_patch: {len(icg_names)} clock gates matched by their registers")
    release_sim, release_ends, patched_sim, patched_ends = match_polarity(release, patched, held, icg_names)

    missing = sorted(set(release_ends) - set(patched_ends))
    if missing:
        print(f"netlist_patch: {len(missing)} release endpoints are not in the patched netlist, e.g. {missing[:5]}")
    # The scan chains' outputs are the layout's own, tied low in the RTL
    inserted = sorted(key for key in patched_ends if key.startswith("port:scan_out"))
    changed = sorted(key for key in patched_ends if key in release_ends and key not in inserted
                     and patched_ends[key][0] != release_ends[key][0])
    added = sorted(key for key in patched_ends if key not in release_ends)
    print(f"netlist_patch: {len(patched_ends)} endpoints, {len(changed)} changed, {len(added)} new, {len(missing)} gone")

    patch = Patch(release, patched, release_sim, patched_sim, args)
    patch.pending_registers = []
    header = ["# Generated by eco/rev2/netlist_patch.py: the revision 2 netlist change, one edit a line",
              f"# release netlist {args.release}", f"# patched netlist {args.patched}"]
    rewired = []

    # Each changed endpoint takes the mapped net of its patched cone
    for key in changed:
        signature, pins = patched_ends[key]
        kind, name = key.split(":", 1)
        if kind == "reg":
            cell = patched.cells[name]
            lib = library[cell["type"]]
            bit = cell["connections"]["D"][0]
            release_lib = library[release.cells[name]["type"]]
            net = patch.map_bit(bit)
            rewired.append((name, "D", net, key))
        elif kind == "icg":
            patched_name = patched_ends[key][1][0][0]
            release_name = release_ends[key][1][0][0]
            bit = patched.cells[patched_name]["connections"]["ENA"][0]
            rewired.append((release_name, "ENA", patch.map_bit(bit), key))
        elif kind == "macro":
            cell_name, pin_bit = name.split("/")
            bit = patched.pin_bit(cell_name, pin_bit)
            rewired.append((cell_name, pin_bit, patch.map_bit(bit), key))
        else:
            raise SystemExit(f"netlist_patch: a changed output port {name} is not handled")

    # Registers that only the patched RTL has: their outputs first, then their cones
    for key in added:
        if key.startswith("reg:"):
            name = key[4:]
            cell = patched.cells[name]
            lib = library[cell["type"]]
            output_pin = next(p for p in lib["functions"] if p in cell["connections"])
            patch.map_bit(cell["connections"][output_pin][0])
        elif not key.startswith("port:"):
            raise SystemExit(f"netlist_patch: a new endpoint {key} is not handled")
    placed = set()
    while patch.pending_registers:
        name, output = patch.pending_registers.pop(0)
        if name in placed:
            continue
        placed.add(name)
        cell = patched.cells[name]
        sibling = closest_register(release, patched, name)
        sibling_cell = release.cells[sibling]
        data = patch.map_bit(cell["connections"]["D"][0])
        lib = library[cell["type"]]
        sibling_lib = library[sibling_cell["type"]]
        # The new register takes its sibling's master, clock net and scan enable;
        # both store inverted (QN), as the patched netlist's does.
        out_pin = next(p for p in lib["functions"] if p in cell["connections"])
        sibling_out = next(p for p in sibling_lib["functions"] if p in sibling_cell["connections"])
        if lib["functions"][out_pin] != sibling_lib["functions"][sibling_out]:
            raise SystemExit(f"netlist_patch: {name} and its sibling {sibling} differ in output polarity")
        header.append(f"# new register {name} beside {sibling}")
        patch.lines.append(f"rev2_register {{{name}}} {{{sibling}}} {{{patch.net_text(data)}}} {{{patch.net_text(output)}}}")
        patch.new_cells.append((name, sibling_cell["type"], f"new register beside {sibling}"))
        patch.report.append(f"add      {name:56s} {sibling_cell['type']:28s} new register, clock, scan enable and chain place of {sibling}")

    for cell_name, pin, net, key in rewired:
        patch.lines.append(f"rev2_rewire {{{cell_name}}} {pin} {{{patch.net_text(net)}}}")
        patch.report.append(f"rewire   {cell_name + '/' + pin:56s} {'':28s} {key} takes {patch.net_text(net)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(header + patch.lines) + "\n")
        handle.write("rev2_sweep\n")
    with open(args.report, "w") as handle:
        handle.write("# Generated by eco/rev2/netlist_patch.py: revision 2 netlist change list\n")
        handle.write(f"# endpoints {len(patched_ends)}, changed {len(changed)}, new {len(added)}, gone {len(missing)}\n")
        handle.write(f"# cells added {len(patch.new_cells)}, nets added {len(patch.new_nets)}, endpoints rewired {len(rewired)}\n")
        for key in changed:
            handle.write(f"changed  {key}\n")
        for key in added:
            handle.write(f"new      {key}\n")
        for line in patch.report:
            handle.write(line + "\n")
    print(f"netlist_patch: {len(patch.new_cells)} cells added, {len(rewired)} endpoints rewired")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
