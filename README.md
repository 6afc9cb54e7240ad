# Hazel-ATC

Hazel-ATC is the DMA address translation cache of a 400G TDISP-capable RDMA NIC, built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). Two DMA request ports each take one lookup a cycle. A hash of interface and page
picks one of four 4-way, 256-set cache slices (`atc_slice`), each hardened once and placed four times, mirrored,
around a spine of top-level logic (`hazel_atc`) that holds request routing, response merge, the TDISP state and
epoch table for 64 interfaces, the in-flight DMA counters, the page-table walker port and the APB registers.

![Top after routing: the die, and the spine round the monitor's keep-out](runs/hazel_atc_readme.png)

The picture shows top run S's final layout: on the left the die with its four slice copies (blue) and the spine
between them, on the right a 40 um square of the spine round the thermal monitor's keep-out (red, no cells and no
M1 to M5 routing) and its 2 um halo (orange frame), where each standard cell shows as a grey frame. It is drawn by
`make readme-image`; the other pictures are in `runs/`.

The design is **signed off** at commit 1508f1b. `make signoff` on a clean clone of that commit (slice run K and top
run S, `runs/closure.rst`, section 19) gave **SIGNOFF PASS at the slice and at the top**, with `record` comparing
both levels' figures and `levels` reading the slice's passing run, and every own check passed: flat timing in both
modes at both corners with every crossing inside its budget, clock skew (16.9 ps at SS, 18.4 ps at FF at the
boundary, against 30 ps), clock slew (the top's own tree under 60 ps at every corner; the worst of the flat design
the slice's 57.8 ps at TT), the summed static drop (1.137%), scan shift through every chain, floorplan and targets.
The floorplan check of that run read only the power grid's and placed databases, which hold no signal wire, so the
rule that keeps M1 to M5 routing off the monitor's keep-out was never checked on the routed top. Release 1.1 also
misses the done report's bound when several invalidations finish within a few cycles (section Revision 2).
`signoff/pending` is removed, since nothing under its rows fails. Release 1.1 is that commit (below). The RTL is
frozen at commit 124d0eb (section 12 of the specification); later RTL changes need a reason from a report, a review
or a failing test.

## Release 1.1

Release 1.1 is commit 1508f1b. Its run is `make signoff` on a clean clone of that commit, run whole with nothing
changed and nothing beside it (2 h 11 min), then `signoff run --release` at both levels with output folders of their
own, then `make handoff`, all in the same clone (`runs/closure.rst`, sections 19.1 and 19.6). The commits after it
change the records, this README and the specification's text, and remove `signoff/pending`, under whose two rows
nothing fails any more; no flow, constraint or RTL file.

| Check | Slice (run K) | Top (run S) |
|---|---|---|
| `signoff run` in `make signoff` | SIGNOFF PASS, 28 passed, `record` 23 of 23 | SIGNOFF PASS, 29 passed, `record` 25 of 25, `levels` passed |
| `signoff run --release` | SIGNOFF PASS, 28 passed, `record` 23 of 23 | SIGNOFF PASS, 29 passed, `record` 25 of 25, `levels` passed |
| own checks | scan shift, floorplan, SLVT share, utilization pass | flat timing, clock skew, clock slew, scan shift, floorplan, channels, SLVT share, summed IR drop, TDISP path, four-state, bench bounds pass |
| `make handoff` | PASS: 59 files, 733,816,219 bytes, checkout 1508f1b (clean) | |

Release 1.1 was rebuilt by `make signoff` on a clean clone of commit d1b83ce (the same tree with the locked limits of
revision 2 added) on 2026-12-28, on the same machine as run S and with other work beside it (3 h 20 min). It passed
in every part: SIGNOFF PASS at both levels with `record` comparing (23 of 23 and 25 of 25) and every own check. The
slice repeated run K byte for byte. The top did not repeat run S: setup +8.5 ps at SS (run S +10.1), hold +1.3 ps at
FF (+2.6), SLVT 9.94% (10.13%), boundary clock skew 17.3 and 18.7 ps (16.9 and 18.4), flat hold +4.0 ps at FF (+3.7),
the same figures as a rebuild reported from another machine of the same kind. The top's first stage whose output
differs is the tree stage, whose database holds the same cells, places and connections in another object order,
and its first figures that differ are detailed routing's; the object order followed the process's memory addresses
in three repeat runs of the tree stage on one thread. The top's figures therefore move from one whole run to the
next, on one machine or between machines, while the slice's repeat (`runs/revision_2.rst`, section 7).

Release 1.0 (commit 3d5b1cf, slice run J and top run L, `runs/release_1_0.rst`) passed the sign-off at both levels
but failed the own clock slew (103.1 ps at SS, 93.2 ps at TT) and clock skew (32.2 ps at SS) checks at the top, and
was not called signed off.

## Revision 2

Revision 2 changes two things of revision 1, the design of releases 1.0 and 1.1. The Hazel-ATC specification,
section 13, gives the design, and the design review, section 4 and section 2 (case 6), the review findings.

- In-flight limit. In revision 1 a routing that would take a counter past 4,095 left it at 4,095, and a later done
  report could come early. In revision 2 the state check answers such a request with RETRY, never sends or counts
  it, and a request checked at a count of 4,091 or less is always taken; the engines' limit is 4,089 by their own
  count. The refusals join the overflow event of `ERR_FLAGS[0]`, and the ID register reads 0x4841_5A02.
- Done report. Revision 1 reports one interface per handshake, lowest first, and one report every second cycle at
  most, while the completion port can finish two invalidations a cycle. Its reports then fall behind the bound of
  10 cycles after the old epoch's last completion: in the revision 2 bench's case `done_together_all_falling`, run
  on the RTL before the change, 46 of 64 reports came late, the worst 131 cycles. Revision 2 reports every done
  interface at once on `tdisp_done_mask` [63:0] (in place of `tdisp_done_iface` [5:0]), each at the second edge
  after its done condition with `tdisp_done_ready` high (interface specification, sections 2.6 and 6.3). The west
  edge holds 78 TDISP pins, two M4 tracks apart (integration notes, section 3).

The release's `rtl/` is held by the lock, so `eco/rev2/` holds the RTL and testbench patches, which make applies
to a copy under `build/rev2`. Revision 2 is laid out anew from that copy by the release's top flow, on the
release's slice, with settings of its own (`mk/rev2.mk`, `runs/revision_2_layout.rst`, section 3): the clock gates'
lead over their registers given to placement; each slice response data pin buffered once for each port before global
placement (timing-driven placement's repair took out 456 of these 480 buffers in rev2 I); each clock gate moved to its registers after global placement, and one whose registers lie in groups over
40 um apart split with an enable for each part; a gated register's delay stages put ahead of its gate in the tree;
and every stage pinned to 6 threads, detailed routing to 8. The
first attempt, an ECO on release 1.1's routed database, could not add the done port's pins, and its routing had
not converged (`runs/revision_2.rst`). Its netlist patch generator, patch stage (`flow/hazel_atc_rev2/patch.tcl`),
frozen table and counter-cone check stay in `eco/rev2/` outside the build and CI; `make rev2-db` runs them at
commit be4cd6c.

| Target | What it does |
|---|---|
| `make rev2-route`, `make rev2-db` | revision 2's top through detailed routing, then its ECO, final outputs and GDS, in `build/flow/hazel_atc_rev2` (the slice's stages run first where their outputs are missing) |
| `make rev2-signoff` | on a clean checkout: the slice to GDS and its sign-off, revision 2's top, `signoff run signoff/hazel_atc_rev2.toml` and the own checks |
| `make rev2-handoff` | the hand-off views of revision 2 into `build/handoff_rev2` |
| `make rev2-image` | the layout pictures of revision 2's top |

Revision 2's layout rev2 I (flow of commit 7bb3edc; `runs/revision_2_layout.rst`, sections 3.1 and 3.3) is signed
off by the sign-off command: `signoff run signoff/hazel_atc_rev2.toml --record` on its final database gave SIGNOFF
PASS, 29 checks passed (setup +10.0 ps, hold +2.1 ps, 242.9 mW, 511,631 um of wire), and wrote its figures to
`runs/signoff.csv`. Revision 2 is **not signed off** by the project's own checks: two of them fail on rev2 I, so
`make rev2-signoff` fails.

- `clock_slew`: 80.6 ps at TT at `clkbuf_clone_121/A` against the 60 ps that the target takes from the sign-off's
  limit (82.3 ps at SS and 84.7 ps at FF, under the constraints' 85 ps). The net carries 14 BUFx16f that the tree
  stage's slew repair cloned onto it.
- `flat_timing`: `u_slice0/rsp_port` and `rsp_valid` take 443.5 and 416.7 ps of the spine's 400 ps share of the
  slice port budget at SS (flat slack +342.0 and +378.9 ps), since global placement put `u_slice0`'s two response
  buffers at the spine's north end, 180 um from their head flags.

Every other own check passes on rev2 I: floorplan rules on the power grid, placed and final databases (the keep-out's
on every routed signal wire) and their selftests, scan shift through all 20 chains, the four-state run, the TDISP path,
SLVT share, utilization, channels, clock skew (boundary 26.7 ps at SS), static drop and the bench bounds. The slice
was built again on the same machine (slice run N): SIGNOFF PASS with `record` comparing, the figures of run K. The
trial rev2 L (settings of commit 9efec9f on make's command line: `u_slice0`'s response buffers fenced between its
pins and the DMA ports during global placement, the response data buffers by port kept through it) reaches global
routing at -1.5 ps against the budgets, where rev2 I read -58.5 ps, but its boundary registers stand 60.1 ps from
their slice copy there, against the 30 ps target, so it was not routed. Rev2 I's hand-off and a `--release` run have
not run.

## Targets and results

Each figure below names the run that gave it and its commit; runs are listed in `runs/index.rst`. Slice run K and
top run S are the run of release 1.1: `make signoff` on a clean clone of commit 1508f1b (`runs/closure.rst`,
section 19). Slice run K repeats slice runs I and J (section 19.2). The sign-off figures come from the run's
`signoff run` on each level, and the own checks' from its third part. Timing that rests on the SRAMs uses their
typical-only views with a 10% derate.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Lookups per cycle, spread addresses | 2.0 | 2.000 | slice sign-off of run K, bench `+test=workload` |
| Hit latency without contention | at most 11 cycles | 9 cycles | slice sign-off of run K, bench `+test=latency` |
| Invalidation done under full traffic | at most 600 cycles | 522 cycles | slice sign-off of run K, bench `+test=invalidation` |
| Done after the old epoch's last completion | at most 10 cycles | 5 cycles | slice sign-off of run K, bench `+test=invalidation` |
| Done after the last completion, 64 invalidations ending two a cycle | at most 10 cycles | release 1.1: 131 cycles (46 of 64 late); revision 2: 5 cycles | revision 2 bench, case `done_together_all_falling`, on the RTL before and after the change |
| Line and branch coverage | at least 90% at each level | 100% at both levels, one listed exclusion | sign-offs of runs K and S |
| Slice cells (estimate 22,000) | ceiling 44,000 in the limits | 30,518 synthesized; 31,037 placed with tree and hold buffers | slice run K |
| Top cells of its own (estimate 17,000) | ceiling 34,000 in the limits | 38,600 synthesized; 50,634 placed in the final database | top run S |
| Hold buffers | as few as the tree allows | slice 915 at the tree, 83 at global routing, 13 in the ECO; top 1,755 at the tree and 302 at global routing, none in the ECO, counted in the databases (run F: 9,553) | runs K and S, `make hold-buffers` |
| SLVT share per level | at most 35% | 2.43% slice, 10.13% top | `make target-slvt` on runs K and S |
| Starting slice utilization | 54% | 54.00% | slice run K, floorplan |
| Die outline | slice 16,050 to 16,380 um2; top 86,200 to 88,000 um2 at 1.55 to 1.65 | slice 16,351 um2; top 87,071 um2 at 1.60 | sign-offs of runs K and S (`goals`) |
| Channels between slices and to the die edge | at most 12 um | 8.616 um widest | `make target-channels`, top run S |
| Setup slack at SS, slice | at least 0 | +11.4 ps | slice sign-off of run K |
| Hold slack, slice | at least 0 | +0.1 ps at FF, at an output's 0.5 fF minimum load (run H +6.7 ps) | slice sign-off of run K |
| Setup slack at SS, top (slices by their Liberty) | at least 0 | +10.1 ps | top sign-off of run S |
| Hold slack, top (slices by their Liberty) | at least 0 | +2.6 ps at FF, in both modes | top sign-off of run S |
| Flat timing across both levels | closes in both modes and corners, every crossing in its budget | setup +10.1 ps at SS, hold +3.7 ps at FF and +18.6 ps at SS; no crossing over its setup budget or under its hold minimum | `make flat-timing` on runs K and S |
| Static IR drop, slice's share | at most 1.0% per rail | 0.401% on its worst rail (2.8 mV) | slice sign-off of run K |
| Static IR drop, top's share | at most 1.0% per rail | 0.736% on its worst rail (5.15 mV) with each slice copy's current | top sign-off of run S |
| Static IR drop, both levels | at most 2% per rail | 1.137% VSS, 1.112% VDD | `make target-ir` on runs K and S |
| Slice clock pins against each other | at most 10 ps | 2.9 ps at SS, 1.9 ps at FF | `make target-clock-skew` on runs K and S |
| Spine registers against the slice copy they exchange data with | at most 30 ps | 16.9 ps at SS (16.9 before to 10.2 after), 18.4 ps at FF (18.4 before to 0.6 after); release 1.0 (run L) 32.2 and 30.3 ps | `make target-clock-skew` on runs K and S |
| Clock slew at every pin of the clock network | 85 ps at SS (constraints), 60 ps at TT (sign-off) | 76.4 ps at SS, 57.8 ps at TT, 58.9 ps at FF, all at the slice's own pins; the top's own tree under 60 ps at SS and 49.2 ps at TT (release 1.0: 103.1 and 93.2 ps) | `make target-clock-slew` on runs K and S |
| Clock slew, port skew, clock skew (slice) | sign-off's limits | 36.8 ps, 21.2 ps, 54.0 ps; `clocks` passed | slice sign-off of run K |
| Clock slew, port skew, clock skew (top) | sign-off's limits | 36.6 ps, 15.3 ps, 30.0 ps; `clocks` passed | top sign-off of run S |
| Power on the workload | reported | 56.76 mW a slice; 239.70 mW for the top with its four slices | sign-offs of runs K and S |
| Scan shift through every chain | every chain flushes | slice 4 chains of 1,292 to 1,295 flip-flops; top 20 chains, 19 on `core_clk` of 1,615 to 1,618 and one of 60, 3,252 shift cycles | `make scan-shift-slice` and `make scan-shift-top` on runs K and S |
| SIGNOFF PASS at slice and top | one clean run | both PASS in the run itself with `record` comparing, and both PASS with `--release` | sign-offs of runs K and S |

## Test command

```
make ci
```

It runs, four jobs side by side: `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants` at
both levels; synthesis and the slice's flow through global placement with the floorplan and scan check (and the
check failing once on a moved pin); `signoff run --early` on the slice's placed database and the top's synthesized
netlist; the Icarus four-state check of the control outputs after reset; and the check that no path runs from the
TDISP port to the response ports (with its failure on a bad netlist), and `signoff run signoff/hazel_atc_rev2.toml
--only lock,design,bench` on revision 2's patched copy. `.ci/run` calls it. The time of the latest
rehearsal on a clean clone is given in `runs/index.rst`. The testbench's runs and cases, each with the requirement or
review finding that it covers, are listed in the Hazel-ATC test plan (`doc/test_plan.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff` on each (the slice first, since
the top's `levels` check reads its run) and then the project's own checks, the floorplan check also on the top's
final database with its routed wires (added after release 1.1, and not yet run on a routed top). It takes hours and runs outside
CI; a check that fails and is not yet met stands in `signoff/pending`, with its figure. Its latest run, on a clean
clone of commit 1508f1b with nothing beside it, took 2 h 11 min and passed in every part (`runs/closure.rst`, section
19); on the machine before it, with trials beside it, the release 1.0 run took about 3 h 40 min to the top's ECO
(`runs/release_1_0.rst`), and the one on commit 41865e5, run whole with nothing changed, 4 h 32 min (section 12). It
pins the slice's flow to eight threads and the top's to twelve, and overlaps the two levels where their inputs allow.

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
| `make check-floorplan-top-final` (and `-selftest`) | the same rules on the top's final database, with every routed signal wire against the keep-out and the top layer, and the check failing on a copy with an M3 wire across the keep-out and one with an M8 wire |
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
| `eco/rev2/` | revision 2: RTL and testbench patches and the patched copy's design file; outside the build, the first attempt's netlist patch generator, frozen table and its generator, counter-cone check and change picture |
| `scripts/` | own checks: floorplan and scan rules, scan shift, targets, flat timing, four-state and TDISP path; the hand-off; and `doc/` (readers of the pin and keep-out figures in the integration notes) |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface specification, integration notes, test plan, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Open items and known weaknesses

No check of either level and no own check fails in the run of release 1.1, or in its rebuild, and `signoff/pending`
is removed. Two faults of release 1.1 stand: its done reports miss their bound when invalidations end together,
which revision 2 mends, and its floorplan check never read a routed wire. Revision 2's layout rev2 I passes the
sign-off command and fails two own checks, `clock_slew` and `flat_timing`; its `--release` run and its hand-off have
not run (section Revision 2 above). The items below are the weaknesses and margins that remain.

- The keep-out's routing rule holds on revision 2's final top (rev2 I), but has not been checked on release 1.1's
  routed top, which was not rebuilt on the current machine.
- Revision 2's top misses the spine's share of the slice port budget on `u_slice0/rsp_port` and `rsp_valid` (443.5
  and 416.7 ps of 400 ps at SS, own flat timing on rev2 I's final layout); setup with the slice's views is met. The
  cause is their placement: six of the eight response buffers lie at the spine's south end by the DMA response pins,
  and `u_slice0`'s two at its north end, with their occupancy count beside them, 180 um from the head flags by the
  DMA ports. Timing-driven global placement's repair also took out 456 of the 480 response data buffers by port that
  `TOP_SPLIT_RESPONSE_NETS` adds. Rev2 L fences `u_slice0`'s buffers between its pins and the DMA ports during global
  placement and keeps the data buffers, and reaches global routing at -1.5 ps, but its spine's clock comes 60.1 ps
  before the slices' there by the stage's own report (rev2 I: 35.5 ps, routed 26.7 ps); a reading by hand of one
  register at one corner puts L only 8.6 ps earlier than I, and the cause is not settled
  (`runs/revision_2_layout.rst`, section 3.1).
- Revision 2's top misses the own clock slew target at TT (80.6 ps against 60 ps) on a net of 14 cloned BUFx16f
  drivers. The tree stage's slew repair clones a driver onto the same input net, which adds a load to the net ahead
  of it; its four rounds left this net, and the routed-database ECO's clock slew repair is off at the top.
- Revision 2's clock gates' lead at placement is still a constant of 172 ps from the first tree; with the gates at
  their registers the trees of runs E and G read 26 to 41 ps, so placement repairs the gate enables against more
  than they need. The tree's boundary registers stood up to 44.7 ps (SS) from their slice copy on rev2 I's tree
  estimate and 35.5 ps on global-route parasitics, over the 30 ps target; routed, the own clock skew check read
  26.7 ps at SS, within it by 3.3 ps.
- In revision 2 a second done of an interface in the very cycle that its first done flag is loaded into the
  report register would be reported twice. It needs `tdisp_done_ready` held low through a whole second
  invalidation, and no bench case reaches it; nor does any case hold `tdisp_done_ready` low with several
  interfaces done.
- The revision 2 bench does not check `LOOKUP_COUNT` with refused requests, the one-cycle later offer at a count of
  4,092 or more (a latency, not a port rule), a core reset during refusals, or the limit tests on the netlists.
- No drawn mutant lay on revision 2's new logic, which hand-made faults cover instead (`runs/revision_2.rst`,
  section 1, and `runs/revision_2_layout.rst`, section 1). An earlier draw had a survivor new against the
  release's (24, a lost reset of a slice miss tracker's round-robin pointer), not yet answered.
- The top's figures move from one whole run to the next on the same machine (the tree stage's object order follows
  the process's memory addresses); a top figure of one run is one sample.

- The slice's hold at FF is +0.1 ps in runs I, J and K (0.089 ps), at an output's 0.5 fF minimum load against its
  budget's minimum, after the ECO's larger clock drivers moved that branch's launch earlier. The top's hold at FF is
  +2.6 ps in its sign-off and +3.7 ps flat.
- The top's tree aims the spine 25 ps before the slices for the shift that routing brings. The allowance rests on two
  routed trees (trial Q and run S), whose boundary moved 11.7 and 15.4 ps at SS from global routing to the routed
  layout; a change of the tree needs the boundary read routed again (`runs/closure.rst`, section 19.5).
- The tree stage's hold repair stops short of its margin with `scan_en` free (RSZ-0064, -21.2 ps at an SE pin of the
  APB registers) and global routing's repair closes it; its log counts 4 hold buffers where its database holds
  1,755, so the hold buffer counts of earlier top runs, read from that line, may understate. An upstream fault of
  the tool's hold repair, which reset its buffer count on each rolled-back insertion, fits; whether the installed
  build has it was not checked (section 19.3).
- The tree stage's own slew readings err after its database edits: trial Q's session read 22 nets over 45 ps after
  its repair, a fresh session on the saved database none; the repair may clone more drivers than it needs. The
  routed-database ECO's clock net repair stays off at the top (section 16).
- The top's ECO aims at 10 ps of setup against the slice port budgets and ended at +3.0 ps in run S; the sign-off,
  on the slices' Liberty views, reads +10.1 ps.
- The top's ECO runs in passes and re-times on extracted parasitics. In top runs K and S its first pass moved the first
  buffers of `tdisp_iface[4]` and `[5]` (373 to 382 ps of slew at SS after routing) to the row sites nearest their
  pins; the second pass changed nothing.
- The TDISP inputs cross the rowless channel between the west slices unbuffered, about 157 um. Rows in the
  channel, or the pins on an edge where the spine has rows, would end the class.
- The constraints' clock slew limit at SS (85 ps) was derived from the sign-off's 60 ps at TT by a cell's SS/TT
  ratio, where a wire-driven slew has a ratio of 1.07 to 1.17; the top's tree now mends its nets at 45 ps on the
  estimate instead, and the constraints' limit is unchanged.
- A minimum input delay of -10 ps at the slice made its tree stage's hold repair stop at once (RSZ-0064); the
  inputs keep 0 ps and the top holds its side.
- Flat timing reads one SPEF that joins both levels. Coupling between a top wire and a slice wire is left out,
  since each level is extracted alone.
- The top's own logic is 38,600 cells at synthesis against the 17,000 estimate (the limits' ceiling is 34,000, the
  size check's bound 51,000). The in-flight counters are about 15,500 of the synthesized cells.
- The chain balance names the slice's chain lengths in `flow/hazel_atc/scan_chains.tcl`; a change of the slice's
  stitching needs them changed there.
- The top's GDS holds each kit cell that the slice also uses twice over, once from the kit and once from the
  slice's GDS; the shapes are the same, and only the file is larger.
- Mutants pass their bars at both levels (CI rehearsal on commit e4f6bce and runs K and S: slice 27 of 30 and 19 of
  20, top 28 of 30 and 19 of 20). The seven survivors and why the ports do not show them are listed in
  `runs/mutants.rst`, section 5; one survivor that the list had argued invisible was caught by the new cases, so
  those arguments are not proofs.
