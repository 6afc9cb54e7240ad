.. ============================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ============================================================================

=======================
Hazel-ATC design review
=======================

1 Review of the plan
====================

Before design work the plan was reviewed against the requirements by working
concrete cases through it. The review covered area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards. Only faults that could be shown
with a failing case were reported, and the plan was fixed for each.

The findings are listed below with the test or run that covers each. A test
named +test=NAME is a run of the top-level testbench, and the case named with
it is the one whose ``CHECKED`` line the run prints. Every case is listed in
the Hazel-ATC test plan, section 3, with what it shows.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Two translations leave per cycle and each is counted in flight, but
       the completion port returned only one completion per cycle. The
       counters grow by one per cycle, or the completion port backs up and
       the request ports fall to one lookup per cycle.
     - high
     - The completion port carries two slots per beat. Each counter takes
       two issues and two completions per cycle.
     - +test=workload, cases workload_throughput and workload_registers,
       with a completion for each translation 16 cycles after its handshake.
       It measures 2.0 lookups per cycle and reads bounded in-flight counts
       under traffic and exact ones after it.
   * - 2
     - The state check and the in-flight count were made when the response
       register was loaded. With ``dma0_rsp_ready`` held low and the interface
       moved to ERROR, the translation then left for a blocked interface. A
       recheck alone would have left the count at one, and done would never
       come.
     - high
     - The last check, including a transition of the same cycle, and the
       count are made at the response handshake. Only a translation is
       counted.
     - +test=held, case review2_held_response_error. Response ready is held
       low across an ERROR transition of the same interface, and the
       handshake is swept over six cycles around the transition. A
       non-translation with PPN 0 leaves and done comes in time.
   * - 3
     - Way select read the macro outputs after the next access had replaced
       them. Hits to two sets of one slice on consecutive cycles gave the
       first hit the second one's PPN with good SEC-DED, and an idle slot
       after a hit gave unknown data from the macro model.
     - high
     - The four data words are registered together with the hit vector in
       cycle 5.
     - +test=latency, case review3_back_to_back_hits, on RTL and on the
       netlists. Back-to-back hits to two sets of one slice with different
       PPNs, then an idle slot.
   * - 4
     - Sixty-four requests to one cold page filled the waiter list and the
       replay queue. The next miss had nowhere to go, the slice stopped
       taking hits and both ports stalled for the whole walk.
     - high
     - A shared waiter pool sized with the entries. A miss with no entry or
       no waiter slot is answered at once with RETRY. A parked miss returns
       its response credit, and waiter answers go ahead of new lookups.
     - +test=miss, case review4_cold_burst. Port 0 sends 64 lookups to one
       cold page with a 200-cycle walker while port 1 hits other pages of the
       same slice. Each tag is answered once and the latency of port 1 is
       unchanged.
   * - 5
     - A lookup read its set just before a fill wrote way 2 and missed. It
       then allocated a second walk, whose fill wrote way 3 and left later
       hits two-hot, or it joined an entry that was being freed.
     - high
     - A lookup that missed on a set written by a fill in the two slots
       before its compare is replayed.
     - +test=miss, case review5_fill_race. A same-page lookup is swept from
       eight cycles before to eight cycles after the fill's arrival. One walk
       per page and one answer per tag are checked, and both ports hit the
       page afterwards.
   * - 6
     - ERROR, then CONFIG_UNLOCKED and CONFIG_LOCKED while an old DMA was
       outstanding. A second ERROR was then refused and the interface kept
       translating.
     - high
     - A transition into ERROR is always accepted. A transition out of ERROR
       is refused while its invalidation is pending.
     - +test=invalidation, case review6_error_again. The sequence is run
       with the old completion held back. No translation leaves after the
       first ERROR, and the exit is refused with status 1.
   * - 7
     - Lines stayed valid in the tag SRAMs through a core reset. After
       ``rst_n`` alone and a new set-up of the interface, the first lookup
       hit with a PPN from before the reset. At power-up the hit vector was
       unknown.
     - high
     - The valid bits are held in flip-flops (``valid_bits``) and cleared by
       reset. A hit needs both the flip-flop and the tag word's valid bit.
     - +test=core_reset, case review7_core_reset_live_lines. Reset in
       mid-traffic, the interface set up again and the same page looked up in
       the first accepting cycle give a walker request and no hit. The
       four-state reset simulation covers the power-up case.
   * - 8
     - A reset of one domain alone broke the APB bridge and the ports.
       ``rst_n`` during a write ended the write with OKAY and no effect.
       ``presetn`` alone after an odd number of transfers made a phantom core
       access. A ready flip-flop stayed high for the edge that reset its
       register, and the request was lost.
     - high
     - Each reset is synchronized into the other domain and resets both
       halves of the bridge. An access that meets the core in reset ends
       with ``pslverr``. All ready outputs are forced low by the asynchronously
       asserted reset.
     - +test=apb_reset, cases review8_reset_in_apb_write and
       review8_presetn_after_odd_count, asserts each reset in each cycle of a
       write handshake, and ``presetn`` after odd and even counts.
       +test=core_reset, case reset_core_min_length, asserts ``rst_n`` of the
       minimum length at five points of a cycle with requests valid.
       +test=apb_reset, cases reset_in_apb_read and reset_apb_mid_traffic,
       asserts each reset in each cycle of a read, and ``presetn`` alone
       under two lookups per cycle. +test=reset_random repeats the resets at
       their minimum lengths from random states.
   * - 9
     - Read-modify-write walks took 512 slots at full priority, so all four
       slices took no lookups for about 512 cycles after any ERROR. Sharing
       the slots broke the 600-cycle bound.
     - medium
     - With the valid flip-flops a walk step is one tag read. The walker
       takes idle slots first and is guaranteed one slot in two, so a walk
       ends within 512 cycles and lookups keep half of each slice.
     - +test=workload, case review9_walk_under_traffic. An ERROR transition
       in mid-workload, with ``FIGURE walk_window_lookups_per_cycle`` and
       ``FIGURE inval_done_cycles`` printed. +test=invalidation, case
       inval_full_traffic_600, walks with slice 0 saturated by hits.
   * - 10
     - With the platform's track offsets, no y position put both the M4
       pins (48 nm pitch) and the M6 pins (64 nm pitch) of an MX or R180
       slice on the top's tracks.
     - medium
     - Slice pins are on M4 only.
     - The floorplan check of the placed top reads each slice pin's offset
       from its track. The routing check of the top's sign-off run is clean
       at the south-west and south-east slices.
   * - 11
     - The shift-mode catch-all gave the APB ports 4.0 ns, where the
       requirement gives 4.5 ns with no mode named.
     - medium
     - The APB budget of 4.5 ns holds in both modes.
     - The timing run of the top's sign-off, with its items for the APB
       ports in ``shift``.
   * - 12
     - The hit latency was counted as 8 cycles. Counted from request
       handshake to response handshake the pipeline takes 9, so two cycles
       remain for spine stations and not three.
     - low
     - The cycle table counts to the response handshake.
     - +test=latency, case latency_hit, which prints ``FIGURE
       hit_latency_cycles``. It measures 9 cycles on the RTL, as the cycle
       table gives.
   * - 13
     - The asynchronous-reset flip-flop of a reset synchronizer has no scan
       twin, and the plan tied the clock-gate test enable to both
       ``scan_mode`` and ``scan_en``.
     - low
     - The reset synchronizers are left off the chains. ``scan_en`` drives
       the test enable and ``scan_mode`` bypasses the reset synchronizers.
     - The scan shift simulation through all 20 chains.

Two remarks of the review were not counted as findings. The first die
estimate left about 1 um between the slices and the north and south die
edges, and the top floorplan now leaves 5.4 um. The top's IR figure depends
on its feed model, which the specification now states.

2 Second review of the plan
===========================

A second reading of the fixed plan against the requirements, with nothing
run, gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The core is reset alone while walks and DMAs are outstanding. A fill
       that returns after the release carries an ID that a new miss has
       taken, and it installs a translation from before the reset. A late
       completion decrements a counter of the new epoch 0.
     - high
     - No change to the logic, because the block cannot tell a late fill
       from a new one. The rule for neighbours requires the walker to cancel
       its walks and the engines to end their DMAs before ``rst_n`` is
       released, and neither may report them afterwards.
     - +test=core_reset, cases review7_core_reset_live_lines and
       core_reset_walk_outstanding, resets with walks and DMAs outstanding,
       with the models obeying the rule. The first lookups after the release
       miss and walk. +test=reset_random repeats resets of the minimum length
       from random states.
   * - 2
     - An interface in CONFIG_LOCKED or RUN is stopped to CONFIG_UNLOCKED
       and locked again for a new owner. Its epoch has not changed, so the
       new owner's lookups hit translations fetched for the former owner.
     - high
     - The stop transition is treated like ERROR. It advances the epoch and
       starts an invalidation, and the relock is refused while that
       invalidation is pending.
     - +test=invalidation, case stop_relock. The interface is stopped with
       translations cached and walks outstanding. The relock is refused until
       done, and the first lookup after it misses. +test=held, case
       held_response_stop, stops it with a response held.
   * - 3
     - A response is stalled with ready low, and a transition turns it from
       OK into BLOCKED with PPN 0. An engine that took the PPN while valid
       was high, before the handshake, uses a translation of a blocked
       interface. A generic stability check on the port also fails.
     - high
     - Settled by the interface rule. The PPN and status may change until
       the handshake, and engines sample only at the handshake. The
       integration notes give an assertion for the engine side.
     - +test=held, cases held_response_blocked and held_random_ready, holds
       ready low across the transition, with the engine model sampling at the
       handshake. The integration assertion covers the engine in the chip.
   * - 4
     - A data word with an uncorrectable error stays valid in the cache.
       Each retry hits the same way and gets UNCORRECTABLE again, so the
       DMA never completes.
     - high
     - The uncorrectable error clears the way's valid flip-flop, unless a
       fill has rewritten the way since the read. The retry misses and
       refills.
     - +test=ecc, case ecc_double_bit_retry. An install is corrupted with
       ``ERR_INJECT`` bit 1, and the bit is then cleared. The first hit gets
       UNCORRECTABLE, and the retry walks and gets OK.
   * - 5
     - The last check used a TDISP transition arriving in the same cycle.
       The path from the ``tdisp_`` inputs through the table to
       ``dmaN_rsp_status`` then had 170 ps at the slow corner (1,000 ps less
       450 ps of input delay, 350 ps of output delay and 30 ps of
       uncertainty). That is too little for the compare, the status
       multiplexer and the port buffers.
     - high
     - The TDISP request is captured in a register first. ``tdisp_ready``
       rises from a register in the cycle in which the transition takes
       effect at the last check, so no combinational path runs from the
       ``tdisp_`` inputs to the response outputs.
     - ``make check-tdisp-path`` finds no path from a ``tdisp_`` input to a
       response output in the synthesized top, and fails on a netlist with
       such a path (``make check-tdisp-path-selftest``). +test=held, case
       review2_held_response_error, sweeps the transition across the
       response's last cycles.
   * - 6
     - One done report per cycle cannot keep up with two last completions
       per cycle. Interfaces whose old epochs each hold one DMA are moved to
       ERROR, and their completions arrive two a beat on consecutive edges.
       Revision 1 reports one interface per handshake, lowest first, and its
       report register loads only while empty, so one report leaves every
       second cycle. In the bench case below, with six interfaces the last
       was reported 13 cycles after its completion, and with all 64
       completed highest first, 46 reports came more than 10 cycles after
       theirs, the worst 131.
     - high
     - Revision 2 reports every done interface at once, one bit per
       interface on ``tdisp_done_mask``, and the report register loads in
       the cycle in which its report is taken (interface specification,
       section 6.3). Revision 1, the design of releases 1.0 and 1.1, keeps
       the fault.
     - Revision 2 bench, case done_together (``+test=invalidation
       +done_together``), with six interfaces and with all 64 and
       ``tdisp_done_ready`` high. It failed on revision 2's RTL before the
       change and passes after it.

3 Model findings
================

The invalidation protocol was then model-checked with two Murphi models, one
of the messages and one of the slice pipeline, as described in the Hazel-ATC
invalidation protocol models. Each finding below is a counterexample that a
model gave with the rules of the fixed plan, and each fix is now a rule of the
specification. ``make model`` runs both models with the fixes, and ``make
model-faults`` runs each with its fix switched off and passes only when the
expected property fails. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - A translation is held at a response port with ready low while its
       interface is stopped and relocked. Counted only at its handshake, it
       kept no count, so each invalidation was done and each relock accepted.
       After sixteen stop and relock cycles the epoch came round to the held
       response's epoch, which then left as a translation of a former lock. A
       lookup held in a slice input queue without a response credit gave the
       same result.
     - high
     - A request is counted in flight from its routing until it leaves as a
       non-translation or its DMA completes, and done waits for the count.
       The done bound runs from the later of the old epoch's last completion
       and its last non-translation handshake. Each slice answers old-epoch
       lookups and waiters with STALE at once, so that done is not held for
       the walker's latency.
     - ``make model``, and ``make model-faults`` with
       ``COUNT_FROM_ROUTING=false``. +test=inval_models holds a translation
       across sixteen stop and relock cycles, and a lookup in the slice input
       queue. The relock is refused while either is held, the response then
       leaves as STALE with PPN 0, and done follows within 10 cycles.
   * - F2
     - A lookup of interface X misses in the cycle in which its slice takes
       the invalidate of X, and its tracker entry is allocated in that cycle
       without the stale mark. The walk of X ends, and the fill then installs
       a line of the old epoch behind the walker. It hits no lookup of the new
       epoch, but done leaves an old line behind and the line takes a way.
     - medium
     - An entry allocated in the cycle of the invalidate is marked stale with
       the others. The slice asserts that every install is of the slice's
       current epoch (``a_install_current_epoch``) and that no valid way holds
       an old epoch of an interface at its done (``a_done_without_old_lines``).
     - ``make model``, and ``make model-faults`` with
       ``SAME_CYCLE_STALE=false``. +test=inval_models sweeps the transition
       from 10 cycles before to 10 cycles after the request handshake of a
       missing lookup, with a walker that answers after 600 cycles.
   * - F3
     - The walker let an interface leave its pending vector when the walk
       position came round to the start set, at the read of the last set. The
       compare of that set, one cycle later, then no longer cleared it, so an
       old line installed in the slot of the invalidate outlived the walk.
     - medium
     - An interface stays pending until the compare of its last set has taken
       effect. The slice assertions of F2 cover it as well.
     - ``make model``, and ``make model-faults`` with
       ``DONE_AFTER_LAST=false``. +test=inval_models fills lines of one
       interface in all sets of a slice and moves it to ERROR, once with the
       walker idle and once during another interface's walk.

4 Revision 2
============

Revision 2 refuses a request whose routing could take its interface's
in-flight count past 4,095 (Hazel-ATC specification, section 13). Its plan was
reviewed against the requirements, the interface specification and the
released top RTL, and was fixed for each finding. The findings are listed
below with the test or run that covers each. The bench cases named here are
cases of the testbench of revision 2, which run after the held run's own cases
(``+test=held +limits``).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The count of an interface reads 4,094, and neither port routed a
       request of it in the previous cycle. Both ports check a request of it
       in the same cycle, each finds room for one more, and both are sent.
       The count would reach 4,096.
     - high
     - Each port's check counts the other port's request of the same
       interface in the same cycle whenever that request is not BLOCKED,
       whatever its own outcome. At the limit both are refused. The
       threshold is derived from the check in the Hazel-ATC interface
       specification, section 5.1.
     - The bench cases ``review_r1_both_ports`` and
       ``review_r1_done_not_early`` send a request of one interface on both
       ports in one cycle at the limit. The count reads back exact, and done
       does not come early.
   * - R2
     - Removing the counters' saturation adds nothing and widens the change
       into the top's worst paths. A routing that got past the refusal would
       wrap the count to 0 with no flag, and the 128 counters and their
       overflow gather, with +17 to +20 ps of placed slack, would be rebuilt.
     - high
     - The counters are left as released, saturation included. The two
       refusal events are registered at the south station and ORed into the
       existing overflow event.
     - The RTL change adds only the near-limit read to ``inflight_ctr``
       and leaves its counters and overflow gather as released. The bench
       case ``limit_error_flag`` reads ``ERR_FLAGS[0]`` after a refusal.
   * - R3
     - Each entry of the local answer queue has its own gated clock. A new
       status bit of entry 0 connected to entry 1's clock, the nearest leaf,
       turns a RETRY answer for an interface in RUN into BLOCKED when the
       next request is a BLOCKED one.
     - high
     - Each new register takes the clock of the register that it widens. A
       queue entry's bit is on that entry's own gated clock, and the bits of
       the held verdicts are on the plain clock.
     - The sign-off's equiv check of the revision 2 database, which compares
       each register's clock. The bench case ``review_r3_queued_status``
       queues RETRY answers behind held slice responses and follows them with
       BLOCKED ones, in ten orders.
   * - R4
     - A count of 4,092 in flight is within the engines' limit of revision
       1, yet the derived threshold can refuse the next request and set
       ``ERR_FLAGS[0]``.
     - low
     - The specification and the integration notes give the derived figure
       of 4,089 as the engines' limit. ``ERR_FLAGS[0]`` reads as a refusal
       at the in-flight limit or a counter that saturated at its limit.
     - The bench cases ``limit_last_taken`` and ``limit_derived_count``
       around the derived figure: every request checked at a count of 4,091
       or less is taken, and one checked at 4,095 is refused. The case
       ``limit_engine_view`` checks the engines' limit by their own count.

The change itself, as RTL, was then reviewed against the requirements, the
plan and the released RTL, with a bounded formal check of a reduced copy (4-bit
counters, 8 interfaces and a limit of 15, over 28 cycles) that found no count
past the limit and no refused request counted. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The refusal lay on the router's take path. Port 1's table read and
       BLOCKED verdict, the other-port term, the 64-to-1 near-limit select
       and the sum fed ``lookup_take`` and so the clock gate enables of the
       queue entries. In the synthesized netlist the local answer queue's
       gate enable fell from +159.9 ps to +20.0 ps of setup slack at SS
       before placement, and a route queue's from +130.5 ps to +14.6 ps.
     - high
     - A request checked at a count of 4,092 or more is offered to the
       router one cycle after its check, with its registered verdict
       (specification, section 13.2). Requests below 4,092 keep their
       latency.
     - The sign-off's setup and gating checks of the revision 2 database.
       The revision 2 bench's limit cases run through the later offer.
   * - C2
     - The near-limit read puts a load on the output of every counter
       flip-flop, so all 1,536 counter output nets change, although the
       counter cells stay as released.
     - medium
     - None needed in the logic, since any read of the count loads it.
       Revision 2 is laid out anew, so these nets are placed and routed
       with the rest.
     - The sign-off's slack checks of the revision 2 database.
   * - C3
     - The epoch parity compare of the pending routings never changes an
       outcome, since a routing of the former epoch can only be pending when
       the new current count is 0. A mutant that drops it cannot be killed.
     - low
     - The compare is left out, and the interface specification counts the
       pending routings of the interface whatever their epoch.
     - The bounded formal check of the reduced copy, with free epoch
       advances.
   * - C4
     - ``ERR_FLAGS[0]`` described as "a counter reached its limit" is wrong,
       since a count may now reach 4,095 without any flag.
     - low
     - The field reads "a request was refused at the in-flight limit, or a
       counter saturated at its limit".
     - A revision 2 bench case reads the flag after a refusal and not after
       requests taken below the limit.
   * - C5
     - RTL comments named the revision, which the source style keeps out.
     - low
     - Replaced by short labels.
     - None. Style is not checked.
   * - C6
     - The engines' limit was first given as 4,091, the visible count at
       which a request is always taken. The counter takes a non-translation
       answer one cycle and a completion two cycles after its handshake, so
       an engine counting by its own handshakes can be six below the count
       that the check reads, and at an engines' count of 4,090 a pair of
       requests was refused. This was found by the bench case
       ``limit_engine_view``.
     - medium
     - The engines' limit is 4,089, derived in the interface specification,
       section 5.1, with the counter's latencies stated.
     - The bench case ``limit_engine_view``: no request is refused within
       4,089 by the engines' count, and a pair at 4,090 is.
