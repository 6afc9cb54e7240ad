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
bench of commit dded4c2, which added the cases written against the survivors.
Both ran at four threads on the RTL of commit 1e892aa or earlier, whose slice
and top logic the bench cases do not change.

.. code-block:: none

   signoff run signoff/atc_slice.toml --only mutants -j 4
   signoff run signoff/hazel_atc.toml --only mutants -j 4

The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.
The counts are compared below.

===========  ================  ================  ================  ================
Level        All, first run    All, second run   Control, first    Control, second
===========  ================  ================  ================  ================
atc_slice    19 of 30          26 of 30          12 of 20          16 of 20
hazel_atc    16 of 30          TOP_ALL           14 of 20          TOP_CONTROL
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
