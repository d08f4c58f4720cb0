Mutation check
==============

``signoff run signoff/budgie_cp.toml --only bench,mutants -j 4`` on the RTL, with the top-level
testbench's runs.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - First run with the bench passing
     - 23 of 30
     - 14 of 20
     - 18 21 24 26 27 29 30 / 92 93 94 102 104 106
   * - After the event_queue run and the reset during initialisation
     - 29 of 30
     - 16 of 20
     - 26 / 93 94 104 106

The first survivors were in the window's port scheduling (which events keep a port slot when
several close together, and eviction beside queued events), the merge's marker collapse, a counter
that was never reset, and the heap's initialisation flag. A twelfth bench run, ``event_queue``,
scripts bursts that close several pairs in the same and in consecutive cycles with the port queue
partly full, and an idle lane whose markers must collapse. ``core_reset`` now resets the core in
the middle of a lane initialisation.

The remaining survivors are argued not to be observable at the ports (the bench README gives each
reason): a counter register whose input is cleared by the same reset, the relative slot phase of the
two lanes, which the specification leaves free, an EMPTY-child case that the heap's left-first fill
never creates, and a flush capture of skid contents that are constant during the flush.

The mutation step took 546 s at four cores, the bench step 62 s with its build.

Final revision
--------------

The whole sign-off runs of release 1.1 on the final revision catch 29 of 30 mutants and 18 of 20
in control. The survivor of the first draw (12) holds the select of a synchroniser's test-mode
bypass at 0 in the logic that drives ``u_core_release.rst_in_n``, which is the core
synchroniser's output; the report names the shared ``test_mode`` net after the cfg synchroniser's
port. In test mode the core's reset comes from ``rst_core_n`` through the release wrapper's own
test multiplexer, so the core synchroniser only resets the release flops, whose outputs test mode
does not use. The mutant would show only if ``test_mode`` fell within two cycles of the end of a
core reset, and the interface specification holds ``test_mode`` static. It stays a survivor.

The bench now pins the two bypasses that the ports do show. ``cfg_reset`` resets the cfg domain
alone in test mode and expects a read offered at the release to be taken after exactly 2 clk_cfg
edges (4 through the synchroniser). ``common_reset`` resets the core alone in test mode with a
CTRL read in flight and expects OKAY when the core is released before it samples the request and
SLVERR a cycle later. On RTL copies without the cfg bypass, or without the core's test
multiplexer, these runs fail (``taken after 4 clk_cfg edges, expected 2`` and ``response 10,
expected OKAY``) in both revisions, in the simulator and in its Verilator build; the cfg case
was also seen to fail in Verilator itself.

On the mended RTL
-----------------

The mends of the key order and the reset entry changed the RTL, so the draw changed too. The
whole sign-off of the base at commit 1d0dbec (``signoff run signoff/budgie_cp.toml -j 6``, run M4's
layout rebuilt) catches 28 of 30 and 16 of 20 in control, above both bars. Its survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Change
   * - 11
     - ``rtl/budgie_cp.sv`` line 221, ``|skid_valid`` stuck at 1 in ``u_time_base.skids_empty``
   * - 26
     - ``rtl/core_regs.sv`` line 103, ``multiples_q`` never reset (the counter case above)
   * - 93
     - ``rtl/heap_lane.sv`` line 112, ``phase_q`` inverted in lane 1's slot (the slot phase above)
   * - 94
     - ``rtl/budgie_pkg.sv`` line 68, the EMPTY-child result stuck at 1 (the case above)
   * - 105
     - ``rtl/budgie_pkg.sv`` line 68, the kind test before the key comparison stuck at 0
   * - 107
     - ``rtl/core_regs.sv`` line 136, ``flush`` inverted as the load condition of ``skid_held_q``

Mutants 26, 93 and 94 match the cases argued above by their descriptions. Mutants 11, 105 and 107
were not analysed: no bench run was written for them, and whether the ports can show them is open.
Mutant 107 touches the flush capture argued above, but that argument was not checked again on the
mended RTL. The final revision's sign-off of run M3 caught 28 of 30 and 18 of 20; its survivors were
not recorded.

On the entry reach
------------------

The final revision's whole sign-off of run M6 (commit 76ca204) and of run M9 (commit 76f929d)
caught 28 of 30 and 18 of 20 in control; the survivors were 12, 15, 93 and 94. 12, 93 and 94 are
the cases argued above. Mutant 15 holds ``|skid_valid`` at 1 in the logic of
``u_time_base.skids_empty``, so the time base never leaves STOPPING and the lanes keep running
slots through a pause, pushing out what their heaps hold. The interface specification (section Run
control) has the lanes stop and the heaps keep their contents. The axi run of the sign-off bench
now pauses for 5,000 cycles and requires a quiet port from 256 cycles after run is cleared until it
is set again, and events of pairs held at the pause after the resume, and pause_backlog checks its
pauses the same way (commit a963079). On RTL copies with the OR stuck at 1 both runs fail in both
revisions. ``signoff run signoff/budgie_cp_final.toml --only bench,mutants -j 4`` at commit
a963079 then caught 29 of 30 and 18 of 20, with survivors 12, 93 and 94. An earlier bench change
(commit 5531414) had tested the opposite polarity, the skid buffers taken as always empty, which
is not in the draw; its checks stay.

