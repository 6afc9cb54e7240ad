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
and the placement of runs C and D are drawn in ``hazel_atc_rev2_floorplan.png``
and ``hazel_atc_rev2_place.png`` (``make rev2-image`` draws them with the
final layout).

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

4 What did not run
==================

No revision 2 top was routed, so ``signoff run signoff/hazel_atc_rev2.toml``
has not run on a layout, and its own checks on a database, its hand-off and
any release have not run. The gate lead of 172 ps at placement is a constant
read from run B's tree; with the tree's stages now ahead of the gates, the
gates lead their registers by less, and the constant has not been read again.
Runs B to D overlapped the slice's routing, a CI rehearsal and a mutant run,
so their stage times are not those of an idle machine.

5 CI
====

``.ci/run`` on a clean clone of commit fe2fea4, with an empty ``HOME``, run
at the lowest priority beside the slice's ECO and sign-off, the top's tree
stage and a mutant run, passed in 2,206 s, over the aim of 20 minutes. One on
commit 54eb518, beside rev2 D's tree stage alone, passed in 1,246 s, 46 s
over the aim.
