# Hazel-ATC

Hazel-ATC is the DMA address translation cache of a 400G TDISP-capable RDMA NIC, built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). Two DMA request ports each take one lookup a cycle. A hash of interface and page
picks one of four 4-way, 256-set cache slices (`atc_slice`), each hardened once and placed four times, mirrored,
around a spine of top-level logic (`hazel_atc`) that holds request routing, response merge, the TDISP state and
epoch table for 64 interfaces, the in-flight DMA counters, the page-table walker port and the APB registers.

![Slice after routing](runs/atc_slice_final.png)

The design is **not signed off**. Both levels have been taken through the whole flow in a first pass: the slice to
a routed database, GDS and a whole `signoff` run, which fails only static IR drop, setup slack and the run record;
the top through placement, clock trees and global routing; its detailed routing (3,266 violations after two
passes) was stopped unfinished at the end of the pass. The RTL is frozen at
commit 124d0eb (section 12 of the specification); later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Each figure below names the run that gave it. Runs are listed in `runs/index.rst`. Slice run C is the slice's
first pass (`runs/slice_route.rst`), its sign-off figures from `signoff run signoff/atc_slice.toml` on its routed
database before the ECO; top run E is the top's (`runs/top_route.rst`). Timing that rests on the SRAMs uses their
typical-only views with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle, spread addresses | 2.0 | 2.000 | slice sign-off run C, bench `+test=workload` |
| Hit latency without contention | at most 11 cycles | 9 cycles | slice sign-off run C, bench `+test=latency` |
| Invalidation done under full traffic | at most 600 cycles | 522 cycles | slice sign-off run C, bench `+test=invalidation` |
| Done after the old epoch's last completion | at most 10 cycles | 5 cycles | slice sign-off run C, bench `+test=invalidation` |
| Line and branch coverage | at least 90% at each level | 100% and 100% at both levels, one listed exclusion | `signoff run --only coverage` at both levels on the frozen RTL |
| Slice cells (estimate 22,000) | ceiling 44,000 in the limits | 30,518 synthesized; 32,925 placed after repair, tree and hold | slice run C |
| Top cells of its own (estimate 17,000) | ceiling 34,000 in the limits | 38,600 synthesized; 55,720 after tree, 9,553 hold buffers and global routing | top run E |
| SLVT share per level | at most 35% | 2.31% slice (routed), 7.44% top (global route) | `make target-slvt`, slice run C, top run E |
| Starting slice utilization | 54% | 54.00% | `make target-utilization`, slice run C |
| Channels between slices and to the die edge | at most 12 um | 8.616 um widest | `make target-channels`, top run E |
| Setup slack at SS, slice | at least 0 | -26.1 ps on six clock-gate enables; +2.8 ps after the ECO's repair, whose reroute did not converge | slice sign-off run C |
| Hold slack, slice | at least 0 | +6.3 ps at FF | slice sign-off run C |
| Setup and hold slack, top | at least 0 | +6.5 ps and +9.9 ps at global route (estimated parasitics) | top run E |
| Static IR drop, slice's share | at most 1.0% per rail | 1.04% VSS, 1.03% VDD | slice sign-off run C |
| Static IR drop, both levels | at most 2% per rail | top not measured yet | |
| Slice clock pins against each other | at most 10 ps | 4.6 ps at SS (placement parasitics) | top run E, tree stage |
| Slice registers against the spine's | at most 30 ps | within 4.4 ps at SS, 23 to 27 ps late at FF (placement parasitics) | top run E, tree stage |
| Clock slew, port skew, clock skew (slice) | sign-off's limits | 36.5 ps, 24.2 ps, 53.4 ps; `clocks` passed | slice sign-off run C |
| Scan shift through every chain | every chain flushes | slice: 4 chains of 1,292 to 1,295 flip-flops pass on the routed netlist; top not run yet | `make scan-shift-slice`, slice run C |
| Flat timing across both levels | closes in both modes and corners | not run yet: the top has no final netlist | |
| SIGNOFF PASS at slice and top | one clean run | slice FAIL (ir, slack, record); top not run | slice sign-off run C |

## Test command

```
make ci
```

It runs, four jobs side by side: `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` at
both levels; synthesis and the slice's flow through global placement with the floorplan and scan check (and the
check failing once on a moved pin); `signoff run --early` on the slice's placed database and the top's synthesized
netlist; the Icarus four-state check of the control outputs after reset; and the check that no path runs from the
TDISP port to the response ports (with its failure on a bad netlist). `.ci/run` calls it. The time of the latest
rehearsal on a clean clone is given in `runs/index.rst`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff` on each (the slice first, since
the top's `levels` check reads its run) and then the project's own checks. It takes several hours and runs outside
CI; its failures stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout and its Python module (`$PYTHON_EXE`), the
ASAP7 kit and its platform in `$FLOW_HOME`, and Rumur (Debian package `rumur`) for `make model`, which runs outside
CI.

## Main targets

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | own Yosys synthesis of each level |
| `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route` | slice scan swap, floorplan, grid, placement, clock tree, global and detailed routing |
| `make slice-eco`, `make slice-final`, `make slice-gds`, `make slice-views` | slice timing ECO on the routed database, final outputs and SPEF, GDS, abstract and Liberty at SS, TT and FF |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final`, `make top-gds` | the same for the top, on the slice's views |
| `make check-floorplan`, `make check-floorplan-top` (and `-selftest`) | floorplan, pin and scan-chain rules, and each check failing once |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-selftest` | scan shift simulation through every chain of the netlist, and its failure on a broken chain |
| `make targets`, `make flat-timing`, `make targets-selftest` | own checks of the targets that `signoff` doesn't measure, flat timing across both levels, and each check failing once |
| `make signoff` | everything above from a clean checkout, with `signoff` at both levels |
| `make model` | the two Murphi models of the invalidation protocol |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | reference model, scoreboard and testbench |
| `model/` | Murphi models |
| `syn/`, `constraints/`, `flow/` | synthesis script, SDCs by level and mode, flow scripts by block |
| `scripts/` | own checks: floorplan and scan rules, scan shift, targets, flat timing, four-state and TDISP path |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface specification, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Open items and known weaknesses

The design is not signed off. `signoff/pending` lists the slice's failing checks with their figures. The items
below are open as well.

- The top has no detailed routing, GDS or whole `signoff` run yet, so the top's IR drop, the IR sum over both
  levels, flat timing, the top's scan shift and the skew at the routed top are not measured.
- The slice's ECO stage repaired setup to +2.8 ps and hold to +10.0 ps before rerouting, but the reroute of its
  150 nets did not converge (852, then 571 violations; the same start with fillers only) and was stopped, so no
  ECO database exists. The cause is not known yet.
- The slice's static drop is 1.04% against its 1.0% share, from one spot where two SRAM clock buffers stand on a
  row segment that the grid feeds from one end.
- The top's own logic is 38,600 cells at synthesis against the 17,000 estimate (the limits' ceiling is 34,000, the
  size check's bound 51,000), and 9,553 hold buffers join it after the tree. The in-flight counters are about
  15,500 of the synthesized cells.
- The top's 10,089 flip-flops give chains of 3,343 against the plan's 1,100 or so; the shift time of a pattern
  follows them. Chain 19 holds only the 60 flip-flops on `apb_clk`, since balancing it would need a lockup
  latch and a scan path between the clocks.
- The slice's detailed routing took 1 h 43 min on eight threads of a loaded machine, well over the usual
  figure for its size, and the reason is not known; fill placed before routing is one candidate.
- CI passes but takes about 32 minutes against its aim of 20 (`runs/index.rst`, section 3); the top's mutant
  run is most of it.
- Mutants pass their bars at both levels; the survivors and why the ports do not reach them are listed in
  `runs/mutants.rst`.
- The layout pictures are generated by `make slice-image` and `make top-image`; the top's is drawn at 0.3 um a
  pixel, so standard cells do not show in it.
