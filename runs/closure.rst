Closure of the base
===================

The routed base of the first full pass missed setup by 1.908 ns at the slow corner with maximum RC
(sign-off, commit 1beb2c9). This record gives where that miss comes from, the corrections to the
flow's timing, the three structural attempts made on it, and the rebuild with the pins in bit
order. Figures are at the slow corner with maximum RC unless a row says otherwise.

Where the miss comes from
-------------------------

``make path-classes`` with sign-off's own SPEF of that layout reads -1.908 ns on 370 endpoints,
as sign-off does. The heap holds 294 of them. In every class the cell delay is 94 to 100% of the
path and the wire's own delay at most 6%, but 30 to 70% of each worst path is spent in cells that
drive more than 200 um of routed wire, mostly ``buf_2``, ``inv_2`` and small gates on 300 to
500 fF.

.. code-block:: text

   class                   stage detail    ends   worst      TNS   skew   routed   hpwl
   SRAM address                3 L5           5  -1.507   -3.860 -0.563    5016   3522
   SRAM address                5 L7           4  -1.770   -5.320 -0.293    4936   3129
   SRAM data and controls      5 L5 A_DIN    21  -0.933   -9.859 -0.548    5855   3367
   SRAM data and controls      6 L6 A_DIN    39  -1.848  -18.427 -0.414    6093   3464
   outcome flags               0 dir_q        2  -1.908   -2.280 -0.301    5413   1808
   child words                 4             30  -0.535   -6.255 -0.096    3429   1766
   child words                 5             38  -0.754   -9.637 -0.005    3430   2118
   root levels                 4 L4          74  -0.692  -12.294 -0.375    2811   1502
   other                         u_window    45  -1.420  -15.336 -0.026    2631   1684
   other                         u_arbiter   24  -0.826   -3.932 -0.210    3281   2334

``make detours`` finds 1,080 nets routed over 1.8 times their pins' half perimeter, 659 mm of
wire beyond it, and 974 of these nets have pins on both sides of an SRAM row. Over the rows only
Metal5 is free and it runs across, so a net between two channels goes round through the spine or
a row end. The worst path, ``stay_q[2]`` to ``dir_q[1]`` of lane 0, runs between flops 351 um
apart but crosses the L5 row four times, and nets of 96 to 148 um half perimeter are routed 780 to
950 um. It is not the root strip's width: only 330 of lane 0's 1,922 root flops sit in the 98 um
strip, 911 sit in the east column and the rest in the spine and the channels. Stages 4, 6 and 8
write a level from data read a row away (root from L5, L6 from L7, L8 from L9), so their 62-bit
write values cross a row, which the L5 and L6 data-input classes show.

Corrections to the flow's timing
--------------------------------

- The routed stages now time setup, slew and load at the slow corner with maximum RC and hold at
  the fast corner with minimum RC, from copies of the extraction rules with every capacitance
  12% up or down, as sign-off reads them (commit b30199a). On the last pass's routed database the
  flow's nominal reading was -1.609 ns; at maximum RC it is -2.095 ns.
- The ECO stage repairs setup and limits at maximum RC and hold at minimum RC. On that database
  it left -1.756 ns and no slew or load over its limit, where the nominal rounds had left -1.625 ns
  (nominal) and let 10 slews and a load through to sign-off.
- The standard cells are timed with the Liberty that sign-off reads, the OpenROAD platform's copy
  (commit 698dfa6). The kit's later release read the worst path 0.2 ns worse than sign-off. The
  platform's SRAM views give ``A_DOUT`` a maximum capacitance of the string ``6.4e-14``, read as
  pF; a run with them buffered the SRAM outputs and left 1,488 of them over the limit after
  routing, so the SRAMs keep the kit's views, which are the same otherwise.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 16 14 14

   * - Attempt
     - Placement WNS (ns)
     - Global route WNS (ns), edges over
     - Routed WNS at maximum RC (ns)
     - After the ECO stage (ns)
     - Detours (nets, extra mm)
   * - Last pass, for reference (commit 53af247)
     - -0.034
     - +0.019, 21
     - -2.095
     - -1.756 (-1.908 at sign-off)
     - 1,080, 659
   * - 1. Banks split by bit position (RTL, not kept)
     - +0.228
     - +0.141, 2
     - -3.191
     - -3.101
     - 952, 588
   * - 2. Each lane's pipeline fenced about the spine (not kept)
     - -0.982
     - stopped: 41% of the die over its routing capacity at placement
     -
     -
     -
   * - 3. ECO rounds that keep any gain (kept)
     - as last pass
     - as last pass
     - -2.097
     - -1.376
     - n/a

1. Banks split by bit position. Each bank held half of the bits of both children, so that the
   payload stays in its column and only the key comparison crosses the spine (RTL of
   ``heap_lane`` and the SRAM wrappers with a bit mask; unit and top-level benches passed; the
   change was reviewed against the requirements and the changed plan, and that review's findings
   are rows T1 to T7 of the design review). Placement and global route improved, but detailed
   routing read -3.191 ns and the ECO stage could not recover it. The row crossings of stages 4,
   6 and 8 stayed (the L6 data input was again the worst class, -3.03 ns), every comparison now
   took half of its key bits from the other column, and the lane arbiters' paths got worse
   (126 failing endpoints, -2.43 ns, on nets from the skid column routed round through the
   spine). The change was not kept, since the routed report gives it no
   reason. ``layout-attempt-storage.png`` shows the routed layout.
2. Each lane's root and stage pipeline fenced into a region about the spine, as wide as its rows
   need at 65% (1,037 um wide, 20,766 cells a lane). Placement read -0.982 ns and reported 6,498
   gcell edges short of tracks, 41% of the die over its capacity, so the run was stopped at
   placement. Pulling the logic to the spine concentrates the wires that the spine must carry.
3. ECO rounds that keep any gain and shorten late nets that go round, at maximum RC, on the last
   pass's routed database: -2.097 ns before, -1.376 ns after six rounds (TNS -199 ns), against
   -1.756 ns for rounds that must close timing. Kept in the flow.

Rebuild with the pins in bit order
----------------------------------

The pins went to a script that places each bus in bit order (commit 614384e), so the base was
laid out again. Four causes showed in these runs and were fixed, each in a commit of its own:

- The platform's SRAM Liberty (B1): every SRAM output seemed over its load limit, repair buffered
  them, and global route fell from -0.071 ns (B3, the kit's Liberty) to -1.429 ns with 131 gcell
  edges over their tracks. The SRAMs now keep the kit's views (commit 698dfa6).
- Buffers pushed out of the placement regions. Legalization keeps a cell out of a region unless it
  belongs to the region's group, and repair and the clock tree add cells to no group. In B3,
  1,817 buffers and 226 inverters whose loads all lay in the band stood just outside its edge,
  and a leaf clock buffer of the window stood 350 um from its seven registers, which gave the
  first pass's 172 ps of clock slew. New cells now join the group of the region they are placed
  in during placement (commit bc850f6), and the regions go before the clock tree, whose builder
  legalizes its own buffers (commit ef27f57; B5 still had 1,311 such buffers at global route).
- The ECO stage's last pass at maximum RC after the hold rounds mends a slew that the hold buffers
  had pushed over an SRAM pin's limit (commit 4d42499).
- Repair at high effort in the ECO stage (commit 5f52673).
- Vias without resistance. A whole sign-off run of B7a read -0.205 ns on 8 endpoints and two slews
  over their limit (worst 3.046 ns against 2.507 ns on a 1 mm net), where the flow read +0.032 ns
  and no limit broken. The layout tool's extraction leaves vias without resistance unless their
  cut layers carry it, and sign-off sets them: that net read 1,912 ohm in the flow and 6,405 ohm
  in sign-off's SPEF, 6,358 ohm with the cut resistances set. The routed stages now set them
  (commit ee8242f). The stages before routing estimate wires from the platform's values, which
  give a via 2 ohm, and were left as they are so that placement and global route repeat.

.. list-table:: Rebuilds, each stage's own report (slow corner; maximum RC after routing)
   :header-rows: 1
   :widths: 34 10 10 14 12 12 8

   * - Run
     - Placement (ns)
     - Clock tree (ns)
     - Global route (ns), edges over
     - Routed (ns), TNS
     - After the ECO stage (ns), TNS
     - Hold (ns)
   * - B3: pins in bit order, kit Liberty (2880537), ECO keeping any gain
     - -0.108
     - -0.191
     - -0.071, 11
     - -1.999, -131.5
     - -0.643, -23.8
     - +0.080
   * - B1: the platform's Liberty for cells and SRAMs
     - -0.281
     - -0.221
     - -1.429, 131
     - -3.711, -767.8
     - -2.366, -425.8
     - +0.081
   * - B5: kit SRAM views, new cells adopted into regions (bc850f6)
     - +0.092
     - -0.119
     - -0.002, 0
     - -2.961, -309.7
     - -1.876, -105.4
     - +0.081
   * - B6: regions dropped before the clock tree (ef27f57, B5's placement)
     - +0.092
     - +0.018
     - -0.170, 0
     - -3.501, -196.5
     - -0.068, -0.4
     - +0.047
   * - B7: port loads and AXI budgets from clk_cfg_out (the constraints of c88ea57)
     - +0.081
     - +0.001
     - +0.115, 0
     - -2.602, -183.9
     - -1.046, -67.9
     - +0.082
   * - B7a: B7's routed database, ECO at high effort (c88ea57)
     - +0.081
     - +0.001
     - +0.115, 0
     - -2.602, -183.9
     - +0.032, 0.0
     - +0.082
   * - B7b: vias given their resistance before extraction (ee8242f)
     - +0.081
     - +0.001
     - +0.115, 0
     - -3.776, -236.3
     - -0.092, -0.22
     - +0.083

B7b is the base at commit ee8242f: it reuses B7a's database up to global route, which a clean
build at 7 threads repeats (B8, a clean rebuild of commit c88ea57 at 7 threads, gave B7a's figures at every stage, from
+0.081 ns at placement to +0.032 ns after the ECO stage), and the stages after it were run again
with the via resistance. Detailed routing still takes 1,028 nets round, 643 mm beyond their
half perimeters (``make detours``), and the routed reading swings by about a nanosecond between
runs that differ in small ways (B5 and B6 differ only in the regions at the clock tree). The ECO
stage's rounds now close most of that gap by buffering and resizing on the long nets and
shortening some of them; B7 at normal effort stopped at -1.046 ns on the same database. With the
vias' resistance the last rounds stall at about -0.09 ns on five SRAM address paths; a last pass
of six rounds aimed 0.2 ns above zero (B7c) ended at -0.096 ns, so it was not kept. A change that moves the
placement can therefore land anywhere in that band, and the ECO stage has to be read with it.

.. image:: layout.png
   :width: 600

The routed base of B7b, without supply straps and fill.

Final revision
--------------

The delayed window was trimmed from 37,161 to 30,954 cells (make REVISION=final synth, commit
2880537), and the floorplan now gives it a region of its own: the east column over the core's
whole height and the band's east end beside it, held at 75% of its rows, next to the prompt
window and the event port (commit 3beb243). The band ends there and is held at 80% (commit
8386eff), so the final revision's channels are 102.1 um where the base's are 117.2 um; a band
grown by the window's area alone would have left 53 um, and the band at 74% left 90.7 um.

.. list-table:: Final revision to global route
   :header-rows: 1
   :widths: 40 15 15 30

   * - Run
     - Placement (ns)
     - Global route (ns)
     - Gcell edges over their free tracks
   * - F1: region, commit 2880537 with the platform's Liberty for cells and SRAMs
     - -0.378
     - -1.500
     - 1,535
   * - F2: region, commit c88ea57 (kit SRAM views, regions dropped before the tree, new constraints)
     - +0.138
     - -0.029
     - 257 short of free tracks, 3,238 over their adjusted capacity
   * - F3: band at 80%, channels of 102.1 um (commit 8386eff)
     - +0.070
     - -0.030
     - 229 short of free tracks, 2,434 over their adjusted capacity
   * - F4: band at 86%, window at 80%, channels of 117.2 um (commit bdb998f)
     - -0.038
     - +0.108
     - 22 short of free tracks, 2,448 over their adjusted capacity
   * - F5: F4 with the spine's inner part held at 55% and the band at 83% (not kept)
     - -3.370
     - stopped at placement: 58% of the die over its routing capacity
     -

F2's congested gcell edges lie mostly at the spine's channel mouths in both lanes (x 800 to
1,200 um), in the delayed window's part of the east column beside lane 0 (x 2,000 um, y 2,400 um)
and at the west column's edge beside lane 1, where the skid buffers' data enter the arbiter's
channel. F3's incremental route ended congested without a count of edges short of tracks, which
the CI stage gate read as no overflow; the gate now counts the congestion report's edges in that
case (commit d650b29).

In F3 the delayed window's region took the whole east column, where a fifth of the lanes' logic
stands in the base (212,000 of 1,021,000 um2 of the lanes' cells at placement), and that logic
moved into the channels (+155,000 um2) and the spine (+61,000 um2). F4 holds the band and the
window denser, so the channels get back the base's 117.2 um. The congestion in the east column
went, and the edges short of free tracks fell from 229 to 22; the spine beside the level 8 rows
and the west column's edge stay crowded, by vertical wires of the heap's token, child and root
registers. F4 is the first layout of the final revision since the first full pass that detailed
routing closes (make REVISION=final finish at 7 threads, commit bdb998f):

.. list-table:: F4 through the flow (slow corner; maximum RC after routing)
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Detailed route
     - 150,860 violations after the first pass, 71,261 after the second, 0 after the sixth, in
       about 30 minutes (the base: 76,765, then 101, then 0)
   * - Routed
     - -2.316 ns, TNS -298.4 ns, hold +0.016 ns
   * - After the ECO stage
     - -1.767 ns, TNS -187.5 ns, hold +0.080 ns
   * - Failing endpoints (make path-classes)
     - 592, spread over every heap class (root level 4 123, SRAM data inputs 72, window 82,
       arbiters 52), in paths whose cells drive long wires (2.4 to 6.1 ns of each worst path in
       stages that drive over 200 um)

The final revision's lanes thus lose the east column to the delayed window and spread their
logic over longer wires, which the ECO stage recovers only in part. F5 tried to relieve the spine
by holding its inner part at 55%, and the placement pushed the lanes' logic into the root strips
and failed. ``layout-final-f4.png`` shows F4 routed.

.. image:: layout-final-f4.png
   :width: 600

Final revision with the redesigned window
-----------------------------------------

The delayed window of commit ad37022 (every new single compared with the delay buffer as it
arrives) grew the window's region group from 578,550 to 605,454 um2 (34,121 cells). Laid out in
F4's floorplan (F6), its placement was predicted to leave 72,128 violations after a first detailed
route, against F4's 6,869, and global routing ended with 32 gcell edges short of free tracks. The
worst of them lay in the east column just above the band (x 2,000 to 2,190 um, y 1,990 to
2,260 um), crowded by the delay line's entries (``u_line.entry``), which the placer had spread
over the column's northern half, 1.4 mm tall, and which every partner comparison and both 32-way
selects read.

.. list-table:: Final revision with the redesigned window, to global route (slow corner)
   :header-rows: 1
   :widths: 44 14 14 28

   * - Run
     - Placement (ns)
     - Global route (ns)
     - Gcell edges short of free tracks (over adjusted capacity)
   * - F6: F4's floorplan
     - -0.473 (reset recovery)
     - -0.002
     - 8 after the first route, 32 at the end (5,199)
   * - F7: the delay line in a slice of the column centred on the band, the rest of the window
       at the column's ends (not kept)
     - -0.051
     - not recorded
     - 2,915 (8,068)
   * - F8: window at 75%, band at 90% (kept)
     - +0.030
     - -0.021
     - 3 (4,704)
   * - F9: F8 with the spine beside the level 6 and 8 rows held at 50% (not kept)
     - -1.154
     - -1.183
     - 260 (6,282)
   * - F10: F8 with the band at 93% and the column beside the root strips left to the lanes
       (not kept)
     - -0.018
     - not recorded
     - 832

F6 ran at 8 threads on commit 706bf77. F7 (on F6, at 7 threads), F9 (at 8) and F10 (at 4) were
trial edits of the floorplan script and are not committed. F8 ran first as such a trial at 8
threads and then from commit fa4e250 at 7, with the same figures. F7 crowded the column at both
ends of the slice, the right banks' east ends in lane 1 (up to 355% of what detailed routing
fills, near x 1,858 um, y 994 um), the spine and the west column. F8 keeps one region for the window but gives it
room: at 75% its share of the band grows and the band, held at 90% to pay for it, keeps its
height and the channels their 117.2 um. The band showed no congestion at 86% and little at 90%.
The column's congestion then falls to a few crowded gcells, and what remains is the spine at the
pin edges of the level 6 and 8 rows (x 1,030 to 1,152 um, at y 2,217 and 2,477 um in lane 0 and
576 and 835 um in lane 1), where the vertical wires of the heap's root, token and child
registers leave the channels for the outer rows. The root's 4,444 registers stand in every
channel of both lanes in the final revision, where the base keeps 1,925 of its 4,429 in the east
column.

F9 and F10 tried to give the heap's registers room beside the spine and the root strips. F9's
placement missed by 1.154 ns, and its most crowded place moved to the column beside lane 1 (near
x 2,002 um, y 950 um). F10's most crowded place was the spine beside lane 1's level 8 row (near
x 979 um, y 562 um). Neither was looked into further. F8 is kept, with three gcell edges short of
free tracks.

F8 through the flow (make REVISION=final finish gds at 7 threads, commit fa4e250; slow corner,
maximum RC after routing):

.. list-table:: F8 through the flow
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Global route
     - -0.021 ns, hold +0.100 ns; 3 gcell edges short of free tracks, 4,704 over their adjusted
       capacity
   * - Detailed route
     - 159,183 violations after the first pass, 80,929 after the third, 606 after the sixth and 0
       after the eleventh, in 1,773 s
   * - Routed
     - -4.227 ns, TNS -739.4 ns, hold +0.032 ns; the worst paths run through a few weak gates on
       long nets (slews up to 6.5 ns)
   * - After the ECO stage
     - -0.561 ns, TNS -158.3 ns, hold +0.081 ns
   * - Finish
     - 0 DRC and antenna markers

F8 routes as cleanly as F4 and ends the ECO stage 1.2 ns closer to closure (-0.561 against
-1.767 ns), although global routing still sees three crowded gcell edges.
``layout-final-f8.png`` shows it routed.

.. image:: layout-final-f8.png
   :width: 600

``signoff run signoff/budgie_cp_final.toml -j 8 --record`` on F8 (commit fa4e250, signoff 1.6d,
55 minutes) passed 29 checks, the frozen outline and pins among them, and left slack open:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 157 s
   PASS  bench        15 of 15 items passed, 273 s
   PASS  placement    3 of 3 items passed, 282 s
   PASS  crossings    3 of 3 items passed, 336 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  antenna      1 of 1 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  coverage     3 of 3 items passed, 495 s
   PASS  parasitics   3 of 3 items passed, 909 s
   PASS  electrical   19 of 19 items passed, 910 s
   PASS  corners      12 of 12 items passed, 916 s
   OPEN  slack        34 of 36 items passed, 920 s
           fail recovery/func/slow_1p08V_125C: -0.27055 ns (at least 0), core_release$_DFF_PP0_/Q to g_lane[1].u_heap.flight_q[6]$_DFF_PP0_/RESET_B; 3 of 1890 endpoints miss, by 0.7618 ns in all
           fail setup/func/slow_1p08V_125C: -0.51898 ns (at least 0), g_lane[0].u_heap.init_busy_q$_DFFE_PP0P_/Q_N to g_lane[0].u_heap.heap_q[0][34]$_DFFE_PP_/D; 468 of 53525 endpoints miss, by 101.8 ns in all
   PASS  macros       15 of 15 items passed, 995 s
   PASS  frozen       2 of 2 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 1035 s
   PASS  mutants      2 of 2 items passed, 1385 s
   PASS  exceptions   3 of 3 items passed, 2229 s
   PASS  constrained  19 of 19 items passed, 2230 s
   PASS  clocks       16 of 16 items passed, 2230 s
   PASS  sdc          20 of 20 items passed, 2232 s
   PASS  power        3 of 3 items passed, 2311 s
   PASS  lvs          12 of 12 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  rtl          7 of 7 items passed, 2771 s
   PASS  ir           2 of 2 items passed, 2986 s
   PASS  routing      6 of 6 items passed, 3259 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN budgie_cp_final (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Setup misses by 0.519 ns on 468 endpoints at the slow corner with maximum RC, against 1.666 ns on
435 in release 1.0's final revision; typical (+1.877 ns) and fast (+2.962 ns) meet it. Recovery
misses by 0.271 ns on 3 reset pins of lane 1's flight flags, driven from ``core_release``. Hold is
met at every corner (+0.080 ns at fast). The static drop is 0.080% on VDD and 0.085% on VSS at
291.0 mW. ``make REVISION=final equivalence`` proved the finished netlist EQUIVALENT to the RTL,
and ``make REVISION=final handoff handoff-check`` passed (every func model port within 12.1 ps at
slow and 3.7 ps at fast). The 660 endpoints that fail at the flow's maximum RC after the ECO stage
(``make REVISION=final path-classes``) spread over every class: prompt window 154, arbiters 126,
root level 4 94, merge 70, delayed window 67, SRAM data inputs 50.

Attempt 4: banks clocked earlier in the ECO stage (kept)
--------------------------------------------------------

Sign-off's two failing paths of B7b run from the level 6 banks of lane 1 to the address of the
level 7 banks. The launching bank 1 was clocked 0.233 ns after the capturing bank 0 (1.954 and
1.721 ns at the slow corner), because the banks take the leaves that were nearest and best
timed at global route, and the routed clock wires moved the arrivals. Its inputs had 0.264 ns
in hand at sign-off, while the level 7 banks' own reads had 0.053 to 0.091 ns, so moving the
capture later could not close both paths, and the ECO rounds had stalled on them at -0.09 ns.

After its first setup pass the ECO stage now moves the pin buffer of each bank whose reads fail
and whose inputs have slack onto an earlier net of the same tree within 200 um, by as much as
the inputs can give with 0.03 ns left, and routes the moved clock nets before the hold rounds
(commit 835af63). Every run below starts from B7b's routed database.

.. list-table:: ECO stage on B7b's routed database (slow corner, maximum RC)
   :header-rows: 1
   :widths: 44 14 14 28

   * - Run
     - ECO stage (ns), TNS
     - Sign-off setup (ns)
     - Banks moved
   * - B7b as built, for reference
     - -0.093, -0.22
     - -0.045 (2 endpoints)
     -
   * - E1: rounds with the tool's extra rounds for near misses
     - -0.093, -0.22
     - not run
     - none
   * - E3: each failing bank's buffer to the parent of its leaf
     - -0.053, -0.11
     - -0.009 (1 endpoint)
     - lane 0 L5 bank 1 (0.241 ns), lane 1 L6 bank 1 (0.160 ns)
   * - E4: E3, a second move after the hold rounds and six last rounds
     - -0.074, -0.15
     - not run
     - as E3; the second move found none
   * - E5: nearest earlier net within 200 um (kept)
     - -0.045, -0.09
     - +0.003
     - lane 0 L5 bank 1 (0.484 ns) and L6 bank 1 (0.047 ns), lane 1 L6 bank 1 (0.160 ns) and L10
       bank 1 (0.016 ns)

E1 ran at 7 threads and E3 to E5 at 4. A run at 4 threads that moved no bank ended its rounds at
B7b's -0.092 ns, so the thread count did not change them.
``signoff run --only slack,electrical,clocks`` on E5 met setup at every corner (+0.003 ns at the
slow corner, worst hold +0.077 ns at the fast corner) and passed the electrical limits. The
flow's own reading stays 0.048 ns below sign-off's on these paths, so the stage gate still
lists the flow's figure. Lane 1's level 6 bank 0 could not move, since the flow read its inputs
at -0.022 ns where sign-off reads +0.131 ns.

Final revision: what the routed layout shows, and the attempts of F11 to F19
----------------------------------------------------------------------------

We read F8's routed database before changing anything (``make REVISION=final detours``,
``path-classes`` and the new ``tree-report``, commit 841a4a8's layout rebuilt at 7 threads with
the same figures as before: global route -0.021 ns, routed -4.227 ns, ECO stage -0.561 ns).

- Detours. 1,545 nets are routed over 1.8 times their pins' half perimeter, 994 mm of wire beyond
  it (the base has 1,028 such nets and 632 mm). The longest run from a channel over the left banks
  to the west edge of the core (x 4 to 50 um) and back, or to the spine's edge (x 905 to 915 um):
  ``g_lane[0].u_heap.heap_q[2][36]`` has pins at y 2,210 and 2,387 um, 209 um of half perimeter,
  and 2,350 um of wire. Its two registers stand in different channels, so the wire has to pass a
  row of SRAMs, which leaves only horizontal Metal5 free, at the row's end.
- Where the root stands. The placement picture (``placement-final-f8.png``, below) shows the root's
  registers of both lanes spread over the channels and the spine, since the delayed window fills
  the east column where the base keeps them. A rough count from the placed DEFs, taking the first
  channel to end 764 um from the centre line, puts 2,309 of the final revision's 4,444 root
  registers farther out in the banks' channels and the spine, against 857 of the base's 4,429,
  whose east column holds 2,221.
- Classes. After the ECO stage every class fails by 0.4 to 0.56 ns (prompt window 154 endpoints,
  arbiters 126, root level 4 94, merge 70, delayed window 67, SRAM data inputs 50), with capture
  clocks up to 0.8 ns earlier than launch on the heap's SRAM paths.
- Trees. The core reset's release drives 1,796 reset pins over the whole die through 549 buffers,
  45 deep, reaching lane 1's flight flags 3,477 um away at 10.2 ns (recovery -0.305 ns at the
  flow's extraction). Lane 0's ``init_busy_q`` reaches 473 gate inputs through 118 buffers, 14
  deep and 1,545 um away (-0.54 ns), and lane 1's 404 and 295 from its two outputs.

.. code-block:: text

   sinks  bufs  depth far_um   arr_ns   slack_ns  register
   1796   549   45    3477     10.215   -0.305    _157311_/X at (1798, 1932)        core reset release
   473    118   14    1545     6.866    -0.54     g_lane[0].u_heap.init_busy_q/Q_N at (1335, 2737)
   295    74    10    1761     7.144    -0.495    g_lane[1].u_heap.init_busy_q/Q_N at (1085, 336)

The fixes that follow from this went into one RTL change and a few floorplans, each judged at
global route and the best ones routed:

- The core reset's release is copied for each unit (plan, section Resets): time base, registers
  and event port, merge, prompt window, delayed window, each lane's heap, each lane's skids and
  arbiter. The copies are in the wrapper ``core_reset_release`` in the final revision's patch.
- Each heap lane copies ``init_busy_q`` once for each of its 31 flop nodes and 6 SRAM levels
  (``init_node_q``, ``init_level_q``), and an assertion holds each copy equal to it.
- The east column beside each lane's root strip is left to the lanes (``root_pocket``), as in the
  base, where the root's registers stood, and the delayed window takes the column's outer parts.

.. list-table:: Final revision, runs F11 to F19 (slow corner; make REVISION=final, commit of each row's RTL b7066c8)
   :header-rows: 1
   :widths: 38 11 11 14 26

   * - Run
     - Placement (ns)
     - Global route (ns)
     - Gcell edges short of free tracks
     - Routed and after the ECO stage
   * - F11: new RTL in F8's floorplan
     - -1.189
     - -0.070
     - 386
     - detailed routing still had 14,078 violations in its sixth iteration after 29 minutes;
       stopped
   * - F12: F11 with each lane's root fenced into its strip and 300 um of the east column beside
       it, window at 78%
     - -2.305
     - -0.928
     - 52,622
     - not routed
   * - F13: as F12 with 200 um and the window at 80%
     - -0.008
     - -1.312
     - 47,122
     - not routed
   * - F14: 300 um of the column beside each root strip left to the lanes, no fence, window at 78%
     - -1.105
     - -0.063
     - 777
     - not routed
   * - F15: as F14 with 450 um and the window at 80% (kept)
     - 0.000
     - 0.000
     - 669
     - routed -3.843 ns (TNS -366), 0 violations in 13 minutes; ECO stage -0.727 ns (TNS -143.9),
       hold +0.079 ns
   * - F16: F11 with the copies moved to their loads (faulty step, see below)
     - -0.170
     - -0.414
     - 1,181
     - not routed
   * - F17: F15 with the window at 86%
     - -0.036
     - -0.066
     - 714
     - 4,126 violations in the sixth iteration after 30 minutes; stopped
   * - F18: 350 um and the window at 85%
     - -0.040
     - -0.087
     - 555
     - 2,757 violations in the sixth iteration after 31 minutes; stopped
   * - F19: F15 with each copy of the reset release moved to its loads (kept)
     - -0.913
     - +0.057
     - 596
     - routed -3.881 ns (TNS -445), 0 violations in 12 minutes; ECO stage -0.789 ns (TNS -62.3),
       hold +0.059 ns after finish

All ran at 4 threads except F11's routing (7). F12 and F13 packed each lane's 8,100 root cells
into the 98 um strip, and their wires to the spine ran over the rows of SRAMs on Metal5 alone: the
whole width of the level 5 to 7 rows overflowed. Without a fence (F14, F15) the root took the
pockets as it does in the base (``placement-final-f15.png``), the east column lost its hot spots,
and what stays crowded is the spine at the level 7 and 8 rows and the west ends of the rows. The
pockets cost the band room, so the channels narrow from 117.2 to 105.8 um (F14) and 98.3 um (F15).
F17 and F18 gave some of that back by packing the window tighter, and their detailed routing did
not converge. F16's step counted the scan chain's next flop as a load of each copy, so it moved each copy only to
between its multiplexer and that flop; why F16 then placed and routed worse was not traced. With
the scan pins left out (F19), the flow's recovery is met by +1.40 ns, where F15 missed by 0.20 ns
(sign-off -0.145 ns on 9 pins of lane 0's heap from ``release_q[5]``).

``signoff run signoff/budgie_cp_final.toml --only slack`` on F15 read setup -0.758 ns on 484
endpoints (TNS -97.3 ns, worst ``g_lane[1].u_heap.stay_q[2]`` to ``stay_q[1]``) and recovery
-0.145 ns. After the ECO stage F15's failing endpoints (``path-classes``) fall from F8's 660 to
585 and spread over every class again: prompt window 55 (F8 154), arbiters 123, merge 80, root
level 4 45 (F8 94), delayed window 64, SRAM addresses 27 and SRAM data 55. Detailed routing still takes
1,369 nets (F15) and 1,378 (F19) round, 873 and 895 mm beyond their half perimeters, so global
route's reading (0.000 and +0.057 ns) stays about 3.9 ns above the routed one. The aim of a
global route within 0.5 ns of the routed figure is not met.

.. image:: placement-final-f8.png
   :width: 600

.. image:: placement-final-f15.png
   :width: 600


Final revision: ports at the window's region, wire estimates, and runs F20 to F24
---------------------------------------------------------------------------------

Release 1.1's first run left three classes open on F19: setup -0.620 ns, recovery -0.184 ns from
``rst_cfg_n`` to the common synchroniser, and three output buffers over 300 fF. We read the placed
and routed databases of F19 for each.

- Ports. The delayed window's region reaches the east edge and the east ends of the north and
  south edges, where the event, AXI, reset, test and scan pins stand, and only the window's cells
  may stand in it. So the placer left those ports' buffers outside: the 126 event port buffers
  415 to 1,238 um from their pins, just south of the region, with their wires to the pins 300 fF
  and more. The reset synchronisers stood 1,000 um from the south pins, and the path to them went
  through 28 buffers (3.96 ns of the 4 ns bound). The placement step ``flow/pin_cells.tcl`` moves
  each buffer of a pin on the region's edge to its pin (253 of them in F23), and each synchroniser
  flop with the gates before its reset pin beside the reset pins (6 flops), before repair.
  Legalization takes them into the region. The base has no such region and is not changed.
- Repair's price of area. The ECO stage's setup rounds of F19 ended with the note that 1% of the
  period was worth only 1.1% of area, with 34.8% of the core free. F20 and F21 priced 1% of the
  period at 20% of area.
- Wire estimates. On F21, the most delayed net of the worst path (``_060078_``, an ``o21ai_1``
  driving four pins across the level 6 and 7 rows) read 0.054 pF at global route and 0.143 pF
  routed. Estimated again from the extraction rules at maximum RC with the cuts' resistance, the
  same global route read 0.167 pF for it, and -3.47 ns worst slack against the routed -2.44 ns,
  where the platform's layer values had read +0.069 ns. The repairs before routing had sized and
  buffered for a third of the real capacitance. From F23 on, the final revision's stages estimate
  from the extraction rules (``flow/open.tcl``, section WIRE ESTIMATES); the base keeps the
  platform's values, on which it met sign-off.

.. list-table:: Final revision, runs F20 to F24 (slow corner, maximum RC, make REVISION=final at 7 threads)
   :header-rows: 1
   :widths: 34 11 11 12 32

   * - Run
     - Placement (ns)
     - Global route (ns)
     - Gcell edges short of free tracks
     - Routed and after the ECO stage
   * - F19 (release 1.1, first run)
     - -0.913
     - +0.057
     - 596
     - routed -3.881 (TNS -445); ECO stage -0.767 (TNS -60.8); sign-off -0.620 on 210 endpoints
   * - F20: F19 with the pin cells, and area at 20% for 1% of period in every stage
     - +0.031
     - -0.171
     - 1,234
     - detailed routing 58 min, 90 violations left; routed -3.119 (TNS -542.5); stopped in the
       ECO stage
   * - F21: F19 with the pin cells, and that price in the ECO stage alone
     - -0.942
     - +0.056
     - 530
     - routed -2.437 (TNS -175.1), 0 violations in 8 min; ECO stage -1.823 (TNS -149.1)
   * - F22: F21's routed layout, ECO stage at the default price
     - as F21
     - as F21
     - as F21
     - ECO stage -1.796 (TNS -139.1), hold +0.083; reset ports to the synchronisers +3.15 ns of
       the 4 ns bound; no load or slew over its limit
   * - F23: F22 with the wire estimates from the extraction rules
     - -0.307
     - -0.187
     - 784
     - routed -0.414 (TNS -8.26), 0 violations in 7 min; ECO stage -0.272 (TNS -5.89), hold
       +0.080; sign-off ``--only slack,electrical``: setup -0.263 on 65 endpoints (TNS -4.35),
       hold +0.034, recovery met, no load over its limit, ``port_buffers`` failed on ``rst_cfg_n``
   * - F24: F23 with the ECO stage's port buffer step (release 1.1, second run)
     - as F23
     - as F23
     - as F23
     - ECO stage -0.272 (TNS -5.87); whole sign-off under the release bars: setup -0.263 on 65
       endpoints, every other check passed but ``record`` (run record Release 1.1, second run)

The area price bought placement slack in F20 but doubled the gcell edges short of tracks, and its
detailed routing did not converge within the hour. In the ECO stage alone (F21) its rounds resized
55,503 cells at a time, so their routing left 247 violations and the rounds were undone; F22 at
the default price ended at the same place. Both stuck on the same paths: weak gates whose routed
wires were three times what the stages before routing had priced. With the wire estimates from
the extraction rules (F23), global route reads 0.23 ns above the routed figure instead of 2.5 ns,
which meets the aim of a global route within 0.5 ns of the routed layout, and the ECO stage has
only the last 0.27 ns to carry. Detailed routing still takes 1,376 nets round the SRAM rows (900
mm beyond their half perimeters, ``flow/detours.py`` on F23's routed DEF), about as many as in F19,
but the stages before routing now pay for them.

Repair took out ``rst_cfg_n``'s port buffer once its loads stood at the pin, and sign-off's
``port_buffers`` check failed on it (F23). The ECO stage now puts a buffer back at any port that
meets logic and checks that none is left (F24). What binds in F23 are the SRAM reads of lane 1's
level 10 into ``leaf_left_q`` (-0.263 ns at sign-off), where the bank's inputs have no slack to give
for an earlier clock (-0.068 ns).

What is open
------------

- The base is signed off: its release runs give ``SIGNOFF PASS`` with all 30 checks (setup
  +0.003 ns, run records Release 1.0 and 1.1). The flow's own figure after the ECO stage is
  -0.045 ns, about 0.05 ns below sign-off's on the same paths, and stays listed for the stage gate.
  Its stages before routing still estimate wires from the platform's values, on which it met
  sign-off; it was not rebuilt with the estimates from the extraction rules.
- The final revision (RTL of commit b7066c8, floorplan F15, layout F24) routes with no violation
  and meets hold, recovery and every electrical limit, and misses setup at the slow corner by
  0.263 ns on 65 endpoints (sign-off on F24), on the SRAM reads of the heap lanes' lower levels,
  whose banks have no input slack left for an earlier clock. Its global route leaves 784 gcell
  edges short of free tracks, and global route now reads within 0.23 ns of the routed figure.
- Detailed routing still takes about 1,400 nets of the final revision round the SRAM rows, since
  no layer that the signals may use crosses a row upright.
- The final revision's mutant check leaves one mutant of the 30 alive, which no bench case can
  reach at the ports (``mutants.rst``).

Sign-off of the base
--------------------

``signoff run signoff/budgie_cp.toml -j 8 --record`` on the layout of commit ee8242f (B7b), with
the list of open items of commit fb80462, 41 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 161 s
   PASS  placement    3 of 3 items passed, 215 s
   PASS  bench        15 of 15 items passed, 235 s
   PASS  crossings    3 of 3 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  antenna      1 of 1 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  parasitics   3 of 3 items passed, 823 s
   PASS  electrical   19 of 19 items passed, 823 s
   OPEN  slack        35 of 36 items passed, 832 s
           fail setup/func/slow_1p08V_125C: -0.045063 ns (at least 0), g_lane[1].u_heap.g_level[6].g_bank[1].g_small.u_sram.u_macro/A_DOUT[44] to g_lane[1].u_heap.
   PASS  corners      12 of 12 items passed, 833 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  macros       15 of 15 items passed, 1107 s
   PASS  exceptions   3 of 3 items passed, 1758 s
   PASS  constrained  19 of 19 items passed, 1759 s
   PASS  clocks       16 of 16 items passed, 1759 s
   PASS  sdc          20 of 20 items passed, 1761 s
   PASS  power        3 of 3 items passed, 1930 s
   PASS  lvs          12 of 12 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2053 s
   PASS  mutants      2 of 2 items passed, 2204 s
   PASS  routing      6 of 6 items passed, 2358 s
   PASS  ir           2 of 2 items passed, 2433 s
   PASS  rtl          7 of 7 items passed, 2444 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN budgie_cp (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Electrical limits, clock slew and port skew now pass, as do hold in both modes at every corner
(worst +0.077 ns at the fast corner) and output hold on the AXI ports counted from clk_cfg_out.
The static drop is 0.05% on VDD and 0.08% on VSS (0.57 and 0.94 mV) at 253.1 mW, against
0.35% and 0.22% in the first pass with the same grid and feed points; the cause of that difference
was not looked into. A whole run of B7a, before the vias had their
resistance in the flow, read -0.205 ns on 8 endpoints and two slews over their limit, and passed
clocks, sdc, constrained and power; it was stopped after those checks. A clean-clone CI run of
commit b184bb9 rebuilt the layout to the same stage figures (finish -0.093 ns, hold +0.083 ns,
no overflow) in 28 min 29 s, with the equivalence check proving the routed netlist equal to the RTL.

Sign-off of the base on a clean checkout
----------------------------------------

``make finish gds`` on a clean checkout of commit 706bf77, at 7 threads, rebuilt the base's layout
byte for byte as release 1.0 has it (routed DEF sha256 343e78d4..., finished DEF a08a6010...).
``signoff run signoff/budgie_cp.toml -j 8 --record`` on it (signoff 1.6d) then passed, and its
figures are now the base's rows of ``signoff.csv``. The whole run, rebuild included, took 54
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 141 s
   PASS  placement    3 of 3 items passed, 247 s
   PASS  antenna      1 of 1 items passed, 283 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  crossings    3 of 3 items passed, 389 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  bench        15 of 15 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  parasitics   3 of 3 items passed, 595 s
   PASS  electrical   19 of 19 items passed, 596 s
   PASS  slack        36 of 36 items passed, 602 s
   PASS  corners      12 of 12 items passed, 602 s
   PASS  macros       15 of 15 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  power        3 of 3 items passed, 990 s
   PASS  exceptions   3 of 3 items passed, 1493 s
   PASS  constrained  19 of 19 items passed, 1494 s
   PASS  clocks       16 of 16 items passed, 1494 s
   PASS  sdc          20 of 20 items passed, 1495 s
   PASS  lvs          12 of 12 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  routing      6 of 6 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  ir           2 of 2 items passed, 2352 s
   PASS  rtl          7 of 7 items passed, 2394 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS budgie_cp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met by +0.003 ns at the slow corner with maximum RC (lane 1's level 6 read to the level 7
address), hold by +0.077 ns at the fast corner, and recovery by +1.349 ns. The static drop is
0.047% on VDD and 0.078% on VSS at 253.1 mW. The base's floorplan and routed DEF were built again
after the final revision's floorplan and the routing time limit changed (commit fa4e250), and
both stayed byte-identical.
