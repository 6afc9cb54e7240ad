# Hazel-ATC

Hazel-ATC is the DMA address translation cache of a 400G TDISP-capable RDMA NIC, built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). Two DMA request ports each take one lookup a cycle. A hash of interface and page
picks one of four 4-way, 256-set cache slices (`atc_slice`), each hardened once and placed four times, mirrored,
around a spine of top-level logic (`hazel_atc`) that holds request routing, response merge, the TDISP state and
epoch table for 64 interfaces, the in-flight DMA counters, the page-table walker port and the APB registers.

![Placed top level](runs/hazel_atc_place.png)

The design is **not signed off**. It has reached the trial netlist: full-size RTL, a self-checking testbench,
protocol models, synthesis and placement of both levels on a designed floorplan. Clock trees, routing, GDS and a
whole `signoff` run are the next stage.

## Targets and results

Each figure below names the run and the commit that gave it. Runs are listed in `runs/index.rst`. Placement
timing uses ideal clocks and the typical-only SRAM views, so those figures are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Lookups per cycle, spread addresses | 2.0 | 2.000 | testbench `+test=workload` (dded4c2) |
| Hit latency without contention | at most 11 cycles | 9 cycles | testbench `+test=latency` (dded4c2) |
| Invalidation done under full traffic | at most 600 cycles | 522 cycles | testbench `+test=invalidation` (dded4c2) |
| Done after the old epoch's last completion | at most 10 cycles | 5 cycles | testbench `+test=invalidation` (dded4c2) |
| Slice cells (estimate 22,000) | ceiling 44,000 in the limits | 30,647 (MISS_ENTRIES 8) | `runs/synthesis.rst` (c4bc75c) |
| Top cells of its own (estimate 17,000) | ceiling 34,000 in the limits | 38,551; 35,686 without buffers and ties | `runs/synthesis.rst` (c4bc75c) |
| SLVT share per level | at most 35% | 7.7% slice, 7.7% top at synthesis; 7.8% top placed | `runs/synthesis.rst` (c4bc75c), `runs/top_place.rst` run D (1e892aa) |
| Starting slice utilization | 54% | 54.00% at the floorplan, 53.70% placed | `runs/slice_place.rst` run B (c4bc75c) |
| Channel between slices | at most 12 um | 8.616 um | `runs/top_place.rst` run D (1e892aa) |
| Die aspect | about 1.6:1 | 373.356 x 233.280 um, 1.600 | `runs/top_place.rst` run D (1e892aa) |
| Placed setup slack at SS, slice | at least -50 ps at this stage | +57.6 ps, TNS 0 | `runs/slice_place.rst` run B (c4bc75c) |
| Placed setup slack at SS, top | at least -50 ps at this stage | +17.3 ps, TNS 0; 11 slew violations left | `runs/top_place.rst` run D (1e892aa) |
| Static IR drop | at most 2% per rail | not measured yet | |
| Flat timing across both levels | closes in both modes and corners | not run yet | |
| SIGNOFF PASS at slice and top | one clean run | not run yet | |

## Test command

```
make ci
```

It runs, four jobs side by side: `signoff run --only lock,design,bench` and `signoff run --only mutants` at both
levels; synthesis and the slice's flow through global placement with the floorplan and scan check (and the check
failing once on a moved pin); `signoff run --early` on the slice's placed database and the top's synthesized
netlist; the Icarus four-state check of the control outputs after reset; and the check that no path runs from the
TDISP port to the response ports (with its failure on a bad netlist). `.ci/run` calls it. A rehearsal on a clean clone of commit
2c6e6de took 18 min 47 s on this machine.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 kit
and its platform in `$FLOW_HOME`, and Rumur (Debian package `rumur`) for `make model`, which runs outside CI.

## Main targets

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | own Yosys synthesis of each level |
| `make slice-place`, `make slice-views` | slice scan swap, floorplan, grid, placement, abstract and timing view |
| `make top-place` | top floorplan, keep-out, grid and placement on the slice's views |
| `make check-floorplan`, `make check-floorplan-selftest` | floorplan and scan rules on the placed slice, and the check failing once |
| `make model` | the two Murphi models of the invalidation protocol |
| `scripts/xcheck.sh` | Icarus four-state run: no control output unknown after reset |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | reference model, scoreboard and testbench |
| `model/` | Murphi models |
| `syn/`, `constraints/`, `flow/` | synthesis script, SDCs by level and mode, flow scripts by block |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface specification, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Open items and known weaknesses

Every check that CI runs passes, so `signoff/pending` has no rows yet. A whole `signoff` run has not been made,
and the items below are open.

- No clock tree, hold repair, routing, GDS, extracted parasitics, flat timing, IR drop or whole `signoff` run yet.
- The top's own logic is 35,686 cells without buffers, against the 17,000 estimate and 5% over the limits'
  ceiling of 34,000 (within the size check's bound of 51,000). The in-flight counters are about 15,500 of them.
- Eleven pins of the placed top break the 320 ps slew limit (worst 568.1 ps), not yet diagnosed.
- Top placement run D was made in a clean copy at six threads, the other runs at four.
- The top's scan chains are not stitched, and the scan shift simulation does not exist yet.
- Mutants pass their bars at both levels (slice 26 of 30 and 16 of 20, top 28 of 30 and 17 of 20); the
  survivors and why the ports do not reach them are listed in `runs/mutants.rst`.
- The layout pictures are generated by `make slice-image` and `make top-image`; the top's is drawn at 0.3 um a
  pixel, so standard cells do not show in it.
