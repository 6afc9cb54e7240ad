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
named +test=NAME is a run of the top-level testbench.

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
     - +test=workload, with a completion for each translation after a fixed
       delay. It shows a throughput of 2.0 and bounded counters.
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
     - +test=review_a. Response ready is held low across an ERROR transition
       of the same interface, swept over the response's last cycles. A
       non-translation with PPN 0 leaves and done comes in time.
   * - 3
     - Way select read the macro outputs after the next access had replaced
       them. Hits to two sets of one slice on consecutive cycles gave the
       first hit the second one's PPN with good SEC-DED, and an idle slot
       after a hit gave unknown data from the macro model.
     - high
     - The four data words are registered together with the hit vector in
       cycle 5.
     - +test=review_b, on RTL and on the netlists. Back-to-back hits to one
       slice with different PPNs.
   * - 4
     - Sixty-four requests to one cold page filled the waiter list and the
       replay queue. The next miss had nowhere to go, the slice stopped
       taking hits and both ports stalled for the whole walk.
     - high
     - A shared waiter pool sized with the entries. A miss with no entry or
       no waiter slot is answered at once with RETRY. A parked miss returns
       its response credit, and waiter answers go ahead of new lookups.
     - +test=miss. Port 0 sends 64 lookups to one cold page with a
       200-cycle walker while port 1 hits other pages of the same slice.
       Each tag is answered once and the latency of port 1 is unchanged.
   * - 5
     - A lookup read its set just before a fill wrote way 2 and missed. It
       then allocated a second walk, whose fill wrote way 3 and left later
       hits two-hot, or it joined an entry that was being freed.
     - high
     - A lookup that missed on a set written by a fill in the two slots
       before its compare is replayed.
     - +test=review_b. A same-page lookup is swept from three slots before
       to three slots after the fill's write. One way per page and one answer
       per tag are asserted.
   * - 6
     - ERROR, then CONFIG_UNLOCKED and CONFIG_LOCKED while an old DMA was
       outstanding. A second ERROR was then refused and the interface kept
       translating.
     - high
     - A transition into ERROR is always accepted. A transition out of ERROR
       is refused while its invalidation is pending.
     - +test=review_a. The sequence is run with the old completion held
       back. No translation leaves after the first ERROR, and the exit is
       refused with status 1.
   * - 7
     - Lines stayed valid in the tag SRAMs through a core reset. After
       ``rst_n`` alone and a new set-up of the interface, the first lookup
       hit with a PPN from before the reset. At power-up the hit vector was
       unknown.
     - high
     - The valid bits are held in flip-flops (``valid_bits``) and cleared by
       reset. A hit needs both the flip-flop and the tag word's valid bit.
     - +test=resets_alone. Reset in mid-traffic, the interface set up again
       and the same page looked up in the first accepting cycle give a
       walker request and no hit. The four-state reset simulation starts the
       SRAM models unknown.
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
     - +test=apb_bridge asserts each reset in each cycle of a write
       handshake, and ``presetn`` after an odd count. +test=resets_alone
       sends a request in the cycle of reset assertion. +test=resets_min
       repeats both at the minimum lengths.
   * - 9
     - Read-modify-write walks took 512 slots at full priority, so all four
       slices took no lookups for about 512 cycles after any ERROR. Sharing
       the slots broke the 600-cycle bound.
     - medium
     - With the valid flip-flops a walk step is one tag read. The walker
       takes idle slots first and is guaranteed one slot in two, so a walk
       ends within 512 cycles and lookups keep half of each slice.
     - +test=inval. An ERROR transition in mid-workload, with lookups per
       cycle over the walk window and the done cycle printed.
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
     - +test=latency, which prints ``FIGURE hit_latency_cycles``.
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
edges, and the floorplan now leaves 4 um. The top's IR figure depends on its
feed model, which the specification now states.

2 Second review of the plan
===========================

The fixed plan was reviewed a second time in the same way. The cases found
are listed below.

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
     - +test=resets_alone resets with walks and DMAs outstanding, with the
       models obeying the rule. The first lookups after the release miss and
       walk. +test=resets_min repeats it at the minimum length.
   * - 2
     - An interface in CONFIG_LOCKED or RUN is stopped to CONFIG_UNLOCKED
       and locked again for a new owner. Its epoch has not changed, so the
       new owner's lookups hit translations fetched for the former owner.
     - high
     - The stop transition is treated like ERROR. It advances the epoch and
       starts an invalidation, and the relock is refused while that
       invalidation is pending.
     - +test=review_b. The interface is stopped with translations cached
       and a DMA outstanding. The relock is refused until done, and the first
       lookup after it misses.
   * - 3
     - A response is stalled with ready low, and a transition turns it from
       OK into BLOCKED with PPN 0. An engine that took the PPN while valid
       was high, before the handshake, uses a translation of a blocked
       interface. A generic stability check on the port also fails.
     - high
     - Settled by the interface rule. The PPN and status may change until
       the handshake, and engines sample only at the handshake. The
       integration notes give an assertion for the engine side.
     - +test=review_a holds ready low across the transition, with the engine
       model sampling at the handshake. The integration assertion covers the
       engine in the chip.
   * - 4
     - A data word with an uncorrectable error stays valid in the cache.
       Each retry hits the same way and gets UNCORRECTABLE again, so the
       DMA never completes.
     - high
     - The uncorrectable error clears the way's valid flip-flop, unless a
       fill has rewritten the way since the read. The retry misses and
       refills.
     - +test=errors. An install is corrupted with ``ERR_INJECT`` bit 1, and
       the bit is then cleared. The first hit gets UNCORRECTABLE, and the
       retry walks and gets OK.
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
     - The timing run of the top's sign-off, in which the TDISP inputs end
       at registers. +test=review_a sweeps the transition across the
       response's last cycles.
