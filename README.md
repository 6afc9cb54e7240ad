# Hazel-ATC

Hazel-ATC is the DMA address translation cache of a 400G TDISP-capable RDMA NIC, built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). Two DMA request ports each take one lookup a cycle. A hash of interface and page
picks one of four 4-way, 256-set cache slices (`atc_slice`), each hardened once and placed four times, mirrored,
around a spine of top-level logic (`hazel_atc`) that holds request routing, response merge, the TDISP state and
epoch table for 64 interfaces, the in-flight DMA counters, the page-table walker port and the APB registers.

![Top after routing: the die, and the spine round the monitor's keep-out](runs/hazel_atc_readme.png)

The picture shows top run H's final layout: on the left the die with its four slice copies (blue) and the spine
between them, on the right a 40 um square of the spine round the thermal monitor's keep-out (red, no cells and no
M1 to M5 routing) and its 2 um halo (orange frame), where each standard cell shows as a grey frame. It is drawn by
`make readme-image`; the other pictures are in `runs/`.

The design is **not signed off**. The latest whole run, `make signoff` on a clean clone (slice run F and top run
H, `runs/closure.rst`, section 10), reached **SIGNOFF PASS at the slice**: its first sign-off failed only on a
pending row that the run made stale, a run with `--record` wrote `runs/signoff.csv`, and a third run on the same
final database passed all 28 checks. The top's sign-off of run H, made before that, passed all but one electrical
pin (the input `tdisp_iface[5]`, 0.442 ns of slew against 0.32 ns after a 157 um route on M2 through the channel
between the west slices), `levels` (no passing slice run yet) and `record`, and read its static drop without the
slices' current, which a partial run then measured with it. Of the own checks, scan shift, floorplan and targets pass; flat timing closes setup and hold in
both modes at both corners but fails the budgets' hold minimum on the slice outputs (300 crossings) and one scan
input 0.6 ps over its budget; clock skew misses between the slice clock pins by 1.3 ps and clock slew at the top's
leaf buffers. A partial top sign-off after the slice's passing run (`levels`, `power`, `ir`) passed `levels` and
measured the top's drop with the slices' current at 0.736%, 1.137% summed over both levels. The open items stand in
`signoff/pending`. The RTL is frozen at commit 124d0eb (section 12 of the specification); later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Each figure below names the run that gave it and its commit; runs are listed in `runs/index.rst`. Slice run F and
top run H are `make signoff` on a clean clone of commit 7fbb8aa, brought forward to e3b2b4a before the ECO stages
and to 1a3e9e1 before the slice's ECO ran again (`runs/closure.rst`, section 10); their sign-off figures come from
`signoff run` on their final databases, and the own checks' from `make signoff`'s third part on the same
databases. Timing that rests on the SRAMs uses their typical-only views with a 10% derate.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Lookups per cycle, spread addresses | 2.0 | 2.000 | slice sign-off of run F, bench `+test=workload` |
| Hit latency without contention | at most 11 cycles | 9 cycles | slice sign-off of run F, bench `+test=latency` |
| Invalidation done under full traffic | at most 600 cycles | 522 cycles | slice sign-off of run F, bench `+test=invalidation` |
| Done after the old epoch's last completion | at most 10 cycles | 5 cycles | slice sign-off of run F, bench `+test=invalidation` |
| Line and branch coverage | at least 90% at each level | 100% at both levels, one listed exclusion | sign-offs of runs F and H |
| Slice cells (estimate 22,000) | ceiling 44,000 in the limits | 30,518 synthesized; 30,883 placed with tree and hold buffers | slice run F |
| Top cells of its own (estimate 17,000) | ceiling 34,000 in the limits | 38,600 synthesized; 50,227 in the final database | top run H |
| Hold buffers | as few as the tree allows | slice 742 at the tree, 114 at global routing, 3 in the ECO; top 299 and 134 (run F: 9,213 and 340) | runs F and H |
| SLVT share per level | at most 35% | 2.39% slice, 10.43% top | `make target-slvt` on runs F and H |
| Starting slice utilization | 54% | 54.00% | slice run F, floorplan |
| Die outline | slice 16,050 to 16,380 um2; top 86,200 to 88,000 um2 at 1.55 to 1.65 | slice 16,351 um2; top 87,071 um2 at 1.60 | sign-offs of runs F and H (`goals`) |
| Channels between slices and to the die edge | at most 12 um | 8.616 um widest | `make target-channels`, top run H |
| Setup slack at SS, slice | at least 0 | +15.8 ps | slice sign-off of run F |
| Hold slack, slice | at least 0 | +6.7 ps at FF | slice sign-off of run F |
| Setup slack at SS, top (slices by their Liberty) | at least 0 | +6.2 ps | top sign-off of run H |
| Hold slack, top (slices by their Liberty) | at least 0 | +4.0 ps at FF, in both modes | top sign-off of run H |
| Flat timing across both levels | closes in both modes and corners, every crossing in its budget | setup +6.2 ps at SS, hold +4.0 ps at FF; response outputs 385.5 ps against 400 ps; `u_slice3/scan_in[0]` 550.6 ps against 550 ps in `func`; 300 slice-output crossings under the budget's hold minimum at SS (187 at FF), down to -37.2 ps | `make flat-timing` on runs F and H |
| Static IR drop, slice's share | at most 1.0% per rail | 0.40% on its worst rail (2.8 mV) | slice sign-off of run F |
| Static IR drop, top's share | at most 1.0% per rail | 0.736% VSS, 0.722% VDD with each slice copy's 56.74 mW (grid estimate 0.70%, 0.69%) | partial top sign-off of run H (`levels`, `power`, `ir`) after the slice's passing run |
| Static IR drop, both levels | at most 2% per rail | 1.137% VSS, 1.112% VDD | `make target-ir` on slice run F and the partial top sign-off of run H |
| Slice clock pins against each other | at most 10 ps | 11.3 ps at SS, 10.1 ps at FF | `make target-clock-skew` on runs F and H |
| Spine registers against the slice copy they exchange data with | at most 30 ps | 23.3 ps at SS, 29.3 ps at FF | `make target-clock-skew` on runs F and H |
| Clock slew at every pin of the clock network | 85 ps at SS (constraints), 60 ps at TT (sign-off) | 93.5 ps at SS, 86.7 ps at TT at the top's `clkbuf_leaf_6_clk/A`; slice 77.0 ps at SS, 64.9 ps at TT | `make target-clock-slew` on runs F and H |
| Clock slew, port skew, clock skew (slice) | sign-off's limits | 36.3 ps, 19.9 ps, 44.6 ps; `clocks` passed | slice sign-off of run F |
| Clock slew, port skew, clock skew (top) | sign-off's limits | 44.3 ps, 10.7 ps, 28.5 ps; `clocks` passed | top sign-off of run H |
| Power on the workload | reported | 56.74 mW a slice; 239.61 mW for the top with its four slices | slice sign-off of run F; partial top sign-off of run H |
| Scan shift through every chain | every chain flushes | slice 4 chains of 1,292 to 1,295 flip-flops; top 20 chains, 19 on `core_clk` of 1,615 to 1,618 and one of 60, 3,252 shift cycles | `make scan-shift-slice` and `make scan-shift-top` on runs F and H |
| SIGNOFF PASS at slice and top | one clean run | slice PASS (third sign-off run on run F's final database, after the record); top FAIL (stale pending rows, levels), electrical and record open | sign-offs of runs F and H |

## Test command

```
make ci
```

It runs, four jobs side by side: `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` at
both levels; synthesis and the slice's flow through global placement with the floorplan and scan check (and the
check failing once on a moved pin); `signoff run --early` on the slice's placed database and the top's synthesized
netlist; the Icarus four-state check of the control outputs after reset; and the check that no path runs from the
TDISP port to the response ports (with its failure on a bad netlist). `.ci/run` calls it. The time of the latest
rehearsal on a clean clone is given in `runs/index.rst`. The testbench's runs and cases, each with the requirement or
review finding that it covers, are listed in the Hazel-ATC test plan (`doc/test_plan.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff` on each (the slice first, since
the top's `levels` check reads its run) and then the project's own checks. It takes several hours and runs outside
CI; its failures stand in `signoff/pending`. Its whole run on a clean clone of commit 1426635 took 3 h 56 min and
repeated the first pass's stages byte for byte (`runs/release_run.rst`). It pins the slice's flow to eight threads
and the top's to twelve, and overlaps the two levels where their inputs allow.

## Hand-off

`make handoff`, after `make signoff`, writes into `build/handoff` the views that chip integration takes: the top's
GDS with the four slice copies merged and the slice's own, abstracts of both levels, Liberty views of both at SS,
TT and FF, the final netlists, each level's SPEF and the one that joins them, the SDCs of both modes, the slice's
per-port budgets, the pin order of both levels and the flat timing reports. A manifest gives each file's source,
commit and covering check, and a view that cannot be built fails the target. It reads the final databases and
never rebuilds them. The integration notes (`doc/integration.rst`) say how to place and close the block.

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
| `make top-ir-estimate` | static drop of the top's grid on its floorplan, from each slice copy's sign-off power |
| `make hold-buffers` | the hold buffers of each level's final database, by the paths that they serve |
| `make slice-eco-selftest` | the routed-database ECO failing on an edit of a missing cell and on a net left unrouted |
| `make stage-log-selftest` | a flow stage failing on an error line of its log, unless the stage names that line as handled |
| `make signoff` | everything above from a clean checkout, with `signoff` at both levels |
| `make handoff`, `make handoff-selftest`, `make readme-image` | the hand-off views with their manifest, the hand-off checks failing once on bad inputs, and the README's picture |
| `make model` | the two Murphi models of the invalidation protocol |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | reference model, scoreboard and testbench |
| `model/` | Murphi models |
| `syn/`, `constraints/`, `flow/` | synthesis script, SDCs by level and mode, flow scripts by block |
| `scripts/` | own checks: floorplan and scan rules, scan shift, targets, flat timing, four-state and TDISP path; the hand-off; and `doc/` (readers of the pin and keep-out figures in the integration notes) |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface specification, integration notes, test plan, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Open items and known weaknesses

The design is not signed off. `signoff/pending` lists the failing checks of both levels and of the own checks
with their figures. The items below are open as well.

- The top has not been routed with the second pass's grid, clock tree, chains and budgets. Its static drop
  (3.69% in run F, 0.70% by the grid estimate), the scan port buffer and shift hold at `scan_in[19]`, the clock
  skew and slew checks and flat timing across both levels are therefore judged only at the top's floorplan, clock
  tree or global routing (`runs/closure.rst`).
- At trial G's global routing the response outputs stood 19.1 ps over their 400 ps budget on the spine's side, and
  in the trials the four `scan_in` crossings of `u_slice1` stood 3.8 to 39 ps over theirs. The scan inputs'
  crossings are timed in `func` only through the scan flop's unconditioned SI arc; they stay in the flat check.
- The top's tree aims the spine 22 ps before the slices for the shift that routing brought in runs D and F. That
  allowance rests on one run.
- The slice's `rst_n` distribution reaches 0.335 ns of slew at FF at 18 of its loads (0.32 ns allowed), behind a
  `BUFx16f` that drives 65 loads over a long wire, and one buffer input reads 0.32002 ns at SS. The ECO's slew
  repair estimates wires from placement, since the resizer stops on the incremental global route, and so
  estimated it finds nothing to repair. Splitting that load before routing is the next step.
- Flat timing reads one SPEF that joins both levels. Coupling between a top wire and a slice wire is left out,
  since each level is extracted alone.
- The top's own logic is 38,600 cells at synthesis against the 17,000 estimate (the limits' ceiling is 34,000, the
  size check's bound 51,000). The in-flight counters are about 15,500 of the synthesized cells.
- The chain balance names the slice's chain lengths in `flow/hazel_atc/scan_chains.tcl`; a change of the slice's
  stitching needs them changed there.
- The top's GDS holds each kit cell that the slice also uses twice over, once from the kit and once from the
  slice's GDS; the shapes are the same, and only the file is larger.
- Mutants pass their bars at both levels; the survivors and why the ports do not reach them are listed in
  `runs/mutants.rst`.
