=======
Runs
=======

1 Table of runs
===============

Every flow run that decided something is listed below, with its record.
WNS and TNS are setup at the SS corner, with ideal clocks and placement
parasitics up to placement and with the parasitics of the stage reached
after it. Hold is the worse of the SS and FF corners. The slice's cell area
leaves out taps and its eight SRAM macros (4,309 um2), and its utilization counts cells and macros
over the slice core. The top's area and utilization are the tool's
``report_design_area`` figures, which count the four slices as blocks.

=============  ==========  =========  =========  ==============  ========  =========  ==============  ===========  ===========  ============  ===========
Run            Date        Commit     Level      Stage reached   WNS (ps)  TNS (ps)   Hold            Overflow     DRC count    Cell area     Utilization
=============  ==========  =========  =========  ==============  ========  =========  ==============  ===========  ===========  ============  ===========
slice_place A  2026-12-25  see [1]    atc_slice  placed, views   +2.2      0.0        not yet timed   not routed   not routed   not recorded  not recorded
slice_place B  2026-12-25  c4bc75c    atc_slice  placed, views   +57.6     0.0        not yet timed   not routed   not routed   4,336 um2     53.70%
top_place A    2026-12-25  see [1]    hazel_atc  placed          +18.6     0.0        not yet timed   not routed   not routed   70,974 um2    83%
top_place B    2026-12-25  c4bc75c    hazel_atc  placed          -132.8    -545.0     not yet timed   not routed   not routed   72,973 um2    85%
top_place C    2026-12-25  102a7d2    hazel_atc  placed          -138.1    -95,469.7  not yet timed   not routed   not routed   not recorded  not recorded
top_place D    2026-12-25  1e892aa    hazel_atc  placed          +17.3     0.0        not yet timed   not routed   not routed   73,005 um2    85%
slice_route C  2026-12-25  see [2]    atc_slice  ECO, run        +5.0      0.0        +6.3 (FF)       none         0            4,763 um2     56.71% [3]
top_route E    2026-12-25  see [2]    hazel_atc  ECO, run        +3.7      0.0        +1.2 (FF)       none         0            see [3]       86% [3]
slice_route D  2026-12-25  1426635    atc_slice  whole run [4]   +5.0      0.0        +6.3 (FF)       none         0            4,763 um2     56.71% [3]
top_route F    2026-12-25  1426635    hazel_atc  whole run [4]   +3.7      0.0        +1.2 (FF)       none         0            see [3]       86% [3]
slice_route E  2026-12-26  see [5]    atc_slice  ECO, run        +1.8      0.0        +3.4 (FF)       none         0            4,628 um2     55.87% [3]
top trial G    2026-12-26  d3519ab    hazel_atc  global route    -19.1     -24.5      +9.5 [6]        none         not routed   not recorded  not recorded
slice_route F  2026-12-26  see [7]    atc_slice  whole run [7]   +15.8     0.0        +6.7 (FF)       none         0            4,613 um2     55.78% [3]
top_route H    2026-12-26  see [7]    hazel_atc  whole run [7]   +6.2      0.0        +4.0 (FF)       none         0            see [3]       85.98% [3]
slice_route G  2026-12-26  41865e5    atc_slice  whole run [8]   +15.8     0.0        +6.7 (FF)       none         0            4,613 um2     55.78% [3]
top_route I    2026-12-26  41865e5    hazel_atc  whole run [8]   -3.2      -3.2       +4.6 (FF)       none         0            see [3]       85.98% [3]
slice_route H  2026-12-26  see [9]    atc_slice  whole run [9]   +15.8     0.0        +6.7 (FF)       none         0            4,613 um2     55.78% [3]
top_route J    2026-12-26  see [9]    hazel_atc  whole run [9]   +10.3     0.0        +2.6 (FF)       none         0            see [3]       85.98% [3]
slice_route I  2026-12-26  see [10]   atc_slice  whole run [10]  +11.4     0.0        +0.1 (FF)       none         0            4,625 um2     55.86% [3]
top_route K    2026-12-27  see [10]   hazel_atc  whole run [10]  +10.4     0.0        +4.3 (FF)       none         0            see [3]       86.02% [3]
slice_route J  2026-12-27  see [11]   atc_slice  whole run [11]  +11.4     0.0        +0.1 (FF)       none         0            4,625 um2     55.86% [3]
top_route L    2026-12-27  see [11]   hazel_atc  whole run [11]  +10.0     0.0        +4.3 (FF)       none         0            see [3]       86.02% [3]
top_route M    2026-12-27  see [12]   hazel_atc  ECO, run [12]   +10.0     0.0        +4.3 (FF)       none         0            see [3]       86.02% [3]
top trial N    2026-12-27  see [13]   hazel_atc  routed [13]     -29.3     -1,520.0   +23.7 (SS)      none         0            not recorded  86%
top trial O    2026-12-27  see [14]   hazel_atc  tree [14]       -5.3      -9.1       +10.0 (tree)    none         not routed   not recorded  not recorded
top trial P    2026-12-27  see [14]   hazel_atc  tree [14]       -14.1     -33.0      +10.0 (tree)    none         not routed   not recorded  not recorded
top trial Q    2026-12-27  see [14]   hazel_atc  final [14]      +10.8     0.0        +4.4 (FF)       none         0            73,726 um2    86%
top trial R    2026-12-27  see [15]   hazel_atc  global route    -16.7     -157.9     +7.2 (grt)      none         not routed   not recorded  not recorded
slice_route K  2026-12-27  1508f1b    atc_slice  whole run [16]  +11.4     0.0        +0.1 (FF)       none         0            4,625 um2     55.86% [3]
top_route S    2026-12-27  1508f1b    hazel_atc  whole run [16]  +10.1     0.0        +2.6 (FF)       none         0            see [3]       86.02% [3]
slice_route L  2026-12-28  d1b83ce    atc_slice  whole run [17]  +11.4     0.0        +0.1 (FF)       none         0            4,625 um2     55.86% [3]
top_route T    2026-12-28  d1b83ce    hazel_atc  whole run [17]  +8.5      0.0        +1.3 (FF)       none         0            see [3]       86.02% [3]
rev2 A         2026-12-28  7354a20    hazel_atc  routing [18]    untimed   untimed    untimed         none (grt)   6,523        not recorded  not recorded
slice_route M  2026-12-28  be4cd6c    atc_slice  final [19]      +11.4     0.0        +0.1 (FF)       none         0            4,625 um2     not recorded
rev2 B         2026-12-28  f3a1e5e    hazel_atc  global route    -174.2    -2,439.6   not recorded    none         not routed   not recorded  not recorded
rev2 C         2026-12-28  23e677c    hazel_atc  tree [20]       -129.0    not rec.   not recorded    not routed   not routed   73,147 um2    85%
rev2 D         2026-12-29  77dcf1a    hazel_atc  global route    -101.2    -763.7     +3.5 (FF)       none         not routed   73,147 um2    85%
slice_route N  2026-12-29  00a22cd    atc_slice  final [21]      +11.4     0.0        +0.1 (FF)       none         0            4,625 um2     not recorded
rev2 E         2026-12-29  see [21]   hazel_atc  tree [22]       -116.4    -958.1     +10.0 (tree)    not routed   not routed   73,169 um2    85%
rev2 F         2026-12-29  see [21]   hazel_atc  placed [22]     -125.7    -1,554.6   not yet timed   not routed   not routed   73,166 um2    85%
rev2 G         2026-12-29  see [21]   hazel_atc  tree [22]       -85.8     -823.9     +10.0 (tree)    not routed   not routed   73,166 um2    85%
rev2 H         2026-12-29  41d0b60    hazel_atc  global route    -77.0     -120.1     +2.1 (FF)       none         not routed   73,141 um2    85%
rev2 I         2026-12-29  7bb3edc    hazel_atc  global route    -58.5     -198.6     +10.0 (FF)      none         not routed   73,141 um2    85%
rev2 I routed  2026-12-29  2330a7c    hazel_atc  ECO [23]        -47.7     not rec.   +2.1 (FF)       none         0 [23]       not recorded  not recorded
rev2 J         2026-12-29  2330a7c    hazel_atc  placed [22]     -8.0      -8.0       not yet timed   not routed   not routed   not recorded  not recorded
rev2 I final   2026-12-30  2330a7c    hazel_atc  sign-off [24]   +10.0     0.0        +2.1 (FF)       none         0            73,878 um2    86%
rev2 K         2026-12-30  9efec9f    hazel_atc  placed [24]     -80.1     -69,708.8  not yet timed   not routed   not routed   72,851 um2    85%
rev2 L         2026-12-30  9efec9f    hazel_atc  global route    -1.5      -1.9       +8.0 (FF)       none         not routed   73,271 um2    85%
=============  ==========  =========  =========  ==============  ========  =========  ==============  ===========  ===========  ============  ===========

[1] Run A of the slice used a netlist synthesized at 01:23 from the working
tree of that time, whose commit was not recorded. Run A of the top used a
netlist synthesized at 00:17, before the top's RTL was first committed.

[2] Slice run C was made from commit 79ad46d up to routing, top run E from
commit 8e9194b up to global routing, and both from the commits that record
them from their ECO stages on (``slice_route.rst`` and ``top_route.rst``).

[3] The figures of runs C and E are those of their sign-off runs on the
final databases after the ECO: setup at SS and hold in the functional mode,
router violations, and for the slice cell area without fill, decaps and
taps and utilization of cells, taps and macros over the core, as the
sign-off reports them. The top's utilization is the final stage's
``report_design_area`` figure, which counts the four slices as blocks.

[4] Runs D and F are the whole run of ``make signoff`` on a clean clone of
commit 1426635. Their databases, reports and views repeat those of runs C
and E byte for byte (``release_run.rst``).

[5] Slice run E was made from commit 266dcd1 up to placement and from
commit 4a389f9 through routing, with output loads of 20, 25, 15 and 20 fF,
and its ECO and final stages from commit d3519ab, whose loads are 30, 25, 25
and 20 fF (``closure.rst``, section 3).

[6] Top trial G's setup is against the slice port budgets that its flow
repairs to (``closure.rst``, section 7); on the views' own arcs it is
-3.5 ps at global routing. Its hold is at SS and FF with ``scan_en`` free,
on global-route parasitics.

[7] Slice run F and top run H are ``make signoff`` on a clean clone of
commit 7fbb8aa, brought forward to e3b2b4a before either ECO stage and to
1a3e9e1 before the slice's ECO stage ran again. The top's detailed routing
ran again after the machine's memory ran out beside a trial, and the run's
later parts ran as separate make commands in the clone with the same commands
(``closure.rst``, section 10).

[8] Slice run G and top run I are ``make signoff`` on a clean clone of
commit 41865e5, run whole with nothing changed during the run
(``closure.rst``, section 12). Slice run G's final database equals run F's
byte for byte.

[9] Slice run H and top run J are ``make signoff`` on a clean clone of
commit 348f3b4, brought forward to c5692a9 and then to 06f14fe before either
level's ECO stage started; those two commits change only the top's ECO
script and the ECO library, which no earlier stage reads, and no stage ran
twice (``closure.rst``, section 13). Slice run H's final database equals run
G's byte for byte.

[10] Slice run I and top run K are ``make signoff`` on a clean clone of
commit ede0aef, brought forward to 3ae9b64 before either ECO stage started.
The top's ECO failed on 8 router violations round its new clock repeaters;
the clone was brought forward to 085879a and the rest of the run, from the
top's ECO on, ran in it as separate make commands with the same thread counts and
the top's clock slew repair off (``closure.rst``, section 14).

[11] Slice run J and top run L are the run of release 1.0: ``make signoff``
on a clean clone of commit 654ddb5, brought forward to 3d5b1cf before the
top's ECO stage, the only stage that reads the file that commit changes; no
stage ran twice (``release_1_0.rst``). Slice run J's databases and views
equal slice run I's byte for byte.

[12] Top run M is top run L again from its routed database and parasitics
(run L's ``5_route.odb`` and ``5_route.spef``, slice run J's views), with
the ECO, final stage and GDS of commit 1bb10d5, whose ECO leaves clock gates
out of its flavour swaps (``closure.rst``, section 17.2).

[13] Top trial N is a change of the tree stage that was not committed,
run from top run L's placed database through detailed routing and the
final stage without the ECO; its figures are those of the final stage's
report at SS alone (``closure.rst``, sections 17.3 and 17.4).

[14] Top trials O, P and Q are changes of the tree stage, each run from top
run L's placed database with slice run J's views on four threads, and read
on global-route parasitics in a session of their own (``closure.rst``,
section 18.2). Trial O is commit ace74e2's repair without the feed and with
the 22-ps aim, trial P the same with the feed and a 12-ps aim, and trial Q
commit ace74e2 itself (16-ps aim); their WNS and TNS are the tree stage's on
the placement estimate, and the global route that read them had no
overflow. Trial Q also ran the global routing stage (setup
-6.4 ps, TNS -15.8 ps, no overflow), detailed routing, the ECO and the final
stage of that commit; its row gives the final stage's setup at SS and flat
timing's hold at FF (section 18.3).

[15] Top trial R is commit acfe024's tree stage (aim 25 ps) and global
routing stage, run from top run L's placed database with slice run J's
views on twelve threads. Its detailed routing was ended unfinished when the
machine stopped (``closure.rst``, section 18.6).

[16] Slice run K and top run S are ``make signoff`` on a clean clone of
commit 1508f1b, run whole with nothing changed and nothing beside it, on a
new machine of the same kind (``closure.rst``, section 19). Both levels
gave SIGNOFF PASS and every own check passed.

[17] Slice run L and top run T are ``make signoff`` on a clean clone of
commit d1b83ce (release 1.1's tree with the locked limits of revision 2),
with other work beside it (``revision_2.rst``, section 4.1). Both levels gave
SIGNOFF PASS and every own check passed. Run L repeats run K byte for byte;
run T differs from run S from the tree stage's object order on (section 7
of that record).

[18] Revision 2's first run: ``make rev2-db`` in run T's clone, brought
forward to commit 7354a20 after the release's top GDS. Its patch stage's
detailed routing was stopped at 6,523 violations after three starts
(``revision_2.rst``, section 4.2).

[19] Slice run M is ``make signoff-slice`` on this session's machine, with the
slice files of commit be4cd6c, beside revision 2's top runs; its sign-off run
gave SIGNOFF PASS with ``record`` comparing, and the figures of run K.
Revision 2's top runs B and C are its layout from the RTL
(``revision_2_layout.rst``, section 3). Run B's WNS is its tree stage's.

[20] Run C's placement is the one with the clock gates' lead (+1.6 ps placed);
its WNS is its second tree stage's, after repair. Run D is run C's placement
with the tree's delay stages ahead of the clock gates.

[21] Slice run N is the slice of release 1.1 built again on a new machine
(``make`` of its views and GDS, then ``make signoff-slice``), beside
revision 2's top runs E to I; SIGNOFF PASS with ``record`` comparing. Runs
E, F and G ran from working copies between commits 00a22cd and 41d0b60:
E with the clock gates moved to their registers, F and G with a split gate's
enable (``revision_2_layout.rst``, section 3.1).

[22] WNS up to placement is read with the clock gates' lead of 172 ps on
their clock pins; F's is its placement's. Each run's area is its placement's.

[23] Rev2 I's global-route database routed on another machine with the
committed flow of commit 2330a7c (the flow files of 7bb3edc): detailed
routing ended with 0 violations; the WNS is the ECO's second pass, against the
slice port budgets, on the parasitics of the first pass; the session ended
before the ECO finished, so there is no final figure. Rev2 J is I's flow
with the gates' lead at placement set to 35 ps, stopped before its tree
(``revision_2_layout.rst``, section 3.1).

[24] Rev2 I final is I's final database (its ECO and final stage ran with
the flow files of 7bb3edc) under ``signoff run signoff/hazel_atc_rev2.toml``:
SIGNOFF PASS, with WNS and hold the sign-off's on the slice's views; its own
checks fail ``clock_slew`` and ``flat_timing`` (``revision_2_layout.rst``,
section 3.3). Rev2 K and L are trials from I's power-grid database with the
settings of commit 9efec9f given on make's command line (section 3.1 there);
L's area is its placed figure.

2 Records
=========

The records below give each run's report lines, its diagnosis and the fix
that followed.

- ``synthesis.rst``: trial synthesis of both levels and the choice of
  ``MISS_ENTRIES``
- ``slice_place.rst``: slice placement, the ``scan_en`` buffer tree and the
  slice's timing views
- ``top_place.rst``: top placement on those views, the reset constraints,
  the top's scan swap and the ``scan_en`` repair
- ``slice_route.rst``: slice run C, clock tree, routing, its sign-off run,
  the ECO stage and the static drop
- ``top_route.rst``: top run E, scan chains, the slew repair behind
  ``scan_mode``, the clock trunk to the slices, the ECO, the sign-off run
  and the own checks
- ``release_run.rst``: the whole run of ``make signoff`` (slice run D and
  top run F), its stage times, sign-off runs and own checks, and flat
  timing on the parasitics joined across the slice boundary
- ``release_1_0.rst``: release 1.0, its run (slice run J, top run L), the
  release sign-off runs, the own checks and the hand-off
- ``closure.rst``: the second pass, by class: static drop, slice run E,
  hold buffers and chains by clock-tree leaf, scan ports and chain balance,
  the top's clock tree, boundary budgets, the ECO stage and top trial G;
  the whole runs F and H; the third pass (slice run G, top run I), the hold
  minimums of the budgets, the slice clock pins and clock slew; the fourth
  pass (slice run H, top run J) and the ECO in passes; the fifth (slice run I,
  top run K); the sixth, the trial of the top's clock repair and the release
  run; the seventh (run M, trial N); the eighth (trials O to R, the tree
  mended by cloning); the ninth, the whole run of commit 1508f1b (slice
  run K, top run S), its release runs and hand-off
- ``revision_2.rst``: revision 2, the in-flight limit ECO: its bench and
  faults, the netlist patch and its change list, the rebuild of release 1.1
  (slice run L, top run T), the first run of its patch stage (rev2 A), trial
  B, and why the top's figures move from run to run
- ``revision_2_layout.rst``: revision 2's done report and its bench cases,
  the keep-out rule on routed wires, the slice runs M and N, the top runs B
  to L of revision 2's layout from the RTL, rev2 I's sign-off run and own
  checks, and the CI rehearsals

``signoff.csv`` is a generated file, written by ``signoff run
signoff/atc_slice.toml --record`` on slice run F's final database and by
``signoff run signoff/hazel_atc.toml --record`` on top run J's, and its
``hazel_atc_rev2`` rows by ``signoff run signoff/hazel_atc_rev2.toml --record``
on rev2 I's final database; the sign-off's ``record`` check compares later
runs with it.

``hazel_atc_readme.png`` is written by ``make readme-image`` from top run
S's final DEF. The pictures ``atc_slice_place.png``, ``atc_slice_final.png``
and ``hazel_atc_final.png`` are generated files, written by ``make
slice-image`` and ``make top-image`` from the placed and final databases
of slice run K (equal byte for byte to those drawn from runs I and J) and
the final database of top run S. ``hazel_atc_place.png`` is the placed top
of run E of the first pass, from ``make top-image``; the placed pictures
of runs H and S drew the blocks and the keep-out but no cell, and were not
taken.

3 Continuous integration
========================

A rehearsal of ``.ci/run`` on a clean clone of commit 9efec9f, with an empty
``HOME``, passed in 16 min 20 s (980 s). The commits after 9efec9f change
only records and the README.

A rehearsal of ``.ci/run`` on a clean clone of commit 54eb518, with an empty
``HOME``, beside revision 2's tree stage (rev2 D), passed in 20 min 46 s
(1,246 s), 46 s over the aim of 20 minutes. The commits after it change
records, the README and layout pictures only. One on commit fe2fea4, run at
the lowest priority beside the slice's ECO and sign-off, a tree stage and a
mutant run, passed in 2,206 s.

A rehearsal of ``.ci/run`` on a clean clone of commit d124bd7, with the job
that runs revision 2's bench, with an empty ``HOME`` passed in 16 min 44 s
(1,004 s), with a mutant run of revision 2's patched copy on three jobs
beside it for most of the time. One on commit 6e37cd6 passed in 33 min 22 s
(2,002 s), over the aim of 20 minutes, run at the lowest priority beside
revision 2's twelve-thread detailed routing. The commits after d124bd7 change
only records and the README.

A rehearsal of ``.ci/run`` on a clean clone of commit 5863ba6 with an
empty ``HOME`` and no other work on the machine passed in 12 min 43 s
(763 s), on the machine of section 19 of ``closure.rst``, whose flow
stages ran about twice as fast as on the machine before it. The commits
after 5863ba6 change only the records and the README.

A rehearsal of ``.ci/run`` on a clean clone of commit e4f6bce, whose bench
has the cases of ``mutants.rst`` section 5, with an empty ``HOME`` passed in
21 min 3 s (1,263 s), 63 s over the aim of 20 minutes, with a
twelve-thread detailed routing of the top (trial Q) beside it. The commits
after e4f6bce change the top's tree stage, which CI does not run, the
specification and the records.

A rehearsal of ``.ci/run`` on a clean clone of commit ec4d436 with an empty
``HOME`` and no other work on the machine passed in 21 min 5 s (1,265 s),
65 s over the aim of 20 minutes. The commits after ec4d436 change only
records.

A rehearsal of ``.ci/run`` on a clean clone of commit 085879a with an empty
``HOME`` passed in 33 min 43 s, over the aim of 20 minutes, with the top's
sign-off of run K on ten jobs and the own measurements beside it. The
commits after 085879a change only records. A rehearsal on commit e10b0e0
with an empty ``HOME`` passed in 24 min 32 s, over the aim of 20 minutes,
with a sign-off run of the top on ten jobs beside it. A rehearsal on a clean clone of commit
241563a with an empty ``HOME`` and no other work on the machine passed in
18 min 55 s. One on
commit dc4e302 passed in 29 min 17 s, over the aim of 20 minutes, while the
top's sign-off of run I ran beside it on ten jobs with the own measurements
and a partial slice sign-off on three.

Two rehearsals of ``.ci/run`` ran on clean clones with an empty ``HOME``
beside other work: on commit ab9ea96 it passed in 20 min 10 s, with the
slice's sign-off on six jobs and a six-thread trial of the top's global
routing beside it, and on commit 759191d in 20 min 34 s, with the slice's
sign-off on six jobs and a partial top sign-off on four. Both ran
``make stage-log-selftest``. The commits after 759191d change only records.

A rehearsal of ``.ci/run`` on a clean clone of commit 1f64273, with an empty
``HOME`` and no other work on the machine, passed in 16 min 34 s, within the
aim of 20 minutes. The rehearsal before, on commit d3519ab with slice run E's
sign-off run beside it on six jobs, passed in 19 min 50 s. The mutant runs
start first, the top's on eight threads.
