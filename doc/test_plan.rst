.. ============================================================================
.. test_plan.rst : cases of the Hazel-ATC testbench
.. ============================================================================

=====================
Hazel-ATC test plan
=====================

1 Testbench
===========

Hazel-ATC is verified at the ports of the top, ``hazel_atc``, by one
self-checking testbench, ``hazel_atc_tb``, written from the Hazel-ATC
interface specification. It drives both DMA request ports, the response
ready inputs, the completion port, a page-table walker model, the TDISP port
and an APB master, each from its own engine, and it models both clocks and
both resets. A reference model holds the page table, the TDISP state and
epoch of each interface and the in-flight counts, and a scoreboard checks
every handshake against it.

The checks below hold in every run, whatever the case.

* Every response answers an open request of its port and tag once, carries
  the request's interface, a PPN of 0 unless its status is OK, and a status
  that the reference model allows at its handshake. A translation carries the
  page table's PPN. No translation leaves for an interface in ERROR, for an
  epoch that is no longer current or for a trusted request outside RUN.
* Every request is answered, every walk is answered once, and every
  invalidation is reported done within its bound.
* Valid and the payload of every block output stay stable until the
  handshake, apart from the response PPN and status (interface
  specification, section 4.7).
* Every ready and valid output of the core is low at each clock edge in core
  reset and 10 ps after ``rst_n`` falls. ``cpl_ready`` and
  ``walk_fill_ready`` are high in every cycle out of reset.
* No output that the testbench samples is unknown.

Each case ends with a line ``CHECKED name: what was shown`` when no error was
found since the case before, or ``FAILED name`` with the count. A run passes
when its last line is ``BENCH PASS``. A watchdog ends a run that passes its
cycle limit.

2 Runs
======

The testbench is run once for each entry below, by ``signoff run
signoff/hazel_atc.toml --only bench`` at the top and by the slice's sign-off
configuration, which runs the same testbench and tests the slice in its four
places inside the top. The sign-off also runs them on the synthesized and
final netlists, for coverage and against mutants. All runs take about 22 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 34 60

   * - Plusargs
     - Content
   * - ``+test=workload``
     - Two lookups per cycle on a warm working set, then an ERROR
       transition under traffic. It gives the activity for power.
   * - ``+test=latency``
     - Hit latency without contention and back-to-back hits.
   * - ``+test=miss``
     - Misses, merges, fills, faults, RETRY, replacement and walker
       back-pressure.
   * - ``+test=ecc``
     - Data and tag errors injected through ``ERR_INJECT``.
   * - ``+test=invalidation``
     - Invalidation bounds, transitions and the done report. In revision 2's
       bench, ``+done_together`` adds the cases of section 3.7.
   * - ``+test=held``
     - Responses held with ready low across transitions, and the in-flight
       counters.
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic, at its minimum length and with
       ``scan_mode``.
   * - ``+test=apb_reset``
     - Registers, and each reset in each cycle of an APB transfer.
   * - ``+test=reset_random +seed=1``, ``+seed=2``
     - Resets at their minimum length from random states.
   * - ``+test=random +seed=1 +seed_count=2``
     - Mixed random traffic, transitions, back-pressure and error injection.
   * - ``+test=inval_models``
     - Counterexamples of the protocol models and invalidation of full
       caches.

3 Cases
=======

The cases of each run are listed below. In the last column, "Interface n"
is a section of the Hazel-ATC interface specification, "Specification n" a
section of the Hazel-ATC specification, "Review n" a finding of the first
review of the plan, "Second review n" one of its second review and "Model Fn"
a finding of the protocol models, all three in the Hazel-ATC design review.
"Requirements" names a test that the Hazel-ATC requirements ask for.

3.1 Throughput and latency
--------------------------

The cases of the workload and latency runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Case
     - What it shows
     - Run
     - Covers
   * - ``workload_warmup``
     - 512 pages of eight interfaces, at most two a set, are installed.
     - workload
     -
   * - ``workload_throughput``
     - 6,000 lookups in 3,000 cycles on pages of different slices, with a
       completion for each translation 16 cycles after it
       (``FIGURE lookups_per_cycle`` 2.000).
     - workload
     - Requirements (two lookups per cycle), Interface 9, Review 1
   * - ``review9_walk_under_traffic``
     - An ERROR transition in mid-workload is done in 477 cycles, with
       1.651 lookups per cycle over the walk.
     - workload
     - Review 9, Interface 9
   * - ``workload_registers``
     - Lookup and miss counts, states, epochs and in-flight counts after the
       workload.
     - workload
     - Review 1, Interface 7.2
   * - ``latency_hit``
     - 96 hits without contention, the worst 9 cycles
       (``FIGURE hit_latency_cycles``).
     - latency
     - Requirements (hit latency bound), Interface 9, Review 12
   * - ``review3_back_to_back_hits``
     - Hits to two sets of one slice on consecutive cycles, each with its
       own PPN, then an idle slot.
     - latency
     - Review 3

3.2 Misses, fills and errors
----------------------------

The cases of the miss and ecc runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Case
     - What it shows
     - Run
     - Covers
   * - ``plru_victim``
     - Installs after every order of uses in 1,024 sets never evict one of
       the two most recently used lines.
     - miss
     - Specification 5.3
   * - ``fill_back_to_back``
     - 32 misses over four slices with a fill in every cycle are installed
       and hit.
     - miss
     - Interface 4.4
   * - ``miss_basic``
     - FAULT and DENIED pages, faults not installed, others hit on the
       second lookup.
     - miss
     - Interface 4.3, 4.4
   * - ``miss_merge_same_cycle``
     - Same-page pairs from both ports in one cycle make one walk each.
     - miss
     - Interface 11
   * - ``walker_fault``
     - Six merged waiters of a faulting page all get FAULT from one walk.
     - miss
     - Interface 4.4
   * - ``trusted_routing``
     - Trusted lookups are BLOCKED in CONFIG_UNLOCKED and CONFIG_LOCKED and
       translate in RUN.
     - miss
     - Interface 4.2, 10
   * - ``tracker_full_retry``
     - 40 misses in one slice give 8 tracked and 32 RETRY, and the retries
       then translate.
     - miss
     - Interface 4.4
   * - ``review4_cold_burst``
     - 64 port-0 lookups of one cold page with a 200-cycle walker, while
       port 1 hits the same slice in 9 cycles.
     - miss
     - Review 4
   * - ``review5_fill_race``
     - A same-page lookup swept from 8 cycles before to 8 after its fill
       makes one walk and gets one answer.
     - miss
     - Review 5, Interface 11
   * - ``walk_backpressure``
     - 32 misses with ``walk_req_ready`` low in 60% of cycles, requests held
       stable.
     - miss
     - Interface 3
   * - ``ecc_single_bit``
     - A corrected data error in each slice returns the right PPN and counts
       in ``ERR_COUNT``.
     - ecc
     - Interface 4.5
   * - ``ecc_double_bit_retry``
     - An uncorrectable error answers UNCORRECTABLE, and the retry walks and
       translates.
     - ecc
     - Second review 4
   * - ``ecc_tag_parity``
     - A tag parity error keeps the way from hitting, and the page is walked
       again.
     - ecc
     - Interface 4.5
   * - ``ecc_slice_select``
     - ``ERR_INJECT`` corrupts only its own slice.
     - ecc
     - Interface 7.2
   * - ``ecc_count_saturation``
     - ``ERR_COUNT`` saturates at 255, and a byte-lane clear affects only its
       lane.
     - ecc
     - Interface 7.2

3.3 Invalidation and held responses
-----------------------------------

The cases of the invalidation, held and inval_models runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Case
     - What it shows
     - Run
     - Covers
   * - ``inval_full_traffic_600``
     - 1,024 lines of the interface with slice 0 saturated by hits, done in
       522 cycles. Old lines miss.
     - invalidation
     - Requirements (invalidation bound), Interface 9, Review 9
   * - ``inval_completion_10``
     - The last old-epoch completion held to 701 cycles after ERROR, done
       5 cycles after it.
     - invalidation
     - Requirements (invalidation bound), Interface 9
   * - ``review6_error_again``
     - The exit from ERROR refused while an old DMA is outstanding, a second
       ERROR accepted, no translation until done.
     - invalidation
     - Review 6, Requirements (blocked interface)
   * - ``stop_relock``
     - RUN to CONFIG_UNLOCKED advances the epoch, the relock is refused until
       done, and no former translation leaves after it.
     - invalidation
     - Second review 2, Requirements (old epoch)
   * - ``done_report_held``
     - A done report held 40 cycles stays stable and is taken once.
     - invalidation
     - Interface 6.3
   * - ``inval_epoch_wrap``
     - After sixteen stop transitions the epoch repeats and no old line
       hits.
     - invalidation
     - Interface 10, Requirements (old epoch)
   * - ``review2_held_response_error``
     - The response handshake swept over six cycles around an ERROR
       transition of its interface. A translation leaves only before it.
     - held
     - Review 2, Second review 5, Requirements (blocked interface)
   * - ``held_response_stop``
     - The same sweep around RUN to CONFIG_UNLOCKED gives STALE with PPN 0
       from the transition on.
     - held
     - Second review 2, Requirements (old epoch)
   * - ``held_response_blocked``
     - The status sampled at the handshake turns BLOCKED or STALE once the
       transition takes effect.
     - held
     - Second review 3
   * - ``held_response_done_bound``
     - A response held 700 cycles after ERROR holds back done, which follows
       4 cycles after its handshake.
     - held
     - Interface 6.3, 9
   * - ``counter_same_cycle``
     - Two issues and two completions of one interface in the same cycles
       give exact counts.
     - held
     - Review 1, Interface 5.1
   * - ``completion_dead_epoch``
     - A completion of no live epoch sets ``ERR_FLAGS[1]``.
     - held
     - Interface 5.2
   * - ``completion_counter_zero``
     - A completion with its counter at zero sets ``ERR_FLAGS[1]``.
     - held
     - Interface 5.2
   * - ``waiters_without_credit``
     - Eight waiters of port 0 in each slice are installed while port 0 has
       no response credit left, and a miss of port 1 then finds every entry
       busy. Each waiter leaves with its own interface and translation.
     - held
     - Interface 4.4, 11
   * - ``fill_idle_entry``
     - A fill for an idle tracker entry sets ``ERR_FLAGS[2]`` and is
       dropped.
     - held
     - Interface 4.4
   * - ``held_random_ready``
     - Four ERROR transitions under traffic with response ready low at
       random.
     - held
     - Second review 3, Requirements (blocked interface)
   * - ``counter_limit``
     - An in-flight counter stops at 4,095 and sets ``ERR_FLAGS[0]``.
     - held
     - Interface 5.1
   * - ``model_f1_held_at_port``
     - A translation held at its port across 16 refused relocks leaves as
       STALE with PPN 0.
     - inval_models
     - Model F1, Requirements (old epoch)
   * - ``model_f1_held_in_queue``
     - The same with the lookup held in a slice input queue.
     - inval_models
     - Model F1, Requirements (old epoch)
   * - ``model_f2_invalidate_race``
     - ERROR swept from 10 cycles before to 10 after a missing lookup's
       handshake. BLOCKED before routing, STALE after, no stale fill
       installed.
     - inval_models
     - Model F2, Requirements (blocked interface, old epoch)
   * - ``fill_meets_invalidate``
     - A fill in each slice is swept from 6 cycles before to 1 cycle after
       the ERROR transition of its interface, with four other lines in its
       set. In each slice the fills that are installed, and evict a line,
       all come before those that install nothing.
     - inval_models
     - Interface 11, Specification 6.2
   * - ``stale_every_entry``
     - Every waiter of every tracker entry answered STALE within 24 cycles of
       ERROR.
     - inval_models
     - Model F1, Interface 6.3
   * - ``model_f3_walker_idle``
     - A line of the interface in all 512 sets of two slices is cleared by a
       walk from an idle walker. The relock's walks then install in one half
       of the sets and then the other, and each install spares the two lines
       that its own set used last, whatever the other half used since.
     - inval_models
     - Model F3, Specification 5.3
   * - ``model_f3_walk_under_way``
     - The same during another interface's walk.
     - inval_models
     - Model F3, Specification 5.3
   * - ``iface_status_walked``
     - ``IFACE_STATUS`` of every other interface, with the walked slices.
     - inval_models
     - Interface 7.2
   * - ``walk_under_saturation``
     - ERROR with each slice in turn saturated by hits, done in bound, 0.52
       lookups per cycle in the walking slice.
     - inval_models
     - Review 9, Interface 9
   * - ``inval_every_interface``
     - 64 interfaces invalidated in four groups, the other interfaces' lines
       still hitting.
     - inval_models
     - Interface 6.3

3.4 Resets
----------

The cases of the core_reset, apb_reset and reset_random runs are listed
below. Each reset in them is held low for its minimum length (Interface 8.4),
64 ``clk`` cycles and 4 ``pclk`` cycles for ``rst_n`` and 4 ``pclk`` cycles
and 8 ``clk`` cycles for ``presetn``, plus less than one ``clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Case
     - What it shows
     - Run
     - Covers
   * - ``review7_core_reset_live_lines``
     - ``rst_n`` alone in mid-traffic with lines cached and walks
       outstanding. Ready falls at once, the first lookup after it walks, and
       the table and counters are cleared.
     - core_reset
     - Review 7, Second review 1, Requirements (each reset alone in
       mid-traffic)
   * - ``reset_core_first_cycle``
     - A lookup and a transition held through ``rst_n`` are taken in the
       first cycle in which ready is high.
     - core_reset
     - Interface 8.1, Requirements (access in the first cycle after each
       reset)
   * - ``core_reset_walk_outstanding``
     - ``rst_n`` with a walk outstanding, which the walker cancels. The page
       walks again after it.
     - core_reset
     - Second review 1, Interface 8.5
   * - ``reset_core_min_length``
     - Five ``rst_n`` pulses under full traffic, asserted at five points of a
       cycle with requests valid. Every request before a reset is dropped and
       every one after it answered.
     - core_reset
     - Review 8, Requirements (each reset at its minimum length, alone)
   * - ``core_reset_full_sets``
     - All four ways of 32 sets valid at ``rst_n``. The same interface and
       epoch walk every page afterwards.
     - core_reset
     - Review 7
   * - ``reset_scan_bypass``
     - Ready rises at the third or fourth edge after ``rst_n`` rises, and at
       the first or second with ``scan_mode`` high.
     - core_reset
     - Interface 8.1, Review 13
   * - ``apb_registers``
     - ID, read-back, byte strobes, and ``pslverr`` for undefined offsets.
     - apb_reset
     - Interface 7
   * - ``review8_reset_in_apb_write``
     - ``rst_n``, ``presetn`` and both asserted in each of the 7 cycles of a
       write. No lost write reported OKAY, no phantom access.
     - apb_reset
     - Review 8, Requirements (each reset at its minimum length, alone and
       together, in each cycle of a transfer between the clocks)
   * - ``review8_presetn_after_odd_count``
     - ``presetn`` after odd and even transfer counts, and ``rst_n`` after a
       write. No phantom access.
     - apb_reset
     - Review 8
   * - ``apb_access_in_core_reset``
     - A write and a read with ``rst_n`` low end with ``pslverr`` and have no
       effect.
     - apb_reset
     - Interface 7.1, 8.3
   * - ``reset_apb_first_cycle``
     - A write in the first APB cycle after ``rst_n``, ``presetn`` and both
       ends OKAY with effect or ``pslverr`` without.
     - apb_reset
     - Interface 8.2, Requirements (access in the first cycle after each
       reset)
   * - ``reset_in_apb_read``
     - ``rst_n``, ``presetn`` and both asserted in each of the 7 cycles of a
       read. A read ends OKAY only with the register's value and with
       ``pslverr`` only with 0, and the next reads get their own data.
     - apb_reset
     - Interface 7.1, 8, Review 8, Requirements (each reset at its minimum
       length, alone and together, in each cycle of a transfer between the
       clocks)
   * - ``reset_apb_mid_traffic``
     - ``presetn`` alone, cutting a read, under two lookups per cycle. The
       DMA request ports stay ready and take two lookups in every cycle of
       it, a transition is taken, ``pready`` stays low, the read in the first
       APB cycle after it ends OKAY, and the core registers and counts are
       kept.
     - apb_reset
     - Interface 8.2, Requirements (each reset alone in mid-traffic, access
       in the first cycle after each reset)
   * - ``reset_random_min_length``
     - Eight rounds per seed of random traffic, states and APB transfers,
       each ended by ``rst_n``, ``presetn`` or both, possibly inside a
       transfer. Counters and table agree after each. Seeds 1 and 2 give each
       of the three choices at least once.
     - reset_random
     - Review 8, Second review 1, Requirements (each reset at its minimum
       length, alone and together, from a random start state)

3.5 Random traffic
------------------

The cases of the random run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Case
     - What it shows
     - Run
     - Covers
   * - ``random_mix_seed1``, ``random_mix_seed2``
     - About 100 transitions of any kind, legal or not, with evictions,
       faults, permissions, error injection and back-pressure on every port.
       Counters and registers agree after each seed.
     - random
     - Interface 4 to 7, 10, 11

3.6 In-flight limit
-------------------

Revision 2 refuses a request with RETRY at its state check when its routing
could take its interface's current-epoch count past 4,095 (Specification 13,
Interface 5.1). Its bench is the release's, changed by the revision's
testbench patch. The reference model predicts each refusal from the count that
the counters show in the check cycle, the routings of the previous cycle that
the counters have not yet taken and the other port's request of the same
interface in the same cycle, unless that one is BLOCKED. The scoreboard then
expects RETRY with PPN 0, the request's tag and interface and the epoch of its
check, never counts a refused request, and fails any routing that takes a
count past 4,095. These checks hold in every run.

The bench holds at most twelve runs, so the release's twelve stay, and the
limit tests below run in the held run after its own cases when ``+limits`` is
given (``+test=held +limits``), each starting with the error flags cleared.
Each can also run alone with ``+test=NAME``. Each test except id_register
fills one interface to near the limit with hits two a cycle while its
completions are held, and brings the count to each value that it needs with
hits two cycles apart or with held completions released. In the last column,
R1 to R4 and C1 to C6 are findings of the revision 2 review in the Hazel-ATC
design review, section 4.

.. list-table::
   :header-rows: 1
   :widths: 30 44 20

   * - Test
     - Content
     - Covers
   * - ``limit_edge``
     - The last routing taken at the derived count and the next refused,
       then every combination of count, pending routings and the other
       port's request around the limit.
     - R4, Interface 5.1
   * - ``limit_both_ports``
     - Both ports at the limit on one interface in one cycle, and the done
       report of that interface's invalidation.
     - R1, Interface 5.1, 6.3
   * - ``limit_count``
     - ``IFACE_INFLIGHT`` read under two lookups a cycle held against the
       limit.
     - R1, Interface 5.1, 7.2
   * - ``limit_invalidation``
     - A stop transition while both ports are refused, and its done report.
     - Specification 13.1, Interface 4.7, 6.3
   * - ``limit_queue``
     - RETRY and BLOCKED answers queued behind held slice responses.
     - R3, Specification 13.3
   * - ``limit_flag``
     - ``ERR_FLAGS[0]`` after routings taken below the limit and after a
       refusal on each port.
     - R2, C4, Interface 7.2
   * - ``id_register``
     - The ID register of revision 2.
     - Specification 13.1, Interface 7.2
   * - ``limit_engine_view``
     - The engines' limit of 4,089 counted as an engine counts, at its own
       handshakes, against the count that the check reads.
     - R4, Interface 5.1

The cases of these tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 42 14 20

   * - Case
     - What it shows
     - Test
     - Covers
   * - ``limit_last_taken``
     - From a count of 4,089, pairs on four consecutive edges. The third
       pair is checked at 4,091 with two routings pending and the other
       port's request (4,091 + 3 + 1 = 4,095), is taken and leaves the count
       at exactly 4,095. The fourth pair is answered RETRY with PPN 0 and the
       epoch of its check. At 4,095 every request is refused, alone or in a
       pair.
     - limit_edge
     - R4, Interface 5.1
   * - ``limit_derived_count``
     - Counts of 4,087 to 4,095, each with 0 to 2 routings pending and the
       other port idle or busy, 81 checked requests. Each is refused exactly
       when count + pending + other + 1 exceeds 4,095. None checked at 4,091
       or less is refused, and every one checked at 4,095 is.
     - limit_edge
     - R4, Interface 5.1
   * - ``review_r1_both_ports``
     - At 4,094 a pair of one interface is refused on both ports and the
       count reads back 4,094. At 4,093 both are taken and the count reads
       back exactly 4,095. A BLOCKED request of the other port, or a request
       of another interface, is not counted. BLOCKED keeps precedence at
       4,095.
     - limit_both_ports
     - R1, Interface 4.2, 5.1
   * - ``review_r1_done_not_early``
     - ERROR at 4,095 after a refused pair. With one completion of the old
       epoch held there is no done report for 700 cycles, and done follows
       5 cycles after that completion.
     - limit_both_ports
     - R1, Interface 6.3, 9
   * - ``limit_count_exact``
     - Two lookups a cycle with each completion 2,100 cycles late hold the
       count against the limit. About 75 reads of ``IFACE_INFLIGHT``, most of
       them at 4,088 or more, each equal to the count of a cycle of its
       access. No count passes 4,095, and the count returns to 0.
     - limit_count
     - R1, Interface 5.1, 7.2
   * - ``limit_invalidation_done``
     - RUN to CONFIG_UNLOCKED at 4,095 with refusals on both ports and port
       0's answers held at its output. The held RETRY answers leave after the
       transition as RETRY with the old epoch, the new epoch's requests are
       taken, and done waits for the last of the old epoch's 4,095
       completions.
     - limit_invalidation
     - Specification 13.1, Interface 4.7, 6.3
   * - ``review_r3_queued_status``
     - Ten orders of RETRY and BLOCKED answers on each port, each queued
       behind four slice responses held with response ready low, so that
       every answer passes through each entry of the local answer queue.
       Each leaves with its own status.
     - limit_queue
     - R3, Specification 13.3
   * - ``limit_error_flag``
     - ``ERR_FLAGS[0]`` stays clear after pairs taken to 4,091 and single
       routings to 4,095, is set by a refusal on each port and is cleared by
       writing 1.
     - limit_flag
     - R2, C4, Interface 7.2
   * - ``id_register``
     - ID reads 0x4841_5A02 after power-up, after a write and after
       ``rst_n``.
     - id_register
     - Specification 13.1, Interface 7.2
   * - ``limit_engine_view``
     - A pair is checked two edges after two completions and at the edge of
       two more completions and of a DENIED answer on each port. The check
       does not yet see these six, so it reads 4,094 while the engines' own
       count after the pair is 4,090, and both requests are refused. With
       the engines' count at 4,089, the engines' limit, both are taken.
     - limit_engine_view
     - R4, C6, Interface 5.1

The case ``counter_limit`` of the held run now expects RETRY for the request
at a count of 4,095, with the count kept at 4,095 and ``ERR_FLAGS[0]`` set.
It brings the count to 4,095 with hits two cycles apart, so that no routing is
pending at any of their checks.

Each case above except ``limit_engine_view`` was run once on a copy of the
revision 2 RTL with one fault put in, and failed there, while the unchanged
RTL passed its run.

The case ``limit_engine_view`` first held the engines to the limit of 4,091
that the specification then gave, and failed on the unchanged RTL. The RTL
followed the refusal rule and the reference model predicted both refusals.
The count that the check reads takes a completion two edges after its
handshake and a non-translation answer one edge after it, while a routing of
the previous cycle is added at once, so the check can read up to six more than
an engine's own count. The engines' limit is now 4,089 (design review, C6),
and the case holds the engines to it.

3.7 Done reports that meet
--------------------------

Revision 2 reports finished invalidations as a mask with one bit for each
interface, so that the dones of one cycle leave in one handshake (Interface
2.6 and 6.3). The bench takes every set bit of a handshake as one done report
and checks it against the reference model as before. A valid report with no
bit set, an unknown bit or a report changed before its handshake is an error.
The cases run in the invalidation run after its own cases when
``+done_together`` is given (``+test=invalidation +done_together``), and alone
with ``+test=done_together``, with ``tdisp_done_ready`` high throughout.

Each case takes its interfaces to RUN and makes one read lookup of each, which
walks and translates, with its completion held. The interfaces then go to
ERROR three cycles apart. After 900 cycles, in which no report may come, the
held completions are sent two a beat on consecutive edges, and each interface
must be reported once, 1 to 10 cycles after the handshake of its own
completion (Interface 9). The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 64

   * - Case
     - Interfaces and order of completions
   * - ``done_together_six``
     - 8, 9, 21, 34, 47 and 60, in that order
   * - ``done_together_all_rising``
     - All 64, lowest first
   * - ``done_together_all_falling``
     - All 64, highest first

On revision 2's RTL before its done report was changed, the cases failed:
interfaces 47 and 60 were reported 11 and 13 cycles after their completions,
and of the 64, 60 (rising) and 46 (falling) reports came late, the worst 100
and 131 cycles. On the changed RTL no report is late and the worst is 5
cycles. Three faults made by hand in the changed report register failed the
cases: the register loaded only while empty, valid forced high on a load, and
the register loaded in every cycle.

4 Tests that the requirements ask for
=====================================

The tests that the Hazel-ATC requirements name are listed below with the
cases that give them.

.. list-table::
   :header-rows: 1
   :widths: 44 50

   * - Test
     - Cases
   * - Each reset alone, in mid-traffic
     - ``review7_core_reset_live_lines`` (``rst_n``),
       ``reset_apb_mid_traffic`` (``presetn``)
   * - An access in the first cycle after each reset ends
     - ``reset_core_first_cycle`` (DMA request and transition after
       ``rst_n``), ``reset_apb_first_cycle`` (APB write after ``rst_n``,
       ``presetn`` and both), ``reset_apb_mid_traffic`` (APB read after
       ``presetn``)
   * - Each reset at its minimum length, alone and together
     - ``reset_core_min_length``, ``review8_reset_in_apb_write``,
       ``reset_in_apb_read``, ``reset_random_min_length``
   * - The resets from a random start state
     - ``reset_random_min_length``
   * - The resets in each cycle of a transfer between the clocks
     - ``review8_reset_in_apb_write`` (write), ``reset_in_apb_read`` (read)
   * - Two lookups per cycle
     - ``workload_throughput``
   * - Both latency bounds
     - ``latency_hit`` (hit latency), ``inval_full_traffic_600`` and
       ``inval_completion_10`` (invalidation done)
   * - No translation for a blocked interface
     - ``review2_held_response_error``, ``review6_error_again``,
       ``held_random_ready``, ``model_f2_invalidate_race``, and the
       scoreboard's check of every response
   * - No translation for an old epoch
     - ``stop_relock``, ``held_response_stop``, ``inval_epoch_wrap``,
       ``model_f1_held_at_port``, ``model_f1_held_in_queue``,
       ``model_f2_invalidate_race``, and the scoreboard's check of every
       response

5 Checks outside the testbench
==============================

The design review and the requirements also name the checks below, which
are not cases of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 64

   * - Check
     - What it shows
   * - ``make scan-shift-slice``, ``make scan-shift-top``
     - A shift through every chain of the final netlists (Review 13).
   * - ``make xcheck``
     - No control output unknown after reset in a four-state run with the
       SRAM models starting unknown (Review 7).
   * - ``make check-tdisp-path``
     - No path from a ``tdisp_`` input to a response output (Second
       review 5).
   * - ``make model``, ``make model-faults``
     - The protocol models with their fixes, and each fix switched off
       (Model F1 to F3).
   * - ``signoff run``, items ``bench``, ``gatesim``, ``coverage`` and
       ``mutants``
     - The runs of section 2 on the RTL and the netlists, line and branch
       coverage, and mutants of the RTL.

6 Results
=========

The bench runs of the top's and the slice's sign-off configurations, on the
working tree of commit fa317a0 with the cases of this plan, passed all 12
runs, the top's in 22.3 s of simulation. No case is listed as a miss. The two cases added last,
``reset_in_apb_read`` and ``reset_apb_mid_traffic``, were each run once on a
copy of the RTL with one fault put in, and each failed there. The first
failed on a read that ended with ``pslverr`` and returned the previous read's
data, and the second on request ready falling while ``presetn`` was low. Coverage and
mutant figures are those of the sign-off runs of slice run D and top run F,
given in the README.

The cases ``waiters_without_credit`` and ``fill_meets_invalidate``, and the
ordered installs of the two ``model_f3`` cases, answer survivors of the
latest mutant runs. Each was run once on a copy of the RTL with its mutant
written in, and failed there (Mutant runs, section 5). With them, the bench runs of both sign-off configurations passed
all 12 runs on the working tree of commit 8e614d0, in 198,535 simulated
cycles together against 195,405 before.
