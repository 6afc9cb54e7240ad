==========================
Top clock tree and routing
==========================

1 Run
=====

Run E took the top (``hazel_atc``) from its synthesized netlist (RTL of
commit 124d0eb) through scan swap, floorplan, placement with its scan chains
stitched, clock trees, global and detailed routing. The floorplan and
placement read the placed slice's views of slice run C, and the clock tree
and routing the views of the globally routed slice of the same run. It was
made from the flow of commit 8e9194b with these commands, on six threads up
to global routing and twelve for detailed routing, which did not finish.

.. code-block:: none

   make top-place NUM_CORES=6
   make top-grt NUM_CORES=6
   make top-final NUM_CORES=12

The table below gives each stage's setup slack at the SS corner and hold
slack, the worse of SS and FF, with the parasitics of its stage.

=================  ===========  ==========  ==========  ==================================  =======
Stage              Parasitics   WNS (ps)    Hold (ps)   Cells added                         Time
=================  ===========  ==========  ==========  ==================================  =======
3_1_global_place   placement    -215.0      not timed   port buffers, chains stitched       723 s
3_3_place          placement    +8.4        not timed   repair                              366 s
4_cts              placement    +9.1        +10.0       trees, 74 buffers, 9,213 for hold   1,620 s
5_grt              global       +6.5        +9.9        20 buffers, 340 for hold            641 s
=================  ===========  ==========  ==========  ==================================  =======

Detailed routing on twelve threads left 18,817 violations after its first
pass and 3,266 after its second, and stood at 3,063 at 40% of its third
when it was stopped, after 1 h 40 min, at the end of this pass. It held
22.6 GB of memory. The top has therefore no routed database, GDS or
sign-off run yet.

Global routing used 26.4% of the routing resources with no overflow. Two pins
broke the 320 ps slew limit after it, by 22.4 ps and 19.6 ps
(``wire25687/A`` and ``wire25688/A``), with ``scan_en`` and ``scan_mode``
free.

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
