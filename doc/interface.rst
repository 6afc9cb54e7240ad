.. ============================================================================
.. interface.rst : ports, registers and rules of Hazel-ATC
.. ============================================================================

=================================
Hazel-ATC interface specification
=================================

1 Function
==========

Hazel-ATC translates the virtual page numbers (VPN) of DMA requests into
physical page numbers (PPN) for 64 interfaces. Two DMA engines each present
one lookup per cycle on a request port and receive one answer for each
request on the matching response port. A lookup that hits in the cache is
answered at once. A lookup that misses is sent to the page-table walker, and
the walker's fill is installed and answers it. The DMA engines report each
finished DMA on the completion port, so that the block knows how many requests
and DMAs of each interface and epoch are in flight.

A security manager sets the TDISP state of each interface on the TDISP port. A
transition out of CONFIG_LOCKED or RUN, to CONFIG_UNLOCKED or to ERROR,
advances the interface's epoch and invalidates its translations. The block
reports on the same port when the invalidation is done. The APB port gives
configuration, status and error registers.

This document specifies everything that is seen at the ports and registers.
It describes revision 2 of the block. Revision 1 is the design of releases 1.0
and 1.1. The two revisions differ only in the in-flight limit (section 5.1),
in the meaning of ``ERR_FLAGS[0]`` and in the value of the ID register
(section 7.2), and in the done report (sections 2.6 and 6.3).

2 Ports
=======

All ports are in the core clock domain (``clk``) except the APB port, which is
in the ``pclk`` domain. In the tables, N is 0 or 1.

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low. Asserted asynchronously, released through a
       synchronizer.

2.2 DMA request ports
---------------------

Each DMA request port carries a 44-bit request. Its ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``dmaN_req_valid``
     - in
     - 1
     - Request valid.
   * - ``dmaN_req_ready``
     - out
     - 1
     - Request ready, from a register.
   * - ``dmaN_req_iface``
     - in
     - 6
     - Interface ID.
   * - ``dmaN_req_vpn``
     - in
     - 28
     - Virtual page number.
   * - ``dmaN_req_tag``
     - in
     - 8
     - Request tag, returned with the response.
   * - ``dmaN_req_write``
     - in
     - 1
     - 1 for a write access, 0 for a read access.
   * - ``dmaN_req_trusted``
     - in
     - 1
     - TDISP T bit. 1 for a request from the trusted domain.

2.3 DMA response ports
----------------------

Each DMA response port carries a 60-bit response. Its ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``dmaN_rsp_valid``
     - out
     - 1
     - Response valid.
   * - ``dmaN_rsp_ready``
     - in
     - 1
     - Response ready.
   * - ``dmaN_rsp_tag``
     - out
     - 8
     - Tag of the request answered.
   * - ``dmaN_rsp_ppn``
     - out
     - 36
     - Physical page number. 0 for any status other than OK.
   * - ``dmaN_rsp_iface``
     - out
     - 6
     - Interface ID of the request.
   * - ``dmaN_rsp_epoch``
     - out
     - 4
     - Epoch of the translation. A DMA made with it is reported with this
       epoch on the completion port.
   * - ``dmaN_rsp_status``
     - out
     - 6
     - Response status (section 4.6).

2.4 Completion port
-------------------

The completion port carries two completion slots in each beat. Its ports are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - in
     - 2
     - Bit n is the valid of slot n.
   * - ``cpl_ready``
     - out
     - 1
     - Ready for both slots, from a register. High whenever the core is out
       of reset.
   * - ``cpl_iface0``, ``cpl_iface1``
     - in
     - 6 each
     - Interface ID of slot 0 and slot 1.
   * - ``cpl_epoch0``, ``cpl_epoch1``
     - in
     - 4 each
     - Epoch of slot 0 and slot 1, as returned in the response.

2.5 Walker ports
----------------

The walker request port sends one page-table walk per transfer, and the fill
port returns its result. Their ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``walk_req_valid``
     - out
     - 1
     - Walk request valid.
   * - ``walk_req_ready``
     - in
     - 1
     - Walk request ready.
   * - ``walk_req_id``
     - out
     - 7
     - Request ID, ``{slice[1:0], entry[4:0]}``.
   * - ``walk_req_iface``
     - out
     - 6
     - Interface ID.
   * - ``walk_req_vpn``
     - out
     - 28
     - Virtual page number.
   * - ``walk_req_trusted``
     - out
     - 1
     - T bit of the lookup that started the walk.
   * - ``walk_req_write``
     - out
     - 1
     - Write bit of the lookup that started the walk.
   * - ``walk_fill_valid``
     - in
     - 1
     - Fill valid.
   * - ``walk_fill_ready``
     - out
     - 1
     - Fill ready, from a register. High whenever the core is out of reset.
   * - ``walk_fill_id``
     - in
     - 7
     - ID of the walk request answered.
   * - ``walk_fill_ppn``
     - in
     - 36
     - Physical page number.
   * - ``walk_fill_perm``
     - in
     - 2
     - Bit 0 read allowed, bit 1 write allowed.
   * - ``walk_fill_fault``
     - in
     - 1
     - 1 when the walk found no valid translation.

2.6 TDISP port
--------------

The TDISP port takes state transitions and returns a status for each, and it
reports finished invalidations. Its ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``tdisp_valid``
     - in
     - 1
     - Transition request valid.
   * - ``tdisp_ready``
     - out
     - 1
     - Transition request ready, from a register (section 6.1).
   * - ``tdisp_iface``
     - in
     - 6
     - Interface ID.
   * - ``tdisp_state``
     - in
     - 2
     - Requested new state (section 6.2).
   * - ``tdisp_status``
     - out
     - 2
     - Result of the transition, valid in the handshake cycle. 0 accepted,
       1 refused because the invalidation is not done, 2 refused as illegal.
   * - ``tdisp_done_valid``
     - out
     - 1
     - Invalidation done report valid.
   * - ``tdisp_done_ready``
     - in
     - 1
     - Done report ready.
   * - ``tdisp_done_mask``
     - out
     - 64
     - Bit i is set when the invalidation of interface i is done. At least
       one bit is set while ``tdisp_done_valid`` is high. Revision 1 had
       ``tdisp_done_iface`` [5:0] in its place, one interface per
       handshake.

2.7 APB port
------------

The APB port is an APB4 completer with a 12-bit byte address and 32-bit data.
Its ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``psel``
     - in
     - 1
     - Select.
   * - ``penable``
     - in
     - 1
     - Enable, high in the access phase.
   * - ``pwrite``
     - in
     - 1
     - 1 for a write.
   * - ``paddr``
     - in
     - 12
     - Byte address.
   * - ``pwdata``
     - in
     - 32
     - Write data.
   * - ``pstrb``
     - in
     - 4
     - Write byte strobes.
   * - ``pprot``
     - in
     - 3
     - Protection type. Accepted and ignored.
   * - ``prdata``
     - out
     - 32
     - Read data.
   * - ``pready``
     - out
     - 1
     - Ends the access phase.
   * - ``pslverr``
     - out
     - 1
     - Error response, valid when ``pready`` is high.

2.8 Scan ports
--------------

The scan ports serve the 20 scan chains. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also the test enable of the clock gates.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 20
     - Chain inputs. Bits [4k+3:4k] feed slice k (k from 0 to 3), and bits
       [19:16] feed the top's own chains.
   * - ``scan_out``
     - out
     - 20
     - Chain outputs, in the same order. Driven low in the RTL and connected
       to the chains in the netlist.

``scan_en`` and ``scan_mode`` are held low in functional operation.

3 Transfers
===========

A transfer on a valid and ready port takes place at a rising clock edge at
which both valid and ready are high (the handshake). A source keeps valid high
and the payload stable from the cycle in which it raises valid until the
handshake. This holds for the DMA engines, the walker and the security manager
on the block's inputs, and for the block on the walker request and done report
ports. The DMA response ports are the exception given in section 4.7.

The ready outputs of the block come from registers. A source must not wait
for ready before it raises valid. No port accepts a transfer while the logic
behind it is in reset (section 8).

Each request is answered exactly once, on the port that made it. Responses
leave in any order, and the tag identifies the request. The block does not
check tags, so an engine must not reuse a tag on one port while a request with
that tag is outstanding.

4 Lookups
=========

4.1 Slice and set
-----------------

The slice that serves a request and the set within it are computed from the
request as shown below. The page tag stored in the cache is ``vpn[27:8]``.

::

    slice = vpn[1:0] ^ vpn[9:8] ^ iface[1:0] ^ iface[5:4]
    set   = vpn[7:0] ^ {iface[5:0], 2'b00}

4.2 State check at routing
--------------------------

In the cycle after the request handshake, the request is checked against the
interface's entry in the TDISP table. The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - Interface state and request
     - Outcome
   * - ERROR, any request
     - Answered by the top with BLOCKED.
   * - Not RUN, trusted request
     - Answered by the top with BLOCKED.
   * - Any other case in which the routing could take the interface's
       current-epoch count past 4,095 (section 5.1)
     - Answered by the top with RETRY.
   * - Any other case
     - Sent to its slice with the interface's current epoch and the locked
       bit, which is 1 when the state is CONFIG_LOCKED or RUN, and counted
       in flight (section 5.1).

4.3 Hit
-------

A lookup hits a way when the way is valid, both in the tag word and in the
valid flip-flop, and its page tag, interface, epoch and ownership bits
``{trusted, locked}`` all equal those of the lookup. A hit checks the
permissions held with the translation. Every access needs the read permission,
and a write also needs the write permission. A hit that passes answers OK with
the PPN, and one that fails answers DENIED.

4.4 Miss, walk and fill
-----------------------

A lookup that misses joins the miss-tracker entry that holds the same
interface, VPN, epoch, trusted bit and locked bit, if there is one. Otherwise
it allocates a free entry, and the entry sends one walker request with the
entry's ID. A miss that finds no free entry for a new page, or no free waiter
slot for a merge, is answered at once with RETRY. Each slice has
``MISS_ENTRIES`` entries (8) and twice as many waiter slots (16). The entry
field of ``walk_req_id`` therefore takes only the values 0 to 7.

The walker answers each walker request exactly once with a fill of the same
ID, in any order and after any delay. The fill is handled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 54

   * - Fill
     - Outcome
   * - ``walk_fill_fault`` is 1
     - Nothing is installed. Each waiter is answered with FAULT.
   * - The entry was marked stale by an invalidation
     - Nothing is installed. The waiters were already answered with STALE
       (section 6.3).
   * - Any other fill
     - The translation is installed, in an invalid way if the set has one,
       else in the pseudo-LRU victim. Each waiter is then answered with OK
       or DENIED, by its own write bit against the permissions.
   * - The ID names an entry that is not waiting for a fill
     - The fill is dropped and ``ERR_FLAGS[2]`` is set.

A fault is not cached, so a later lookup of the page starts a new walk. The
entry is freed after its last waiter is answered.

4.5 Data and tag errors
-----------------------

The data word of each way is protected by SEC-DED and the tag word by parity.
The errors are handled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 62

   * - Error on a hit
     - Outcome
   * - Single-bit data error
     - Corrected. The response is unchanged and ``ERR_COUNT[7:0]`` counts
       it.
   * - Uncorrectable data error
     - Answered with UNCORRECTABLE, and ``ERR_COUNT[15:8]`` counts it. The
       way is invalidated unless a fill has rewritten it since the read, so a
       retry misses and refills.
   * - Tag parity error
     - The way does not hit and is invalidated, and ``ERR_COUNT[23:16]``
       counts one for the lookup, however many ways of the set fail. The
       lookup is handled as if that way were empty. Found by any lookup that
       reads the set, whatever its page.

An invalidation walk does not check tag parity and counts nothing.

4.6 Response status
-------------------

The response status codes are listed below. Each code other than OK carries
a PPN of 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 64

   * - Code
     - Name
     - Meaning
   * - 0x00
     - OK
     - Translation. The PPN is valid.
   * - 0x01
     - FAULT
     - The walker found no translation.
   * - 0x02
     - DENIED
     - The page was found but its permissions refuse the access.
   * - 0x03
     - BLOCKED
     - The interface is in ERROR, or the request is trusted while the
       interface is not in RUN.
   * - 0x04
     - STALE
     - The request or its translation belongs to an epoch that is no longer
       current.
   * - 0x05
     - RETRY
     - No miss-tracker entry or waiter slot was free, or the request was
       refused at the in-flight limit (section 5.1). The engine requests
       again.
   * - 0x06
     - UNCORRECTABLE
     - The cached data word had an uncorrectable error. The way is
       invalidated, and a retry refills it.

Codes 0x07 to 0x3F are not used.

4.7 Last check
--------------

A response is checked against the TDISP table once more, in the cycle of its
handshake and only there. A transition that takes effect in that cycle counts
(section 6.1). A response with status OK is changed as listed below. Any other
status is left as it is.

.. list-table::
   :header-rows: 1
   :widths: 50 40

   * - Condition in the handshake cycle
     - Status and PPN that leave
   * - The interface's state is ERROR
     - BLOCKED, PPN 0
   * - Otherwise, the response epoch differs from the current epoch
     - STALE, PPN 0
   * - Otherwise
     - OK with the PPN

Because the check is made at the handshake, the PPN and status of a response
may change while ``dmaN_rsp_valid`` is high and ``dmaN_rsp_ready`` is low. They
change only between OK with the PPN and BLOCKED or STALE with PPN 0. Valid
stays high until the handshake, and the tag, interface and epoch do not
change. A DMA engine must sample a response only at its handshake.

5 In-flight count
=================

5.1 Counting
------------

Each interface has a 12-bit in-flight counter for its current epoch and one for
its previous epoch. A request is counted from its routing to a slice until it
is known that no DMA of it remains. The events that change a counter are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 46

   * - Event
     - Effect
   * - A request is sent to its slice at routing (section 4.2).
     - The current-epoch counter of its interface is incremented in the
       routing cycle.
   * - The response of a routed request leaves with a status other than OK.
     - At the handshake, the current-epoch counter is decremented if the
       response epoch is current, else the previous-epoch counter.
   * - The response of a routed request leaves with OK.
     - No counter changes. The request stays counted until its completion
       (section 5.2).
   * - A request is answered with BLOCKED at routing.
     - No counter changes, since the request was never counted.
   * - A request is refused at the in-flight limit.
     - No counter changes.

A request is counted from routing and not at its handshake, because a
translation held at a response port with ready low, or a lookup held inside the
block, would otherwise not be counted. The invalidation of its epoch could then
be reported done, and after sixteen stop and relock cycles the epoch would come
round to the held response's epoch, which would leave as a translation of a
former lock.

Each counter takes up to two routings, two non-translation handshakes and two
completions in each cycle and changes by their sum.

A counter holds at most 4,095, and the state check refuses a request whose
routing could take the count past that limit. The terms of the rule are
listed below, for a request checked in a given cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 82

   * - Term
     - Meaning
   * - C
     - The current-epoch count of the request's interface in the cycle of
       the check, the value that ``IFACE_INFLIGHT[11:0]`` reads.
   * - P
     - The routings of the same interface made by either port's check in
       the previous cycle, 0 to 2. The counter has not yet taken them.
   * - O
     - 1 when the other port checks a request of the same interface in the
       same cycle and that request is not BLOCKED, whatever its own outcome.
       Otherwise 0.

A request that is not BLOCKED is refused with RETRY when C + P + O + 1 is more
than 4,095. BLOCKED takes precedence, so a request that the table blocks is
answered with BLOCKED whatever the count. A refused request is not sent to its
slice and is never counted. The top answers it through the same path as a
BLOCKED request, with status RETRY, PPN 0, its tag and interface, and the
epoch read at its check. The last check leaves the RETRY as it is
(section 4.7). Because each port counts the other port's request without
waiting for that request's outcome, two requests of one interface checked in
one cycle at the limit can both be refused.

P counts a routing whatever its epoch. An epoch advance needs the
previous-epoch count at 0, so a routing of the former epoch is pending only
when the new current count is 0, where it changes no outcome.

A request checked at a count of 4,092 or more is offered to its slice queue,
or to the local answer queue, one cycle after its check, with its verdict
registered. This keeps the limit test off the queue write path, and such a
request takes one cycle more than its hit latency.

P + O is at most 3. A request checked at a visible count of 4,091 or less is
therefore always taken, because 4,091 + 3 + 1 is 4,095. A request checked at
4,092 to 4,094 can be refused, depending on the previous cycle's routings and
on the other port, and every request checked at 4,095 is refused.

The count that the check reads takes a non-translation handshake one cycle
after it and a completion two cycles after its beat. An engine that counts a
request as ended at its non-translation handshake and a DMA as ended at its
completion can therefore be up to six below that count: two completions at
each of the two edges before the check, and two non-translation handshakes at
its edge. The DMA engines keep at most 4,089 requests and DMAs of one
interface and epoch in flight together, counted so and including the new
request. A request within that limit is always taken, because C + P is at most
the engines' count before it plus 6, and that count plus O plus 1 is at most
4,089. A RETRY at the limit is an ordinary answer, and the engine requests
again later.

The counters still saturate at 4,095 as a guard. An update that would take a
counter past 4,095 leaves it at 4,095 and sets ``ERR_FLAGS[0]``. In revision
1 a routing past 4,095 left the counter at 4,095 and set ``ERR_FLAGS[0]``, and
the count was then no longer exact, so a later done report for that interface
could come early.

5.2 Completions
---------------

A DMA engine reports each DMA made with a translation on the completion port,
with the interface and the epoch of the response. Each beat carries up to two
completions, one in each slot whose valid bit is set. ``cpl_ready`` is high
whenever the core is out of reset, so completions never wait. A completion is
matched as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 40

   * - Completion epoch
     - Effect
   * - Equal to the current epoch
     - The current-epoch counter is decremented.
   * - Equal to the previous epoch
     - The previous-epoch counter is decremented.
   * - Neither, or the matching counter is already 0
     - No counter changes and ``ERR_FLAGS[1]`` is set.

6 TDISP state port
==================

6.1 Handshake
-------------

Each interface has a state, a 4-bit epoch and a pending flag. The states are
coded as follows: 0 CONFIG_UNLOCKED, 1 CONFIG_LOCKED, 2 RUN, 3 ERROR. After a
core reset all interfaces are in CONFIG_UNLOCKED with epoch 0 and no pending
invalidation.

A transition request is taken in three cycles. Let edge k be the first rising
edge of ``clk`` at which ``tdisp_valid`` is high and ``tdisp_ready`` is low,
after the previous handshake. The request is registered at the port at edge k
before any decode, because the table select does not fit the port's input
budget. After a core reset, edge k is at the earliest the edge at which the
ready outputs of section 8.1 rise. The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 66

   * - Time
     - Action
   * - Edge k
     - The request is registered at the port.
   * - Edge k+1
     - The request is captured and its status is decided from the table.
   * - Cycle from edge k+1 to edge k+2
     - ``tdisp_ready`` is high and ``tdisp_status`` is valid. An accepted
       transition applies to the last check of each response whose
       handshake is at edge k+2.
   * - Edge k+2
     - Handshake. The table holds the new state, epoch and pending flag from
       this edge on, and an invalidation starts.
   * - Cycle from edge k+2 to edge k+3
     - ``tdisp_ready`` is low. The next request is registered at edge k+3 at
       the earliest.

So one transition is taken every three cycles at most, and no combinational
path runs from the ``tdisp_`` inputs to the DMA response outputs. The status
is decided at edge k+1 and does not change before the handshake.

6.2 Transitions
---------------

The outcome of each transition is given below. The rows are the present state
and the columns the requested state. "Pending" means that the interface's
invalidation is not done. A refused or illegal request changes nothing.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 14 20 20 20 22

   * - From
     - To CONFIG_UNLOCKED
     - To CONFIG_LOCKED
     - To RUN
     - To ERROR
   * - CONFIG_UNLOCKED
     - Accepted, no effect.
     - Accepted, or refused (1) while pending.
     - Illegal (2).
     - Accepted. Blocks the interface. The epoch stays.
   * - CONFIG_LOCKED
     - Accepted. The epoch advances and an invalidation starts.
     - Accepted, no effect.
     - Accepted.
     - Accepted. Blocks the interface, the epoch advances and an
       invalidation starts.
   * - RUN
     - Accepted. The epoch advances and an invalidation starts.
     - Illegal (2).
     - Accepted, no effect.
     - Accepted. Blocks the interface, the epoch advances and an
       invalidation starts.
   * - ERROR
     - Accepted, or refused (1) while pending.
     - Illegal (2).
     - Illegal (2).
     - Accepted, no effect.

A transition into ERROR is always accepted. An illegal transition gives
status 2 whether or not an invalidation is pending. The epoch advances by one,
modulo 16. Because a relock and an exit from ERROR both wait for the
invalidation, the epoch advances only when no invalidation of that interface is
pending, and at most two epochs of an interface are live.

6.3 Invalidation and done report
--------------------------------

An invalidation removes all cached translations of the interface whose epoch
is not the new one, in all four slices. The pending flag is set at the
handshake edge.

From the cycle in which the invalidate reaches a slice, the slice answers each
request of the interface that carries an older epoch with STALE and PPN 0 at
once, without a walker request. The waiters of the slice's tracker entries of
the interface with an older epoch are answered with STALE at the same time.
Such an entry stays allocated until its fill arrives, and the fill then
installs nothing. The waiters are answered early because, with requests
counted from routing, a waiter that waited for its fill would hold the
previous-epoch count above zero for the walker's latency, which the done bound
does not allow for. A request of an older epoch that was already reading the
cache when the invalidate arrived can still hit a way of its epoch. It leaves
with that epoch, and the last check turns it into STALE or BLOCKED
(section 4.7).

The invalidation is done when all four slices have walked the interface and
the interface's previous-epoch in-flight count is zero. A response held at a
port with ready low is still counted, so it keeps the invalidation from being
done, and a relock or an exit from ERROR is refused with status 1 until it has
left. When the invalidation is done, the pending flag clears and the
interface's done flag is set. Each interface has one done flag, so reports do
not queue. The done report register loads all set flags whenever it is empty
or its report is taken in that cycle. With ``tdisp_done_ready`` high, every
done therefore reaches ``tdisp_done_mask`` at the second rising edge of
``clk`` after the cycle of its done condition, however many interfaces are
done together, and there is no order among interfaces. The block keeps
``tdisp_done_valid`` and ``tdisp_done_mask`` stable until the handshake. A
second invalidation of an interface that finishes while the interface's bit
waits in an offered report is covered by that report, so the two are reported
once.

In revision 1 the done interfaces were reported on ``tdisp_done_iface``, one
per handshake, lowest interface number first, and the report register loaded
only while ``tdisp_done_valid`` was low, so one report left every second cycle
at most.

7 APB registers
===============

7.1 Access
----------

Each register is 32 bits wide at a word-aligned byte offset. The registers are
held in the core domain and reached through a clock-domain bridge, so
``pready`` stays low for several ``pclk`` cycles in each access. The number of
wait states depends on the ratio of the two clocks, and software does not rely
on it. A write takes effect in the core before ``pready`` rises.

An access ends with ``pslverr`` in the cases listed below. It then has no
effect, and a read returns 0.

* The offset is not in the register map, including an offset that is not
  word-aligned.
* The access meets the core in reset, whether by ``rst_n`` or by ``presetn``.

``pstrb`` selects the byte lanes that a write changes. ``pprot`` is ignored. A
write to a read-only register has no effect and ends without an error.
Reserved bits read as 0.

7.2 Register map
----------------

The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 16 38

   * - Offset
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4841_5A02
     - Block identifier. Revision 1 reads 0x4841_5A01.
   * - 0x004
     - ERR_INJECT
     - RW
     - 0
     - Error injection into installs.
   * - 0x008
     - ERR_COUNT
     - RO, write clears
     - 0
     - Counts of data and tag errors.
   * - 0x00C
     - ERR_FLAGS
     - RO, write 1 clears
     - 0
     - Sticky error flags.
   * - 0x010
     - IFACE_SELECT
     - RW
     - 0
     - Interface shown by the next two registers.
   * - 0x014
     - IFACE_STATUS
     - RO
     - 0
     - State, epoch and invalidation progress of the selected interface.
   * - 0x018
     - IFACE_INFLIGHT
     - RO
     - 0
     - In-flight counts of the selected interface.
   * - 0x01C
     - LOOKUP_COUNT
     - RO
     - 0
     - Accepted lookups.
   * - 0x020
     - MISS_COUNT
     - RO
     - 0
     - Walker requests issued.

The fields of each register are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 64

   * - Register
     - Bits
     - Field
   * - ERR_INJECT
     - [0]
     - Installs in the selected slice are written with data bit 0
       flipped, a correctable error.
   * - ERR_INJECT
     - [1]
     - Installs in the selected slice are written with data bits 0 and 1
       flipped, an uncorrectable error. Bit 1 takes precedence over bit 0.
   * - ERR_INJECT
     - [2]
     - Installs in the selected slice are written with the tag parity
       bit flipped.
   * - ERR_INJECT
     - [5:4]
     - Selected slice, numbered as in section 4.1.
   * - ERR_COUNT
     - [7:0]
     - Corrected data errors, saturating at 255.
   * - ERR_COUNT
     - [15:8]
     - Uncorrectable data errors, saturating at 255.
   * - ERR_COUNT
     - [23:16]
     - Lookups that found a tag parity error, saturating at 255.
   * - ERR_FLAGS
     - [0]
     - A request was refused at the in-flight limit, or a counter
       saturated at its limit of 4,095 (section 5.1). In revision 1 it was
       set only when a routing found an in-flight counter at its limit.
   * - ERR_FLAGS
     - [1]
     - A completion matched no DMA in flight.
   * - ERR_FLAGS
     - [2]
     - A fill named a tracker entry that was not waiting for one.
   * - IFACE_SELECT
     - [5:0]
     - Interface ID.
   * - IFACE_STATUS
     - [1:0]
     - State.
   * - IFACE_STATUS
     - [7:4]
     - Current epoch.
   * - IFACE_STATUS
     - [8]
     - Invalidation pending.
   * - IFACE_STATUS
     - [15:12]
     - Slices that have walked the interface since its last epoch advance,
       bit n for slice n. Cleared at each advance.
   * - IFACE_INFLIGHT
     - [11:0]
     - Current-epoch in-flight count of requests and DMAs (section 5.1).
   * - IFACE_INFLIGHT
     - [27:16]
     - Previous-epoch in-flight count of requests and DMAs.
   * - LOOKUP_COUNT
     - [31:0]
     - Request handshakes on both DMA ports, including requests answered
       with BLOCKED or RETRY. Wraps at 2^32.
   * - MISS_COUNT
     - [31:0]
     - Walker request handshakes. Wraps at 2^32.

A write to ERR_COUNT clears the fields whose byte lanes are enabled by
``pstrb``. A write to ERR_FLAGS clears the flags written with 1. An error event
in the same core cycle as a clear is kept, so a count reads 1 and a flag stays
set afterwards.

The bridge samples all fields of a register at one core clock edge, so a read
never mixes values from before and after a change. A read of IFACE_STATUS or
IFACE_INFLIGHT sampled at the handshake edge of a transition of the selected
interface returns the values from before the transition. A read sampled at any
later edge returns the new values. Software cannot tell the two apart from the
APB side, and it reads the register again when it needs the new values.

8 Resets
========

8.1 Core reset alone
--------------------

When ``rst_n`` falls, the ready outputs of the core domain (``dmaN_req_ready``,
``cpl_ready``, ``walk_fill_ready``, ``tdisp_ready``) and the valid outputs
(``dmaN_rsp_valid``, ``walk_req_valid``, ``tdisp_done_valid``) go low at
once, without waiting for a clock edge. They stay low until the reset has been
released through the synchronizer. A transfer that meets the falling edge is
not taken.

A core reset clears all cached translations, the TDISP table (each interface
to CONFIG_UNLOCKED, epoch 0, nothing pending), the in-flight counters, the miss
trackers, the credits and queues, and all registers except ID. Requests,
walks, responses and done reports in flight are dropped, and a request
accepted before the reset gets no response. An APB access that meets the core
in reset ends with ``pslverr``.

The ready outputs other than ``tdisp_ready`` rise at the third or fourth
rising edge of ``clk`` after ``rst_n`` rises, and ``tdisp_ready`` follows
section 6.1. A transfer is accepted from the first cycle in which ready is
high, and the first lookup of any page misses.

The APB port sees the core out of reset from the third or fourth rising edge
of ``pclk`` after ``rst_n`` rises. An access that reaches its access phase
before then ends with ``pslverr``.

8.2 APB reset alone
-------------------

``presetn`` resets the APB half of the bridge at once and, through a
synchronizer, the core half. The core-domain registers keep their values,
because only ``rst_n`` resets them, and DMA, walker, completion and TDISP
traffic goes on unchanged. ``pready`` and ``pslverr`` are low while
``presetn`` is low. An access cut short by ``presetn`` has no effect, unless it
was a write that had already reached the core, in which case the write is
done. No access reaches the core that the requester did not start. The first
access after ``presetn`` rises completes normally if the core is out of reset.

8.3 Both resets
---------------

When both resets are low, the whole block is reset. They may be released in
either order. An APB access that starts while ``rst_n`` is still low ends with
``pslverr``.

8.4 Minimum lengths
-------------------

Each reset must stay low for the times listed below, with both clocks running.
They cover the synchronizers of both domains, a crossing that is under way in
the bridge and the core pipelines.

.. list-table::
   :header-rows: 1
   :widths: 16 70

   * - Reset
     - Minimum time low
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles

8.5 Rule for neighbours
-----------------------

Before ``rst_n`` is released, the walker must have cancelled all walks
requested before the reset, and the DMA engines must have ended all DMAs
started before it. Neither may report them afterwards. A fill from before the
reset could otherwise be installed for a new request with the same ID, and a
completion from before the reset would be counted against epoch 0 of a newly
set-up interface. The block cannot detect either in all cases.

9 Bounds
========

The bounds below are measured at the ports. A cycle is one period of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 52

   * - Quantity
     - Bound
     - Conditions
   * - Hit latency, from the request handshake edge to the response
       handshake edge
     - at most 11 cycles
     - ``dmaN_rsp_ready`` high, and no contention. The slice takes no
       install, walk step or replay in the lookup's slot, and no other lookup
       to the same slice is queued ahead of it.
   * - Lookup throughput
     - 2 per cycle
     - Both ports send hits to different slices in each cycle, with
       ``dmaN_rsp_ready`` high.
   * - Throughput during a walk
     - at least 1 lookup per slice every 2 cycles
     - While any slice walks.
   * - Invalidation done, from the transition's handshake edge to
       ``tdisp_done_valid``
     - 600 cycles, or 10 cycles after the later of the handshake of the old
       epoch's last completion and the handshake of its last non-translation
       response, if that is later
     - ``tdisp_done_ready`` high, however many interfaces are done together.
       Revision 1 misses this bound when several interfaces are done within a
       few cycles, since its reports leave one every second cycle (section
       6.3).
   * - TDISP transitions
     - 1 every 3 cycles
     -

10 Rules for returning a translation
====================================

A response leaves with status OK only when all of the following hold.

* At routing, the interface is not in ERROR, and a trusted request finds the
  interface in RUN.
* The translation was fetched for a lookup with the same interface, epoch,
  trusted bit and locked bit.
* The permissions allow the access.
* At the response handshake, the interface is not in ERROR and the response
  epoch is the current epoch, counting a transition that takes effect in that
  cycle.

It follows that no translation is returned for an interface in ERROR, for an
epoch that has been advanced past, or for a trusted request outside RUN. A
translation fetched while the interface was unlocked is not returned while it
is locked, and the reverse, because the locked bit differs. An interface that
entered ERROR from CONFIG_UNLOCKED keeps its epoch, so on its return to
CONFIG_UNLOCKED its cached translations of that epoch are returned again.

11 Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is given
below. Where the order is free, the outcome holds for either order.

.. list-table::
   :header-rows: 1
   :widths: 36 58

   * - Requests that meet
     - Outcome
   * - Both DMA ports send to different slices in one cycle.
     - Both go on in the same cycle.
   * - Both DMA ports send to one slice in one cycle.
     - Both are queued. The slice's 2-to-1 arbiter alternates between the
       ports and passes one lookup per cycle. The order of the two responses
       is free.
   * - Both ports look up one page that is cached.
     - Both hit, and each is answered on the port that sent it. The order
       is free.
   * - Both ports look up one page that is not cached, with the same epoch,
       trusted bit and locked bit.
     - The first in arbitration order allocates an entry and the second joins
       it, so one walker request is sent. Both are answered after the fill, in
       either order. A join that finds no waiter slot is answered with RETRY.
   * - Two lookups of one page differ in the trusted or locked bit.
     - They use separate entries and walks, and the page may be held in two
       ways with different ownership bits. Each way is hit only by lookups
       with the same ownership bits.
   * - A lookup reads a set that a fill writes in the two slots before its
       compare.
     - The lookup is replayed and then hits the installed way or misses as
       usual. It is answered once, and a page is not installed in two ways.
       Its latency is outside the hit-latency bound.
   * - A lookup misses while the entry for its page has its fill and is
       answering its waiters.
     - The lookup is answered once with the installed translation, either
       by joining the entry or by a replay that hits.
   * - A fill meets an invalidation of its interface.
     - The entry is marked stale when the invalidate reaches the slice, and
       its waiters are answered with STALE then. A fill in that cycle or
       later installs nothing. A fill installed earlier is removed by the
       walk. A hit on it before the walk reaches its set returns the old
       epoch, which the last check turns into STALE or BLOCKED.
   * - A lookup routed before a transition reaches its slice after the
       invalidate.
     - It carries the old epoch and is answered with STALE and PPN 0 at once,
       without a walker request (section 6.3).
   * - A lookup of the old epoch misses in the cycle in which the
       invalidate reaches its slice.
     - It is answered with STALE at once, or it allocates an entry and a
       walker request, and the entry is marked stale with the others. Either
       way it leaves with STALE and PPN 0, and its fill installs nothing.
   * - A request is routed in the handshake cycle of a transition of its
       interface.
     - Routing sees the state before the transition and counts the request
       against the epoch before it, which becomes the previous epoch at that
       edge. The last check of its response sees the new state, and done
       waits for the response.
   * - Routings, non-translation handshakes and completions of one counter
       in one cycle.
     - All count. The counter changes by the routings minus the others, up
       to two of each per cycle.
   * - A completion in the handshake cycle of a transition that advances the
       epoch.
     - It is matched against the epochs before the transition and decrements
       the count of the completion's epoch, which becomes the previous-epoch
       count at that edge.
   * - A transition request is captured while the invalidation is pending,
       and the invalidation finishes before its handshake.
     - The status decided at capture holds, so the request is refused with
       status 1. The manager sends it again.
   * - Invalidations of two interfaces finish in one cycle.
     - Both are reported in one report, with both bits set. In revision 1
       they are reported one per handshake, lowest interface number first.
   * - An APB read of IFACE_STATUS or IFACE_INFLIGHT meets a transition of
       the selected interface.
     - A read sampled at the handshake edge returns the values before the
       transition, and a later one the values after it (section 7.2).
   * - An APB write clears ERR_COUNT or ERR_FLAGS in the cycle of a new
       error event.
     - The event is kept.
   * - An APB write to ERR_INJECT meets an install in the selected slice.
     - Installs after the access ends use the new value. An install during
       the access may use either value.
   * - A response is held with ready low across a transition of its
       interface.
     - Its PPN and status may change until the handshake, between OK and
       BLOCKED or STALE with PPN 0. The status at the handshake is the one
       delivered. Engines sample only at the handshake. The request stays
       counted in the previous epoch until then, so the invalidation is not
       done and a relock or an exit from ERROR is refused while it is held.
   * - Several answers are ready for one response port in one cycle.
     - One leaves per cycle. The order is free.
   * - One response port is held with ready low while the other takes its
       responses.
     - Once the held port's lookups fill the slice queues, the other port's
       lookups wait too, until the held port takes responses again.
   * - A DMA request meets the falling edge of ``rst_n``.
     - It is not taken, because ready falls at once. The engine presents it
       again after the reset.
