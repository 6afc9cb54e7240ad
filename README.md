# Hazel-ATC

Hazel-ATC is the DMA address translation cache of a 400G TDISP-capable RDMA NIC, built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). Two DMA request ports each take one lookup a cycle. A hash of interface and page
picks one of four 4-way, 256-set cache slices (`atc_slice`), each hardened once and placed four times, mirrored,
around a spine of top-level logic (`hazel_atc`) that holds request routing, response merge, the TDISP state and
epoch table for 64 interfaces, the in-flight DMA counters, the page-table walker port and the APB registers.

![Slice after routing](runs/atc_slice_final.png)

The design is **not signed off**. Both levels have been taken through the whole flow in a first pass, to routed
databases, GDS and whole `signoff` runs. The slice's run is OPEN: static IR drop (1.04% against 1.0%) and the run
record stand open, and its other 26 checks pass. The top's run is OPEN too: its static IR drop (3.69%), one
unbuffered scan input that also misses hold by 17 ps in shift, and its record stand open, its levels check waits
for a slice run that passes, and its other 25 checks pass.
`make signoff`, run whole on a clean clone of commit 1426635, rebuilt both levels from the RTL to GDS in 3 h 56 min and
repeated runs C and E byte for byte (`runs/release_run.rst`). The RTL is frozen at commit 124d0eb (section 12 of
the specification); later RTL changes need a reason from a report, a review or a failing test.

![Top after routing](runs/hazel_atc_final.png)

## Targets and results

Each figure below names the run that gave it. Runs are listed in `runs/index.rst`. Slice run C is the slice's
first pass (`runs/slice_route.rst`) and top run E the top's (`runs/top_route.rst`); their sign-off figures come
from `signoff run` on each level's final database after its ECO, and the own checks' from `make targets`,
`make flat-timing` and `make scan-shift-slice scan-shift-top` on the same databases. The whole run of
`make signoff` (slice run D, top run F) gave the same databases and figures. Timing that rests on the SRAMs
uses their typical-only views with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle, spread addresses | 2.0 | 2.000 | slice sign-off run C, bench `+test=workload` |
| Hit latency without contention | at most 11 cycles | 9 cycles | slice sign-off run C, bench `+test=latency` |
| Invalidation done under full traffic | at most 600 cycles | 522 cycles | slice sign-off run C, bench `+test=invalidation` |
| Done after the old epoch's last completion | at most 10 cycles | 5 cycles | slice sign-off run C, bench `+test=invalidation` |
| Line and branch coverage | at least 90% at each level | 100% and 100% at both levels, one listed exclusion | sign-off runs C and E, `coverage` |
| Slice cells (estimate 22,000) | ceiling 44,000 in the limits | 30,518 synthesized; 32,925 placed after repair, tree and hold | slice run C |
| Top cells of its own (estimate 17,000) | ceiling 34,000 in the limits | 38,600 synthesized; 55,720 placed in the final database, with the tree and 9,553 hold buffers | top sign-off run E |
| SLVT share per level | at most 35% | 2.49% slice, 8.63% top, after the ECOs | `make target-slvt`, runs C and E |
| Starting slice utilization | 54% | 54.00% | `make target-utilization`, slice run C |
| Channels between slices and to the die edge | at most 12 um | 8.616 um widest | `make target-channels`, top run E |
| Setup slack at SS, slice | at least 0 | +5.0 ps | slice sign-off run C |
| Hold slack, slice | at least 0 | +6.3 ps at FF | slice sign-off run C |
| Setup slack at SS, top (slices by their Liberty) | at least 0 | +3.7 ps | top sign-off run E |
| Hold slack, top (slices by their Liberty) | at least 0 | +1.2 ps at FF in the functional mode; -17.2 ps at SS in shift, at the unbuffered `scan_in[19]` | top sign-off run E |
| Flat timing across both levels | closes in both modes and corners | setup +3.7 ps at SS; hold -18.4 ps at SS and -17.2 ps at FF across the slice boundary; 11 crossings over their budget at SS in the functional mode, up to 472.7 ps against 400 ps | `make flat-timing` at commit 188f3a3 on the databases of runs D and F |
| Static IR drop, slice's share | at most 1.0% per rail | 1.04% VSS, 1.03% VDD | slice sign-off run C |
| Static IR drop, top's share | at most 1.0% per rail | 3.69% VSS, 3.48% VDD | top sign-off run E |
| Static IR drop, both levels | at most 2% per rail | 4.73% VSS, 4.51% VDD | `make target-ir`, runs C and E |
| Slice clock pins against each other | at most 10 ps | 16.1 ps at SS, 13.8 ps at FF | `make target-clock-skew`, top run E |
| Slice registers against the spine's | at most 30 ps | 34.5 ps at SS, 31.0 ps at FF | `make target-clock-skew`, runs C and E |
| Clock slew at every pin of the clock network | 60 ps at TT, the sign-off's clock slew limit, as the constraints set none | 128.0 ps at TT at the top's `clkbuf_leaf_27_clk/A`; 77.6 ps at a slice SRAM clock pin | `make target-clock-slew`, runs C and E |
| Clock slew, port skew, clock skew (slice) | sign-off's limits | 36.5 ps, 23.9 ps, 53.4 ps; `clocks` passed | slice sign-off run C |
| Clock slew, port skew, clock skew (top) | sign-off's limits | 33.1 ps, 30.8 ps, 66.5 ps; `clocks` passed | top sign-off run E |
| Power on the workload | reported | 56.7 mW a slice; 239.1 mW for the top with its four slices | sign-off runs C and E |
| Scan shift through every chain | every chain flushes | slice 4 chains of 1,292 to 1,295 flip-flops; top 20 chains, 30,797 flip-flops with the slices', all pass | `make scan-shift-slice scan-shift-top`, runs C and E |
| SIGNOFF PASS at slice and top | one clean run | slice OPEN (ir, record); top OPEN (ir, electrical, slack, levels, record) | sign-off runs C and E |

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
CI; its failures stand in `signoff/pending`. The figures above come from its stages and checks run one by one, as
the run records give them. Its whole run on a clean clone of commit 1426635 took 3 h 56 min and repeated those
stages byte for byte (`runs/release_run.rst`). It pins the slice's flow to eight threads and the top's to twelve,
and overlaps the two levels where their inputs allow.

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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final`, `make top-gds` | the same for the top, on the slice's views |
| `make check-floorplan`, `make check-floorplan-top` (and `-selftest`) | floorplan, pin and scan-chain rules, and each check failing once |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-selftest` | scan shift simulation through every chain of the netlist, and its failure on a broken chain |
| `make targets`, `make flat-timing`, `make flat-spef`, `make targets-selftest` | own checks of the targets that `signoff` doesn't measure, flat timing across both levels on the SPEF that joins them, and each check failing once |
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

The design is not signed off. `signoff/pending` lists the failing checks of both levels and of the own checks
with their figures. The items below are open as well.

- The slice's static drop is 1.04% against its 1.0% share, from one spot where three SRAM clock buffers stand
  together at the core's north edge: the north macro row is placed like the south row, so its clock pins face
  that edge. The next run places the north row MX and R180.
- The top's static drop is 3.69% against its 1.0% share, and 4.73% summed over both levels against 2%. It lies
  where each slice copy's power enters the top's grid, which reaches the slices' M7 pins only from M8 straps at a
  21.6 um pitch. The top's grid over the slices is the next run's work.
- Chain 19's `scan_in[19]` has no port buffer, since that chain was stitched after the port buffers went in. It
  fails `electrical` and misses hold in shift by 17.2 ps; the next run buffers the scan ports after stitching.
- Flat timing reads one SPEF that joins both levels, each net across a slice pin from its driver to its loads.
  It misses hold across the boundary by 18.4 ps at SS (from `u_slice0/miss_entry[2]` into the walk queue of
  `u_walk_arb`, whose clock comes about 120 ps after the slice's), and seven slice response outputs exceed their
  400 ps budget at SS by up to 72.7 ps on the spine's side. Coupling between a top wire and a slice wire is left
  out, since each level is extracted alone.
- The slice clock pins lie 16.1 ps apart at SS against 10 ps, and the slices' registers 34.5 ps from the spine's
  against 30 ps, by the own skew check; flat timing on the joined parasitics puts the slices' registers 10 to 26 ps
  before the spine's at SS instead, and 0 to 13 ps after them at FF. The own clock slew
  check holds every pin of the clock network to the 60 ps clock slew limit at TT: the top's `clkbuf_leaf_27_clk/A`
  has 128 ps and the slice's data way 2 SRAM clock pin 77.6 ps.
- Both ECO stages change only cell flavours (SLVT for setup and slew, RVT for hold), since a rerouting ECO on the
  slice did not converge in the router; a repair that needs new cells waits for the next run.
- The top's own logic is 38,600 cells at synthesis against the 17,000 estimate (the limits' ceiling is 34,000, the
  size check's bound 51,000), and 9,553 hold buffers join it after the tree. The in-flight counters are about
  15,500 of the synthesized cells.
- The top's 10,089 flip-flops give chains of 3,343 against the plan's 1,100 or so; the shift time of a pattern
  follows them. Chain 19 holds only the 60 flip-flops on `apb_clk`, since balancing it would need a lockup
  latch and a scan path between the clocks.
- Detailed routing took 1 h 43 min for the slice on eight threads and 1 h 42 min for the top on twelve threads
  in 23 GB of memory, alone; in the whole run, where they overlap, 1 h 51 min and 1 h 55 min.
- Mutants pass their bars at both levels; the survivors and why the ports do not reach them are listed in
  `runs/mutants.rst`.
- The layout pictures are generated by `make slice-image` and `make top-image`; the top's is drawn at 0.3 um a
  pixel, so standard cells do not show in it.
