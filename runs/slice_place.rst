=================================
Slice placement and timing views
=================================

1 Runs
======

The slice (``atc_slice``) was taken through scan swap, floorplan, pins, power
grid, global placement with scan stitching, placed repair and its timing
views. Timing is setup at the SS corner with ideal clocks and placement
parasitics, so no hold figure exists yet. Two runs are recorded here.

The two runs differ in netlist and flow as the table below gives.

=====  ========================================  ===========================
Run    Netlist                                   Flow
=====  ========================================  ===========================
A      synthesized at 01:23 from the RTL then    first slice flow (b6abdfc)
B      synthesized at 02:11 from commit c4bc75c  with the fixes of section 3
=====  ========================================  ===========================

Run B was made with these commands, on four threads.

.. code-block:: none

   make synth-slice SYN_THREADS=4
   make slice-place slice-views NUM_CORES=4

2 Run A and its faults
======================

Run A closed setup after repair. The tool's own summary lines were these.

.. code-block:: none

   5_global_place   WNS   -162.2 ps  TNS    -3152.0 ps  failing endpoints 123
   6_place          WNS      2.2 ps  TNS        0.0 ps  failing endpoints 0

The worst paths at global placement ran from the lookup port into the
lookup queue's stale flags, 15 cells deep, and the slice's own reset was
next.

.. code-block:: none

   -162.2 15  lkp_iface[2]  u_lookup_queue.slot_stale[7]$_DFF_P_/D
   -158.9 15  lkp_iface[2]  u_lookup_queue.slot_stale[1]$_DFF_P_/D
    -26.7  7  rst_n         u_valid_bits.valid_q[966]$_SDFF_PN0_/D

The fault that mattered was not in the slack. The functional SDC holds
``scan_en`` at 0, and repair skips a constant net, so ``scan_en`` stayed one
unbuffered net from the pin to every scan flop and clock gate. The timing
view therefore gave the slice's ``scan_en`` pin a capacitance of 6,345.6 fF.
At the top this load stopped timing repair with RSZ-2008 and left the clock
gates' test enables with slews of about 300 ns (see the top placement
record). Run A did not check electrical rules or the fanout of the port
nets.

3 Fixes
=======

The following changes were made to the slice flow.

- ``scan_en`` is freed from its case analysis for ``repair_design``, given a
  port buffer 2 um inside its pin (``buffer_ports`` skips a constant input)
  and held at 0 again for ``repair_timing``, whose paths belong to the
  functional mode.
- The placed stage writes the electrical violators and the buffer tree behind
  ``scan_en`` and ``rst_n`` to reports.
- The flop swap is a library procedure that the top uses as well.

4 Run B
=======

Between the runs the slice RTL changed (commit 28064f1, with new stale
handling in the lookup queue and the SEC-DED syndromes moved into cycle 5),
and the lookup queue path of run A is no longer among the worst. Setup now
holds at global placement already. The tool's own lines were these.

.. code-block:: none

   scan swap: 5177 flops replaced by SDFH, 115 clock gates with SE on scan_en
   slice sizing: cells 4383.1 um2, macros 4309.2 um2, core 152.1 x 105.84 um (16100.2 um2), utilization 53.99%
   scan chain 0: 1295 flops
   scan chain 1: 1295 flops
   scan chain 2: 1295 flops
   scan chain 3: 1292 flops
   5_global_place   WNS     56.8 ps  TNS        0.0 ps  failing endpoints 0
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 105 buffers in 9 nets.
   [INFO RSZ-0098] No setup violations found
   6_place          WNS     57.6 ps  TNS        0.0 ps  failing endpoints 0

The worst paths after repair are internal and 12 to 16 cells deep.

.. code-block:: none

   57.6 16  u_miss_tracker.u_install_prep.prepared_set[0]$_DFF_P_/CLK  install_way[0]$_SDFF_PN0_/D
   59.8 12  credit_available[0]$_SDFF_PN1_/CLK                          u_slice_arb.credit_count[5]$_SDFF_PN0_/D
   60.4 16  s5_set[0]$_DFF_P_/CLK                                       u_inval_walker.walk_live[2]$_SDFF_PN0_/D

The buffer trees behind the two large input nets are given below, as the
placed stage reports them. The reset reaches 1,778 gates (the synchronous
reset enters the logic through gates, not at the flops) over 38 buffers.
No violator of slew, capacitance or fanout is left with ``scan_en`` free.

.. code-block:: none

   port       port_net  buffers  levels   max_fanout    sinks
   scan_en           1       93      18           75     5292
   rst_n             1       38       6           81     1778

The floorplan and scan rules (``scripts/check_floorplan.tcl``) hold on the
placed database.

.. code-block:: none

   ok    utilization 53.70% (cells 4336 um2, macros 4309 um2, core 16100 um2)
   ok    macro row at 0.576 um: ways 0 1, pin channels 6.01 and 6.03 um
   ok    macro row at 64.368 um: ways 2 3, pin channels 6.01 and 6.03 um
   ok    240 signal pins on the east edge, on M4 tracks, in group order
   ok    signal routing up to M6
   ok    supply straps up to M7
   ok    5177 scan flops and 115 clock gates with SE on scan_en
   ok    scan chain 0: 1295 flops
   ok    scan chain 1: 1295 flops
   ok    scan chain 2: 1295 flops
   ok    scan chain 3: 1292 flops
   check_floorplan: all rules hold

The sign-off's early run on this database passed its constraint and tap
checks.

.. code-block:: none

   signoff run signoff/atc_slice.toml --early build/flow/atc_slice/results/6_place.odb -j 2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  constrained  19 of 19 items passed, 153 s
   PASS  sdc          20 of 20 items passed, 154 s
   SIGNOFF PARTIAL atc_slice (not signed off): 5 passed; not run: design, bench, ...

The timing views were then written at the SS, TT and FF corners, one session
a corner, since the top's sign-off configuration reads all three.

5 Before and after
==================

The figures of both runs are compared below.

==========================================  ============  ============
Figure                                      Run A         Run B
==========================================  ============  ============
WNS at global placement                     -162.2 ps     +56.8 ps
TNS at global placement                     -3,152.0 ps   0.0 ps
WNS after repair                            +2.2 ps       +57.6 ps
Buffers on ``scan_en``                      0             93
``scan_en`` pin in the timing view          6,345.6 fF    6.4 fF
``rst_n`` pin in the timing view            5.7 fF        10.7 fF
==========================================  ============  ============

6 Not checked
=============

Hold, clock tree, routing and extracted parasitics were not run, so the
figures above rest on placement estimates with ideal clocks. The SRAM views
are typical only, so every path through a macro is an estimate. The timing
view carries no clock insertion delay and serves the top's placement only.
The layout picture ``atc_slice_place.png`` in this folder is a generated file,
written by ``flow/lib/layout_image.py`` (``make slice-image``) from the
placed DEF.
