# ============================================================================
# break_chain.py : broken copy of a netlist for the shift self-test
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    name = re.escape(instance)
    match = re.search(rf"^\s*\w+\s+(?:\\{name}\s|{name}\s*\()", text, re.M)
    if match is None:
        raise netlist.NetlistError(f"instance {instance} not found in the text")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(statement, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", statement)
    if match is None:
        raise netlist.NetlistError(f"pin {pin} not found in {statement[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="atc_slice")
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = netlist.Design([args.netlist], args.models, args.top)
    tracer = netlist.Tracer(design)
    chains = {chain: tracer.chain(f"scan_out[{chain}]")[1] for chain in (1, 2, 3)}
    for chain, flops in chains.items():
        if len(flops) < 4 or any(len(flop) != 1 for flop in flops):
            sys.exit(f"break_chain: chain {chain} is too short or not flat")

    moved = chains[1][len(chains[1]) // 2][0]
    source = chains[2][len(chains[2]) // 3][0]
    held = chains[3][len(chains[3]) // 2][0]
    text = pathlib.Path(args.netlist).read_text()

    # SI moved to another chain
    # Chain 1 then takes chain 2's data and leaves its own first half idle.
    start, end = statement_span(text, source)
    source_net = pin_text(text[start:end], "QN").group(1)
    start, end = statement_span(text, moved)
    statement = text[start:end]
    pin = pin_text(statement, "SI")
    text = text[:start] + statement[:pin.start(1)] + source_net + statement[pin.end(1):] + text[end:]

    # SE tied low
    # The chain stays whole, so only the simulation can see this fault.
    start, end = statement_span(text, held)
    statement = text[start:end]
    pin = pin_text(statement, "SE")
    text = text[:start] + statement[:pin.start(1)] + "1'b0" + statement[pin.end(1):] + text[end:]

    pathlib.Path(args.output).write_text(text)
    print(f"break_chain: SI of {moved} (chain 1, flop {len(chains[1]) // 2 + 1}) moved to the QN of "
          f"{source} (chain 2, flop {len(chains[2]) // 3 + 1})")
    print(f"break_chain: SE of {held} (chain 3, flop {len(chains[3]) // 2 + 1}) tied low")


if __name__ == "__main__":
    main()
