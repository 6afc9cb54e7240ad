==============================
Trial synthesis of both levels
==============================

1 Run
=====

Both levels were synthesized with the project's own Yosys script at the SS
corner, with the LVT, RVT and SLVT libraries, an ABC delay target of 1,000 ps,
no adder map and clock gates inserted ahead of flip-flop mapping. The slice was
synthesized first at the planned 16 miss-tracker entries and then at both ends
of the accepted range, on one snapshot of the RTL.

.. code-block:: none

   make synth-slice MISS_ENTRIES=16
   make synth-slice MISS_ENTRIES=8  SYN_DIR=build/syn/miss8  SYN_THREADS=2
   make synth-slice MISS_ENTRIES=24 SYN_DIR=build/syn/miss24 SYN_THREADS=2
   make synth-top

2 Slice size and the choice of MISS_ENTRIES
===========================================

The slice's cell count against the number of tracker entries is given below.
Cells are standard cells, the eight SRAM macros aside.

============  ======  ==========  =======  ====
MISS_ENTRIES  Cells   Flip-flops  Buffers  SLVT
============  ======  ==========  =======  ====
8             28,541  5,150       3,065    8.7%
16            34,024  6,215       3,602    9.8%
24            40,028  7,304       4,105    12.8%
============  ======  ==========  =======  ====

Each entry costs about 690 cells. No accepted value reaches the estimate of
22,000 cells, so MISS_ENTRIES is set to 8, the value nearest it, and is the
default of the synthesis make variable. The valid flip-flops, the pseudo-LRU
tree and the invalidation walker hold about 2,800 flip-flops whatever the
tracker size, and with their set decoders and read multiplexers they are about
two thirds of the slice at 8 entries.

The tool's own lines for the slice at 16 entries were these.

.. code-block:: none

   atc_slice cells             34024
   LVT cells                    6607   19.4%
   RVT cells                   24095   70.8%
   SLVT cells                   3322    9.8%
   DFF cells                    6215
   ICG cells                     147

After later RTL changes the slice at 8 entries gave the following, with
8,021.6 um2 of cell area of which 4,210 um2 is the SRAM macros.

.. code-block:: none

   atc_slice cells             29103
   LVT cells                    5391   18.5%
   RVT cells                   21433   73.6%
   SLVT cells                   2279    7.8%
   DFF cells                    5158
   ICG cells                     115
   BUF cells                    3231
   TIE cells                       2

3 Top size
==========

The top's own logic, with the four slices as black boxes, is compared with the
estimate of 17,000 cells below.

=================  ======  ===============  ==========  ====
RTL                Cells   Against 17,000   Flip-flops  SLVT
=================  ======  ===============  ==========  ====
First synthesis    44,469  2.6 times        9,873       7.2%
Current            36,473  2.1 times        10,156      7.1%
=================  ======  ===============  ==========  ====

The tool's own lines for the current RTL were these.

.. code-block:: none

   hazel_atc cells             36473
   LVT cells                   10802   29.6%
   RVT cells                   23082   63.3%
   SLVT cells                   2589    7.1%
   DFF cells                   10156
   ICG cells                     133
   BUF cells                    2325
   TIE cells                       2

An elaboration that keeps the hierarchy puts about 42% of the top's generic
gates in the in-flight counters (128 counters of 12 bits, each taking two
issues and two completions a cycle) and about 23% in the response buffers
(4,032 flip-flops). Buffers and ties aside, the top had 34,146 logic cells.
That is over 34,000, the ceiling that the specification's limits set for the
top at twice the estimate of 17,000, and within the size check's bound of 1.5
times the ceiling (51,000).

4 Synthesis for the first placement of both levels
==================================================

Both levels were synthesized again, with four threads, at commit c4bc75c,
and these netlists are the ones that the placement records in this folder
rest on. The commands were these.

.. code-block:: none

   make synth-slice synth-top SYN_THREADS=4

The tool's own lines were these.

.. code-block:: none

   atc_slice cells             30647
   LVT cells                    5423   17.7%
   RVT cells                   22874   74.6%
   SLVT cells                   2350    7.7%
   DFF cells                    5177
   ICG cells                     115
   BUF cells                    3383
   TIE cells                       2

   hazel_atc cells             38551
   LVT cells                   10636   27.6%
   RVT cells                   24963   64.8%
   SLVT cells                   2952    7.7%
   DFF cells                   10089
   ICG cells                     131
   BUF cells                    2863
   TIE cells                       2

The counts are compared with the limits below. Logic cells leave out buffers
and ties, as the size check does.

=========  ======  ===========  ========  =========  ============
Level      Cells   Logic cells  Ceiling   Bound      Cell area
=========  ======  ===========  ========  =========  ============
atc_slice  30,647  27,262       44,000    66,000     8,219.5 um2
hazel_atc  38,551  35,686       34,000    51,000     6,105.1 um2
=========  ======  ===========  ========  =========  ============

The slice's cell area includes its eight SRAM macros, as the synthesis
report counts them. The top's logic cells are 5% over its ceiling and within
the bound. The size check itself was not run on these netlists.

5 Clock gates
=============

The clock gate insertion converted no flip-flop in the slice, whose RTL already
gates every register with an enable through its clock gate wrapper, and 517
flip-flops in the top. The inserted gates take the scan enable on their test
pin, as the wrapped ones do.

6 Not checked
=============

Timing after synthesis was not measured here. The counts rest on the RTL of
the day they were taken, and the slice figures at 8 and 24 entries were taken
only to choose MISS_ENTRIES.
