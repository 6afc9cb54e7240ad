# ============================================================================
# counter_cones.py : the patch leaves the in-flight counters untouched
# ============================================================================
"""Fail if the revision 2 patch removed a gate of, or rewired, the in-flight
counters and their overflow gather.

Reads the release netlist as netlist_patch.py wrote it (release.json) and the
patch stage's change list. The registers are u_inflight_ctr's count and
overflow registers; their cones run back to the registers and ports.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release-json", required=True)
    parser.add_argument("--changes", required=True, help="the patch stage's change list")
    parser.add_argument("--vt", default="L R SL")
    args = parser.parse_args()

    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in args.vt.split():
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            stamp = "220122" if group == "INVBUF" else "211120"
            libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{stamp}.lib.gz"))
        libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib"))
    library = netlist_patch.liberty_cells(libraries)
    release = netlist_patch.Netlist(args.release_json, library, "hazel_atc")

    registers = [name for name, cell in release.cells.items()
                 if name.startswith("u_inflight_ctr.") and ("count" in name or "overflow" in name)
                 and library.get(cell["type"], {}).get("kind") == "ff"]
    cone = set()
    for register in registers:
        stack = [release.cells[register]["connections"]["D"][0]]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = release.driver.get(bit, ("", ""))[0]
            if not driver or library.get(release.cells[driver]["type"], {}).get("kind") != "comb":
                continue
            cone.add(driver)
            for pin, bits in release.cells[driver]["connections"].items():
                if library[release.cells[driver]["type"]]["pins"].get(pin) == "input":
                    stack.append(bits[0])

    removed, rewired = [], []
    with open(args.changes) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "remove":
                removed.append(fields[1])
            elif fields[0] == "rewire":
                rewired.append(fields[1])
    touched = sorted(set(removed) & cone)
    touched_registers = sorted(set(rewired) & set(registers))
    print(f"counter_cones: {len(registers)} counter and overflow registers, {len(cone)} gates in their cones; "
          f"{len(removed)} gates removed, {len(touched)} of them in the cones; "
          f"{len(touched_registers)} of the registers rewired")
    for name in touched + touched_registers:
        print(f"touched {name}")
    print(f"counter_cones: {'PASS' if not (touched or touched_registers) else 'FAIL'}")
    sys.exit(1 if touched or touched_registers else 0)


if __name__ == "__main__":
    main()
