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
