==============================
Slice clock tree and routing
==============================

1 Run
=====

Run C took the slice (``atc_slice``) from synthesis through placement, clock
tree, global and detailed routing, extraction, an ECO on the routed database,
GDS and its hand-off views. It was made from commit 79ad46d (flow) with the
netlist synthesized from the RTL of commit 124d0eb, with these commands, on
eight threads up to the first extraction and three threads from the ECO on,
whose stage is that of the commit that records it here.

.. code-block:: none

   make slice-route NUM_CORES=8
   make slice-eco slice-final slice-gds slice-views NUM_CORES=3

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
12_eco             extracted    +5.0        +6.3 (FF)   none, 59 cells to SLVT      102 s
final extraction   extracted    +5.0        +18.2 (SS)  none                        133 s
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

The first ECO stage read the routed database with its extracted parasitics
at SS and FF, locked every placed cell, repaired setup and then hold, freed
only the resized and new cells for legalization, took the wires off every
net whose pins changed and routed those nets again. Before routing, its
repair reported this.

.. code-block:: none

   worst slack max -31.8
   worst slack min 6.3
       final |  0 |  7 |  2 |  1 |  0 | +0.0% |  2.756 | ...  setup
       final |  0 | 39 |  0 | +0.1% | 10.007 | 0.000 |       hold
   nets routed again: 150

Its router did not converge. With decaps and fillers put back before
routing, it left 852 violations after its first pass and 571 after its
second, and it was stopped after 80 minutes with 572 at half of the third.
With fillers alone put back it showed the same count (265 at 30% of the
first pass) and was stopped at the end of that pass. The router's report was
not written by either stopped run, so the cause of those violations is not
known.

The ECO stage now changes no cell's place and no wire
(``flow/atc_slice/eco.tcl``). It reads the same database and parasitics and
moves each cell on a path that misses setup at SS by less than 3 ps of
margin to the SLVT flavour of the same cell, whose outline and pins are
those of the other flavours, so that the extracted parasitics still hold.
Flops and latches keep their flavour; a clock gate changes only where its
enable is the failing endpoint. The stage fails if setup at SS is still
missed or hold at FF falls. One round moved 59 cells (26 OA21x2, 10 ICGx1,
7 OAI21x1 and 16 others; ``reports/12_eco.swaps.rpt``) in 102 s on three
threads.

.. code-block:: none

   before: setup at ss -31.8 ps, hold at ff 6.3 ps
   round 1: 59 cells to SLVT, setup at ss 5.0 ps
   after: setup at ss 5.0 ps, hold at ff 6.3 ps, 59 cells to SLVT

The final stage then wrote the database, DEF and netlist, extracted the
parasitics again and reported +5.0 ps of setup at SS. GDS and the hand-off
views were built from it, with the slice's insertion delay at 237.1 ps (SS),
180.1 ps (TT) and 148.3 ps (FF) against 237.4, 180.3 and 148.4 ps before the
ECO, since the clock gates that changed flavour pass the clock a little
sooner.

The whole sign-off run on the final database (``signoff run
signoff/atc_slice.toml -j 3``) ended as below. Its setup slack is +5.0 ps at
SS and its hold slack +6.3 ps at FF.

.. code-block:: none

   PASS  slack        36 of 36 items passed, 614 s
   OPEN  ir           0 of 2 items passed, 1673 s
           fail drop/VSS: 1.0419 % (at most 1), 7.29 mV at clkbuf_sram_7 (67.554, 105.84)
   PASS  mutants      2 of 2 items passed, 3349 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN atc_slice (not signed off): 26 passed; open: ir, record;
           not applicable: frozen, antenna, rebuilt, levels, goals, faults

4 Static IR drop
================

The drop map of the sign-off run before the ECO, in 15 um squares, is near
1 to 1.7 mV across the slice (0.2%) and 3.4 mV beside the macro rows, with a
single spot of 7.2 mV at (67.6, 106.1) um. Three SRAM clock buffers stand
there, one above the other, at the west end of the top rows of the logic
area, beside the north macro row at the core's north edge, whose rails the
grid reaches from one end only: ``clkbuf_sram_3`` (data way 3),
``clkbuf_sram_6`` (tag way 2) and ``clkbuf_sram_7`` (tag way 3), each a
BUFx12f. The tree stage puts each SRAM clock buffer on its SRAM's clock
pin, and legalization then moves it to the nearest free site. The clock pin
of both SRAM views lies 41.4 to 41.7 um up the macro's 42 um west edge, so
in the north row, placed R0 and MY like the south row, the pins stand at the
core's north edge, 42 um from the logic band between the rows, and the
nearest free sites for those three buffers were the west end of the top
rows of the logic area, 20 to 45 um east of their pins. The fix, for the
next run, is to place the north row MX and R180, so that its clock pins
face the logic band as the south row's do, and the figure stands open until
then. The ECO of section 3 moves no cell and leaves this spot as it was.
