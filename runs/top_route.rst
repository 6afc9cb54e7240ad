==========================
Top clock tree and routing
==========================

1 Run
=====

Run E took the top (``hazel_atc``) from its synthesized netlist (RTL of
commit 124d0eb) through scan swap, floorplan, placement with its scan chains
stitched, clock trees, global and detailed routing, extraction, a
metal-free ECO, its final outputs and GDS. The floorplan and placement read
the placed slice's views of slice run C, the clock tree and routing the
views of the globally routed slice of the same run, and the ECO and final
stage the routed slice's views. It was made from the flow of commit 8e9194b
up to global routing, on six threads, and from the flow of the commit that
records it here from detailed routing on, on twelve threads, with these
commands. A first detailed routing of the same database was stopped after
1 h 40 min in its third pass, and the second, below, ran to the end.

.. code-block:: none

   make top-place NUM_CORES=6
   make top-grt NUM_CORES=6
   make top-route NUM_CORES=12
   make top-final top-gds NUM_CORES=12

The table below gives each stage's setup slack at the SS corner and hold
slack, the worse of SS and FF, with the parasitics of its stage. From the
extraction on, the figures are those of the flow's own timing with the
slices' routed views.

=================  ===========  ==========  ==========  ==================================  =======
Stage              Parasitics   WNS (ps)    Hold (ps)   Cells added or changed              Time
=================  ===========  ==========  ==========  ==================================  =======
3_1_global_place   placement    -215.0      not timed   port buffers, chains stitched       723 s
3_3_place          placement    +8.4        not timed   repair                              366 s
4_cts              placement    +9.1        +10.0       trees, 74 buffers, 9,213 for hold   1,620 s
5_grt              global       +6.5        +9.9        20 buffers, 340 for hold            641 s
5_route            none         not timed   not timed   fill, before routing                6,099 s
5_extract          extracted    -20.3       -7.5 (FF)   none                                65 s
5_eco              extracted    +3.7        +1.2 (FF)   none; 660 cells to SLVT, 29 to RVT  about 180 s
                                                        and SLVT for slew
6_final            extracted    +3.7        +15.4 (SS)  none                                233 s
=================  ===========  ==========  ==========  ==================================  =======

Global routing used 26.4% of the routing resources with no overflow. The
detailed router's violations fell as below and reached zero in the eighth
pass, after 1 h 42 min on twelve threads, in at most 23.0 GB of memory.

.. code-block:: none

   18817  3266  2772  79  10  7  7  0

The ECO stage (``flow/hazel_atc/eco.tcl``) moves no cell and no wire, as
the slice's does. With the slices' routed views, whose clock arrives 15 ps
sooner at SS than the globally routed views that the tree was balanced
with, the extracted top missed setup by 20.3 ps and hold at FF by 7.5 ps.
660 cells on paths under 3 ps of setup slack moved to SLVT, and setup came
to +3.7 ps. The 27 hold misses were all scan paths into the queue registers
of ``u_walk_arb`` for slice 2, whose clock comes about 50 ps after their
chain neighbours'. Their hold buffers were RVT already, so the 29 flops that
launch the paths under 2 ps of hold slack moved to RVT, each keeping at
least 20 ps of setup at its output, and hold came to +1.2 ps. The one pin over the 320 ps slew limit
(``place13453/A``, 329.4 ps at the end of a 74 um wire) had its driver,
``_42144_``, moved to SLVT. The swaps are listed in
``reports/5_eco.swaps.rpt``.

2 Scan chains
=============

The chains were stitched after global placement, and the floorplan check
traced all 20 on the placed database.

.. code-block:: none

   ok    10089 scan flops and 131 clock gates with SE on scan_en
   ok    scan chain 0: through u_slice0 chain 0
   ...
   ok    scan chain 16: 3343 flops
   ok    scan chain 17: 3343 flops
   ok    scan chain 18: 3343 flops
   ok    scan chain 19: 60 flops

3 Slew at the placed top
========================

Top run D had left 11 pins over the 320 ps slew limit (worst 568 ps). They
were the ten loads of one net, constant 1 in both modes, behind the reset
bypass that ``scan_mode`` selects: a BUFx2 drove 48 fF of wire from y = 34 um
to y = 204 um. Repair skips a net that case analysis holds constant, and the
sign-off holds every net to the slew limit. ``scan_mode`` is now freed, with
``scan_en``, for electrical repair at placement and global routing, and gets
its own port buffer. The placed top of run E has no slew violation.

4 Clock trees
=============

The slice clock pins are held out of the tree builder's run and hang on a
trunk of their own (see the specification's section on the clock tree).
Three arrangements were tried in the tree stage of run E, one after the
other, each from the same placed database. The table below gives the
arrival at each slice clock pin at SS.

====================================  ========  ========  ========  ========
Arrangement                           u_slice0  u_slice1  u_slice2  u_slice3
====================================  ========  ========  ========  ========
nearest tree net, no trunk            203.5     184.3     203.3     183.4
trunk launched at the port            179.8     126.1     178.5     123.4
trunk launched south of the keep-out  170.2     167.6     169.1     165.6
====================================  ========  ========  ========  ========

Launched at the port, the two north pins, 100 um further from the port than
the south ones, were clocked 55 ps later. Launched from the die's centre
line the four wires match, and the pins lie within 4.6 ps of each other.
Five buffers ahead of the spine's tree then brought its registers to the
slices'.

.. code-block:: none

   slices 119.6 ps later than the top's registers at ss
   delay stage 0: slices 69.8 ps later than the top's registers at ss
   ...
   delay stage 4: slices 2.3 ps later than the top's registers at ss
   delay stage 5: slices -14.5 ps later than the top's registers at ss
   top tree delayed by 5 stages

The slices' registers (pin arrival plus the slice's insertion delay) then
stand against the spine's mean as below. At FF the slices come 23 to 27 ps
late, since the delay stages shrink less than the slice's own tree between
the corners, which the hold repair at FF allows for.

.. code-block:: none

   pin             corner   arrival   +slice   top mean
   u_slice0/clk    ss        170.2     422.8     418.4
   u_slice3/clk    ss        165.6     418.2     418.4
   u_slice0/clk    ff        116.0     273.2     246.4
   u_slice3/clk    ff        112.0     269.2     246.4

5 Sign-off runs
===============

The first whole run of ``signoff run signoff/hazel_atc.toml`` on the final
database failed five checks whose causes were then fixed, each run being
stopped once its timing and structure checks had reported.

- ``electrical``: ``place13453/A`` at 329.4 ps against the 320 ps slew
  limit. The ECO now moves the driver to SLVT, and the pin passes.
- ``slack`` in shift: hold, removal and output hold missed by up to 318 ps
  on 26 paths into the synchronizers and reset synchronizers, since the
  shift constraints timed the two clocks together, with trees of about
  72 ps (``apb_clk``) and 410 ps (``core_clk``) insertion. The crossings
  in shift now keep the functional mode's bound of one core cycle with no
  hold check, both resets are held high by case analysis, as the tester
  and the scan shift simulation hold them, and chain 19's scan ports are
  timed on ``apb_clk``.
- ``crossings``: ``prdata[29]`` to ``scan_out[19]`` in the functional mode
  had no entry. It is listed, with its reason, as scheme ``other``.
- ``exceptions``: three case analyses of the shift constraints shared one
  reason. Each now has its own.
- ``constrained``: with the two clocks first declared asynchronous in
  shift, the crossings had no bound. They now have the bound above.

The last whole run, with the configuration, constraints and database of the
commit that records it here, gave the results below.

.. code-block:: none

   FAIL  electrical   12 of 13 items passed, 232 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
   FAIL  slack        30 of 33 items passed, 238 s
           fail hold/shift/SS: -0.017205 ns (at least 0), scan_in[19] to
                u_apb_regs.request_toggle$_SDFFE_PN0P_/SI; 1 of 20533 endpoints miss
   FAIL  ir           0 of 2 items passed, 900 s
           fail drop/VDD: 3.4806 % (at most 1), 24.4 mV at u_slice1 (76.24, 58.884)
           fail drop/VSS: 3.6921 % (at most 1), 25.8 mV at u_slice3 (297.648, 58.884)
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  drc          3 of 3 items passed, 2324 s
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail atc_slice: build/signoff/atc_slice/report.json says OPEN
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hazel_atc (not signed off): 25 passed; failed: ir, slack, electrical,
           record; open: levels; not applicable: frozen, antenna, rebuilt, faults

Its figures include setup +3.7 ps at SS and hold +1.2 ps at FF in the
functional mode, clock skew 66.5 ps, port skew 30.8 ps and clock slew 33.1
ps (the sign-off's own measures), 239.1 mW on the workload with each slice
copy at the 56.75 mW of its own run, 55,720 placed cells of the top's own,
86.3% utilization with the slices counted as blocks, 0 router violations,
and mutant scores of 93.3% over all mutants and 85.0% over control mutants.
The pending rows for its failures were written after that run had started,
so it reported them as failed. A second whole run of the same database and
configuration (``-j 14``), with those rows in place, gave the same figures
and ended as below.

.. code-block:: none

   SIGNOFF OPEN hazel_atc (not signed off): 25 passed; open: ir, slack, electrical,
           levels, record; not applicable: frozen, antenna, rebuilt, faults

6 Open items of the sign-off run
================================

The static drop is 3.69% on VSS and 3.48% on VDD against the top's 1.0%
share. The worst nodes are the slice copies' own supply pins, where each
copy's 56.75 mW (from its own run) enters the top's grid, at (76.24, 58.88)
um for ``u_slice1`` and the same spot of the other copies. The top's grid
reaches a slice's M7 pin stripes only through the M8 straps at a 21.6 um
pitch that cross them, so each stripe carries up to 4.9 mA on M7. The
drop elsewhere on the top is under 4 mV. The sign-off's current map shows
each copy's current entering its M7 supply stripes at the copy's middle
row, so that the stripes carry it from the nearest M8 straps alone; a
current spread along the stripes, as the slice draws it, would give less.
Denser M8 straps over the slices, in the next run, are the fix to try
first, and an own estimate with the current spread over the stripes is
open.

``scan_in[19]`` meets the first flip-flop of chain 19 with no port buffer.
The chains were stitched after global placement, after the port buffers
went in, and the other scan inputs have one. The same port
misses hold in shift by 17.2 ps at SS, since its bare wire gives no delay
against the input's minimum delay of 0 at the APB tree's mean arrival. The
next run buffers the scan ports after stitching, with a hold delay on this
one.

The ``levels`` check needs the slice's run to pass, and that run is OPEN on
its static drop and its record.

7 Own checks
============

The project's own checks ran on the final databases of runs C and E, on
three threads, with these results.

.. code-block:: none

   PASS slvt_share atc_slice 2.49%, hazel_atc 8.63% (limit 35%)
   PASS slice_utilization 54.00% (target 54% +- 0.5)
   PASS top_channels widest 8.616 um between NW and SW (limit 12 um)
   FAIL clock_skew ss slice pins 16.1 offset 34.5 (spread slice 53.4 top 66.5,
        insertion slice 281.8 top 410.4) ps; ff slice pins 13.8 offset 31.0 ps
   FAIL clock_slew worst ss 133.6, tt 128.0, ff 127.1 ps (limit 60 ps at tt)
   SCAN SHIFT PASS hazel_atc: 20 chains, 30797 of 30797 scan flops on chains, 6702 shift cycles
   SCAN SHIFT PASS atc_slice: 4 chains, 5177 of 5177 scan flops on chains, 2606 shift cycles
   FAIL ir_drop VDD 4.511%, VSS 4.734% (limit 2% per rail)
   PASS bench_bounds hit_latency_cycles 9, lookups_per_cycle 2, inval_done_cycles 477,
        inval_full_traffic_done_cycles 522, inval_after_completion_cycles 5
   FAIL flat_timing func/ss setup 3.7 hold -44.7; func/ff setup 236.3 hold -37.0;
        shift/ss setup -3707.0 hold -44.7; shift/ff setup -3425.5 hold -37.0

Flat timing, by mode and corner, in ps:

.. code-block:: none

   mode   corner  check  flat_wns  flat_tns
   func   ss      setup  3.7       0.0
   func   ss      hold   -44.7     -13700.1
   func   ff      setup  236.3     0.0
   func   ff      hold   -37.0     -14371.1
   shift  ss      setup  -3707.0   -3707.0
   shift  ss      hold   -44.7     -13720.2
   shift  ff      setup  -3425.5   -3425.5
   shift  ff      hold   -37.0     -14386.9

The setup miss in shift is one endpoint, the SE pin of the APB domain's
clock gate ``_65750_``. The flat session lifts the case analysis on
``scan_en`` in shift, to time its budget into the slices, and so judges the
tester's 4,000 ps input delay on that port against the bound of one core
cycle that the shift constraints put on every path from ``core_clk`` to
``apb_clk``. Sign-off holds ``scan_en`` at 1 in shift and does not time the
path. The hold figures in shift repeat the functional ones, since holding
SE at 1 does not disable the flops' D arcs in the timer.

Flat timing links both levels' final netlists and reads the top's SPEF and
each slice copy's with ``-path``. In that session the nets that cross a
slice pin lose their parasitics: 1,543 drivers have none (876 inside the
copies, among them every slice output driver, 637 clock load cells and 30
unused APB inputs) and 889 more have them only in part. The top's 480 nets
driven by slice outputs carry 7.7 fF on average and 24.4 fF at most, which
the flat figures leave out, and the slice's own clock root wire is missing
too (12 ps of slew at ``u_slice0/clkbuf_0_clk/A`` against 90.7 ps alone).
The boundary hold misses of the flat run (-44.7 ps at SS from
``u_slice0/miss_entry[2]`` to ``u_walk_arb.g_slice[0].u_queue.entries[79]``)
are therefore not trusted either way, and a joined parasitic network for
those nets is the next step of the method. That method replaced this one
from commit 188f3a3 on; its figures on the same databases are given in
``release_run.rst``, section 5 (hold -18.4 ps at SS and -17.2 ps at FF,
setup +3.7 ps at SS, with the shift setup figure above gone).

The clock skew check puts the slices' registers 34.5 ps after the spine's
at SS (pin arrival plus the slice's own insertion delay of 281.8 ps, with
its clock port driven by the constraints' BUFx4 model), while flat timing
puts their mean arrival 27 to 43 ps before the spine's 410 ps. Both are
over the 30 ps of the specification, and which of the two stands is open
with the flat method.
