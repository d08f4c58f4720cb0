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
