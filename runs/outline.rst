Trial synthesis and outline
===========================

Both revisions were synthesised at full size with ``make synth`` (slow corner, clock gating, every
register kept). The final revision is the base tree with ``eco/final/final.patch`` applied. The area
with scan flops counts every flop at the size of its scan twin, which the layout swaps in.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 12 13 13

   * - Revision
     - All cells
     - Logic cells
     - Registers
     - Clock gates
     - Cell area (mm2)
     - With scan flops (mm2)
   * - Base
     - 117,159
     - 96,165
     - 20,889
     - 81
     - 1.981
     - 2.322
   * - Final
     - 155,297
     - 128,899
     - 26,273
     - 101
     - 2.564
     - 2.993

The final revision is 28.9% larger than the base, not the 8% that the plan assumed, because the
delayed window is a second 16-entry window with its own 32-entry delay buffer and pair store
(about 35,000 cells synthesised alone).

Outline
-------

The SRAMs cover 12 x 50,489 + 8 x 93,180 + 4 x 150,102 um2 = 1.952 mm2. With the final revision at
64%, the core is 2.993 / 0.64 + 1.952 = 6.629 mm2. At an aspect of 1.4 this gives a core of
2175.84 x 3046.68 um (4,533 sites by 806 rows) and a die of 2196.0 x 3069.4 um (6.74 mm2, under the
7 mm2 limit). The base then fills 2.322 / 4.677 = 49.6% of the free core at synthesis (53% once
placed), not the 59% that an 8% larger final revision would have given.

A first outline of 5.94 mm2, from the same rule with the final estimated as the base times 1.08,
failed global routing (GRT-0116): the middle band's modules came to 1.25 mm2 of logic (65,000
cells, 0.84 mm2 of them the merge FIFOs) in a band sized for less. The outline from the real final
area removed that conflict.

The SRAM rows need 2 x 784.48 um, a spine of at least 60 um and halos, about 1.65 mm, so the
2.18 mm core leaves a 110 um skid column in the west and a 237 um logic column in the east.

Not done: the outline is not yet frozen, and the final revision has not been placed in it.
