=========================================================
Revision 2: done report, routed keep-out check and layout
=========================================================

1 Done report
=============

Revision 1 reports a finished invalidation on ``tdisp_done_iface``, one
interface per handshake, lowest first, and its report register loads only
while it is empty, so one report leaves every second cycle. The completion
port can bring two previous-epoch counts to zero in a cycle, so reports fell
behind the bound of 10 cycles after the old epoch's last completion
(interface specification, section 9). Loading the register in the handshake
cycle as well would not be enough, since one report a cycle still falls
behind two completions a cycle.

Revision 2 reports every done interface at once, one bit each on
``tdisp_done_mask`` [63:0], and the register loads whenever it is empty or its
report is taken (``eco/rev2/rtl.patch``, ``inval_ctrl``). With
``tdisp_done_ready`` high, each done reaches the port at the second edge after
its done condition. The port has 58 more pins, all on the west edge.

The revision 2 bench checks every bit of a report against the reference
model, and its new cases ``done_together_six``, ``done_together_all_rising``
and ``done_together_all_falling`` (test plan, section 3.7) run in the
invalidation run with ``+done_together``. They were run, in a scratch
Verilator build, on revision 2's RTL before the change, with the old port
turned into a one-hot mask by a scratch wrapper, and failed there:

.. code-block:: none

   NOTE done_together_six: reports later than 10 cycles after their completion, iface(cycles): 47(11) 60(13)
   FAILED done_together_all_rising (179 errors): ... 60 more than 10 cycles after their completion, worst 100 (iface 63)
   FAILED done_together_all_falling (137 errors): ... 46 more than 10 cycles after their completion, worst 131 (iface 63)
   BENCH FAIL: 321 errors

Three faults made by hand in the changed register also failed them: the
register loaded only while empty (8 and 9 reported twice, 21, 34, 47 and 60
never), valid forced high on a load ("done report valid with no interface bit
set"), and the register loaded in every cycle ("done report withdrawn or
changed before its handshake"). The first fault passed every other run that
was tried.

On the changed RTL, ``signoff run signoff/hazel_atc_rev2.toml --only
design,bench`` passed 14 of 14 and 16 of 16 items, all twelve runs, with no
late report and a worst of 5 cycles. ``--only coverage,mutants`` passed:
99.813% of lines, 99.736% of branches, mutants 28 of 30 and 19 of 20, with the
release's survivors 4, 18 and 91; no drawn mutant lay on the new logic. CI's
job ``ci-rev2-bench`` passed in the rehearsal of section 5.

2 Keep-out rule on routed wires
===============================

The floorplan check reads every signal wire of a database and fails one on M1
to M5 over the monitor's keep-out or one above M7. ``make signoff`` ran it
only on the top's power grid and placed databases, which hold no signal
wire, so that rule was never checked on a routed top, release 1.1's included.
``make signoff`` now also runs ``check-floorplan-top-final`` on the top's
final database and ``check-floorplan-top-final-selftest``, which writes two
copies of that database, one with an M3 wire across the keep-out and one with
an M8 signal wire, and must see the check fail on both. Revision 2's own
checks run both on its final database.

Neither has run on a routed database in this record: no top was routed on
this machine (section 3), and release 1.1's top was not rebuilt. The check's
wire reading was seen to fail on both bad copies in the earlier revision 2
record (commit db9861b); its result on a good routed database has not been
recorded.

3 Layout from the RTL
=====================

Revision 2 is laid out by the release's top flow on the patched copy's
synthesis (``make rev2-route``, ``make rev2-db``), on the release's slice,
since an ECO on release 1.1's database cannot add the done port's pins and
its routing had not converged. The west pins stand two M4 tracks apart, since
78 pins at four tracks would reach past the channel between the west slices.
The patched copy synthesizes to 39,626 cells with 10,167 flip-flops
(release 38,600).

The slice was built beside it on this machine by ``make signoff-slice``
(slice run M, from commit be4cd6c's slice files, eight threads). Its sign-off
run gave SIGNOFF PASS, 29 passed, with ``record`` comparing, and the figures
of run K: 30,518 synthesized cells, setup +11.4 ps at SS, hold +0.089 ps,
56.76 mW. Its detailed routing took 7,246 s beside the top's runs.

Three top runs were made, each from the same synthesis and floorplan (544
pins, all floorplan rules met on the power grid's database). The floorplan
of runs C and D is drawn in ``hazel_atc_rev2_floorplan.png``, and the
placement of run I (section 3.1) in ``hazel_atc_rev2_place.png``, drawn by
the placed picture's rule of ``make rev2-image`` on I's folder; at that scale
the picture shows the slices, the keep-out and the pins, and not the spine's
cells. I's final database is drawn in ``hazel_atc_rev2_final.png`` by the final
picture's rule of the same target.

=========  ===================================  ==========  ==========  ============
Run        Change                               Placed WNS  Tree WNS    Stopped at
=========  ===================================  ==========  ==========  ============
rev2 B     none                                 -9.0 ps     -174.2 ps   global route
rev2 C     gates' lead of 172 ps at placement   +1.6 ps     -129.0 ps   tree stage
rev2 D     and tree stages ahead of the gates   as C        -78.4 ps    routing start
=========  ===================================  ==========  ==========  ============

In rev2 B every failing endpoint after the tree's repair was a clock gate
enable or head flag of a response buffer in ``u_rsp_merge``, launched by a
slice's ``rsp_valid``; the worst, 8 gates of ``g_slice[2].g_port[0]``, had
their push gate at y = 89 um and their write pointers at y = 222 um, 130 um
apart, with the gates at (206, 136). With ideal clocks those enables had
+88 ps. Once the tree stood, the gates' clock pins came 172 ps at SS before
their registers on average (73 to 343 ps, registers at 451.8 ps, read on the
tree stage's database), because the tree's delay stages go ahead of each
register's driver, which for a gated register is the gate's own subtree
buffer. Global routing had no overflow (620,210 um) and its repair started at
-134.0 ps; the run was stopped there.

Rev2 C gave the placement stages that lead on every gate's clock pin
(``budgets.tcl``, ``TOP_GATE_LEAD_PS``), which held the enable cones together:
placement ended at +1.6 ps. Its first tree stage read the lead from the
environment as well, kept the pin latency with propagated clocks and stopped
with RSZ-0060 after 16,030 hold buffers; the lead is now given to the
placement stages alone. The second ended at -129.0 ps, again on
``g_slice[2].g_port[0]``'s gate enables, since those gates lead by about
270 ps. Rev2 D keeps C's placement and puts a gated register's delay stages
ahead of its gate (``cts.tcl``, ``TOP_TREE_GATE_STAGES``), so that the gate's
clock pin comes as late as its registers allow.

Rev2 D's tree stage put 348 delay stages ahead of 139 drivers, gates among
them, where C's had put 2,003 behind them. Before repair its worst endpoint
was a register (-155.0 ps at ``u_dma_port1.verdict_stale``), and after repair
it ended at -78.4 ps with 10 failing endpoints and hold +10.0 ps at FF: the
8 gate enables of ``g_slice[2].g_port[0]`` (-71.9 to -78.4 ps) and the head
flags of ``g_slice[0]``'s two buffers (-53.5 and -21.5 ps), all launched by a
slice's ``rsp_valid``. Its global routing had no overflow (610,418 um); its
repair went from -47.2 to -44.1 ps, and the stage ended at -101.2 ps with 11
failing endpoints, all gate enables of ``g_slice[2].g_port[0]``, and hold
+3.5 ps at FF. So the gates of that one buffer still lead, or its push logic
still lies apart from them. Read on rev2 D's tree database with the slice's
own views in place of the budgets, the worst of these paths has +209.9 ps:
the slice's ``rsp_valid`` leaves 506.3 ps after its clock pin, the gate's
clock pin comes at 229.6 ps behind three delay stages, against 413.2 ps at
the buffer's write pointer, and the push net still holds a 78.4 ps wire. The
paths fail only the spine's share of the slice port budget. The run was
stopped when detailed routing began, since it could not finish in the
session.

3.1 Runs E to I
---------------

Runs E to I were made on a new machine, from the same synthesis, beside a
new build of the slice (slice run N, section 3.2), run E's stages on 7
threads and the others' on 6.
Each changed the placement or the tree by what the run before showed.

=========  =============================================  ==========  ==========  ==========================
Run        Change                                         Placed WNS  Tree WNS    Stopped at
=========  =============================================  ==========  ==========  ==========================
rev2 E     gates moved to their registers' median         -106.4 ps   -116.4 ps   tree stage
rev2 F     and a gate over two groups split                -125.7 ps   not run     tree stage, stopped
rev2 G     and each part's enable from a cell of its own   -97.7 ps    -85.8 ps    global route, stopped
rev2 H     and each response data pin buffered per port    -1.8 ps     -63.5 ps    detailed route, stopped
rev2 I     and a trunk round that overshoots taken back    as H        -47.6 ps    global route
rev2 J     as I, the gates' lead at placement 35 ps        -8.0 ps     not run     placement, stopped
rev2 K     as I, slice 0's buffers fenced, placement's     -80.1 ps    not run     placement, stopped
           repairs undone
rev2 L     as I, slice 0's buffers fenced, data buffers    -9.2 ps     +0.7 ps     global route
           by port kept through placement
=========  =============================================  ==========  ==========  ==========================

Placed WNS is read with the gates' lead of 172 ps at placement, so the gate
enables' figures there are pessimistic once the gates stand at their
registers (see E below).

**E.** Each clock gate was moved, after global placement, to the median of
its registers (``place_global.tcl``, ``TOP_GATES_AT_SINKS``), 23.9 um on
average. Read on E's tree database at SS, every gate's clock pin then led
its registers by 26.0 to 40.8 ps (mean 34.8 ps, 132 gates), against 73 to
343 ps in run B. The tree stage still ended at -116.4 ps on the 8 gates of
``g_slice[2].g_port[0]``, and at -42.9 ps on the head flag of
``g_slice[0].g_port[1]``. Each of that buffer's entries had its 60 registers
in two groups, 24 at y = 194 to 220 um by the merge that reads them and 36
at y = 48 to 88 um, 106 um apart: every data pin of a slice drives the
matching register of both ports' buffers, and half of port 0's registers lay
by port 1's buffer at the south end. The median put each gate in the south
group, 90 um from the slice's ``rsp_valid`` pin (y = 143.7 um), with its
enable driver by the write pointer at y = 221 um.

**F and G.** A gate whose registers lie in groups more than 40 um apart (the
tree's sink cluster diameter) is split, one copy of the gate for each group
beyond the first, on the same clock, test enable and enable. In F the gate
kept its enable driver by the write pointer, 166 um from its registers, and
placement ended at -125.7 ps; F was stopped in its tree stage. In G each
gate of a split takes its enable from a cell by its registers (its own
driver if that drives the gate alone, else a copy of it): 8 gates split,
each into 36 and 24 registers. The tree stage ended at -85.8 ps, still on
the 8 south gates: the slice's ``rsp_port`` leaves at 976.5 ps, the path
spends 230 ps of buffered wire over the 90 um to the south group, and the
gate's clock pin, with its 65 ps setup time, comes at 1,257.5 ps. G was
stopped in global routing.

**H.** Before global placement each slice data pin that drives registers of
both ports' buffers drives one buffer for each port instead, which drives
that port's registers (``TOP_SPLIT_RESPONSE_NETS``; 240 pins, 480 buffers).
Read later on I's databases, which share H's global placement flow: the
repairs that timing-driven placement runs at its two timing iterations
(overflow 0.63 and 0.19; the first alone removed 4,286 buffers) took out 456
of the 480, so the two ports' registers shared their data nets again for the
rest of global placement; only 24 of them reached the placed database. No gate then had registers in two groups (no split; gates moved 14.7 um on
average, 53.1 um at most), and placement ended at -1.8 ps on two scan inputs,
every gate enable at +1.0 ps or better with the 172 ps lead. Its tree stage
ran 3,794 s and ended at -63.5 ps (46 failing endpoints; the head flag of
``g_slice[0].g_port[1]``, then paths of 8 to 16 ps), hold +1.3 ps. The tree
had added one stage to the slice trunk, which took the top's latest
registers from +13.4 to -31.5 ps from the slices; the early leaves then took
1,597 delay stages, and the spine's boundary registers stood up to 69.9 ps
from their slice copy at SS on the tree's estimate (E and G about 38 ps).
Global routing had no overflow (612,736 um) and ended at -77.0 ps on that
head flag, with 4 other endpoints at -17.7 to -6.4 ps, hold +2.1 ps at FF.
Detailed routing was started and stopped in its first pass, since the
tree's boundary spread would fail the clock skew target.

**I.** The tree stage now takes back a trunk round that leaves the top's
latest registers further from the window than before (``cts.tcl``): from
H's placement, -3.9 ps after the round was taken back, 705 leaf delay
stages, a tree stage of 1,756 s. It ended at -47.6 ps with 9 failing
endpoints, hold +10.0 ps, boundary registers up to 44.7 ps at SS and
28.5 ps at FF on the tree's estimate. The worst are the head flags of
``g_slice[0]``'s two buffers (-47.6 and -45.9 ps) and 7 gate enables of
``g_slice[0].g_port[0]`` (-6.1 to -3.7 ps). The head flag's path from the
slice's ``rsp_port`` (979.7 ps) runs through 50 ps of wire, seven logic
cells of the occupancy count (170 ps) and 94 ps of buffered wire to the
flag, whose clock pin comes at 343.7 ps, 66 ps before the slice copy's mean
register arrival. Global routing had no overflow (605,284 um) and ended at
-58.5 ps with 10 failing endpoints: the same two head flags (-58.5 and
-50.9 ps) and the gate enables of ``g_slice[0].g_port[0]`` (-13.7 to
-9.6 ps); hold +10.0 ps, with a warning that some hold checks were left
under the margin; boundary registers up to 35.5 ps at SS and 20.7 ps at FF
on global-route parasitics. Detailed routing was not started in that
session.

**I routed.** In the next session, on another machine, I's folder (its
databases recovered with the build folder, from the same committed flow)
was routed from its global-route database, since with the slice's views the
whole top met setup there (+8.4 ps) and only the spine's budget share of
``g_slice[0]``'s buffers missed (below). Detailed routing (8 threads, nothing
beside it but a CI rehearsal in its first hour) took 11,897 s: 21,346
violations after the first pass, then 4,085, 3,401, 88, 13 and 0; 511,566 um
of wire, 634,966 vias, no antenna violation, no net without a wire. The ECO
(6 threads) read setup -43.5 ps at SS against the budgets and hold +0.1 ps
at FF on the routed parasitics; its first pass moved 675 cells to SLVT
(setup then -47.5 ps), 6 cells back to RVT for hold (+2.1 ps) and made 7
cells larger (-45.3 ps), and rerouted 25 nets; its second pass read -47.5 ps
and +2.1 ps, made 5 cells larger (-47.7 ps) and rerouted 12 nets; its third pass
changed nothing. The final stage then wrote I's final database (its report:
worst setup +10.0 ps and hold +15.1 ps with the slice's views, without the
budgets) and the GDS was streamed (132,316,834 bytes). No sign-off run and
no own check other than the floorplan check has run on it yet. The setup misses left after the
ECO are those of ``g_slice[0]``'s head flags and gate enables against the
spine's budget share; the ECO's SLVT swaps and sizing cannot shorten the
wires that cause them (below).

The floorplan check (``scripts/check_floorplan.tcl``, the rules of
``make check-floorplan-top-final``) was run by hand on I's routed database
``5_route.odb``, the detailed router's output before the ECO, with every
signal wire read: all rules hold, the keep-out's among them. The same check
failed, as it must, on two copies of that database made by
``flow/hazel_atc/wire_in_keepout.tcl``, one with an M3 wire across the
keep-out and one with an M8 signal wire:

.. code-block:: none

   ok    keep-out 176.624 118.640 196.624 142.640 obstructed on M1,M2,M3,M4,M5, its 2.0 um halo free of cells and rows
   ok    signals up to M7, supply straps on M8 M9
   check_floorplan: all rules hold
   (copy with an M3 wire)  FAIL  signal net selftest_keepout routed on M3 in the keep-out
   (copy with an M8 wire)  FAIL  signal net selftest_layer routed on M8

The ECO rerouted 37 nets after that reading. ``make check-floorplan-top-final
check-floorplan-top-final-selftest`` with revision 2's settings then ran on
I's final database: all rules hold, the keep-out's on every signal wire
among them, and the check fails on both bad copies of that database. The keep-out's
pass line names the obstructions, halo, cells and rows and not the wires,
though the wires are read under it.

**Where slice 0's response buffers stand.** Read on I's placed database,
the entry registers of six of the eight response buffers lie at the spine's
south end (median y = 17 to 40 um), by the DMA response pins on the south
edge (y = 0). Those of both of ``g_slice[0]``'s buffers lie at its north
end (median y = 216 and 220 um), 50 to 75 um above the slice's response pins
(y = 143.7 to 167.1 um), with their occupancy count beside them (y = 224 to
227 um), while each buffer's head flag stands by the DMA port that reads it
(y = 47 um). The flag's path from the slice's ``rsp_port`` thus runs 80 um
north to the count logic and 178 um south to the flag. Its reading with the
slice's views is +186.0 ps (port 0) and +158.2 ps (port 1), and the whole
top's worst setup slack with the views is +8.4 ps on I's global-route
database; the misses are against the spine's share of the slice port
budget (400 ps for ``rsp_*``). On the placement estimate the flag of port 0
misses its share by 52.6 ps while its worst path on to the DMA port has
26.1 ps to spare, so no place of the flag or shift of its clock along that
wire closes both: the count logic must stand nearer the DMA port, or nearer
the slice's pins with the flag.

**J.** I's flow with the gates' lead at placement set to 35 ps, the mean
lead that E's tree read with the gates at their registers, so that
placement no longer repairs the gate enables against 137 ps more than they
need. Global placement took 656 s and the placement stages ended at -8.0 ps
on one scan input. The placement is I's in the respect that matters: both of
``g_slice[0]``'s buffers at the north end again (median y = 217 and 219 um),
the others at the south. J was stopped at the start of its tree stage.

**K and L.** Read on I's databases: the repairs that timing-driven global
placement makes at its two timing iterations had removed 456 of the 480
response data buffers by port (H above), and the placement of ``g_slice[0]``'s
buffers at the north end followed. Both trials start from I's power-grid
database with I's settings and three new ones of ``place_global.tcl`` (commit
9efec9f), given on make's command line:

- ``TOP_RESPONSE_FENCES="0 158 91 215 116"``: the registers and clock gates of
  ``g_slice[0]``'s two buffers (1,016 cells, 369 um2), all but the head flags,
  held in the box x = 158 to 215 um, y = 91 to 116 um, between slice 0's
  response pins (y = 144 to 167 um) and the DMA ports, during global
  placement only; the box is taken off before the database is saved. Two
  smaller boxes (y = 117 to 131 um, over the keep-out, and y = 101 to 116 um)
  stopped the placer at its start with GPL-0301 (utilization 273% and 186%),
  since it counts every fixed cell of the core into the region.
- K: ``TOP_VIRTUAL_PLACE_REPAIR=1``, timing-driven placement whose repairs are
  undone. The 480 buffers then stayed and slice 0's buffers stood in the box,
  but placement ended at -80.1 ps with 1,520 failing endpoints (in-flight
  counter paths, reset and scan inputs, slice 2's gate enables), against
  -1.8 ps for I. Stopped after placement.
- L: ``TOP_HOLD_SPLIT_BUFFERS=1`` instead, the data buffers' output nets
  dont-touch through global placement and released after it (marking the
  buffers themselves stopped the placer's repair with RSZ-3006 when it
  buffered a slice pin's net). All 480 stayed. Slice 0's registers stood at
  y = 91 to 116 um, their counts at y = 91 um and their head flags at 48 and
  75 um; five clock gates of the walk arbiter's slice 0 queue were split.
  Global placement took 566 s, placement 332 s, and placement ended at
  -9.2 ps with 21 failing endpoints, slice 2's gate enables with the 172 ps
  lead and two scan inputs. The tree stage (1,492 s; the top's tree delayed
  by 3 stages, 208 leaf stages) ended at +0.7 ps with no failing endpoint.
  Global routing (431 s) had no overflow (628,769 um) and ended at -1.5 ps
  on two endpoints (``tdisp_done_mask[6]`` and a head flag of
  ``g_slice[2]``), hold +8.0 ps at FF; its worst clock slew was 64.9 ps at SS
  (two nets over 60 ps), where I's global routing read 83.8 ps. Its boundary registers stood up to
  60.1 ps at SS and 45.4 ps at FF from their slice copy (38.7 and 31.6 ps on
  the tree's estimate): from tree to global routing the slices' clock pins
  came 9 ps later and the spine's north registers of slice 0 about 11 ps
  earlier, where I's boundary improved by 9 ps over the same step (44.7 to
  35.5 ps). I's routed boundary read 26.7 ps, 8.8 ps under its global-route
  figure; L would need some 30 ps. L was not routed, since its tree would
  miss the 30 ps target; why its spine comes earlier at global routing has
  not been read yet. One reading, by hand on L's global-route database at SS:
  the clock reaches ``u_walk_arb.g_slice[0].u_queue.count[0]`` at 351.6 ps
  through the top tree's three delay stages and nine buffers, and
  ``u_slice0/clk`` at 181.4 ps through the four buffers of the slice trunk,
  whose stages read 31 to 49 ps each there; with the slice's insertion of
  235.5 ps the register stands 65 ps before the copy's mean. The same reading
  on I's global-route database gives 346.3 and 184.7 ps, so L's register
  stands 8.6 ps earlier against its slice pin than I's, less than the 21 ps
  by which the stage's balance reports differ. That reading is one corner
  in a session of its own, where the stage loads SS and FF together; the
  slice trunk buffers stand at the same sites in both runs.

3.2 Slice run N
---------------

``make slice-tree-views slice-place-views``, then ``make slice-views`` and
the slice's GDS (eight threads) and ``make signoff-slice`` (three jobs), on
this machine with commit 00a22cd's slice files, which are those of release
1.1. Detailed routing took 6,765 s and the ECO 1,456 s, beside the top's
runs. Its sign-off run gave SIGNOFF PASS, 29 passed, with ``record``
comparing (23 of 23) and the figures of run K: 30,518 synthesized cells,
setup +11.4 ps at SS, hold +0.089 ps, 56.758 mW.

.. code-block:: none

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3.3 Sign-off and own checks of rev2 I
-------------------------------------

``signoff run signoff/hazel_atc_rev2.toml -j 8`` on I's final database and GDS,
with the slice's sign-off run N under ``build/signoff/atc_slice``, beside
rev2 K's and L's placement: 29 checks passed, and ``record`` failed only
because ``runs/signoff.csv`` had no row for ``hazel_atc_rev2``. A second whole
run with ``--record`` (beside L's tree and global routing stages and the own
measurements) gave SIGNOFF PASS and wrote the revision's 23 figures to
``runs/signoff.csv``; its drc check, the longest, ended at 3,662 s.

.. code-block:: none

   PASS  slack        33 of 33 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 760 s
   PASS  bench        16 of 16 items passed, 1225 s
   PASS  mutants      2 of 2 items passed, 3536 s
   PASS  drc          3 of 3 items passed, 3662 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hazel_atc_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +10.0 ps and hold +2.1 ps, 242.9 mW, 511,631 um of wire,
8,396 um2 of the top's cells, 39,626 synthesized cells; mutants with the
release's survivors 4, 18 and 91.

The own checks ran by their make rules, leaf by leaf with revision 2's
settings (``rev2-own-measure``'s parts, then ``rev2-own-verdicts``):

.. code-block:: none

   check_floorplan: all rules hold                  (slice; top power grid, placed and final)
   selftest: the check fails on both bad copies, as it must
   SCAN SHIFT PASS atc_slice: 4 chains, 5177 of 5177 scan flops on chains, 2606 shift cycles
   SCAN SHIFT PASS hazel_atc: 20 chains, 30865 of 30865 scan flops on chains, 3260 shift cycles
   XCHECK PASS: every control output known for 458 cycles after reset
   TDISP PATH PASS: no path from 10 tdisp_ inputs to 122 response outputs
   PASS slvt_share atc_slice 2.43%, hazel_atc 10.76% (limit 35%)
   PASS slice_utilization 54.00% (target 54% +- 0.5)
   PASS top_channels widest 8.616 um between NW and SW (limit 12 um)
   PASS clock_skew ss slice pins 1.8 copies 5.0 boundary 26.7 ...; ff slice pins 3.5 copies 4.1 boundary 13.9 ...
   FAIL clock_slew worst ss 82.3, tt 80.6, ff 84.7 ps (limit 85 ps, 60 ps at tt)
   PASS ir_drop VDD 1.112%, VSS 1.137% (limit 2% per rail)
   PASS bench_bounds hit_latency_cycles 9, lookups_per_cycle 2, inval_done_cycles 477, ...
   FAIL flat_timing func/ss setup 10.0 hold 15.1 crossings 2 over budget ...; func/ff setup 178.5 hold 2.1 ...

Two own checks fail:

- ``clock_slew``: 80.6 ps at TT at ``clkbuf_clone_121/A`` against the 60 ps that
  the target takes from the sign-off's limit (the sign-off's own clock check
  passes). The net ``clknet_1_1_0_clk_regs`` runs from a BUFx16f at
  (185.0, 149.3) um to 14 cloned BUFx16f at about (173, 168) um. The tree
  stage's clock slew repair (``cts.tcl``) clones a BUFx16f over its limit onto
  the same input net, so each clone adds a load to the net ahead of it, which
  the repair mends only within its four rounds; the database of I's tree
  stage already holds these clones, and global routing read the net at
  83.8 ps at SS, with two more nets of clones at 74.3 and 67.0 ps. The ECO's
  clock slew repair is off at the top (its trial in top run K left router
  violations), so nothing mended it.
- ``flat_timing``: ``u_slice0/rsp_port`` and ``u_slice0/rsp_valid`` take
  443.5 and 416.7 ps of the spine's 400 ps share at SS (flat slack +342.0 and
  +378.9 ps): the placement of ``g_slice[0]``'s buffers above, which rev2 L
  mends at global routing.

4 What did not run
==================

Rev2 I's hand-off (``make rev2-handoff``) and a ``--release`` run have not
run, and no ECO has tried its clock slew miss. Rev2 L was not routed
(section 3.1), and K and L's placement pictures were not drawn. The gate lead of 172 ps at placement is still a
constant from run B's tree; read on E's and G's trees with the gates at
their registers it is 26 to 41 ps; the one run with 35 ps (J) placed
``g_slice[0]``'s buffers as I did and was stopped. Runs B to I overlapped
the slice's routing and sign-off and a CI rehearsal, so their stage times are
not those of an idle machine.

5 CI
====

``.ci/run`` on a clean clone of commit 9efec9f, with an empty ``HOME``,
beside nothing but short scratch timing runs, passed in 980 s. The commits
after it change records and the README only.

``.ci/run`` on a clean clone of commit a7bfbca, with an empty ``HOME``,
beside rev2 I's detailed routing (8 threads) and J's placement, passed in
1,393 s, over the aim of 20 minutes.

``.ci/run`` on a clean clone of commit 7bb3edc, with an empty ``HOME``, beside
rev2 I's tree and global routing stages and the slice's sign-off, passed in
1,024 s.

``.ci/run`` on a clean clone of commit fe2fea4, with an empty ``HOME``, run
at the lowest priority beside the slice's ECO and sign-off, the top's tree
stage and a mutant run, passed in 2,206 s, over the aim of 20 minutes. One on
commit 54eb518, beside rev2 D's tree stage alone, passed in 1,246 s, 46 s
over the aim.
