Runs
====

Each row is one run of the flow or of a sign-off check that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 240 ps setup uncertainty. Before the clock tree
the clocks are ideal. The layout picture (``layout.png``) is drawn from the routed DEF of the base by
``flow/picture.tcl`` (``make picture``), without supply straps and fill. The placement pictures
(``placement-*.png``) are drawn from a placed DEF and its global route's congestion report by
``flow/placement_picture.py`` (``make placement-picture``), with the cells coloured by unit and
the gcells over capacity marked: ``placement-base.png`` is the base of releases 1.0 to 1.2,
``placement-final.png`` the final revision of release 1.2 (runs F28 and F29), and
``placement-final-f8.png``, ``placement-final-f15.png``, ``placement-final-f19.png`` and
``placement-final-f24.png`` its runs F8, F15, F19 and F24 (release 1.1). ``layout-release-final.png``
is the routed final revision of release 1.2. ``placement-base-m3.png``, ``placement-final-m3.png``,
``layout-m3.png`` and ``layout-final-m3.png`` are both revisions of run M3, on the mended RTL. ``placement-final-m5.png`` is the final revision of run M5, not kept. ``layout-m4.png`` is the base of run M4, signed off on the mended RTL. ``placement-base-m6.png``, ``placement-final-m6.png`` and ``layout-final-m6.png`` are both revisions of run M6, on the RTL with the entry reach, and ``placement-base-m7.png`` is the base of run M7, not kept. ``layout-final-m9.png`` is the final revision of run M9 and ``layout-m10.png`` the base of run M10, both M6's routed databases after the ECO stage of ``eco-rounds.rst``. ``layout-final-m11.png`` is the final revision of run M11 and ``layout-base-m12.png`` the base of run M12, on the RTL with the refresh floor before the first emitted key (``first-key.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 14 10 12

   * - Run (record)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (gcell edges)
     - DRC
     - Placed cell area (mm2)
   * - First outline, 5.94 mm2 (``outline.rst``)
     - global route failed
     - n/a
     - n/a
     - n/a
     - route failed (GRT-0116)
     - not run
     - not recorded
   * - First full placement, before the heap fix (``placement.rst``)
     - placement
     - -0.21
     - -6.63
     - -0.56 (ideal clocks)
     - estimate only
     - not run
     - 2.63
   * - Placement after the heap fix (``placement.rst``)
     - placement
     - +0.05
     - 0.00
     - -0.46 (ideal clocks)
     - estimate only
     - not run
     - 2.50
   * - First clock tree and global route (``global-route.rst``)
     - global route
     - -0.409
     - -1.37
     - +0.114
     - 8,159
     - not run
     - 2.48 (placement WNS -0.001 ns)
   * - SRAM clocks on the register tree, channel mouths cleared (``sram-clocks.rst``)
     - global route
     - -0.062
     - -0.06
     - +0.111
     - 1,717
     - not run
     - 2.51 (placement WNS -0.672, reset recovery)

   * - First full pass, base, first build (``first-pass.rst``)
     - GDS, whole sign-off
     - -1.948 (flow), -2.196 (sign-off)
     - -52.73 (flow)
     - +0.051 (flow), -0.113 (sign-off, shift outputs)
     - 0 short of tracks before routing
     - 0
     - 2.60
   * - First full pass, base, second build (``first-pass.rst``)
     - GDS, whole sign-off
     - -1.625 (flow), -1.908 (sign-off)
     - -60.77 (flow)
     - +0.066 (flow), +0.036 (sign-off)
     - 21 short of free tracks after the SRAM clock reroute
     - 0
     - 2.60
   * - First full pass, final revision (``first-pass.rst``)
     - GDS, whole sign-off
     - -5.702 (flow)
     - -487.6 (flow)
     - -0.614 (flow)
     - 2,089 nets over 1,841 tracks into lane 1
     - 6,877 after routing, 210 at the finish check
     - 3.30
   * - Base, storage split by bit position (``closure.rst``, attempt 1, not kept)
     - ECO
     - -3.101 (maximum RC)
     - n/a
     - n/a
     - 2 before routing
     - 0 after routing
     - not recorded
   * - Base, pipeline fenced about the spine (``closure.rst``, attempt 2, stopped)
     - placement
     - -0.982
     - n/a
     - n/a
     - 6,498 short of tracks in the placement's estimate
     - not run
     - n/a
   * - Base, pins in bit order, rebuilds B1 to B7a (``closure.rst``)
     - finish
     - -2.366 to +0.032 (maximum RC)
     - -425.8 to 0.00
     - +0.047 to +0.082
     - 0 to 131
     - 0 after routing
     - not recorded
   * - Base, vias with resistance, B7b (``closure.rst``, commit ee8242f)
     - GDS, whole sign-off
     - -0.092 (flow, maximum RC), -0.045 (sign-off)
     - -0.22 (flow)
     - +0.083 (flow)
     - 0
     - 0
     - 2.61
   * - Final revision, delayed window in its own region, F2 (``closure.rst``)
     - global route
     - -0.029
     - -0.03
     - +0.100
     - 257 short of free tracks, 3,238 over adjusted capacity
     - not run
     - 3.10 (placement)
   * - Final revision, band at 80%, F3 (``closure.rst``, commit 8386eff)
     - global route
     - -0.030
     - -0.04
     - +0.064
     - 2,434 over adjusted capacity
     - not run
     - not recorded
   * - Base, banks clocked earlier in the ECO stage, E5 (``closure.rst``, attempt 4, commit 835af63)
     - finish, sign-off slack, electrical and clocks
     - -0.045 (flow, maximum RC), +0.003 (sign-off)
     - -0.09 (flow)
     - +0.082 (flow)
     - 0
     - 0 after routing
     - 2.61
   * - Final revision, band at 86% and window at 80%, F4 (``closure.rst``, commit bdb998f)
     - finish, sign-off slack, electrical, clocks, routing, antenna, parasitics
     - -1.767 (flow, maximum RC), -1.666 (sign-off)
     - -187.5 (flow)
     - +0.080 (flow), +0.005 (sign-off, fast)
     - 22 short of free tracks, 2,448 over adjusted capacity
     - 0 after routing
     - 3.24
   * - Release 1.0, base (``release.rst``, commit 38b1b7b)
     - GDS, whole sign-off under the release bars
     - +0.003 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - 0
     - 0
     - 2.61
   * - Release 1.0, final revision (``release.rst``, commits 38b1b7b and 8cbbed9)
     - GDS, whole sign-off, then under the release bars
     - -1.666 (sign-off)
     - -137.6 (sign-off)
     - +0.005 (sign-off, fast)
     - 22 short of free tracks, 2,448 over adjusted capacity
     - 0
     - 3.24
   * - Base, whole sign-off on a clean checkout (``closure.rst``, commit 706bf77)
     - GDS, whole sign-off with the record
     - +0.003 (sign-off)
     - 0.00
     - +0.077 (sign-off, fast)
     - 0
     - 0
     - 2.61
   * - Final revision, redesigned window, window at 75% and band at 90%, F8 (``closure.rst``,
       commit fa4e250)
     - GDS, whole sign-off with the record
     - -0.561 (flow, maximum RC), -0.519 (sign-off)
     - -158.3 (flow), -101.8 (sign-off)
     - +0.081 (flow), +0.080 (sign-off, fast)
     - 3 short of free tracks, 4,704 over adjusted capacity
     - 0 after routing
     - 3.22
   * - Final revision, copied reset release and init flags in F8's floorplan, F11
       (``closure.rst``, commit b7066c8 with F8's floorplan)
     - detailed routing, stopped (14,078 violations in the sixth iteration)
     - -0.070 (global route)
     - -0.37 (global route)
     - +0.100 (global route)
     - 386 short of free tracks
     - not finished
     - not recorded
   * - Final revision, the east column beside the root strips left to the lanes, window at 80%,
       F15 (``closure.rst``, commit 536a403)
     - finish, sign-off slack check
     - -0.727 (flow), -0.758 (sign-off)
     - -143.9 (flow), -97.3 (sign-off)
     - +0.079 (flow)
     - 669 short of free tracks
     - 0 after routing
     - 3.25
   * - Final revision, F15 with the reset release copies moved to their loads, F19
       (``closure.rst``, commit 2126230)
     - finish
     - -0.789 (flow)
     - -62.3 (flow)
     - +0.059 (flow)
     - 596 short of free tracks
     - 0 after routing
     - 3.27
   * - Final revision, F19 with the pin cells and area priced at 20% for 1% of period in every
       stage, F20 (``closure.rst``)
     - detailed routing, 90 violations left after 58 min; stopped in the ECO stage
     - -3.119 (routed)
     - -542.5 (routed)
     - -0.092 (routed)
     - 1,234 short of free tracks
     - 90 after routing
     - not recorded
   * - Final revision, F19 with the pin cells and that price in the ECO stage alone, F21
       (``closure.rst``)
     - finish
     - -1.823 (flow)
     - -149.1 (flow)
     - +0.084 (flow)
     - 530 short of free tracks
     - 0 after routing
     - not recorded
   * - Final revision, F21's routed layout with the ECO stage at the default price, F22
       (``closure.rst``)
     - ECO stage
     - -1.796 (flow)
     - -139.1 (flow)
     - +0.083 (flow)
     - 530 short of free tracks
     - 0 after routing
     - not recorded
   * - Final revision, F22 with the wire estimates from the extraction rules, F23
       (``closure.rst``, commit b212fc8)
     - finish, sign-off slack and electrical checks
     - -0.272 (flow), -0.263 (sign-off)
     - -5.89 (flow), -4.35 (sign-off)
     - +0.080 (flow), +0.034 (sign-off)
     - 784 short of free tracks
     - 0 after routing
     - not recorded
   * - Final revision, F23 with the ECO stage's port buffer step, F24 (``release.rst``, release
       1.1 second run, commit 61f8089)
     - GDS, whole sign-off
     - -0.272 (flow), -0.263 (sign-off)
     - -5.87 (flow), -4.33 (sign-off)
     - +0.080 (flow), +0.034 (sign-off)
     - 784 short of free tracks
     - 0
     - 3.28
   * - Final revision, F24's routed layout with later clocks on the read registers of failing
       reads, F25 (``closure.rst``)
     - ECO stage, sign-off slack and electrical
     - -0.049 (flow), -0.003 (sign-off)
     - -0.17 (flow)
     - +0.081 (flow), +0.036 (sign-off)
     - as F24
     - 0
     - not recorded
   * - Final revision, as F25 with reads within 0.05 ns, F26 (``closure.rst``)
     - ECO stage, sign-off slack and electrical
     - -0.113 (flow), -0.059 (sign-off)
     - -0.75 (flow)
     - +0.034 (sign-off)
     - as F24
     - 0
     - not recorded
   * - Final revision, read registers moved to their pins, F27 (``closure.rst``, not kept)
     - routed, stopped in the ECO stage
     - -1.040 (routed)
     - -17.9 (routed)
     - -0.035 (routed)
     - 763 short of free tracks
     - 67 left after 52 min
     - not recorded
   * - Final revision, outer bank rows at the core edge, F28 (``closure.rst``)
     - GDS, sign-off slack and electrical
     - -0.220 (flow), -0.207 (sign-off)
     - -4.25 (flow)
     - +0.080 (flow), +0.072 (sign-off)
     - 525 short of free tracks
     - 0
     - not recorded
   * - Final revision, F28's routed layout with later clocks on the read registers, F29
       (``closure.rst``, ``release.rst``, release 1.2)
     - GDS, whole sign-off
     - -0.044 (flow), +0.019 (sign-off)
     - -0.06 (flow), 0 (sign-off)
     - +0.077 (flow), +0.072 (sign-off)
     - 525 short of free tracks
     - 0
     - 3.28

   * - Base, key and reset mends, M1 (``key-mends.rst``, commit 69e8033)
     - ECO stage, stopped
     - -2.656 (flow)
     - -192.1 (flow)
     - +0.036 (flow)
     - 507 over adjusted capacity
     - not run
     - not recorded
   * - Final revision, key and reset mends, M1 (``key-mends.rst``)
     - ECO stage
     - -0.549 (flow)
     - -35.2 (flow)
     - +0.075 (flow)
     - 207 short of free tracks
     - 0 (router)
     - not recorded
   * - Base, entry bound before the sector select, M2 (``key-mends.rst``, commit 1e3feed)
     - GDS, slack and electrical
     - -0.567 (flow), -0.423 (sign-off)
     - -13.85 (flow)
     - +0.080 (flow), +0.073 (sign-off)
     - 0
     - 0 (router)
     - not recorded
   * - Final revision, M2 (``key-mends.rst``)
     - detailed route, stopped
     - -0.720 (global route)
     - -44.4 (global route)
     - +0.045 (global route)
     - 1,025 short of free tracks
     - 64,482 after 3 passes
     - not recorded
   * - Base, entry bound in the slot and reset cells at the pins, M3 (``key-mends.rst``, commit
       25588eb)
     - GDS, whole sign-off
     - -0.130 (flow), -0.076 (sign-off)
     - -0.75 (flow), -0.21 (sign-off)
     - +0.081 (flow), +0.076 (sign-off)
     - 272 over adjusted capacity, 9 short of free tracks
     - 0 (router)
     - not recorded
   * - Final revision, M3 (``key-mends.rst``)
     - GDS, whole sign-off
     - -0.858 (flow), -0.756 (sign-off)
     - -73.9 (flow), -48.7 (sign-off)
     - -0.047 (flow), -0.054 (sign-off)
     - 776 short of free tracks
     - 0 (router)
     - not recorded
   * - Base, M4: M3's routing with the ECO stage of commit 318a9ef (``key-mends.rst``)
     - GDS, whole sign-off (twice)
     - -0.074 (flow), +0.0003 (sign-off)
     - -0.11 (flow), 0 (sign-off)
     - -0.032 (flow), +0.045 (sign-off)
     - 272 over adjusted capacity
     - 0 (router)
     - not recorded
   * - Final revision, M5: channel ends at half density (``key-mends.rst``, commit 8d5f50a)
     - detailed route, stopped at 90 minutes
     - -0.116 (global route), -1.043 (routed)
     - -1.17 (global route)
     - +0.102 (global route)
     - 3,980 over adjusted capacity
     - 3,268
     - not recorded
   * - Base, M6: the entry reach (``entry-reach.rst``, commit 76ca204)
     - GDS
     - -1.394 (flow)
     - -89.82 (flow)
     - -0.033 (flow, minimum RC)
     - 0
     - 0 (router)
     - not recorded
   * - Final revision, M6 (``entry-reach.rst``, commit 76ca204)
     - GDS, whole sign-off
     - -0.205 (flow), -0.192 (sign-off)
     - -3.54 (flow), -2.485 (sign-off)
     - -0.008 (flow, minimum RC), met (sign-off)
     - 2,375 over adjusted capacity
     - 0 (router)
     - not recorded
   * - Base, M7: mouths stepped through 80 um more at 50% (``entry-reach.rst``, not kept)
     - ECO stage's first pass
     - -1.212 (first pass)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - not recorded

   * - Base, M8: ECO stage with one full round (``eco-rounds.rst``, on M6's routed base)
     - GDS
     - -0.520 (flow)
     - -16.90 (flow)
     - -0.004 (flow, minimum RC)
     - 0
     - 0 (router)
     - not recorded
   * - Base, M9: ECO stage of commit 76f929d (``eco-rounds.rst``)
     - GDS
     - -0.500 (flow)
     - -17.73 (flow)
     - +0.040 (flow, minimum RC)
     - 0
     - 0 (router)
     - not recorded
   * - Final revision, M9: ECO stage of commit 76f929d (``eco-rounds.rst``, on M6's routed final revision)
     - GDS, whole sign-off
     - -0.097 (flow), -0.086 (sign-off)
     - -1.16 (flow), -0.142 (sign-off)
     - +0.007 (flow, minimum RC), +0.040 (sign-off)
     - 2,375 over adjusted capacity (M6)
     - 0 (router), DRC and LVS clean
     - 3.27 (sign-off)
   * - Base, M10: ECO stage of commit 7e68ac7 (``eco-rounds.rst``)
     - GDS, whole sign-off
     - -0.331 (flow), -0.277 (sign-off)
     - -8.19 (flow), -3.607 (sign-off)
     - +0.078 (flow, minimum RC), +0.076 (sign-off)
     - 0
     - 0 (router), DRC and LVS clean
     - 2.64 (sign-off)
   * - Base, M11: flow of commit 5e6f9f6 (``first-key.rst``)
     - detailed routing
     - -11.336
     - -253.27
     - -0.069
     - 0 (668 over adjusted capacity)
     - 0 (router)
     - not recorded
   * - Final revision, M11: flow of commit 5e6f9f6, ECO stage of 0ce3c08 (``first-key.rst``)
     - GDS, whole sign-off
     - -0.054 (flow), -0.047 (sign-off)
     - -0.14 (flow), -0.103 (sign-off)
     - +0.036 (flow, minimum RC), +0.001 (sign-off)
     - 3,062 (adjusted capacity)
     - 0 (router), DRC and LVS clean
     - 3.28 (sign-off)
   * - Base, M12: arbiters in the spine, commit 0ce3c08 (``first-key.rst``)
     - GDS, whole sign-off
     - -0.523 (flow), -0.414 (sign-off)
     - -22.86 (flow), -15.87 (sign-off)
     - +0.010 (flow, minimum RC), +0.002 (sign-off)
     - 0 (1,385 over adjusted capacity)
     - 2 (router, before the ECO stage), DRC and LVS clean
     - 2.68 (sign-off)

Records
-------

* ``outline.rst``: trial synthesis of both revisions and the derived outline.
* ``placement.rst``: placed timing of every heap stage, before and after the heap fix.
* ``global-route.rst``: clock tree and global route, the SRAM clock skew and the overflow.
* ``sram-clocks.rst``: the SRAM clock pins on the register tree and the cleared channel mouths.
* ``mutants.rst``: the mutation check, before and after the new bench cases.
* ``first-pass.rst``: both revisions to GDS and whole sign-off runs, the detours along the bank
  channels, and the final revision's overflow.
* ``closure.rst``: the classes of the base's setup miss, the corrections to the flow's timing, three
  structural attempts, the rebuilds with the pins in bit order, the banks clocked earlier in the
  ECO stage, the final revision's region and routed layout, the redesigned window's floorplans
  (F6 to F10), the whole sign-off runs of commit 706bf77 (base) and fa4e250 (final revision), and
  the final revision's routed layout read by detours, path classes and buffer trees with the
  attempts F11 to F19 that followed, the ports at the window's region and the wire estimates
  of F20 to F24, and the SRAM read loops bank by bank with the runs F25 to F29.
* ``release.rst``: releases 1.2, 1.1 (two runs) and 1.0 of both revisions from a clean checkout,
  with the sign-off lines.
* ``key-mends.rst``: both revisions laid out again with the key and reset mends (M1 to M5), the
  arbiter path and the skid column's congestion that the bound first caused, and the setup that
  neither revision closes yet.
* ``entry-reach.rst``: both revisions laid out again with the lane entry's reach (M6), the base's
  ECO stage that undid its largest round for two shorts at a channel mouth, and the trials on it
  (M7).
* ``eco-rounds.rst``: the ECO stage's full rounds, the capture step's hold bound at the fast corner
  and the bank clocks' fanout, run on M6's routed databases (M8 to M10), with the final revision's
  and the base's whole sign-off runs and why the base's late paths are wire-bound.
* ``first-key.rst``: both revisions laid out again with the reach and refresh floor before a lane's
  first emitted key (M11), the skid column's overflow in the base and the arbiters' regions in the
  spine (M12), with both whole sign-off runs.
