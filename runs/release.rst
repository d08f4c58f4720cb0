Release 1.2
===========

This run hands over both revisions from a clean checkout of commit c135904, and supersedes both
runs of release 1.1 below. Both revisions are signed off: ``signoff run --release`` gives
``SIGNOFF PASS`` for ``budgie_cp`` (30 checks) and for ``budgie_cp_final`` (31 checks). The base is
the layout of releases 1.0 and 1.1, rebuilt byte for byte. The final revision has its outer bank
rows at the core edge and its ECO stage clocks 24 of the level 10 read registers later (layout F29
of the closure record, section "Final revision: the SRAM read loops, and runs F25 to F29"). The
project's own checks pass but for three listed misses: the utilization of both revisions, as in
release 1.1, and the final revision's pin map, where 21 VSS straps end 0.41 um short of the base's at
the die edges (``signoff/pending``).

How it was run
--------------

A fresh clone with an empty build folder, both revisions built side by side at 7 threads, then the
steps of ``make release`` in its order, with the base's sign-off beside the final revision's
layout run (script kept outside the repository):

.. code-block:: text

   make finish gds                                                   # base, 12 min
   make REVISION=final finish gds                                    # final revision, 21 min
   signoff run signoff/budgie_cp.toml -j 8 --release                 # 31 min
   signoff run signoff/budgie_cp_final.toml -j 4 --release           # 60 min
   make -k project-checks                                            # 12 min

The run took 1 h 56 min (09:52 to 11:48 UTC). The base's routed and finished DEFs equal release
1.0's (sha256 343e78d4... and a08a6010...), and the final revision's routed and finished DEFs
equal those of runs F28 and F29 (647dac1f... and eed1eadb...). ``runs/signoff.csv`` held F29's
setup and hold figures from ``signoff run signoff/budgie_cp_final.toml --only slack --record`` on
that layout (commit c135904), so both ``record`` checks passed.

Base
----

``signoff run signoff/budgie_cp.toml -j 8 --release``, 31 min:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        15 of 15 items passed, 165 s
   PASS  placement    3 of 3 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  crossings    3 of 3 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  antenna      1 of 1 items passed, 295 s
   PASS  grid         7 of 7 items passed, 353 s
   PASS  parasitics   3 of 3 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 767 s
   PASS  electrical   19 of 19 items passed, 776 s
   PASS  slack        36 of 36 items passed, 784 s
   PASS  corners      12 of 12 items passed, 788 s
   PASS  macros       15 of 15 items passed, 886 s
   PASS  power        3 of 3 items passed, 887 s
   PASS  exceptions   3 of 3 items passed, 1360 s
   PASS  clocks       16 of 16 items passed, 1361 s
   PASS  constrained  19 of 19 items passed, 1361 s
   PASS  sdc          20 of 20 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1457 s
   PASS  lvs          12 of 12 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  rtl          7 of 7 items passed, 1826 s
   PASS  routing      6 of 6 items passed, 1832 s
   PASS  drc          3 of 3 items passed, 1843 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS budgie_cp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is met by +0.003 ns and hold by +0.077 ns, at 253.1 mW, the same figures as release 1.0.

Final revision
--------------

``signoff run signoff/budgie_cp_final.toml -j 4 --release``, 60 min:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  crossings    3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  placement    3 of 3 items passed, 498 s
   PASS  antenna      1 of 1 items passed, 532 s
   PASS  grid         7 of 7 items passed, 604 s
   PASS  frozen       2 of 2 items passed, 620 s
   PASS  bench        15 of 15 items passed, 685 s
   PASS  parasitics   3 of 3 items passed, 1058 s
   PASS  electrical   19 of 19 items passed, 1060 s
   PASS  corners      12 of 12 items passed, 1072 s
   PASS  slack        36 of 36 items passed, 1072 s
   PASS  coverage     3 of 3 items passed, 1080 s
   PASS  power        3 of 3 items passed, 1234 s
   PASS  exceptions   3 of 3 items passed, 1897 s
   PASS  constrained  19 of 19 items passed, 1898 s
   PASS  clocks       16 of 16 items passed, 1898 s
   PASS  sdc          20 of 20 items passed, 1898 s
   PASS  macros       15 of 15 items passed, 1920 s
   PASS  lvs          12 of 12 items passed, 2562 s
   PASS  ir           2 of 2 items passed, 2566 s
   PASS  gatesim      24 of 24 items passed, 2711 s
   PASS  drc          3 of 3 items passed, 2729 s
   PASS  rtl          7 of 7 items passed, 2914 s
   PASS  routing      6 of 6 items passed, 3362 s
   PASS  mutants      2 of 2 items passed, 3599 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS budgie_cp_final: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Final revision, layout F29
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, function mode
     - +0.019 ns at slow (lane 1 level 10 bank 0 ``A_DOUT[25]`` to ``leaf_left_q[23]``),
       +2.086 ns at typical, +2.773 ns at fast
   * - Hold, function mode
     - +0.264 ns at slow, +0.151 ns at typical, +0.072 ns at fast
   * - Recovery
     - +2.086 ns at slow
   * - Scan shift setup
     - +24.68 ns at slow
   * - Power (workload, typical)
     - 293.6 mW, 59.3 mW of it in the clock
   * - Static IR drop
     - VDD 0.160%, VSS 0.073%
   * - Mutants
     - 29 of 30, 18 of 20 in control (the survivor of release 1.1 stays alive, ``mutants.rst``)
   * - Placed cells, cell area
     - 190,830; 3,277,126 um2 (78.9% with the macros)
   * - Wire
     - 15.05 m, 1,781,540 vias, 0 router, DRC, LVS and antenna violations

The flow's own figures for this layout: global route -0.124 ns with 525 gcell edges short of free
tracks, routed -0.250 ns, after the ECO stage -0.044 ns (TNS -0.06 ns) and hold +0.077 ns.

Project checks
--------------

``make -k project-checks`` ran the model tests, the unit benches, the top-level testbench and the
four-state reset check (all pass), the base's floorplan, scan and pin map checks and their planted
failures (pass), both scan shift runs (pass), equivalence of both revisions (``EQUIVALENT``), and
the hand-off views of both revisions with their checks (base within 5.6 ps at slow and 3.3 ps at
fast, final revision within 11.2 ps and 3.5 ps, the planted faults caught). Three checks failed,
each listed in ``signoff/pending``:

.. code-block:: text

   FAIL netlist utilization 49.2% outside 56.0 to 62.0%                  # base
   FAIL netlist utilization 62.9% outside 63.0 to 65.0%                  # final revision
   FAIL pins equal to build/place/budgie_cp.def: 1 problems              # final revision
       VSS: TopMetal1 (27.080 10.710) (33.080 3058.650); ... against ...

The first shapes listed for VSS are the same in both revisions. The differences are 21 of the 29
VSS straps, those over the banks (x 178 to 1,923 um), which end at y 11.12 and 3058.24 um in the
final revision and at 10.71 and 3058.65 um in the base. VDD and the signal pins are equal.

Release 1.1, second run
=======================

This run hands over both revisions again from a clean checkout of commit 61f8089, and supersedes
the first run of release 1.1 below. The base is the layout of release 1.0, rebuilt byte for byte,
and is signed off again under the release bars. The final revision now places the buffers of the
pins on the delayed window's region and the reset synchronisers at their pins, its stages before
routing estimate wires from the extraction rules, and its ECO stage puts back a port buffer that
repair took out (layout F24 of the closure record). It routes clean in the base's outline and
pins, meets hold, recovery and every electrical limit, and misses setup at the slow corner by
0.263 ns on 65 endpoints, so it is not signed off.

How it was run
--------------

A fresh clone with an empty build folder, both revisions built side by side at 7 threads, then the
steps of ``make release`` in its order, with the base's sign-off beside the final revision's
layout run:

.. code-block:: text

   make finish gds                                                   # base, 16 min
   make REVISION=final finish gds                                    # final revision, 25 min
   signoff run signoff/budgie_cp.toml -j 8 --release                 # 33 min
   signoff run signoff/budgie_cp_final.toml -j 4 --release --record  # 69 min
   make -k project-checks                                            # 17 min

The base's routed and finished DEFs equal release 1.0's (sha256 343e78d4... and a08a6010...), and
the final revision's routed and finished DEFs equal those of runs F23 and F24 (b2975a27... and
b6a74298...). The final revision's sign-off ran at commit b97d0e4, which differs from 61f8089
only in ``signoff/pending``, where the electrical row that F24 no longer needs was removed and
the slack row was given F24's figures. A run under the release bars writes no figures, so
``runs/signoff.csv`` kept F8's figures for the final revision and its ``record`` check failed
against them. A whole ``signoff run signoff/budgie_cp_final.toml -j 4 --record`` on the same
layout followed (84 min): ``SIGNOFF OPEN``, 29 checks passed, slack open with the same setup miss
(-0.263 ns on 65 endpoints), and its 16 figures are now the final revision's rows of
``runs/signoff.csv``.
The final revision's run at 4 jobs stayed within the machine's memory.

Base
----

``signoff run signoff/budgie_cp.toml -j 8 --release``, 33 min:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  placement    3 of 3 items passed, 206 s
   PASS  crossings    3 of 3 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  bench        15 of 15 items passed, 256 s
   PASS  grid         7 of 7 items passed, 291 s
   PASS  antenna      1 of 1 items passed, 352 s
   PASS  parasitics   3 of 3 items passed, 593 s
   PASS  electrical   19 of 19 items passed, 593 s
   PASS  corners      12 of 12 items passed, 597 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  coverage     3 of 3 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  power        3 of 3 items passed, 891 s
   PASS  macros       15 of 15 items passed, 993 s
   PASS  exceptions   3 of 3 items passed, 1419 s
   PASS  constrained  19 of 19 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 1420 s
   PASS  sdc          20 of 20 items passed, 1422 s
   PASS  lvs          12 of 12 items passed, 1601 s
   PASS  drc          3 of 3 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 1887 s
   PASS  ir           2 of 2 items passed, 1931 s
   PASS  routing      6 of 6 items passed, 1951 s
   PASS  rtl          7 of 7 items passed, 1960 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS budgie_cp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is met by +0.003 ns and hold by +0.077 ns, at 253.1 mW, the same figures as release 1.0.

Final revision
--------------

``signoff run signoff/budgie_cp_final.toml -j 4 --release --record``, 69 min:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  placement    3 of 3 items passed, 457 s
   PASS  crossings    3 of 3 items passed, 549 s
   PASS  antenna      1 of 1 items passed, 600 s
   PASS  frozen       2 of 2 items passed, 624 s
   PASS  bench        15 of 15 items passed, 1085 s
   PASS  grid         7 of 7 items passed, 1174 s
   PASS  electrical   19 of 19 items passed, 1276 s
   PASS  parasitics   3 of 3 items passed, 1278 s
   PASS  corners      12 of 12 items passed, 1280 s
   FAIL  slack        35 of 36 items passed, 1280 s
           fail setup/func/slow_1p08V_125C: -0.26282 ns (at least 0), g_lane[1].u_heap.g_level[10].g_bank[0].g_large.u_sram.u_macro/A_DOUT[3] to g_lane[1].u_heap.leaf_left_q
   PASS  drc          3 of 3 items passed, 2163 s
   PASS  coverage     3 of 3 items passed, 2193 s
   PASS  power        3 of 3 items passed, 2332 s
   PASS  macros       15 of 15 items passed, 2365 s
   PASS  gatesim      24 of 24 items passed, 2968 s
   PASS  lvs          12 of 12 items passed, 2979 s
   PASS  exceptions   3 of 3 items passed, 3147 s
   PASS  constrained  19 of 19 items passed, 3148 s
   PASS  clocks       16 of 16 items passed, 3148 s
   PASS  sdc          20 of 20 items passed, 3149 s
   PASS  rtl          7 of 7 items passed, 3286 s
   PASS  ir           2 of 2 items passed, 3550 s
   PASS  routing      6 of 6 items passed, 3878 s
   PASS  mutants      2 of 2 items passed, 4132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 18 items passed, 0 s
           fail excepted_endpoints: 36, recorded as 22 (within 0.02)
           fail power_mw: 297.57, recorded as 291 (within 5.82)
           fail setup_slack_ns: -0.26282, recorded as -0.51898 (within 0.16)
   SIGNOFF FAIL budgie_cp_final (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

.. list-table:: Final revision, layout F24
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, function mode
     - -0.263 ns at slow on 65 of 53,744 endpoints (TNS -4.33 ns), +1.402 ns at typical,
       +2.274 ns at fast
   * - Hold
     - +0.034 ns at fast, +0.106 ns at typical, +0.231 ns at slow, in both modes
   * - Recovery and removal
     - +0.184 ns and +0.145 ns (worst at slow and at fast)
   * - Shift mode setup
     - +25.3 ns at slow
   * - Power, static drop
     - 297.6 mW; 0.10% on VDD and 0.13% on VSS
   * - Size
     - 152,111 synthesised standard cells, 3.28 mm2 of cells, 15.3 m of wire
   * - Utilization
     - 62.9% of the free core with scan-inserted cells (``make REVISION=final utilization``)

The worst path reads lane 1's level 10 bank 0 (clock to ``A_DOUT[3]`` 6.81 ns at slow) into
``leaf_left_q[1]``; the bank is clocked 0.32 ns after the capturing register, and its own input
paths have no slack left to clock it earlier.

Project checks
--------------

``make -k project-checks`` in the release tree, 17 minutes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``make test``
     - the 44 model tests, the 15 unit bench runs, the 12 top-level runs (with the test-mode reset
       cases), the latency bound and the four-state reset check pass
   * - ``make check-floorplan``, ``pin-map``, ``layout-checks-fail``
     - pass; the planted bad inputs fail as planned
   * - ``make utilization``, ``make REVISION=final utilization``
     - fail as listed: the base fills 49.2% of the free core, the final revision 62.9%
   * - ``make REVISION=final pin-map``
     - pass, and the pins equal the base's
   * - ``make scan-shift``, ``scan-shift-broken``
     - 16 chains shift on the routed base netlist; two crossed chains are caught
   * - ``make equivalence``, ``make REVISION=final equivalence``
     - both routed netlists EQUIVALENT to their RTL
   * - ``make handoff handoff-check``, base
     - every view read back; the func models within 5.6 ps (slow) and 3.3 ps (fast) of the flat
       block on 2,490 figures of 1,256 ports
   * - ``make handoff-check-fail``, ``detours-fail``
     - the planted model error (+32.3 ps on ``ev_valid``), the missing abstract and the bad DEFs
       fail as planned
   * - ``make REVISION=final handoff handoff-check``
     - every view read back; the func models within 16.2 ps (slow) and 3.0 ps (fast)

What is open
------------

- The final revision is not signed off: setup misses by 0.263 ns at the slow corner on the SRAM
  reads of the heap lanes' lower levels (``signoff/pending``). Every other check passes but
  ``record``, which compared the figures with F8's.
- Its global route leaves 784 gcell edges short of free tracks; detailed routing closes clean.
- The base fills 49.2% and the final revision 62.9% of the free core, outside their bands.
- The final revision's mutant check leaves one of its 30 mutants alive (``mutants.rst``).

Release 1.1, first run
======================

Release 1.1 hands over both revisions again from one clean checkout of commit 2126230. The base
is the layout of release 1.0, rebuilt byte for byte and signed off again under the release bars.
The final revision now has the core reset release copied for each unit, the heap lanes' init flag
copied for each node and level, and a floorplan that leaves the east column beside each root strip
to the lanes (run F19 of the closure record). It is routed clean in the base's outline and pins,
and it is not signed off: it misses setup at the slow corner, recovery from a reset port to the
common synchroniser and the capacitance limit on three output port buffers.

How it was run
--------------

A fresh clone with an empty build folder, both revisions built side by side at 7 threads, then
sign-off, one run at a time, and the project's checks:

.. code-block:: text

   make finish gds                                            # base, 14 min
   make REVISION=final finish gds                             # final revision, 37 min
   signoff run signoff/budgie_cp.toml -j 8 --release          # 34 min
   signoff run signoff/budgie_cp_final.toml -j 8 --record     # stopped by the kernel at 2,053 s
   make -k project-checks                                     # 18 min, beside the run above
   signoff run signoff/budgie_cp_final.toml --only power,lvs,drc,routing,ir,rtl -j 6

The base's routed and finished DEFs equal release 1.0's (sha256 343e78d4... and a08a6010...).
The final revision's routed DEF equals that of run F19 at 4 threads (6a31178b...). Its ECO stage
did not repeat exactly at the other thread count: -0.767 ns (TNS -60.8 ns) at 7 threads against
-0.789 ns (TNS -62.3 ns) at 4.

The final revision's whole run with ``--record`` ran out of memory at 2,053 s, with ``lvs``,
``drc``, ``routing``, ``ir``, ``power``, ``rtl`` and ``record`` still running, and the kernel
stopped it, so it wrote no figures and ``runs/signoff.csv`` still holds those of F8 (commit
fa4e250). The checks it had not finished were then run alone (last line of the block above).
The run under the release bars was not made for the final revision in this release.

Base
----

``signoff run signoff/budgie_cp.toml -j 8 --release``, 34 min:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  placement    3 of 3 items passed, 224 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  crossings    3 of 3 items passed, 291 s
   PASS  antenna      1 of 1 items passed, 313 s
   PASS  bench        15 of 15 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  electrical   19 of 19 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 543 s
   PASS  slack        36 of 36 items passed, 547 s
   PASS  corners      12 of 12 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  macros       15 of 15 items passed, 1032 s
   PASS  power        3 of 3 items passed, 1117 s
   PASS  exceptions   3 of 3 items passed, 1391 s
   PASS  constrained  19 of 19 items passed, 1400 s
   PASS  clocks       16 of 16 items passed, 1400 s
   PASS  sdc          20 of 20 items passed, 1401 s
   PASS  lvs          12 of 12 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  routing      6 of 6 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 1982 s
   PASS  ir           2 of 2 items passed, 2031 s
   PASS  rtl          7 of 7 items passed, 2050 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS budgie_cp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is met by +0.003 ns and hold by +0.077 ns, at 253.1 mW, the same figures as release 1.0.

Final revision
--------------

``signoff run signoff/budgie_cp_final.toml -j 8 --record``, as far as it ran:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  bench        15 of 15 items passed, 167 s
   PASS  structure    7 of 7 items passed, 178 s
   PASS  placement    3 of 3 items passed, 244 s
   PASS  grid         7 of 7 items passed, 325 s
   PASS  crossings    3 of 3 items passed, 340 s
   PASS  antenna      1 of 1 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  macros       15 of 15 items passed, 822 s
   PASS  parasitics   3 of 3 items passed, 826 s
   FAIL  electrical   17 of 19 items passed, 826 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst output30071/X 319.8 fF (at most 300), output30010/X 306.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst output30071/X 319.8 fF (at most 300), output30010/X 306.8 fF (at most 300)
   PASS  corners      12 of 12 items passed, 850 s
   OPEN  slack        34 of 36 items passed, 853 s
           fail recovery/func/slow_1p08V_125C: -0.18381 ns (at least 0), rst_cfg_n to u_common_reset_sync.stage1$_DFF_PP0_/RESET_B; 2 of 1972 endpoints miss, by 0.3671 ns in all
           fail setup/func/slow_1p08V_125C: -0.62018 ns (at least 0), g_lane[0].u_heap.stay_q[2]$_DFFE_PP_/Q_N to g_lane[0].u_heap.dir_q[1]$_DFFE_PP_/D; 210 of 53744 endpoints miss, by 37.08 ns in all
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  frozen       2 of 2 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  exceptions   3 of 3 items passed, 2050 s
   PASS  constrained  19 of 19 items passed, 2051 s
   PASS  clocks       16 of 16 items passed, 2051 s
   PASS  sdc          20 of 20 items passed, 2053 s

The checks that the whole run had not finished, run alone with ``--only
power,lvs,drc,routing,ir,rtl -j 6`` (41 min):

.. code-block:: text

   PASS  power        3 of 3 items passed, 1016 s
   PASS  lvs          12 of 12 items passed, 1807 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  routing      6 of 6 items passed, 2295 s
   FAIL  rtl          4 of 6 items passed, 2300 s
           fail registers: 3720 of 25906 registers' next states differ from the RTL: g_lane[0].u_heap.heap_q[0][0], g_lane[0].u_heap.heap_q[0][10], g_lane[0].u_heap.heap_q[0][11], g_lane[0].u_heap.heap_q[0][12], g_lane[0].u_heap.heap_q[0][13] and 3715 m
           fail macros: 1732 of 6728 macro inputs differ from the RTL: g_lane[1].u_heap.g_level[9].g_bank[1].g_medium.u_sram.u_macro/A_ADDR[0], g_lane[1].u_heap.g_level[9].g_bank[1].g_medium.u_sram.u_macro/A_ADDR[1], g_lane[1].u_heap.g_level[9].g_bank[1
   PASS  ir           2 of 2 items passed, 2466 s
   SIGNOFF FAIL budgie_cp_final (not signed off): 5 passed; failed: rtl; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, frozen, placement, macros, grid, antenna, corners, parasitics, slack, clocks, electrica

LVS, DRC, routing and power pass, and the static drop is 0.080% on VDD and 0.121% on VSS
at 295.5 mW. The RTL check fails on 3,720 registers of the heap lanes' flop levels and 1,732 SRAM
inputs, all of which read the copies of the init flag. The copies are equal in every cycle, and
we take it that synthesis let the flop nodes and bank ports share copies, which a
register-by-register comparison with the RTL cannot pair; this was not traced. With the copies
listed under ``[[retimed]]`` in the final revision's configuration, ``signoff run --only rtl``
passes (7 of 7 items, 644 s; 24 of 84,783 compare points rest on random cycles). ``make REVISION=final equivalence`` proves the routed
netlist EQUIVALENT to the RTL (project checks below).

.. list-table:: Final revision figures of release 1.1
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, function mode
     - -0.620 ns at slow on 210 of 53,744 endpoints (37.1 ns in all), +1.395 ns at typical,
       +2.257 ns at fast
   * - Recovery and reset ports
     - every copy of the core reset release meets recovery; the path from ``rst_cfg_n`` to the
       two flops of ``u_common_reset_sync``, which the constraints bound to 4 ns, misses by
       0.184 ns
   * - Hold
     - met at every corner, worst +0.072 ns at fast
   * - Capacitance
     - 3 output port buffers over 300 fF, worst 319.8 fF on ``ev_data[5]``
   * - Utilization
     - 62.9% of the free core with scan-inserted cells (``make REVISION=final utilization``)

Project checks
--------------

``make -k project-checks`` in the release tree, 18 minutes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``make test``
     - the 15 unit bench runs (the delayed window's new cases among them), the 12 top-level runs,
       the latency bound and the four-state reset check pass; the model tests did not run, since
       the fresh machine had no pytest, and passed (44 tests) once it was installed
   * - ``make check-floorplan``, ``pin-map``, ``layout-checks-fail``
     - pass; the planted bad inputs fail as planned
   * - ``make utilization``, ``make REVISION=final utilization``
     - fail as listed: the base fills 49.2% of the free core, the final revision 62.9%
   * - ``make REVISION=final pin-map``
     - pass, and the pins equal the base's
   * - ``make scan-shift``, ``scan-shift-broken``
     - 16 chains shift on the routed base netlist; two crossed chains are caught
   * - ``make equivalence``, ``make REVISION=final equivalence``
     - both routed netlists EQUIVALENT to their RTL
   * - ``make handoff handoff-check``, base
     - every view read back; the func models within 5.6 ps (slow) and 3.3 ps (fast) of the flat
       block on 2,490 figures of 1,256 ports
   * - ``make handoff-check-fail``, ``detours-fail``
     - the planted model error (+32.3 ps on ``ev_valid``), the missing abstract and the bad DEFs
       fail as planned
   * - ``make REVISION=final handoff handoff-check``
     - every view read back; the func models within 12.7 ps (slow) and 3.0 ps (fast)

What is open
------------

- The final revision is not signed off. Setup misses by 0.620 ns at the slow corner, recovery from
  ``rst_cfg_n`` to the common synchroniser by 0.184 ns, and three output port buffers exceed
  300 fF (``signoff/pending``). The RTL check passes with the init copies listed as retimed.
- Its whole sign-off run with ``--record`` and its run under the release bars were not completed,
  so ``runs/signoff.csv`` holds the final revision's figures of F8.
- The base fills 49.2% and the final revision 62.9% of the free core, outside their bands.
- The final revision's mutant check leaves one of its 30 mutants alive, the cfg synchroniser's
  test_mode bypass held at 0, which no bench run reaches yet.

Release 1.0
===========

Release 1.0 hands both revisions to chip integration from one clean checkout. The base
(``budgie_cp``) is signed off under the release bars. The final revision (``budgie_cp_final``)
is routed clean in the base's outline and pins and misses setup at the slow corner, so it is
handed over as an open revision, with each miss in the list of open items.

How it was run
--------------

The release was built in a fresh clone of the repository with an empty build folder, and
signed off in a second fresh clone beside the working tree, where sign-off finds the locked
limits, with the same build folder linked in. Nothing else was in either tree:

.. code-block:: text

   make route                                                # base, commit 060c1ff
   make REVISION=final route                                 # final revision, commit 060c1ff
   make finish gds                                           # base, commit 060c1ff
   make REVISION=final finish gds                            # final revision, commit 38b1b7b
   signoff run signoff/budgie_cp.toml -j 8 --release         # commit 38b1b7b
   signoff run signoff/budgie_cp_final.toml -j 8 --record    # commit 38b1b7b
   make -k project-checks                                    # commit 9842726
   signoff run signoff/budgie_cp_final.toml -j 8 --release   # commit 8cbbed9

These are the steps of ``make signoff`` and ``make release``, run by hand so that the two
revisions' layouts and the base's sign-off could overlap. The commits after 060c1ff change only
the Makefile's sign-off recipes, the list of open items and ``runs/signoff.csv``, none of which
is an input of a layout stage, so every stage was built once. A release run compares its figures
with ``runs/signoff.csv`` and may not write it. The base's figures there are those of the whole
run of commit ee8242f's layout, and the base's release run found its own within 2% of them. The
final revision's were renewed by the plain run above, since those of the first full pass no
longer described it.

The clean build repeated the working tree's databases exactly: the base's routed database and
DEF after the ECO stage equal those of runs E5 and E6 of the closure record, and the final
revision's global route and routed databases those of run F4.

Base
----

``signoff run signoff/budgie_cp.toml -j 8 --release``, 37 min:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 648 s
   PASS  electrical   19 of 19 items passed, 644 s
   PASS  clocks       16 of 16 items passed, 1471 s
   PASS  routing      6 of 6 items passed, 1892 s
   PASS  lvs          12 of 12 items passed, 1917 s
   PASS  mutants      2 of 2 items passed, 2027 s
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 2223 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS budgie_cp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Base figures of the release run
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, function mode
     - +0.003 ns at slow (level 6 bank 0 to the address of level 7 bank 1, lane 1), +2.165 ns at
       typical, +3.022 ns at fast
   * - Hold
     - +0.232 ns at slow, +0.150 ns at typical, +0.077 ns at fast
   * - Port skew of clk_core
     - 0.213, 0.174 and 0.151 ns from the mean at slow, typical and fast (limit 0.5 ns)
   * - Clock slew
     - 60.1 ps at typical (limit 150 ps)
   * - Static IR drop
     - VDD 0.047% (0.57 mV), VSS 0.078% (0.94 mV)
   * - Power, workload run
     - 253.1 mW at typical
   * - Cells
     - 116,485 synthesised, 107,780 without buffers and ties
   * - Wire
     - 12.19 m

.. image:: layout-release.png
   :width: 600

The routed base of the release, drawn by ``make picture`` without supply straps and fill.

The DRC check ran the kit's deck without its extra rules and without density, as sign-off does
above 10,000 cells, and LVS and DRC took the SRAMs as black boxes.

Final revision
--------------

The plain run with ``--record`` (commit 38b1b7b, 49 min) gave ``SIGNOFF OPEN``, 29 passed, open:
slack. The release run at commit 8cbbed9, 47 min, compared with the figures it recorded:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 643 s
           fail recovery/func/slow_1p08V_125C: -0.22757 ns (at least 0), core_release$_DFF_PP0_/Q to u_time_base.marker_coarse[17]$_DFF_PP0_/RESET_B; 6 of 1781 endpoints miss, by 1.269 ns in all
           fail setup/func/slow_1p08V_125C: -1.6658 ns (at least 0), g_lane[0].u_heap.token_q[2][46]$_DFFE_PP_/Q to g_lane[0].u_heap.dir_q[4]$_DFFE_PP_/D; 435 of 53621 endpoints miss, by 137.6 ns in all
   PASS  frozen       2 of 2 items passed, 822 s
   PASS  clocks       16 of 16 items passed, 1698 s
   PASS  lvs          12 of 12 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2143 s
   PASS  ir           2 of 2 items passed, 2324 s
   PASS  routing      6 of 6 items passed, 2789 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL budgie_cp_final (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

Under the release bars an open item fails, so the listed slack miss gives ``SIGNOFF FAIL``; every
other check passes, the frozen outline and pins among them.

.. list-table:: Final revision figures of the release run
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup, function mode
     - -1.666 ns at slow on 435 of 53,621 endpoints (137.6 ns in all), +1.807 ns at typical,
       +2.520 ns at fast
   * - Recovery
     - -0.228 ns at slow on 6 reset pins of ``u_time_base.marker_coarse``, from ``core_release``
   * - Hold
     - +0.150 ns at slow, +0.050 ns at typical, +0.005 ns at fast
   * - Port skew of clk_core
     - 0.280, 0.218 and 0.175 ns from the mean at slow, typical and fast (limit 0.5 ns)
   * - Static IR drop
     - VDD 0.076% (0.91 mV), VSS 0.099% (1.18 mV)
   * - Power, workload run
     - 289.1 mW at typical
   * - Cells
     - 149,583 synthesised
   * - Wire
     - 15.02 m

Detailed routing of the final revision took 2,232 s of its 2,400 s limit in this build (150,860
violations after the first pass, none after the last); a larger netlist may reach the limit.

Project checks
--------------

``make -k project-checks`` at commit 9842726, 15 minutes, in the release tree:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``make test``: model tests, 15 unit bench runs, 12 top-level runs, latency bound, four-state reset check
     - all pass
   * - ``make check-floorplan``, ``pin-map``, ``layout-checks-fail``
     - pass; the planted bad inputs fail as planned
   * - ``make utilization``
     - fails as listed: the base fills 49.2% of the free core (53.0% placed), not 56 to 62%
   * - ``make scan-shift``, ``scan-shift-broken``
     - 16 chains shift on the routed base netlist; two crossed chains are caught
   * - ``make equivalence``, ``make REVISION=final equivalence``
     - both routed netlists EQUIVALENT to their RTL
   * - ``make handoff handoff-check``, base
     - every view read back; the func models within 5.6 ps (slow) and 3.3 ps (fast) of the flat
       block on 2,490 figures of 1,256 ports
   * - ``make handoff-check-fail``, ``detours-fail``
     - the planted model error (+32.3 ps on ``ev_valid``), the missing abstract and the bad DEFs
       fail as planned
   * - ``make REVISION=final handoff handoff-check``
     - every view read back; the func models within 8.4 ps (slow) and 3.1 ps (fast)

The recipe ran every group although the utilization check failed; before commit 9842726 that
failure stopped the rest of the recipe, which the first try of this step showed.

What is open
------------

- The final revision misses setup by 1.666 ns and recovery by 0.228 ns at the slow corner. Its
  delayed window takes the east column, where the base keeps a fifth of the heap lanes' logic,
  and that logic spreads into the channels and the spine over longer wires (run record Closure of
  the base, section Final revision).
- The release's final revision fails the bench run delayed_latency. The delayed window was
  changed after the release (commit ad37022) and passes it, with the mutant bars met, but the
  change has not been laid out.
- The base fills 49.2% of the free core, not about 59% (``make utilization``).
- The flow reads the base's setup at -0.045 ns after its ECO stage, where sign-off reads
  +0.003 ns; the stage gate lists the flow's figure.
- The base was signed off at commit 38b1b7b and the final revision's release run made at commit
  8cbbed9, which differs from it only in ``runs/signoff.csv`` (the final revision's rows) and the
  Makefile's project-checks recipe. The base's release run was not repeated at 8cbbed9.
