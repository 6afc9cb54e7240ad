==============================
Slice clock tree and routing
==============================

1 Run
=====

Run C took the slice (``atc_slice``) from synthesis through placement, clock
tree, global and detailed routing, extraction, an ECO on the routed database,
GDS and its hand-off views. It was made from commit 79ad46d (flow) with the
netlist synthesized from the RTL of commit 124d0eb, with these commands, on
eight threads up to the first extraction and four threads from the ECO on.

.. code-block:: none

   make slice-gds slice-views NUM_CORES=8
   make slice-gds slice-views NUM_CORES=4

The table below gives each stage's setup slack at the SS corner and hold
slack, with the parasitics of its stage. Hold was repaired at the SS and FF
corners in one session with ``scan_en`` free, and its figure is the worse of
the two corners.

=================  ===========  ==========  ==========  ==========================  =======
Stage              Parasitics   WNS (ps)    Hold (ps)   Cells added                 Time
=================  ===========  ==========  ==========  ==========================  =======
6_place            placement    +51.0       not timed   repair buffers              112 s
7_cts              placement    +5.0        +6.3        tree, 2,885 hold buffers    257 s
8_grt              global       +20.1       +4.3        117 hold buffers            212 s
9_route            none         not timed   not timed   fill, before routing        6,443 s
first extraction   extracted    -26.1       +18.8 (SS)  none                        128 s
12_eco             extracted    see 3       see 3       see 3                       see 3
=================  ===========  ==========  ==========  ==========================  =======

Global routing used 26.6% of the routing resources with no overflow. The
detailed router's violations fell as below and reached zero in the seventh
pass, after 1 h 43 min on eight threads of a loaded machine.

.. code-block:: none

   11074  1650  1026  38  5  5  0

2 The first extracted timing
============================

The routed slice missed setup by 26.1 ps on six endpoints, all of them clock
gate enables in the invalidation walker reached from ``rst_n``:

.. code-block:: none

   400.0  702.8 v input external delay
    11.8  714.6 v rst_n (in)
    ...
   139.9 1039.1 v place2929/Y (BUFx12f_ASAP7_75t_SL)
    37.5 1076.7 v _41740_/Y (OA21x2_ASAP7_75t_R)
    28.0 1104.7 ^ _52157_/Y (INVx1_ASAP7_75t_SL)
         1106.7   data arrival time
  -71.1 1080.6   library setup time
          -26.1   slack (VIOLATED)

The gate's clock pin arrives 121 ps ahead of the registers' mean, since it
stands above its own branch of the tree, and the enable takes the whole
400 ps reset budget of the south station plus a 140 ps wire of the reset
tree. Global routing had estimated that wire shorter and shown +20.1 ps.

A sign-off run on this database (``signoff run signoff/atc_slice.toml -D
results=...``, on a copy of its results) failed only ``slack``, ``ir`` and
``record`` and passed the other 25 checks, among them ``drc``, ``lvs``,
``routing``, ``equiv``, ``gatesim``, ``electrical`` and ``crossings``. Its
figures were hold +6.3 ps at FF, clock skew 53.4 ps, clock slew 36.5 ps,
port skew 24.2 ps and a static drop of 1.04% on VSS and 1.03% on VDD
against the limit of 1.0%.

3 ECO
=====

The ECO stage (``flow/atc_slice/eco.tcl``) reads the routed database with
its extracted parasitics at SS and FF, locks every placed cell, repairs
setup and then hold, frees only the resized and new cells for legalization,
takes the wires off every net whose pins changed and routes those nets again.
Before routing, its repair reported this.

.. code-block:: none

   worst slack max -31.8
   worst slack min 6.3
       final |  0 |  7 |  2 |  1 |  0 | +0.0% |  2.756 | ...  setup
       final |  0 | 39 |  0 | +0.1% | 10.007 | 0.000 |       hold
   nets routed again: 150

The first attempt stopped in legalization, since a buffer resized from
BUFx6f to BUFx12f was still locked and overlapped its neighbour. Resized
cells are now freed before legalization.

The second attempt, with decaps and fillers put back before routing, left
the router with 852 violations after its first pass and 571 after its
second, and it was stopped after 80 minutes with 572 at half of the third.
A third attempt put back fillers only, since decaps added after routing can
break spacing to the routed wires, and it showed the same count (265 at 30%
of the first pass) before it was stopped at the end of this pass. The cause
of those violations is not known yet: the router's report was not written
by either stopped run. The ECO database therefore does not exist, and the
figures of this record are those of the routed database before it.

4 Static IR drop
================

The drop map of the sign-off run, in 15 um squares, is near 1 to 1.7 mV
across the slice (0.2%) and 3.4 mV beside the macro rows, with a single spot
of 7.2 mV at (67.6, 106.1) um. There the two SRAM clock buffers of ways 2 and
3 (``clkbuf_sram_3`` and ``clkbuf_sram_7``) stand on the short row segment
east of the north macro row, at the core's north edge, whose rails the grid
reaches from one end only. The fix, for the next run, is to keep cells off
that segment or to feed it from the M5 straps, and the figure stands open
until then.
