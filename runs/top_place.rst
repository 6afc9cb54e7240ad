=============================
Top placement on slice views
=============================

1 Runs
======

The top (``hazel_atc``) was taken through floorplan, power grid, global
placement, electrical repair and setup repair, with the four slices as the
abstract and slow-corner timing view of a placed slice. Timing is setup at
the SS corner with ideal clocks and placement parasitics, so no hold figure
exists yet. The runs differ as the table below gives.

=====  =====================  ======================  =================  =========
Run    Top netlist            Slice views             SDC                Top scan
=====  =====================  ======================  =================  =========
A      synthesized at 00:17   slice run A (01:34)     with added delays  none
B      commit c4bc75c         slice run B (02:42)     committed          swapped
C      commit 102a7d2         slice run B (02:42)     committed          swapped
D      commit 1e892aa         slice run B (02:42)     committed          swapped
=====  =====================  ======================  =================  =========

Runs B and C were made with these commands, on four threads, after the slice
(see the slice placement record).

.. code-block:: none

   make synth-top SYN_THREADS=4
   make top-place NUM_CORES=4

2 Run A and what it left open
=============================

Run A closed setup after repair. The tool's own summary lines were these.

.. code-block:: none

   3_1_global_place   WNS   -254.4 ps  TNS  -155102.2 ps  failing endpoints 1604
   3_2_repair_design  WNS   -157.9 ps  TNS  -100094.9 ps  failing endpoints 1450
   3_3_place          WNS     18.6 ps  TNS        0.0 ps  failing endpoints 0

The worst paths at global placement ran from the DMA port's issue parity into
the in-flight counters, 13 cells deep.

.. code-block:: none

   -254.4  13  u_dma_port0.issue_parity$_DFF_P_/QN  u_inflight_ctr.count[1464]$_DFF_P_/D

Three things failed or went unchecked in run A.

- The slices' views gave each ``scan_en`` pin 6,345.6 fF, since the slice
  left that net unbuffered. With ``scan_en`` free after repair, 142 pins broke
  the slew limit, the clock gates' test enables at up to 304,743 ps. An
  earlier attempt that left ``scan_en`` free for setup repair stopped with
  ``[CRITICAL RSZ-2008] buffering pin clone13256/Y: wire step options empty``.
- The setup check was clean only with a development copy of the SDC that
  gave both resets an input delay. The committed SDC gave
  ``There are 2 input ports missing set_input_delay. presetn rst_n``.
- The top had 10,148 plain flip-flops and no scan swap.

3 Fixes before run B
====================

The following changes were made.

- The slice buffers its ``scan_en`` net (slice record, section 3), so its
  view gives the pin 6.4 fF.
- The resets keep no input delay, as asynchronous inputs under the
  specification's bound of ``set_max_delay 1.0 ns -ignore_clock_latency`` and
  ``set_false_path -hold``. A clocked port would keep its hold check, which the
  exception removes. The flow's setup check now accepts an input without an
  input delay only when every path from it ends at a ``set_max_delay`` and none
  has a hold check, and the written reason stands above the exception in the
  SDC.
- The top swaps every flip-flop for its scan twin before the floorplan,
  except the eight asynchronous-reset flops of the reset synchronizers and
  the first stage of the two data synchronizers of the APB bridge.
- The top uses the library's stage report in place of its own copy.

4 Run B
=======

The setup check was clean with the committed SDC. Its report reads as
follows.

.. code-block:: none

   scan swap: 8 flops kept off the chains by u_*reset*.stage*
   scan swap: 2 flops kept off the chains by u_apb_regs.u_*_sync.stage1*
   scan swap: 10079 flops replaced by SDFH, 131 clock gates with SE on scan_en
   asynchronous input presetn: set_max_delay on every path, no hold check
   asynchronous input rst_n: set_max_delay on every path, no hold check
   10079 scan inputs (SI) are open until the chains are stitched

Setup did not close. The tool's own lines were these.

.. code-block:: none

   3_1_global_place WNS   -404.7 ps  TNS  -208492.5 ps  failing endpoints 11717
   3_2_repair_design WNS   -368.9 ps  TNS  -207814.3 ps  failing endpoints 1679
   [WARNING RSZ-0062] Unable to repair all setup violations.
   3_3_place        WNS   -132.8 ps  TNS     -545.0 ps  failing endpoints 18
   Design area 72973 um^2 85% utilization.

Every failing path after repair but one starts at the TDISP request port on
the west edge and ends in the TDISP table or its status register at the
south station, 17 to 19 cells deep against an input budget of 450 ps.

.. code-block:: none

   -132.8  19  tdisp_iface[1]                          u_tdisp_table.effect_advance$_SDFF_PN0_/D
   -117.2  19  tdisp_iface[1]                          effect_valid$_SDFF_PN0_/D
    -89.3  19  tdisp_iface[1]                          tdisp_status[0]$_DFF_P_/D
     -7.9  24  u_inflight_ctr.settle_iface[0]$_DFF_P_  u_inflight_ctr.count[95]$_SDFF_PP0_/D

None of the 50 worst paths of run A at any stage started at the TDISP port.
These paths pass the table's decode logic before their first register, so
they are a matter for the RTL (for example a register at the port) rather
than for placement.

The second fault was ``scan_en``. Its port buffer was inserted, but
``repair_design`` left it driving all 10,214 loads (10,079 scan flops, 131
clock gates and four slices), and 10,212 pins broke the slew limit at about
112,708 ps.

.. code-block:: none

   port       port_net  buffers  levels   max_fanout    sinks
   scan_en           1        1       2        10214    10214
   rst_n             1        1       2            5        5

In a new session on run B's global placement database, with placement
parasitics estimated after the buffer was inserted, ``repair_design`` built
the tree as the slice's flow does.

.. code-block:: none

   [INFO RSZ-0038] Inserted 239 buffers in 8 nets.
   port       port_net  buffers  levels   max_fanout    sinks
   scan_en           1      229      28           58    10214

The estimate after the buffer was taken for the cause and added to the
placement stage for run C, which showed that it was not (section 5). The
top's ``rst_n`` reaches five cells behind its port buffer (the reset
synchronizers and the ready gating), so it needs no tree.

The floorplan and scan rules hold on run B's placed database, and fail, as
they must, on a copy with one cell moved into the keep-out's halo
(``make check-floorplan-top-selftest``).

.. code-block:: none

   ok    die 373.356 x 233.280 um, aspect 1.600
   ok    slices in NW, SW, NE and SE, oriented NW R0 SW MX NE MY SE R180
   ok    channel W 8.616 um
   ok    channel E 8.616 um
   ok    keep-out 176.678 118.640 196.678 142.640 obstructed on M1,M2,M3,M4,M5, its 2.0 um halo free of cells and rows
   ok    port pins on their edges, clk and rst_n at the south centre, TDISP in the west channel
   ok    slice pins on the top's M4 tracks (960 pins, slice_pin_tracks.rpt)
   ok    signals up to M7, supply straps on M8 M9
   ok    8 flops off the chains as u_*reset*.stage* (DFFASRHQN*)
   ok    2 flops off the chains as u_apb_regs.u_*_sync.stage1* (DFFHQN*)
   ok    10079 scan flops and 131 clock gates with SE on scan_en
   skip  scan chains of the top: not stitched yet
   check_floorplan: all rules hold

   FAIL  instance _37392_ stands in the keep-out or its halo
   check_floorplan: 1 rule(s) broken

The committed constraints pass the sign-off's early run at both levels, the
top on the synthesized netlist of run C and the slice on its placed database
of run B.

.. code-block:: none

   signoff run signoff/hazel_atc.toml --early build/syn/hazel_atc/hazel_atc.v -j 2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  sdc          23 of 23 items passed, 147 s
   SIGNOFF PARTIAL hazel_atc (not signed off): 4 passed; not applicable: placement; ...

5 Runs C and D
==============

Run C repeats run B with the parasitics estimated after the port buffer, on
the top netlist that was synthesized at 02:46 from commit 102a7d2 (a change of
the TDISP table and of the slice's data capture), with the slice views of run
B. ``scan_en`` was again left unbuffered, and setup got worse.

.. code-block:: none

   3_1_global_place WNS   -497.0 ps  TNS  -190682.0 ps  failing endpoints 11712
   port       port_net  buffers  levels   max_fanout    sinks
   scan_en           1        1       2        10214    10214
   3_2_repair_design WNS   -464.4 ps  TNS  -189763.2 ps  failing endpoints 1677
   3_3_place        WNS   -138.1 ps  TNS   -95469.7 ps  failing endpoints 1521

After repair the TDISP paths are still the worst, and most failing
endpoints are now in-flight counters, 22 cells from the settle register.

.. code-block:: none

   -138.1  20  tdisp_iface[1]                          u_tdisp_table.effect_advance$_SDFF_PN0_/D
   -113.3  22  u_inflight_ctr.settle_iface[3]$_DFF_P_  u_inflight_ctr.count[187]$_SDFF_PP0_/D
   -111.9  22  u_inflight_ctr.settle_iface[3]$_DFF_P_  u_inflight_ctr.count[180]$_SDFF_PP0_/D

A new session on run C's global placement database, with the stage's own
margins, built the ``scan_en`` tree again.

.. code-block:: none

   [INFO RSZ-0038] Inserted 332 buffers in 53 nets.
   port       port_net  buffers  levels   max_fanout    sinks
   scan_en           1      278      34           46    10214

The cause is therefore the session. ``repair_design`` leaves the net alone
when it runs in the session of the timing-driven global placement, and
repairs it in a session that starts from the saved database, as the slice's
repair stage does. The top's placement is now split in the same way, into a
global placement stage (``place_global.tcl``) and a repair stage
(``place_repair.tcl``). Run D makes that check, on the top netlist of commit
1e892aa (the TDISP request registered at the port), with the slice views of
run B. It ran at six threads, in a clean copy of that commit with the flow
scripts of the split placement, because the shared build folder was in use.

.. code-block:: none

   make synth-top SYN_THREADS=4
   make top-place NUM_CORES=6 TOP_SLICE_LEF=views/atc_slice.lef TOP_SLICE_LIB=views/atc_slice_ss.lib

The split session built the ``scan_en`` tree, and setup closed.

.. code-block:: none

   3_1_global_place WNS   -187.2 ps  TNS  -169870.0 ps  failing endpoints 11630
   port       port_net  buffers  levels   max_fanout    sinks
   scan_en           1      277      27           47    10224
   rst_n             1        2       3            5        5
   [WARNING RSZ-0062] Unable to repair all setup violations.
   3_3_place        WNS     17.3 ps  TNS        0.0 ps  failing endpoints 0
   Design area 73005 um^2 85% utilization.

The TDISP paths are gone from the worst list. The worst paths left are the
in-flight counters, 21 to 26 cells from the settle, release and port
registers, with 17 to 20 ps of slack.

.. code-block:: none

   17.3  23  u_inflight_ctr.settle_iface[0]$_DFF_P_  u_inflight_ctr.count[263]$_SDFF_PP0_/D
   19.3  22  release_iface[8]$_DFF_P_                u_inflight_ctr.count[1147]$_SDFF_PP0_/D
   19.7  26  u_dma_port1.release_valid$_SDFF_PN0_     u_inflight_ctr.count[683]$_SDFF_PP0_/D

Eleven pins still break the 320 ps slew limit after repair, the worst at
568.1 ps (``_48637_/A2``). They were not diagnosed in this run. The placed
top has 44,057 standard cells, 3,423 of them SLVT (7.8%). The floorplan and
scan rules hold on its floorplan and placed databases (10,089 scan flops, 131
clock gates, the 8 plus 2 listed flops off the chains).

6 Before and after
==================

The figures of the runs are compared below.

==============================  =============  =============  =============  =============
Figure                          Run A          Run B          Run C          Run D
==============================  =============  =============  =============  =============
WNS at global placement         -254.4 ps      -404.7 ps      -497.0 ps      -187.2 ps
WNS after electrical repair     -157.9 ps      -368.9 ps      -464.4 ps      not reported
WNS after setup repair          +18.6 ps       -132.8 ps      -138.1 ps      +17.3 ps
TNS after setup repair          0.0 ps         -545.0 ps      -95,469.7 ps   0.0 ps
Failing endpoints               0              18             1,521          0
``scan_en`` slew violators      142            10,212         10,212         0
Slew violators in all           144            not recorded   not recorded   11
Plain flip-flops                10,148         10             10             10
==============================  =============  =============  =============  =============

7 Not checked
=============

Hold, clock tree, routing and extracted parasitics were not run. The slice
views carry no clock insertion delay and no parasitics of their own routing,
and their SRAM timing is typical only, so every figure here is an estimate.
The scan chains of the top are not stitched, so shift timing and the chains
are not checked. The layout picture ``hazel_atc_place.png`` in this folder is a
generated file, written by ``flow/hazel_atc/image.tcl`` (``make top-image``)
from run B's placed database. At its scale of 0.3 um a pixel the viewer draws
the slices, the keep-out and the grid but no standard cell.
