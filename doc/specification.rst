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
four slices have walked the interface and no DMA of the old epoch is still in
flight.

The ports, registers and their rules are given in the Hazel-ATC interface
specification. This document gives the design that implements them, with its
floorplan, clocking and budgets.

2 Levels and sizes
==================

The design has two levels. The sizes below are estimates made before the
trial synthesis, which replaces them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 20 22

   * - Level
     - Module
     - Copies
     - Cells (estimate)
     - Macros
   * - Partition
     - ``atc_slice``
     - 4
     - 22,000 each
     - 4 tag, 4 data
   * - Top
     - ``hazel_atc``
     - 1
     - 17,000 of its own
     - the 4 slices
   * - Whole design
     -
     -
     - about 105,000
     - 32 SRAM macros

The sizing parameter is ``MISS_ENTRIES``, the number of miss-tracker entries in
a slice. It is 16 in the plan and may lie between 8 and 24. It is set once,
after the trial synthesis, to the value that brings a slice nearest to 22,000
cells. Hit throughput and hit latency do not depend on it.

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
     - 8 in, 2 and 6 out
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
       takes two issues and two completions in each cycle.
   * - ``inval_ctrl``
     - south
     - Invalidate broadcast to the four slices, done gathering and the done
       report.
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
       as placement calls for them.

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
     - Picks the next SRAM access among fill install, walk step, replay and
       lookup.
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
     - Circular walk over the 256 sets for all pending interfaces.

A pending walk is given at least one slot in every two, ahead of all other
work, and also uses any slot that nothing else needs. Otherwise a fill install
goes first, then a replayed lookup, then a new lookup, which also needs a
response credit of its port. Waiter answers use the response output and no
SRAM slot, and they go ahead of new lookups at that output.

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
     - Response handshake, with the last state and epoch check and the
       in-flight count.

A hit therefore takes 9 cycles from request handshake to response handshake,
against the limit of 11. The two spare cycles are held for spine stations. The
longest flight on the hit path is about 100 um, which takes an estimated
142 ps (section 10.2), so no station is expected on it. The macros change their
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

A transition from CONFIG_LOCKED or RUN to CONFIG_UNLOCKED or to ERROR advances
the interface's 4-bit epoch and sends an invalidate with the interface and its
new epoch to the four slices. A transition into ERROR also blocks the
interface.

Each slice's walker records the set at which the interface joined and reads
every set in turn, one tag read per step. It clears, in ``valid_bits``, the bit
of each way whose interface is pending and whose epoch is not the new one. A
walk step writes no SRAM. An interface is walked when the walker has come round
to its start set. At the invalidate, the tracker entries of that interface with
an older epoch are marked stale, so that their fills install nothing. A later
lookup that still carries the old epoch allocates or joins a stale entry.

The walker takes idle slots first and is guaranteed one slot in two, so the
256 sets take at most 512 cycles and lookups keep at least half of each slice's
slots during a walk. The broadcast, the done pulses and the gathering in
``inval_ctrl`` add a few register stages to that. The invalidation is done when
all four slices have walked the interface and the interface's previous-epoch
in-flight count is zero. The bound of 600 cycles from the transition therefore
leaves about 80 cycles for the broadcast and gathering stages. When the old
epoch's last completion arrives later, the done report follows it within
10 cycles.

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
1.0 ns. Clock gates use the ASAP7 integrated clock gate ``ICGx1_ASAP7_75t_R``
behind the wrapper ``clock_gate``.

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
chains and the top four of its own, about 1,100 flip-flops each at the
estimated size, which gives the top 20 ``scan_in`` and 20 ``scan_out`` ports.
Chain lengths are taken from the scan insertion of the flow.

9 Floorplan
===========

9.1 Arrangement
---------------

The die is a rectangle about 1.6 times as wide as high. A north-south spine
runs down the middle. The slices stand as a mirrored pair on either side, one
north and one south, with a plain channel of at most 12 um between them. The
master slice is the north-west one (R0). The south-west slice is placed MX, the
north-east MY and the south-east R180. The main sizes are derived below from
the plan's estimates. Each derivation is written so that the trial synthesis
counts can be put in and the sizes recomputed.

9.2 Slice outline
-----------------

The slice core area follows from the starting utilization of 54%, counted as
standard-cell plus macro area over the slice core area. The inputs and the
resulting sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 18 36

   * - Quantity
     - Plan estimate
     - Source
   * - Cells per slice, N
     - 22,000
     - Estimate, replaced by the trial synthesis
   * - Mean cell area, a
     - 0.12 um²
     - Estimate, replaced by the trial synthesis
   * - Standard-cell area, N x a
     - 2,640 um²
     - Computed
   * - Macro area, 4 x 375.06 + 4 x 702.24
     - 4,309 um²
     - Macro sizes
   * - Target utilization, U
     - 54%
     - The specification's
   * - Core area, A = (N x a + 4,309) / U
     - 12,869 um²
     - Computed
   * - Height, H (section 9.4)
     - 95 um
     - Computed for a 1.6:1 die
   * - Width, W = A / H, rounded up
     - 136 um
     - Computed
   * - Outline, W x H
     - 136 x 95 um (12,920 um²)
     - Utilization 53.8%

The height is the free choice in this derivation. It is chosen so that the die
comes out at 1.6:1, as shown in section 9.4. The slice must also hold two rows
of 42.0 um macros with their halos, which needs at least 90 um, and 95 um
leaves 2 um above and below the macro rows and 7 um between them. The outline
is snapped to the placement grid (0.054 um) and the row height (0.27 um) when
the floorplan is made.

Inside the master slice the eight macros stand in two rows of four on the side
away from the spine, paired by way, with the tag macro beside the data macro
and their pins facing a shared channel of about 4 um. The macro region is
about 65 um wide (two pairs of 25.65 um, two pin channels, a 2 um gap between
the pairs and 2 um halos). The logic fills the remaining 71 x 95 um next to the
spine. At the estimate its cells occupy about 39% of that region, which leaves
room for the cells that scan insertion, timing repair, hold buffers at the
macro pins and the clock tree add.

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

9.4 Die outline
---------------

The die is built from the slice outline, the spine and the margins listed
below. A 4 um margin between each slice and the die edge holds the 2 um halo
around the slice and a 2 um core margin.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Quantity
     - Value
   * - Slice outline, W x H
     - 136 x 95 um
   * - Spine width, S
     - 57 um
   * - Channel between north and south slices, c
     - 12 um
   * - Margin between slice and die edge, m
     - 4 um
   * - Die width, 2W + S + 2m
     - 337 um
   * - Die height, 2H + c + 2m
     - 210 um
   * - Aspect ratio
     - 1.60
   * - Die area
     - 70,770 um²

Setting the die width to 1.6 times the die height, with W = A / H, gives the
slice height directly::

    k = S - 1.6 c - 1.2 m                      (33 um with the values above)
    H = (k + sqrt(k^2 + 25.6 A)) / 6.4         (95.0 um for A = 12,869 um²)
    W = A / H

When the trial synthesis gives a new core area A, the slice height and width
follow from these lines, and the die from the table above. The channel is set
to its limit of 12 um. It carries the TDISP route from the west edge, and a
narrower channel would need a taller slice for the same aspect ratio.

The placement of each part is listed below, with the origin at the die's
south-west corner and before snapping.

.. list-table::
   :header-rows: 1
   :widths: 30 14 36

   * - Part
     - Orientation
     - Lower-left to upper-right (um)
   * - North-west slice (master)
     - R0
     - (4, 111) to (140, 206)
   * - South-west slice
     - MX
     - (4, 4) to (140, 99)
   * - North-east slice
     - MY
     - (197, 111) to (333, 206)
   * - South-east slice
     - R180
     - (197, 4) to (333, 99)
   * - Spine
     -
     - (140, 0) to (197, 210)
   * - Keep-out
     -
     - (158.5, 107) to (178.5, 131)
   * - Keep-out with halo
     -
     - (156.5, 105) to (180.5, 133)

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
keep-out when placement calls for them. At the estimate the top's cells
(about 2,040 um²) fill about 18% of the spine outside the halo.

9.6 Pins
--------

The top's pins are placed as follows. The DMA request, response and completion
ports, ``clk`` and ``rst_n`` (241 pins) lie on the south edge within the
spine's width. The walker ports, APB and scan (225 pins) lie on the north edge
within the spine's width. The TDISP port (20 pins) lies on the west edge in the
channel between the two west slices.

Slice pins use only the spine-facing edge, on M4 only, in one order for all
four placements. M4 and M6 tracks cannot both stay on their grids when a slice
is mirrored in y, so M6 carries no slice pins. The order runs from the slice's
inner end, next to the die's horizontal centre line, outward. The lookup
request and response buses come first, then clock and reset, invalidate and
configuration, scan, and last the miss and fill buses. Mirroring thus keeps
each slice's lookup pins nearest the centre line and its walker pins nearest
its die edge. The 240 pins on the 95 um edge leave about 0.4 um (eight M4
tracks) per pin. The order itself is given in the Hazel-ATC integration notes,
section 9.

A pin on a slice track lies on a top track in all four placements when the
slices' edges are chosen as follows. In y, the R0 and MY slices have their
lower edge on a multiple of 48 nm, and the MX and R180 slices have their upper
edge 24 nm above a multiple of 48 nm. In x, for the M7 supply pins, the R0 and
MX slices have their left edge on a multiple of 64 nm, and the MY and R180
slices have their right edge 32 nm above a multiple of 64 nm.

9.7 Routing layers and power grid
---------------------------------

Slices route signals up to M6 and the top up to M7. M8 and M9 carry only
power. Each slice has its own grid with M1 and M2 rails and M5 and M6 straps,
and its supply pins on M7 straps. The top adds M8 and M9 across the die and its
own M1 to M6 grid in the spine, with a hole below M6 at the keep-out. The
macros block M1 to M4, so the slice routes over them on M5 and M6.

9.8 Clock tree
--------------

The core clock enters at the south centre and runs up the spine to a root just
south of the keep-out. The slice clock pins lie about 46 um from each slice's
inner end, so that mirroring puts all four at nearly the same distance from
the root (about 82 um to the north slices and 80 um to the south slices). From
the root the tree reaches the four slice clock pins over matched paths, and
the spine's registers are balanced to the slices' insertion delay as their
timing views report it. The APB clock enters on the north edge and clocks only
``apb_regs``.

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
times. Each boundary path runs between a register in the spine and a register
in the slice within one cycle. The part outside the slice is the flight, and
the slice keeps what remains::

    budget       = period - flight - uncertainty - margins
    delay        = flight + margins          (set_input_delay or set_output_delay -max)
    margins      = skew 30 ps + OCV 5% of the flight + design margin 50 ps

For a slice input the flight is the spine register's clock-to-output delay and
the wire and repeaters up to the slice pin. For a slice output it is the wire
and repeaters from the slice pin and the setup time of the spine register. The
skew term is the skew target between spine and slice registers
(section 10.4). The design margin covers detours around the keep-out and the
error of the flight estimates.

The flights are estimates from a static timing calculation at the slow corner
with RVT cells. A ``DFFHQNx1_ASAP7_75t_R`` launches through
``BUFx4_ASAP7_75t_R`` drivers into M5 wire with the kit's resistance and
capacitance (19.3 ohm/um, 0.172 fF/um). The first placed top's extracted
parasitics replace them. Two route lengths cover all placements, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Route
     - Ports and worst placement
     - Length
     - Input flight
     - Output flight
   * - A
     - Lookup, response and invalidate buses, to the north slices
     - 100 um, no repeater
     - 142 ps
     - 53 ps
   * - B
     - Miss and fill buses of the south slices, to the north station
     - 180 um, one repeater at 90 um
     - 230 ps
     - 142 ps

The slice's SDC takes the delays below. Each slice input is driven by
``BUFx4_ASAP7_75t_R``. Each slice output is loaded with 18 fF, the
capacitance of 100 um of M5 wire and a register input. Minimum input and output
delays are 0 ps, and the flat run checks hold across the boundary.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 10 10 14 14

   * - Slice ports
     - Dir
     - Route
     - Flight (ps)
     - Margins (ps)
     - Delay, -max (ps)
     - Left in the slice (ps)
   * - ``lkp_*`` except ``lkp_credit``, ``rsp_credit``, ``inval_valid``,
       ``inval_iface``, ``inval_epoch``, ``rst_n``
     - in
     - A
     - 142
     - 87
     - 230
     - 740
   * - ``rsp_*`` except ``rsp_credit``, ``lkp_credit``,
       ``inval_done_valid``, ``inval_done_iface``
     - out
     - A
     - 53
     - 83
     - 140
     - 830
   * - ``fill_*``, ``miss_credit``, ``cfg_inject``, and in ``func``
       ``scan_in``
     - in
     - B
     - 230
     - 92
     - 330
     - 640
   * - ``miss_*`` except ``miss_credit``, ``err_*``, and in ``func``
       ``scan_out``
     - out
     - B
     - 142
     - 87
     - 230
     - 740
   * - ``scan_in``, ``scan_en`` in ``shift``
     - in
     -
     -
     -
     - 4,000
     - 5,970
   * - ``scan_out`` in ``shift``
     - out
     -
     -
     -
     - 4,000
     - 5,970

Delays are rounded up to 10 ps. ``scan_en`` is held at 0 by case analysis in
``func``. The slice's budgets are not locked. The flat run
across both levels and all four placements checks each boundary path against
the sum of both sides.

10.3 Static IR drop
-------------------

Static IR drop is at most 2% per rail in total. The drops of the two levels
add, so the limit is shared as 1.0% inside a slice, from its M7 supply pins to
its cells and macros, and 1.0% at the top, from its M9 straps to the slice pins
and the spine's cells. At the typical supply of 0.70 V each share is 7 mV. The
analysis takes 4.0 mW per 256x64 macro and 2.5 mW per 256x34 macro, which is
26 mW of macro power per slice. Logic power comes from the workload run. The
top is fed at its M9 straps. The drop at the top depends on that feed model,
and a package with fewer feed points gives more drop.

10.4 Clock skew
---------------

The skew targets below hold at both corners.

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
   * - Spine registers against the slice registers they exchange data with
     - 30 ps
   * - APB registers on port paths, against their mean clock arrival
     - 30 ps

10.5 Other targets
------------------

SLVT cells are at most 35% of the cells at each level. The starting slice
utilization is 54%, and the plain channels between slices are at most 12 um
wide. A hit takes 9 cycles against the limit of 11 (section 5.2). Throughput is
two lookups per cycle on spread addresses. The testbench prints it in the
workload run as ``FIGURE lookups_per_cycle`` and the hit latency in the latency
run as ``FIGURE hit_latency_cycles``.

11 Estimates and the runs that replace them
===========================================

Several figures above are estimates. Each is listed below with the run that
replaces it.

.. list-table::
   :header-rows: 1
   :widths: 40 26 30

   * - Figure
     - Value used here
     - Replaced by
   * - Cells per slice and mean cell area
     - 22,000 and 0.12 um²
     - The trial synthesis
   * - Top cells
     - 17,000
     - The trial synthesis
   * - ``MISS_ENTRIES``
     - 16
     - The trial synthesis
   * - Slice outline and die outline
     - 136 x 95 um, 337 x 210 um
     - Section 9, recomputed from the trial synthesis
   * - Flight times
     - 142, 53, 230 and 142 ps
     - The first placed top, with extracted parasitics
   * - SRAM read, setup and hold
     - 218, 50 and 50 ps, typical view
     - No slow or fast view exists, so these stay estimates
   * - Time left for the tag compare in cycle 5
     - about 700 ps
     - The slice's timing run, which still rests on the typical SRAM view
   * - Signals between the top's stations
     - within the 122 held in the spine
     - The trial synthesis of the top
   * - Chain length
     - about 1,100 flip-flops
     - The scan insertion of the flow
   * - Slack, skew and IR drop at each level
     - Not yet measured
     - The sign-off run of each level and the flat timing run
