.. ============================================================================
.. mutants.rst : mutant runs of the testbench at both levels
.. ============================================================================

======================
Mutant runs
======================

1 Runs
======

The testbench was held to its mutants with ``signoff run --only mutants`` at
both levels. The first runs used the bench of commit 102a7d2, the second the
bench of commit dded4c2, which added the cases written against the survivors;
the second runs are those of the continuous-integration rehearsal on a clean
clone of commit 2c6e6de. All ran at four threads.

.. code-block:: none

   signoff run signoff/atc_slice.toml --only mutants -j 4
   signoff run signoff/hazel_atc.toml --only mutants -j 4

The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.
The counts are compared below.

===========  ================  ================  ================  ================
Level        All, first run    All, second run   Control, first    Control, second
===========  ================  ================  ================  ================
atc_slice    19 of 30          26 of 30          12 of 20          16 of 20
hazel_atc    16 of 30          28 of 30          14 of 20          17 of 20   
===========  ================  ================  ================  ================

2 What the new cases catch
==========================

Most survivors of the first run sat in one set, one tracker entry or one
interface: a PLRU update of one set, the stale flag of one tracker entry, the
join of one interface to the walker. The second bench therefore covers every
set, entry and interface through the ports. ``plru_victim`` fills the four
ways of all 1,024 sets, touches some and installs a fifth page, and checks
which page misses again. ``stale_every_entry`` makes all eight tracker
entries of each slice stale at once. ``inval_every_interface`` takes all 64
interfaces to ERROR in turn. ``iface_status_walked`` reads every interface's
status register.

3 Survivors at the slice
========================

The slice's second run left the survivors below. None was met by a change of
the design.

- A walk step issued in the cycle after reset, when every valid bit and
  pending flag is already clear. No port shows it.
- A prepared install dropped while another fill is prepared. It needs the
  install stage held busy at that moment, which no port sequence in the bench
  forces yet.
- The hit-way priority of ``prefix_or``. It matters only when two ways hit at
  once, which the tag compare never allows.
- The reset state of the waiter-pool arbiter. It changes only the order of
  waiter answers, which the interface specification leaves free.
- A drained flag inverted on one tracker entry, and the PLRU update of an
  install in two particular sets, and the walker's start position after reset.
  The first two need sequences not yet written. A full circular walk clears
  the same lines in the same time from any start, so the last is not visible
  at the ports.

4 Survivors at the top
======================

The top's second run left the survivors below, each one that the ports do
not reach with the present cases.

- A SEC-DED position constant in slice 0's decoder. Only a single-bit error
  at another data bit reaches it, and ``ERR_INJECT`` flips bit 0 alone.
- Stage 1 of the core reset's synchronizer in the APB domain left without
  reset. It moves the release by at most one ``pclk`` cycle, inside the
  window in which the specification allows either outcome.
- The drop of a prepared install on an invalidate of its interface, in slice
  1, stuck at dropping. It needs a current-epoch fill prepared while that
  invalidate arrives, which the ordering of invalidates ahead of later
  lookups seems to prevent.
- The PLRU update of a hit in one set of slice 2, stuck at updating every
  set. It needs the victim of a full set checked after a hit in another set
  of the same slice, which ``plru_victim`` does per set only.
