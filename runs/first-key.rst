Reach and refresh floor before the first emitted key: runs M11 and M12
======================================================================

Before its first emitted key since INIT a lane took singles only up to 2^22 cycles behind the time
base, since its refresh floor was the end of INIT. A backlog that the links held through a long
wait for run, or through a pause begun in the lanes' first 2,047 slots, was counted late. Commit
5e6f9f6 gives the lane the same reach of 2^23 + 16,384 cycles before and after that key, and makes
its floor until then the older of the end of INIT and the oldest key that has entered it. The time
base registers each entering key and compares it with the floor in the next cycle (two 25-bit
registers a lane). The bench runs ``stopped_start``, ``first_key_pause`` and
``first_key_refresh`` (commit 2642009) fail on the previous RTL, or on a time base whose floor
stays at the end of INIT, and pass in both revisions with one and two lanes; ``make test`` passed
at commit 31232f3 (53 minutes). The design review's rows F1 to F7 cover the change.

Both revisions were laid out again from synthesis, at 7 threads. The synthesised netlists of the
later commits, whose RTL differs only in comments, are byte-identical to those of 5e6f9f6.

Run M11, flow of commit 5e6f9f6
-------------------------------

Base. Global route read +0.059 ns with no gcell edge short of free tracks (668 over their adjusted
capacity), but detailed routing ended at -11.336 ns (TNS -253.27 ns). The congestion report put
642 of the overflow at the skid column's vertical edges beside lane 1's level 7 banks (x 0 to
121 um, y 648 to 741 um), where the column was over its adjusted capacity by up to a third. The
route stage routes globally again around the fill (329 edges over adjusted capacity were left
there), and the routed wires of nets that crossed the column went round the banks through the
spine (make detours):

::

   1060 of them routed over 1.8 times their half perimeter: 372.8 mm of half perimeter, 1142.0 mm routed
    extra um  hpwl um routed um ratio  pins (um)                       wire (um)                       net
        2322      451      2773  6.15  (139.3 622.0) (140.6 1071.6)    (118.6 462.8) (1031.8 1161.7)   net41697
        2146      269      2416  8.98  (26.4 584.4) (133.3 746.5)      (26.4 557.8) (963.7 794.6)      g_sector\[12\].u_skid.head_single\[47\]

The worst path ran inside sector 12's skid buffer, its count register into its tail register
through a select net of 2.3 mm (-11.34 ns). Of the 454 nets whose wires crossed y = 700 um in
the column, 86 were the skid buffer's own, about 130 came from the repair's buffers and the port
inputs, and 17 were clock nets. The longest ran up the column from y 180 to 380 um (the skid
buffers of sectors 13 to 15) to y 1,040 to 1,160 um, where the placer had put much of lane 1's
arbiter at the west end of the root strip and of the channel below it.

Final revision. Global route -0.009 ns (TNS -0.01 ns), 3,062 edges over their adjusted capacity,
most of them again the vertical edges of the skid column and the spine. Detailed routing ended
clean after about 145 minutes, near its limit of 150, at -0.677 ns (TNS -7.24 ns), hold -0.031 ns.

Run M12, base with the arbiters in the spine
--------------------------------------------

Commit 0ce3c08 gives each lane's arbiter a region in the spine, halfway along its bank rows, so
that the skid buffers' singles cross the banks on Metal5. The final revision keeps its floorplan
(the committed script writes a floorplan DEF identical to M11's).

.. list-table::
   :header-rows: 1

   * - Base
     - M11
     - M12
   * - Global route (ns, TNS)
     - +0.059 (0.00)
     - -0.026 (-0.03)
   * - Edges over adjusted capacity
     - 668
     - 1,385, most of them in the spine beside the arbiters
   * - Detailed routing (ns, TNS)
     - -11.336 (-253.27)
     - -3.151 (-379.89)
   * - Hold after routing (ns)
     - -0.069
     - -0.044
   * - Router violations
     - 0
     - 2 (Via2 cut spacing to VSS at x 940 um, y 2,218 um)

The skid column cleared, but the spine took the load: its vertical edges beside the arbiters
overflowed, and the worst routed paths moved to the reset's recovery paths into lane 1's arbiter
and heap (-3.15 ns) and to the heap's own paths, whose nets now go round through the east column
(2.0 mm for 0.66 mm). The ECO stage (flow of commit 2642009, the same stage as 0ce3c08) took the
first pass to -1.266 ns, two full rounds to -1.085 and -1.032 ns (the third undone), and after the
bank clock balance, 372 registers clocked later and the hold rounds, the last pass at maximum RC
ended at -0.523 ns (TNS -22.86 ns), hold +0.010 ns. The worst paths are lane 0's leaf_take_left_q
into the level 10 banks' addresses (-0.52 and -0.49 ns), dir_q[3] into stay_q[2] (-0.46 ns) and
lane 1's right_q[5] into stay_q[4] (-0.40 ns). M10 had ended at -0.331 ns on run M6's routed base.
The layout tool's report of failing paths on M12's finished base (slow corner, maximum RC) lists
40 registers; on the worst 14 the wires take 0.5 to 2.2 ns where the best wires would take 2 to 66
ps, routed 1.1 to 31 times the distance of their ends:

::

   slack   wire   best  distance  length  detour  path (ps, um)
   -523.1  2128.8  20.1   657.0   3799.6   5.8   lane 0 leaf_take_left_q -> level 10 bank 1 A_ADDR
   -463.6  1915.1  25.2   585.9   2115.3   3.6   lane 0 dir_q -> stay_q
   -404.5  1681.7   2.0    65.9   2049.9  31.1   lane 1 right_q[5] -> stay_q
   -354.3  1557.4  37.7   333.8   2928.6   8.8   lane 0 right_q[6] -> level 6 bank 0
   -332.1  1002.8  23.8   143.9   1218.7   8.5   window older[3] -> pending

Tried and not kept: loading the placement's wire estimates before the route stage's global route,
so that it weighs nets by a slack with wires. The routed timing of M12 came out byte-identical.

Not tried: signal wires on TopMetal1 between the supply straps, the only vertical layer that
crosses the banks.

Sign-off of the base, run M12
-----------------------------

``signoff run signoff/budgie_cp.toml -j 8 --record --out build/signoff/base_m12`` in a worktree of
commit 0ce3c08 (62 minutes beside the final revision's ECO stage):

::

   OPEN  slack        35 of 36 items passed, 1165 s
           fail setup/func/slow_1p08V_125C: -0.4136 ns (at least 0), g_lane[0].u_heap.leaf_take_left_q$_DFFE_PP_/Q to g_lane[0].u_heap.g_level[10].g_bank[1].g_large.u_sram.u_macro/A_ADDR[0]; 108 of 43820 endpoints miss, by 15.87 ns in all
   OPEN  clocks       14 of 16 items passed, 2564 s
           fail slew/func/typ_1p20V_25C: 181.16 ps (at most 150), u_merge.g_lane[1].odd_bank[16][52]$_DFFE_PP_/CLK; 13 of 20994 pins over
   SIGNOFF OPEN budgie_cp (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

Hold is met at every corner (+0.002 ns at fast), DRC, LVS, routing, antennas, equivalence,
gatesim and electrical limits pass, IR drop is 0.102% on VDD and 0.095% on VSS at 261.1 mW,
mutants 29 of 30 and 16 of 20 (survivors 26, 93, 94, 105 and 107), coverage 99.62% of lines and
98.93% of branches. The record check wrote its figures to ``runs/signoff.csv``.

The clock slew is the bank clock balance's again. Commit 6c3fec1 made it refuse a move that takes
a sink of the leaf over 0.27 ns at the slow corner, but it measures the slew with the new pin's
load before the wire to it is routed. In the second pass it hung lane 0's level 5 bank 0 clock
buffer (sg13g2_buf_4) on clknet_leaf_2918, whose sg13g2_buf_4 drives seven of the merge's
registers; once routed the leaf's eight sinks read 0.316 to 0.363 ns at the slow corner, and
sign-off's worst pin, 181 ps at the typical corner, is one of them. The other five pins over the
limit were not traced.

Final revision, run M11: ECO stage and sign-off
-----------------------------------------------

The ECO stage (commit 0ce3c08's, with the slew bound of the bank clock balance) took the routed
final revision from -0.677 ns to -0.173 ns in its first pass, so no full round ran. After the bank
clock balance, the capture step and the hold rounds, its last rounds at maximum RC were all undone,
since most of their cells did not route, and the stage ended at -0.054 ns (TNS -0.14 ns), hold
+0.036 ns, with 67 pins over the slew or load limits in the flow's report.

``signoff run signoff/budgie_cp_final.toml -j 8 --record --out build/signoff/final_m11`` in a
worktree of commit 0ce3c08 (78 minutes):

::

   FAIL  electrical   7 of 19 items passed, 1315 s
           fail slew/func/slow_1p08V_125C: 48 pins over; worst _149778_/A1 3.779 ns (at most 2.507), _166008_/A2 3.629 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst g_lane[1].u_heap.g_node[5].node_q[1]$_DFFE_PP_/Q_N 521.9 fF (at most 300), g_lane[1].u_heap.g_node[5].node_q[0]$_DFFE_PP_/Q 515.8 fF (at most 300)
   OPEN  slack        35 of 36 items passed, 1325 s
           fail setup/func/slow_1p08V_125C: -0.047147 ns (at least 0), g_lane[1].u_heap.g_level[8].g_bank[0].g_medium.u_sram.u_macro/A_DOUT[49] to g_lane[1].u_heap.g_level[9].g_bank[1].g_medium.u_sram.u_macro/A_ADDR[0]; 4 of 53967 endpoints miss, by 0.1027 ns in all
   SIGNOFF FAIL budgie_cp_final (not signed off): 27 passed; failed: frozen, electrical; open: slack; not applicable: rebuilt, levels, faults, record

The frozen check failed because the worktree held no base layout to compare with; run alone
against M12's base (``--only frozen``) it passes. Hold is met at every corner (+0.001 ns at fast),
clocks pass (61.5 ps of clock slew), DRC, LVS, routing, antennas, equivalence, gatesim (24 of 24)
pass, IR drop is 0.077% on VDD and 0.135% on VSS at 293.4 mW, mutants 29 of 30 and 18 of 20
(survivors 12, 93 and 94), coverage 99.7% of lines and 99.2% of branches. The worst setup path
leaves level 8 bank 0's output through a sg13g2_buf_2 that drives 206 fF (0.66 ns of slew into
the next gate, 0.5 ns each in the buffer and the gate). Neither the limits nor these four paths
were taken up again: an ECO on the routed database and a second sign-off did not fit in the time
left.

.. list-table::
   :header-rows: 1

   * - Sign-off (commit 0ce3c08)
     - Final revision, M11
     - Base, M12
   * - Setup at slow, maximum RC
     - -0.047 ns on 4 endpoints
     - -0.414 ns on 108 endpoints
   * - Hold
     - +0.001 ns
     - +0.002 ns
   * - Electrical limits
     - 7 of 19 (slew 48 pins, load 14)
     - 19 of 19
   * - Clock slew at typical
     - 61.5 ps
     - 181.16 ps on 13 pins
   * - IR drop (VDD, VSS), power
     - 0.077%, 0.135%, 293.4 mW
     - 0.102%, 0.095%, 261.1 mW
   * - Verdict
     - SIGNOFF FAIL (27 passed)
     - SIGNOFF OPEN (27 passed)
