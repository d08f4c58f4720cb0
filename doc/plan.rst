=======================
Budgie-CP specification
=======================

Design
======

Budgie-CP is the coincidence sorter of a time-of-flight PET coincidence
processor. It takes singles from 16 sector links, sorts them by time, finds
prompt coincidences in the sorted stream and sends each pair whose members
have one partner each east as a 128-bit event. The block is one flat level
(``budgie_cp``) on IHP SG13G2. It runs at 125 MHz from the scanner's
coarse-time clock, so a coarse timestamp counts clk_core cycles.

The data flow is shown below::

   sl_* -> sector_skid (16) -> lane_arbiter (LANES) -> heap_lane (LANES) -> lane_merge
                                      ^   ^                                  |     |
                                      |   '----------- slot skip ------------'     |
                           marker key |                                            v
   s_axi_* -> cfg_regs -> core_regs, time_base        ev_* <- event_out <- coinc_window
                 |                                                              ^
                 '------------------------- settings ---------------------------'

Sectors 0 to 7 feed lane 0 and sectors 8 to 15 feed lane 1. A lane is a
replace-top binary min-heap of 2,047 entries. It takes one token every second
cycle (its slot) and emits the earlier of the new token and its root. The two
lanes together take one single per cycle, which is 125 Mcps with all links
busy. The merge joins the two sorted lane streams into one sorted stream, and
the window tests each new single against the singles before it.

A slot for which no sector holds a single carries a marker instead, keyed by the
time base less a programmable lag. Markers keep the heaps draining and the
window closing while links are quiet. They do not leave the block.

The sizing parameter ``LANES`` is 2. With ``LANES = 1`` one lane serves all 16
sectors at 62.5 Mcps, which saves about a third of the cells and half the
SRAMs.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``sector_skid``
     - 16
     - clk_core
     - Two-entry skid buffer per link, so that ``sl_ready`` is a register
       output.
   * - ``lane_arbiter``
     - LANES
     - clk_core
     - Takes one single per slot round-robin from its sectors, or sends a
       marker. Drops singles that are already late.
   * - ``heap_lane``
     - LANES
     - clk_core
     - Pipelined 2,047-entry heap, levels 0 to 4 in flops and 5 to 10 in 12
       SRAMs.
   * - ``lane_merge``
     - 1
     - clk_core
     - Two-way merge with a FIFO per lane, marker retirement and time ticks.
   * - ``coinc_window``
     - 1
     - clk_core
     - 16-entry coincidence window, decisions and event selection.
   * - ``event_out``
     - 1
     - clk_core
     - Event port register.
   * - ``cfg_regs``
     - 1
     - clk_cfg
     - AXI4-Lite slave and the window settings.
   * - ``core_regs``
     - 1
     - clk_core
     - CTRL, LAG, the counters and the core side of register access.
   * - ``time_base``
     - 1
     - clk_core
     - Time base, run control, init and flush sequencing, marker key.
   * - ``clock_gate``
     - 1
     - clk_core
     - Gate that makes clk_cfg.
   * - ``reset_sync``
     - 3
     - both
     - Core, cfg and common reset synchronisers.
   * - ``sram_64x64``, ``sram_256x64``, ``sram_512x64``
     - 12, 8, 4
     - clk_core
     - Wrappers of the single-port SRAMs of the kit.

The ports, registers and data formats are given in the Budgie-CP interface
specification.

Keys and tokens
---------------

Every single carries a 34-bit key, its timestamp in 15.625 ps bins. The upper
25 bits are clk_core cycles and the lower 9 bits the fine time. Keys wrap after
2^34 bins (268.4 ms), so they are compared modulo 2^34. Key a is before key b
when (b - a) mod 2^34 lies in [1, 2^33). Equal keys are equal. This order is
right only for keys less than half a wrap (134.2 ms) apart. Three rules keep
every key inside the sorter less than 2^23 + 2^15 cycles (67.4 ms) behind the
time base, and at most 256 cycles ahead of it:

* The lane entry drops as late any single whose key is before the lane's last
  emitted key or whose coarse key lies outside its reach of the time base
  (section Lane entry), so neither a sector whose time restarted far behind
  nor a link that repeats an old single can bring in a key that compares the
  wrong way round.
* Clearing run lets the lanes take what the skid buffers hold before they
  stop, so no single waits there through a pause.
* A stopped block refreshes its lanes once a lane's floor lies 2^23 cycles
  behind the time base (section Time base and run control), so a pause of any
  length leaves no old key to be compared with fresh ones. A key is at most
  2^23 + 16,384 cycles old when it enters. It leaves its lane within about
  two drains of a heap (4,100 cycles each, the second in a refresh that a
  stop starts at once), and the merge FIFOs add a few hundred cycles, which
  gives about 2^23 + 24,700 cycles.

Inside a lane a token has 62 bits, a 2-bit kind and a 60-bit payload:

* EMPTY (``2'b00``, and ``2'b11`` is treated the same) fills the heap after
  init.
* MARKER (``2'b01``) carries only a key, in payload bits [59:26].
* SINGLE (``2'b10``) carries a whole single.

An EMPTY is before any other token and two EMPTYs are equal. Otherwise tokens
are ordered by key, and the kind does not matter between MARKER and SINGLE. An
SRAM word holds ``{2'b00, token}``. The wrappers put token bits [61:26] (kind
and key) on data pins [63:28], and the macros are oriented so that this end of
the pin row faces the spine. The wrappers tie ``A_DLY`` high, the bit mask to all
ones and the BIST inputs off.

Heap lane
=========

Algorithm
---------

At each slot the lane compares the new token t with the root. If t is at or
before the root, t is emitted and the heap is unchanged. Otherwise the root is
emitted and t sifts down from node 0. At node p on level k, t stays when it is
at or before both children. Otherwise the earlier child (the left one on a tie)
moves up into p, and t continues to the position of that child, ``{p, dir}`` on
level k+1. A token that reaches level 10 stays there.

Storage
-------

Node p on level L has the children ``{p, 0}`` and ``{p, 1}`` on level L+1.
From level 5 down each level is split into a left bank (even nodes) and a
right bank (odd nodes), so word p of both banks holds both children of node p
and one access reads them together.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 25 25

   * - Level
     - Nodes
     - Storage
     - Macro per bank
     - Words used per bank
   * - 0 to 4
     - 1 to 16
     - Flops (31 tokens)
     -
     -
   * - 5
     - 32
     - Left and right bank
     - ``sram_64x64``
     - 16
   * - 6
     - 64
     - Left and right bank
     - ``sram_64x64``
     - 32
   * - 7
     - 128
     - Left and right bank
     - ``sram_64x64``
     - 64
   * - 8
     - 256
     - Left and right bank
     - ``sram_256x64``
     - 128
   * - 9
     - 512
     - Left and right bank
     - ``sram_256x64``
     - 256
   * - 10
     - 1,024
     - Left and right bank
     - ``sram_512x64``
     - 512

A lane holds 2,047 tokens in 12 macros, and the two lanes use 24.

Pipeline
--------

Token t enters at cycle s, and stage k handles t in cycle s+k. Cycle n is the
cycle that starts at clock edge n. The stage for level k works as follows:

* Level k+1 is read on edge s+k. For an SRAM level the address is word p_k,
  driven in cycle s+k-1 by stage k-1 as ``{p_(k-1), dir}``.
* In cycle s+k the stage selects forwarded data where needed and makes three
  key comparisons (t against left, t against right, left against right). Only
  the next address bit ``dir`` leaves this cycle without a register, and it
  goes straight to the address of the level k+2 banks.
* The child words after the forward select are registered on edge s+k+1.
  For the SRAM stages (4 to 8) the outcome bits are not registered in the read
  cycle. A register there would have 8.0 - 0.24 - 5.56 - 0.35 = 1.85 ns after
  the SRAM data, less than the forward select and a 34-bit comparison take,
  while the address bit keeps 0.9 ns more because the macro's address setup
  is negative. The flop stages 0 to 3 register their outcome bits as well.
* In cycle s+k+1 the SRAM stages form the stay and direction bits again from
  the registered child words, and the value that stays at p_k is formed from
  registers. It is written to level k (SRAM or flops) on edge s+k+2, and the
  same value is the forward word for t+1.

So level L is read on edge s+L-1 and written on edge s+L+2. Reads and writes
of a bank fall on edges of opposite parity, and with one token per two cycles
each bank sees at most one read and one write in any pair of edges. A
single-port macro is enough.

SRAM read enables come from the slot schedule in registers, a "token in
flight at this offset" flag that does not depend on any comparison, so every
token reads all six SRAM levels even after it has stopped, and the data of
such a read is ignored. Write enables come from registered "still descending"
flags. Neither comes straight from a comparison. Forward selects are
registered a cycle ahead: which grandchild of the previous node the previous
token is writing is known one cycle early, so the select is a register and not
a node comparison behind the direction bit.

Level 10 is too slow to compare in its read cycle (clock-to-out 6.55 ns at the
slow corner). Its data is captured on edge s+10 by flops placed at the macro
pins. Stage 9 compares from these registers in cycle s+10, writes level 9
straight on edge s+11 and writes level 10 through an in-flight register on
edge s+12. Level 9 must not go through an in-flight register, because its
write would then fall on edge s+12, which is the edge on which token t+2 reads
level 9.

The edge table for token t is given below. The next token t+1 enters at s+2.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 14 16 30

   * - Level
     - Storage
     - Read for t
     - Written by t
     - Read for t+1
     - Forward into t+1
   * - 0
     - flops
     - cycle s (stage 0)
     - edge s+2
     - cycle s+2
     - none (the write lands first)
   * - 1
     - flops
     - cycle s
     - edge s+3
     - cycle s+2
     - t's stay value at level 1, formed in s+2
   * - 2
     - flops
     - cycle s+1
     - edge s+4
     - cycle s+3
     - stay value formed in s+3
   * - 3
     - flops
     - cycle s+2
     - edge s+5
     - cycle s+4
     - stay value formed in s+4
   * - 4
     - flops
     - cycle s+3
     - edge s+6
     - cycle s+5
     - stay value formed in s+5
   * - 5
     - SRAM
     - edge s+4
     - edge s+7
     - edge s+6
     - stay value formed in s+6
   * - 6
     - SRAM
     - edge s+5
     - edge s+8
     - edge s+7
     - stay value formed in s+7
   * - 7
     - SRAM
     - edge s+6
     - edge s+9
     - edge s+8
     - stay value formed in s+8
   * - 8
     - SRAM
     - edge s+7
     - edge s+10
     - edge s+9
     - stay value formed in s+9
   * - 9
     - SRAM
     - edge s+8
     - edge s+11, from the late stage
     - edge s+10
     - level 9 value computed by the late stage in s+10
   * - 10
     - SRAM
     - edge s+9, captured on s+10
     - edge s+12, from the in-flight register
     - edge s+11, captured on s+12
     - in-flight register, in cycle s+12

Forwarding
----------

Token t+1 reads level L (L from 1 to 10) one edge before the write of t to
level L lands. Stage L-1 of t+1 therefore takes the value that t is writing
when t's node on level L is one of the two children it reads. That is the case
when t moved into level L and its node there has the node of t+1 on level L-1
as parent. The forwarded value replaces the word of one bank only.

Only forwards from t to t+1 are needed. The writes of t-1 to level L land on
edge s+L, before t+1 reads it on edge s+L+1.

The forwarded values are formed from registers in the same cycle: the SRAM
stages re-form their outcome (three comparisons) and select the stay value.
In the synthesis estimate they arrive 4.8 to 5.4 ns into the cycle, just ahead
of the SRAM data of t+1 at about 5.5 ns, so the forward select adds no delay
after the data. The late stage computes its level 9 value from the capture
flops in the same way before the level 9 data of t+1 arrives in cycle s+10.

Init and output
---------------

INIT writes EMPTY into all words of all banks, using an address counter, in
512 cycles (the depth of the level 10 banks). It clears the flop levels to
EMPTY, makes the last key invalid and sets the held count to 0. The lane then
reports ready. Because an EMPTY is before any key, the first 2,047 slots
after INIT emit only EMPTYs, and from then on the heap holds 2,047 real tokens.
The output lags the input by 2,047 slots, which is 4,094 cycles (32.75 us).

The lane output is registered and carries at most one token per two cycles:

* An EMPTY is dropped.
* A SINGLE whose key is before the last emitted key is dropped and counted as
  late (LATE_LANE0 or LATE_LANE1).
* A MARKER whose key is before the last emitted key is dropped without a count.
* Any other token is output, and its key becomes the last emitted key.

The held count tracks the singles in the heap. It goes up when a SINGLE enters
and stays, and down when a SINGLE leaves the root, whether it is output or
dropped.

Capacity
--------

A heap that stores N tokens emits the earliest of N+1. If a single x is late,
some token y with a later key left before x entered, and the N tokens left in
the heap at that moment were all at or after y. So at least N+1 = 2,048 tokens
with later keys entered the lane before x. A single is therefore always sorted
when at most 2,047 tokens with later keys entered its lane ahead of it since
the last INIT. This is the disorder capacity of a lane.

Each slot carries a token, a single or a marker, and a lane has a slot each
16 ns. No token carries a key later than the time base when it enters, as long
as the time base is loaded from the same clock as the keys. The tokens with
later keys than x therefore all entered after the time in its key, at most one
per slot. A single that reaches its lane up to 2,047 slots (32.75 us) after the
time in its key is thus always sorted, whatever the load.

SRAM read loop timing
---------------------

The budgets below hold at the slow corner (1.08 V, 125 C) on the worse edge,
with clock and data slews of 0.1 to 0.2 ns and loads of 35 to 45 fF. The
clock-to-out figures were read from the slow Liberty files of the three macros
(5.29 ns and 6.55 ns at 0.19 ns clock slew and 34 fF). The values in brackets
include the 5% late derate. The period is 8.0 ns and the setup uncertainty
0.24 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 16 20

   * - Path
     - SRAM clock-to-out (ns)
     - End point setup (ns)
     - Left (ns)
     - Must carry
   * - Levels 5 to 9, data to next address bit
     - 5.29 (5.56)
     - -0.56 (SRAM address)
     - 2.76
     - Forward select, comparison, decode, 0.85 mm of wire
   * - Levels 5 to 9, data to outcome flops
     - 5.29 (5.56)
     - 0.35 (scan flop)
     - 1.85
     - Forward select, comparison
   * - Levels 5 to 9, data to child word registers
     - 5.29 (5.56)
     - 0.35 (scan flop)
     - 1.85
     - Forward select, wire
   * - Level 10, data to capture flops
     - 6.55 (6.88)
     - 0.35 (scan flop)
     - 0.53
     - Wire only

The address path needs the forward select (0.35 ns), a 34-bit comparison (1.2
to 1.5 ns) and the direction decode (0.15 ns). That leaves 0.76 to 1.06 ns for
about 0.85 mm of wire, so the key bits leave the macros on the pins next to the
spine and the comparators sit at the spine.

The outcome flops have no room for wire. Placed next to the comparators they
keep 0 to 0.3 ns after the forward select and the comparison. If placement
shows this path failing, the outcome bits are formed again in the next cycle
from the registered child words and token, which costs no cycle because the
stay value is formed in that cycle anyway.

The child word registers keep 1.5 ns for wire after the forward select, so
they sit in the channel at the macro pins. The level 10 capture flops keep
0.53 ns and must sit at the pins of the level 10 macros.

Hold into the SRAMs is large (address 0.85 ns and data 1.05 ns at the slow
corner, 0.34 ns and 0.41 ns at the fast corner), so their inputs need delay
cells.

Each stage must show positive slack at the slow corner after placement.
The placed figures per stage are recorded with the placement runs.

Lane entry
==========

On each slot of its lane, while the block runs and the merge FIFO of the lane
is not nearly full, the arbiter picks the next sector round-robin (after the one
picked last) that holds a single, and stages it for the slot. In the slot the
single is late if its key is before the last key the lane emitted, or if its
coarse key (key bits 33 to 9) lies outside the reach of the time base, modulo
2^25. The reach runs from 256 cycles ahead of the time base to 2^23 + 16,384
cycles behind it, whether or not the lane has emitted a key since INIT. A late
single is dropped, counted as late and replaced by a
marker in the same slot. Otherwise the single is sent. If no sector holds a
single, a marker is sent.

The last-key check decides whether a single came too late for the lane's
order, and it is right for keys less than half a wrap from the last emitted
key. The reach keeps every key that the lane takes well inside that:

* Ahead, it admits a time base loaded up to 256 cycles (2 us) behind the
  scanner's time. Capacity assumes no key ahead of the time base, and singles
  keyed ahead shorten the 2,047 slots by as much, so the reach ahead is kept
  short.
* Behind, 2^23 cycles is as far as the floor of a stopped lane falls before
  its refresh, when the floor is less than 2^23 cycles behind at the stop, and
  the 16,384 cycles more are twice the longest refresh (about 4,096 slots), so
  that run set during a refresh loses nothing (section Time base and run
  control). A single that the lane could still
  sort is not before the last emitted key, so the reach drops one only when
  that key lies further behind. That happens only when the lane has been
  taking singles nearly that old, for example from a link that repeats one old
  single, or has stood still that long behind such a lane at the merge. The
  reach cuts such a link off before markers keyed from the time base meet its
  singles half a wrap away, and the lane then drains them in 2,047 slots.
* Before its first emitted key after INIT the lane has no last key, and by
  the capacity rule it sorts every single it takes, since at most 2,047
  tokens have entered it ahead of any single it takes until then. The same
  reach applies. The lane's floor covers what it took (section Time base and
  run control), so a single taken 2^23 + 16,384 cycles old is emitted in a
  refresh that starts as soon as the block stops, about 2^23 + 20,500 cycles
  after its key time.

The check is made on the staged single in its slot, against that cycle's
last emitted key, so the sector select feeds no comparison.

The entry check matters for a sector whose timestamps restart far behind the
others (for example 50 ms). Without it, every slot of that lane would carry one
of its singles, the heap would pass each one straight to its output and the
output would drop it as late. The lane would then send nothing to the merge,
and the merge, which needs a head from both lanes, would stop the healthy lane
as well. The marker sent in the same slot keeps that output moving. A sector
more than half a wrap behind (for example 150 ms) looks ahead of the last
emitted key, and only the reach drops its singles.

When the merge FIFO is nearly full, or the lanes are not running, the arbiter
skips the slot. No token goes in, no single is taken and the lane emits
nothing. Slots that run outside RUNNING and STOPPING (in a refresh, and in the
cycle after either ends) carry markers and take no single, so no single is judged against
a time base that has just been loaded.

The marker key is ``{time_base - LAG, 9'b0}``, taken modulo 2^34.

Time base and run control
=========================

The time base is a 25-bit count of clk_core cycles. Software loads it with the
scanner's coarse time through TIME_BASE, and from then on it advances by one
each cycle. A core reset clears it to 0 and clears the time-valid flag and the
run bit. Loading TIME_BASE sets the time-valid flag.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Entered
     - Behaviour
   * - STOPPING
     - When run is cleared while RUNNING
     - ``sl_ready`` low. The lanes run slots as in RUNNING until the skid
       buffers are empty, at least 3 cycles, then STOPPED. Setting run goes
       back to RUNNING.
   * - STOPPED
     - After a core reset, after STOPPING, or after INIT when run is clear
     - ``sl_ready`` low and no single is taken. Contents are kept and the
       window keeps its entries. The lanes run no slots, except in a refresh
       (below).
   * - FLUSH
     - On a TIME_BASE write, in any state
     - Lasts 16 cycles, or until an INIT in progress ends. Skid buffers,
       merge FIFOs and window are emptied and the heaps are marked not
       initialised. The singles they held, those in the heaps included, are
       added to FLUSHED. The last emitted keys and the window time become
       invalid.
   * - INIT
     - After every FLUSH, whether run is set or not
     - The heaps write EMPTY into all words (512 cycles). A write of a token
       still in flight that falls in INIT is replaced by INIT's write, so no
       token lands in a cleared word. Goes on to RUNNING if run is still set,
       otherwise to STOPPED with the lanes initialised. A core reset clears
       the initialised flag, so INIT runs again before the next slot.
   * - RUNNING
     - After INIT, from STOPPED when run is set and the lanes are
       initialised, or from STOPPING when run is set
     - Slots run, and ``sl_ready`` is high where a skid buffer has room.

A stopped block with initialised lanes refreshes them once the floor of
either lane lies 2^23 cycles (67.1 ms) behind the time base. The floor is the
lane's last emitted key. Until the lane has emitted a key since its last INIT,
the floor is the older of the time base at the end of that INIT and the oldest
coarse key that has entered the lane since, of a single or a marker. Every token that the lane holds is
at or after its floor, apart from markers taken while its last emitted key lay
ahead of the time base. The time base registers each entering key and compares
it with the floor in the next cycle, before a stop can start a refresh. In a
refresh the lanes run slots that carry markers keyed from the time base as
usual, with ``sl_ready`` low, until the floor of each lane is less than 2^23
cycles behind. The heaps pass on what they hold in key order, so each token
leaves through the merge and the window by about 2^23 cycles after its key
time, and events can reach the port while the block is stopped. A refresh takes
up to 2,048 slots (33 us) with one lane and up to about 4,096 slots (66 us)
with two, since a lane whose merge FIFO is nearly full gets no slot until the
other lane's first refresh marker is out. Setting run ends a refresh at once,
since nothing held is then more than 2^23 + 2^15 cycles behind the time base.
A last emitted key can lead the time base by at most 256 cycles, that of a
single keyed ahead of it. The due test leaves out floors up to 8,192 cycles
ahead as a margin, so such a key does not start a refresh.

A single that the flush removes is counted once in FLUSHED, wherever it was
held between the ports and the window entries (registers between the units
included), so no single is lost without a count.

A load to an earlier time would otherwise leave old singles in the merge FIFOs
and the window. With a new time base these singles look far in the future, and
a lane whose FIFO head is such a single blocks the merge. The flush removes
them, and invalidating the last keys and the window time keeps the first new
keys from being judged against old ones.

The time base, time-valid flag, run bit and LAG live in the core domain and are
not touched by a cfg reset, so a cfg reset alone leaves traffic running.

Merge
=====

Rules
-----

The merge keeps one FIFO per lane and needs a head in both FIFOs to decide. In
each cycle it does the following:

* A MARKER head that is at or before the head of the other lane is retired
  without using an output cycle. Its key is passed to the window as a time tick
  (the later key if both heads retire).
* At most one SINGLE is output, the earlier of the heads as they stand after
  those retirements. On a tie, lane 0 goes first.

A MARKER arriving at a FIFO whose newest entry is a MARKER (and not the head
being popped) replaces it, so an idle lane keeps at most a few markers queued.
With ``LANES = 1`` the single FIFO head is output directly and markers become
ticks.

The merge has no spare rate. The lanes push one token per slot each, and the
merge outputs one single per cycle, so a cycle in which it waits for a lane is
not made up. Its backlog is held by the slot skip. A FIFO raises
``nearly_full`` when it holds ``FIFO_DEPTH - 4`` entries or more, and its
arbiter then skips slots. A lane writes at most one token per two cycles, so
the four spare entries cover up to eight cycles from a FIFO write to the
arbiter's skip taking effect. That loop must stay within eight cycles. A token
that meets a full FIFO is a design error, and the RTL asserts against it.

FIFO sizing
-----------

With one half of the links idle, that lane carries only markers keyed
``time_base - LAG``. When the lag exceeds the real latency D of the busy
half's links, each single of the busy lane waits about LAG - D in its FIFO
until a marker passes it, and the busy lane delivers one single per 16 ns. The
FIFO then holds about (LAG - D) / 16 ns singles. Keeping four entries spare,
a 64-entry FIFO covers

   LAG - D <= (64 - 4) x 16 ns = 960 ns, that is 120 clk_core cycles.

The LAG field allows up to 127 cycles. A larger lag does not lose singles,
because the slot skip stops the busy lane, but that lane then runs below its
full rate.

The depth is set with the reference model (``model/size_merge.py``, 200,000
cycles of which the first 40,000 settle) at the sustained workload, where 16
busy links offer 1,000 singles per 1,000 cycles with disorder of 1,000, 2,000
and 4,000 cycles and a LAG of 32, 64 and 127, and with one half idle at LAG 127.
The table gives the worst case over those settings.

.. list-table:: Merge FIFO sizing (reference model, size_merge.py run)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - FIFO depth
     - Singles per kcycle, workload
     - Largest occupancy, workload
     - Singles per kcycle, half idle at LAG 127
     - Singles lost
   * - 16
     - 957.3
     - 12
     - 500.0
     - 0
   * - 32
     - 983.9
     - 28
     - 500.0
     - 0
   * - 48
     - 992.4
     - 44
     - 500.0
     - 0
   * - 64
     - 998.2
     - 60
     - 500.0
     - 0
   * - 96
     - 1,000.0
     - 92
     - 500.0
     - 0

We keep ``FIFO_DEPTH = 64`` with ``nearly_full`` at 60 entries. At a disorder
of up to 2,000 cycles it gives 1,000.0 singles per kcycle, and at 4,000 cycles,
close to the heap's capacity, 998.2. A depth of 96 reaches 1,000.0 there too,
but costs about 4,000 more flops, which the outline cannot carry next to the
final revision's delayed window. With one half idle the busy lane's FIFO holds
about LAG / 2 + 1 entries, so LAG up to 112 cycles never skips a slot, and the
largest LAG of 127 skipped 5 slots in the run and lost nothing.

Coincidence window
==================

Pair rule
---------

The window holds 16 entries. Its time T is the newest key it has seen, from a
single or a tick. A single with an energy outside [low, high] is counted in
ENERGY_REJECT and does not enter, but its key still advances T. After a flush T
is invalid, and the first key after it closes nothing.

A new single N is a partner of an open entry E when N.key - E.key <= W (taken
modulo 2^34) and the ring separation of their modules is at least S. For
modules a and b the separation is min(\|a - b\|, 32 - \|a - b\|). Each partner
match raises the partner count of both N and E, saturating at 2, and each
entry remembers its first partner.

Entry E closes when T - E.key > W. All entries that close in a cycle are
decided together:

* With count 0, E is freed.
* With count 2 or more, MULTIPLES is raised by one, E is freed, and each entry
  whose only partner is E is voided.
* With count 1 and a partner P that entered after E, E waits until P closes.
* With count 1 and a partner P that entered before E, the pair (P, E) becomes
  an event if P has count 1 and waits and E is not voided. Both are freed when
  the event is sent or dropped. Otherwise E is freed.

A voided entry never makes an event, and a waiting entry that is voided is
freed. The pair is thus decided when its later member closes, and the earlier
member can be held for up to 2W. Entries are allocated in arrival order. A new
single that finds no free entry evicts the oldest allocated entry, which raises
WINDOW_OVERFLOW and voids its dependents. Entries that close in the cycle in
which a single arrives are still allocated then, so that single can evict one
of them, even one whose pair it closes.

Deciding at the close of the later member matters. With W = 4 ns and S = 8,
take A (0 ns, module 0), B (3.0 ns, module 16), a tick at 4.5 ns and C (6.5 ns,
module 1). If the tick decided (A, B), the event would go out before C made B a
multiple. The correct result is one multiple and no event.

Largest window width
--------------------

At the full rate one single arrives per 8 ns of key time, so 16 entries hold
128 ns of the stream. An entry lives up to 2W past its key, plus the closing
single and one decision cycle, which occupy two more entries. So

   2W <= (16 - 2) x 8 ns, that is W <= 56 ns (3,584 bins).

The WINDOW register accepts wider settings, but the window then overflows at
full rate. Random bunching can overflow it at any width, and such losses show
in WINDOW_OVERFLOW. At the reset width of 4 ns an entry normally lives for one
or two singles.

Event port and the 6-cycle bound
--------------------------------

The event port carries at most one event per cycle and has no ready, because
the event builder downstream inserts gating and bed-position markers with a
matching fixed delay. An event must be on the port (``ev_valid`` high) at
most 6 cycles after the cycle in which its closing single or tick was at the
window input. The planned latency is 4 cycles.

Several pairs can close in one cycle. With 32 modules, S = 13 and W = 4 ns,
eight singles within 1 ns from modules 0 and 16, 4 and 20, 8 and 24, 12 and 28
form four pairs, and a single 20 ns later closes all four together. A minimum
separation cannot bound such a group, since at S = 16 eight disjoint pairs
still fit into 16 entries. So events leave oldest close first, one per cycle
(on equal closes, in key order of the later member), and an event that cannot
leave within 6 cycles of its close is dropped and counted in EVENT_DROPS. With
the planned latency of 4, three events of a group leave (at 4, 5 and 6
cycles), so the example sends three events and drops one. The RTL asserts that
no event leaves later than 6 cycles after its close.

Event format
------------

An event holds both singles in full, the lower module first, and a signed 7-bit
time-of-flight difference (second minus first) in bins of 2^TOF_SHIFT fine
bins, saturated to [-64, +63]. At the reset shift of 4 a bin is 250 ps and the
range covers -16 ns to +15.75 ns, which is more than the reset window. Bit 127
marks a delayed coincidence and is 0 in the base revision. The bit layout is in
the Budgie-CP interface specification, section Data formats.

Clocks and resets
=================

Clocks
------

``clk_core`` enters on the west edge at mid-height and is the only clock root.
The clock tree root sits at the centre of the middle band.

The SRAMs hang on the register tree, each through a buffer at its clock pin.
Two steps of the ECO stage move clock arrivals on purpose. A bank whose reads
or inputs miss 0.03 ns while the other side has more gets its pin buffer on
another nearby leaf net or in another size, whichever gives the worse side the
most, so a bank can be clocked earlier or later by a few tens of picoseconds.
A register that captures a path short of 0.05 ns is clocked later through one
or more clock buffers at its pin, as far as the paths that leave it allow.
In the final revision both steps also keep each move within the hold slack of
the bank's inputs or reads, or of the register's inputs, at the fast corner
with minimum RC, less 0.05 ns. Hold is repaired after both steps.

``clk_cfg`` is clk_core through a clock gate (``sg13g2_slgcp_1``) whose enable
``cfg_phase`` is a flop on clk_core that toggles each cycle. The gate passes
alternate high phases, so clk_cfg is a 4 ns pulse each 16 ns that rises
with alternate clk_core edges. The constraints describe it as a clock
generated at the gate output with edges 1, 2 and 5 of clk_core. clk_cfg is
forwarded to the north edge as ``clk_cfg_out``, the clock of the AXI master,
so the AXI port is timed against the clock it sees at the boundary.

Paths between the two clocks are ordinary single-cycle paths of 8 ns with no
synchronisers and no exceptions. A cfg flop launched on a clk_cfg edge is
captured by core flops on the next clk_core edge. Core flops read by the cfg
domain are captured on the next clk_cfg edge. Core logic that must act once
per clk_cfg cycle acts in the cycle where ``cfg_phase`` is 0, which is the
first clk_core cycle after a clk_cfg edge. A core-domain register access is
passed as a request held for one clk_cfg cycle, and its response is read one
clk_cfg cycle later.

Resets
------

Each reset port is active low, asserts asynchronously and is released through
a two-flop ``reset_sync`` in its domain. In shift mode ``test_mode``
bypasses the synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Synchroniser
     - Input
     - Clock
     - Resets
   * - core
     - ``rst_core_n``
     - clk_core
     - The core domain, together with the common hold
   * - cfg
     - ``rst_cfg_n``
     - clk_cfg
     - The cfg domain
   * - common
     - ``rst_core_n | rst_cfg_n``
     - clk_core
     - ``cfg_phase`` and the common hold flop

Each domain's logic takes its reset from a release flop on its own clock,
behind the synchroniser: the core release on clk_core samples the core
synchroniser and the common hold, and the cfg release on clk_cfg samples the
cfg synchroniser. Neither has an asynchronous clear except from the common
synchroniser. A reset of one domain alone therefore enters that domain's logic
on the first edge of its clock after the port falls, and the flops that the
other domain reads (the cfg settings and request, and the core response) and
every flop that feeds them change only on that clock's edges. Those read by
the other domain clear synchronously from the release flop, so the assertion
reaches the other domain only through paths launched by a clock edge. Sign-off
times them with all other paths (setup and hold in function mode at each
corner), and recovery and removal cover the clear pins behind the release
flops. This is the check for the case that no zero-delay simulation shows, a
reset that reaches the request or setting flops inside their setup and hold
window and leaves each bit to resolve on its own. An asynchronous clear of a
cfg setting could change the energy bounds or the bin shift inside the setup
window of a core flop, and one of the request flops could turn a write into a
write of another register.

A write accepted before ``rst_cfg_n`` falls is issued to the core on the next
clk_cfg edge, where the request flops still see their release high, and it is
held for that clk_cfg cycle, so it reaches the core. The ports follow the
synchroniser outputs directly: the AXI handshake outputs are held low by the
cfg synchroniser, and ``sl_ready`` and ``ev_valid`` by the core synchroniser.
The handshake outputs come from flops that the release flop clears, so they
also stay low until the logic has left reset. No transfer thus completes on
the edge on which the logic enters reset, nor before it leaves.

The clk_cfg enable is reset only while both reset ports are low. A core reset
alone or a cfg reset alone therefore keeps clk_cfg and clk_cfg_out running.
This lets the cfg domain answer SLVERR during a core reset and lets the cfg
synchroniser see clock edges during a cfg reset.

A common reset (both ports low together) does stop clk_cfg, so the common
synchroniser clears both release flops directly, and both domains are in reset
together. To keep the core from acting on a stale AXI request afterwards, the
common hold flop is set asynchronously while both ports are low and cleared on
clk_core once the cfg release is high. The core release stays low while this
flop is set. After a common reset the sequence is as follows:

#. The common synchroniser releases two clk_core edges after either port
   rises, and the first clk_cfg edge comes on the fourth clk_core edge.
#. The cfg synchroniser releases two clk_cfg edges after ``rst_cfg_n`` rises,
   and the cfg release one clk_cfg edge later. By then the synchronous clears
   of the cfg flops have acted.
#. The hold flop clears on the next clk_core edge, and the core leaves reset
   once the core synchroniser has also released.

In the final revision the core release is one flop for each unit that it
clears, all with the same inputs and cleared only by the common synchroniser,
so every unit leaves reset on the same clk_core edge. In the base one flop drove 1,275
reset pins over the whole die through a buffer chain 23 deep, and in the first
layout of the final revision its release reached lane 1's flight flags 0.271 ns
after the recovery limit. Each copy now drives only its own unit, so its tree
spans one unit's region and no more.

.. list-table:: Core reset release copies in the final revision (reset pins counted by make tree-report on run F11's global route)
   :header-rows: 1
   :widths: 40 20 40

   * - Copy
     - Reset pins
     - Region of its loads
   * - Time base
     - 64
     - middle band
   * - Registers and event port
     - 487
     - middle band, east end
   * - Merge
     - 58
     - middle band, west part
   * - Prompt window
     - 575
     - middle band, east part
   * - Delayed window
     - 453
     - east column and band end
   * - Heap of each lane
     - 88
     - the lane's root and SRAM rows
   * - Skid buffers and arbiter of each lane
     - 28
     - the lane's half of the west column

The release is a single-cycle path from a copy to each of its reset pins,
checked for recovery at the slow corner like any other path, so the copy's
clock-to-output and its buffer tree must fit in the clock period less the
recovery time and the uncertainty. The copies sit in the wrapper
``core_reset_release``, behind the core synchroniser, and in shift mode each
passes ``rst_core_n`` directly. The placer leaves the copies together beside
their shared inputs, so the placement stage moves each copy to the centre of
the cells that its net drives before the nets are buffered.

What each reset does to the ports and registers is given in the Budgie-CP
interface specification, section Resets.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 8.0 ns, clk_cfg and clk_cfg_out 16.0 ns
   * - shift
     - 1
     - 1
     - clk_shift 40.0 ns on port clk_core

In shift mode the test enable of all clock gates is on, so all flops shift
on the clk_core port at 25 MHz and clk_cfg follows it. ``test_mode`` bypasses
the reset synchronisers, so the reset ports must be held high while shifting.

The design uses full scan with ``sg13g2_sdfrbp_1`` flops. The flops are
swapped after the floorplan and stitched by location after global placement
into 16 chains from ``scan_in[k]`` to ``scan_out[k]``. No chain ends on the
first stage of a synchroniser. The scan ports stand in the RTL with
``scan_out`` tied low. The SRAMs are not in the chains, and their BIST pins
are tied off.

From the register widths we estimate about 20,000 flops in the base revision,
so a chain holds about 1,250 flops and one load takes about 50 us at 25 MHz.
Synthesis of the final revision gives 25,859 registers against the base's
20,889 (sections Size of the delayed window and Delayed pairs within the
6-cycle bound), that is 4,970 more, so its chains hold about 1,616 flops and
one load takes about 64.7 us.

.. list-table:: Flop estimate from register widths (not from synthesis)
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Flops
   * - Heap lanes (two)
     - 7,400 (levels 0 to 4 hold 1,922 per lane)
   * - Skid buffers
     - 2,000
   * - Merge FIFOs and merge
     - 8,100
   * - Window, event port, arbiters
     - 1,700
   * - Registers, counters, time base
     - 600
   * - Base total
     - about 20,000

Floorplan
=========

Outline
-------

Utilization is the standard-cell area over the core area less the SRAM area.
The outline is set so that the scan-inserted netlist of the final revision is
at 64%. The 24 macros cover 1.952 mm2 (784.48 um wide, and 64.36, 118.78 and
191.34 um tall, from the LEF of the kit). With the final cell area A_cells and
an aspect of 1.4 tall to 1 wide, the core area is

   A_core = A_cells / 0.64 + 1.952 mm2,  width = sqrt(A_core / 1.4),
   height = 1.4 x width.

The outline stays within 7 mm2, which caps the final cell area at about
(7 - 1.952) x 0.64 = 3.23 mm2. The outline is fixed when the base RTL is
frozen, and the final revision closes in it with the same pins. If the outline
cannot hold the arrangement below, the floorplan is redesigned and the
outline stays.

The plan expected the final revision to add about 8% of logic, which would
have put the base at about 59%. The synthesised final revision added 28.9% when
the outline was set, because its delayed window is a second 16-entry window
with its own 32-entry delay buffer and pair store, so the base sits at about
50% in the same outline. After the delayed window was trimmed it adds 25.7%
and fills the outline to 62.4% (see Size of the delayed window).

.. list-table:: Outline (trial synthesis of both revisions, make synth)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Base cell area, scan-inserted
     - 2.322 mm2 (117,159 cells)
   * - Final cell area, scan-inserted
     - 2.993 mm2 (155,297 cells)
   * - Core area
     - 6.629 mm2
   * - Core width and height
     - 2175.84 x 3046.68 um (4,533 sites, 806 rows)
   * - Die width and height
     - 2196.0 x 3069.4 um (6.74 mm2)
   * - Final utilization
     - 64.0%
   * - Base utilization
     - 49.6% at synthesis, 53% placed

Widths forced by the SRAM rows
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Element, west to east
     - Width (um)
   * - Column of skid buffers and arbiters
     - 100
   * - Left banks
     - 784.48
   * - Spine
     - 60 or more
   * - Right banks
     - 784.48
   * - Sum, without halos
     - 1,728.96

At an aspect of 1.4 this width needs a core of at least 1.4 x 1.729^2 = 4.19
mm2, so the final cell area must be at least (4.19 - 1.952) x 0.64 = 1.43 mm2,
plus the share of the macro halos. A smaller netlist would give a core
narrower than the rows, and the floorplan would be redesigned. The 16 skid
buffers hold about 2,000 flops (0.14 mm2 of scan flops), which at 64% fill the
0.1 mm column over about 2.1 mm of its height.

Arrangement
-----------

* The west column holds the 16 skid buffers in sector order beside their pins
  (sectors 0 to 7 in the north half for lane 0, 8 to 15 in the south half for
  lane 1) and the two arbiters near their lanes.
* Lane 0 fills the north part and lane 1 the south part, mirrored about the
  centre line. Each lane has a column of left banks and a column of right
  banks, mirrored so that the key bits face each other, with a vertical spine
  of logic between them.
* From the centre outward each lane has its root (levels 0 to 4), then rows
  L5, L6, L7, L8, L9 and L10. Rows face each other in pairs across a channel
  (L5 and L6, L7 and L8, L9 and L10) and stand back to back between pairs.
  Stages 4, 6 and 8 read and address inside one channel. Stages 3, 5 and 7
  reach the next channel through the spine, past at most 240 um of rows.
* The middle band holds the merge, the window, the event port, the registers,
  the time base and the counters. The 129 event pins sit at its east end.
* In the final revision the delayed window has a region of its own: the
  east column beyond a pocket of 450 um outside each lane's root strip, and
  the east end of the band beside the prompt window and the event port, held
  at 80% of its rows. The pockets stay with the lanes, whose root registers
  stand there as in the base. With the whole column given to the window they
  spread into the outer channels and reached the root round the rows. The
  band is held at 90%. The outer rows of banks stand one row from the core
  edge, inside their keep-out, so that no cell row is left behind the level 10
  macros, where the placer had put their read registers far from the pins.
  On the mended RTL the band is then 940.9 um tall and the channels 102.1 um
  instead of the base's 117.2 um (918 um and 105.8 um on the RTL of release 1.2). The region takes in the event pins and the east ends
  of the north and south edges, so the buffers of those pins stand at their
  pins inside it, and the three reset synchronisers stand beside the south
  reset pins. Left outside, the event port's buffers drove more than their
  load limit, and the reset ports reached the synchronisers through 28 buffers.
* The AXI pins and ``clk_cfg_out`` sit on the north edge and reach the band
  down the spines or along the east edge. The scan ports, ``test_mode`` and the
  resets sit on the south edge.

Each macro column is 3 x 64.36 + 2 x 118.78 + 191.34 = 621.98 um tall per lane.
A channel carries the wires of two macros to the spine. Each macro needs 62
data inputs, 62 data outputs, up to 9 address bits and 4 control pins, so about
2 x 137 = 274 wires pass the spine end of the channel. With Metal3 and Metal5
at 0.42 um pitch and half of their tracks taken by these wires, a channel needs
about 115 um. The channels as built are 117.2 um. Global routing finds room in
them, but detailed routing takes about 1,000 nets round them (640 mm of wire
beyond their half perimeters), so half of the tracks is too much to leave to
the banks' wires once the stage logic shares the channel. The routed base
meets setup only after its ECO stage has buffered those nets, and then misses
by 0.045 ns (run record "Closure of the base").

The merge FIFOs are about 7,900 flops (0.55 mm2 of scan flops before their
read multiplexers). They are the largest item in the band, which therefore
grows well beyond the 0.5 mm that its other contents need. The band and root
heights are taken from the trial synthesis.

.. list-table:: Height budget per lane (floorplan as built)
   :header-rows: 1
   :widths: 60 40

   * - Element
     - Height (um)
   * - Macro rows L5 to L10
     - 621.98
   * - Three face-to-face channels
     - 3 x 117.2
   * - Two back-to-back gaps
     - 2 x 11.3
   * - Root, levels 0 to 4
     - 98.3
   * - Margin at the core edge
     - 18.9 (final revision 3.78, inside the keep-out)
   * - Half of the middle band
     - 410.0

Across the core, west to east, the floorplan has a skid column of 109.8 um, the
left banks, a spine of 260.2 um (240 um of logic between the halos), the right
banks and an east column of 236.9 um for logic.

Signals use Metal1 to Metal5. Over the SRAM rows only horizontal Metal5 is
free, so no signal crosses a row vertically except in the spines and at the
row ends. The west edge carries 993 pins (960 data, 16 valid, 16 ready and the
clock). Over a core height of about 2.5 mm that is one pin per 2.5 um, six
times the 0.42 um track pitch of Metal3 and Metal5.

Power grid
==========

* Metal1 rails in the standard-cell rows.
* Horizontal Metal5 straps over each SRAM row, connected to the macros'
  full-height Metal4 supply pins. They stop at the macro halos, because straps
  across the logic would need Metal1 to Metal5 via stacks along the rails and
  would close the spine to vertical wires. The TopMetal1 straps carry the supply
  across the logic instead.
* Vertical TopMetal1 straps, 6 um wide at a 75.6 um pitch, which are also the
  supply pins of the block.
* TopMetal2 stays free for the chip. ``VDDARRAY!`` of the macros joins VDD.

The horizontal TopMetal2 straps of the chip cross our TopMetal1 pins. We assume
one VDD and one VSS TopMetal2 strap each 100 um, so each TopMetal1 strap has a
feed point of its net each 100 um along its length. The IR analysis feeds the
grid only at these points.

The static drop limit is 3% on VDD and 3% on VSS. Drops add through the
hierarchy, so this 3% is the share of the block only. It is measured from the
feed points, which the analysis treats as ideal sources, and the drop of the
chip's TopMetal2 grid up to those points belongs to the share of the chip. The
block is one flat level, so its share is not divided further.

.. list-table:: IR drop (sign-off's static analysis of the routed base, workload activity, typical corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Limit
     - Worst static drop
   * - VDD
     - 3%
     - 0.35% (4.1 mV)
   * - VSS
     - 3%
     - 0.22% (2.6 mV)

Final revision
==============

The final revision (configuration ``budgie_cp_final``) adds delayed
coincidences for randoms estimation:

* A 32-entry delay buffer on the sorted stream. At the full rate of one single
  per 8 ns an offset of 100 ns plus the reset window of 4 ns needs about 13
  entries, so 32 entries leave room for bunching of more than twice the mean.
* A second 16-entry window that pairs each new single with singles delayed by
  DELAY_OFFSET (up to 6,400 bins, 100 ns) under the same energy, time and
  separation rules.
* Events from that window set bit 127. At the port prompt events keep their
  cycles and delayed events take the cycles left. A delayed event that cannot
  leave within 6 cycles of its close is dropped and counted in DELAYED_DROPS,
  and sent ones are counted in DELAYED_EVENTS.
* The ID register reads revision 1.

Only singles within the energy bounds enter the delay buffer. A single that
finds the delay buffer full pushes out the oldest delayed single, which is
counted in WINDOW_OVERFLOW. The single pushed out takes no part in delayed
pairs. A head that is due against the newest key, including that of the
arriving single, leaves the buffer as usual in that cycle, so only a head that
is not yet due is pushed out. The count joins the prompt window's evictions,
and both are added when they fall in one cycle.

A single that finds all 16 entries of the delayed window in use evicts the
oldest entry that holds no decided event, as in the prompt window. The evicted
prompt single then makes no delayed event. This eviction is not counted, so
WINDOW_OVERFLOW takes at most two increments in a cycle.

The plan expected the extra logic to be about 8% of the base. The final
revision is a patch applied to a copy of the frozen base RTL, with a sign-off
configuration of its own, the same limits and a frozen table that keeps
outline, pins and pin order equal to the base database. No pin moves, because
bit 127 is already tied off in the base. The patch is synthesised before the
base freezes, so the outline comes from its real area.

Size of the delayed window
--------------------------

This subsection measures the first arrangement of the delayed window, which
compared a delayed single with the entries when the buffer released it.
Delayed pairs within the 6-cycle bound describes the arrangement that replaced
it.

Synthesis gave the final revision 28.9% more scan-inserted area than the base
instead of about 8%. To see where it goes, we synthesised both revisions with
the windows and the delay buffer kept as modules of their own, otherwise as
``make synth`` does, with the constraints of commit c5697a4. Registers are
counted by their names. A logic cell is counted with the registers that it
feeds, in equal shares where it feeds several groups. Areas are scan-inserted.

.. list-table:: Cells and scan-inserted area by function
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Function
     - Prompt window, cells
     - um2
     - Delayed window before, cells
     - um2
     - Delayed window after, cells
     - um2
   * - Delay buffer storage (32 singles)
     - 0
     - 0
     - 6,836
     - 174,163
     - 6,821
     - 173,047
   * - Delay buffer reads, release and delayed time
     - 0
     - 0
     - 3,777
     - 40,816
     - 3,751
     - 41,063
   * - Probe registers and settings
     - 0
     - 0
     - 497
     - 12,240
     - 251
     - 10,075
   * - Entries (16 prompt singles)
     - 3,550
     - 91,524
     - 3,605
     - 92,427
     - 3,421
     - 90,491
   * - Pair store (partner singles and keys)
     - 0
     - 0
     - 4,546
     - 112,819
     - 4,200
     - 110,513
   * - Distance subtractors
     - 2,081
     - 42,082
     - 1,357
     - 25,593
     - 0
     - 0
   * - Comparators
     - 4,012
     - 41,593
     - 9,390
     - 92,894
     - 5,684
     - 63,122
   * - Entry state
     - 3,845
     - 47,324
     - 1,173
     - 17,040
     - 1,214
     - 16,882
   * - Age order
     - 951
     - 23,413
     - 970
     - 24,062
     - 355
     - 10,411
   * - Event queue and selection
     - 2,299
     - 29,076
     - 1,370
     - 21,727
     - 1,386
     - 20,346
   * - Event output and TOF
     - 2,790
     - 34,862
     - 2,780
     - 35,249
     - 3,031
     - 38,215
   * - Counters
     - 1,964
     - 19,999
     - 860
     - 9,961
     - 840
     - 9,039
   * - Total
     - 21,492
     - 329,872
     - 37,161
     - 658,991
     - 30,954
     - 583,205

The prompt window keeps the distance to a newcomer's partner in its distance
row, while the delayed window keeps it in the pair store. The estimate of 8%
is about 9,400 cells or 0.19 mm2. The three stores of singles that the rules
need (32 delayed singles, 16 prompt singles and their 16 partners, 3,840 flops)
take 0.37 mm2 on their own, so no arrangement of the delayed window comes
close to the estimate.

We removed from the delayed window what held nothing that its rules need. Its
outputs are unchanged in every cycle.

* The distance stage (16 + 1 distances of 13 bits and their subtractors). The
  distance is needed once as a sign, when the first partner is found, and
  once as a value, when the event leaves. The sign comes from the lower 13 key
  bits in the comparator stage, because a partner is at most 4,095 bins away.
  An entry keeps the lower 13 bits of its partner's delayed key in place of the
  distance, and one subtractor after the event multiplexer gives the TOF.
* The two 34-bit subtractions per entry. The partner and close tests became
  comparisons with bounds that all entries share (probe key less and plus W,
  delayed time less W + 1, and the delayed time itself for the half-range
  rule), which give the same results modulo 2^34.
* The closed flag, which equals pending on every valid entry, because a close
  that keeps no event frees the entry.
* Half of the age matrix. Of two entries one always entered first, so 120 order
  bits give the 256 of the matrix.
* The one-hot vectors of the three cycles in which a sent event's entry is
  still held. Each holds one entry at most, so an index and a valid bit do.
* The second drop register. A dropped pair has just closed and a late event
  closed earlier, so one entry is never both and one register holds them.
* Counts of five bits where only a count up to three is compared (the pairs
  ahead of an entry and the queue), and the five-bit partner count of a probe,
  of which only "exactly one" is read.
* The load enables of the probe and compare-stage registers, which are read
  only beside their valid bits.

The delayed window keeps its own copies of the prompt window's single, accept
and TOF shift registers of the compare stage (65 flops). Sharing them would
change its ports.

.. list-table:: Final revision before and after, whole design (synthesis script as make REVISION=final synth runs it, commit c5697a4 constraints)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Final, before
     - Final, after
   * - Cells
     - 117,159
     - 155,297
     - 149,529
   * - Registers
     - 20,889
     - 26,273
     - 25,881
   * - Scan-inserted area
     - 2.322 mm2
     - 2.993 mm2
     - 2.919 mm2
   * - Utilization in the outline as built
     - 49.6%
     - 64.0%
     - 62.4%

The final revision now adds 25.7% to the base's scan-inserted area instead of
28.9%, and fills the outline to 62.4% instead of the 64% it was sized for.

The window_delayed unit testbench (seeds 1 to 3) and the final revision's
coinc_window unit testbench (seeds 1 and 2) print the same counts before and
after the change. Every top-level bench run of the final revision prints the
same log before and after, and the runs delayed_latency, delayed_buffer_full
and delayed_member_order fail in the same way in both. Sign-off's lock, design
and bench checks pass on the final revision. Its RTL check reads the routed
database, which still holds the old window, and fails until the final revision
is laid out again.

The layout estimate of synthesis moved from 0.11 ns of slack to a miss of
0.57 ns. The latest path now runs in a heap lane from an SRAM output to the
next level's SRAM address, and the heap RTL is unchanged. The estimate of
these paths moves by tenths of a nanosecond with any edit of the window (a
one-line edit gave a miss of 0.15 ns), and the base misses by 0.18 ns in the
merge. Routed timing of the final revision has not been rerun.

Delayed pairs within the 6-cycle bound
--------------------------------------

The interface specification bounds every event at 6 cycles after the cycle in
which the single or tick that closed its later member was at the window input.
In a delayed pair the later member is the prompt single, because the delayed
key lies at or before it. The first arrangement compared each delayed single
with the entries when the buffer released it, one a cycle, and decided a pair
only after all of them. The three delayed events of one close reached the port
7, 8 and 9 cycles after their tick, and dropping the late ones would have lost
events that the delayed_port run requires.

The delayed window now knows every partner of an entry when the entry closes,
and decides it in the same cycle as the prompt window would:

* Each accepted single is compared, as it arrives, with every single held in
  the delay buffer. A held single is a partner when its key plus the offset
  lies within W of the new key and the modules are separated. The new single
  counts these partners, takes its first partner from the buffer when it has
  exactly one, and marks each held partner as having a prompt partner.
* The new single is also compared, as a delayed single, with the 16 entries.
  This adds the partners that arrive after an entry, which happens only with
  an offset of at most W. A new single that matches an open entry this way
  enters the buffer already marked as having a prompt partner, so no later
  prompt single pairs with it.
* An entry closes when a key passes its own by more than W. It makes an event
  when it has exactly one partner, that partner came from the buffer, lies at
  or before it and has no other prompt partner, earlier or later. The event
  then takes a port cycle that no prompt event takes, 4 to 6 cycles after the
  close, or is dropped (interface specification, section Event port).
* A later prompt single that finds the same held single undoes the pair. A
  partner that is pushed out of the full buffer takes no part in the pair. A
  partner that leaves the buffer as due already has all its prompt partners,
  so it keeps the pair, and the single written into its slot later does not
  count for it.

A pair thus needs its delayed single in the buffer before the prompt single
arrives. A single never pairs with its own delayed copy. With an offset of 0
and two partners of equal key, only the pair whose delayed member entered
first is made, so each prompt pair has exactly one delayed twin. The top-level testbench's model leaves this case open.

The 32 comparisons are the new logic. Each compares the lower 13 key bits with
bounds that all slots share, and 6 more bits for equality, 19 bits in all. This
is exact because no held key lies 2^19 bins or more behind the newest key. Due
singles leave one a cycle, and the key advances by at most the hold time
(offset plus W, at most 10,495 bins) in each cycle. A key that jumps further
empties the buffer at once, because every held single is then due. The bound
also holds across a TIME_BASE load only because the flush empties the buffer
(interface specification, section Run control). The probe registers, the
delayed time, the buffer's second read port and the upper window bound of each
entry were removed.

.. list-table:: Final revision before and after the change, whole design (make REVISION=final THREADS=3 synth, before on commit 51716c8, after with the change described here)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - Cells
     - 149,607
     - 151,812
   * - Registers
     - 25,883
     - 25,859
   * - Scan-inserted area
     - 2.920 mm2
     - 2.929 mm2

The change adds 2,205 cells (1.5%) and 0.009 mm2 (0.3%). The final revision
now adds 26.1% to the base's scan-inserted area, and by the same ratio it
would fill the outline to about 62.6%. The layout estimate of synthesis meets
the clock with 0.18 ns to spare, and its latest path still runs between heap
lane SRAMs.

Sign-off's mutant check first left five mutants of the new window alive, each
a fault of one entry, or of one pair of entries, that no run reached. A sixth
delayed run, delayed_entries, now places the prompt member of a pair in every
entry, with a later prompt single that takes its delayed member, with a later
delayed partner, beside three prompt pairs, and as the fourth of four pairs
that close together with a fifth pair closing one cycle later. The
window_cases run carries it on the final revision. With it, sign-off's lock,
design, bench and mutant checks pass on the final revision (signoff run with
--only lock,design,bench,mutants): 30 of 30 mutants and 18 of 20 control
mutants are caught, and the two left alter the heap lanes.

All twelve sign-off bench runs pass on both revisions in the simulator, and
all eighteen runs of the final revision pass in the simulator and in
Verilator. The delayed_latency run now sees delayed events 5 and 6 cycles
after their tick, and the third delayed event of a close beside a prompt event
is dropped and counted. The window_delayed unit testbench models the new
timing cycle by cycle (seeds 1 to 3). It also pushes a partner out of a full
buffer, reuses the slot of a released partner, and places held keys 2^18 and
2^19 bins behind the newest, where fewer key bits or no emptying of the buffer
would make a false pair. The final revision's coinc_window unit testbench
passes with seeds 1 and 2. The final revision has not been laid out again, and
its routed timing has not been rerun.

Status
======

We read the LEF of the kit for the macro sizes and its slow Liberty for the
SRAM clock-to-out and setup figures, and checked the read loop budget against
those tables. The merge FIFO table comes from the reference model's sizing run,
the outline and height tables from the trial synthesis of both revisions and
the floorplan as built. The IR drop table comes from sign-off's analysis of
the routed base of the first full pass, fed at the 870 points of each net where
the chip's TopMetal2 straps cross ours; the base of commit ee8242f reads 0.05%
and 0.08%. The channels (117 um) carry the banks' wires, but detailed routing
takes about 1,000 nets round them. On the mended RTL the flow reads the base
0.074 ns short after its ECO stage, and sign-off meets it by 0.0003 ns (run
record "Layouts of the key and reset mends", run M4). The final revision, with
its channels at 102.1 um, routes with no violation but misses setup (same
record); on the RTL of release 1.2, with channels of 105.8 um, it met setup at
the slow corner by 0.019 ns (run record "Closure of the base", runs F28 and
F29).
