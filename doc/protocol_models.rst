.. ============================================================================
.. protocol_models.rst : invalidation protocol model-checking results
.. ============================================================================

======================================
Hazel-ATC invalidation protocol models
======================================

1 Scope
=======

The invalidation protocol of Hazel-ATC is checked with two explicit-state
Murphi models, run by Rumur. The message model (``model/inval_protocol.m``)
covers the TDISP state table, the epoch advance, the invalidate broadcast, the
walks, done gathering and the in-flight counters. The pipeline model
(``model/slice_pipeline.m``) covers one slice cycle by cycle, with its tag and
valid arrays, its miss tracker and its walker. Both run with ``make model``
outside CI. ``make model-faults`` runs each rule that the models found
necessary switched off and passes only if the expected property then fails.

Every epoch is held in both models as its age, which is the number of epoch
advances of its interface since that epoch was current. Ages count modulo 3, so
that an epoch is reused after three advances, as the 4-bit epoch is after
sixteen. The models depend only on equality and distance of epochs, so this
representation loses no behaviour. A ghost flag on every request, tracker entry
and line records that it was created before the last epoch advance of its
interface. The flag lets a translation of a former epoch be detected after the
epoch has wrapped round.

2 Message model
===============

2.1 Contents
------------

The sizes of the message model are listed below.

=================================  =====================================================
Item                               Size
=================================  =====================================================
Interfaces                         2 (symmetric)
Slices                             2, of which 1 takes lookups
Walked sets per slice              2, of which 1 holds lines
Ways                               1
Tracker entries per slice          2
Lookups outstanding                2 (symmetric), each from routing to its completion
Epochs                             modulo 3
=================================  =====================================================

Each message flight is a channel. The lookup path from routing to the slice
input queue is one in-order channel per slice, because the per-slice queues,
the spine stages and the slice input queue are in-order pipelines. The
invalidate of each interface to each slice is a separate channel, so a lookup
and an invalidate may pass each other, except that an invalidate reaches the
slice ahead of every lookup routed after it (section 4.4). Responses leave in
any order, because the response merge and the two ports are independent and the
engine may hold ``dmaN_rsp_ready`` low for any time. The page-table walker
returns fills in any order and after any delay. DMA completions come in any
order. A message that its receiver does not expect (an invalidate for an
interface that the slice is still walking, a done for an interface that is not
pending, a completion or answer for an epoch that is not live) is an error.

2.2 What it leaves out
----------------------

The message model leaves out the items below. Each was cut to keep the run
under five minutes on two threads.

* The second slice takes no lookups and holds no lines, so its walk is a single
  step. It still receives the invalidate through its own channel and reports
  done, so done gathering across slices is covered.
* Lines exist in one set of the two walked sets. The walker still starts at
  either set relative to the line.
* Trusted requests and the RUN state are left out. RUN differs from
  CONFIG_LOCKED only in letting trusted requests through at routing, and it
  cannot return to CONFIG_LOCKED without an epoch advance.
* Ownership bits are left out, because the hit compare needs them equal by
  construction. The epoch ghost flag checks the ownership property.
* The done flight from slice to top is merged with the end of the walk. No
  other message can race it, because no second invalidate of the interface can
  start while it is pending.
* Fill faults, permission checks and uncorrectable errors are left out. Each
  gives a non-translation, which is handled like STALE by the counters.

3 Pipeline model
================

3.1 Contents
------------

One rule of the pipeline model is one core clock cycle. The spine loads the
slice input registers (lookup, fill, invalidate) between cycles, and the cycle
takes the pseudo-LRU victim as a free choice. The stages follow the hit
pipeline of the specification, as listed in the table below.

======  ================================================================================
Cycle   Work in the model
======  ================================================================================
4       arbiter picks one SRAM access (install, walk step, replay or lookup) and one
        use of the response output (waiter answer ahead of replay and lookup)
5       compare of the registered read against the valid flip-flops, walker clears
6       tracker: hit answered, miss replayed, merged, allocated or answered RETRY
======  ================================================================================

The arbiter gives the walker the slot when the walker did not have the previous
slot. Otherwise install, replay and lookup come first and the walker takes idle
slots. A waiter answer uses the response output and no SRAM slot, so it keeps a
replay or lookup out of that slot only. A fill is stored in its entry in the
cycle after it arrives and is installed in a later slot, into an invalid way
first, else the victim. The install writes tag, data and the valid flip-flop in
one access. The waiters of an installed entry are answered one per cycle,
starting in the slot after the install, and the entry is freed when its last
waiter has been answered.

The sizes of the pipeline model are listed below.

=================================  =====================================================
Item                               Size
=================================  =====================================================
Interfaces                         2, of which 1 sends lookups
Sets                               2, one page per set and interface
Ways                               2
Tracker entries                    2, waiter pool larger than the lookups
Lookups outstanding                2 (symmetric)
Replay register                    1
Epochs                             modulo 3
=================================  =====================================================

3.2 What it leaves out
----------------------

* The second interface sends invalidates only, so its walks overlap those of
  the first interface, but it has no lines or tracker entries. With lookups on
  both interfaces the run did not end within five minutes (more than 18 million
  states and still growing).
* Response credits are always held. A credit stall only holds a lookup in the
  input queue, and a lookup whose epoch becomes old there is answered STALE
  at the queue head.
* PPN values and data words are left out. Tag and data are written in one access
  and read in one access, so a hit returns the PPN of the fill that installed its
  way as long as a page is in one way only. That property is checked.
* SEC-DED, tag parity, permissions and the miss queue credits are left out.

4 Decisions
===========

The decisions below were needed to write the models. Sections 4.1 to 4.3 are
rules that the models show to be necessary. The others fix details that the
interface specification left open.

4.1 In-flight count from routing
--------------------------------

A request is counted in flight for its interface and epoch from its routing to
a slice (cycle 1) until either its response leaves as a non-translation at the
handshake, or its DMA completion arrives if it left as a translation. Without
this rule a translation held at the response port (or a lookup held in a queue)
outlives the invalidation of its epoch, and after the epoch wraps it leaves as
a translation of a former lock (section 6.1). The counters then take per cycle
up to two routings, two non-translation handshakes and two completions. The
count no longer changes at a translation handshake. The limit of 4,095 applies
to requests and DMAs of one interface and epoch together.

4.2 Stale marking in the cycle of the invalidate
------------------------------------------------

A tracker entry allocated in the cycle in which the slice takes an invalidate
of the same interface is marked stale, in the same way as the entries that were
already allocated. Without it, the entry's fill installs an old-epoch line
behind the walker (section 6.2).

4.3 Walk done after the last compare
------------------------------------

An interface stays pending in the walker until the compare of its last set is
done, and the walker clears ways by the pending vector at the compare. If the
interface leaves the pending vector when the walker's position comes round
(the read of the last set), the compare of that set no longer clears it
(section 6.3).

4.4 Invalidate ahead of lookups
-------------------------------

The invalidate of an interface reaches each slice no later than any lookup of
that interface routed after the epoch advance. The invalidate path from
``inval_ctrl`` to the slice must therefore have no more stages than the lookup
path from the table read at routing to the slice arbiter.

4.5 Slice epoch and STALE answers
---------------------------------

Each slice takes the new epoch from ``inval_epoch``. A lookup whose epoch is not
the slice's epoch for its interface is answered STALE without an SRAM access or
a tracker entry, both at the queue head and in the tracker stage. At an
invalidate, the waiters of entries that become stale are answered STALE at once,
and the entry stays allocated without waiters until its fill arrives, which is
then dropped. Stale marking is sticky, and a lookup never merges into a stale
entry. The models pass with or without the early STALE answers. They are kept
because, with rule 4.1, a waiter that is not answered until its fill returns
would hold the invalidation done for the walker's latency, which the done bound
of 600 cycles does not allow for.

4.6 Replay window
-----------------

The replay window is read as the compare slot and the tracker slot of the
missed lookup, which are the two slots after its own read. An install in the
slot before the read is seen by the read, so the window cannot usefully lie
before it. The pipeline model passes with the replay and also with no replay
(``REPLAY_LAST=0``), because the tracker answers waiters from the slot after the
install and frees the entry only after its last answer, so a missed lookup in
its tracker slot always finds the installing entry. The replay is kept as
specified. It becomes necessary if an entry can be freed in its install slot.

4.7 Done and refusals
---------------------

The invalidation is done in the cycle in which the last slice has reported and
the previous-epoch count is zero. The pending flag clears then, and a
transition out of ERROR or from CONFIG_UNLOCKED to CONFIG_LOCKED is accepted
from that point, while the report on ``tdisp_done_*`` may still wait for
``tdisp_done_ready``.

5 Properties and results
========================

5.1 Properties
--------------

The properties checked are listed below. Ownership, data, order and deadlock are
checked wherever the model contains the items concerned.

=============================================  ==========  ======================================
Property                                       Model       Kind
=============================================  ==========  ======================================
No translation leaves in ERROR                 message     ownership, at the response handshake
No translation of a former epoch leaves        message     ownership, at the response handshake
STALE only for a request of an old epoch       message     ownership
At most two epochs live                        message     order, invariant
Nothing of the old epoch outlives done         message     order, at done
Second advance while pending never happens     message     order, at the advance
Counters never underflow, and count requests   message     order
A waiter is answered from its own epoch        pipeline    ownership
One way per page, interface and epoch          pipeline    data, invariant
No old-epoch line valid outside its walk       pipeline    order, invariant
Replay register never overrun                  pipeline    deadlock
Every request answered, every walk done        both        deadlock, liveness
No state without a successor                   both        deadlock
=============================================  ==========  ======================================

The liveness property requires that from every reachable state a state can be
reached in which every request has been answered and no invalidation is
pending.

5.2 Results
-----------

The runs below used Rumur 2025.02.02 with two threads, the generated verifier
compiled with ``-O2 -mcx16``. Times are wall-clock times on a shared machine and
include the liveness check, which takes about half of the message model's time.
The message model is about 70 s inside the limit of five minutes, so a larger
configuration of it needs a further cut.

===================  =========================================  ============  ==========  ===========
Model                Constants                                  States        Time (s)    Result
===================  =========================================  ============  ==========  ===========
inval_protocol       as committed                               4,290,094     231         pass
slice_pipeline       as committed                               2,611,052     100         pass
slice_pipeline       ``REPLAY_LAST=0``                          2,567,782     108         pass
inval_protocol       ``STALE_AT_ONCE=false``                    142,224       6           pass
inval_protocol       ``COUNT_FROM_ROUTING=false``               554           0           fail
inval_protocol       ``COUNT_FROM_ROUTING=false``,              204,894       3           fail
                     ``CHECK_STRONG=false``
inval_protocol       ``COUNT_FROM_ROUTING=false``,              55,592        1           fail
                     ``STALE_AT_ONCE=false``,
                     ``CHECK_STRONG=false``
slice_pipeline       ``SAME_CYCLE_STALE=false``                 951           0           fail
slice_pipeline       ``DONE_AFTER_LAST=false``                  2,080         1           fail
===================  =========================================  ============  ==========  ===========

6 Counterexamples and test cases
================================

6.1 Translation of a former lock after the epoch wraps
------------------------------------------------------

With the counting rule of the interface specification (a translation counted at
its response handshake only), the message model returns a translation of a
former epoch (``translation of a former epoch returned``). With the rules of the
interface specification otherwise unchanged (``STALE_AT_ONCE=false``), the trace
is as follows.

#. An interface in CONFIG_UNLOCKED routes a lookup with epoch E. It misses, the
   fill is installed and the slice answers it OK.
#. The engine holds ``dma0_rsp_ready`` low, so the response waits in the
   response output register.
#. The interface goes to CONFIG_LOCKED and back to CONFIG_UNLOCKED three times
   in the model (sixteen times with the 4-bit epoch). Every advance
   invalidates, every walk ends, and the previous-epoch count is zero because
   the held response was never counted. So every done is reported and every
   relock is accepted.
#. The epoch is E again. The engine raises ready. The last check finds the
   interface not in ERROR and the epoch equal to the current one, so the
   response leaves as a translation of a former lock.

A lookup that waits in the slice input queue without a response credit across
the advances gives the same result. Rule 4.1 removes the fault, because the
held response keeps the previous-epoch count above zero, so done is not
reported and the relock is refused until the response has left as STALE.

The testbench case holds ``dma0_rsp_ready`` low with a translation of
interface X pending, then requests CONFIG_UNLOCKED on X. It expects no
``tdisp_done_valid`` for X and a status of 1 for a following request of
CONFIG_LOCKED, for as long as ready stays low. It then raises ready after 1,000
cycles and expects the response with status STALE and PPN 0, and done within 10
cycles of that handshake. A second run repeats the unlock and relock sixteen
times with ready held low and expects the same outcome. The case is repeated
with the lookup held in the slice input queue, by holding ready low until the
response credits of that port are used up.

6.2 Allocation in the cycle of the invalidate
---------------------------------------------

With ``SAME_CYCLE_STALE=false`` the pipeline model leaves an old-epoch line
valid after the walk of its interface (``no old-epoch line valid outside its
walk``). The cycles below are slice cycles, numbered as in the hit pipeline
(cycle 4 is the arbiter slot of the lookup).

=====  ==================================================================================
Cycle  Event
=====  ==================================================================================
4      lookup L of interface X, page P in set S, epoch E, read of set S
5      compare of L misses. The invalidate of X (new epoch E+1) is loaded into the
       slice input register
6      tracker stage of L allocates entry N for (X, P, E). In the same cycle the slice
       takes the invalidate, the walker joins X at set S, and the entries that were
       already allocated are marked stale, but not entry N
7, 8   the walker reads set S and the next set, and the walk of X ends
9      the fill of entry N arrives and is installed in set S with epoch E
=====  ==================================================================================

The line does not hit a lookup of epoch E+1, and the next walk clears it, so no
translation leaves and the fault cannot be seen at the ports. It breaks the
rule that done leaves no line of the old epoch, and it takes a way. The slice
RTL therefore carries an assertion that, when the slice raises
``inval_done_valid`` for an interface, no way with a set valid flip-flop holds
that interface with an epoch other than ``inval_epoch``, and that no install of
that interface with another epoch follows. The testbench case drives the race.
It sweeps the TDISP transition of X from 10 cycles before to 10 cycles after
the request handshake of a missing lookup of X, with a walker that answers
after 600 cycles, and for each offset expects the lookup answered STALE with
PPN 0 and done within the bound.

6.3 Last set of a walk not cleared
----------------------------------

With ``DONE_AFTER_LAST=false`` the compare of the last set of every walk runs
after the interface has left the pending vector, so an old-epoch line in the
set just before the start set is never cleared by that walk. The trace found
by the model is below. The walk of a second interface places the walker at
set 1 when the invalidate of X is taken.

=====  ==================================================================================
Cycle  Event
=====  ==================================================================================
t      the entry of (X, P in set 0, epoch E) is installed in set 0 in the same slot as
       the slice takes the invalidate of X. The walker joins X with start set 1
t+1    walk step reads set 1
t+2    walk step reads set 0, the position comes round to set 1 and X leaves the
       pending vector
t+3    the compare of set 0 finds the line of X with epoch E, but X is no longer
       pending, so the line stays valid
=====  ==================================================================================

This fault cannot be seen at the ports either, for the reasons given in
section 6.2, and the assertion of section 6.2 catches it. The testbench case
fills lines of interface X in every set of one slice (a lookup stream over 256
pages of X that hash to that slice), moves X from CONFIG_LOCKED to ERROR, and
waits for done, once with the walker idle and once with a walk of another
interface under way, so that the walk of X starts at different sets.

7 Running the models
====================

The targets below are defined for the models. Each builds under
``build/model``, and a run that lasts more than five minutes fails.

=======================  =================================================================
Target                   Action
=======================  =================================================================
``make model``           both models with the committed constants
``make model-NAME``      one model, with ``MODEL_SET="CONSTANT=value ..."`` for a variant
``make model-faults``    each known fault switched on, expected to fail on its property
=======================  =================================================================
