Layouts of the key and reset mends
==================================

The mends of the key order (entry bound on the time base, STOPPING, refresh of stopped lanes)
and of the reset entry change the RTL of both revisions, so both were laid out again from
synthesis with the flow unchanged, at 7 threads, in three runs M1 to M3 at the commits below. No
ECO on the signed-off databases of release 1.2 was kept (a trial is recorded under M4). The base
is signed off on the mended RTL from run M4; the final revision is not, and release 1.2
(``release.rst``) stays its last signed-off layout, on the RTL before the mends.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 16 28

   * - Run, revision
     - Synthesised cells
     - Placement (ns)
     - Global route (ns, edges)
     - ECO stage (ns)
     - Sign-off or what stopped the run
   * - M1 base (commit 69e8033)
     - 117,071
     - -0.009
     - -0.055, 507 over adjusted capacity
     - stopped at -2.656 (round 7 kept)
     - routed -4.310 ns, skid count through the sector select and the 25-bit bound into the
       arbiter's staged token -3.28 ns
   * - M1 final
     - 153,964
     - -0.180
     - -0.393, 207 short of free tracks
     - -0.549 (TNS -35.2), hold +0.075
     - not run; prompt window ``older`` to ``valid`` and heap writes to levels 5 to 7
   * - M2 base (commit 1e3feed)
     - 119,016
     - -0.037
     - +0.069, 0
     - -0.567 (TNS -13.85), hold +0.080
     - setup -0.423 ns on 70 endpoints (lane 0 level 7 address), recovery -0.111 ns on 2
       (``rst_core_n`` to the common synchroniser, 20 buffers)
   * - M2 final
     - 155,704
     - +0.085, 91,696 first-route violations predicted
     - -0.720, 1,025 short
     - not reached
     - detailed routing stopped with 64,482 violations after its third pass
   * - M3 base (commit 25588eb)
     - 117,116
     - +0.021
     - +0.095, 272 over adjusted capacity (9 short)
     - -0.130 (TNS -0.75), hold +0.081
     - setup -0.076 ns on 8 endpoints (TNS -0.21 ns), hold +0.076 ns, recovery met, electrical
       19 of 19 (``signoff run --only slack,electrical``)
   * - M3 final
     - 153,316
     - -1.099, 71,111 first-route violations predicted
     - -0.549, 776 short
     - -0.858 (TNS -73.9), hold -0.047
     - detailed routing 58 min, no violation; not signed off (see below)

M1 to M2. The base's route stage read -3.28 ns from a skid buffer's count through the round-robin
pick, the 60-bit sector select, the subtraction from the time base and the late decision into
the staged token, and the ECO stage stopped at -2.66 ns on it. M2 formed each sector's bound ahead
of the select (commit 1e3feed). That closed the arbiter but put sixteen 25-bit comparisons, about
1,900 cells by the synthesised counts, into the skid buffers' column.

M2 to M3. The final revision's placement predicted 91,696 violations of a first detailed route,
all its worst areas in the skid column (x 57 to 213 um), and global route left 1,025 edges short.
M3 judges the bound once a lane, on the staged single in its slot (commit 16b79a9). The base's
recovery miss came from the common synchroniser, which now also clears the release flops and was
pulled about 2 mm from the reset pins; M3 moves the reset ports' buffers and the synchronisers to
the pins in the base as the final revision already did (commit 25588eb), and recovery passes.

M3, base. Sign-off misses on 8 endpoints, all in the heap's read-to-address loops:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.076017 ns (at least 0), g_lane[1].u_heap.g_level[7].g_bank[0]
     .g_small.u_sram.u_macro/A_DOUT[52] to g_lane[1].u_heap.g_level[8].g_bank[0].g_medium.u_sram
     .u_macro/A_ADDR[0]; 8 of 43634 endpoints miss, by 0.2068 ns in all
   -0.0318 lane 0 level 6 bank 1 to level 7 bank 0;  -0.0203 lane 0 level 6 bank 0 to level 7 bank 1
   -0.0196 g_lane[0].u_heap.left_q[5][28] to stay_q[4]

A whole sign-off of M3's base (``signoff run signoff/budgie_cp.toml -j 4 --record`` at commit
a8ebd29, whose RTL, constraints and flow are M3's, 62 minutes beside other runs) passes 28 checks
and fails slack alone: setup +1.908 ns at typical and +2.845 ns at fast, hold +0.076 ns at fast,
recovery and removal met (removal +0.308 ns at fast from ``cfg_release`` to the write strobe's
clear), IR drop 0.071% on VDD and 0.140% on VSS at 256.0 mW, mutants 28 of 30 and 16 of 20,
gate-level bench 24 of 24, equivalence, DRC, LVS and antennas clean.

The bank loop report (``make bank-loops`` on sign-off's slow-corner SPEF) gives every loop through
these banks over 5.9 ns in all, so later clocks along the chain could close them, but no single
bank can give it: lane 1's level 7 bank 0 was already clocked 0.072 ns earlier by the ECO stage,
which found no earlier clock net within its 200 um reach for lane 0's level 6 banks and lane 1's
level 10 bank 0, and the next banks' reads have only 0.03 to 0.11 ns. An ECO trial that also
clocked such banks later by clock buffers, and the base's read registers as the final revision's
are, read -0.121 ns (TNS -0.40 ns) with hold -0.077 ns, because one buffer (0.13 ns) was more than
any bank's read slack allowed; it was not kept, and the stage run again without it gave M3's
figures exactly. A second trial let the earlier bank clocks take reads within 0.05 ns and nets up
to 400 um away: four more banks were clocked 0.014 to 0.366 ns earlier and lane 1's level 7 bank 0
0.091 ns (from 0.072), but the flow read -0.150 ns (TNS -0.70 ns) with hold -0.043 ns on link
inputs, so it was not kept either and was not signed off.

M3, final revision. A whole sign-off (``signoff run signoff/budgie_cp_final.toml -j 4 --record``
on M3's layout, checked out at commit 7789302) fails setup, hold and electrical limits:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 1738 s
     fail slew/func/slow_1p08V_125C: 16 pins over; worst g_lane[0].u_heap.g_level[6].g_bank[1]
       .g_small.u_sram.u_macro/A_DIN[9] 1.571 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 15 pins over; worst g_lane[1].u_heap.g_node[6]
       .node_q[4]$_DFFE_PP_/Q_N 464.9 fF (at most 300)
   FAIL  slack        33 of 36 items passed, 1741 s
     fail setup/func/slow_1p08V_125C: -0.75586 ns (at least 0), g_sector[14].u_skid.count[1]$_DFF_PP0_/Q_N
       to g_lane[1].u_arbiter.staged_token[39]$_DFFE_PP_/D; 253 of 53829 endpoints miss, by 48.73 ns in all
     fail hold/func/fast_1p32V_m40C: -0.053591 ns (at least 0), g_lane[1].u_heap.right_q[6][33]$_DFFE_PP_/Q
       to g_lane[1].u_heap.init_level_q[2]$_DFFE_PP0P_/SCD; 1 of 53816 endpoints miss

Lock, design, size, structure, equivalence, crossings, grid, antennas, placement, bench, frozen
outline and pins, coverage, parasitics, corners, power, LVS, macros, gate-level bench, RTL, timing
exceptions, clocks, constraints, SDC, IR drop (0.110% on VDD, 0.122% on VSS at 293.5 mW), DRC,
routing and mutants (28 of 30, 18 of 20) pass: 28 checks in 81 minutes, ``SIGNOFF FAIL`` on slack
and electrical.

The flow's ECO stage ends at -0.858 ns with hold -0.047 ns. Its worst paths are the
skid count through the sector select and the comparison with the last emitted key into lane 1's
staged token (-0.86 ns, logic that the mend did not change) in the column where global route is
776 edges short, then heap loops (level 9 to level 10's address -0.70 ns, ``left_q[5]`` to
``stay_q[4]`` -0.63 ns). F28 and F29, on the same floorplan before the mends, had 525 edges short,
-0.220 ns after the ECO stage and +0.019 ns at sign-off with the capture step. The mends added
about 1,200 cells to the final revision and its placement of the skid column and the lanes came
out denser: its placement picture (``placement-final-m3.png``, drawn from M3's placed DEF and
global route) marks 3,602 gcells over capacity, at the west ends of the channels beside the skid
column and at the east ends beside the delayed window's region (x 1,600 to 1,700 um, lane 0's
levels 5 to 8), against 203 in the base's (``placement-base-m3.png``). The routed layouts of M3 are
``layout-m3.png`` and ``layout-final-m3.png``.

Run M4: bank clocks balanced in the ECO stage
---------------------------------------------

M4 keeps M3's placement and routing and changes only the ECO stage (commit 318a9ef). Each bank's
clock pin buffer may move to another leaf net of its tree within 200 um or take another size
(``sg13g2_buf_2`` to ``_16``), and the bank keeps the choice that gives the worse of its reads
and inputs the most, in level order and twice over. In M3 the earlier-only step had found no net
for most banks, and a later clock could not be had at all. The capture step, which clocked
SRAM read registers later, now takes any register that captures a path short of 0.05 ns and
runs in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Base, slow corner, maximum RC
     - M3
     - M4
     - M4 sign-off
   * - Setup (ns), TNS
     - -0.130, -0.75
     - -0.074, -0.11
     - +0.0003 (typical +2.247, fast +2.810)
   * - Hold (ns)
     - +0.081
     - -0.032 (minimum RC)
     - +0.045 at fast
   * - Result
     - sign-off -0.076 on 8 endpoints
     - listed in signoff/pending
     - ``SIGNOFF PASS``, 29 checks

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1172 s
   PASS  electrical   19 of 19 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 3234 s
   SIGNOFF PASS budgie_cp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole sign-off (``signoff run signoff/budgie_cp.toml -j 6 --record`` at commit 434f226 on M4's
layout, 54 minutes) also reads IR drop 0.140% at 256.0 mW, mutants 28 of 30 and 16 of 20,
coverage 99.6% of lines and 98.9% of branches, and 0 DRC, LVS and router violations. The layout
is ``layout-m4.png``. The flow's hold miss at minimum RC sits on sector 11's link inputs, whose
hold buffers the last hold round could not route in the skid column; sign-off reads it met.
Setup is met with 0.3 ps to spare, so the base has no margin at sign-off.

M4's eco.tcl was run with one comment line that the commit words otherwise. The base was
therefore built again from an empty build folder at commit a6ce890, at 7 threads beside one
other run: global route read +0.095 ns with 272 edges and the ECO stage -0.074 ns and hold
-0.032 ns, as recorded, and a whole sign-off of that layout (``signoff run
signoff/budgie_cp.toml -j 6`` at commit 1d0dbec, 97 minutes beside other runs) gave
``SIGNOFF PASS`` with 30 checks, the record check included (setup +0.000302 ns, hold
+0.045241 ns, 256.0 mW, as recorded). Its hand-off views pass their check (models within 11.4 ps
at slow and 4.1 ps at fast).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1920 s
   PASS  slack        36 of 36 items passed, 1977 s
   PASS  mutants      2 of 2 items passed, 5782 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS budgie_cp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO stage did not repeat once under another load. The same stage on the same routed base, run again beside the final revision's
detailed routing (commit c823bf0, whose changes leave the base's commands as they were), took
another turn in its third hold round (it repaired slews and loads in turns) and read
-0.072 ns and -0.031 ns with another finish DEF (48a30f2c against bf6807a3). Its log equals the
first run's up to that decision. The repair rounds limit their routing by time, which is the
likely cause; it was not traced. That layout was not signed off. The CI dry run on a clean
clone of commit 3b249c8 (empty HOME, beside the final revision's routing, rc 0 in 95 minutes)
read -0.072 ns and -0.031 ns too.

The same ECO stage on M3's final revision reads -0.903 ns (TNS -48.5, from -0.858 and -73.9)
with hold -0.353 ns at minimum RC (from -0.047): level 5 bank 0 of lane 1 was clocked later and
417 registers took later clocks, and the hold rounds could not route their buffers. The final
revision was not signed off on M4.

Trials not kept (all on M3's routed base unless named):

- ECO price of area raised to 20% per 1% of period (base only): -0.552 ns. Repair took other
  paths than in M3 and left larger cells on long nets.
- Functional ECO of the mends on release 1.2's routed base (the layout tool's netlist update,
  with the chains of release 1.2 kept): 146,405 of 147,156 cells and 157,287 of 159,590 nets kept,
  798 new gates. After detailed routing setup read -3.88 ns on the new entry bound from
  staged_token into token_q[0] (the update's repair only resized), and hold -2.9 ns, since the
  clock gates that the new netlist made anew drove their registers with no tree (skew 4.2 ns);
  evening the trees out was undone. The scripts were not committed.
- The tool's clock tree repair with 0.3 ns of useful skew: -0.151 ns.
- Registers that launch short paths clocked earlier by moving their clock pins to earlier leaf
  nets: -0.207 ns, and -0.252 ns with a bound on the hold of the paths that leave them. Both
  ended with hold misses on the link inputs that the hold rounds could not route.
- Final revision with its channels held at 105.8 um (band 918.2 um at 90.3%): placement
  predicted 65,667 first-route violations (M3 71,111), global route -0.174 ns with 3,826 edges
  over adjusted capacity, but detailed routing stopped at its hour with 188 violations and
  668 antenna nets, routed -1.79 ns. Not kept.

Run M5: the final revision's channel ends
-----------------------------------------

M3's placement picture showed the final revision's channel logic packed against the channels'
outer ends, beside the skid column and the east column, where global route overflowed. M5 held
the outer 60 um of each channel at half density by partial blockages (commit 8d5f50a,
``make REVISION=final`` at 7 threads).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Final revision, slow corner, maximum RC
     - M3
     - M5
   * - Placement (ns), prediction
     - -1.099, 71,111 first-route violations
     - -0.932, not likely to route (tightest 151%)
   * - Global route (ns), TNS
     - -0.549, -70.9
     - -0.116, -1.17
   * - Gcell edges over adjusted capacity
     - 4,233
     - 3,980
   * - Detailed routing
     - clean in 58 minutes
     - 3,268 violations and 594 antenna nets left at 90 minutes, routed -1.043 ns

Global route met the paths that M3 missed there, but the logic moved into the channels' middles
ahead of the spine mouths' blockages. The placement's tightest area lay at x 691 to 720 um and
y 173 to 202 um (lane 1's level 9 and 10 channel), and of the 3,113 violations placed in the
router's report, 390 lay at x 600 to 800 um, y 200 to 400 um, 334 in the skid column beside lane
1 (x 0 to 200 um, y 800 to 1,000 um) and 510 at x 1,000 to 1,400 um, y 2,200 to 2,600 um. The
first try stopped at its hour with 33,840 violations in the fifth iteration beside other runs,
so the final revision's routing limit was raised to 90 minutes (commit 1d0dbec); the second
ended as in the table. M5 was not kept (commit cc15fe3). Its placement picture
(``placement-final-m5.png``) marks 3,398 gcells over capacity, now along the blockages' inner
edges and still in lane 0's pocket of the east column.

M3's final revision was then built again at commit 3b249c8 (M3's floorplan, the 90-minute
limit and the new ECO stage) beside the CI dry run. Global route read M3's figures exactly
(-0.549 ns, 4,233 edges), but detailed routing, which had closed in 58 minutes in M3, stopped at
90 minutes with 1,566 violations (routed -1.178 ns), so the final revision's routing also depends
on the load beside it. Its ECO stage was stopped, since it would have started from a route with
violations and could not end before this record was written.

The ECO stage's clock steps moved the final revision's clocks beyond what hold could take in M4,
so in the final revision they now keep each move within its hold slack at the fast corner with
minimum RC, less 0.05 ns (commit c823bf0). The base runs them as before. The steps were run
alone on M5's routed final revision (without the repair rounds): they balanced 12 banks, clocked
48 registers later and held 97 back for their hold. The whole ECO stage with the bound has not
been run on a routed final revision.

What is open:

- The final revision misses setup on the mended RTL (sign-off of M3 -0.756 ns, flow of M4
  -0.903 ns) and hold in the flow, and is listed in signoff/pending. M3's placement routes but
  crowds the channel ends; relieving the ends (M5) met global route's timing but did not route.
  No placement of the mended final revision has yet been both routable and near closure.
- The ECO stage can end differently under another load, and it has not been run whole with its
  hold bound on a routed final revision. The final revision's detailed routing closed in 58
  minutes in M3 but not in 90 beside other runs; it wants the machine to itself.
- The base meets sign-off with no margin. A change anywhere before its ECO stage re-rolls the
  placement.
