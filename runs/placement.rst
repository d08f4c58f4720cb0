Placement
=========

The heap's read loops set the clock. The first full placement met neither the loop budget nor the
timing of the registers that took the sift outcome straight from SRAM data.

Before
------

First full placement (heap with outcome registers in the read cycle):

.. code-block:: text

   tns max -6.63
   wns max -0.21
   stage  endpoints  worst_setup_slack_ns
       5        274    -0.003
       6        282    -0.001
       7        282    -0.109
       9        400    -0.209

A register behind SRAM data has 8.0 - 0.24 - 5.56 (clock-to-out, 5% late) - 0.35 (scan flop setup)
= 1.85 ns for the forward select and a 34-bit comparison, while the SRAM address bit has 0.9 ns
more because its setup is negative. The global-route estimate of that placement also predicted
31,012 violations in a first detailed route, with 12% of the die over capacity.

Fix
---

- The heap registers only the child words after a read, and forms the stay and direction bits
  again in the next cycle from those registers. Only the next address bit leaves the read cycle.
- Forward selects are registered a cycle ahead, and every node register has only the bits its
  level needs.
- The modular key comparison is written as a comparison of the lower 33 bits, so synthesis builds
  a comparator tree.
- The floorplan took the outline from the real final revision (see ``outline.rst``) and fenced
  the skid column and the middle band.

After
-----

``make place`` on the current tree (141,303 instances, 20,889 scan flops in 16 chains of 1,305 or
1,306, 67% of the core including the SRAMs):

.. code-block:: text

   worst slack max -0.001
   worst slack min -0.467
   stage  endpoints  worst_setup_slack_ns
       0        252     0.286
       1        252     0.215
       2        252     0.278
       3        276     0.268
       4        274     0.142
       5        274     0.142
       6        282     0.204
       7        282     0.176
       8        286     0.220
       9        400    -0.001

Stages 4 to 8 are SRAM data out to the next level's address bit, and stage 9 is the level 10 data
into its capture flops, which sit at the macro pins. The worst path of the design is that stage 9
capture at -0.001 ns, within the 5% target (-0.4 ns). Hold is repaired after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -0.21
     - -0.001
   * - TNS (ns)
     - -6.63
     - -0.001
   * - Worst SRAM stage (ns)
     - -0.209 (stage 9)
     - -0.001 (stage 9)
   * - Share of the die over routing capacity (estimate)
     - 12%
     - 4%

The reset tree was also found weak here: ``core_release`` drives about 20,000 reset pins, and
recovery missed by 1.8 to 2.7 ns through buffer chains until a second timing repair round was added.
A planned reset tree is still open.

Not checked at this stage: clock skew (ideal clocks), parasitics from extraction, and the fast
corner.
