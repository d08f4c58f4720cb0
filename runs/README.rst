Runs
====

Each row is one run of the flow or of a sign-off check that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 240 ps setup uncertainty. Before the clock tree
the clocks are ideal. The layout picture (``layout.png``) is drawn from the placed DEF by
``flow/picture.tcl``.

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

Records
-------

* ``outline.rst``: trial synthesis of both revisions and the derived outline.
* ``placement.rst``: placed timing of every heap stage, before and after the heap fix.
* ``global-route.rst``: clock tree and global route, the SRAM clock skew and the overflow.
* ``sram-clocks.rst``: the SRAM clock pins on the register tree and the cleared channel mouths.
* ``mutants.rst``: the mutation check, before and after the new bench cases.
