=======================
Budgie-CP design review
=======================

The plan was reviewed before design work by working concrete cases through it,
with small scripts of the merge and of the heap schedule and without running
any flow. Each finding below was shown with a failing case, and the plan was
fixed. Rows R1 to R11 come from that review.
Rows S1 to S4 come from a second review of the fixed plan. Rows T1 to T7 come
from a review of the heap's storage by bit position, which was tried in place
of banks by child after the routed base missed setup on wires round the bank
channels. That review read only the requirements and the changed plan, worked
its cases with small scripts, and ran no RTL. The change routed worse and was
not kept (run record "Closure of the base"), so only the fixes that hold for
banks by child (T2, T7) are part of the Budgie-CP specification. Rows D1 to D9
come from the review of the redesigned delayed window (section Review of the
redesigned delayed window), and rows K1 to K7 from the review of the entry
bound, the stopped-lane refresh and the reset entry (section of that name).
Rows E1 to E9 come from the review of the lane entry's reach, and rows F1 to F7
from the review of the reach and the refresh floor before a lane's first
emitted key (sections of those names).

The last column gives the state of the test or run that covers a row. "Passed"
names the runs that were made and passed; "planned" means the covering run has
not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 28 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - W = 4 ns, S = 8. A (0 ns, module 0), B (3.0 ns, module 16), a tick at
       4.5 ns, then C (6.5 ns, module 1). Deciding (A, B) when A closes sends
       an event before C makes B a multiple. The correct result is one
       multiple and no event.
     - high
     - A pair is decided when its later member closes, and the earlier member
       waits until then (up to 2W). The 6-cycle bound counts from that close.
     - Bench run ``window_cases`` with this sequence and with a single that
       fails separation in place of the tick (no event, MULTIPLES = 1). Model
       test of both sequences.
     - passed: bench ``window_cases`` (the variant puts X on module 12 at 4.5 ns and C on module 8, because no module fails separation 8 against both B and a C on module 1), model tests
   * - R2
     - A core reset alone, or a time-base load in mid-run, restarts markers
       near 0 while the links carry keys about 6.25 M cycles (50 ms) later.
       Once the gap passes 2^24 cycles the modular comparison inverts, markers
       fill the heap and every single leaves unsorted and is dropped.
     - high
     - A time-valid flag is cleared by a core reset. The lanes stay stopped
       until software loads the time base and sets run, and a load
       initialises the lanes again. Time base, time-valid, run and LAG sit in
       the core domain and a cfg reset leaves them alone.
     - Bench runs ``core_reset`` (reload and run after a core reset in
       mid-traffic), ``time_base_load`` (load far from the old value) and
       ``cfg_reset`` (traffic goes on without loss).
     - passed: bench ``core_reset``, ``time_base_load``, ``cfg_reset``
   * - R3
     - The merge takes at most one token per cycle and the lanes deliver one,
       so a lost cycle is not made up. In the review's merge simulation 16-entry
       FIFOs gave 945 to 978 singles per kcycle at disorder of 1,000 to 4,000
       cycles, and a lag 0.8 us above the real latency of the busy half held
       about 50 singles in its FIFO. An overflowing FIFO would lose singles
       without a count, because the lanes cannot stall.
     - high
     - A FIFO of about 64 entries per lane, a slot skip from each FIFO to its
       arbiter, markers retired without an output cycle and collapsed at the
       FIFO tail, and a largest lag that the FIFO covers.
     - Model FIFO sizing run (specification, section Merge, FIFO sizing).
       Bench run ``workload`` at 1,000 or more singles per kcycle. Bench run
       ``idle_half`` at the largest lag (no loss, busy half at full rate).
     - passed: model sizing run (64 entries: 998.2 per kcycle at 4,000 cycles of disorder, 1,000.0 up to 2,000), bench ``workload`` (1,000) and ``idle_half`` (500 at LAG 127, no loss)
   * - R4
     - With the late leaf, the level 9 value of token t is computed in cycle
       s+10. Through an in-flight register it would be written on edge s+12,
       the edge on which token t+2 reads level 9 from the same single-port
       macro.
     - medium
     - Level 9 is written straight from the late stage on edge s+11, and level
       10 through the in-flight register on edge s+12. The specification
       carries the edge table of all levels.
     - ``make model`` (lane pipeline model with the late leaf). Heap lane unit
       testbench with back-to-back tokens on the same path. Bench runs
       ``workload`` and ``disorder``.
     - passed: ``make model`` (lane pipeline, no error in 2.5 M states), heap lane unit bench, bench ``workload`` and ``disorder``
   * - R5
     - Final revision, W = 2 ns and an offset of 100 ns. Prompt and delayed
       pairs close three events per two cycles into a port that takes one per
       cycle, and the third event of a group leaves 7 to 11 cycles after its
       close.
     - medium
     - Prompt events go first. A delayed event that cannot leave within 6
       cycles of its close is dropped and counted in DELAYED_DROPS.
     - Final-revision bench run with this burst (every event within 6 cycles,
       drops counted), and the latency assertion in the RTL.
     - passed: the delayed-window unit bench burst, and the final
       revision's top-level runs ``delayed_port`` and ``delayed_latency``,
       which the ``event_queue`` run carries on the final revision (plan,
       section "Delayed pairs within the 6-cycle bound", records all eighteen
       final-revision runs passing). The review of the redesigned delayed
       window worked the burst again and found no fault beyond the port
       order of D1.
   * - R6
     - The flop that enables the clk_cfg gate, if reset by ``rst_core_n``,
       stops clk_cfg during a core reset, so no SLVERR is returned and
       ``clk_cfg_out`` stops. If reset by ``rst_cfg_n``, its synchroniser sees
       no clock edge. Without a reset, ``clk_cfg_out`` is unknown in a
       four-state simulation.
     - medium
     - The enable toggle is reset only while both reset ports are low, and it
       is released on clk_core.
     - Four-state reset simulation (no control output unknown after reset).
       Bench run ``core_reset`` (an AXI access during the core reset gets
       SLVERR).
     - passed: four-state reset check (``make reset-xcheck``), bench ``core_reset``
   * - R7
     - ``rst_cfg_n`` asserted 7.9 ns into a clk_core cycle clears cfg
       settings (energy bounds, bin shift) inside the setup window of the core
       flops that read them, which capture a mix of old and new bits.
     - medium
     - Each domain's logic takes its reset from a release flop on its own
       clock behind the synchroniser, so a reset of one domain alone enters
       on a clock edge. Flops that the other domain reads clear synchronously
       from that flop, and the flops behind them clear from it too. The
       earlier fix, synchronous clears from the synchroniser itself, still let
       the synchroniser's unclocked assertion reach the request flops through
       their reset multiplexers and the asynchronously cleared flops behind
       them, and it cleared an accepted write before it was issued.
     - Sign-off's setup and hold check of every path in function mode, which
       includes the release flops' paths into the flops the other domain
       reads. Bench runs ``cfg_reset`` and ``cfg_reset_write``.
     - passed: bench runs ``cfg_reset`` and ``cfg_reset_write``; sign-off of the base layout of commit 25588eb meets recovery and every path from the release flops, and misses setup only on heap paths
   * - R8
     - The read loop budget took the best Liberty entries (8 ps slew, 0.8 fF,
       rising edge) and gave 3.09 ns. At 0.1 to 0.2 ns slews, 35 to 45 fF and
       the worse edge it is 2.76 ns, for 0.85 mm of wire, the forward select
       and a 34-bit comparison.
     - medium
     - Budget restated at realistic slews and loads. The key bits use the
       data pins nearest the spine.
     - Placed timing of each heap stage at the slow corner, in the placement
       run records.
     - open: the SRAM stages meet at placement (+0.14 to +0.22 ns); after global route the level 9 to 10 loop fails by 0.41 ns from SRAM clock skew
   * - R9
     - Stages 4 to 8 also drove the value that stays at p into a flop in the
       read cycle. After clock-to-out and scan flop setup 1.85 ns remain,
       against 2.7 to 3.0 ns of forward select, comparison, decode, a 64-bit
       select spread over 1.7 mm and the data multiplexer, about -1 ns.
     - high
     - Only the next address bit leaves the read cycle. The child words after
       the forward select are registered, and the outcome bits, stay value,
       write data and forward word are formed again from those registers in
       the next cycle, because outcome registers in the read cycle missed by
       0.17 ns already in synthesis.
     - Placed timing of each heap stage at the slow corner. ``make model``
       (registered scheme). Heap lane unit testbench.
     - passed at placement: no register takes a comparison from SRAM data (see the placement run record)
   * - R10
     - The utilization rule gives a core of 4.6 to 5.2 mm2, 1.80 to 1.92 mm
       wide, while the rows with a 150 um spine and a 300 um west column need
       2.02 mm. A die of 2.1 x 2.95 mm that fits them is only 38% to 45%
       utilized.
     - high
     - The outline comes from a trial synthesis of the scan-inserted final
       netlist. The west column is about 0.1 mm and the spine at least 60 um,
       so the rows need 1.73 mm plus halos, and the floorplan is drawn within
       the resulting width.
     - Utilization check on the placed base and final netlists (59% and 64%).
       Floorplan check in CI.
     - partly: the outline is derived from the final revision at 64%; the base is at 49.6%, not 59%, because the final adds 28.9%; floorplan check in CI
   * - R11
     - The middle band (0.4 x 1.8 mm) must hold about 0.55 mm2 of final
       revision cells, about 0.86 mm2 at 64%, which is 20% over before the
       merge FIFOs are counted.
     - medium
     - The band is sized from its flop count with room for the final
       revision, in the same outline derivation as R10.
     - Placement of the final revision in the base outline with no overflow.
     - partly: the final revision is placed and routed in the base outline with no router violation, with the band at 86% and channels of 117.2 um (commit bdb998f); global route still reports 2,448 congested gcell edges and setup misses by 1.767 ns
   * - S1
     - A sector whose timestamps restart 50 ms behind fills every slot of its
       lane with late singles. The heap output drops each one, the lane sends
       nothing to the merge, and the merge, which needs a head from both
       lanes, stops the healthy lane too.
     - high
     - The arbiter compares each single with the last key its lane emitted.
       A late single is dropped, counted in LATE_LANE0 or LATE_LANE1, and a
       marker is sent in the same slot.
     - Bench run ``late_sector`` (healthy lane at full rate, late singles
       counted and only they lost). Model test of the late sector.
     - passed: bench ``late_sector``, model test
   * - S2
     - 32 modules, S = 13, W = 4 ns. Eight singles within 1 ns from modules 0
       and 16, 4 and 20, 8 and 24, 12 and 28, then a single 20 ns later close
       four pairs in one cycle, and the port carries one event per cycle with
       no ready. A separation limit cannot bound such a group, since at S = 16
       eight disjoint pairs still fit into 16 entries.
     - high
     - Events leave oldest close first, one per cycle. An event that cannot
       leave within 6 cycles of its close is dropped and counted in
       EVENT_DROPS.
     - Bench run ``window_cases`` with this case (every event within 6
       cycles, EVENTS + EVENT_DROPS = 4). Model test of the simultaneous
       close. Latency assertion in the RTL.
     - passed: bench ``window_cases`` (3 sent, 1 dropped) and ``event_queue``, model test
   * - S3
     - Loading an earlier time base left old singles in the merge FIFOs and
       the window. Against the new time they lie far in the future, and a lane
       whose FIFO head is such a single blocks the merge.
     - high
     - Each load flushes skid buffers, heaps, merge FIFOs and window, counts
       the dropped singles in FLUSHED, and invalidates the last keys and the
       window time.
     - Bench run ``time_base_load`` (load to an earlier time while a FIFO
       holds singles, nothing blocks afterwards). Model test of the load.
     - passed: bench ``time_base_load`` on seeds 1 to 10, model test
   * - S4
     - A common reset stopped clk_cfg, so after the reset the core could act
       on a stale AXI request held in cfg flops whose synchronous clear had
       not yet run.
     - medium
     - After a reset with both ports low together, the core stays in reset
       until clk_cfg has restarted and the cfg domain has left reset.
     - Bench run ``common_reset`` (both resets low while an AXI write to LAG
       is in flight, LAG at its reset value afterwards).
     - passed: bench ``common_reset``, ``make model`` (link handshake model)
   * - T1
     - The plan said that a forward replaces the word of one bank. With banks
       by bit position a child lies in both banks, so a forward of one bank
       leaves half of the child stale: t written to level 10 node 0 and t+1
       reading that word lose t or break the heap order (a script of the
       heap with one-bank forwards gave 894 to 1,035 late singles in 30,000
       slots, none with whole-child forwards).
     - high
     - A forward replaces one child, both halves, chosen by the lowest bit of
       t's node, and the level 10 capture takes it the same way. The RTL
       forwards whole children after the banks are read, so only the plan's
       text was wrong.
     - Unit bench ``heap_lane`` (every node compared with the model after
       each burst, forwards into levels 1 to 10 counted); a copy of the lane
       whose mask writes both children on every write fails it.
     - passed on the changed RTL: unit bench ``heap_lane`` seeds 1 and 2
       (5,577 forwards into level 10 on seed 1) and the top-level bench; the
       change was not kept
   * - T2
     - INIT writes a word on every edge, so a token still in flight when
       INIT starts could write a level 10 word after INIT had cleared it, and
       a flushed single would survive.
     - medium
     - While INIT runs, every write of the lane is INIT's, so a token's write
       in that time is replaced. The plan states it.
     - Bench run ``time_base_load`` (loads in mid-traffic, no single of the
       old time base leaves afterwards).
     - passed: bench ``time_base_load`` on the changed RTL; holds for the kept
       RTL as well, whose INIT writes replace every other write of the lane
   * - T3
     - The requirements describe the SRAM levels as left and right child
       banks. Banks by bit position depart from that wording: each bank holds
       half of both children.
     - medium
     - Kept as a deliberate change of the plan, with its reason in the
       Storage section: the routed base missed setup by 1.9 ns on wires that
       banks by child send across the spine. Every function of the
       requirements is unchanged.
     - Listed as a deviation in the project's record of the change.
     - closed: the change was not kept, so the banks stay by child as the
       requirements describe them
   * - T4
     - The channel count left out the bit mask. Driven per bit from the
       spine, a bank's mask would take 64 more wires and a channel 167 um.
     - medium
     - Two mask nets per bank (even and odd bits), data bit j on both pins 2j
       and 2j+1, hold delay ahead of the fan-out: 31 data and 2 mask wires a
       bank.
     - Global route of the changed layout (gcell edges over capacity).
     - passed on the changed RTL: global route with 2 edges short of free
       tracks, against 21 before the change; the change was not kept
   * - T5
     - The map of word bits to pins was stated twice and did not say where
       the spare bits and the order of j went.
     - low
     - One map: spare word bits [63:62] on pins [1:0], key bits (j = 13 to
       30) on pins [63:28], facing the spine.
     - Floorplan check of macro orientation.
     - not run on the changed RTL, which was not kept
   * - T6
     - The address path's 0.85 mm of wire is short: by the LEF the farthest
       key pin and the address pins are about 1.14 mm apart across the spine.
     - low
     - The figure stands as a budget. The routed layout's address paths are
       timed by sign-off.
     - Sign-off slack at the slow corner with maximum RC.
     - the changed layout routed at -3.191 ns and was not kept; the kept
       layout's address paths are timed by sign-off (run record "Closure of
       the base")
   * - T7
     - Nothing said that a core reset leaves the lanes not initialised, while
       an asynchronous clear mid-write may leave a word half written in both
       banks.
     - low
     - A core reset clears the initialised flag, so INIT rewrites every word
       before the next slot. The plan states it.
     - Bench run ``core_reset`` (reset in mid-traffic and during INIT).
     - passed: bench ``core_reset``, on the changed and on the kept RTL

Review of the redesigned delayed window
=======================================

The delayed window was redesigned so that each new single is compared with the
delay buffer as it arrives (plan, section "Delayed pairs within the 6-cycle
bound"). This change had a review of its own, held on the requirements and the
changed plan, with the interface specification. The review worked the cases
below through the plan's rules in small scripts, without the RTL. In rows D1
to D8 the RTL already behaved as the fix states, so the fixes are to the
documents, and directed cases for them were added to the window_delayed unit
testbench. ``make unit`` runs it with seeds 1 and 2, and both pass. Where a row
says so, the case was also seen to fail on a copy of the window with the fault
named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 28 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Pair A closes in cycle 0 with one prompt event and two delayed events,
       and three prompt pairs close in cycle 2. If prompt events always go
       first, port cycles 4 to 8 carry P, D, P, P, P (EVENTS +4,
       DELAYED_DROPS 1). If events leave in the order of their close, they
       carry P, D, D, P, P (EVENTS +3, EVENT_DROPS 1). The interface said the
       first in one place and the second in another, and the plan said the
       second.
     - medium
     - Prompt events keep their base-revision cycles and order. A delayed
       event takes only a cycle that no prompt event takes, 4 to 6 cycles
       after its close, oldest close first and then in key order of its
       prompt member. Equal keys go in the order they entered the window.
       Interface specification, section Event port, with the plan reworded
       to match.
     - Unit case ``delayed_behind_later_prompt``, with prompt events imitated
       on ``port_busy``: one delayed event of pair A with TOF -1, 4 cycles
       after its close, and one drop. Seen to fail with ``port_busy``
       ignored.
     - passed: ``make unit``, seeds 1 and 2
   * - D2
     - Offset 0, W = 256, S = 8. a (0, module 0), b (64, module 16), c (128,
       module 30), a tick at 400. b has two prompt partners, but the plan's
       steps made the delayed event (c, b') because b's count missed a, which
       arrived before b. On random streams the steps broke the pair rule at
       offsets below W (200 of 200 seeds at offset 0).
     - medium
     - A new single that matches an open entry as a delayed single enters the
       buffer marked as having a prompt partner, so no later prompt single
       pairs with it. A delayed event needs a delayed single with no other
       prompt partner, earlier or later. Plan, section "Delayed pairs within
       the 6-cycle bound".
     - Unit case ``offset_below_window_pairs`` (the case above makes no
       event). Seen to fail with the marking removed. Random traffic at
       offset 0 gave 5,567 prompt events and 5,566 delayed twins, the missing
       one matching one DELAYED_DROPS from port contention.
     - passed: ``make unit``, seeds 1 and 2
   * - D3
     - Offset 3,200, W = 256, S = 8, 13 singles held up to key X, and
       TIME_BASE loaded about 1,020 cycles back. A new single at X - 522,088
       matches a held one at X - 1,000 in the 19-bit comparison and pairs
       singles from before and after the flush. Counting the held singles or
       a queued delayed event in FLUSHED would count them twice.
     - medium
     - The flush also empties the delay buffer and the delayed window, with
       its delayed events not yet in the port register, and makes the delayed
       window's time invalid. None of these is counted in FLUSHED or
       DELAYED_DROPS. A delayed event already in the port register is sent.
       Interface specification, section Run control. The plan's 19-bit
       argument notes that it depends on this.
     - Unit case ``flush_with_delayed_state`` (a held key 2^19 behind). Seen
       to fail with the buffer or the entries kept through the flush.
     - passed: ``make unit``, seeds 1 and 2
   * - D4
     - WINDOW 256 to 1,024 at offset 3,200, S = 8. H1 (0, module 0), H2 (500,
       module 1), a tick at 3,500 releases H1, the write, a tick at 3,600,
       then E (4,100, module 16). Neither value alone makes an event, but the
       change makes (E, H2'). A DELAY_OFFSET write from 0 to 6,400 and a cfg
       reset do the same, and the interface's row for writes while running
       left out DELAY_OFFSET.
     - medium
     - Settings apply to every comparison from the next cycle, and a held
       single leaves once the newest key passes it by the offset plus W then
       in force. Delayed decisions within the larger hold time plus the
       larger W of the first key under the new value may mix the two values,
       and later ones follow the new value. A cfg reset acts the same way.
       Interface specification, sections Requests that meet and Resets.
     - Unit cases ``settings_change`` 0, 1 and 2 (WINDOW 256 to 1,024,
       DELAY_OFFSET 0 to 6,400, offset 0 to the reset settings). Each makes
       one event of H2 and E inside the interval and none when replayed well
       after. Seen to fail with a fixed hold time.
     - passed: ``make unit``, seeds 1 and 2
   * - D5
     - W = 256 and 17 accepted singles with keys 0, 10, ..., 160 in 17
       consecutive cycles. The 17th finds all 16 delayed entries open, and
       the plan gave eviction and its count for the prompt window only.
     - low
     - The delayed window evicts its oldest entry that holds no decided
       event. That prompt single makes no delayed event, and the eviction is
       not counted, so WINDOW_OVERFLOW keeps at most two increments a cycle.
       Plan, section Final revision.
     - Unit cases ``delayed_entries_full`` (15) and (16), with 16 and 17 open
       entries. The pair is sent with 16 and not with 17, and no overflow is
       signalled. Seen to fail with the eviction disabled.
     - passed: ``make unit``, seeds 1 and 2. Open: an eviction of the delayed
       window in a cycle where the prompt window does not evict would show in
       no counter, and whether it can happen was not checked.
   * - D6
     - The 8-single cluster of S2 (S = 13, W = 4 ns) preceded 100 ns earlier
       by the same cluster. One close gives 4 prompt and 8 delayed events, so
       3 prompt events leave, EVENT_DROPS takes 1 and DELAYED_DROPS 8. The
       interface's row on several increments of one counter in a cycle did
       not list DELAYED_DROPS.
     - low
     - DELAYED_DROPS joins the row of several increments in one cycle (all
       added, saturating). A drop counts at its close when three delayed
       events are ahead, otherwise when its last port cycle has been taken.
       Interface specification, sections Requests that meet and Event port.
     - Unit case ``eight_pairs_one_close``: eight delayed pairs close beside
       three prompt events, 5 drops are counted at the close and 3 when their
       last port cycle is taken. Seen to fail with one drop per cycle. A
       counter clear in the cycle of the drops is not in the case.
     - passed: ``make unit``, seeds 1 and 2
   * - D7
     - Offset 3,200, TOF_SHIFT 4, H (K, module 0) and E (K + 3,250, module
       16). With the delayed key the TOF is +3, with the raw keys 203,
       saturated to +63. The interface did not say which.
     - low
     - Both singles are carried raw. For the TOF and the order of equal
       modules the delayed member's key is its key plus the offset that
       applied when the prompt single entered the window. Interface
       specification, section Data formats.
     - Unit case ``delayed_tof`` (+3 and -4 at shift 4, +63 and -64 at shift
       0).
     - passed: ``make unit``, seeds 1 and 2
   * - D8
     - After a DELAY_OFFSET write of 8,000 a read could return 8,000 or
       6,400.
     - low
     - A read returns the value written, and values above 6,400 act as
       6,400. Interface specification, section Registers.
     - Unit case ``offset_above_limit`` (pairs at 6,400 with 8,000 written).
       No unit bench reads the value back, because the cfg_regs unit bench
       runs on the base. The top-level run ``delayed_offsets`` reads back a
       written 7,000.
     - passed: ``make unit``, seeds 1 and 2, for the pairing
   * - D9
     - The plan (section Modes and scan) said the final revision adds about
       3,400 flops, but its own synthesis gives 25,859 - 20,889 = 4,970
       registers, about 1,616 flops per chain and 64.7 us per load.
     - low
     - The synthesized counts and the chain length derived from them replace
       the estimate. Plan, section Modes and scan.
     - A documentation fix with no test.
     - fixed in the plan, not tested

The review found no fault in these cases:

* The R5 burst (W = 2 ns, offset 100 ns, S = 13), also with closes one cycle
  apart. All 40 prompt events are sent, 36 delayed events are sent and 34 are
  counted in DELAYED_DROPS, and none leaves later than 6 cycles after its
  close.
* A full delay buffer. A push-out happens only when all 32 held singles are
  not due, and it is counted once. A partner is never pushed out after its
  entry has closed, so no pair is both sent and cancelled.
* The timing of undoing a pair. Every later prompt partner of a held single
  reaches the window before the entry closes.
* The 19-bit comparison in steady operation. A held key lags by at most
  346,335 bins, below 2^19.
* Key wrap and offsets near the wrap, with the 19-bit and the full
  comparison.
* Core, cfg and common resets, the ports and the first accesses after them.
* The counters (clear against increment, one-cycle reads, saturation).
* Delayed window entries at the full rate up to W = 56 ns (14 in use plus the
  new one).
* One-sided pairing, whose random rate equals the prompt window's.
* The size, area and utilization figures of the plan, apart from D9.

Review of the final revision's floorplan with the outer rows at the edge
========================================================================

In layout F24 the placer put 115 of the level 10 read registers in the five
rows between the outer bank rows and the core edge, behind the macros' backs,
up to 1,500 um from their pins (run record "Closure of the base", section
"Final revision: the SRAM read loops, and runs F25 to F29"). The changed
floorplan puts those rows one row from the edge, inside their keep-out, and
gives the height to the channels. It was reviewed before its first placement,
on the requirements, the plan and the floorplan scripts alone. The floorplan
script had been run once to give the sizes in its log, but its database was
not written (the stage folder was missing), so the review worked from the
macro boxes in the log and the script's arithmetic, in small scripts, and
read no placement or timing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Finding
     - Severity
     - Fix
     - Status
   * - P1
     - The floorplan stage wrote no database in the trial run, so rows,
       regions and blockages could not be read from one.
     - high
     - The stage runs through ``make``, which creates the folder. F28's
       floorplan was built that way before placement.
     - fixed in run F28
   * - P2
     - Outline, pin sides, macro count and orientation, and the key bits'
       pins toward the spine are as the plan gives them. No pin row depends on
       the changed margin.
     - none
     - none
     - no change
   * - P3
     - Both level 10 rows lie inside the core on the row grid (lane 0 5.22 um
       from the top edge after snapping, lane 1 3.78 um from the bottom). No
       pin, tap, ring or grid strap needs the strip behind them. The macros'
       x origins are 0.42 um off the 0.48 um site grid, as before.
     - low
     - none for the edge; the x offset is older than this change and was not
       looked into
     - open (x offset)
   * - P4
     - Removing the rows does not by itself bind the read registers to their
       pins. The spine's rows beside level 10 still reach the core edge, so
       the registers can still stand far from their pins there, against the
       plan's 0.53 ns for wire.
     - medium
     - The registers' distance to their pins is measured in the next layout
       (bank loop report). Placing them at their pins by script was tried as
       a separate run (F27).
     - open: F27 not kept; F28 has no register behind a macro, 127 of its
       277 leaf registers stand in the spine
   * - P5
     - The change removes 7 usable rows behind the macros (42,573 um2) and
       gives the channels 6 (36,492 um2). The other 2 go to the band.
     - low
     - Giving the 2 rows to the level 9 and 10 channels was proposed.
     - not done
   * - P6
     - The sizes quoted for the previous floorplan (channels 102.1 um, band
       910.6 um) do not follow from this netlist, which gives 98.3 um and
       933.3 um with the old margin.
     - medium
     - The figures were taken from an older build. F24's own floorplan log
       gives 98.3 um and 933.3 um, and the records use those.
     - fixed in the records
   * - P7
     - The band's height is the remainder after whole-row channels, so its
       edges and the regions' boxes fall mid-row, and snapped channels come
       out at 104.24 to 109.52 um rather than 105.8 um.
     - low
     - Sizing the band in whole rows was proposed.
     - not done
   * - P8
     - The band is 89.2% full with scan flops before repair, and a comment
       gave the channels the base's 117.2 um.
     - low
     - The comment now gives the final revision's height. The band's
       congestion is read at global route.
     - comment fixed (commit ab66111)

Review of the entry bound, the stopped-lane refresh and the reset entry
=======================================================================

Keys are compared modulo 2^34, and the plan had assumed that all keys inside
the sorter lie within half a wrap of each other. A sector whose time restarted
150 ms behind and a pause of more than 134 ms both broke that. The mend bounds
every key at lane entry against the time base and refreshes stopped lanes
(plan, sections Keys and tokens, Lane entry, and Time base and run control).
It also makes each domain enter reset on an edge of its own clock (plan,
section Resets). These changes had a review of their own, on the requirements,
the changed plan and the interface specification alone, after the first
version of the RTL was written. The review modelled one lane, the entry rules
and the refresh, and the reset synchronisers, edge by edge, in small scripts.
It did not model the two-lane merge, the window or the final revision's delay
buffer, and argued those from the rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status
   * - K1
     - A single left in a skid buffer when run is cleared is outside the
       refresh, since refresh slots take no singles. After a pause of
       2^25 cycles (one key wrap) it looks 100 cycles behind the time base,
       passes both entry checks and leaves among current keys. In the model
       pauses of 2^25, 2^25 + 2,000 and 2^25 - 3,000 cycles each emitted such
       a single.
     - high
     - Clearing run goes through STOPPING, where ``sl_ready`` is low and the
       lanes run slots as usual until the skid buffers are empty.
     - fixed in the plan and the RTL (commit a2cc890)
   * - K2
     - The same singles: one that reached its skid 1,359 cycles after its key
       time and waited through a pause of 3,000 cycles was dropped as late
       although fewer than 700 later tokens had entered ahead of it. While
       stopped, singles left in skids were counted in SINGLES_IN but neither
       decided nor counted late (11 in the model).
     - medium
     - As K1.
     - fixed with K1
   * - K3
     - An entry bound of 4,094 cycles ahead of the time base let a sector keyed
       2,000 cycles ahead hold heap places for that long, and another sector's
       singles arriving 2,500 cycles after their key time were late (1,977 of
       2,059). Capacity assumes no key ahead of the time base.
     - medium
     - The bound ahead is 256 cycles, enough for a time base loaded up to 2 us
       behind the scanner's time, and the documents state that keys ahead
       shorten the capacity by as much.
     - fixed in the plan, the interface and the RTL (commit a2cc890)
   * - K4
     - After a common reset the core leaves reset two clk_core cycles after
       the cfg domain, not one, and after a core reset alone the access in the
       first clk_cfg cycle is accepted on the edge on which the core release
       rises. When both ports are low and ``rst_core_n`` rises first, the
       ports follow the common reset, not the cfg-alone column.
     - low
     - The interface's Requests that meet and Resets give these edges and the
       case.
     - fixed in the interface
   * - K5
     - If an AXI handshake output were combinational, a write could complete
       at the port while the cfg flops were still held in reset, since the
       synchroniser releases one clk_cfg edge before the release flop.
     - low
     - The plan states that the handshake outputs are flops cleared by the
       release flop, as the RTL has them.
     - fixed in the plan
   * - K6
     - The interface gave the far-behind limit as a whole wrap less 4,094
       cycles, which is one off, and said "arrives" where the bound is judged
       when the single reaches its lane.
     - low
     - The interface gives the bound at lane entry with both limits.
     - fixed in the interface
   * - K7
     - The plan did not say that a refresh needs initialised lanes, whose
       floor is defined only after an INIT.
     - low
     - The plan says so. The RTL starts a refresh only with the lanes
       initialised.
     - fixed in the plan

The review found no fault in these cases: 60 random schedules of pauses near
2^23, 2^24, 2^25 and up to three times 2^25 cycles, with runs of 3 to 9,000
cycles between them, run set during a refresh, LAG changed in a pause, LAG 0,
32 and 127 and one lane, in which no fresh single was late and the output kept
key order; the largest age of an emitted key, 2^23 + 156 cycles; sectors 50 ms
and 150 ms behind, late at entry; a TIME_BASE load during a refresh; the
release edges of both domains and the common hold for all three orders in
which the ports can rise.

Review of the lane entry's reach
================================

The entry bound of 4,094 cycles behind the time base counted as late singles
that the lane could still sort: one that waits for its slot on a busy lane,
one held in its link through a short pause, one within the marker lag on a
quiet lane. The mend keeps of the bound only what the modulo comparison needs
(plan, section Lane entry). It had a review of its own, on the requirements,
the changed plan and the interface specification alone, in two rounds. The
first round read a version that bounded keys behind the time base only before
a lane's first emitted key (rows E1 to E6), the second the version with the
reach of 2^23 + 8,192 cycles behind (rows E7 to E9), which E8 then widened to
2^23 + 16,384. The review modelled one and two lanes edge by edge in small
scripts (entry, heap, lane output, merge, run states, FLUSH and INIT,
refresh, the window's keys), gave every token its true time and logged every
comparison of keys half a wrap or more apart. It left out the heap's pipeline
delay and argued that part from the rules. The widened reach of E8 was not
modelled again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status
   * - E1
     - A link that repeats one old single on an otherwise quiet lane is taken
       in every slot, and its singles pass straight through the heap, so the
       lane's last emitted key stayed at that key for up to 2^24 - 257 cycles
       while running. Markers keyed from the time base then met held singles
       more than half a wrap away, the lane emitted nothing for 16.76 M
       cycles, fresh singles were late (16 of 33 probes), and with two lanes
       the other lane was held too.
     - high
     - Once the lane has emitted a key, the entry also drops a single more
       than 2^23 + 8,192 cycles behind the time base (widened by E8).
     - fixed in the plan, the interface and the RTL (commit d491895); bench
       run ``stuck_link`` fails on the previous arbiter and passes
   * - E2
     - The plan said that the last emitted key trails the time base by a few
       thousand cycles while the block runs, which nothing enforced (4,197,404
       cycles behind with a stale link admitted after INIT).
     - low
     - The reach bounds it, and the plan gives the bound.
     - fixed in the plan
   * - E3
     - The interface measured the refresh from the last emitted keys only. A
       lane stopped 1,500 cycles after INIT with 752 singles held passed them
       on 2^23 cycles after that INIT, at a time the interface did not give.
     - medium
     - The interface gives both floors.
     - fixed in the interface
   * - E4
     - The bound of 2^22 cycles behind had no range modulo the wrap, and read
       literally it dropped keys 1 to 256 cycles ahead of the time base in a
       lane's first 2,047 slots.
     - low
     - Each reach is one range of the time base, modulo 2^25.
     - fixed in the plan and the interface
   * - E5
     - The plan said that slots in the cycle after RUNNING ends carry only
       markers, which contradicts STOPPING, where the lanes still take the
       skid buffers' singles.
     - low
     - The plan names slots outside RUNNING and STOPPING.
     - fixed in the plan
   * - E6
     - The bounds were stated three times in different words.
     - low
     - The plan states them in Lane entry and the interface in Sector links.
     - fixed in the plan and the interface
   * - E7
     - The interface said that the bound behind drops a sortable single only
       in a lane that takes singles that old. With the stuck link of E1 in
       one lane, the other lane took nothing for 8,396,068 cycles, and 12 of
       the 24 singles its links held were then dropped 8,396,972 to 8,398,004
       cycles behind the time base with 312 to 756 later tokens ahead of them.
       A pause of more than 2^22 cycles before a lane's first emitted key
       drops the singles held in its links too.
     - low
     - The interface lists the three cases in which a sortable single is
       dropped.
     - fixed in the interface and the plan
   * - E8
     - With two lanes a refresh lasted up to 8,060 cycles in the model, since
       a lane whose merge FIFO is nearly full gets no slot until the other
       lane's first refresh marker is out. The margin of 8,192 cycles for run
       set during a refresh kept 132 cycles, less than the pipeline's delay.
     - low
     - The reach behind is 2^23 + 16,384 cycles, and the documents give a
       refresh as up to about 4,096 slots with two lanes.
     - fixed in the plan, the interface and the RTL (commit 76ca204)
   * - E9
     - The refresh was measured from "the last initialisation", which could
       mean the TIME_BASE write or the start or end of INIT, up to 528 cycles
       apart.
     - low
     - The documents name the time base at the end of INIT, as the RTL keeps
       it.
     - fixed in the plan and the interface

The review found no fault in these cases: the stuck link of E1 with the reach
of 2^23 + 8,192 cycles, one and two lanes, LAG 0, 32 and 127, and run cleared
from 3,000 cycles before to 4,200 cycles after the reach ends and set again
during or after the refresh (the largest comparison 8,400,780 cycles); singles
held in links through pauses that end from 1,000 cycles before to 6,000 cycles
after a refresh starts, the time base wrapping in the pause (largest
comparison 8,388,657 cycles, and every late single had at least 2,048 later
tokens ahead of it); stale links admitted right after INIT up to 2^22 - 1
cycles behind, with run set from 1,000 cycles before to 8,000 after the
refresh (largest comparison 12,585,668 cycles); TIME_BASE loads with jumps
from -2^24 to +25,000,000 cycles; and traffic with disorder up to 4,000
cycles across the wrap, in which the last emitted key trailed the time base
by at most 8,550 cycles and, single by single in runs of 11,000 to 41,000
singles, no single with 2,047 or fewer later tokens ahead of it was late.

Review of the reach and the refresh floor before a lane's first emitted key
===========================================================================

Before its first emitted key since INIT a lane held singles to 2^22 cycles
behind the time base, because its refresh was timed from the end of INIT, and
so dropped a backlog that its links held through a long wait for run. Now the
same reach of 2^23 + 16,384 cycles applies before and after that key, and
until then the lane's refresh floor is the older of the end of INIT and the
oldest key that has entered it (plan, sections Lane entry and Time base and
run control). The change had a review on the requirements, the changed plan
and the interface specification alone. It modelled one and two lanes cycle by
cycle in small scripts (links, skid buffers, arbiter with both entry checks,
heaps of 2,047 entries, lane output, merge FIFOs with marker collapse, the
window's comparisons, run states, refresh, the 25-bit time base and 34-bit
keys), gave every token its true time and logged every comparison and every
dropped single against the sorting rule. It left out the heap's pipeline, the
FLUSH and INIT timing, window pairing, resets and the AXI port. The model
showed the old rules dropping 768 and 936 sortable singles in the two backlog
cases, and the new reach with the old floor comparing keys up to 2^23 +
8,452,260 cycles apart the wrong way round after a stop, so both parts of the
change are needed. Row F7 was found while writing the bench run
``first_key_refresh``, not by the review, whose model refreshed as the plan
then said.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status
   * - F1
     - A single held in its link from 20,000 cycles before a TIME_BASE write
       with run clear, taken when run is set 4 cycles before the first
       refresh, is the lane's first token and sorted by the rule, but 2^23 +
       20,524 cycles old and dropped by the reach. The interface said that
       such a backlog is sorted up to that refresh, and that the bounds drop a
       sortable single in two cases only.
     - medium
     - The interface limits the backlog's promise to singles no more than
       2^23 + 16,384 cycles old when run is set, and says that a held single
       older than that is dropped whatever the rule says.
     - fixed in the interface
   * - F2
     - The plan gave a single taken at the edge of the reach in a lane's first
       slot as leaving about 2^23 + 32,768 cycles after its key, the bound
       that Keys and tokens says is never reached; the model gave 2^23 +
       20,462 to 20,474, and 2^23 + 24,537 at most in any case. It also said
       that 2^23 cycles is as far as a stopped lane's last key falls before
       its refresh, which fails for a floor already older at the stop.
     - low
     - Lane entry gives about 2^23 + 20,500 cycles, Keys and tokens derives
       the bound (about 2^23 + 24,700 cycles), and the 2^23 sentence is
       limited to a floor less than 2^23 cycles behind at the stop.
     - fixed in the plan
   * - F3
     - The floor was stated four times in different words, and "took" or
       "entered" left open whether markers count (126 cycles apart at LAG
       127).
     - low
     - Time base and run control states it, with markers counted as the
       time base keeps them, and the other places refer to it.
     - fixed in the plan and the interface
   * - F4
     - The plan said that a floor up to 8,192 cycles ahead of the time base
       comes from singles keyed ahead of it, which the reach bounds at 256
       cycles (201 at most in the model).
     - low
     - The plan gives 8,192 cycles as a margin of the due test.
     - fixed in the plan and the time base's comment
   * - F5
     - "Fewer than 2,047 tokens have entered it" before the first emitted key
       fails by one: 2,048 had entered when lane 0 first emitted a key.
     - low
     - "At most 2,047 tokens have entered it ahead of any single it takes".
     - fixed in the plan
   * - F6
     - A single more than 2^23 cycles old taken before the first emitted key
       now starts a refresh as soon as the block stops. In the model 407 of
       768 singles then held in the links through a pause of 10,000 cycles
       were late, none of them sortable by the rule, where before only the
       old single was lost. The documents did not say so.
     - low
     - The interface says it in Run control.
     - fixed in the interface
   * - F7
     - The plan and the interface said that a refresh runs until each lane has
       emitted a marker of the present time, and the time base's comment the
       same. The refresh ends once every floor is less than 2^23 cycles
       behind, so what a lane holds leaves one token after another, each about
       2^23 cycles after its key: a pair held at a stop reached the port 2^23
       cycles after the stop.
     - low
     - The documents and the comment describe the refresh as built, which
       keeps every key less than half a wrap behind.
     - fixed in the plan, the interface and the comment; bench runs
       ``long_pause`` and ``first_key_refresh`` pass

The review found no fault in these cases: backlogs after a TIME_BASE load with
run clear and through a pause begun after 200 or 2,000 slots, with run set
2^22 cycles after INIT, 4,096 and 4 cycles before the first refresh, 1,000
cycles into it, 5,000 after it and past it, in one and two lanes (largest
comparison 2^23 + 4,071 cycles); 1 to 2,100 singles a lane at the edge of the
reach in the first slots and a stop at once, with LAG 0, 32 and 127 (the
refresh began 3 cycles after STOPPED each time, largest comparison 2^23 +
20,478); run toggled every 1, 50, 700 or 3,000 cycles during a refresh; LAG
written during a refresh; a link repeating one single 2^23 - 20,000 or 2^23 +
16,000 cycles old, from the first slot and after pauses; TIME_BASE loads
during a refresh, a pause and INIT; the time base wrapping during a pause of
3.5 x 2^23 cycles; run set 2 to 7,500 cycles into a refresh; and 180 random
sequences with 880 refreshes, with no comparison half a wrap or more apart.
The bench runs ``stopped_start``, ``first_key_pause`` and
``first_key_refresh`` cover the change in both revisions and lane counts.
