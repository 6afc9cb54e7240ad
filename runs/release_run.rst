=========================
Whole run of make signoff
=========================

1 Run
=====

``make signoff`` was run whole on a clean clone of commit 1426635, with an
empty build folder and nothing else of the flow on the machine. It
synthesized both levels, took the slice (slice run D) and the top (top run
F) through every stage of their flows to GDS and their views, ran
``signoff run`` at both levels and then the project's own checks. The
slice's flow ran on eight threads and the top's on twelve, the thread
counts that ``make signoff`` pins. The slice's sign-off ran with ``-j 3``
beside the top's detailed routing, and the top's with ``-j 10`` beside the
own measurements.

.. code-block:: none

   git clone <repository> && cd <clone> && make signoff

The run started at 16:47 and ended at 20:43, after 3 h 56 min. The table below
gives the time of each stage. The top places on the placed slice's views and builds its tree on the globally
routed slice's views while the slice routes, so the two detailed routings
overlap for about an hour.

==============================  ==========  ==============================  ==========
Slice stage                     Time (s)    Top stage                       Time (s)
==============================  ==========  ==============================  ==========
synthesis                       about 50    synthesis                       about 70
1_scan to 4_pdn                 76          1_scan to 2_2_pdn               90
5_global_place                  297         3_1_global_place                575
6_place                         91          3_3_place                       255
7_cts                           205         4_cts                           1,239
8_grt                           156         5_grt                           484
9_route                         6,638       5_route                         6,849
10_extract, 12_eco, 13_final    207         5_extract, 5_eco, 6_final       401
views at SS, TT and FF          137         GDS                             109
sign-off (``-j 3``)             3,207       sign-off (``-j 10``)            3,057
==============================  ==========  ==============================  ==========

2 Repeatability
===============

Runs D and F repeat slice run C and top run E. The slice's and the top's
placed, clock-tree, globally routed, routed and final databases, their
stage reports, the ECO's list of swaps, the final netlists, DEF, SDC, the
slice's abstract and its Liberty views at SS, TT and FF are equal byte for
byte to those of runs C and E, and the SPEF files are equal apart from
their date line. Both GDS files are equal record for record apart from the
dates in their library and structure headers. The top's detailed routing
fell through the same counts of violations as in run E.

.. code-block:: none

   18817  3266  2772  79  10  7  7  0

Runs C and E were made stage by stage from the commits that
``index.rst`` names, the top's on six threads up to global routing and on
twelve from detailed routing on. The
top's placement and tree came out the same on twelve threads.

The figures in the README and in ``runs/index.rst`` that name runs C and E
are therefore also those of this run.

3 Sign-off runs
===============

The slice's run ended as below. Its figures are those of run C, apart from
the bench's simulation time. The ``lock`` check was not applicable in the
clone, where the tool found no reference to compare the limit files with;
``signoff lock`` passes where it has one.

.. code-block:: none

   OPEN  ir           0 of 2 items passed, 1350 s
           fail drop/VDD: 1.0306 % (at most 1), 7.21 mV at clkbuf_sram_7 (67.554, 106.11)
           fail drop/VSS: 1.0419 % (at most 1), 7.29 mV at clkbuf_sram_7 (67.554, 105.84)
   PASS  mutants      2 of 2 items passed, 3207 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN atc_slice (not signed off): 25 passed; open: ir, record; not applicable: lock,
           frozen, antenna, rebuilt, levels, goals, faults

The top's run ended as below. Its figures are those of the second run of
top run E, apart from the bench's simulation time.

.. code-block:: none

   OPEN  electrical   12 of 13 items passed, 550 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
   OPEN  slack        30 of 33 items passed, 561 s
           fail hold/shift/SS: -0.017205 ns (at least 0), scan_in[19] to
                u_apb_regs.request_toggle$_SDFFE_PN0P_/SI; 1 of 20533 endpoints miss
   OPEN  ir           0 of 2 items passed, 1123 s
           fail drop/VDD: 3.4806 % (at most 1), 24.4 mV at u_slice1 (76.24, 58.884)
           fail drop/VSS: 3.6921 % (at most 1), 25.8 mV at u_slice3 (297.648, 58.884)
   PASS  drc          3 of 3 items passed, 3054 s
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3057 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail atc_slice: .../signoff/atc_slice/report.json says OPEN
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN hazel_atc (not signed off): 24 passed; open: ir, slack, electrical, levels,
           record; not applicable: lock, frozen, antenna, rebuilt, faults

4 Own checks
============

The own measurements ran beside the top's sign-off, and the verdicts after
it. The floorplan check passed four times, at both levels on the floorplan
and on the placed database. Each verdict is that of runs C and E.

.. code-block:: none

   check_floorplan: all rules hold
   SCAN SHIFT PASS atc_slice: 4 chains, 5177 of 5177 scan flops on chains, 2606 shift cycles
   SCAN SHIFT PASS hazel_atc: 20 chains, 30797 of 30797 scan flops on chains, 6702 shift cycles
   XCHECK PASS: every control output known for 458 cycles after reset
   TDISP PATH PASS: no path from 10 tdisp_ inputs to 122 response outputs
   PASS slvt_share atc_slice 2.49%, hazel_atc 8.63% (limit 35%)
   PASS slice_utilization 54.00% (target 54% +- 0.5)
   PASS top_channels widest 8.616 um between NW and SW (limit 12 um)
   FAIL clock_skew ss slice pins 16.1 offset 34.5 (spread slice 53.4 top 66.5,
        insertion slice 281.8 top 410.4) ps; ff slice pins 13.8 offset 31.0 ps
   FAIL clock_slew worst ss 133.6, tt 128.0, ff 127.1 ps (limit 60 ps at tt)
   FAIL ir_drop VDD 4.511%, VSS 4.734% (limit 2% per rail)
   PASS bench_bounds hit_latency_cycles 9, lookups_per_cycle 2, inval_done_cycles 477,
        inval_full_traffic_done_cycles 522, inval_after_completion_cycles 5
   FAIL flat_timing func/ss setup 3.7 hold -44.7; func/ff setup 236.3 hold -37.0;
        shift/ss setup -3707.0 hold -44.7; shift/ff setup -3425.5 hold -37.0
   make signoff: a part failed, see above

The flat timing line is that of the method of commit 1426635, which the
next section replaces.

5 Flat timing on the joined parasitics
======================================

The flat timing check that ``make signoff`` ran, of commit 1426635, read
the top's SPEF and each slice copy's SPEF apart, and lost the parasitics
of the 889 nets that cross a slice pin (``top_route.rst``, section 7).
From commit 188f3a3 on, ``scripts/targets/join_spef.py`` writes one SPEF
of the whole design, with each such net joined into one network from its
driver to its loads, and the flat sessions read it. The check fails if a
driver with a load is unannotated or annotated in part. It was run with
``make targets-measure-flat flat-timing`` on the final databases of this
run and gave the figures below, in ps.

.. code-block:: none

   mode   corner  check  flat_wns  flat_tns  signoff_top_wns  verdict
   func   ss      setup  3.7       0.0       3.7              ok
   func   ss      hold   -18.4     -290.8    15.4             miss
   func   ff      setup  246.1     0.0       242.0            ok
   func   ff      hold   -17.2     -528.5    1.2              miss
   shift  ss      setup  820.2     0.0       820.2            ok
   shift  ss      hold   -18.4     -309.0    -17.2            miss
   shift  ff      setup  911.1     0.0       911.1            ok
   shift  ff      hold   -17.2     -545.1    -16.5            miss

   FAIL flat_timing func/ss setup 3.7 hold -18.4 crossings 11 over budget 329 under its
        minimum of 932; func/ff setup 246.1 hold -17.2 crossings 0 over budget 212 under
        its minimum of 932; shift/ss setup 820.2 hold -18.4 crossings 0 over budget 329
        under its minimum of 928; shift/ff setup 911.1 hold -17.2 crossings 0 over budget
        211 under its minimum of 928

The join renamed 131,912 slice nets under the four copies and joined 889
nets at 960 slice pins. Each session then found every driver with a load
annotated. The 1,543 drivers that the tool still lists as unannotated have
no load: 30 unused APB inputs, 16 unused tie cells and the dummy loads of
the clock trees.

The worst hold miss, -18.4 ps at SS, runs from ``u_slice0/miss_entry[2]``
to ``u_walk_arb.g_slice[0].u_queue.entries[79]``, whose clock comes about
120 ps after the slice's. The seven lookup-group outputs over their 400 ps
budget at SS are the ``rsp_port`` and ``rsp_valid`` outputs, where the
spine's share with the boundary nets' full parasitics is up to 472.7 ps
against the 390.6 ps of the session without them. The other four are the
``scan_in`` inputs of ``u_slice1`` and ``u_slice3``, up to 619.3 ps against
their functional budget of 550 ps. The timer checks the scan flops' SI pins
in the functional mode as well, where the scan multiplexers select D; in
shift the same crossings keep their budget of 4.5 ns.

In shift the SDC holds ``scan_en`` at 1. The flat session moves that
constant from the port to each of its loads except the clock gates' SE
pins, since the timer passes no clock edge through a gate whose SE is
constant, and times no path from the port. The earlier session had left
the gates' SE pins as live inputs with the tester's input delay of 4 ns,
which gave the -3,707 ps setup at the APB clock gate in that section.

With the joined parasitics the mean clock arrival at each copy's registers
is 384.1 to 400.6 ps at SS against the spine's 410.5 ps, 10 to 26 ps
before it, and 0 to 13 ps after the spine's 244.2 ps at FF, within the
30 ps of the specification. The own skew check, which drives each slice's
clock port from the constraints' ``BUFx4`` model and adds the slice's own
insertion delay to the top's arrival at the pin, puts the copies 34.5 ps
after the spine at SS. Which of the two stands is open.

Coupling between a top wire and a slice wire is left out, since each level
was extracted alone.

6 Next work
===========

The failures of this run stand in ``signoff/pending`` with their figures.
They are, at the slice, the static drop at the north edge and the run
record; at the top, the static drop where the slices' current enters the
top's grid, the unbuffered ``scan_in[19]`` and its hold in shift, the
levels check and the run record; and among the own checks the summed IR
drop, the clock skew between the slices' clock pins and against the spine,
the clock slew at the top's leaf buffers and the slice's SRAM clock pins,
and the flat hold misses across the boundary.
