SRAM clocks and channel mouths
==============================

The global-route run of ``global-route.rst`` lost 1.32 ns of the level 9 to level 10 address loop
to clock skew and overflowed in the channel mouths at the spine. This run changes the clock
structure of the SRAMs and the placement around the channels, in the same outline and with the
same pin places (now fixed in ``flow/pins.tcl``).

Changes
-------

- The 24 SRAM clock pins are taken off before the clock tree is built. Afterwards each hangs on a
  register tree net near its pin through its own ``sg13g2_buf_8``, aimed at the early end of the
  registers its data reaches and never later than a deeper level. Global route repeats the choice
  on routed clock timing. Without the buffer a pin at the end of a long branch saw 0.71 ns of
  slew, over the macro's 0.595 ns, and its clock-to-out grew by about 0.2 ns.
- The clock routes on Metal4 and Metal5, the layers the tree is built for. On Metal2 and Metal3
  its routed arrivals spread 0.3 ns wider than planned.
- The root strip was about 41% full, so it gives two rows to each channel (105.8 to 113.4 um).
  Placement blockages at 40% density cover each channel mouth and the spine edge beside it.
- Metal3 and Metal5 give fewer tracks to the global router's adjustment (0.3 to 0.2, 0.15 to
  0.1), because every bank's pins reach the spine on them.

Results
-------

``make global-route`` on the committed scripts (main build):

.. code-block:: text

   cts           worst slack max -0.187  worst slack min 0.100  tns max -3.24
   global_route  worst slack max -0.062  worst slack min 0.111  tns max -0.06
   GRT-9016: 1717 gcell edges exceed the adjusted capacity by 2841 tracks, and 3 have more
   wires than free tracks; the tightest area is near (1267.2, 849.6) um
   SRAM clock pins      24  min 2.525  max 3.121  spread 0.596
   heap registers     7832  min 2.522  median 2.901  max 3.205  spread 0.683

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Before
     - After
   * - WNS / TNS (ns)
     - -0.409 / -1.37
     - -0.062 / -0.06
   * - Hold (ns)
     - +0.114
     - +0.111
   * - Overflow (gcell edges / tracks)
     - 8,159 / 13,809
     - 1,717 / 2,841
   * - SRAM clock spread (ns)
     - 1.018
     - 0.596
   * - Worst capture minus launch, level 9 to 10 (ns)
     - -0.982
     - +0.030

Overflow by step, measured in a separate build of the same scripts: the clock on Metal4 and
Metal5 alone gave 7,231 edges, the taller channels and blockages about 3,000, and the layer
adjustments 1,717. A placement density of 0.55 made it worse (4,739).

What is left
------------

- The remaining setup misses are bank-to-bank address paths (lane 1 level 5 to 6 at -0.10 ns in
  the trial build) whose banks land 0.1 to 0.2 ns from their aim, because few tree nets run near
  each pin.
- The overflow now lies just beyond the blockages (x of 1,200 to 1,300 um, y of 700 to 850 um) and
  in the west skid column. A global-route test with still smaller adjustments gave 508 edges and
  +0.012 ns, but would leave detailed routing almost no spare tracks, so it was not taken.
- Placement before the clock tree now reads WNS -0.672 ns (TNS -4.24 ns). These are recovery
  paths from ``core_release``, the core reset flop, to about 20,000 reset pins; the heap stages
  meet (worst stage 9 at -0.039 ns), and the clock-tree stage repairs the reset net. A planned
  reset tree is still open.
- Slew and capacitance at SRAM inputs (``A_WEN`` at 1.42 ns) and the fast corner are not checked
  yet. Detailed routing has not started.
