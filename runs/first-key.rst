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
route stage routes globally again around the fill, and that route sent the nets that crossed there
round the banks through the spine:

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
