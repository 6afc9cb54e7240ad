==============================================
Revision 2: in-flight limit ECO on release 1.1
==============================================

1 Change
========

Revision 2 refuses, at the state check, a request whose routing could take
its interface's current-epoch in-flight count past 4,095, and answers it with
RETRY through the local answer path (Hazel-ATC specification, section 13;
interface specification, section 5.1). The counters, their saturation and
their overflow gather stay as released, the refusal events join the overflow
event on its way to ``ERR_FLAGS[0]``, and the ID register reads 0x4841_5A02.
The slice is unchanged.

The release's RTL, testbench, flow, constraints and ``make signoff`` stay as
released. Revision 2 is two patches, ``eco/rev2/rtl.patch`` (8 files of
``rtl/top``) and ``eco/rev2/tb.patch`` (the reference model, the scoreboard,
the testbench and a new file of limit tests), which make applies to a copy
under ``build/rev2``, with ``eco/rev2/design.json`` for the copy.

The bench keeps the release's twelve runs, the most that the sign-off takes.
The limit tests run in the held run after its own cases (``+test=held
+limits``), and each also runs alone as ``+test=NAME`` (Hazel-ATC test plan,
section 3.6). The release's case ``counter_limit`` now expects RETRY at a count
of 4,095, and the ID register is 0x4841_5A02 throughout. The sign-off bench
of the patched copy, ``signoff run signoff/hazel_atc.toml --only bench`` on a
scratch copy with the patched RTL and testbench and the twelve runs (03:01),
passed 16 of 16 items in 294 s with three jobs beside the release run, with
the release's figures unchanged (2.0 lookups a cycle, hit latency 9 cycles,
done 477 and 522 cycles, 5 cycles after the last completion).

Each limit test was run once on a copy of the patched RTL with one fault put
in, and failed there, while the unchanged RTL passed (each test run alone):

========================  ====================================================  ======================================
Test                      Fault                                                 First failing line
========================  ====================================================  ======================================
limit_edge                pending routings left out of the check                RETRY expected at count 4,093, 3 ahead
limit_both_ports          the other port's request left out                     RETRY expected at count 4,094
limit_count               a refused request still counted                       IFACE_INFLIGHT held no cycle's count
limit_invalidation        a RETRY leaving after the stop releases a count       done with 1 DMA of epoch 0 in flight
limit_queue               the queue's status bit written at every push          answer 4 left 0x03, 0x05 expected
limit_flag                refusals not ORed into the flag                       ERR_FLAGS reads 0 after a refusal
limit_flag                the flag set by every check                           ERR_FLAGS reads 1 below the limit
id_register               the revision 1 ID                                     ID reads 0x48415a01
========================  ====================================================  ======================================

The mutant check on the patched copy (``--only coverage,mutants`` with the
limit tests as runs of their own, 33 min 40 s) caught 27 of 30 (bar 26) and
19 of 20 in control logic (bar 14), with coverage 99.81% of lines and 99.74%
of branches. Survivors 4, 18 and 91 are the release's own (the mutant record,
section 5). Survivor 24, a lost reset of a slice miss tracker's round-robin
pointer (``rtl/slice/rr_arbiter.sv``, line 49), is new against the release's
top draw; revision 2 does not touch the slice, so the draw or the bench's runs
moved it. It was not looked into and has no case yet. None of the 50 drawn
mutants lay on the new logic, which the hand-made faults above cover.

``signoff run signoff/hazel_atc_rev2.toml --only
lock,design,bench,coverage,mutants -j 3`` on the patched copy in the rebuild's
clone, with the twelve runs (05:14 to 05:52): design 14 of 14, bench 16 of 16,
coverage 4 of 4 and mutants 2 of 2 passed, the mutants in 2,253 s with the
same survivors 4, 18, 24 and 91; lock was not applicable in the clone.

The case ``limit_engine_view`` first failed on the unchanged RTL: the
specification then gave the engines' limit as 4,091, and an engine at 4,090 by
its own count had a pair refused, since the counter takes a non-translation
answer one cycle and a completion two cycles late. The specification now
gives 4,089 (design review, C6), and the case holds the engines to it.


2 ECO method
============

No tool computes a functional patch, so ``eco/rev2/netlist_patch.py`` finds
it. It reads the release's final netlist and the patched RTL's synthesis
(the release's synthesis script and settings) through Yosys, simulates every
net of both over the same 16,384 random values of the registers, the slice
outputs and the inputs (in phases biased to 0 and to 1, with ``scan_en`` at
0), and takes as changed every register, clock gate enable or slice input
whose input differs, and every register that only the patched RTL has. Two
syntheses may store a register in opposite polarity or name a clock gate
differently; the clock gates are matched by the registers that they clock,
and the polarity by flipping until every register agrees (none needed here).
Each changed endpoint's cone is copied from the patched netlist back to the
first release nets that carry the same function, and the gates of the
release that lose every load are swept. Simulation only finds the change;
the sign-off's ``equiv`` check proves the final netlist against the patched
RTL's synthesis.

The patch stage (``flow/hazel_atc_rev2/patch.tcl``) applies the edits to the
release's final database by name. A new register takes the master, clock net
and scan enable of the release register that it widens or sits beside, and
enters that register's scan chain just ahead of it. The new cells start at
the mean of the placed cells on their nets; the fill within 8 um and 4 rows
of each is taken out, and the new cells are legalized with every start cell
locked, then the holes are filled again. Only the nets on the changed cells,
and those that the change joined, split or created, lose their wires and are
routed again, incrementally (``eco_route_finish`` of ``flow/lib/eco_route.tcl``).
From there the release's own scripts run unchanged on the revision's folders:
extraction, the routed-database ECO (its SLVT swaps, hold swaps, sizing and
repair), the final stage and the GDS.

3 Change list
=============

The patch is found on the release's final netlist of the run that rebuilt
the release (section 4); the same generator gave the same figures on run S's
netlist. Of 10,954 endpoints, 157 changed and 10 are new:

=======================================================  ======
Endpoint                                                 Count
=======================================================  ======
Clock gate enables of the route and local answer queues  36
Clock gate enables of the ports' request registers       2
Route and local queue pointers, counts, full, valid      84
``dma_port`` registers (verdicts, skid, ready, route)    32
APB response data and error flags (ID, ``ERR_FLAGS``)    3
New registers (verdict and queue status bits, refusals)  10
=======================================================  ======

The patch stage added 1,611 cells (the 10 registers, the near-limit read of
the 128 counters and its two 64-to-1 selects, the limit test and the local
answer status; 311 OR4, 169 INV, 139 AO32, 138 OR5 and 123 NAND2 the most),
rewired 157 pins and removed 444 gates that lost every load. Every new
register is an ``SDFHx1`` beside its sibling on the sibling's clock net: the
verdict bits beside ``entry_held[0]`` and ``skid_held[0]`` on the plain
clock's leaves, the refusal events beside each port's ``ready``, and each
local queue entry's status bit beside that entry's ``entries`` bits, on the
entry's own gated clock. None of the 444 removed gates lies in the cones of
the 1,544 counter and overflow registers (16,668 gates), and none of those
registers was rewired (``make rev2-counter-cones``, which fails on a change
list with one of their gates added).

The new cells were legalized with every start cell locked: 1,279.5 um of
displacement in all, 12.7 um at most, half-perimeter wire length +0.17%.
31,978 fill cells were taken out round them and 31,895 put back. 3,803 nets
were routed again: 1,611 new ones and 2,192 whose wires were taken off,
among them the counter outputs that the near-limit read loads.


4 Runs
======

4.1 Release rebuilt
-------------------

``make signoff`` ran on a clean clone of commit d1b83ce (release 1.1's tree
and the locked limits of revision 2) from 01:12:58 to 04:33:06 (3 h 20 min),
with this record's other work beside it (slice run L, top run T). It passed
in every part: SIGNOFF PASS at the slice (28 passed, ``record`` 23 of 23) and
at the top (29 passed, ``record`` 25 of 25, ``levels``), and every own check.
The slice repeated run K byte for byte; the top's figures moved (section 7):

========================================  ===============  ===============
Figure                                    Run S            Run T
========================================  ===============  ===============
Setup at SS, sign-off                     +10.1 ps         +8.5 ps
Hold at FF, sign-off (both modes)         +2.6 ps          +1.3 ps
Wire length                               472,873 um       473,002 um
Power on the workload                     239.70 mW        239.70 mW
Placed cells, utilization                 50,634, 86.02%   50,634, 86.02%
SLVT share                                10.13%           9.94%
Boundary clock skew, SS and FF            16.9, 18.4 ps    17.3, 18.7 ps
Flat timing hold at FF, setup at SS       +3.7, +10.1 ps   +4.0, +10.2 ps
========================================  ===============  ===============

4.2 Revision 2, first run
-------------------------

The clone was brought forward to commit 7354a20 at 03:45, when the top's
GDS stood and its sign-off had begun; that commit changes no file that a
stage of the release reads (records, documents, the revision's own files,
the CI fragment and the floorplan check's wire reading, which the release's
own check runs only on unrouted databases). ``make rev2-db`` then ran beside
the release's sign-off and own checks, and rebuilt nothing of the release.
The patched copy, its synthesis (39,766 cells against the release's 38,600,
10,109 flip-flops against 10,099) and the netlist patch gave the figures of
section 3, and the patch stage legalized and globally routed the change with
no overflow. Its detailed routing did not converge:

========  ==========================  =======================================
Start     Violations by iteration     End
========  ==========================  =======================================
1         20,666, 3,223               DRT-1231 on ``pending[59]``'s SI pin
2         23,898, 6,436               DRT-1231 on a local queue pointer's SI
3         26,873, 9,435, 8,589,       stopped at 05:13, no progress
          7,086, 6,604, 6,525, 6,523
========  ==========================  =======================================

Each start after a DRT-1231 takes the named net's wires off and routes again
from the first iteration, on top of the previous start's wires, so it began
higher. The last iteration's 6,523 violations were mostly on M2 (1,977
end-of-line keep-outs, 1,057 shorts) and M3; where they lie was not mapped.
The wire
length rose from 473,000 um to 546,588 um (+15.6%): the near-limit read
brings the 1,536 counter bits of 128 counters spread over the spine to its
per-interface cells and then two 64-to-1 selects of three bits each to the
ports, about 1,600 cells in a spine placed at 86% before the change. The run
was stopped when the iterations stopped gaining; no revision 2 database was
finished, and the sign-off did not run on a layout.

5 Open
======

Revision 2 is not signed off, and release 1.2 was not made. Not run on
revision 2: its final database, GDS and views, ``signoff run
signoff/hazel_atc_rev2.toml`` on a layout (so ``frozen``, ``equiv``,
``goals`` and every layout check), ``--record`` of its figures, the own checks
on its database, ``--release`` and ``make rev2-handoff``. Run on the patched
copy: the bench, coverage and mutants (section 1), and the checks of the
change that need no layout (the counter cones, the frozen list's comparison,
the TDISP path on its synthesis in the flow's trial).

The detailed routing is the step to mend. The wire that the change adds
(+15.6%) is the likely cause, more than the router's restarts, since the
third start stalled at about 6,500 violations, most of them M2 end-of-line
keep-outs and shorts; this is inferred, as the violations were not mapped.
Ways to take, each to be judged at global and detailed routing on the
release database before a whole run:

* The pins without access point are not the patch's (trial C, section 7,
  routed without them when their nets were rerouted from the start). ``pending[59]``'s scan
  input is on net ``_00995_``, which the patch did not touch, and its nearest
  new cell, ``rev2_cell_1676``, stands 0.4 um away on its row after
  legalization (read from a database legalized as the patch stage does, with
  every start cell locked). This reads as the router moving a wire of an
  untouched neighbour to mend a violation and finding no access point for
  that neighbour's pin, which it computed only for the nets that it was
  given (inferred from the logs; the router's code was not read). The flow
  then takes that net's wires off and routes again from the first
  iteration. Giving the
  router the nets of every pin near the new cells from the start would avoid
  the restarts, but routes more nets than the 4,400 that the goal allows;
  that bound was set from the patch before any sign-off run, and none has
  run. One site of placement padding round the new cells did not help
  (section 6).
* Place the near-limit read where its wires are short: each interface's three
  bits beside its counters, and the two 64-to-1 selects as trees whose
  leaves sit by the counters and whose roots sit by the ports, instead of
  each cell at the mean of its connections.
* Fewer wires from the counters: the read needs only ``count >= 4,092`` and
  the two low bits of the current-epoch counter, which the per-interface
  cells already reduce to three bits; any RTL change to cut it further (for
  example a registered near-limit bit per interface) needs its own review.


7 Repeatability of the release's top
====================================

The release was rebuilt for this record by ``make signoff`` on a clean clone
of commit d1b83ce (the tree of release 1.1 with the locked limits of revision
2 added), on the same machine as run S and with the same thread counts. Each
stage's outputs were compared with those of slice run K and top run S:

* The slice repeated run K exactly: every database, DEF, netlist, SDC,
  Liberty view and abstract byte for byte, the SPEF and GDS but for their
  dates, and its sign-off figures.
* The top repeated run S up to placement (``3_3_place``). The tree stage
  (``4_cts``) is the first whose output differs: its log and its five reports
  are the same byte for byte, and so is the DEF written from its database,
  but the database differs in 1,436 bytes, the object ids of the 17 buffers
  and clones that its setup repair made and their nets, and the order of the
  supply nets' pins. Global routing gave the same guides on it. Detailed
  routing is the first stage whose figures differ: its second track
  assignment pass placed 37,591 and 49,388 wires against run S's 37,555 and
  49,544, and the violation counts parted from there (19,926, 4,116, 3,075
  against 19,940, 4,033, 3,190). Every later stage of the top worked on a
  different layout.
* The tree stage, run three times on one thread from run S's placed
  database, wrote a third object order with the kernel's address
  randomization on, and the same order twice with it off (``setarch -R``).
  The order therefore follows the process's memory addresses, and not thread
  timing, the machine or its load. Which routine orders objects by address
  was not traced, and that the router's different track assignment comes
  from the order alone is inferred, not isolated.

So the top's figures move from one whole run to the next even on one
machine, and a top figure of one run is one sample. The rebuild on another
machine of the same kind quoted for release 1.1 (setup +8.5 ps at SS, hold
+1.3 ps at FF, SLVT 9.94%, boundary clock skew 17.3 and 18.7 ps, flat hold
+4.0 ps at FF) has no logs here. It needs no difference of machine to
explain it; which of its stages first differed is not known. The flow reads
no core count, wall clock or random seed, and the installed OpenROAD uses no
AVX or FMA instruction. The earlier statement in the closure record, section
18.4, that the tree stage wrote the same database byte for byte on trial Q's
input, was one such pair of runs.


6 Trial B: placement padding
============================

The patch stage was run again from the same release database and patch with
one site of placement padding on each side of every new cell (12 threads,
nothing beside it but the patched copy's mutant run on three jobs), to see
whether the neighbours' pins kept their access. Legalization moved the new
cells 1,480.9 um in all and 13.0 um at most (first run 1,279.5 and 12.7 um).
The first two iterations gave 20,343 and 3,086 violations (first run 20,666
and 3,223), and the third stopped on the same pin without access
(``pending[59]``'s SI pin, DRT-1231). The trial was stopped there, and the
padding was not kept.

7 Trial C: the neighbours' wires taken off first
================================================

The patch stage was run once more from the same inputs (14 threads, nothing
beside it) with the new cells legalized first and then the wires taken off
every net with a pin on a start cell within 1 um of a new cell, so that the
router would route those nets from the start rather than meet them in its
later iterations. That was 23,513 nets (23,397 with wires), since the new
cells spread over the whole spine, besides the patch's own 3,803. The router
still computed access points for 4,061 pins only. Its iterations gave 26,389,
3,420, 2,032, 606 and 304 violations with no pin without access point, where
the first run's starts stopped at their third iteration and the third start
stalled above 6,500. The trial was stopped at 06:33 to close this record, so
whether it reaches 0 is not known. Routed so, the
ECO would route some 27,000 nets again, far over the 4,400 that the goal
allows; that bound was set from the patch before any sign-off run, and none
has run.
