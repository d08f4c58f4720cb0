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
