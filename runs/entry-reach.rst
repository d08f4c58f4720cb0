Layouts of the entry reach
==========================

The lane entry's bound behind the time base changed from 4,094 cycles to a reach of
2^23 + 16,384 cycles (2^22 before a lane's first emitted key), and the last-key comparison moved
from the pick to the staged single in its slot (commits 3e80783 to 76ca204). Both revisions were
laid out again from synthesis at commit 76ca204 with the flow of commit c298475, at 7 threads,
both beside each other (run M6). The final revision's detailed routing limit is 150 minutes since
commit c298475. No ECO on an earlier database was tried, since the arbiter's logic changed in
every lane.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 16 20

   * - Run, revision
     - Synthesised cells
     - Placement (ns)
     - Global route (ns, edges over adjusted capacity)
     - Routed, ECO stage (ns)
     - Result
   * - M6 base
     - 117,211
     - +0.041
     - +0.002, 0
     - -2.176 (TNS -212); ECO -1.394 (TNS -89.8), hold -0.033
     - not signed off
   * - M6 final
     - 153,761
     - -1.223
     - -0.108 (TNS -2.20), 2,375
     - -0.939 (TNS -7.49); ECO -0.205 (TNS -3.54), hold -0.008
     - sign-off below
   * - M7 base (trial, not kept)
     - 117,211
     - -0.015
     - +0.064, 0
     - -3.425 (TNS -281); ECO first pass -1.21
     - not kept

Final revision, M6. The arbiter's pick no longer feeds a comparison, and the skid column's
worst path, which had set the final revision's sign-off since the key mends (-0.756 ns in run M3),
is gone from the reports. Global route improved from M3's -0.549 ns (TNS -70.9 ns, 4,233 edges)
to -0.108 ns (TNS -2.20 ns, 2,375 edges), detailed routing closed with no violation in about 35
minutes, and the ECO stage, run whole with its hold bound for the first time on a routed final
revision, ended at -0.205 ns with hold -0.008 ns at minimum RC. Its worst paths are the level 10
banks' reads into the leaf capture registers of both lanes (-0.20 ns). The placement picture
(``placement-final-m6.png``) marks 1,948 gcells over capacity (M3 3,602), still at the channels'
west ends beside the skid column. The routed layout is ``layout-final-m6.png``.

The whole sign-off of M6's final revision (``signoff run signoff/budgie_cp_final.toml -j 8``,
checked out at commit 76ca204, beside the base's ECO stage) misses setup alone:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1763 s
     fail setup/func/slow_1p08V_125C: -0.19216 ns (at least 0), g_lane[1].u_heap.g_level[10].g_bank[0]
       .g_large.u_sram.u_macro/A_DOUT[4] to g_lane[1].u_heap.leaf_left_q[2]$_DFFE_PP_/D; 28 of 53825
       endpoints miss, by 2.485 ns in all
   FAIL  electrical   19 of 20 items passed, 1746 s
     fail pending/*: nothing fails under the pending row budgie_cp_final:electrical: remove the row

   FAIL  record       16 of 18 items passed, 0 s
     fail setup_slack_ns: -0.19216, recorded as -0.75586 (within 0.16)
     fail wire_length_um: 1.4808e+07, recorded as 1.5949e+07 (within 3.19e+05)
   SIGNOFF FAIL budgie_cp_final (not signed off): 28 passed; failed: electrical, record; open: slack

Every electrical limit is met, and the row that M3's misses had needed was removed afterwards. The
record check compares with the figures recorded for M3, since this run did not record; the row is
listed. Power is 290.6 mW.
IR drop is 0.07% on VDD and 0.10% on VSS; DRC, LVS, routing, antennas, equivalence, the gate-level
bench (24 of 24), mutants (survivors 12, 15, 93 and 94, not analysed), coverage, frozen outline
and pins, and the timing constraints pass. The frozen check read the base's finish DEF of run M4,
whose outline and pins the base keeps.

Base, M6. Global route met timing with no edge over capacity, the first time on the mended RTL
(M3 had 272), and detailed routing closed clean. The ECO stage's first pass then stalled. Its
fourth round buffered and sized 32,500 cells for an estimated -0.18 ns, but the routing of the
round left two Metal2 shorts ("more nets than tracks") at x 1,332 um, y 2,207 um and x 1,367 um,
y 2,125 um, 8 and 43 um past the outer edge of the mouth blockage of lane 0's level 5 channel,
where the placer had packed cells against the blockage. The stage put 6,023 cells back, then
25,474 when one short stayed, so only 1,027 changes were kept and the pass ended at -1.478 ns
(TNS -153 ns). The whole stage ended at -1.394 ns (TNS -89.82 ns) with hold -0.033 ns at minimum
RC and a recovery miss of 0.10 ns into lane 0's entry_q (make finish at 7 threads; an earlier run of the
stage, stopped in its last pass, had read the same figures up to there). The placement picture (``placement-base-m6.png``) marks 147 gcells over
capacity.

.. code-block:: text

   Violations left: 2 Short on Metal2.
     1 at ( 1331.90 2207.00 ) - ( 1332.10 2207.20 ): more nets than tracks
     1 at ( 1366.94 2125.10 ) - ( 1367.14 2125.30 ): more nets than tracks
   Round 4 kept: setup slack -1.480, total -157.254, hold slack 0.039, pins at or over limits 1.

Trials on the base, none kept:

- The same ECO stage with second tries of rounds, and with 64 iterations for each route of a
  round: round 4 came out identical (same two shorts, same cells put back).
- Run M7: the base's mouth blockages stepped up through another 80 um at 50% (floorplan only).
  The placement picture (``placement-base-m7.png``) shows the cells now packed against the step's
  outer edge instead. Detailed routing was clean, but the ECO stage's buffering step inserted no
  buffer at all and its first pass ended at -1.212 ns, with every heap bank's reads and inputs
  0.5 to 1.1 ns short before the bank clocks were balanced.
- M7's ECO stage with area priced at 10% per 1% of period: the buffering step again inserted
  nothing (-1.303 ns). With the partial blockages also removed before repair it inserted 7,198
  buffers (-0.91 ns estimated), but the routed round lost what it won and was undone, and the
  first pass ended at -1.255 ns.

The routed base misses setup by about 3 ns before repair in M6 and M7, as M3 and M4 did
(-3.164 ns routed in M4, where the ECO stage's fourth round took -1.16 ns to -0.25 ns). The
difference lies in whether that round routes and is kept, which this session could not steer.
The base is therefore not signed off on the current RTL; the figures of its ECO stage on M6 are
in signoff/pending.

What is open:

- The base on the current RTL: the ECO stage does not close M6's or M7's routed base.
- The final revision misses setup by about 0.2 ns in the flow (level 10 reads into the leaf
  capture registers); its sign-off figures are in signoff/pending.
- The runs of M6 went beside each other and beside sign-off; the ECO stage's repeatability under
  load was not checked again.
