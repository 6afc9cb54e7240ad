# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCRIPT_DIR = pathlib.Path(__file__).resolve().parent
HELD_INPUTS = {"rst_n": 1, "presetn": 1, "scan_en": 1, "scan_mode": 1}
MARGIN_CYCLES = 16


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def stream(chain, cycles):
    """Shift-in bits of one chain: a walking one, a walking zero, then 0011 repeated.

    The single one and the single zero sit at a position of their own in each
    chain, so that a chain of the wrong length or a swapped chain shows. The
    whole stream is longer than twice the longest chain.
    """
    bits = []
    for cycle in range(cycles):
        if cycle < 32:
            bits.append(1 if cycle == 4 + chain % 24 else 0)
        elif cycle < 64:
            bits.append(0 if cycle == 36 + chain % 24 else 1)
        else:
            bits.append(((cycle + chain) >> 1) & 1)
    return bits


# ----------------------------------------------------------------------------
# Testbench pieces
# ----------------------------------------------------------------------------
def instance_text(module, chains):
    connections = []
    for port in module.port_order:
        direction, bits = module.ports[port]
        width = len(bits)
        if port in ("scan_in", "scan_out"):
            if width != chains or bits[0] != f"{port}[{chains - 1}]":
                raise netlist.NetlistError(f"{port} must be declared [{chains - 1}:0]")
            value = port
        elif port in ("clk", "pclk"):
            value = "clk"
        elif direction == "output":
            value = ""
        elif port in HELD_INPUTS:
            value = f"{width}'d{HELD_INPUTS[port]}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    return f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n"


def run_logged(command, log_path, timeout):
    """Runs a command with its output in a log; returns the exit status, or None on a time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# Taps, fill and decap have no pins, so the simulation copies leave them out
PHYSICAL_INSTANCE = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", re.M)


def simulation_copies(work, netlists):
    copies = []
    for index, path in enumerate(netlists):
        copy = work / f"netlist_{index}.v"
        copy.write_text(PHYSICAL_INSTANCE.sub("", path.read_text()))
        copies.append(copy)
    return copies


def build_simulation(work, netlists, blocks, chains, cycles, threads, timeout, extra):
    """Verilates the testbench, the models and the netlists; returns problems."""
    shutil.rmtree(work / "obj", ignore_errors=True)
    config = work / "blocks.vlt"
    config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "-I" + str(work), f"-GCHAINS={chains}", f"-GCYCLES={cycles}", "-CFLAGS", "-O0",
               "-Mdir", str(work / "obj"), "-o", "scan_shift_sim"]
    if blocks:
        command += ["--hierarchical", str(config)]
    command += extra
    command += [str(SCRIPT_DIR / "scan_shift_tb.v"), str(work / "cells.v"), str(SCRIPT_DIR / "sram_models.v")]
    command += [str(path) for path in simulation_copies(work, netlists)]
    status = run_logged(command, work / "build.log", timeout)
    if status is None:
        return [f"verilator timed out after {timeout} s"]
    if status != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if line.startswith("%Error")]
        return [f"verilator exit status {status}: " + " | ".join(errors[:5])]
    return []


def run_simulation(work, chains, cycles, seed, timeout):
    """One flush from a random start state; returns (samples, problems)."""
    log_path = work / f"simulation_{seed}.log"
    status = run_logged([str(work / "obj" / "scan_shift_sim"), f"+stimulus={work / 'stimulus.txt'}",
                         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log_path, timeout)
    if status is None:
        return None, [f"simulation (seed {seed}) timed out after {timeout} s"]
    problems = [] if status == 0 else [f"simulation (seed {seed}) exit status {status}"]
    samples = {}
    done = False
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["S"] and len(fields) == 3 and len(fields[2]) == chains:
            samples[int(fields[1])] = fields[2]
        elif fields[:2] == ["SHIFT", "DONE"]:
            done = True
        elif line.startswith("%Error") or line.startswith("SHIFT"):
            problems.append(f"simulator: {line.strip()}")
    if not done or len(samples) != cycles:
        problems.append(f"simulation (seed {seed}) ended after {len(samples)} of {cycles} cycles")
    return samples, problems


def merge_runs(first, second, chains, cycles):
    """One sample string a cycle, with x where the two runs disagree or a sample is missing."""
    merged = {}
    for cycle in range(cycles):
        left = first.get(cycle, "x" * chains)
        right = second.get(cycle, "x" * chains)
        merged[cycle] = "".join(a if a == b and a in "01" else "x" for a, b in zip(left, right))
    return merged


# ----------------------------------------------------------------------------
# Judgement of one chain
# ----------------------------------------------------------------------------
def observed(samples, chain, chains, cycles):
    return [samples.get(cycle, "x" * chains)[chains - 1 - chain] for cycle in range(cycles)]


def measured_length(outputs, inputs):
    """The shortest delay and polarity under which the output copies the input to the end."""
    cycles = len(inputs)
    for delay in range(0, cycles - MARGIN_CYCLES):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


def judge(outputs, inputs, length, inverted):
    """Problems of a chain against its traced length and polarity."""
    problems = []
    unknown = [cycle for cycle in range(length, len(inputs)) if outputs[cycle] not in "01"]
    if unknown:
        problems.append(f"{len(unknown)} unknown samples after the chain is full, first at cycle {unknown[0]} "
                        f"({outputs[unknown[0]]})")
    wrong = [cycle for cycle in range(length, len(inputs))
             if outputs[cycle] in "01" and int(outputs[cycle]) != inputs[cycle - length] ^ inverted]
    if wrong:
        problems.append(f"{len(wrong)} samples differ from scan_in delayed by {length} cycles"
                        f"{' and inverted' if inverted else ''}, first at cycle {wrong[0]}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist (repeat for blocks)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--flavours", default="L R SL")
    parser.add_argument("--clocks", default="clk pclk", help="clock ports that may clock a chain")
    parser.add_argument("--block", action="append", default=[], help="module verilated once as a block")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--verilator-option", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [pathlib.Path(path) for path in args.netlist]
    problems = []
    report = []

    def fail(text):
        problems.append(text)

    for path in netlists:
        if not path.is_file():
            print(f"SCAN SHIFT FAIL {args.top}: netlist {path} not found")
            return 1

    # Cell models
    status = subprocess.run([sys.executable, str(SCRIPT_DIR / "cell_models.py"), "--kit", args.kit,
                             "--flavours", args.flavours, "--output", str(work / "cells.v")]).returncode
    if status != 0:
        print(f"SCAN SHIFT FAIL {args.top}: cell models not written")
        return 1

    # Chain trace
    start = time.time()
    try:
        design = netlist.Design(netlists, [work / "cells.v", SCRIPT_DIR / "sram_models.v"], args.top)
        top = design.modules[args.top]
        if "scan_out" not in top.ports or "scan_in" not in top.ports:
            raise netlist.NetlistError(f"{args.top} has no scan_in or scan_out port")
        chains = len(top.ports["scan_out"][1])
        if chains == 0:
            raise netlist.NetlistError(f"{args.top} has no scan chain")
        (work / "dut_instance.vh").write_text(instance_text(top, chains))
    except (netlist.NetlistError, OSError) as error:
        print(f"SCAN SHIFT FAIL {args.top}: {error}")
        return 1

    tracer = netlist.Tracer(design)
    traces = {}
    owner = {}
    for chain in range(chains):
        try:
            source, flops, inversions = tracer.chain(f"scan_out[{chain}]")
        except netlist.NetlistError as error:
            fail(f"chain {chain}: {error}")
            continue
        traces[chain] = (source, flops, inversions)
        if source != f"scan_in[{chain}]":
            fail(f"chain {chain}: scan_out[{chain}] is fed from {source}")
        if not flops:
            fail(f"chain {chain}: no flop between {source} and scan_out[{chain}]")
        shared = {}
        for flop in flops:
            if flop in owner:
                shared.setdefault(owner[flop], []).append(flop)
            owner.setdefault(flop, chain)
        for other, names in sorted(shared.items()):
            fail(f"chain {chain}: {len(names)} flops are on chain {other} too, first {'/'.join(names[0])}")
        roots = sorted({tracer.clock_root(flop) for flop in flops})
        traces[chain] += (roots,)
        if len(roots) > 1:
            fail(f"chain {chain}: flops on {len(roots)} clocks ({', '.join(roots)})")
        elif roots and roots[0] not in args.clocks.split():
            fail(f"chain {chain}: flops clocked from {roots[0]}")
    every_flop = tracer.scan_flops()
    off_chain = [flop for flop in every_flop if flop not in owner]
    if off_chain:
        fail(f"{len(off_chain)} scan flops on no chain, first {'/'.join(off_chain[0])}")
    trace_seconds = time.time() - start

    # Stimulus
    longest = max([len(trace[1]) for trace in traces.values()] + [1])
    cycles = 2 * longest + MARGIN_CYCLES
    streams = [stream(chain, cycles) for chain in range(chains)]
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Simulation
    # Verilator has no unknown value, so the flush runs twice from two random
    # start states: a sample on which the runs differ counts as unknown.
    start = time.time()
    samples = None
    build_problems = build_simulation(work, netlists, args.block, chains, cycles, args.threads, args.timeout,
                                      args.verilator_option)
    for text in build_problems:
        fail(text)
    build_seconds = time.time() - start
    start = time.time()
    if not build_problems:
        runs = []
        for seed in (1, 2):
            run_samples, run_problems = run_simulation(work, chains, cycles, seed, args.timeout)
            for text in run_problems:
                fail(text)
            runs.append(run_samples or {})
        samples = merge_runs(runs[0], runs[1], chains, cycles)
    simulation_seconds = time.time() - start

    # Chains
    for chain in range(chains):
        outputs = observed(samples or {}, chain, chains, cycles)
        delay, polarity = measured_length(outputs, streams[chain]) if samples else (None, None)
        seen = "no match" if delay is None else f"{delay} cycles{', inverted' if polarity else ''}"

        # A chain that copies another chain's input is named, to help the diagnosis
        for other in range(chains) if samples and delay is None else []:
            other_delay, other_polarity = measured_length(outputs, streams[other])
            if other_delay is not None:
                seen = (f"no match, but copies scan_in[{other}] after {other_delay} cycles"
                        f"{', inverted' if other_polarity else ''}")
                break
        if chain not in traces:
            report.append(f"chain {chain:2d}: trace failed, simulation {seen}")
            continue
        # The kit's scan flop drives only QN, so the data inverts at every
        # flop, and at every inverter that the path passes
        source, flops, inversions, roots = traces[chain]
        inverted = inversions % 2
        line = (f"chain {chain:2d}: {source:>12} -> scan_out[{chain}]  {len(flops):5d} flops  "
                f"{inversions:5d} inversions  clock {','.join(roots) or '-'}  simulation {seen}")
        report.append(line)
        if samples is None:
            continue
        for text in judge(outputs, streams[chain], len(flops), inverted):
            fail(f"chain {chain}: {text}")
        if delay is not None and (delay, polarity) != (len(flops), inverted):
            fail(f"chain {chain}: simulated length {delay}{' inverted' if polarity else ''} against "
                 f"{len(flops)}{' inverted' if inverted else ''} traced")

    # Report
    summary = (f"{args.top}: {chains} chains, {len(owner)} of {len(every_flop)} scan flops on chains, "
               f"{cycles} shift cycles, trace {trace_seconds:.1f} s, build {build_seconds:.1f} s, "
               f"two runs {simulation_seconds:.1f} s")
    verdict = "SCAN SHIFT PASS" if not problems else "SCAN SHIFT FAIL"
    report += [f"FAIL {text}" for text in problems]
    report.append(f"{verdict} {summary}")
    text = "\n".join(report)
    (work / "report.txt").write_text(text + "\n")
    print(text)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
