.. ============================================================================
.. integration.rst : notes for placing Hazel-ATC in the chip
.. ============================================================================

===========================
Hazel-ATC integration notes
===========================

1 Placement in the chip
=======================

Hazel-ATC is delivered as one hardened block, ``hazel_atc``, with its four
slices placed inside it. Its outline is derived in the Hazel-ATC
specification, section 9.4. With the slice outline of the slice's placement
run it is about 373 x 233 um, an estimate until the top is floorplanned with
that slice. Its ports lie on three edges, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Edge
     - Ports
   * - South
     - DMA request, response and completion ports, ``clk`` and ``rst_n``,
       facing the DMA engines.
   * - North
     - Walker request and fill ports, APB and scan.
   * - West
     - TDISP port, facing the security manager.

The block uses M1 to M7 for signals and M8 and M9 for power, so no chip
signal crosses it. The chip's thermal and process monitor is placed in the
block's keep-out on the spine, just north of the block's centre. The block
leaves the keep-out free of cells and of routing on M1 to M5.

2 Clocks
========

The block has two clocks, listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 18 30

   * - Port
     - Clock
     - Functional mode
     - Scan shift mode
     - Relation
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - Drives all ports except APB.
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz
     - 100 MHz
     - Asynchronous to ``clk``. Only the APB port is timed to it.

The block's timing views give the insertion delay from ``clk`` to its port
registers. The chip balances its tree against that delay. The constraints
assume 30 ps of setup uncertainty and 8 ps of hold uncertainty on both clocks.
The block synchronizes each signal that crosses between the clocks, so the
chip needs no relation between them.

3 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asserted asynchronously and released through synchronizers inside the block,
so the chip may drive them from any reset controller. What each reset does
alone and together, and its minimum length, are given in the Hazel-ATC
interface specification, section 8.

The core reset carries a rule for the block's neighbours. Before ``rst_n`` is
released, the page-table walker must have cancelled all walks that the block
requested, and the DMA engines must have ended all DMAs made with the block's
translations. Neither may report them after the release, because a late fill
or completion would be taken for a new one. The simplest way to meet the rule
is to reset the walker and the DMA engines together with the block and to
release ``rst_n`` no earlier than their resets. When only the block is reset,
the chip's reset controller follows the steps below.

1. Stop the DMA engines from issuing new requests.
2. Assert ``rst_n``. The block's ready outputs fall at once.
3. Cancel the outstanding walks in the walker and end or drop the
   outstanding DMAs in the engines, without reporting them to the block.
4. Hold ``rst_n`` low for at least its minimum length.
5. Release ``rst_n`` and let the engines set up their interfaces again.

4 Port timing
=============

The block's port budgets are those of the Hazel-ATC specification,
section 10.1. Each budget is the share of the cycle that the chip's path
outside the block may use, given as an input or output delay. The delays count
from the mean arrival of the clock at the block's port registers, so the chip
must deliver ``clk`` to the block with the insertion delay of the block's
timing view. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and
a load of 5 fF on each output. A weaker driver or a larger load uses up part of
the block's share, and the chip then times that port with the block's Liberty
view.

The walker port has the largest budget, because the walker lies across the
die. The APB budget holds in both modes. The TDISP inputs end at registers, so
no path runs from the TDISP port to the DMA response port inside the
block.

5 Duties of the neighbours
==========================

The block relies on the following behaviour of the units around it. Each rule
is specified in the Hazel-ATC interface specification, in the section given.

* The DMA engines sample a response only at its handshake (section 4.7).
* An engine does not reuse a tag on one port while a request with that tag is
  outstanding (section 3).
* An engine reports a completion only for a response that left with OK, with
  the interface and epoch of that response (section 5.2).
* The engines keep no more requests and DMAs of one interface and epoch in
  flight than the counters hold (section 5.1).
* An engine that holds a response with ready low across a transition of its
  interface holds back that interface's done report, and the security manager
  sees its relock or exit from ERROR refused meanwhile (section 6.3).
* An engine requests again after RETRY (section 4.6).
* The walker answers each walker request once, with the request's ID
  (section 4.4).
* A source keeps valid and its payload stable until the handshake
  (section 3).

6 Response stability assertion
==============================

The PPN and status of a DMA response may change while
``dmaN_rsp_valid`` is high and ``dmaN_rsp_ready`` is low, because the last
state check is made at the handshake. A generic valid and ready checker that
expects a stable payload will therefore fail on these ports, and it must be
switched off for ``dmaN_rsp_ppn`` and ``dmaN_rsp_status``. The module below
takes its place. It checks the engine side, which must load the response only
at the handshake, and the block side, which keeps valid, tag, interface and
epoch stable and changes the status only between OK, BLOCKED and STALE. It is
bound once for each response port, with ``engine_load`` connected to the
engine's load enable for the response fields.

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

7 Scan
======

The block has 20 scan chains, all shifted on ``clk`` at 100 MHz. The ports are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 70

   * - Port
     - Use
   * - ``scan_mode``
     - High for the whole test. The reset synchronizers are bypassed, so
       ``rst_n`` and ``presetn`` act directly.
   * - ``scan_en``
     - High while shifting. It also enables all clock gates.
   * - ``scan_in[4k+3:4k]``
     - Chains of slice k, for k from 0 to 3.
   * - ``scan_in[19:16]``
     - The top's own chains.
   * - ``scan_out``
     - Chain outputs, in the same order as ``scan_in``.

The chain lengths, their order and their polarity come from the flow's scan
insertion and are handed over with the netlist. Each slice's chains hold 1,275,
1,275, 1,275 and 1,272 flip-flops. The scan flip-flop has an inverted output
only, so the shifted data inverts at each flip-flop of a chain. The reset
synchronizers and the first stage of each data synchronizer are not on a
chain. The shift-mode port budgets are given in the Hazel-ATC specification,
section 10.1.

8 Power
=======

The block is fed from the chip's M9 at its M9 straps. Its static IR drop is
held to 1.0% inside each slice and 1.0% from the M9 straps to the slices and
the spine's cells. The block's figure assumes that each M9 strap is a feed
point. A
package with fewer feed points over the block gives more drop, and the chip's
analysis is then repeated with the chip's bump map.

9 Slice pin order
=================

The slices are placed inside the block and are not seen by the chip, but
their pin order is part of the hand-off. Each slice has its 240 pins on its
spine-facing edge, on M4, in the order below. Position 1 is at the slice's
inner end, next to the block's horizontal centre line. Within a bus, bit 0 is
nearest the inner end. The pins stand every eight M4 tracks (0.384 um) along
the 106.92 um edge, 2 um clear of each corner, with 16 tracks between the five
groups (lookup and response, clock, invalidate and configuration, scan,
walker).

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

Mirroring keeps this order in all four placements, with the lookup pins nearest
the centre line and the miss and fill pins nearest the slice's die edge.
The slice budgets that go with these pins are given in the Hazel-ATC
specification, section 10.2.

10 Hand-off views
=================

The Makefile builds the views below from a clean checkout. Timing in all
views rests on the typical-only SRAM Liberty and is an estimate.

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
     - Timing views at the slow, fast and typical corners, each written in a
       session with that corner alone.
   * - Netlist
     - top, slice
     - Gate-level Verilog after scan insertion.
   * - SPEF
     - top, slice
     - Extracted parasitics at the slow and fast corners.
   * - SDC
     - top, slice
     - Constraints for ``func`` and ``shift``. The slice's carry its port
       budgets.
   * - Budgets and pin order
     - slice
     - The slice budgets and the pin order above.
   * - Flat timing reports
     - both
     - Both levels with all four placements, in both modes at both corners.
