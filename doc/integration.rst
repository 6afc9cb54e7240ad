.. ============================================================================
.. integration.rst : notes for placing Hazel-ATC in the chip
.. ============================================================================

===========================
Hazel-ATC integration notes
===========================

1 Block
=======

Hazel-ATC is delivered as one hardened block, ``hazel_atc``, with its four
cache slices (``atc_slice``) placed inside it around a spine of top-level
logic. The chip sees only the block's outline, its pins on three edges and
its M9 supply straps. The ports and registers, and the rules that go with
them, are specified in the Hazel-ATC interface specification. The design is
given in the Hazel-ATC specification.

The delivered layout is that of release 1.1, slice run K and top run S (run
record Closure, section 19), which is signed off: SIGNOFF PASS at both levels
and every own check of that run passed. Its timing, clock, power, drop and
scan figures are given here. The outline, pins, supply straps and slice
placements come from the floorplan scripts, which run S ran unchanged from
top run F, and were read from run F's final databases with
``scripts/doc/pins_by_edge.tcl``. The routes over the keep-out (section 8) and
the clock arrivals of ``apb_clk`` and of ``core_clk`` at TT (section 4) are
run F's, read from its final DEF with ``scripts/doc/keepout_crossings.py`` and
its reports, and were not read again for run S. The figures that follow the
clock tree, the routing or the chain stitching change with the next run, and
the notes say which.

2 Placement and orientation
===========================

2.1 Block
---------

The block is placed in R0, with its south edge toward the DMA engines, its
north edge toward the page-table walker and the APB bus, and its west edge
toward the security manager. Its outline is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Source
   * - Outline, width x height
     - 373.248 x 233.280 um
     - Top runs F and S
   * - Area
     - 87,071 um²
     - Top runs F and S
   * - Aspect ratio
     - 1.60
     - Top runs F and S
   * - Signal layers
     - M1 to M7
     - Flow settings
   * - Supply layers
     - M8 and M9 across the whole outline
     - Flow settings

The block's M8 and M9 straps run across its whole outline and M9 is its top
layer, so the block leaves no layer for chip signals over it. The chip's grid connects to the block's M9 straps
(section 7).

2.2 Slices inside the block
---------------------------

The four slices are copies of one hardened slice, 152.928 x 106.920 um in
slice runs D and K, mirrored so that each slice's pins face the spine. The spine
runs north to south between x = 155.088 and 218.160 um. The placements in top
runs F and S are listed below, with the origin at the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 40

   * - Instance
     - Quadrant
     - Orientation
     - Lower-left to upper-right (um)
   * - ``u_slice0``
     - north-west
     - R0
     - (2.160, 120.960) to (155.088, 227.880)
   * - ``u_slice1``
     - south-west
     - MX
     - (2.160, 5.424) to (155.088, 112.344)
   * - ``u_slice2``
     - north-east
     - MY
     - (218.160, 120.960) to (371.088, 227.880)
   * - ``u_slice3``
     - south-east
     - R180
     - (218.160, 5.424) to (371.088, 112.344)

The channel between the north and south slices of a pair is 8.616 um wide.
The slices are internal to the block, and their pin order (section 11) is
handed over as part of the abstracts.

3 Pins by edge
==============

3.1 Summary
-----------

Every signal pin of the block lies on the south, north or west edge, as
listed below, 544 pins in all (486 in revision 1). The south and north figures
are those of top runs F and S. The west figures are those of revision 2's layout,
read from the floorplan of its top flow, which places the pins for good.
Positions are measured from the block's south-west corner, along x on the
south and north edges and along y on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 24 44

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Ports
   * - South
     - 241
     - M5
     - x = 163.596 to 209.676
     - DMA request, response and completion ports, ``clk`` and ``rst_n``
   * - North
     - 225
     - M5
     - x = 165.132 to 208.140
     - Walker request and fill ports, APB and scan
   * - West
     - 78
     - M4
     - y = 112.956 to 120.348
     - TDISP port
   * - East
     - 0
     -
     -
     -

The south and north pins stand every 0.192 um (four M5 tracks), and the west
pins every 0.096 um (two M4 tracks). The south and north pins lie within the
spine's width. The west pins lie in the channel between the two west slices,
whose edges are at y = 112.344 and 120.960 um. In revision 1 the 20 west pins
stood every 0.192 um (four M4 tracks), from y = 114.828 to 118.476 um in top
run F. Within a bus, bit 0 has the lowest position.

3.2 South edge
--------------

The south edge carries the ports below, west to east, in top runs F and S. ``clk``
lies at x = 186.636 um, 12 nm from the block's vertical centre line.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 24

   * - Positions
     - Pins
     - Count
     - x (um)
   * - 1 to 62
     - ``dma0_rsp_epoch``, ``dma0_rsp_iface``, ``dma0_rsp_ppn``,
       ``dma0_rsp_ready``, ``dma0_rsp_status``, ``dma0_rsp_tag``,
       ``dma0_rsp_valid``
     - 62
     - 163.596 to 175.308
   * - 63 to 108
     - ``dma0_req_iface``, ``dma0_req_ready``, ``dma0_req_tag``,
       ``dma0_req_trusted``, ``dma0_req_valid``, ``dma0_req_vpn``,
       ``dma0_req_write``
     - 46
     - 175.500 to 184.140
   * - 109 to 119
     - ``cpl_valid[0]``, ``cpl_iface0``, ``cpl_epoch0``
     - 11
     - 184.332 to 186.252
   * - 120 to 121
     - ``rst_n``, ``clk``
     - 2
     - 186.444 to 186.636
   * - 122 to 133
     - ``cpl_ready``, ``cpl_valid[1]``, ``cpl_iface1``, ``cpl_epoch1``
     - 12
     - 186.828 to 188.940
   * - 134 to 179
     - ``dma1_req_iface``, ``dma1_req_ready``, ``dma1_req_tag``,
       ``dma1_req_trusted``, ``dma1_req_valid``, ``dma1_req_vpn``,
       ``dma1_req_write``
     - 46
     - 189.132 to 197.772
   * - 180 to 241
     - ``dma1_rsp_epoch``, ``dma1_rsp_iface``, ``dma1_rsp_ppn``,
       ``dma1_rsp_ready``, ``dma1_rsp_status``, ``dma1_rsp_tag``,
       ``dma1_rsp_valid``
     - 62
     - 197.964 to 209.676

3.3 North edge
--------------

The north edge carries the ports below, west to east, in top runs F and S.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 24

   * - Positions
     - Pins
     - Count
     - x (um)
   * - 1 to 45
     - ``walk_req_id``, ``walk_req_iface``, ``walk_req_ready``,
       ``walk_req_trusted``, ``walk_req_valid``, ``walk_req_vpn``,
       ``walk_req_write``
     - 45
     - 165.132 to 173.580
   * - 46 to 93
     - ``walk_fill_fault``, ``walk_fill_id``, ``walk_fill_perm``,
       ``walk_fill_ppn``, ``walk_fill_ready``, ``walk_fill_valid``
     - 48
     - 173.772 to 182.796
   * - 94 to 183
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``pstrb``, ``pprot``, ``prdata``, ``pready``,
       ``pslverr``
     - 90
     - 182.988 to 200.076
   * - 184 to 185
     - ``scan_en``, ``scan_mode``
     - 2
     - 200.268 to 200.460
   * - 186 to 205
     - ``scan_in[0]`` to ``scan_in[19]``
     - 20
     - 200.652 to 204.300
   * - 206 to 225
     - ``scan_out[0]`` to ``scan_out[19]``
     - 20
     - 204.492 to 208.140

3.4 West edge
-------------

The west edge carries the TDISP port, south to north, as listed below in
revision 2's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 24

   * - Positions
     - Pins
     - Count
     - y (um)
   * - 1 to 66
     - ``tdisp_done_mask``, ``tdisp_done_ready``, ``tdisp_done_valid``
     - 66
     - 112.956 to 119.196
   * - 67 to 78
     - ``tdisp_iface``, ``tdisp_ready``, ``tdisp_state``,
       ``tdisp_status``, ``tdisp_valid``
     - 12
     - 119.292 to 120.348

In revision 1 (top run F) positions 1 to 8 held ``tdisp_done_iface``,
``tdisp_done_ready`` and ``tdisp_done_valid`` (y = 114.828 to 116.172 um),
and positions 9 to 20 the request pins (y = 116.364 to 118.476 um).

4 Clocks
========

The block has two clocks, listed below. Both are driven by the chip in the
functional mode and by the tester's shift clock in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 20 30

   * - Port
     - Clock
     - Functional mode
     - Scan shift
     - Source and relation
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - The chip's core clock. It times every port except APB and scan
       chain 19.
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz
     - 100 MHz
     - The chip's APB clock, asynchronous to ``clk``. It times the APB port
       and, in scan shift, chain 19.

The block synchronizes every signal that crosses between the two clocks, so
the chip needs no phase or frequency relation between them. The constraints
take 30 ps of setup and 8 ps of hold uncertainty on both clocks.

Each clock has its own tree inside the block. The chip balances its clock
against the mean arrival at the block's port registers, which is listed
below. For ``core_clk`` at SS and FF it is the mean arrival at the spine's
registers in top run S, as its clock skew check measured it. The other
figures are those of top run F's port registers, which lay within 30.8 ps of
their mean on ``core_clk`` and within 4.8 ps on ``apb_clk``. These figures
follow the clock tree and will change with the next run.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 18

   * - Clock, from its port
     - SS
     - TT
     - FF
   * - ``core_clk``, port registers
     - 372.0 ps
     - 303.2 ps (run F)
     - 228.7 ps
   * - ``apb_clk``, port registers
     - 134.2 ps (run F)
     - 97.2 ps (run F)
     - 77.3 ps (run F)

5 Resets
========

5.1 Reset ports and minimum lengths
-----------------------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through synchronizers
inside the block, so the chip may drive them from any reset controller. The
ready and valid outputs of a domain fall as soon as its reset is asserted,
and no port takes a transfer while the logic behind it is in reset. Each
reset must stay low, with both clocks running, for the times below.

.. list-table::
   :header-rows: 1
   :widths: 16 40 34

   * - Reset
     - Minimum time low
     - Reason
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - Core pipelines and credits, and the bridge's APB half
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - APB half, and the bridge's core half

What each reset does alone and together is specified in the Hazel-ATC
interface specification, section 8.

5.2 Power-up
------------

At power-up the chip's reset controller takes the steps below.

1. Start ``clk`` and ``pclk``, with ``scan_mode`` and ``scan_en`` low and
   both resets low.
2. Hold each reset low for at least its minimum length.
3. Release the resets, in either order. The core's ready outputs other than
   ``tdisp_ready`` rise at the third or fourth rising edge of ``clk`` after
   ``rst_n`` rises, and a transfer is accepted from the first cycle in which
   ready is high.
4. Start APB accesses after ``presetn`` has risen. An access that reaches its
   access phase before the third or fourth rising edge of ``pclk`` after
   ``rst_n`` rises still meets the core in reset and ends with ``pslverr``.

After a core reset every interface is in CONFIG_UNLOCKED with epoch 0 and no
translation is cached, so the security manager sets up its interfaces again.

5.3 Core reset while the chip runs
----------------------------------

Before ``rst_n`` is released, the page-table walker must have cancelled every
walk that the block requested, and the DMA engines must have ended every DMA
made with the block's translations. Neither may report them after the
release, because a late fill would be installed for a new request with the
same ID, and a late completion would be counted against a new epoch 0. The
block cannot detect either. The simplest way to meet the rule is to reset the
walker and the DMA engines with the block and to release ``rst_n`` no earlier
than their resets. When only the block is reset, the reset controller takes
the steps below.

1. Stop the DMA engines from issuing new requests.
2. Assert ``rst_n``. The block's ready and valid outputs fall at once.
3. Cancel the outstanding walks in the walker, and end or drop the
   outstanding DMAs in the engines, without reporting them to the block.
4. Hold ``rst_n`` low for at least its minimum length.
5. Release ``rst_n`` and let the security manager set up its interfaces
   again.

``presetn`` alone resets only the APB port and the bridge. DMA, walker,
completion and TDISP traffic goes on unchanged through it, and no rule binds
the neighbours.

6 Port budgets
==============

The port budgets below are those of the Hazel-ATC specification,
section 10.1. Each is the share of the cycle that the chip's path outside the
block may take, given as the maximum input or output delay. It counts from the
mean clock arrival at the block's port registers (section 4), so the chip
must deliver ``clk`` and ``pclk`` with those insertion delays taken into its
own tree. The minimum input and output delays are 0 ps, so the chip's paths
need no hold margin from the block beyond that clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 22

   * - Ports
     - Mode
     - Clock
     - Input and output delay
   * - ``dma0_*``, ``dma1_*``, ``cpl_*``
     - ``func``
     - ``core_clk``
     - 350 ps
   * - ``tdisp_*``
     - ``func``
     - ``core_clk``
     - 450 ps
   * - ``walk_*``
     - ``func``
     - ``core_clk``
     - 550 ps
   * - APB (``psel`` to ``pslverr``)
     - ``func`` and ``shift``
     - ``apb_clk``
     - 4.5 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``func``
     - ``core_clk``
     - 350 ps
   * - Every other port, with scan chains 0 to 18
     - ``shift``
     - ``core_clk``
     - 4.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``shift``
     - ``apb_clk``
     - 4.0 ns

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and a load of
5 fF on each output. A weaker driver or a larger load takes part of the
block's share. ``rst_n`` and ``presetn`` are asynchronous and have no input
delay. Their assertion is bounded at 1.0 ns inside the block, and their
release is retimed by the synchronizers.

In top run S the block meets every budget in both modes at SS and FF, in the
flat timing of both levels. ``scan_in[19]`` has a port buffer and two kept
buffers (Hazel-ATC specification, section 8.3). The walker port has the largest budget, because the walker
lies across the die. The TDISP inputs end at registers, so no path runs from
the TDISP port to the DMA response ports inside the block.

7 Supplies
==========

7.1 Supply pins
---------------

The block has one supply, VDD and VSS, with its pins on M9. Both are listed
below as they stand in top runs F and S. The straps run north to south over the
block's whole height (y = 1.071 to 232.209 um).

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 12 46

   * - Net
     - Layer
     - Straps
     - Width
     - Strap centres
   * - VDD
     - M9
     - 17
     - 1.6 um
     - x = 10.28 + 21.6 k um, k = 0 to 16
   * - VSS
     - M9
     - 17
     - 1.6 um
     - x = 7.08 + 21.6 k um, k = 0 to 16

Below M9 the block has M8 straps across the die, its own M1 to M7 grid in the
spine and the slices' grids, which have their supply pins on M7. The chip
connects its bump array or its own grid to every M9 strap.

7.2 Current
-----------

The block's power on the testbench's workload, which runs two lookups per
cycle with a completion for every translation, is listed below. It was taken
by the top's sign-off run of top run S at TT (0.70 V) in the functional mode,
and each slice copy counts with the 56.76 mW of slice run K's sign-off run. The
SRAM power within each slice is that of the analysis, 4.0 mW for each
256x64 macro and 2.5 mW for each 256x34 macro. The activity comes from a
simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 44 20 20

   * - Part
     - Power
     - Current on each rail at 0.70 V
   * - Four slice copies
     - 227.0 mW
     - 324 mA
   * - The top's own cells
     - 12.7 mW
     - 18 mA
   * - Whole block
     - 239.7 mW
     - 342 mA

7.3 Static drop from the M9 pins
--------------------------------

The block's static IR drop is limited to 2% per rail, counted from its M9
pins to every cell and macro pin inside it. The drops of the two levels add,
so the limit is shared as 1.0% inside a slice and 1.0% at the top. The
analysis feeds each rail at every one of its 17 M9 straps at 0.70 V, as if
the chip's bumps sat on each strap. A package with fewer feed points over
the block gives more drop, and the chip's analysis then has to be repeated
with the chip's bump map.

The figures of slice run K and top run S are listed below. Each level's
sign-off run gave the drop of its worse rail, and the own check summed both
levels on each rail.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 18

   * - Share
     - VDD
     - VSS
     - Limit
   * - Top, from the M9 pins to the slice pins and the spine's cells
     - 0.736% (5.15 mV) on the worse rail
     -
     - 1.0%
   * - Slice, from its M7 pins to its cells and macros
     - 0.401% (2.8 mV) on the worse rail
     -
     - 1.0%
   * - Whole block, from the M9 pins
     - 1.112%
     - 1.137%
     - 2%

The top's worst points are the slice copies' M7 supply pins, where each
copy's current enters the top's grid. The slice's worst point is a group of
three SRAM clock buffers at the north edge of its core.

8 Monitor keep-out
==================

The chip's thermal and process monitor is placed on the block's spine just
north of its centre, at the hottest point. The block leaves the area below
free for it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Area
     - Lower-left to upper-right (um)
     - Kept free of
   * - Keep-out, 20 x 24 um
     - (176.624, 118.640) to (196.624, 142.640)
     - Cells, and all routing and supply shapes on M1 to M5
   * - Keep-out with its 2 um halo
     - (174.624, 116.640) to (198.624, 144.640)
     - Cells

The keep-out's south edge lies 2 um north of the block's centre
(y = 116.640 um). Over the keep-out the block routes signals on M6 and M7
and carries its supply straps on M6 to M9. In top run F, 77 signal nets
cross it on M6 and 116 on M7, and VDD and VSS each have straps over it on
M6, M7, M8 and M9. The monitor and its own wiring must therefore stay on
M1 to M5 inside the keep-out. The block has no pins for the monitor and
reserves no channel from its edge to the keep-out, so the monitor's
connections to the chip have to be planned with the block's floorplan.

9 Scan
======

9.1 Ports and chains
--------------------

Scan is full scan, with 20 chains. The reset synchronizers and the first
stage of each data synchronizer are the only flip-flops left off the chains.
The scan ports are used as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 70

   * - Port
     - Use
   * - ``scan_mode``
     - High for the whole test. It bypasses the reset synchronizers, so
       ``rst_n`` and ``presetn`` act directly.
   * - ``scan_en``
     - High while shifting. It also drives the test enable of every clock
       gate, so that all clocks run during shift.
   * - ``scan_in[4n+k]``, ``scan_out[4n+k]``
     - Chain ``k`` of slice ``u_slice<n>``, for n and k from 0 to 3, on
       ``clk``.
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - The top's own flip-flops on ``core_clk``, on ``clk``.
   * - ``scan_in[19]``, ``scan_out[19]``
     - The top's flip-flops on ``apb_clk``, on ``pclk``.

``scan_mode`` and ``scan_en`` are held low in functional operation.

9.2 Shift
---------

During shift the tester drives ``clk`` and ``pclk`` from its shift clock at
100 MHz, holds ``scan_mode`` and ``scan_en`` high and holds ``rst_n`` and
``presetn`` high. No chain changes clock, so no chain has a lockup latch,
and the two clocks need no phase relation during shift. The shift-mode
budgets are those of section 6. Capture is not a timed mode of the block.

The scan flip-flop has an inverted output only, so the data inverts at each
flip-flop. A chain of N flip-flops returns at ``scan_out`` the bit shifted in
N cycles earlier, inverted when N is odd. The chain lengths below are those
of top run S, as traced by the scan shift simulation of that run's netlist.
Each of the 16 slice chains continues through flip-flops of the spine to its
``scan_out``. The longest chain sets the shift cycles of a pattern (3,252 in
that simulation). The lengths follow the stitching and change with the next
run.

.. list-table::
   :header-rows: 1
   :widths: 34 20 14 22

   * - Chains
     - Flip-flops each
     - Clock
     - ``scan_out`` against ``scan_in``
   * - 0 to 15, chain c of slice n on ``scan_in[4n+c]``
     - 1,618
     - ``clk``
     - not inverted
   * - 16, 17, 18
     - 1,615 to 1,617
     - ``clk``
     - inverted
   * - 19
     - 60
     - ``pclk``
     - not inverted

The chains hold 30,797 flip-flops in all. Their order and the cells on them
are given by the final netlist, which is handed over with the layout.

10 Rules for the neighbours
===========================

10.1 DMA engines, walker and security manager
---------------------------------------------

The block relies on the behaviour below of the units around it. Each rule is
specified in the Hazel-ATC interface specification, in the section given.

* Every source keeps valid high and its payload stable from the cycle in
  which it raises valid until the handshake (section 3).
* A DMA engine samples a response only at its handshake, because the PPN
  and status may change while ``dmaN_rsp_valid`` is high and
  ``dmaN_rsp_ready`` is low (section 4.7).
* An engine does not make taking its own responses wait for answers on the
  other port (section 11).
* An engine does not reuse a tag on one port while a request with that tag
  is outstanding (section 3).
* An engine requests again after RETRY (section 4.6). RETRY is an ordinary
  answer, also given to a request at the in-flight limit, and the engine
  requests again later.
* An engine reports a completion only for a response that left with OK,
  with the interface and epoch of that response (section 5.2).
* The engines keep at most 4,089 requests and DMAs of one interface and
  epoch in flight (section 5.1), counting a request until its
  non-translation answer and a DMA until its completion. The block's check
  allows for the routings that the counter has not yet taken and for the
  other port's request, so it can refuse from a count of 4,092 on, and the
  counter takes answers and completions one and two cycles late, which costs
  two more.
* An engine that holds a response with ready low across a transition of its
  interface holds back that interface's done report, and the security
  manager sees a relock or an exit from ERROR refused meanwhile
  (section 6.3).
* At each done report handshake, the security manager takes every
  interface whose bit is set in ``tdisp_done_mask``, in no order. A report
  can name several interfaces, and names an interface once even when a
  second invalidation of it finished while the report waited (section 6.3).
  In revision 1 ``tdisp_done_iface`` named one interface per handshake.
* The walker answers each walker request exactly once, with the request's
  ID (section 4.4).
* The walker ends every walk, and the engines every DMA, before ``rst_n`` is
  released, and neither reports them afterwards (section 8.5 and
  section 5.3 of these notes).

10.2 Response stability assertion
---------------------------------

Because the last state check is made at the handshake, a generic valid and
ready checker that expects a stable payload fails on the DMA response ports,
and it must be switched off for ``dmaN_rsp_ppn`` and ``dmaN_rsp_status``. The
module below takes its place. It checks the engine side, which must load the
response only at the handshake, and the block side, which keeps valid, tag,
interface and epoch stable and changes the status only between OK, BLOCKED
and STALE. It is bound once for each response port, with ``engine_load``
connected to the engine's load enable for the response fields.

::

    module hazel_atc_rsp_checks (
      input logic        clk,
      input logic        rst_n,
      input logic        rsp_valid,
      input logic        rsp_ready,
      input logic [7:0]  rsp_tag,
      input logic [35:0] rsp_ppn,
      input logic [5:0]  rsp_iface,
      input logic [3:0]  rsp_epoch,
      input logic [5:0]  rsp_status,
      input logic        engine_load
    );

      localparam logic [5:0] STATUS_OK      = 6'h00;
      localparam logic [5:0] STATUS_BLOCKED = 6'h03;
      localparam logic [5:0] STATUS_STALE   = 6'h04;

      function automatic logic checked_status(input logic [5:0] status);
        checked_status = status == STATUS_OK || status == STATUS_BLOCKED || status == STATUS_STALE;
      endfunction

      // Engine side
      engine_samples_at_handshake : assert property (
        @(posedge clk) disable iff (!rst_n)
          engine_load |-> rsp_valid && rsp_ready);

      // Block side
      held_while_stalled : assert property (
        @(posedge clk) disable iff (!rst_n)
          rsp_valid && !rsp_ready |=> rsp_valid && $stable({rsp_tag, rsp_iface, rsp_epoch}));

      status_change_allowed : assert property (
        @(posedge clk) disable iff (!rst_n)
          rsp_valid && !rsp_ready |=>
            $stable(rsp_status) ||
            (checked_status(rsp_status) && checked_status($past(rsp_status))));

      ppn_zero_unless_ok : assert property (
        @(posedge clk) disable iff (!rst_n)
          rsp_valid && rsp_status != STATUS_OK |-> rsp_ppn == '0);

    endmodule

10.3 Registers
--------------

The APB registers, their offsets, fields, reset values and access rules are
given in the Hazel-ATC interface specification, section 7 (the register map
in section 7.2). The ID register reads 0x4841_5A02 in revision 2 and
0x4841_5A01 in release 1.1. In revision 2, ``ERR_FLAGS[0]`` is set when a
request was refused at the in-flight limit or when a counter saturated at its
limit of 4,095. A refusal shows that the engines went past their limit of
4,089. In release 1.1 the flag was set only when a routing found a counter at
its limit.

11 Slice pin order
==================

The slices are not seen by the chip, but their pin order is part of the
hand-off. Each slice has its 240 pins on its spine-facing edge, on M4, in the
order below. Position 1 is at the slice's inner end, next to the block's
horizontal centre line, and within a bus bit 0 is nearest the inner end. In
slice runs D and K the pins stand every 0.384 um (eight M4 tracks) from 2.028 um to
95.340 um along the 106.920 um edge, with 0.768 um between groups.

.. list-table::
   :header-rows: 1
   :widths: 12 60 10

   * - Positions
     - Pins
     - Count
   * - 1 to 51
     - ``lkp_valid``, ``lkp_port``, ``lkp_tag``, ``lkp_iface``, ``lkp_vpn``,
       ``lkp_epoch``, ``lkp_trusted``, ``lkp_write``, ``lkp_locked``
     - 51
   * - 52
     - ``lkp_credit``
     - 1
   * - 53 to 54
     - ``rsp_credit``
     - 2
   * - 55 to 116
     - ``rsp_valid``, ``rsp_port``, ``rsp_tag``, ``rsp_ppn``, ``rsp_iface``,
       ``rsp_epoch``, ``rsp_status``
     - 62
   * - 117 to 118
     - ``clk``, ``rst_n``
     - 2
   * - 119 to 129
     - ``inval_valid``, ``inval_iface``, ``inval_epoch``
     - 11
   * - 130 to 136
     - ``inval_done_valid``, ``inval_done_iface``
     - 7
   * - 137 to 139
     - ``cfg_inject``
     - 3
   * - 140 to 143
     - ``err_corrected``, ``err_uncorrectable``, ``err_parity``,
       ``err_idle_fill``
     - 4
   * - 144 to 152
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
   * - 153 to 194
     - ``miss_valid``, ``miss_entry``, ``miss_iface``, ``miss_vpn``,
       ``miss_trusted``, ``miss_write``
     - 42
   * - 195
     - ``miss_credit``
     - 1
   * - 196 to 240
     - ``fill_valid``, ``fill_entry``, ``fill_ppn``, ``fill_perm``,
       ``fill_fault``
     - 45

Mirroring keeps this order in all four placements, with the lookup pins
nearest the centre line and the miss and fill pins nearest the slice's die
edge. The slice budgets that go with these pins are given in the Hazel-ATC
specification, section 10.2.

12 Hand-off views
=================

``make handoff`` writes the views below from the final databases, views and
reports of the last run, with a manifest that names each file and its
source. Timing that rests on the SRAMs uses their typical-only Liberty and is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 50

   * - View
     - Levels
     - Content
   * - GDS
     - top, slice
     - The top's layout with the four slices placed, and the slice's
       layout.
   * - LEF
     - top, slice
     - Abstracts with pins, blockages and supply pins.
   * - Liberty
     - top, slice
     - Timing views of the functional mode at SS, TT and FF, each written
       in a session with that corner alone.
   * - Netlist
     - top, slice
     - Gate-level Verilog after scan insertion, with and without supply
       connections.
   * - SPEF
     - top, slice, joined
     - Extracted parasitics of each level, and one file that joins both
       levels across the slice pins.
   * - SDC
     - top, slice
     - Constraints for ``func`` and ``shift``. The slice's carry its port
       budgets.
   * - Budgets and pin order
     - slice
     - The slice budgets and the pin order of section 11.
   * - Flat timing reports
     - both
     - Both levels with all four placements, in both modes at SS and FF.

The top's abstract and timing views are written by the hand-off from the
final database. The figures of sections 2 to 9 were read from the databases
and reports of the runs that section 1 names.
