=====================
Closure, second pass
=====================

1 Runs
======

This record covers the changes that follow the first full pass (slice run D
and top run F, ``release_run.rst``) and the runs that judged them. Each
change is made at its cause and judged at the floorplan, the placed
database, the clock tree or global routing before a routed run. The
runs are listed below.

==============  ==========  =========  ===========================================================
Run             Commit      Level      Reached
==============  ==========  =========  ===========================================================
slice run E     see 3       atc_slice  routed, ECO, final, views, GDS and a sign-off run
top trial G     d3519ab     hazel_atc  global routing, on slice run E's placed and tree views
grid estimates  266dcd1     hazel_atc  floorplan and power grid, ``make top-ir-estimate``
slice run F     see 10      atc_slice  ``make signoff`` on a clean clone: whole run and sign-off
top run H       see 10      hazel_atc  ``make signoff`` on a clean clone: whole run and sign-off
==============  ==========  =========  ===========================================================

Trials of single classes were also made on copies of the first pass's
databases, each from a clean export of its commit; the sections below name
them. The runs of this pass were made in the build folder stage by stage,
the slice on eight threads and the top on twelve, beside those trials, so
their stage times are longer than a run alone would take.

2 Static drop
=============

The first pass's sign-off read 3.69% on VSS and 3.48% on VDD at the top,
against the top's share of 1.0%. The worst nodes were each slice copy's own
supply pins. The sign-off attaches a copy's 56.75 mW to its M7 pin straps at
the copy's middle row, and the top's grid reached those straps only through
M8 straps of each net every 21.6 um, so each strap carried up to 5.8 mA
along as much as 10.8 um of 0.544 um M7. Section 10.3 of the specification
derives the grid from the current per strap, the resistance of each layer
and via and the feed at the top's M9 pins. The slice's M7 pins now pair
every 5.4 um, which halves each strap's current, and the top's M8 straps
pair every 5.4 um at 1.0 um, so that no point of a strap lies more than
2.7 um from the nearest M8 strap of its net.

``make top-ir-estimate`` (new) judges a grid on its floorplan: each copy
draws its 56.75 mW at its own pins, the spine's cells take the timer's
default activity, and the grid is fed at its M9 pins. The estimate on the
first pass's floorplan reproduces the sign-off figure within 0.1 point.

=================================  ==============  ==============
Top grid                           VDD             VSS
=================================  ==============  ==============
First pass, sign-off of run F      3.48%           3.69%
First pass, estimate               3.41%, 23.9 mV  3.61%, 25.3 mV
This pass, estimate                0.69%, 4.8 mV   0.70%, 4.9 mV
=================================  ==============  ==============

The worst nodes are still the copies' own pins, at ``u_slice0`` for VDD
and ``u_slice1`` for VSS, whose middle rows lie farthest from an M8 strap of
their net. The other two copies read 1.7 to 3.5 mV.

Inside the slice the first pass read 1.04% (7.2 mV) at three SRAM clock
buffers that stood together at the end of the top rows, where the north
macro row's clock pins faced the core's north edge, which has no rows. 999
of every 1,000 cells read under 1.5 mV, and the macros' own supply pins
3.9 mV. The north macro row is now mirrored in y (R180, MX), half an M4
pitch off the grid so that its pins stay on track, and its clock pins face
the rows between the macro rows. The slice's drop on the routed database is
given in section 3.

Slice run E's sign-off reads 0.40% on VSS and 0.39% on VDD (2.8 mV), at the
supply pins of the SRAM macros, where the first pass read 1.04%. The SRAM
clock buffers now stand beside their pins, and the denser M7 pins shorten the
M6 paths. With the top's estimate of 0.70%, the sum over both levels is about
1.10% against 2%; ``make target-ir`` needs the top's sign-off figure and has
not been run on the second pass.

3 Slice run E
=============

Slice run E took the slice through every stage with the mirrored north
macro row, the 5.4 um M7 pins, the output loads and clock slew limit of the
constraints and the leaf reorder of the chains. It ran from commit 266dcd1
through placement and from commit 4a389f9 through detailed routing, with
output loads of 20 fF south, 25 fF on ``err_*``, 15 fF on ``miss_*`` and
20 fF on ``scan_out``; the loads were then raised to 30, 25, 25 and 20 fF to
count the top's input pins as well (section 7), and the extraction, ECO,
final stage, views, GDS and sign-off ran with those, from commit d3519ab.
The table below sets its stages against slice run D.

==============================  =====================  =====================
Stage                           Run D                  Run E
==============================  =====================  =====================
Setup WNS at SS, placed         +51.0 ps               +24.9 ps
SRAM clock-pin slew at SS       27.6 to 87.0 ps        27.1 to 27.9 ps
Hold buffers at the tree        2,885                  997
Setup, hold at the tree         +5.0, +6.3 ps          +4.3, +7.0 ps
Hold buffers at global routing  117                    42
Setup, hold at global routing   +20.1, +4.3 ps         +19.6, +5.4 ps
Global-route overflow           none                   none
Detailed routing                6,638 s, 0 violations  6,278 s, 0 violations
Placed cells at sign-off        32,925                 31,092
Utilization at sign-off         56.71%                 55.87%
==============================  =====================  =====================

Placement lost 26 ps of setup against run D; the clock tree and global
routing came out within 1 ps of it. After routing the ECO session read
setup at -22.2 ps before its flavour swaps and +5.5 ps after them, and hold
at -1.4 ps at FF. A first sign-off run, after the swaps alone, read

.. code-block:: none

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.000739 ns, rst_n to u_inval_walker.g_iface[59].u_gate.u_icg/ENA
           fail hold/func/FF: -0.001431 ns, install_data_word[25]$_DFF_P_/QN to
                u_data_array.g_way[2].u_sram.u_macro/wd_in[25]

so the ECO session read setup 6.2 ps above the sign-off. The ECO stage of
section 8 now repairs setup to a margin of 10 ps; on run E it moved the
``rst_n`` distribution buffer ``place3177`` to SLVT and added one hold
buffer, routed both nets again in 911 s with no violation, and the sign-off
then passed ``slack``.

The sign-off run on run E's final database, after the ECO, ended as below.

.. code-block:: none

   FAIL  electrical   9 of 13 items passed
           fail slew/func/FF: 18 pins over; worst _41640_/A1 0.3352 ns (at most 0.32)
           fail slew/func/SS: 1 pins over; worst place2911/A 0.32 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL atc_slice (not signed off): 27 passed; failed: electrical; open: record

Setup is +1.8 ps at SS and hold +3.4 ps at FF. The static drop is 0.40%
(2.8 mV), clock slew 34.1 ps, port skew 24.1 ps, power 56.7 mW, and the
bench, coverage, mutants, equivalence, LVS, DRC and routing checks pass. The
18 pins over their slew limit at FF are loads of the ``rst_n``
distribution behind ``wire4388``, a ``BUFx16f`` that drives 65 loads over a
long wire; the pin at SS is the input of ``place2911``. Run D had none. The
``electrical`` failure now stands in ``signoff/pending``, which was written
after this run, so the run reads FAIL where the configuration now gives
OPEN. ``make scan-shift-slice`` passes on run E's final netlist: 4 chains,
5,177 flip-flops, 2,606 shift cycles.

4 Hold buffers by cause
=======================

``make hold-buffers`` (new) follows each hold buffer of a database forward
to the pins that its chain of buffers serves, and classes each served pin by
its worst hold path at FF, with ``scan_en`` free. The final databases of the
first pass gave the counts below (buffers, then served pins). A buffer that
serves two classes is counted once, in the first of them.

=====================================  ==============  ==============
Class                                  Slice run D     Top run F
=====================================  ==============  ==============
Shift, QN to SI inside a chain         2,240 / 1,755   8,897 / 5,999
  of which across clock-tree leaves    2,240 / 1,755   8,897 / 5,999
SRAM pin at either end                 382 / 371       0 / 0
Boundary                               345 / 571       598 / 577
Functional, register to register       35 / 88         58 / 147
Total                                  3,002 / 2,785   9,553 / 6,723
=====================================  ==============  ==============

Every shift pin that needed a buffer lay between two flip-flops under
different leaves of the clock tree, and no link on one leaf needed one.
Placement stitches the chains by location in 3 um columns, while the tree
builder clusters up to 20 sinks over up to 40 um, so 3,043 of the slice's
5,173 links and 7,818 of the top's 10,085 changed leaf. On two leaves the
5% derates apply to both clock paths below their last shared buffer, and
at FF that exceeds a QN to SI delay less the SI hold time and the 8 ps
uncertainty.

Each level's clock-tree stage now reorders its chains after the tree is
built (``flow/lib/scan_reorder.tcl``): inside its membership, ends and clock,
each chain goes flop to flop on one leaf while any are left, then to the
leaf with the least distance plus estimated hold need. Every link stays a
direct QN to SI link, so the chains' inversion is unchanged. At the top,
where the chains of the slices continue through top flip-flops (section 5),
only the top's part is reordered. The trials below were made from a clean
export of commit 1426635 on run D's and run F's placed databases, at four
threads.

=====================================  ==============  ==============  ==============  ==============
At the clock-tree stage                Slice before    Slice after     Top before      Top after
=====================================  ==============  ==============  ==============  ==============
Hold buffers inserted                  2,885           1,002           9,213           958
Shift-class buffers                    2,167           172             8,570           237
Hold buffers at global routing         117             52              340             not run
Setup WNS at SS                        +5.0 ps         +5.1 ps         +9.1 ps         +9.7 ps
Hold WNS                               +6.3 ps         +6.3 ps         +10.0 ps        +10.0 ps
Scan wire, flop to flop                8,829 um        17,804 um       15,816 um       28,090 um
=====================================  ==============  ==============  ==============  ==============

The hold margin of 10 ps in the tree and global-routing stages was measured
against 5 ps on the reordered slice: 5 ps in both stages saved 330 buffers
(about 1% of the slice's cells) but left hold at -2.2 ps after the tree and
the global-routing repair stopped short of its margin (RSZ-0064).
Legalization after each repair takes 3.7 to 7.2 ps off the worst hold path,
and global routing about 6 ps, so the margin stays at 10 ps with that
reason. The 4 to 6 ps by which hold inside a block reads worse in flat
timing could not be checked here, since the flat reports list only the
paths across the slice boundary.

5 Scan ports and chain balance
==============================

Top run F left ``scan_in[19]`` without a port buffer, and the same port
missed hold in shift by 17.2 ps at SS. The chains are stitched after global
placement, after the port buffers go in, and ``scan_in[16]`` to
``scan_in[19]`` have no load before then. Chain 19 took no hold buffer
either, since the functional constraints time ``scan_in[19]`` on
``core_clk``, whose paths into the APB domain have no hold check. The top's
three own chains also held 3,343 flip-flops each beside slice chains of
1,292 to 1,295, so a pattern took 3,343 shift cycles.

The global placement stage now runs each slice chain on through the top
flip-flops nearest the slice's ``scan_out`` pins until it holds 1,618, the
mean of the 19 chains on ``core_clk`` rounded up, and cuts the rest into
chains 16 to 18. The top flip-flops follow the slice's chain, so the slices'
``scan_in`` pins keep their connection to the ``scan_in`` ports. After
stitching, every scan port that meets its chain directly gets a port buffer
at its pin, and ``scan_in[19]`` two ``BUFx2_ASAP7_75t_R`` behind it, kept
from resizing. Chain 19 keeps its 60 flip-flops on ``apb_clk``: filling it
with flip-flops on ``core_clk`` would need a lockup latch, and being the
shortest chain it sets no shift time. The floorplan check now counts the top
flip-flops behind each slice chain, and ``make check-floorplan-top-selftest``
sees it fail on a copy of the placed top whose first top flip-flop behind
``u_slice0``'s chain 0 is moved behind ``u_slice1``'s
(``scan_out[0] is not driven from u_slice0/scan_out[0]``, on trial G's
placed database).

A trial from run F's power grid database, with run D's slice netlist for the
simulation, gave the figures below, and top trial G repeated the chain
lengths on the new floorplan.

========================================  ==================  ==================
Figure                                    Run F               Trial on run F
========================================  ==================  ==================
Chains 0 to 15 (flip-flops)               1,292 to 1,295      1,618
Chains 16 to 18 (flip-flops)              3,343               1,615 to 1,617
Chain 19 (flip-flops)                     60                  60
Shift cycles of the simulation            6,702               3,252
Scan ports with a port buffer             36 of 40            40 of 40
Hold, scan_in[19], placed, SS / FF        +9.2 / -0.4 ps      +89.7 / +36.8 ps
Hold, scan_in[19], clock tree, SS / FF    -15.4 / -15.1 ps    +64.3 / +21.9 ps
Setup WNS at SS, placed                   +8.4 ps             +8.1 ps
========================================  ==================  ==================

.. code-block:: none

   SCAN SHIFT PASS hazel_atc: 20 chains, 30797 of 30797 scan flops on chains, 3252 shift cycles

In the shift mode's sessions the flip-flops clocked through a clock gate have
no timed path to their SI pin (6,230 of 6,732 on the trial's placed top),
since the timer passes no edge through a gate whose enable is constant. The
clock tree stage's hold repair times the same paths in the functional mode
with ``scan_en`` free. Whether the sign-off's shift mode times them was not
checked.

6 Top clock tree
================

Flat timing on runs D and F missed hold across the slice boundary by 18.4 ps
at SS, from ``u_slice0/miss_entry[2]`` into ``u_walk_arb``, whose clock came
about 120 ps after the slice's. The tree stage matched only the mean of the
spine's registers to the slices', and the spine's own registers spread over
60 ps. The tree builder had taken the 131 clock gates as macro sinks and
grouped them over up to 306 um, which gave the worst clock slew, 133.6 ps at
SS and 128.0 ps at TT at ``clkbuf_leaf_27_clk/A``. The own skew check timed
each level alone and drove the slice's clock port from the constraints'
``BUFx4`` model, whose slow edge gave the slice an insertion of 281.8 ps at
SS against 231.3 ps in place, so it put the copies 34.5 ps after the spine
where flat timing put them 10 to 26 ps before it.

The tree stage now brings every spine register, not only their mean, to the
slices' registers: a chain ahead of the spine's tree, then delay buffers
ahead of each early leaf driver, balanced over both corners and aimed 22 ps
before the slices for the shift that routing brought in runs D and F. The
clock gates are grouped within 40 um, the trunk to the slices has a repeater
halfway, the tree's characterization stops at 85 ps, and each clock net
still over 85 ps at SS gets a stronger driver or a repeater. Both levels'
constraints set ``set_max_transition -clock_path 85``, the sign-off's 60 ps
at TT taken to SS by the kit's clock buffers, which switch 1.46 times slower
there (section 9.8 of the specification). The 22 ps rest on one run and are
the main assumption of the new tree.

The own clock checks now run one sta session a level, mode and corner on the
final netlists and extracted parasitics, and time the top flat on the
joined SPEF, as flat timing does, so that the two agree. On runs D and F
they give each copy's mean register arrival as 384.2, 384.1, 400.5 and
388.0 ps at SS against the spine's 410.4 ps, the figures of flat timing. The
skew check holds the slice clock pins to 10 ps of each other, each copy's
mean to 30 ps of the spine's, and each of the 1,231 spine registers that
exchange data with a copy to 30 ps of that copy's mean, at SS and FF. The
slew check reads every pin of the clock network of both levels in both modes
at SS, TT and FF, against 85 ps and, at TT, the sign-off's 60 ps. Five new
self-test cases fail as they must. On the final layout of runs D and F the
new check reads 49.6 ps of boundary skew at SS and 29.2 ps at FF, the slice
clock pins 16.2 ps apart at SS, and 133.6 ps of clock slew at SS.

The figures of top trial G's tree are in section 9. The new check has not
yet read a routed top with the new tree.

7 Boundary budgets
==================

The top's flow closed against the slices' timing views, whose arcs hold only
the slice's own side of a crossing: about 176 ps for a response output,
where the budget leaves the slice 570 ps. The placed view made it worse:
under ideal clocks the timer takes the view's ``max_clock_tree_path``
(555.3 ps at SS) off each clock-to-output arc, although the placed view's
arcs hold no insertion, so at placement every slice output reached the spine
about 370 ps before the clock edge. ``flow/hazel_atc/budgets.tcl`` (new)
assigns every view arc of the four copies the slice's whole share of the
cycle for setup (``set_assigned_delay`` and ``set_assigned_check``), counted
from the mean register arrival of the copy, in global placement, placement
repair, the clock tree stage and global routing. Hold keeps the views' own
arcs, and the ECO and final stages time the views alone.

A trial on run F's global placement, and then its tree, gave the worst top
side of each group at SS, in ps:

=========================  ======  ==================  ==================  ==================  ==================
Port group                 Budget  Run F, placed       Trial, placed       Run F, tree         Trial, tree
=========================  ======  ==================  ==================  ==================  ==================
lkp, rsp, inval, rst_n     400     537.6, 10 over      400.7, 2 over       565.7, 10 over      397.1, 0 over
cfg, err                   450     214.2               214.2               236.9               236.9
miss, fill                 500     417.8               417.8               439.1               439.1
scan                       550     621.5, 12 over      589.1, 4 over       644.4, 8 over       586.9, 4 over
=========================  ======  ==================  ==================  ==================  ==================

The response outputs feed ``rsp_merge``'s buffers with no spine station
between, through ten cells into the count that sets ``head_valid``. The
repair sized that path from 502.8 to 366.7 ps. The four ``scan_in``
crossings of ``u_slice1`` stay 9 to 39 ps over. The views give the slice's
inputs no maximum transition, and in one case the repair left a
``BUFx12f`` driving 49.4 fF with 494.5 ps of slew at the slice pin; a
repeater halfway is the flow's remaining step.

In ``func`` the scan inputs' crossings end at the scan flops' SI pins. The
flop's Liberty gives SI a setup check conditioned on SE (one arc for each
value of D) and one arc without a condition whose tables are the larger of
the two. With ``scan_en`` held at 0 the timer disables the two conditioned
arcs and checks the third, so these crossings are timed in ``func``
although SI is not captured there. With the timer's default arcs switched
off no path reaches SI in ``func``. They are therefore not functional
paths; they are left in the flat check, where they fail, until they are
met.

The flat check itself read each crossing's slack with clock reconvergence
pessimism removal on, so that a pin could carry another launch's credit
(321.7 ps against 268.2 ps on the worst path through ``u_slice2/rsp_port``).
It now reads crossings with removal off. On runs D and F it finds 12
crossings over budget at SS in ``func``, where it had reported 11: all eight
``rsp_port`` and ``rsp_valid``, up to 526.3 ps, and the four ``scan_in``.

The slice's outputs are now loaded with the top's wire and input pins, the
largest of each group in run F's routed layout rounded up to 5 fF: 30 fF on
the south station's outputs (27.6 fF measured), 25 fF on ``err_*``
(24.9 fF), 25 fF on ``miss_*`` (20.1 fF) and 20 fF on ``scan_out``
(19.6 fF).

8 ECO stage
===========

Both levels' ECO stages only swapped cell flavours. ``flow/lib/eco_route.tcl``
(new) adds resizing, delay cells and any repair command, each change one
line of the stage's ``changes.rpt`` (kind, instance, old and new master,
net, slack before, reason), then places only the changed cells, with every
other cell locked, into room made by taking out the fill near them, and
routes again only the nets whose pins changed. With no edit and no miss left
after the swaps, nothing is placed or routed. The stage fails on an edit of
a missing cell and on a net left without a wire, and ``make
slice-eco-selftest`` sees both fail.

A first trial on run D's routed slice, with one delay cell and one resize
given as edits, ended its router's first pass at 562 violations after
48 min: 559 were spacing markers at the clock pins of the 243 nets that carry
the tree's double-spacing rule, which appear when the routed slice is read
back and which the sign-off's routing check does not count. The stage now
takes those rules off the nets that keep their wires while the router runs,
and puts them back afterwards. The same trial then routed clean in 1,568 s
in all, and the sign-off's routing check passed on it.

On slice run E the stage ran on a real miss. Its list of changes:

.. code-block:: none

   resize   place3177   BUFx3_ASAP7_75t_L   BUFx3_ASAP7_75t_SL   net3176   5.5    setup under its margin at ss after the swaps
   insert   hold4432    -                   BUFx2_ASAP7_75t_R    net4427   -1.4   hold under its margin at ff after the swaps

It took 26 fill cells out, routed four nets again with no violation, and
the sign-off then passed ``slack`` (section 3). The stage also repairs slew
when the session finds a pin over its limit. On run E the resizer stopped
with ``RSZ-0074`` when it read the incremental global route, in which a net
just split by the hold repair had no route yet, so the slew repair now
estimates its wires from placement. So estimated, it found nothing to
repair, while the sign-off finds 18 pins of the ``rst_n`` distribution over
the limit at FF (section 3).

The top's ECO stage, tried on run F's routed top (first-pass slice views,
three threads, from outside the flow), stopped in the resizer's setup
repair with ``RSZ-0074`` at its first iteration: with the incremental
global route begun, the resizer rebuilds each net that it looks at from the
global routes, and for net ``_20890_`` the routes read back from the stored
guides reached one of its four pins. Skipping buffering and cloning, making
placement the source of estimates, before and after the incremental route
began, each stopped at the same net. Setup is now repaired by
``eco_size_up`` (``flow/lib/eco_route.tcl``): each gate on a path under the
10 ps margin takes the next wider master of its family and flavour, one
trial at a time, kept only where the endpoint's slack grows and hold at FF
stays at its margin; no net is added, so the extracted parasitics stand. On
run F's routed top:

.. code-block:: none

   after: setup at ss 3.7 ps, hold at ff -7.5 ps, 660 cells to SLVT
   after hold swaps: setup at ss 3.7 ps, hold at ff 1.2 ps, 29 cells to RVT
   size round 1: 138 cells larger, setup at ss 6.1 ps
   size round 2: 4 cells larger, setup at ss 8.3 ps
   after sizing: setup at ss 8.3 ps, hold at ff 1.2 ps, 144 cells larger
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 145 changes, 145 cells to place

The trial was stopped in detailed routing, after 28 minutes of pin access
and the router's first iterations, when its memory (20 GB) beside the whole
run's two routers had the machine's out-of-memory killer stop the whole
run's top router (section 10); its routing was therefore not judged.

9 Top trial G
=============

Top trial G took the top through the new flow up to global routing, on
slice run E's placed views (floorplan and placement) and globally routed
views (clock tree and global routing), on twelve threads, to judge the
classes above together. Setup below is at SS with the budgets' assigned arcs
at the slice pins, which is what the flow repairs against, except where the
views' own arcs are named.

======================================  ============  ============  ============  ============
Figure                                  3_1           3_3           4_cts         5_grt
======================================  ============  ============  ============  ============
Stage time (s)                          672           276           970           434
Setup WNS, budget arcs (ps)             -188.5        +3.3          -14.1         -19.1
Failing endpoints, budget arcs          1,714         0             4             3
Setup WNS, views' arcs (ps)                                                       -3.5
Hold WNS, ``scan_en`` free (ps)                                     +10.0         +9.5
Hold buffers inserted                                               15            38
Global-route overflow                                                             none
======================================  ============  ============  ============  ============

The tree stage put two delay stages ahead of the spine's tree and 1,734
ahead of 873 leaves, and no clock net was left over 85 ps at SS. The four
slice clock pins arrived within 4.8 ps of each other at SS (166.8 to
171.6 ps), and the spine registers that exchange data with a copy stood
5 to 27 ps before the copy's mean at SS and up to 34.5 ps before it at FF,
on placement parasitics, against the aim of 22 ps before. The reordered
chains changed leaf at 48 to 76 of the 323 to 326 links of each slice
chain's top part, where stitching by location had changed leaf at 208 to
302, and at 201 to 229 of the 1,615 to 1,617 links of chains 16 to 18,
where it had at 1,078 to 1,498. Hold repair then inserted 15 buffers in the
tree stage and 38 at global routing, against 9,213 and 340 in run F; the
delay stages ahead of the leaves take the place of most of them.

The worst paths against the budgets at global routing are the response
control of ``u_slice0`` into ``rsp_merge``'s ``head_valid`` (19.1 ps over
the budget of 400 ps) and ``scan_in[7]`` into ``u_slice1/scan_in[3]``
(3.8 ps over). Setup on the views' own arcs is -3.5 ps, which the ECO stage
is for. Detailed routing, extraction, the ECO, flat timing and sign-off were
not run on trial G.

10 Whole run: slice run F and top run H
=======================================

Slice run F and top run H are ``make signoff`` on a clean clone of commit
7fbb8aa, started at 03:00 with the pinned thread counts (slice eight, top
twelve). The clone was brought forward twice by fast-forward, each time
before any stage that the new commits touch had run:

- at 04:05 to e3b2b4a, the ECO's setup repair by drive strength (section 8),
  before either level's ECO stage;
- at 05:32 to 1a3e9e1, the stage-log check below, after which the slice's
  ECO stage ran again from the same routed slice, with the same result.

Two things stopped the run's own sequence, and its remaining parts were run
by hand in the same clone with the same commands and thread counts:

- At 04:15 the machine's out-of-memory killer stopped the top's detailed
  routing (20 GB) while the slice's router (14 GB) and the trial of the top
  ECO on run F's routed top (20 GB, section 8) ran beside it. The trial was
  stopped, the top's routing was started again at 04:30 from its globally
  routed database, and the outer ``make signoff`` was stopped so that its
  second part would not build the top a second time beside it.
- The slice's ECO stage met ``DRT-1231`` (a pin without access point) on one
  net, destroyed that net's wires, routed clean, and saved its database; the
  make recipe then failed the stage on the caught error's line. The ECO now
  names each error that it handled, ``scripts/stage_log.sh`` fails a stage
  only on an error line not so named, and ``make stage-log-selftest`` sees
  both cases.

=====================================  ====================  ====================
Stage                                  Slice run F           Top run H
=====================================  ====================  ====================
Setup WNS at SS, placed                +56.0 ps              -9.4 ps [a]
Hold buffers at the tree               742                   299
Setup, hold at the tree                +5.2, +8.0 ps         -7.4 [a], +10.0 ps
Hold buffers at global routing         114                   134
Setup, hold at global routing          +15.2, +5.2 ps        -12.5 [a], +10.1 ps
Electrical at global routing           no pin over           six port wires [b]
Detailed routing                       5,146 s, 0 left       6,086 s, 0 left
ECO: setup in session before, after    +10.0, +12.9 ps       -32.6, +7.7 ps
ECO: changes                           7 resized, 3 hold     967 to SLVT, 1 to
                                       buffers               RVT, 128 resized
ECO: time, violations left             1,272 s, 0            1,467 s, 0
=====================================  ====================  ====================

[a] Against the slice port budgets that the top's flow repairs to
(section 7).

[b] ``wire18321`` to ``wire18328``, the first buffers of the ``tdisp_*``
inputs, 157 um from their ports on the west edge across the channel between
the west slices, at 335 to 343 ps against 320 ps on global-route
parasitics. Run F's sign-off, with the same buffers 157 um in, passed them
on extracted parasitics.

The electrical repair with margins (80% of each limit at placement and
global routing, and 90% again after the timing repair) left no slice pin
over a limit at global routing, where run E had two.

Slice run F's sign-off ran on the final database after the ECO:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row atc_slice:electrical: remove the row
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL atc_slice (not signed off): 26 passed; failed: electrical; open: record

Every electrical item of the slice passes; the failure is the pending row
of run E's slew, which the sign-off fails once nothing under it fails, and
which is now removed. Setup is +15.8 ps at SS and hold +6.7 ps at FF (run E
+1.8 and +3.4 ps), the static drop 0.40% (2.8 mV), clock slew 36.3 ps,
clock skew 44.6 ps, port skew 19.9 ps, power 56.74 mW, 30,883 placed cells
and 55.78% utilization.

Top run H's sign-off ran on its final database after the ECO, with slice
run F's routed views:

.. code-block:: none

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst wire18324/A 0.4422 ns (at most 0.32)
   FAIL  slack        33 of 34 items passed
           fail pending/*: nothing fails under the pending row hazel_atc:slack: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row hazel_atc:ir: remove the row
   FAIL  levels       0 of 1 items passed
           fail atc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL hazel_atc (not signed off): 24 passed; failed: ir, slack, levels; open: electrical, record

Setup is +6.2 ps at SS and hold +4.0 ps at FF in both modes (run F: +3.7 ps
and -17.2 ps in shift). ``slack`` fails only on its pending row, which is
now removed. The static drop reads 0.48% on VSS and 0.44% on VDD, but the
power check noted that the slice copies had only what their Liberty states,
that is no current: ``levels`` found no passing slice run, and the copies
count with their own run's power only through it (run F: "each atc_slice
counts with the 56.75 mW of its own run"). The figure therefore leaves out
the slices' load and does not judge the grid; the partial run of section
11 measured it with their current. Clock slew is 44.3 ps, clock skew 28.5 ps and
port skew 10.7 ps; 50,227 placed cells (run F 55,720), 85.98% utilization,
no router or DRC violation. The one electrical miss is the input
``tdisp_iface[5]``: its pin on the west edge meets its first buffer,
``wire18324``, 157 um in, across the 8.6 um channel between ``u_slice1``
and ``u_slice0``, which has no rows, and its route takes M2 for that length.
The other ``tdisp_*`` inputs cross the same channel and pass. ``levels``
found no passing run of the slice on this GDS: the slice's own run above
reads FAIL on its stale pending row.

The project's own checks, on the same databases (``make signoff``'s third
part):

.. code-block:: none

   PASS ir_drop VDD 0.833%, VSS 0.880% (limit 2% per rail)   [on the top's drop without slice current]
   FAIL clock_skew ss slice pins 11.3 copies 12.2 boundary 23.3 (spread top 28.5, insertion top 374.7) ps;
        ff slice pins 10.1 copies 22.9 boundary 29.3 (spread top 24.6, insertion top 221.5) ps
        (limits 10 ps pins, 30 ps copies and boundary)
   FAIL clock_slew worst ss 93.5, tt 86.7, ff 86.0 ps (limit 85 ps, 60 ps at tt)
   FAIL flat_timing func/ss setup 6.2 hold 20.9 crossings 1 over budget 300 under its minimum of 932;
        func/ff setup 212.8 hold 4.0 crossings 0 over budget 187 under its minimum of 932; ...
   SCAN SHIFT PASS atc_slice: 4 chains, 5177 of 5177 scan flops on chains, 2606 shift cycles
   SCAN SHIFT PASS hazel_atc: 20 chains, 30797 of 30797 scan flops on chains, 3252 shift cycles
   check_floorplan: all rules hold

The ``ir_drop`` pass above summed the top's drop without the slices'
current. ``make target-ir`` now stops with an error when the top's power
check did not count each copy with its own run's power, as it does on run
H; the new self-test case ``ir_no_slices`` sees it.

Flat timing across both levels now closes setup and hold in both modes at
both corners (worst hold +4.0 ps at FF, where runs D and F missed by
18.4 ps), and the response outputs meet their budget (385.5 ps against
400 ps at SS; 526.3 ps in run F). What fails it:

- ``u_slice3/scan_in[0]`` in ``func`` at SS, 550.6 ps against 550 ps (the
  scan input's unconditioned SI arc, section 7);
- the budgets' minimum on the slice outputs: 300 crossings at SS and 187 at
  FF, all slice outputs, give the top a hold share below the budget's 0 ps
  (down to -37.2 ps at ``u_slice1/inval_done_iface[0]``). Their flat hold
  slack is positive (worst 5.5 ps at FF); the slice closed its outputs
  against a minimum output delay of 0, and the spine's capturing registers
  stand later than that allows against the copy's mean.

Clock skew now passes at the boundary (23.3 ps at SS, 29.3 ps at FF,
against 30 ps; run F 49.6 ps) and between copies, and misses on the slice
clock pins by 1.3 ps at SS (156.8 to 168.1 ps; 4.8 ps at trial G's tree,
on placement parasitics). Clock slew misses at the top's
``clkbuf_leaf_6_clk/A`` (93.5 ps at SS, 86.7 ps at TT; run F 133.6 and
128.0 ps) and at the slice's leaf buffers at TT (64.9 ps against 60 ps),
while the sign-off's ``clocks`` check, which passes both levels, reads
36.3 ps at the slice and 44.3 ps at the top; the own check reads every pin
of the clock network on the joined parasitics, and the two have not been
reconciled.

11 Not run or still open
========================

Every item below stays in ``signoff/pending`` with its figure.

- ``record`` at the top, and ``levels`` in a whole top run: the top's
  sign-off of run H ran before the slice's passing run, and has not been
  run again in full. A partial run on run H's final database
  (``--only levels,power,ir``) after the slice's passing run passed
  ``levels``, counted each copy with its run's 56.74 mW (239.61 mW in
  all), and measured the top's static drop with the slices' current:

  .. code-block:: none

     PASS  power        4 of 4 items passed
             note: each atc_slice counts with the 56.74 mW of its own run
     FAIL  ir           2 of 3 items passed
             fail pending/*: nothing fails under the pending row hazel_atc:ir: remove the row
     PASS  levels       1 of 1 items passed
     drop/VDD 0.72214 % (at most 1), drop/VSS 0.73557 % (at most 1)

  against the grid estimate of 0.69% and 0.70% (section 2; run F 3.48% and
  3.69%). ``make target-ir`` on that report and slice run F's passes:
  1.112% on VDD and 1.137% on VSS summed, against 2%. The ``ir`` and
  ``ir_drop`` rows are removed.
- At the slice, a run of the sign-off with ``--record`` on slice run F's
  final database passed every check but ``record``, which it failed only on
  the pending row that the recording made stale:

  .. code-block:: none

     FAIL  record       0 of 1 items passed
             fail pending/*: nothing fails under the pending row atc_slice:record: remove the row
             note: 21 figures were written to runs/signoff.csv, not compared
     SIGNOFF FAIL atc_slice (not signed off): 27 passed; failed: record

  ``runs/signoff.csv`` holds those figures (written by the run, committed
  as written) and the row is removed. A second sign-off run of the slice
  on the same final database, with the file and without the row, then
  passed:

  .. code-block:: none

     PASS  record       23 of 23 items passed
     SIGNOFF PASS atc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  Both runs were made in the clone of the whole run, brought forward to
  commits ab9ea96 and eab1d9e, which change against 1a3e9e1 only
  ``signoff/pending``, ``runs/signoff.csv``, the top's sign-off
  configuration and the own IR check; ``lock`` had nothing to compare
  there, and ``signoff lock`` passes in the project's checkout.
- The top's ``tdisp_iface[5]`` slew (0.442 ns at SS): the west-edge inputs
  cross a channel without rows. The top's global-routing stage now closes
  M2 to the global router inside that channel (``flow/hazel_atc/grt.tcl``).
  A trial of the stage on top run H's tree database (six threads, from
  outside the flow) gave the four ``tdisp_*`` inputs looked at guides on M3
  and M4 in the channel, where run H's had M2, M3 and M4; no global-route
  overflow, no pin over its slew limit on global-route parasitics (run H:
  six ``tdisp_*`` wire buffers), setup -12.0 ps against the budgets (run H
  -12.5 ps) and hold +10.1 ps. It is not yet routed.
- Flat timing: the budgets' minimum on slice outputs (300 crossings) and
  ``u_slice3/scan_in[0]`` in ``func`` (0.6 ps over).
- Clock skew between the slice clock pins (11.3 ps at SS against 10 ps) and
  clock slew at the top's leaf buffers and the slice's leaves at TT.
- The own skew check's 22 ps allowance for routing rests on runs G and H.
- The chain balance names the slice's chain lengths in
  ``flow/hazel_atc/scan_chains.tcl``; a change of the slice's stitching
  needs them changed there.
- The ECO's change list gave, for a size kept by ``eco_size_up``, the
  endpoint's slack before the change, where its header spoke of the slack
  at the resized output. Those entries are now of the kind ``size_up``,
  and the header says which slack each kind gives.
