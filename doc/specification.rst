.. ============================================================================
.. specification.rst : Hazel-ATC block specification
.. ============================================================================

=======================
Hazel-ATC specification
=======================

1 Design
========

Hazel-ATC is the DMA address translation cache of a 400G RDMA network
interface with TDISP support. It is built in ASAP7 for 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). Two DMA request ports each present one lookup per
cycle. A hash of the interface ID and the virtual page number (VPN) selects one
of four identical cache slices, so two lookups per cycle are served when they
fall into different slices.

Each slice is a 4-way, 256-set translation cache with its own miss tracker and
invalidation walker. The slice is hardened once as the partition ``atc_slice``
and placed four times, mirrored, around a spine of top-level logic in
``hazel_atc``. The spine holds request routing, the response merge, the TDISP
state and epoch table for 64 interfaces, the in-flight DMA counters, the
page-table walker interface and the APB registers.

A translation is returned only for an interface whose TDISP state allows it,
and only with the interface's current epoch. A transition from CONFIG_LOCKED or
RUN to CONFIG_UNLOCKED or to ERROR advances the interface's epoch and starts an
invalidation in all four slices. The invalidation is reported done once all
four slices have walked the interface and no request or DMA of the old epoch
is still in flight.

The ports, registers and their rules are given in the Hazel-ATC interface
specification. This document gives the design that implements them, with its
floorplan, clocking and budgets.

2 Levels and sizes
==================

The design has two levels. Their sizes are listed below, as planned and as
found by the trial synthesis (run record Trial synthesis of both levels,
sections 2 and 3) and by the slice flow's placement run. Cells are standard
cells, the SRAM macros aside.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 16 24 18

   * - Level
     - Module
     - Copies
     - Cells planned
     - Cells found
     - Macros
   * - Partition
     - ``atc_slice``
     - 4
     - 22,000 each
     - 29,103 to 30,134 each
     - 4 tag, 4 data
   * - Top
     - ``hazel_atc``
     - 1
     - 17,000 of its own
     - 36,473 to 37,402 of its own
     - the 4 slices
   * - Whole design
     -
     -
     - about 105,000
     - about 158,000
     - 32 SRAM macros

The slice figure of 29,103 is the trial synthesis at the chosen
``MISS_ENTRIES``, and 30,134 is the netlist of the slice flow's placement run,
both after later RTL changes. The top figure of 36,473 is the trial synthesis,
and 37,402 a synthesis of the current RTL. The top is about twice its planned
size. Its in-flight counters take about 14,400 cells (128 counters of 12 bits,
each with six events a cycle), the response buffers about 6,800, the TDISP
table about 3,500 and the per-slice request queues about 3,000.

The sizing parameter is ``MISS_ENTRIES``, the number of miss-tracker entries in
a slice, which could lie between 8 and 24. The trial synthesis found the slice
at 34,024 cells with the planned 16 entries, 28,541 with 8 and 40,028 with 24,
about 690 cells per entry. No value in the range reaches 22,000 cells, so
``MISS_ENTRIES`` is set to 8, the value nearest it. The rest of the slice is
large whatever the tracker size, because the valid flip-flops, the pseudo-LRU
bits and the walker hold about 2,800 flip-flops. Hit throughput and hit
latency do not depend on ``MISS_ENTRIES``.

3 Interfaces
============

All ports of the top are in the core clock domain except the APB port. Each
transfer port uses valid and ready. The interfaces are listed below with their
place on the die. Their ports and rules are specified in the Hazel-ATC
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 14 10

   * - Interface
     - Port prefix
     - Direction
     - Payload (bits)
     - Die edge
   * - DMA request 0 and 1
     - ``dma0_req_``, ``dma1_req_``
     - in
     - 44
     - south
   * - DMA response 0 and 1
     - ``dma0_rsp_``, ``dma1_rsp_``
     - out
     - 60
     - south
   * - DMA completion
     - ``cpl_``
     - in
     - 2 slots of 10
     - south
   * - Walker request
     - ``walk_req_``
     - out
     - 43
     - north
   * - Walker fill
     - ``walk_fill_``
     - in
     - 46
     - north
   * - TDISP state and done report
     - ``tdisp_``
     - in and out
     - 8 in, 2 and 64 out (2 and 6 in revision 1)
     - west
   * - APB4
     - ``p*``
     - in and out
     - 12 address, 32 data
     - north
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - in
     -
     - south, at the spine
   * - Scan
     - ``scan_*``
     - in and out
     - 20 chains
     - north

4 Top units
===========

The top is split into stations along the spine. Each unit below is one module.

.. list-table::
   :header-rows: 1
   :widths: 18 14 60

   * - Unit
     - Station
     - Function
   * - ``dma_port`` (2)
     - south
     - Input register and skid buffer, response output register.
   * - ``req_router``
     - south
     - Slice hash, set index, state and epoch check, per-slice request
       queues, 2-to-1 arbiters and local answers for blocked requests.
   * - ``rsp_merge``
     - south
     - Merges the four slices and the local answers onto the two response
       ports.
   * - ``tdisp_table``
     - south
     - State, epoch and pending flag of 64 interfaces, with the transition
       rules.
   * - ``inflight_ctr``
     - south
     - A counter per interface for the current and the previous epoch. It
       takes two routings, two non-translation handshakes and two completions
       in each cycle.
   * - ``inval_ctrl``
     - south
     - Invalidate broadcast to the four slices, done gathering and the done
       report, one bit per interface.
   * - ``walk_arb``
     - north
     - Four miss streams onto the walker request port. Fills are routed back
       by slice.
   * - ``apb_regs``
     - north
     - APB slave, clock-domain bridge, configuration and status registers.
   * - ``spine_stage``
     - beside the keep-out
     - Pipeline register stations for the long buses, zero to two on each bus
       as placement calls for them, and at most one on the lookup and
       response buses together.

The boundary between spine and slice uses credits in both directions, so that
no ready signal crosses the die. The spine starts with 8 lookup credits for
each slice (the depth of the slice's input queue). Each slice starts with 8
response credits for each port (the depth of the response buffer in
``rsp_merge``) and 4 miss credits (the depth of the slice's queue in
``walk_arb``). A lookup enters the slice pipeline only when the slice holds a
response credit for it, so the pipeline never stalls with an SRAM access in
flight. Each slice output comes from a register, and each slice input is
registered before use, except the credit pulses, which go straight to their
counters.

5 Slice
=======

5.1 Units
---------

A slice does one lookup, fill install or walk step per cycle. Its units are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 70

   * - Unit
     - Function
   * - ``slice_arb``
     - Picks the next SRAM access among walk step, fill install, replay and
       lookup, and the next use of the response output.
   * - ``tag_array``, ``data_array``
     - Four SRAM wrappers each, one per way.
   * - ``tag_match``
     - Compares page tag, interface, epoch, ownership and valid in four ways,
       and checks tag parity.
   * - ``valid_bits``
     - The valid bits of all ways and sets (1,024 bits) in flip-flops,
       cleared by reset and by the walker.
   * - ``data_select``
     - Way select, SEC-DED correction and permission check.
   * - ``plru``
     - Three bits of tree pseudo-LRU per set, in flip-flops.
   * - ``miss_tracker``
     - ``MISS_ENTRIES`` entries with same-page merge, a shared pool of
       2 x ``MISS_ENTRIES`` waiter slots, fill install and waiter answers.
   * - ``inval_walker``
     - Circular walk over the 256 sets for all pending interfaces, and the
       slice's copy of each interface's current epoch.

``slice_arb`` gives each slot to the first of the requests below that is
waiting.

#. A walk step that is owed, because the walker did not have the previous slot
   while a walk was pending.
#. A fill install.
#. A waiter answer. It uses the response output and no SRAM slot, so it can
   share a slot with a walk step or an install.
#. A replayed lookup.
#. A new lookup, which also needs a response credit of its port.
#. A walk step in an otherwise idle slot.

A walk thus has at least one slot in every two and any slot that nothing else
needs. A lookup of an old epoch is answered without an SRAM slot
(section 6.2).

5.2 Hit pipeline
----------------

The hit pipeline below sets the latency budget. Cycle 0 is the clock edge at
which the request handshake completes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 70

   * - Cycle
     - Place
     - Work
   * - 1
     - south
     - Hash, table read and per-slice queue write.
   * - 2
     - south
     - Per-slice 2-to-1 arbitration (a lookup credit is needed) and the spine
       register.
   * - 3
     - spine
     - Flight to the slice input register.
   * - 4
     - slice
     - ``slice_arb`` picks the lookup. The SRAM address and enables are
       captured by all eight macros at the end of the cycle.
   * - 5
     - slice
     - Read data (218 ps, estimate), tag compare and parity. The hit vector
       and the four data words are registered.
   * - 6
     - slice
     - Way select, SEC-DED, permission check and the slice output register.
   * - 7
     - spine
     - Flight to the response buffer in ``rsp_merge``.
   * - 8
     - south
     - Merge into the response output register.
   * - 9
     - south
     - Response handshake, with the last state and epoch check.

A hit therefore takes 9 cycles from request handshake to response handshake,
against the limit of 11. One spare cycle is held for a spine station on the
lookup or response bus, and the other for a request checked at a count of
4,092 or more, which is offered one cycle later (interface specification,
section 5.1). In revision 1 both are held for spine stations. The
lookup and response buses run about 80 um between the south station and a
slice, an estimated flight of 140 ps (section 10.2), so no station is expected
on them. The testbench's latency run measures 9 cycles on the RTL, as this
table gives. The macros change their
outputs at each access, and the kit's model drives them unknown in a cycle
without an access, so the four data words are registered in cycle 5 together
with the hit vector.

The cycle-5 path rests on the typical-only SRAM Liberty and is an estimate. The
macro's read takes 218 ps in that view, or 240 ps with the 10% derate, which
leaves about 700 ps for the compare and the hit vector after uncertainty and
setup.

5.3 Misses and fills
--------------------

A lookup that misses allocates a miss-tracker entry, or merges into the entry
with the same interface, VPN, epoch, trusted bit and locked bit. Once parked it
gives its response credit back. A miss that finds no free entry for a new page,
or no free waiter slot for a merge, is answered at once with the RETRY status,
so that a burst of misses never holds the slice and hits behind it go on.

A fill takes an invalid way before the pseudo-LRU victim and writes the tag and
data words in one access. It then answers each waiter through the response
output, ahead of new lookups. A lookup whose compare missed on a set that a
fill wrote in the two slots before the compare is replayed. This keeps a page
from being installed in two ways.

6 Invalidation
==============

6.1 Broadcast
-------------

A transition from CONFIG_LOCKED or RUN to CONFIG_UNLOCKED or to ERROR advances
the interface's 4-bit epoch and sends an invalidate with the interface and its
new epoch to the four slices. A transition into ERROR also blocks the
interface.

The invalidate must reach each slice no later than any lookup routed after the
epoch advance. It passes the same spine stations as the lookups of that slice,
and the path from the table to the slice must have no more register stages
than the lookup path from the table read at routing to the slice. A lookup of
the new epoch that overtook the invalidate would otherwise meet the slice's old
epoch copy and be answered STALE.

6.2 Slice epoch and STALE answers
---------------------------------

Each slice keeps a copy of the current epoch of every interface in
``inval_walker``, taken from the invalidate broadcasts. A lookup whose epoch
differs from the copy at the head of the input queue is answered STALE at once
through the response output, with no SRAM slot. A lookup whose epoch becomes
old after it has read the arrays is answered STALE if it misses, with no
tracker entry and no replay. If it hits a way of its own epoch that the walk
has not reached, it leaves with that epoch, and the last check at the response
port turns it into STALE or BLOCKED.

At an invalidate, the tracker entries of that interface with another epoch are
marked stale, and their waiters are answered STALE at once. Such an entry stays
allocated until its fill arrives, and the fill is then dropped without install.
An entry allocated in the same cycle in which the slice takes the invalidate is
marked stale too, because its fill would otherwise install a line of the old
epoch behind the walker. Stale marking is sticky, and a lookup never joins a
stale entry, because the entry's epoch can be current again after the epoch
has wrapped. The reason for the early STALE answers is given in the Hazel-ATC
interface specification, section 6.3.

6.3 Walk
--------

Each slice's walker records the set at which the interface joined and reads
every set in turn, one tag read per step. At the compare of each step, one
cycle after the read, it clears in ``valid_bits`` the bit of each way whose
interface is pending and whose epoch differs from the slice's copy. A walk step
writes no SRAM. An interface stays pending until the compare of its last set
has taken effect. Leaving when the walker's position comes round to the start
set would be one cycle early, and the compare of the last set would then no
longer clear it.

The walker is owed one slot in every two (section 5.1), so the 256 sets take
at most 512 cycles and lookups keep at least half of each slice's slots during
a walk. Walks of several interfaces overlap, each ending one full turn after
its start set.

6.4 Done
--------

``inval_ctrl`` gathers the done pulses of the four slices and waits for the
interface's previous-epoch in-flight count to reach zero. The done condition,
the counting from routing and the bound are given in the Hazel-ATC interface
specification, sections 5.1, 6.3 and 9. The walk takes at most 512 cycles, and
the broadcast, the done pulses and the gathering add a few register stages, so
the bound of 600 cycles leaves about 80 cycles for those stages.

Each interface has one done flag in ``inval_ctrl``, set at the edge at which
its pending flag clears. The done report register loads every flag that is set
whenever it is empty or its report is taken in that cycle, and those flags
clear as they load. With ``tdisp_done_ready`` high a report can thus leave in
every cycle, and each done reaches ``tdisp_done_mask`` at the second edge after
the cycle of its done condition, however many interfaces are done together. A
done of an interface whose bit waits in the register sets no flag, because the
offered report covers it. The done report is given in the Hazel-ATC interface
specification, section 6.3.

A transition into ERROR is always accepted. A transition out of ERROR, or from
CONFIG_UNLOCKED to CONFIG_LOCKED, is refused while the interface's
invalidation is pending. At most two epochs of an interface are therefore live
at any time, and the previous-epoch counter is zero before the epoch advances
again. The transition table is given in the Hazel-ATC interface specification,
section 6.2.

7 Memories
==========

Each slice has eight single-port macros of the ASAP7 platform, with a
one-cycle read and all pins on one edge. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 10 38

   * - Use
     - Macro
     - Size (um)
     - Wrapper
     - Word
   * - Tag, one per way
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - ``sram_256x34``
     - Page tag, interface, epoch, valid, ownership, parity.
   * - Data, one per way
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``sram_256x64``
     - PPN, permissions, attributes, SEC-DED check bits.

The tag word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 20 56

   * - Bits
     - Field
     - Content
   * - [19:0]
     - page tag
     - ``vpn[27:8]``
   * - [25:20]
     - interface
     - Interface ID of the lookup that missed.
   * - [29:26]
     - epoch
     - Epoch of that lookup.
   * - [30]
     - valid
     - Written 1 at each install.
   * - [32:31]
     - ownership
     - ``{trusted, locked}`` of that lookup.
   * - [33]
     - parity
     - Even parity over bits [32:0].

The data word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 20 56

   * - Bits
     - Field
     - Content
   * - [35:0]
     - PPN
     - Physical page number from the fill.
   * - [37:36]
     - permissions
     - Bit 36 read allowed, bit 37 write allowed.
   * - [56:38]
     - attributes
     - Written zero.
   * - [63:57]
     - check bits
     - Hamming code over bits [56:0] and an overall parity bit.

A hit needs the valid bit in the tag word and the flip-flop copy in
``valid_bits``. Only the flip-flop copy is cleared by reset and by walks, so no
translation survives a core reset and no SRAM write is needed to invalidate. A
single-bit data error is corrected. An uncorrectable data error answers the
lookup with the UNCORRECTABLE status and clears the way's valid flip-flop, so a
retry misses and refills. A tag parity error keeps the way from hitting and
clears its valid flip-flop.

The macros' Liberty is typical only. Timing that rests on it is an estimate and
carries a 10% derate. The macro inputs need 50 ps of hold in that view, so the
floorplan leaves room for hold buffers beside their pins. For IR analysis a
256x64 macro takes 4.0 mW and a 256x34 macro 2.5 mW.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The clocks below are fixed by name in the SDC and in the limits.

.. list-table::
   :header-rows: 1
   :widths: 16 10 36 20

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. Each
path between the two clocks passes through a synchronizer and is bounded at
1.0 ns, with no hold check, in both modes. In scan shift the tester drives
both clock ports from its shift clock and holds both resets high; each
chain stays in one clock, so no shift path runs between the two, and chain
19's scan ports are timed on ``apb_clk``. Clock gates use the ASAP7
integrated clock gate ``ICGx1_ASAP7_75t_R`` behind the wrapper
``clock_gate``.

8.2 Resets
----------

Each clock domain has its own reset, ``rst_n`` for the core and ``presetn`` for
APB. Each is asserted asynchronously and released through a two-stage
synchronizer (``reset_sync``). Logic flip-flops use a synchronous reset from
the synchronizer output, because the ASAP7 scan flip-flop has no asynchronous
reset. All ready and valid outputs are forced low by the asynchronously
asserted reset, so that no port takes a transfer at the edge that resets its
register. The slices take the synchronized core reset from the top as a
synchronous input.

The APB bridge crosses with a toggle handshake and qualified data. Each reset
is also synchronized into the other domain and resets both halves of the
bridge. What each reset does alone and together, and its minimum length, are
given in the Hazel-ATC interface specification, section 8.

8.3 Scan
--------

Scan is full scan. All flip-flops are on a chain except the reset synchronizers
(their asynchronous-reset flip-flop has no scan twin) and the first stage of
each data synchronizer. ``scan_mode`` bypasses the reset synchronizers and
``scan_en`` drives the test enable of the clock gates. Each slice has four
chains, which the top extends, and the top four of its own, which gives the
top 20 ``scan_in`` and 20 ``scan_out`` ports.

The flow replaces every flip-flop by the scan flip-flop ``SDFHx1_ASAP7_75t``
after synthesis and stitches the chains by location after global placement.
The scan flip-flop has an inverted output only, so the shifted data inverts at
each flip-flop of a chain. In the slice, the flip-flops are cut south to north
into four bands of equal count, and each chain runs out along the lower half of
its band and back along the upper half, so that it starts and ends at the
spine-facing edge. The 115 clock gates take ``scan_en`` on their test enable.

At the top, chains 0 to 15 pass through the slices. ``scan_in[4n+k]``
feeds chain ``k`` of ``u_slice<n>``, and the slice's ``scan_out[k]`` runs on
through top flip-flops on ``core_clk`` to ``scan_out[4n+k]``. Each slice
takes the top flip-flops nearest its scan pins, as many as bring its four
chains to the common length, and each chain starts its run at the end
nearer the slice's pin. Chains 16 to 18 hold the other flip-flops on
``core_clk``, cut south to north into three bands, and chain 19 holds the
flip-flops on ``apb_clk``. No chain changes clock, so no chain needs a
lockup latch.

The top flip-flops follow the slice's chain rather than lead it. The
slices' ``scan_in`` pins thus keep the synthesized netlist's connection to
the ``scan_in`` ports, and equivalence, which compares the inputs of each
slice, sees no change there. Only the ``scan_out`` ports are rewired, and
those are listed as inserted.

The chain lengths of the current netlists are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Slice flip-flops
     - Top flip-flops
     - Clock
   * - 0 to 15, through the slices
     - 1,292 to 1,295
     - 323 to 326, 1,618 in all
     - ``core_clk``
   * - 16 to 18
     - none
     - 1,615 to 1,617
     - ``core_clk``
   * - 19
     - none
     - 60
     - ``apb_clk``

The 19 chains on ``core_clk`` hold 30,737 flip-flops, 1,617.7 a chain on
average, so a pattern shifts in 1,618 cycles, 16.2 us at the 100 MHz shift
clock. Chain 19 is left at its 60 flip-flops. Filling it with flip-flops on
``core_clk`` would need a lockup latch and a shift path between the
clocks, and being the shortest chain it sets no shift time.

Every scan port meets its chain through a port buffer. The chains reach
``scan_in[16]`` to ``scan_in[19]`` only when they are stitched, after the
port buffers have gone in, so the global placement stage gives those four
ports their buffers after stitching and places them at their pins. The
tester's minimum input delay of 0 gives each chain's first flip-flop a hold need,
which the clock tree stage's hold repair meets with ``scan_en`` free for
chains 0 to 18. The functional constraints time ``scan_in[19]`` on
``core_clk``, where its path into the APB domain has no hold check, so
that repair never sees it. Two ``BUFx2_ASAP7_75t_R`` behind its port buffer
give it the delay instead, and they are kept from resizing and removal.

In both levels the chains are reordered once the clock tree is built. Inside
its membership, its ends and its clock, each chain goes from flip-flop to
flip-flop on one leaf of the tree while any are left, and then to the leaf
with the least distance plus estimated hold need, so that few shift links
cross between leaves and need hold delay. At the top only the part of a chain
after the slice is reordered. Every link stays a direct QN to SI link, so
the inversion of each chain is unchanged.

9 Floorplan
===========

9.1 Arrangement
---------------

The die is a rectangle about 1.6 times as wide as high. A north-south spine
runs down the middle. The slices stand as a mirrored pair on either side, one
north and one south, with a plain channel of at most 12 um between them. The
master slice is the north-west one (R0). The south-west slice is placed MX, the
north-east MY and the south-east R180. The main sizes are derived below from
the cell area of the slice flow's placement run. The slice flow computes the
outline from the same lines, so the outline follows each new netlist.

9.2 Slice outline
-----------------

The slice core area follows from the starting utilization of 54%, counted as
standard-cell plus macro area over the slice core area. The standard-cell area
includes the scan flip-flops and leaves out the tap cells, which are added
later. The inputs and the resulting sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 42 22 30

   * - Quantity
     - Value
     - Source
   * - Cells per slice, N
     - 30,518
     - Synthesis of the frozen RTL
   * - Standard-cell area, N x a
     - 4,369 um² (a = 0.143 um²)
     - The slice flow's floorplan, slice run E
   * - Macro area, 4 x 375.06 + 4 x 702.24
     - 4,309 um²
     - Macro sizes
   * - Target utilization, U
     - 54%
     - The specification's
   * - Core area, A = (N x a + 4,309) / U
     - 16,072 um²
     - Computed
   * - Core height, H
     - 105.84 um (392 rows)
     - Computed for a 1.6:1 die, below
   * - Core width, W = A / H
     - 151.8 um
     - Computed
   * - Outline with its 0.54 um margin
     - 152.93 x 106.92 um (16,351 um²)
     - The slice flow's floorplan, slice run E
   * - Utilization
     - 54.00%
     - The slice flow's floorplan, slice run E

The height is the free choice in this derivation. It is chosen so that two
slices side by side with the plan's spine of S = 50 um, and two slices one
above the other with a channel of c = 10 um, make a die 1.6 times as wide as
high::

    2 W + S = 1.6 (2 H + c)
    W = 1.6 H - 17 um                    (S = 50 um, c = 10 um)
    1.6 H^2 - 17 H - A = 0               (H = 105.7 um for A = 16,072 um²)

The height is rounded up to a multiple of eight rows of 0.27 um, which gives
392 rows or 105.84 um, and the width is A / H on the 0.054 um site grid. The
multiple of eight rows makes the outline height an odd multiple of 24 nm, which
keeps the pins of a mirrored slice on track (section 9.6). The slice must also
hold two rows of 42.0 um macros with their 3 um keep-outs and a few rows
between them, which needs at least 94 um.

Inside the master slice the eight macros stand in two rows of four on the west
side, away from the spine, flush with the core's west, south and north edges.
Ways 0 and 1 stand in the south row and ways 2 and 3 in the north row. West to
east a row holds the data macro of one way, a pin channel, the two tag macros,
a pin channel and the data macro of the other way, so that the pins of each
way's pair face one channel. The north row is the south row mirrored in y
(R180, MX, R180, MX). Each macro's clock pin lies at its north end, so the
mirror turns the north row's clock pins toward the rows between the macro
rows, where their buffers stand beside them. The north row stands half an
M4 pitch (24 nm) off the 48 nm grid, which keeps its mirrored pins on
track. The macros carry a 3 um keep-out, and the 6 um pin
channels hold no rows. A macro row is about 63 um wide. The logic fills the
east part of about 84 x 106 um next to the spine and the 16 um of rows between
the two macro rows. Its cells take about 43% of the rows outside the macros and
their keep-outs, which leaves room for timing repair, hold buffers at the macro
pins and the clock tree.

9.3 Spine width
---------------

The spine must carry the keep-out with its halo and, beside it, all signals
that run north-south past it. The keep-out lies just north of the die centre.
The slices' lookup pins lie nearest the centre line, and their walker pins
nearest their die edge. The signals that pass the keep-out are therefore
the lookup, response and invalidate buses of the two north slices, which come
from the south station, and the miss and fill buses of the two south slices,
which go to the north station. They are counted below from the slice ports.

.. list-table::
   :header-rows: 1
   :widths: 36 16 22 14

   * - Slice port group
     - Signals per slice
     - Passing for
     - Signals passing
   * - Lookup (``lkp_*`` without the credit)
     - 51
     - north slices
     - 102
   * - Response (``rsp_*`` without the credit)
     - 62
     - north slices
     - 124
   * - Invalidate and done (``inval_*``)
     - 18
     - north slices
     - 36
   * - Lookup and response credits
     - 3
     - north slices
     - 6
   * - Miss (``miss_*`` without the credit)
     - 42
     - south slices
     - 84
   * - Fill (``fill_*``)
     - 45
     - south slices
     - 90
   * - Miss credit
     - 1
     - south slices
     - 2
   * - Sum of these groups
     - 222
     -
     - 444
   * - Reset of the north slices, configuration, error and scan of the south
       slices
     - 1 or 16
     -
     - 34
   * - Counted from the slice ports
     -
     -
     - 478

The spine is sized for 600 signals, the figure that the Hazel-ATC requirements
give under Budgets. The 122 above the count are held for the top's own traffic
between its stations (status reads of the table and counters by ``apb_regs``),
whose width depends on the RTL, and for growth. Half pass on each side of the
keep-out. They are routed on the vertical layers M5 (48 nm pitch) and M7 (64 nm
pitch), which give 36.5 tracks per um together. Half of these tracks are
counted as usable, the rest being held for the spine's power straps, the cells
of the pipeline stations and detours. M3 is left to the stations' cells, and M7
over the keep-out is kept in reserve.

.. list-table::
   :header-rows: 1
   :widths: 52 20

   * - Quantity
     - Value
   * - Keep-out width
     - 20 um
   * - Halo, 2 um on each side
     - 4 um
   * - Usable tracks, 0.5 x (1/0.048 + 1/0.064)
     - 18.2 per um
   * - Side channel, 300 signals / 18.2 per um
     - 16.5 um
   * - Spine width, 24 + 2 x 16.5
     - 57 um

The slice outline of section 9.2 is shaped for a spine of 50 um, the plan's
figure. The top floorplan gives the spine what is left of a 1.6:1 die after the
slices and its edge margins, and never less than 50 um. With the slice outline
above that is about 65.7 um (section 9.4), more than the 57 um needed here.

9.4 Die outline
---------------

The top floorplan sets the channel between the slices of a pair and the margins
at the die edges, and gives the spine the rest of a die 1.6 times as wide as
high, rounded to 0.432 um (a common multiple of the site and the M5 pitch). The
slice outline of the placement run gives the figures below. They are
estimates, because the top has so far been floorplanned only with a
placeholder slice abstract.

.. list-table::
   :header-rows: 1
   :widths: 56 20

   * - Quantity
     - Value
   * - Slice outline, W x H
     - 151.68 x 106.92 um
   * - Channel between north and south slices, c
     - 8.64 um
   * - Margin at the north and south die edges
     - 5.40 um
   * - Margin at the east and west die edges
     - 2.16 um
   * - Die height, 2 H + c + 2 x 5.40
     - 233.28 um
   * - Spine, 1.6 x die height - 2 (W + 2.16), rounded
     - 65.66 um
   * - Die width, 2 (W + 2.16) + spine, on the site grid
     - 373.36 um
   * - Aspect ratio
     - 1.60
   * - Die area
     - about 87,100 um²

Without the top's margins, with the 50 um spine and the 10 um channel that the
slice is shaped for, the die would be about 353 x 224 um. The north and south
margins keep the slices clear of the port pins and the edge straps, and they
widen the spine in turn.

The first top floorplan was made with a placeholder slice abstract. It gave a
die of 338.7 x 211.7 um (1.600) with channels of 8.6 um and a spine of
78.6 um. These figures rest on the placeholder abstract and are estimates.

The placement of each part with the real slice outline is listed below, with
the origin at the die's south-west corner and before the slices are moved onto
the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40

   * - Part
     - Orientation
     - Lower-left to upper-right (um)
   * - North-west slice (master)
     - R0
     - (2.16, 120.96) to (153.84, 227.88)
   * - South-west slice
     - MX
     - (2.16, 5.40) to (153.84, 112.32)
   * - North-east slice
     - MY
     - (219.52, 120.96) to (371.20, 227.88)
   * - South-east slice
     - R180
     - (219.52, 5.40) to (371.20, 112.32)
   * - Spine
     -
     - (153.84, 0) to (219.52, 233.28)
   * - Keep-out
     -
     - (176.68, 118.64) to (196.68, 142.64)
   * - Keep-out with halo
     -
     - (174.68, 116.64) to (198.68, 144.64)

9.5 Keep-out and stations
-------------------------

The thermal and process monitor needs a 20 x 24 um keep-out on the spine centre
line with its south edge 2 um north of the die centre. It has no cells and no
routing on M1 to M5, and no cell is placed in its 2 um halo. The south station
fills the spine from the south die edge to the halo and holds ``dma_port``,
``req_router``, ``rsp_merge``, ``tdisp_table``, ``inflight_ctr`` and
``inval_ctrl``. The north station fills the spine from the halo to the north
die edge and holds ``walk_arb``, ``apb_regs`` and the scan ports. Pipeline
stations for the passing signals stand in the side channels beside the
keep-out when placement calls for them. The top's cells take 5,818 um² in the
trial synthesis, before the scan flip-flops are swapped in, which made the
slice's cells about 9% larger. The spine of section 9.4 holds about
13,600 um² of rows outside the keep-out and its halo, so the top's cells fill
about 47% of it after the swap, an estimate until the top is placed.

9.6 Pins
--------

The top's pins are placed as follows. The DMA request, response and completion
ports, ``clk`` and ``rst_n`` (241 pins) lie on the south edge within the
spine's width. The walker ports, APB and scan (225 pins) lie on the north edge
within the spine's width. The TDISP port (78 pins) lies on the west edge in the
channel between the two west slices. The south and north pins stand every
four M5 tracks (0.192 um). At that pitch the 78 TDISP pins would take about
15 um, more than the channel's 8.6 um, so the west pins stand every two M4
tracks (0.096 um). In revision 1 the TDISP port had 20 pins, every four M4
tracks.

Slice pins use only the spine-facing edge, on M4 only, in one order for all
four placements. M4 and M6 tracks cannot both stay on their grids when a slice
is mirrored in y, so M6 carries no slice pins. The order runs from the slice's
inner end, next to the die's horizontal centre line, outward. The lookup
request and response buses come first, then clock and reset, invalidate and
configuration, scan, and last the miss and fill buses. Mirroring thus keeps
each slice's lookup pins nearest the centre line and its walker pins nearest
its die edge. The 240 pins stand in five groups on the 106.92 um edge, 2 um
clear of each corner, every eight M4 tracks (0.384 um) and with 16 tracks
between groups. The order itself is given in the Hazel-ATC integration notes,
section 9.

A pin on a slice track lies on a top track in all four placements when the
slices' edges are chosen as follows. The slice's pins lie on its M4 tracks at
12 nm plus a multiple of 48 nm, and its height is an odd multiple of 24 nm. In
y, every slice therefore has its lower edge on a multiple of 48 nm, mirrored or
not. In x, for the M7 supply pins, the R0 and MX slices have their left edge on
a multiple of 64 nm, and the MY and R180 slices have their right edge 32 nm
above a multiple of 64 nm.

9.7 Routing layers and power grid
---------------------------------

Slices route signals up to M6 and the top up to M7. M8 and M9 carry only
power. Each slice has its own grid with M1 and M2 rails, M5 straps 0.12 um
wide and M6 straps 0.288 um wide at a pitch of 4.32 um, and its supply pins on
M7 straps 0.544 um wide, a VDD and VSS pair every 5.4 um. The top adds M8
straps 1.0 um wide, a pair every 5.4 um, and M9 straps 1.6 um wide, a pair
every 21.6 um, across the die, and its own M1 to M7 grid in the spine, with a
hole below M6 at the keep-out. The macros block M1 to M4, so the slice routes
over them on M5 and M6. In the north macro row of each slice the macros are
mirrored in y, so that their clock pins face the rows between the macro rows
(section 9.2). The pitches follow from the drop budget of section 10.3.

9.8 Clock tree
--------------

The core clock enters at the south centre. The slices' clock pins lie about
47 um from each slice's inner end, so that mirroring puts the two north pins
and the two south pins at the same distance from a root on the die's centre
line just south of the keep-out. A buffer beside the clock port drives a trunk
up the spine, through a repeater halfway, to four launch buffers at that root,
and each launch buffer drives a wire of its own to a buffer beside one slice
clock pin. The slice pins are held out of the tree builder's run and joined to
this trunk afterwards.

The tree builder clocks the spine's registers, the clock gates and the APB
registers. It groups the clock gates, which it takes as macro sinks, at most
eight together within 40 um, as it groups the registers, and its buffer
characterization stops at the constraints' clock slew limit below. It leaves
its two roots (the gates' tree and the registers' tree) on the clock port's
net, about 77 um apart and up to 107 um from the port. A feed of two
``BUFx16f`` drives them: one beside the port, and one at the roots' centre.

The tree builder's own nets are then mended for slew against the sign-off's
60 ps at TT, not against the constraints' 85 ps at SS. At the far end of a
wire SS reads only 1.07 to 1.17 times TT, and the routed layout reads a clock
pin up to 1.45 times this stage's placement estimate (top run L), so a clock
net is mended where an input pin reads over 45 ps at SS on the estimate
(60 ps x 1.07 / 1.45 = 44 ps). In top run L, whose tree met 85 ps on the
estimate, six nets read 65 to 103 ps at SS routed: the leaf nets of clock
gates in two groups 65 um either side of their buffer, and branch nets that
drive 10 to 16 leaf buffers over 40 to 70 um, most on ``BUFx8`` drivers.

A buffer that drives such a net first becomes a ``BUFx16f``. A ``BUFx16f``
still over the limit is cloned: a second ``BUFx16f`` beside it, on the same
input net, takes the half of the loads beyond their median along the longer
side of their box. A clone adds no stage, so both halves keep the driver's
insertion delay, where a repeater would delay its half by a stage and leave
the balance below to even it out. The delay chain's stages are only resized,
since the chain is trimmed from its end; the slice trunk, whose four wires
match by symmetry, and the clock gates' own output nets are left alone. A
net whose driver's input is itself over the limit waits for the nets ahead of
it. The repair runs in up to four rounds, each on a fresh estimate, before the
balance and again after each change of the delay chain.

A slice's registers see the trunk plus the slice's own insertion delay, as its
timing view reports it (the mean clock arrival of the slice's registers from
its clk pin). Each register of the spine is then brought to the slices'
registers in two steps, measured as its arrival less the slices' mean, averaged
over the slow and the fast corner:

1. A chain of buffers goes in between the clock port and the spine's tree, or
   on the trunk at the root if the spine is the later one, until 98% of the
   spine's registers are no more than 8 ps after their aim.
2. Each tree leaf whose registers are still more than 8 ps before their aim
   gets buffers of its own ahead of its driver, one for each stage delay of
   the gap, in up to four rounds.

The aim is 25 ps before the slices' registers, the shift that routing brings
to this tree. Balanced at an aim of 16 ps and routed (top trial Q), the
spine's boundary registers stood, read flat on the joined parasitics, between
0.1 ps before and 33.4 ps after their copy's mean at SS, over the 30-ps
target, and between 10.6 ps before and 13.3 ps after it at FF. The midpoints of
the two windows, 16.7 and 1.4 ps, are 9 ps late on their average, which is the
quantity the balance sets, so the aim is 9 ps more. On global-route
parasitics the same tree had read 11.8 ps before to 19.3 ps after at SS and
15.7 ps before to 8.9 ps after at FF: global routing times the slices by their
globally routed view, whose clock the routed slice beats by about 15 ps at SS,
and this tree's own delay changed less from global to detailed routing than run
L's. The earlier tree, mended at 85 ps and aimed at 22 ps, had its boundary
registers 16.2 ps before to 10.8 ps after at SS and 27.5 to 0.3 ps before at FF,
routed (top run M). With the aim of 25 ps, routed in a whole run (top run S),
they stood between 16.9 ps before and 10.2 ps after at SS and between 18.4 ps
before and 0.6 ps after at FF, midpoints 3.4 and 8.9 ps early. The balance is taken over both corners because the added
buffers shrink more from SS to FF than the slice's tree, whose delay is partly
wire. With the spine balanced at SS alone, it would come about 20 ps early at
FF. The stage writes each slice copy's registers against every spine register
that exchanges data with it, by station and unit, in ``4_cts.balance.rpt``.
The global routing stage writes the same table on global-route parasitics,
each register against its own copy's mean as the own skew check reads it, in
``5_grt.balance.rpt``, and the clock nets with the highest input pin slew in
``5_grt.clock_slew.rpt``. Against the routed layout read flat, global routing
read the clock slew within about 10% in top run L and trial Q, and the
boundary offsets 2 to 4 ps early in run L but 14 ps early at SS and 4 ps at FF
in trial Q, whose slices it times by their globally routed view.
The APB clock enters on the north edge and clocks only ``apb_regs``.

Inside a slice, the eight SRAM clock pins (25 fF each) are also held out of the
tree builder's run. Each gets a buffer of its own beside the pin, fed from the
input of the nearest leaf buffer, so that the extra stage stands in for the
leaf stage that it skips.

Clock slew is limited on every clock path to 85 ps, set in the constraints of
both modes. The sign-off's clock slew limit is 60 ps at the typical corner, and
the slow corner is the one the tree is built for. The kit's ``BUFx12f`` rise
transition is 1.46 times slower at SS than at TT at equal load and input slew
(102.6 ps against 70.2 ps at an input slew of 5 ps and a load of 92.2 fF), so
60 ps at TT is about 87 ps at SS, and the limit is set a little below that.

That ratio holds for a cell's own transition, not for the slew at the far end
of a wire. On the clock pins over 60 ps at TT in top run J and slice run H,
SS read only 1.07 to 1.17 times TT, and the trees, built on placement
estimates, met 85 ps there while the routed layout read those pins 1.12 to
1.33 times higher: top run J's worst was 105.2 ps at SS and 98.2 ps at TT at
``clkbuf_leaf_6_clk/A``, slice run H's 64.9 ps at TT at ``clkbuf_leaf_2_clk/A``.
The routed-database ECO of both levels therefore mends every clock net with
an input pin over 64 ps at SS on the extracted parasitics (60 ps times 1.07).
Where the net's loads, taken along the longer side of their box, stand in two
groups more than 20 um apart, each group whose centre lies more than 30 um
from the driver gets a ``BUFx12f`` repeater at that centre. In top run J one
leaf buffer drove four clock gates 65 um north of it and four 65 um south,
and the net ahead of it six leaf buffers beside its driver and that one
62 um south. Otherwise the driver takes a ``BUFx16f``: in slice run H a
``BUFx8`` drove eight leaf buffers within 41 um. Where the driver is a
``BUFx16f`` already, the half of the loads farthest from it gets a repeater
at their centre, if that lies more than 30 um away (top run J: ten loads
over 45 um, with one of the tree builder's dummy loads beside the driver). A
clock gate's own output net is left to its tree. The constraints' limit of
85 ps is unchanged.

At the top the repair is off unless ``TOP_ECO_CLOCK_SLEW=1`` is set. In top
run K's first ECO attempt it placed four repeaters and two ``BUFx16f``
drivers, and the detailed route left 8 violations after 64 iterations (M2
and M3 shorts, two of them with VDD, near the new cells, and two V4 cut
spacings on ``clknet_leaf_6_clk``). A trial on run K's routed database came
to the same 8; the second route of the 10 nets that the router named, with
their wires taken off, began at 116 violations, and the trial was stopped
there, out of memory beside a whole run (run record Closure, second pass,
section 16). The top's clock nets are mended at the tree stage instead, as
above; routed from run L's placement (top trial Q, section 18.3 of that record)
the top's own worst clock pin read 61.1 ps at SS and 57.8 ps at TT, and in
the whole run of commit 1508f1b (top run S) every pin of the top's own tree
read under 60 ps at SS and at most 49.2 ps at TT.

10 Budgets
==========

10.1 Port budgets at the top
----------------------------

The port budgets at the top are the specification's. They are given as input
and output delays and count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 50 16 20

   * - Ports
     - Modes
     - Input and output delay
   * - DMA request, response and completion
     - ``func``
     - 350 ps
   * - TDISP
     - ``func``
     - 450 ps
   * - Walker request and fill
     - ``func``
     - 550 ps
   * - APB
     - ``func`` and ``shift``
     - 4.5 ns
   * - Every other port
     - ``func``
     - 350 ps
   * - Every other port
     - ``shift``
     - 4.0 ns

Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Minimum
delays are 0 ps. Crossings and asynchronous inputs are bounded at 1.0 ns.

10.2 Slice port budgets
-----------------------

The slice is closed standalone against budgets derived from the spine's flight
times. Each boundary path runs between a register in a spine station and a
register in the slice within one cycle. The budget is the spine's share of that
cycle, given as the input or output delay at the slice's port and counted from
the mean clock arrival at the slice's registers. It is derived as follows::

    flight = 60 ps + 1.0 ps per um of route        (slow corner)
    budget = flight + 250 ps, rounded up to 50 ps

The 60 ps are the clock-to-output delay of the spine register (52 ps) and one
inverter (9 ps). The 250 ps allow 50 ps for clock skew between spine and slice,
100 ps for fan-out and repeaters and 100 ps for detours around the keep-out.
The route is the length from the slice pins of the farthest placement to the
spine station. The budgets below stand in the slice's sign-off configuration
and in its constraints, and they are not locked. The time left in the slice is
the period less the budget and the 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 12 14 14

   * - Slice ports
     - Spine end
     - Route (um)
     - Flight (ps)
     - Budget, in and out (ps)
     - Left in the slice (ps)
   * - ``lkp_*``, ``lkp_credit``, ``rsp_*``, ``rsp_credit``, ``inval_*``,
       ``inval_done_*``, ``rst_n``
     - south station
     - 80
     - 140
     - 400
     - 570
   * - ``cfg_inject``, ``err_*``
     - north station
     - 120
     - 180
     - 450
     - 520
   * - ``miss_*``, ``miss_credit``, ``fill_*``
     - north station
     - 170
     - 230
     - 500
     - 470
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - top ports
     - 170
     - 350 + 170
     - 550
     - 420
   * - Every port, in ``shift``
     -
     -
     - 4,000 + route
     - 4,500
     - 5,470

The scan ports run straight to the top's own scan ports, so their flight is
the top's budget of 350 ps for those ports in ``func`` plus 170 ps of route,
and their budget is that sum rounded up. In ``shift`` every port takes the
top's shift budget of 4.0 ns plus 0.5 ns for the longest route. Each slice
input is driven by ``BUFx4_ASAP7_75t_R``. Each slice output is loaded with the
top's wire and input pins on it, the largest of its group in top run F's
routed layout rounded up to 5 fF, so that the slice sizes its drivers for
the top's wire. The loads are 30 fF on the south station's outputs (up to
27.6 fF measured), 25 fF on ``err_*`` (24.9 fF), 25 fF on ``miss_*``
(20.1 fF) and 20 fF on ``scan_out`` (19.6 fF). ``scan_en`` is held at 0 by
case analysis in ``func``.

The minimum input delay is 0 ps, so the spine holds each slice input until
the mean clock arrival at the slice's registers. The minimum output delay is
-45 ps in both modes, so the slice holds each output for 45 ps after that
arrival, at every corner. The spine's capture registers need that time at SS.
In top run H their clock came up to 8.4 ps after the mean of the copy that
they read, and their hold time and the 5% late derate on their clock path
added about 29 ps, so the worst crossings (``u_slice3/scan_out[3]`` and
``u_slice1/inval_done_iface[0]``) needed 37.2 ps. The budget leaves 7.8 ps
above that. With a minimum of 0 ps, 300 crossings at SS needed more than the
budget gave.

The slice's own timing counts the output from the register nearest the
mean, whose clock carries the same derate as the launch. Timed with the
top's largest wire on each output, it met the 45 ps with at least 19.1 ps to
spare at FF (slice run H), yet flat timing of top run J, with the top's real
wire, put ``u_slice2/miss_entry[2]`` 4.5 ps before the budget's minimum: a
smaller load switches the output buffer sooner. Hold is therefore timed at
the least load that the top gives an output, 0.5 fF (the smallest in top
run J's routed layout was 0.82 fF, on ``u_slice2/lkp_credit``), given to
every output as its minimum load. Timed so on slice run H's final layout,
79 outputs came up to 13.2 ps short at FF, which the slice's hold repair now
mends. The flat run checks the spine's side against the budget and the sum
of both sides against the hold requirement.

The flights are estimates until the first placed top gives extracted
parasitics. The flat run across both levels and all four placements checks
each boundary path against the sum of both sides.

The top's flow holds the spine's side of every boundary path to these
budgets. A slice's timing view carries the slice's own delay at each port,
so a repair that reads only the views sees the time that a slice leaves
over and never the budget. In global placement, placement repair, clock
tree repair, global-route repair and the routed-database ECO the flow
therefore assigns each view arc of the four copies the slice's whole share
of the cycle for setup. The
clock-to-output arc of an output becomes the period less the budget and the
30 ps of setup uncertainty, counted from the mean clock arrival at the
slice's registers, and the setup of an input the same share counted back
from that arrival. With ideal clocks the mean arrival is the clock edge.
Once the tree is built it is the midpoint of the early and late arrival at
the slice's clk pin plus the view's insertion delay. From the tree on, an
input's hold check becomes that mean arrival, so the spine holds each input
until then, as its minimum input delay of 0 ps says. In top run H six
inputs of ``u_slice2`` changed up to 3.1 ps earlier at FF, where the views'
own arcs had been met. From the tree on, an output's early
clock-to-output arc becomes the slice's hold budget: the early clock arrival
at the register that the minimum output delay counts from, which the view's
session writes for each corner, plus the 45 ps and the 8 ps of hold
uncertainty, with no early derate at the top. The views' own arcs are the
slice's late path, which the top's timer also used for hold: in top run J it
read ``u_slice2/miss_entry[2]`` at FF 39 ps later than flat timing did, and
the top read +33.7 ps of hold on a path that missed by 5.0 ps flat. The
spine's capture registers are so held to the budget's minimum in the top's
own repair. The assigned arcs are a setting of the flow's sessions and are
not written with the database, so the sign-off constraints and the views
are unchanged.

Under ideal clocks the timer takes a view's ``max_clock_tree_path`` off each
clock-to-output arc. The placed view is written with an ideal clock and has
no insertion in its arcs, yet it gives that path as 555.3 ps at the slow
corner (slice run D), so without the assigned arcs every slice output
reaches the placed top about 555 ps early. The assigned arc adds the path back.

In ``func`` the crossings of the scan inputs end at the scan flops' SI pins.
The flop's Liberty gives SI a setup check only while SE is 1 (two arcs, one
for each value of D), and beside them one arc without a condition whose
tables are the larger of the two. With ``scan_en`` held at 0 the timer
disables the two conditioned arcs and checks the other, so these crossings
are timed in ``func`` although SI is not captured there. In ``shift`` they
are held to 4.5 ns.


In the slice flow's placement run the slice meets these budgets with a worst
slack of +2.2 ps and no failing endpoint after placement repair, with ideal
clocks at the slow corner and the 5% derates. At global placement, before
repair, the worst slack was -162 ps. Both figures rest on the typical-only
SRAM Liberty and are estimates.

10.3 Static IR drop
-------------------

Static IR drop is at most 2% per rail in total. The drops of the two levels
add, so the limit is shared as 1.0% inside a slice, from its M7 supply pins to
its cells and macros, and 1.0% at the top, from its M9 straps to the slice pins
and the spine's cells. At the typical supply of 0.70 V each share is 7 mV. The
analysis takes 4.0 mW per 256x64 macro and 2.5 mW per 256x34 macro, which is
26 mW of macro power per slice. Logic power comes from the workload run.

The top is fed at its M9 straps, which are its supply pins and stand for the
bump array above the block. The sign-off analysis feeds each net over its pins
on their highest layer, so the drop at the top is counted from the M9 straps.
A package with fewer feed points gives more drop, and the integration notes
state the drop from the M9 pins.

Each slice copy draws 56.75 mW in its own sign-off run, or 81.1 mA on each
rail at 0.70 V. The top's analysis attaches this current to the copy's M7 pin
straps at the copy's middle row, so the current runs along each strap to the
nearest M8 strap of its net on either side. The resistances below are those
of the sign-off analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Layer or via
     - Resistance
   * - M7, M8 and M9
     - 0.401 ohm per square
   * - V7 (M7 to M8)
     - 8.2 ohm per cut
   * - V8 (M8 to M9)
     - 6.3 ohm per cut

M7 is no wider than 0.544 um, which is 0.737 ohm per um. A slice 151.68 um wide
with a strap pair every 5.4 um carries 28 straps on each rail, so each strap
takes I = 81.1 / 28 = 2.9 mA. With an M8 strap of each net every P um, the
worst point of an M7 strap lies P / 2 from the nearest M8 strap on either side,
and half of its current flows each way::

    drop(M7) = (I / 2) x (P / 2) x 0.737 ohm/um

The first full pass had a strap pair every 10.8 um on M7 (I = 5.8 mA) and
every 21.6 um on M8, which gives 23 mV by this formula. Its sign-off run
measured 25.8 mV (3.69%), so the formula accounts for nearly all of that drop.
The grid of section 9.7 gives the budget below, for the worst slice point.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Part of the path at the top
     - Basis
     - Drop (mV)
   * - M7 strap to the nearest M8 strap
     - I = 2.9 mA, P = 5.4 um
     - 2.9
   * - V7 at a crossing
     - 0.544 x 1.0 um crossing, 1.45 mA
     - under 0.3
   * - M8 strap to the nearest M9 strap
     - 4.1 mA per strap over 151.7 um, M9 pair every 21.6 um, 1.0 um wide
     - 0.6
   * - V8 at a crossing
     - 1.0 x 1.6 um crossing, 0.6 mA
     - under 0.1
   * - Total at the top
     -
     - 3.9 (0.56%)

The grid is judged on its floorplan before placement by ``make
top-ir-estimate``, which gives each copy its 56.75 mW at its own pins and
feeds the grid at its M9 pins. On the first full pass's grid it read 3.41% on
VDD and 3.61% on VSS, against the sign-off's 3.48% and 3.69%. On the grid of
section 9.7 it reads 4.8 mV (0.69%) on VDD and 4.9 mV (0.70%) on VSS, at the
copies whose middle row lies farthest from an M8 strap of its net, which is
1 mV more than the budget above. A current spread along the M7 straps, as
the slice draws it, gives less than 0.1 mV on M7. Inside the slice the first full pass measured 7.2 mV
(1.04%) at three SRAM clock buffers that stood together at the end of the
top rows, where the north macro row's clock pins faced the core's north
edge, and no more than 1.5 mV at 999 of every 1,000 cells. The macros'
own supply pins read 3.9 mV. With the north row mirrored, each SRAM clock
buffer stands beside its pin in the rows between the macro rows, and the
slice's budget is the macros' 3.9 mV (0.56%). The sum over both levels is
then about 1.3% against the limit of 2%.

10.4 Clock skew
---------------

The skew targets below hold at both corners. Those across the slice boundary
are measured flat on the extracted parasitics of the final layout, the top's
and each copy's joined into one network, as flat timing reads them.

.. list-table::
   :header-rows: 1
   :widths: 60 24

   * - Registers
     - Target
   * - Registers on port paths of each level, against their mean clock
       arrival
     - 30 ps
   * - The four slice clock pins, against each other
     - 10 ps
   * - Each slice copy's registers (their mean) against the spine's registers
       (their mean)
     - 30 ps
   * - Each spine register that exchanges data with a slice copy, against
       the mean of that copy's registers
     - 30 ps
   * - APB registers on port paths, against their mean clock arrival
     - 30 ps

A spine register exchanges data with a copy when logic alone joins it to one of
the copy's pins, in either direction. There are about 1,230 such registers for
each copy, most of them in ``rsp_merge`` (south), ``walk_arb`` (north) and the
spine stations.

The routed-database ECO of both levels changes cell flavours for setup and
hold, but never those of flip-flops, latches and clock gates, whose delays are
part of the balanced tree. In top run L it had moved two clock gates to SLVT,
each the endpoint of a failing enable path. One of them clocks 60 registers of
``rsp_merge`` that take data from ``u_slice3``; they came 12 ps sooner at SS,
32.2 ps before that copy's mean, over the 30-ps target. Without the gate
swaps the ECO reached the same setup (+10.0 ps at SS) on run L's routed
database, by 1,119 swaps of other cells against 1,121.

10.5 Other targets
------------------

SLVT cells are at most 35% of the cells at each level. The trial synthesis
gives 7.8% in the slice and 7.1% in the top. The starting slice utilization is
54%, and the plain channels between slices are at most 12 um wide. A hit takes
9 cycles by the pipeline of section 5.2 against the limit of 11, and the
latency run measures 9. Throughput is two lookups per cycle on spread
addresses, and the workload run measures 2.0. The testbench prints them as
``FIGURE hit_latency_cycles`` in the latency run and ``FIGURE
lookups_per_cycle`` in the workload run.

11 Estimates and measured figures
=================================

The figures above that rest on an estimate, a placeholder abstract or the
typical-only SRAM Liberty are listed below, with the run that gave each or
that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Figure
     - Value used here
     - Source
     - Status
   * - Cells per slice
     - 29,103 to 30,134
     - Trial synthesis and the slice flow's placement run
     - Measured
   * - Top cells
     - 36,473 to 37,402
     - Trial synthesis and a synthesis of the current RTL
     - Measured
   * - ``MISS_ENTRIES``
     - 8
     - Trial synthesis
     - Set
   * - Slice outline and utilization
     - 151.68 x 106.92 um, 54.00%
     - The slice flow's placement run
     - Measured
   * - Die outline and spine
     - 373.36 x 233.28 um, 65.66 um
     - Section 9.4, from the slice outline
     - Estimate until the top is floorplanned with the real abstract
   * - First top floorplan
     - 338.7 x 211.7 um, spine 78.6 um
     - Top floorplan with a placeholder slice abstract
     - Estimate, rests on the placeholder abstract
   * - Flight times
     - 140, 180 and 230 ps
     - Section 10.2
     - Estimate until the first placed top with extracted parasitics
   * - Slice slack after placement
     - +2.2 ps, ideal clocks
     - The slice flow's placement run
     - Estimate, rests on the typical-only SRAM Liberty
   * - SRAM read, setup and hold
     - 218, 50 and 50 ps
     - Typical SRAM view
     - Estimate, no slow or fast view exists
   * - Time left for the tag compare in cycle 5
     - about 700 ps
     - Section 5.2
     - Estimate, rests on the typical-only SRAM Liberty
   * - Slice chain lengths
     - 1,295, 1,295, 1,295 and 1,292
     - Slice runs C and E, traced by the floorplan check and the scan shift simulation
     - Measured
   * - Top chain lengths
     - 1,618 for each chain through a slice, 1,617, 1,617, 1,615 and 60
     - Top trial G, traced by the floorplan check on the placed top; top
       run S, traced by the scan shift simulation of its final netlist
     - Measured
   * - Top cells in the spine
     - about 47% of the rows
     - Section 9.5
     - Estimate until the top is placed
   * - Signals between the top's stations
     - within the 122 held in the spine
     - Section 9.3
     - Estimate until the top is placed
   * - Hit latency and throughput
     - 9 cycles, 2.0 lookups per cycle
     - Latency and workload runs of the testbench
     - Measured on the RTL and the netlists
   * - Slack, skew and IR drop of the slice
     - +11.4 ps setup, +0.1 ps hold, 54.0 ps skew, 0.40% drop
     - Sign-off run of slice run K (commit 1508f1b)
     - Measured
   * - Slack and IR drop of the top
     - +10.1 ps setup, +2.6 ps hold at FF in both modes, 0.74% drop; 1.14%
       summed with the slice's
     - Sign-off run of top run S (commit 1508f1b); ``make target-ir``
     - Measured, the slices timed by their Liberty views
   * - Flat timing across both levels
     - +10.1 ps setup at SS, +3.7 ps hold at FF, +18.6 ps at SS; no crossing
       over its budget or under its minimum
     - ``make flat-timing`` on slice run K and top run S, at commit 1508f1b
       (runs D and F at commit eedb844: -18.4 ps hold at SS, 12 crossings
       over budget)
     - Measured on one SPEF that joins both levels, without coupling between them

12 RTL freeze
=============

The RTL is frozen at commit 124d0eb. The first full pass (slice run C and
top run E, each to a routed database, GDS and a sign-off run) called for no
RTL change, and the testbench reaches 100% of the lines and branches at
both levels with one listed exclusion. A later RTL change needs a reason from
a report, a review or a failing test, and is listed here with it. Revision 2
leaves the frozen RTL as it is and changes a copy of it, for the reason given
in section 13.

13 Revision 2
=============

13.1 Changes
------------

Revision 2 changes the in-flight limit and the done report of revision 1, the
design of releases 1.0 and 1.1.

The in-flight limit closes a weakness of the in-flight count. In revision 1 a
routing that took a counter past 4,095 left it at 4,095 and set
``ERR_FLAGS[0]``. The count was then no longer exact, and a later done report
for that interface could come early. A DMA made with a translation of a former
lock could therefore still be in flight after the invalidation was reported
done, which is the case that the epoch and the done report exist to prevent.
In revision 2 no routing takes a counter past 4,095.

The state check refuses a request whose routing could take its interface's
current-epoch count past 4,095. The refused request is answered by the top
with RETRY, is not sent to its slice and is never counted. The rule, its
threshold and the engines' limit of 4,089 requests and DMAs of one interface
and epoch in flight are given in the Hazel-ATC interface specification,
section 5.1.

The done report of revision 1 named one interface per handshake, the lowest
first, and its register loaded only while empty, so one report left every
second cycle at most. The completion port can bring two previous-epoch counts
to zero in a cycle and the response ports two more, so reports could fall
behind the bound of 10 cycles after the old epoch's last completion (interface
specification, section 9). In revision 2 the done report carries one bit per
interface and takes every done interface at once (section 6.4).

The changes seen at the ports and registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Item
     - Revision 1
     - Revision 2
   * - Routing at a count near 4,095
     - Sent and counted, the counter saturating at 4,095
     - Refused with RETRY when it could take the count past 4,095
   * - Engines' limit per interface and epoch
     - 4,095 requests and DMAs in flight
     - 4,089 requests and DMAs in flight
   * - ``ERR_FLAGS[0]``
     - A routing found a counter at its limit
     - A request was refused at the in-flight limit, or a counter saturated
       at its limit
   * - ID register
     - 0x4841_5A01
     - 0x4841_5A02
   * - Done report port
     - ``tdisp_done_iface`` [5:0], one interface per handshake, lowest
       interface number first
     - ``tdisp_done_mask`` [63:0], every interface done in one report
   * - Done reports with ``tdisp_done_ready`` high
     - One every second cycle at most
     - One every cycle
   * - TDISP pins on the west edge
     - 20, every four M4 tracks (0.192 um)
     - 78, every two M4 tracks (0.096 um)

BLOCKED keeps precedence at the state check, and the last check at the
response leaves a RETRY as it is, as it does any status other than OK.
Completions and non-translation handshakes are counted as in revision 1.

13.2 Check at the limit
-----------------------

The rule is computed at the state check in each ``dma_port``, in the cycle
after the request handshake, beside the table verdict. Only counts of 4,092
and above can lead to a refusal, so ``inflight_ctr`` gives each interface's
current-epoch counter to the check as three bits, ``{count >= 4,092,
count[1:0]}``. Each port selects the three bits of the interface that it
checks with a 64-to-1 select. The routings that the counter has not yet taken
are those of the previous cycle, held in both ports' ``route_valid``
registers with their interface. Their epoch is not compared, since a routing
of the former epoch can only be pending when the new current count is 0
(interface specification, section 5.1). Each port also
takes the other port's request of the same cycle when it has the same
interface and is not BLOCKED. The request is refused when the count is at
least 4,092 and its two low bits plus these routings and the other port's
request come to 3 or more.

Each port counts the other port's request whatever the outcome of that
request, so the two checks run in parallel and neither waits for the other.
At the limit both requests of one interface in one cycle can be refused.

The refusal reaches the router only through the held verdict. A request
checked at a count of 4,092 or more is offered to the router one cycle after
its check, when its verdict is registered, so the limit test never lies on
the path from the check to the queues' write enables and clock gates. Without
this, the test of the other port's table verdict, the 64-to-1 select and the
sum added about 140 ps to that path in the synthesized netlist, where the
local answer queue's clock gate enable kept 20 ps at SS before placement. A
request checked below 4,092 is offered in its check cycle as in revision 1.

A refused request takes the local answer path of a BLOCKED one. In revision 1
the response merge gave every local answer the status BLOCKED. In revision 2
one status bit travels with the held verdict and with each entry of the local
answer queue in ``req_router``, and the response merge gives a local answer
RETRY when the bit is set and BLOCKED otherwise. The answer carries PPN 0, the
request's tag and interface, and the epoch read at its check.

13.3 New registers
------------------

The registers that revision 2 adds are listed below. Each register of the
in-flight limit takes the clock of the register that it widens or sits
beside. Each is a scan flip-flop on the chains, as section 8.3 gives.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 34

   * - Register
     - Unit
     - Count
     - Clock
   * - Status bit of the held verdicts ``entry_held`` and ``skid_held``
     - ``dma_port``
     - 2 per port
     - Plain core clock, as the verdicts
   * - Status bit of each entry of the local answer queue
     - ``req_router``
     - 2 per port
     - The entry's own gated clock
   * - Refusal event, set in the cycle after a refusal
     - ``dma_port``
     - 1 per port
     - Plain core clock
   * - Done report register, ``tdisp_done_mask`` [63:0] in place of
       ``tdisp_done_iface`` [5:0]
     - ``inval_ctrl``
     - 58 more
     - A clock gate from synthesis, enabled by the register's load

A queue entry's status bit connected to the nearest leaf of the clock tree
would be written at another entry's pushes, and a RETRY answer could then
leave as BLOCKED. Each bit is therefore kept on its own entry's gated clock.

The two refusal events are registered at the south station and ORed with the
counters' overflow event into ``ERR_FLAGS[0]``. The OR drives the existing net
to ``apb_regs``, so no new signal runs past the keep-out. The 128 counters,
including their saturation, and the gathering of their overflow event are left
as released, because they hold the top's worst setup paths. The saturation
stays as a guard, so a count that passed the limit in any way would still
stick and flag rather than wrap.

13.4 Build
----------

Revision 2 is laid out anew from its RTL by the release's top flow, on the
release's slice. It is not an ECO on release 1.1's database, because the done
port adds 58 pins and the ECO's detailed routing on that database did not
converge (run record Revision 2: in-flight limit ECO on release 1.1). The
release's RTL stays as released, and the RTL and testbench changes are patches
that the build applies to a copy. Revision 2 has its own sign-off
configuration, with the top's limits unchanged.
