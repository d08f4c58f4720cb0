ECO stage on run M6's routed databases
======================================

Run M6 (``entry-reach.rst``) left both revisions open after the ECO stage: the base at -1.394 ns,
because the repair rounds undid their largest round around two Metal2 shorts, and the final
revision at -0.205 ns (-0.192 ns at sign-off) on the level 10 banks' reads into the leaf capture
registers. Runs M8 to M10 change only the ECO stage and start from M6's routed databases (commit
76ca204's RTL, route stage unchanged), at 7 threads.

Causes
------

Base. The repair rounds bound each route to a fixed number of passes and undo a round cell by cell
around what the route left. In M6 the fourth round of the first pass estimated -0.18 ns and left
two Metal2 shorts, and the pass ended at -1.478 ns.

Final revision. The capture step clocks a register later only within its hold slack at the fast
corner, less 0.05 ns. It took the worst hold slack over all inputs, and compared it with a clock
buffer's delay at the slow corner (0.16 ns). On the leaf capture registers the scan inputs held
0.16 to 0.18 ns of hold with about 7 ns of setup, while the data inputs held 0.18 to 0.34 ns, and
a buffer moves the clock by 0.055 to 0.060 ns at the fast corner. So 13 of the late registers
were clocked later by one buffer at most and the rest not at all:

::

   g_lane[1].u_heap.leaf_left_q[2]$_DFFE_PP_: read -0.206 ns, hold 0.185 ns, not clocked later
   g_lane[1].u_heap.leaf_left_q[2]$_DFFE_PP_/SCD setup 6.896298 hold_fast_minrc 0.184945
   g_lane[1].u_heap.leaf_left_q[2]$_DFFE_PP_/D   setup -0.204791 hold_fast_minrc 0.307180

Changes
-------

- Full rounds (commit 76f929d): where the repair rounds end more than 0.6 ns short, up to three
  setup repairs on the extracted wires are each routed with the router's own schedule, and kept
  only if the route is clean and the worst slack gains.
- Capture step (commit 76f929d): the hold bound counts only inputs with less than 1 ns of setup
  slack, which the hold rounds cannot pad for free, and the shift at the fast corner as measured
  after each buffer. In the final revision a register whose leaving paths lack the margin is still
  clocked later while that evens out its arriving and leaving paths (the window's valid
  registers).
- Bank clocks (commit 7e68ac7): a bank's clock buffer joins a leaf net only if the net has room
  at that moment. In M9's base three banks joined clknet_leaf_2860 over both passes and one left
  it, so it drove 9 loads against the fanout limit of 8.

M8 ran the first two changes with a single full round and without the measured first step at the
fast corner or the balancing. M9 ran the flow of commit 76f929d; its base ran a copy of the stage
that differs from the committed one only in the balancing code and messages, which the base does
not use. M10 is the base at commit 7e68ac7.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ECO stage (flow at 7 threads)
     - First pass, then full rounds (ns)
     - After the stage (ns, TNS)
     - Hold at minimum RC (ns)
   * - Base, M6 (``entry-reach.rst``)
     - -1.478
     - -1.394 (-89.82)
     - -0.033
   * - Base, M8
     - -1.338, one round to -0.945
     - -0.520 (-16.90)
     - -0.004
   * - Base, M9
     - -0.986, round 1 to -0.934, round 2 -1.002 undone
     - -0.500 (-17.73)
     - +0.040
   * - Base, M10
     - -1.477, round 1 to -0.407
     - -0.331 (-8.19)
     - +0.078
   * - Final revision, M6 (``entry-reach.rst``)
     - -0.216
     - -0.205 (-3.54)
     - -0.008
   * - Final revision, M8
     - -0.216
     - -0.199 (-1.20)
     - -0.008
   * - Final revision, M9
     - -0.216
     - -0.097 (-1.16)
     - +0.007

In the final revision of M9 the capture step clocked 61 registers later, the leaf capture
registers by two buffers (0.28 ns at the slow corner, 0.11 ns at the fast one) and two of the
window's valid registers by one buffer to even out their paths. The leaf registers are met. What
remains are the window's pending and valid loop (-0.10 to -0.08 ns) and lane 0's level 6 bank 1
read into the address of level 7 bank 1 (-0.09 ns), whose bank is late on both its inputs and its
reads, so no clock choice meets both. A plain setup repair on M8's final revision at maximum RC
found nothing to change on these paths.

The four runs of the base's stage agree up to the fifth round of the first pass and then take
other turns (after round 7, M8 repaired the limits in turns and M9 went on with setup, and M10
ended the pass at -1.477 ns as M6 did, from which one full round reached -0.407 ns), so the stage
does not repeat from one run to the next. Detailed routing does: ``make route`` at commit
76f929d wrote a DEF byte-identical to M6's. CI therefore gates the route stage, not the ECO stage.

The base's late paths are wire-bound. The layout tool's report of failing paths on M8's base
gives, for the worst paths, wires of 1.1 to 2.0 ns where the best wires would take 17 to 53 ps, routed 3 to 8 times the
distance of their ends: lane 1's token_q[3] into level 6 bank 0's address (-0.520 ns, 3,565 um of
wire for 1,039 um), the window's first[12] into pending[2] (-0.436 ns, 8.4 times) and level 7 bank
0's read into level 8 bank 1's address (-0.353 ns). A probe that gave the 27 late nets routed over
twice their half-perimeter a length bound, so that they route first, and routed them again
brought them back 7% shorter (20,585 to 19,207 um) and the slack to -0.518 ns from -0.500 ns: the
wires go round the banks and through the crowded window, not round other wires. The probe was not
kept.

Sign-off
--------

The final revision of M9, ``signoff run signoff/budgie_cp_final.toml -j 8 --record`` at commit
76f929d (build of the worktree with the flow of that commit), 2 hours beside the base's ECO stage:

::

   OPEN  slack        35 of 36 items passed, 2378 s
           fail setup/func/slow_1p08V_125C: -0.08618 ns (at least 0), g_lane[0].u_heap.g_level[6].g_bank[1].g_small.u_sram.u_macro/A_DOUT[32] to g_lane[0].u_heap.g_level[7].g_bank[1].g_small.u_sram.u_macro/A_ADDR[0]; 5 of 53825 endpoints miss, by 0.1417 ns in all
   PASS  electrical   19 of 19 items passed, 2358 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row budgie_cp_final:record: remove the row
   SIGNOFF FAIL budgie_cp_final (not signed off): 29 passed; failed: record; open: slack; not applicable: rebuilt, levels, faults

Hold is met at every corner (+0.040 ns), DRC, LVS, routing, antennas, IR, equivalence, gatesim
(24 of 24), mutants and coverage pass, at 290.9 mW. The record check failed only on its stale
pending row, which is removed, and the run recorded its figures in ``runs/signoff.csv``. The
window's paths, which the flow reads at -0.10 to -0.08 ns, are met at sign-off. The five misses
are bank reads into the next level's address: lane 0's level 6 bank 1 into level 7 banks 1 and
0 (-0.086 and -0.033 ns), level 8 bank 1 into level 9 banks 0 and 1 (-0.013 and -0.005 ns) and
lane 1's level 6 bank 0 into level 7 bank 0 (-0.005 ns). In the flow, level 6 bank 1 of lane 0
has -0.089 ns on its reads and +0.003 ns on its inputs, and level 7 bank 1 -0.004 ns on its reads
and -0.089 ns on its inputs, so no clock of these two banks alone meets both. Closing them by
clocks takes the chain: level 5 of lane 0 earlier (its reads have +0.11 to +0.15 ns) together with
level 6 bank 1, and level 7 bank 1 later together with level 8 bank 0 (+0.036 ns on its reads).
The balance step moves one bank at a time, so it does not find that. Not tried.

The base of M10, ``signoff run signoff/budgie_cp.toml -j 8 --record`` on a checkout of commit
a963079 (the ECO stage of commit 7e68ac7, the bench of a963079), 92 minutes beside the final
revision's sign-off and a mutation run:

::

   OPEN  slack        35 of 36 items passed, 1869 s
           fail setup/func/slow_1p08V_125C: -0.27659 ns (at least 0), g_lane[0].u_heap.g_level[7].g_bank[0].g_small.u_sram.u_macro/A_DOUT[40] to g_lane[0].u_heap.g_level[8].g_bank[1].g_medium.u_sram.u_macro/A_ADDR[0]; 48 of 43689 endpoints miss, by 3.607 ns in all
   FAIL  clocks       14 of 16 items passed, 3888 s
           fail slew/func/typ_1p20V_25C: 197.61 ps (at most 150), g_lane[0].u_heap.right_q[1][39]$_DFFE_PP_/CLK; 12 of 20917 pins over
   SIGNOFF FAIL budgie_cp (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Hold is met at every corner (+0.076 ns), electrical 19 of 19, DRC, LVS, routing, antennas,
equivalence, gatesim (24 of 24) and coverage (99.6% of lines, 98.9% of branches) pass, IR 0.079%
on VDD and 0.070% on VSS at 254.9 mW. Mutants: 29 of 30 and 16 of 20 in control, survivors 26, 93
and 94 (argued in ``mutants.rst``) and 105 and 107 (not analysed); mutant 11 of M4's draw, the
same skid OR as the final revision's 15, is caught. The worst paths are lane 0's level 7 bank 0
reads into the addresses of level 8 banks 1 and 0 (-0.277 and -0.270 ns), level 6 bank 0 into
level 7 banks 1 and 0 (-0.199 and -0.166 ns) and stay_q[3] to dir_q[2] (-0.147 ns).

The clock slew is a fault of the ECO stage's bank clock balance: it hung the clock buffers of
lane 0's level 6 bank 0 and level 7 bank 0 on clknet_leaf_347, whose sg13g2_buf_4 also drives six
registers, and the balance judges the banks' slack, hold and the fanout limit but not the clock
slew. Run M4's base and the final revision of M9 pass the check.

Open
----

- Base: -0.277 ns at sign-off on 48 endpoints of M10 (-0.331 ns in the flow); the wires of its
  late paths go round the banks, which only a new placement can change.
- Base: clock slew over 150 ps on 12 pins of one leaf net that the bank clock balance loaded. The
  balance must bound the leaf's slew.
- Base mutants 105 and 107: not analysed.
- Final revision: -0.086 ns at sign-off on 5 bank-to-bank address paths of M9; the clocks of a
  chain of banks would have to move together.
