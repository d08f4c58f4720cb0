First full pass
===============

The base revision went from the netlist to a routed database and GDS at full size for the first
time, and sign-off ran whole on it. The final revision was placed and routed in the same outline
and pins. This record gives the changes that got the base through global routing, what detailed
routing and extraction showed, and the state of the final revision.

Changes before routing
----------------------

- Timing is read at both corners from placement on (slow 1.08 V 125 C, fast 1.32 V -40 C with the
  SRAMs' -55 C views); setup is repaired at the slow corner and hold at both.
- The Metal5 straps over the SRAM rows went from a 12.6 um to a 25.2 um pitch. The banks' pins
  reach the spine on Metal5 over the banks too, and the straps had taken two thirds of its tracks
  there.
- The channel mouths at the spine are kept clear over 160 um instead of 100 um, at 25% instead of
  40% density. At 100 um the overflow sat at the outer edge of the blockage, where the cells
  packed behind it met the banks' wires.
- The global router keeps nearly every Metal3 and Metal5 track in its model (adjustments 0.05 and
  0, Metal2 0.3, Metal4 0.1). With 0.2 and 0.1 the mouths overflowed by up to 9 tracks an edge.
- Global routing accepts a congested result (so the final revision reaches detailed routing), and
  detailed routing stops after 40 minutes with its violations left.
- Routed timing is read with the extracted parasitics loaded for timing. The first reports after
  routing had none loaded, and showed setup met where sign-off found -3.8 ns.
- The ECO stage repairs setup and hold on extracted parasitics in rounds that route their changes
  and are undone if they lose.

Two trials were judged at global route and left out. A west column at 50% density (140 um wide)
cleared the skid column's vertical overflow but moved overflow to the narrower east column and
cost 0.6 ns of setup at global route. A region adjustment over the channels lowered their modelled
capacity to 6 tracks an edge instead of raising it, so overflow grew to 4,044 edges.

Base revision
-------------

Two passes ran. The first (``make finish gds``, commit e31d776; floorplan to clock tree at 5
threads, the later stages at 8, and a repeat of detailed routing at 6 threads gave the same slack
to the picosecond) went through a whole sign-off run. That run failed on 117 ports with no
buffer, 8 slews and a load just over their limits, 30 AXI outputs that missed hold in shift mode
by up to 0.11 ns, 10 unread AXI inputs and the RTL check's pairing of the heap lanes' 1-based flag
arrays. The second pass (commit 53af247, every stage from placement at 8 threads) buffers every
port and keeps margins in the ECO rounds; the constraints and the sign-off configuration took the
rest (commit b7fbcf6).

.. list-table:: Flow figures, second pass (the flow's own extraction, nominal RC)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Routing
   * - Placement (ideal clocks)
     - -0.034
     - -0.14
     - n/a
     - 67% of the core with the SRAMs
   * - Clock tree
     - -0.199
     - -2.80
     - +0.100
     - SRAM clock spread 0.38 ns
   * - Global route (estimated wires)
     - +0.019
     - 0.00
     - +0.039
     - no edge over its capacity; 21 edges short of free tracks after the SRAM clock pins are hung again
   * - Detailed route (extracted)
     - -1.607
     - -64.14
     - +0.019
     - 0 violations in 372 s
   * - ECO (extracted)
     - -1.625
     - -60.77
     - +0.066
     - 0 violations, 0 antenna violations, 150,942 cells

The first pass read -2.283 ns after routing and -1.948 ns after the ECO stage.

Detailed routing was clean, but it took long detours. In the first pass 1,517 nets of over 200 um
ran more than 1.8 times their half perimeter and added 850 mm of wire. The worst are heap tokens
and node values of the lanes, routed along the channels between the bank rows
(``g_node[6].node_q[4]`` of lane 1: 3,370 um of wire for a 635 um half perimeter). The global
router saw free tracks nearly everywhere, so its estimate (+0.02 ns) missed the routed result by
over 1.6 ns. A trial with the stock Metal3 and Metal5 adjustments (0.2 and 0.1) gave the same
detours (1,522 nets, 867 mm) and -2.518 ns, so the adjustments do not cause them: the channels lack
tracks for the banks' wires and the logic placed among them. A trial that held the channels to 10%
density pushed that logic into the spine and band, and placement missed by 5.6 ns with 23,531
gcell edges short of tracks, so it was dropped.

The ECO stage's rounds stop after one kept round: sizing and buffers cannot close misses of this
size when the wires themselves go round. The next pass has to shorten the bank channels' wires,
by the order of the data bits along the banks, the split of the stage logic between spine and
channel, or the arrangement of the rows.

Sign-off of the second pass
---------------------------

``signoff run signoff/budgie_cp.toml -j 8 --record`` on commit 1beb2c9 (the build of commit 53af247).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  structure    7 of 7 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  crossings    3 of 3 items passed, 351 s
   PASS  antenna      1 of 1 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 489 s
   PASS  placement    3 of 3 items passed, 493 s
   PASS  grid         7 of 7 items passed, 611 s
   PASS  parasitics   3 of 3 items passed, 841 s
   FAIL  electrical   15 of 19 items passed, 842 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst _117080_/A 3.041 ns (at most 2.507), rebuffer35016/A 2.75 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_heap.token_q[0][12]$_DFFE_PP_/Q 305.4 fF (at most 300)
           fail slew/shift/slow_1p08V_125C: 10 pins over; worst _117080_/A 3.041 ns (at most 2.507), rebuffer35016/A 2.75 ns (at most 2.507)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_heap.token_q[0][12]$_DFFE_PP_/Q 305.4 fF (at most 300)
   OPEN  slack        35 of 36 items passed, 848 s
           fail setup/func/slow_1p08V_125C: -1.908 ns (at least 0), g_lane[0].u_heap.stay_q[2]$_DFFE_PP_/Q to g_lane[0].u_heap.dir_q[1]$_DFFE_PP_/D; 3...
   PASS  corners      12 of 12 items passed, 850 s
   PASS  macros       15 of 15 items passed, 917 s
   PASS  gatesim      24 of 24 items passed, 1272 s
   PASS  power        3 of 3 items passed, 1529 s
   PASS  exceptions   3 of 3 items passed, 1922 s
   PASS  constrained  19 of 19 items passed, 1923 s
   FAIL  clocks       14 of 16 items passed, 1923 s
           fail slew/func/typ_1p20V_25C: 172.36 ps (at most 150), u_window.previous_slot[14]$_DFF_PP0_/CLK; 7 of 20889 pins over
           fail slew/shift/typ_1p20V_25C: 172.36 ps (at most 150), u_window.previous_slot[14]$_DFF_PP0_/CLK; 7 of 20889 pins over
   PASS  sdc          20 of 20 items passed, 1924 s
   PASS  mutants      2 of 2 items passed, 2184 s
   PASS  lvs          12 of 12 items passed, 2422 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  routing      6 of 6 items passed, 2666 s
   PASS  ir           2 of 2 items passed, 2674 s
   PASS  rtl          7 of 7 items passed, 2780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL budgie_cp (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The electrical and clocks failures were not in the list of open items when the run started; they
are listed now, with the setup miss. Power is 258.5 mW with the workload's activity, and the static
drop is 0.35% on VDD and 0.22% on VSS from the 870 feed points of each net. The RTL check passes
with the heap lanes' 1-based flag arrays listed as retimed; the equivalence check proves the
routed netlist equal to the RTL (``make equivalence``, 2 minutes).

Worst paths by mode and corner, from sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func  slow_1p08V_125C  setup   -1.908  g_lane[0].u_heap.stay_q[2] -> g_lane[0].u_heap.dir_q[1]
   func  slow_1p08V_125C  hold     0.222  g_lane[0].u_heap.leaf_token_q[53] -> L10 bank 1 of lane 0
   func  typ_1p20V_25C    setup    2.005  g_lane[0].u_heap.token_q[3][35] -> L7 bank 1 of lane 0
   func  typ_1p20V_25C    hold     0.107  g_lane[0].u_heap.heap_q[1][16] -> g_lane[0].u_heap.heap_q[2][19]
   func  fast_1p32V_m40C  setup    2.929  u_event_out.ev_data[11] -> ev_data[11]
   func  fast_1p32V_m40C  hold     0.036  g_lane[0].u_heap.heap_q[1][16] -> g_lane[0].u_heap.heap_q[2][19]
   shift slow_1p08V_125C  setup   25.475  sl_valid[11] -> g_sector[11].u_skid.count[1]
   shift slow_1p08V_125C  hold     0.222  g_lane[0].u_heap.leaf_token_q[53] -> L10 bank 1 of lane 0
   shift typ_1p20V_25C    setup   27.287  sl_valid[11] -> g_sector[11].u_skid.count[1]
   shift typ_1p20V_25C    hold     0.107  g_lane[0].u_heap.heap_q[1][16] -> g_lane[0].u_heap.heap_q[2][19]
   shift fast_1p32V_m40C  setup   28.231  scan_in[10] -> u_merge.g_lane[1].even_bank[20][29]
   shift fast_1p32V_m40C  hold     0.036  g_lane[0].u_heap.heap_q[1][16] -> g_lane[0].u_heap.heap_q[2][19]

Final revision
--------------

``make REVISION=final finish gds`` at 4 threads (commit e31d776 for the stages to detailed
routing, commit 53af247 for the ECO and finish stages, which the port buffers of that commit do
not reach). The patched RTL synthesises to 155,297 cells (2.99 mm2 with scan flops), 64.0% of the
core less the SRAMs, against 49.6% for the base. The delayed window sits inside ``u_window``, so it
is left out of the band's fence, which is sized for the base; it spreads over the lanes.

.. list-table:: Flow figures, final revision
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Routing
   * - Placement (ideal clocks)
     - -0.083
     - -0.93
     - n/a
     - 79% of the core with the SRAMs after routing
   * - Clock tree
     - -0.241
     - -5.98
     - +0.100
     -
   * - Global route (estimated wires)
     - -0.373
     - -6.22
     - -0.634
     - 12% of the die asks for more than detailed routing can fill (up to 149%), 25 edges short of free tracks
   * - Detailed route (extracted)
     - -5.690
     - -460.27
     - -0.572
     - 6,877 violations after the 40 minute limit
   * - ECO and finish (extracted)
     - -5.702
     - -487.59
     - -0.614
     - repair round undone (its cells did not route); 210 DRC markers and 409 antenna nets at the finish check

Without congestion allowed, global routing stopped: 2,089 nets must cross into the lane 1 half of
the die (below y = 835 um) over 1,841 tracks. The final revision does not fit this floorplan: its
band would need the channels' height, and with the delayed window outside the band its nets cross
the lanes. It is 28.9% larger than the base, where the plan expected about 8%, so the delayed
window's RTL (a 32-entry delay line and a second 16-entry window) has to shrink, or the floorplan
has to give it a region of its own, before the final revision can close in this outline.

``signoff run signoff/budgie_cp_final.toml -j 6 --record`` on commit 1beb2c9 (76 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  placement    3 of 3 items passed, 236 s
   PASS  structure    7 of 7 items passed, 291 s
   PASS  grid         7 of 7 items passed, 348 s
   FAIL  antenna      0 of 1 items passed, 418 s
   PASS  crossings    3 of 3 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 1120 s
   FAIL  parasitics   0 of 3 items passed, 1123 s
   FAIL  electrical   6 of 19 items passed, 1124 s
   FAIL  slack        27 of 36 items passed, 1132 s
   PASS  corners      12 of 12 items passed, 1133 s
   PASS  frozen       2 of 2 items passed, 1253 s
   PASS  power        3 of 3 items passed, 2026 s
   PASS  exceptions   3 of 3 items passed, 2722 s
   PASS  constrained  19 of 19 items passed, 2723 s
   FAIL  clocks       12 of 16 items passed, 2723 s
   PASS  sdc          20 of 20 items passed, 2724 s
   FAIL  lvs          10 of 12 items passed, 2932 s
   PASS  macros       15 of 15 items passed, 3081 s
   PASS  rtl          7 of 7 items passed, 3786 s
   FAIL  drc          3 of 8 items passed, 4059 s
   PASS  ir           2 of 2 items passed, 4249 s
   FAIL  mutants      0 of 2 items passed, 4387 s
   FAIL  routing      3 of 16 items passed, 4532 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL budgie_cp_final (not signed off): 21 passed; failed: mutants, routing, antenna, drc, lvs, parasitics, slack, clocks, electrical; not a...

The frozen check passes: outline and pins equal those of the routed base. So do equivalence, the
RTL check, gate-level simulation, crossings, coverage and the IR drop (0.62% on VDD, 0.28% on VSS
at 302.9 mW). Setup misses by 6.736 ns at the slow corner and hold by 0.805 ns; the router left one
open net, 270 shorts and 55 spacing violations at the east end of lane 1's upper banks, which the
kit's deck sees as 43 spacing markers and LVS as one open and 33 shorts. The mutation check fails
(25 of 30, 11 of 20 in control) because the top-level bench has no run that checks the delayed
window's events: a delayed_valid stuck at 0 survives. Each failure is a row of the list of open
items; none was listed when the run started.

.. image:: layout-final.png
   :width: 600

.. image:: layout-first-pass.png
   :width: 600

The picture shows the routed base without supply straps and fill. The channels between the bank
rows are filled with horizontal Metal3 and Metal5 wires.
