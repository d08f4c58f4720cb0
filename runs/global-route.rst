Clock tree and global route
===========================

``make global-route`` on the current tree: the clock tree (cluster size 8, skew bound 0.5 ns),
repair of setup and hold, then global routing with the layer adjustments of ``flow/settings.tcl``,
repair at global route and antenna repair. Detailed routing was not started, because global
routing overflows.

.. code-block:: text

   cts           worst slack max 0.011   worst slack min 0.102   tns max 0.00
   global_route  worst slack max -0.409  worst slack min 0.114   tns max -1.37
   GRT-9016: 8159 gcell edges exceed the adjusted capacity by 13809 tracks, and 7 have more
   wires than free tracks; the tightest area is near (1152.0, 604.8) um

Setup
-----

The failing paths are the level 9 to level 10 address loops:

.. code-block:: text

   3.81    3.81   clock network delay (propagated)     L9 bank A_CLK (launch)
   5.48    9.29 ^ ...g_level[9].g_bank[0]...u_macro/A_DOUT[30]
   ...     11.32 v ...g_level[10].g_bank[0]...u_macro/A_ADDR[0]
   2.49   10.49   clock network delay (propagated)     L10 bank A_CLK (capture)
          -0.41   slack (VIOLATED)

The logic from data out to the address pin takes 2.03 ns, well inside the 2.76 ns budget of the
specification. The loss is clock skew: the tree reaches the level 9 bank 1.32 ns later than the
level 10 bank it addresses. The tree builder balances the macros' clock pins only coarsely with the
registers (report skew 1.1 ns). The fix is a clock structure for the SRAMs: every bank's clock
pin at one latency, or the capture bank later than the launch bank, which the specification's
budget assumes.

Congestion
----------

The overflow sits in the spine at the banks' key pins (the tightest spot near x = 1152 um, at the
spine's edge beside the right banks of lane 1), where the compare logic of each stage, the forward paths and the
address wires of the next level meet. The nets listed there are heap token and leaf registers and
their repair buffers.

Next
----

- Build the SRAM clock pins as one balanced group (or with the capture bank later) and rerun from
  the clock tree.
- Relieve the spine: spread the stage logic along the channels, and check the layer adjustments.
- Start detailed routing only once global routing is free of overflow.
