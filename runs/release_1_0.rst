===========
Release 1.0
===========

1 Run
=====

Release 1.0 is commit 3d5b1cf. Its run is ``make signoff`` on a clean clone
of commit 654ddb5 with an empty build folder, started at 01:55 and brought
forward to 3d5b1cf at 03:26. That commit changes only the top's ECO script
(``flow/hazel_atc/eco.tcl``, the top's clock slew repair off by default) and
the specification's text. At 03:26 the slice was in its detailed routing
and the top in its clock tree stage; the top's ECO stage, the only stage that
reads the script, started at 05:35. No stage ran twice and nothing else was
changed. The slice's flow ran on eight threads and the top's on twelve, as
``make signoff`` pins them.

.. code-block:: none

   git clone <repository> && cd <clone> && make signoff
   signoff run signoff/atc_slice.toml --release -j 3 --out build/signoff-release/atc_slice
   signoff run signoff/hazel_atc.toml --release -j 8 --out build/signoff-release/hazel_atc
   make handoff

The two release runs read the same final databases as the run's own
sign-off runs, each with an output folder of its own. The slice's started at
05:25 beside the slice's own sign-off and the top's ECO. The top's first
started at 06:09 on five jobs beside the run's second part and was stopped
unfinished at 07:48, in its drc and mutants checks; it was run again whole
on eight jobs in the same clone, on the same databases and at the same
commit, from 08:14 to 09:31 the next morning, beside the trials of run
record Closure, second pass, section 17.

Until 03:25 a trial of the top's ECO with the clock repair on ran beside the
run on twelve threads (run record Closure, second pass, section 16), and the
slice's and the top's detailed routing took longer than in run I and K.

==============================  ==========  ==============================  ==========
Slice stage                     Time (s)    Top stage                       Time (s)
==============================  ==========  ==============================  ==========
1_scan to 4_pdn                 82          1_scan to 2_2_pdn               120
5_global_place                  471         3_1_global_place                639
6_place                         135         3_3_place                       440
7_cts                           265         4_cts                           1,368
8_grt                           209         5_grt                           829
9_route                         7,072       5_route                         8,781
10_extract, 12_eco, 13_final    1,927       5_extract, 5_eco, 6_final       2,139
views at SS, TT and FF          206         GDS                             about 120
==============================  ==========  ==============================  ==========

2 Repeatability
===============

The slice's placed, clock-tree, globally routed, routed, ECO and final
databases, its final netlist, abstract, Liberty views at SS, TT and FF and
its hold reference files are equal byte for byte to slice run I's. Slice
run J is therefore slice run I again. The top's placed database is equal
to run K's; its clock-tree database differs from run K's in 739 bytes of
28.4 MB with a log that is equal line for line apart from run times, and
from global routing on the top's databases differ: detailed routing began
at 20,244 violations against run K's 20,294 and ended at 0 in both.

3 Sign-off runs
===============

.. code-block:: none

   SIGNOFF PASS atc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     (in make signoff, -j 3; record 23 of 23 items passed)
   SIGNOFF PASS atc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     (signoff run --release, -j 3, build/signoff-release/atc_slice)
   PASS  drc          3 of 3 items passed, 4816 s
   PASS  mutants      2 of 2 items passed, 4824 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS hazel_atc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     (in make signoff, -j 10)
   PASS  drc          3 of 3 items passed, 4665 s
   PASS  mutants      2 of 2 items passed, 4700 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS hazel_atc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     (signoff run --release, -j 8, build/signoff-release/hazel_atc)

The first top release run, on five jobs beside the run's second part, was
stopped unfinished (24 checks passed, from placement to rtl, none failed);
its second, whole, gives the verdict above. Both levels therefore pass
``signoff run --release`` on the release databases.

``lock`` is not applicable in the clone, where the tool finds no reference
to compare the limit files with; ``signoff lock`` passes in the checkout.

Slice run J: setup +11.4 ps at SS, hold +0.1 ps at FF, IR drop 0.401%
(2.81 mV), clock slew 36.8 ps, port skew 21.2 ps, clock skew 54.0 ps, 31,037
placed cells, 55.86%, 56.76 mW, the figures of slice run I.

Top run L: setup +10.0 ps at SS, hold +4.3 ps at FF in both modes, IR drop
0.736% (5.15 mV), clock slew 46.6 ps at the registers, port skew 13.2 ps,
clock skew 41.9 ps, 50,721 placed cells, 86.02%, 239.74 mW (run K: +10.4,
+4.3, 47.5, 12.9, 41.4, 50,736). Hold buffers 340 at the tree and 289 at
global routing, none in the ECO (run K 15). The ECO's first pass read
-23.2 ps of setup at SS and -3.4 ps of hold at FF on the routed parasitics,
took 1,121 cells to SLVT and 10 to RVT and moved the load buffer of
``tdisp_iface[4]`` (382 ps) to its pin; its second pass read +10.0 and
+2.3 ps on the extraction and changed nothing.

4 Own checks
============

.. code-block:: none

   SCAN SHIFT PASS atc_slice: 4 chains, 5177 of 5177 scan flops on chains, 2606 shift cycles
   SCAN SHIFT PASS hazel_atc: 20 chains, 30797 of 30797 scan flops on chains, 3252 shift cycles
   XCHECK PASS: every control output known for 458 cycles after reset
   TDISP PATH PASS: no path from 10 tdisp_ inputs to 122 response outputs
   PASS slvt_share atc_slice 2.43%, hazel_atc 10.56% (limit 35%)
   PASS slice_utilization 54.00% (target 54% +- 0.5)
   PASS top_channels widest 8.616 um between NW and SW (limit 12 um)
   FAIL clock_skew ss slice pins 2.5 copies 6.1 boundary 32.2 (spread top 41.9, insertion top 375.7) ps;
        ff slice pins 2.6 copies 19.2 boundary 30.3 (spread top 32.0, insertion top 224.3) ps
        (limits 10 ps pins, 30 ps copies and boundary)
   FAIL clock_slew worst ss 103.1, tt 93.2, ff 90.5 ps (limit 85 ps, 60 ps at tt)
   PASS ir_drop VDD 1.112%, VSS 1.137% (limit 2% per rail)
   PASS bench_bounds hit_latency_cycles 9, lookups_per_cycle 2, inval_done_cycles 477,
        inval_full_traffic_done_cycles 522, inval_after_completion_cycles 5
   PASS flat_timing func/ss setup 10.0 hold 16.6 crossings 0 over budget 0 under its minimum of 932;
        func/ff setup 211.7 hold 4.3 ...; shift/ss setup 824.9 hold 16.6 ...; shift/ff setup 913.3 hold 4.3 ...
   make signoff: a part failed, see above

The floorplan check passed at both levels on the floorplan and on the placed
database. Clock skew fails at the boundary: the spine's response-merge
registers for ``u_slice3`` (``u_rsp_merge.g_slice[3].g_port[1].u_buffer``)
are clocked 32.2 ps at SS and 30.3 ps at FF before that copy's mean, against
30 ps; in run K, from the same placed database, the worst was 21.9 and
28.0 ps. Flat timing on the same final database passes in both modes at both
corners, every crossing inside its budget. Clock slew fails at the top
at the walk queue's clock gates of ``u_slice2``'s station, as in run K.

Flat timing, from the hand-off's ``flat_timing.rpt``:

.. code-block:: none

   mode   corner  check  flat_wns  flat_tns  signoff_top_wns  verdict
   func   ss      setup  10.0      0.0       10.0             ok
   func   ss      hold   16.6      0.0       16.6             ok
   func   ff      setup  211.7     0.0       225.0            ok
   func   ff      hold   4.3       0.0       4.3              ok
   shift  ss      setup  824.9     0.0       824.9            ok
   shift  ss      hold   16.6      0.0       16.6             ok
   shift  ff      setup  913.3     0.0       913.3            ok
   shift  ff      hold   4.3       0.0       4.3              ok

5 Hand-off
==========

``make handoff`` ran in the clone after the run and passed. The manifest's
header and its first rows (columns view, file, bytes and hash; each row also
names its source, commit, the sign-off that read it and the check that covers
it):

.. code-block:: none

   # Hazel-ATC hand-off, written 2026-12-27 07:34:44 UTC
   # checkout 3d5b1cf7e3eafec1c23d565c866ffb251bad1f61 (clean), given for every file
   # signoff atc_slice: PASS
   # signoff hazel_atc: PASS
   # 59 files, 734521340 bytes
   # view  file  bytes  sha256 (first 16)
   GDS  gds/hazel_atc.gds  128445190  39af5ee21e2f605a
   GDS  gds/atc_slice.gds  49960186  626af44ace7c34e0
   GDS  gds/gds_merge.rpt  345  9553f699ea019527
   LEF  lef/hazel_atc.lef  277005  ae98462384e64f60
   LEF  lef/atc_slice.lef  40940  1849a525742a638f
   Liberty  lib/hazel_atc_ss.lib  392793  b9ef334d6460284a
   Liberty  lib/atc_slice_ss.lib  198686  ab7e7435eed4080f
   Liberty  lib/hazel_atc_tt.lib  392036  c176a377d8b6ae86
   Liberty  lib/atc_slice_tt.lib  198339  f7e9f3e88a9863fc
   Liberty  lib/hazel_atc_ff.lib  391751  423562d1e1234a01
   Liberty  lib/atc_slice_ff.lib  198223  bc5cf87c31c2e676
   Netlist  netlist/hazel_atc.v  9211242  8cc5813c87c1fe44
   Netlist  netlist/hazel_atc_pg.v  12038970  90ad8b7b9e419e94
   Netlist  netlist/atc_slice.v  5886424  032a7c07c091e58d
   Netlist  netlist/atc_slice_pg.v  7952800  40bd6966ff4d9b48
   SPEF  spef/hazel_atc.spef  99049335  f5381d6b48b6f909
   SPEF  spef/atc_slice.spef  60162475  ac632206bdeab55d
   SPEF  spef/hazel_atc.joined.spef  358131039  94c0b69089512d71
   SDC  sdc/source/atc_slice.func.sdc  4153  da67d55083d8fd90
   ... 40 further rows: 8 SDC files, the budgets, 2 pin order files and 29 flat timing reports
   PASS handoff: 59 files, 734521340 bytes, checkout 3d5b1cf (clean), manifest build/handoff/MANIFEST

The worst boundary hold path at FF in the functional mode, from the hand-off's
``flat_func_ff.boundary_hold.rpt`` (the first of its paths):

.. code-block:: none

   Startpoint: u_slice2/miss_vpn[18]$_SDFF_PN0_
   Endpoint: u_walk_arb.g_slice[2].u_queue.entries[61]$_DFF_P_
    213.1  213.1   clock network delay (propagated)
     44.5  257.6 ^ u_slice2/miss_vpn[18]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      0.9  297.1 v u_walk_arb.g_slice[2].u_queue.entries[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           21.7   slack (MET)

6 Open
======

Both levels pass ``signoff run --release``, but the release is not called
signed off: two own checks fail at the top, and ``signoff/pending`` lists
the top's clock slew and clock skew with their figures. The other open items and known
weaknesses are those of the README.
