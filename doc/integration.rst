================================
Budgie-CP chip integration notes
================================

Budgie-CP is one flat hard block (``budgie_cp``) on IHP SG13G2. It runs from
one clock root, ``clk_core`` at 125 MHz, and forwards a 62.5 MHz clock,
``clk_cfg_out``, to the AXI4-Lite master that sets it up. The base revision
and the final revision have the same outline and the same signal pins, and software
tells them apart by the ID register (``0xBC010002`` and ``0xBC010102``,
Budgie-CP interface specification, section Registers).

These notes collect what the chip needs from the block. Neither revision is
signed off on the current RTL, whose lane entry has the reach of the
interface specification (section Sector links). Both were laid out again in
run M6 (run record "Layouts of the entry reach", commit 76ca204), and the ECO
stage was then run again on M6's routed databases (run record "ECO stage on
run M6's routed databases"). The final revision of run M9 misses setup at
sign-off by 0.086 ns on 5 endpoints and passes every other check but the
record, which failed only on a stale row of the open items. The base of run
M10 misses setup at sign-off by 0.277 ns on 48 endpoints. The base's last
signed-off layout is run M4 (run record "Layouts of the
key and reset mends", ``SIGNOFF PASS`` with 29 checks at commit 434f226, and
with 30 when rebuilt at commit a6ce890), on the RTL before the entry reach,
which differs from the current RTL only in the lane arbiter and a comment.
The final revision's is release 1.2 (commit c135904, ``SIGNOFF PASS`` with all
31 checks, setup +0.019 ns and hold +0.072 ns), on the RTL before the key
mends, and its supply straps differ slightly from the base's (see What is
open).

The block table and the hand-off check are of run M4's base. The other tables
name their layout. Most come from the whole sign-off run on the base of commit
ee8242f (``signoff run signoff/budgie_cp.toml -j 8 --record``, 41 minutes),
which has the same outline and pins as run M4 but the RTL before the mends,
and were not measured again on run M4.

.. list-table:: The block (base of run M4, sign-off at commit 1d0dbec)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2196.0 x 3069.36 um (6,740,315 um2)
   * - Core
     - 2175.84 x 3046.68 um, 10.08 um in from the west and east edges and
       11.34 um from the north and south edges
   * - Cells
     - 117,092 synthesised standard cells, 20,919 registers
   * - SRAMs
     - 24: 12 of 64x64, 8 of 256x64 and 4 of 512x64 bits
   * - Setup at slow, typical and fast (func)
     - +0.0003 ns, +2.247 ns, +2.810 ns (worst of register and output paths)
   * - Hold at slow, typical and fast (func)
     - +0.212 ns, +0.115 ns, +0.045 ns
   * - Power (workload run, typical corner)
     - 256.0 mW
   * - Static IR drop
     - VDD 0.071%, VSS 0.140%

Pins
====

Signal pins sit on all four edges, one interface per edge, in bit order. Each
pin is 0.2 um wide and reaches 0.72 um in from the die edge on a routing
track. The full map with coordinates is in the Budgie-CP interface
specification, section Pin map. In short:

.. list-table:: Pin rows (interface specification, section Pin map)
   :header-rows: 1
   :widths: 10 30 8 8 10 34

   * - Edge
     - Interface
     - Pins
     - Layer
     - Pitch (um)
     - Extent
   * - west
     - Sector links, 16 rows of ``sl_valid``, ``sl_ready`` and 60
       ``sl_data`` bits, and ``clk_core``
     - 993
     - Metal3
     - 2.52
     - ``sl_valid[0]`` at y 3040.80 to ``sl_data[959]`` at y 28.56, with
       ``clk_core`` at y 1534.68 in the gap between sectors 7 and 8
   * - east
     - ``ev_valid``, then ``ev_data[0]`` to ``[127]``
     - 129
     - Metal3
     - 2.52
     - y 1695.96 down to 1373.40, on the middle band
   * - north
     - ``clk_cfg_out``, then the AW, W, B, AR and R channels
     - 99
     - Metal4
     - 1.92
     - x 1977.60 to 2165.76
   * - south
     - ``scan_in[k]`` and ``scan_out[k]`` in pairs, then ``scan_en``,
       ``test_mode``, ``rst_core_n``, ``rst_cfg_n``
     - 36
     - Metal4
     - 1.92
     - x 2098.56 to 2165.76

The Metal3 pitch is every sixth track (0.42 um) and the Metal4 pitch every
fourth track (0.48 um). The north and south rows end 20 um short of the core's
east edge and sit over the east column, so they stay put when a revision
changes the width of the west column. The hand-off pin map of the routed base
(``make handoff``, commit ee8242f) has the same count on each edge and the same
first and last pins.

The supply pins are the block's vertical TopMetal1 straps, 6 um wide, 29 for
VDD and 29 for VSS. Each net repeats every 75.6 um, and the two nets alternate
37.8 um apart. The first VSS strap is centred at x 30.08 um and the first VDD
strap at x 67.88 um. The straps run from y 11.12 um to y 3058.24 um (VDD) and
3058.65 um (VSS), as the abstract of the routed base gives them (``make
handoff``, commit ee8242f).

Clocks
======

``clk_core`` is the only clock input. It enters on the west edge at
mid-height, and the clock tree's root sits at the centre of the middle band.
``clk_cfg`` is made inside the block by a clock gate that passes every second
high phase of ``clk_core``. It is a 4 ns pulse every 16 ns that rises with
alternate ``clk_core`` edges. Paths between the two clocks are ordinary
single-cycle paths (Budgie-CP specification, section Clocks and resets).

The ``sl_``, ``ev_`` and scan budgets count from the mean arrival of
``clk_core`` at the registers, so this mean is the insertion delay that the
chip's clock tree sees.

.. list-table:: Clock arrival and skew at the port registers (sign-off clocks check, commit ee8242f)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk_core``, mean arrival
     - 1.794 ns
     - 1.158 ns
     - 0.799 ns
   * - ``clk_core``, worst register from the mean (2,173 registers, limit 0.5 ns)
     - 0.205 ns
     - 0.169 ns
     - 0.139 ns
   * - ``clk_cfg``, mean arrival
     - 1.751 ns
     - 1.119 ns
     - 0.761 ns
   * - ``clk_cfg``, worst register from the mean (82 registers)
     - 0.017 ns
     - 0.009 ns
     - 0.006 ns

Clock slew at the register pins is at most 60.1 ps at the typical corner
(limit 150 ps). The chip's driver of ``clk_core`` is taken as an
``sg13g2_buf_8``.

Forwarded clock
---------------

``clk_cfg_out`` is ``clk_cfg`` taken from the gate's output to the north edge
through repeaters of ``sg13g2_buf_8`` every 400 um at most. The clock tree
does not balance this branch, so the edge leaves the pin later than
``clk_cfg`` reaches the cfg registers. The constraints define
``clk_cfg_out`` as a clock generated on the port, and every ``s_axi_``
budget counts from its rising edge at the pin. The chip must route
``clk_cfg_out`` and the AXI signals to the master with equal delay, so that
these budgets also hold at the master's pins (interface specification,
section Forwarded clock).

.. list-table:: Forwarded clock (flow/forwarded_clock.tcl with CORNER=slow, typical and fast on the routed base of commit ee8242f, own extraction)
   :header-rows: 1
   :widths: 16 16 20 28 20

   * - Corner
     - RC
     - ``clk_cfg_out`` at the pin
     - 162 cfg registers, mean (range)
     - Skew
   * - slow
     - max (x1.12)
     - 3.062 ns
     - 1.763 ns (1.742 to 1.778)
     - 1.299 ns
   * - typical
     - nominal
     - 1.903 ns
     - 1.126 ns (1.113 to 1.135)
     - 0.778 ns
   * - fast
     - min (x0.88)
     - 1.246 ns
     - 0.764 ns (0.756 to 0.771)
     - 0.482 ns

Because the budgets count from the pin, the skew is already inside every AXI
path that sign-off times. In shift mode ``clk_cfg_out`` carries the shift
clock, which the tester does not use.

Boundary budgets and loads
==========================

Budgets are external delays in function mode. The minimum (hold) delay is
0.0 ns on every port that has a budget. The time left inside the block is the period less the
budget and the 0.24 ns setup uncertainty. Every input is driven by an
``sg13g2_buf_4``. Every output drives an ``sg13g2_buf_4`` taken at most 300 um
of Metal3 and Metal4 away for setup (65 fF at 0.2 fF/um with maximum RC) and
beside the pin for hold (10 fF). ``clk_cfg_out`` drives the master's clock
root, taken as an ``sg13g2_buf_16`` over the same route (interface
specification, sections Ports and Output loads).

.. list-table:: Function-mode budgets and loads (interface specification and the function-mode constraints)
   :header-rows: 1
   :widths: 24 18 12 12 17 17

   * - Ports
     - Reference
     - Budget (ns)
     - Left inside (ns)
     - Setup load (fF)
     - Hold load (fF)
   * - ``sl_valid``, ``sl_data``
     - ``clk_core``, mean arrival
     - 3.2
     - 4.56
     -
     -
   * - ``sl_ready``
     - ``clk_core``, mean arrival
     - 3.2
     - 4.56
     - 65
     - 10
   * - ``ev_valid``, ``ev_data``
     - ``clk_core``, mean arrival
     - 4.0
     - 3.76
     - 65
     - 10
   * - ``s_axi_`` inputs
     - ``clk_cfg_out`` at the pin
     - 7.2
     - 8.56
     -
     -
   * - ``s_axi_`` outputs
     - ``clk_cfg_out`` at the pin
     - 7.2
     - 8.56
     - 65
     - 10
   * - ``clk_cfg_out``
     - generated clock
     -
     -
     - 80
     - 20
   * - ``scan_in``, ``scan_out``
     - ``clk_core``, mean arrival
     - 2.0
     - 5.76
     - 65 (``scan_out``)
     - 10 (``scan_out``)
   * - ``rst_core_n``, ``rst_cfg_n``
     - none (asynchronous)
     - 4.0 maximum delay to the synchronisers
     -
     -
     -
   * - ``scan_en``, ``test_mode``
     - held at 0
     -
     -
     -
     -

The reset ports carry no cycle budget. Their assertion is bounded by a 4.0 ns
maximum delay to the reset synchronisers with clock latency ignored, and hold
is not checked on them. The scan ports carry no data in function mode. Their
2.0 ns budget keeps the chain ends timed.

In shift mode (``test_mode`` and ``scan_en`` at 1) the shift clock runs at
40.0 ns on the ``clk_core`` port. Every timed port then has a 10.0 ns budget, the
AXI ports against the cfg registers' mean clock rather than against
``clk_cfg_out``, and the loads are those of function mode (interface
specification, section Shift mode).

In the sign-off run of commit ee8242f the port paths meet their budgets at
every corner. The worst output setup slack is +2.044 ns at the slow corner and
the worst output hold slack +0.105 ns at the fast corner, both on
``ev_data``.

Resets and start-up
===================

Both reset ports are active low and asynchronous. Each is released inside the
block by a two-flop synchroniser and a release flop in its own domain:

* A reset of one domain alone reaches its logic on the first edge of its clock
  after the port falls, and its ports are low from the moment the port falls.
* The core logic leaves reset on the third ``clk_core`` edge after
  ``rst_core_n`` rises.
* The cfg logic leaves reset on the third ``clk_cfg`` edge after ``rst_cfg_n``
  rises.
* After a reset with both ports low together, the first ``clk_cfg`` (and
  ``clk_cfg_out``) edge comes on the fourth ``clk_core`` edge after either
  port rises, and the core stays in reset until the cfg domain has left
  reset. An AXI request in flight when both resets fell never reaches the
  core.

After a core reset the block is stopped. Software then writes TIME_BASE and
sets run in CTRL. The lanes initialise for 512 cycles after the TIME_BASE
write, and ``sl_ready`` rises once they are initialised and run is set. The
first events appear 2,047 lane slots (4,094 cycles) later (interface
specification, section Run control).

The lanes count as late every single whose coarse key lies more than 256
cycles ahead of the time base, so TIME_BASE must be loaded no more than 256
cycles (2 us) behind the scanner's time. Singles keyed ahead of the time base
shorten the 32.75 us that a single may take to arrive by as much. Behind the
time base a single is late when it arrives too late for its lane, or when it
lies more than 2^23 + 16,384 cycles (67.2 ms) behind, whether or not its lane
has emitted a key since initialising (interface specification, section Sector
links).

Clearing run pauses the block. 2^23 cycles after the lanes' last emitted keys,
about 33 us less than 2^23 cycles of pause, the lanes pass on what they held,
so its events reach the port while the block is stopped. Before a lane's first
emitted key since initialising, the oldest key it has taken stands for the
last emitted key, or the end of the initialisation if that is older. Singles
that the links hold while run is clear after a TIME_BASE load, or through a
pause begun in the first 4,094 cycles of running, are therefore sorted when
run is set before the lanes' first refresh, which comes 2^23 cycles (67.1 ms)
after that initialisation unless a lane took an older key (interface
specification, section Run control).

A reset of one domain leaves the other working. The table summarises the
ports. The whole table, with the registers, is in the interface
specification, section Resets.

.. list-table:: Ports during a reset (interface specification, section Resets)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_core_n`` low alone
     - ``rst_cfg_n`` low alone
     - Both low
   * - ``sl_ready``
     - Low, and stays low until the block runs again
     - Unchanged, traffic goes on
     - Low
   * - ``sl_valid``, ``sl_data``
     - Ignored
     - Used as usual
     - Ignored
   * - ``ev_valid``
     - Low, events in flight are lost
     - Unchanged, events go on
     - Low
   * - ``clk_cfg_out``
     - Runs
     - Runs
     - Stops low
   * - AXI ready and valid outputs
     - Work. Core registers answer SLVERR and keep their values.
     - All low. A transaction in progress is abandoned without a response.
     - All low

In shift mode ``test_mode`` bypasses the synchronisers, so both reset ports
must be held high while shifting.

Scan
====

The block has full scan with 16 chains, chain k from ``scan_in[k]`` to
``scan_out[k]``. Every flop is an ``sg13g2_sdfrbp_1`` or ``sg13g2_sdfrbp_2``.
The SRAMs are not in the chains and their BIST pins are tied off. ``scan_en``
is the shift enable of every flop and the test enable of every clock gate (97
gates in the base). ``test_mode`` bypasses the reset synchronisers.

.. list-table:: Scan controls
   :header-rows: 1
   :widths: 28 14 14 44

   * - Port
     - Function
     - Shift
     - Note
   * - ``test_mode``
     - 0
     - 1
     - Static. Bypasses the reset synchronisers.
   * - ``scan_en``
     - 0
     - 1
     - Opens every clock gate, so ``clk_cfg`` follows the shift clock
   * - ``rst_core_n``, ``rst_cfg_n``
     - as needed
     - 1
     - No flop is held in reset while shifting
   * - ``clk_core``
     - 125 MHz
     - 25 MHz
     - The only clock in both modes

The chains are stitched by location after the first global placement. The flow
walks the flops along horizontal strips of 40 um, east and west in turn, and
gives each chain the next run of the path. Chain k takes N / 16 flops, rounded
down, plus one for the first N mod 16 chains, and no chain ends on the first
stage of a synchroniser. The RTL ties ``scan_out`` low, but the stitching
hands each port to the last flop of its chain. In the routed netlist
``scan_out[k]`` therefore follows that flop in function mode as well.

.. list-table:: Chain lengths (placement stage log)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Revision
     - Scan flops
     - Chains and length
     - Run
   * - Base
     - 20,889
     - 0 to 8: 1,306. 9 to 15: 1,305.
     - Layout of commit ee8242f
   * - Final
     - 25,883
     - 0 to 10: 1,618. 11 to 15: 1,617.
     - ``make REVISION=final global-route``, commit 8386eff

A load of the base's longest chain takes 1,306 shift cycles, 52.2 us at
25 MHz. The clean-clone CI run of commit b184bb9, which rebuilt the base's
layout to the figures of commit ee8242f, passed ``make scan-shift`` on the
routed netlist (16 chains of 1,305 to 1,306 flops, none inverted), and ``make
scan-shift-broken`` caught two crossed chains. The simulation has no delays,
so hold on the chain links rests on sign-off's shift mode, which meets hold at
every corner (+0.077 ns at fast). The final revision's chains exist only in
its placement and have not been shifted.

Power
=====

The grid has Metal1 rails in the standard-cell rows, horizontal Metal5 straps
over the SRAM rows tied to the macros' Metal4 supply pins, and the vertical
TopMetal1 straps described under Pins. ``VDDARRAY!`` of the SRAMs joins VDD.
TopMetal2 is left to the chip (Budgie-CP specification, section Power grid).

The IR analysis assumes that the chip runs horizontal TopMetal2 straps across
the block, one VDD and one VSS strap every 100 um. Each TopMetal1 strap is then
fed once every 100 um along its length, which gives 30 feed points per strap
and 870 per net. The analysis treats these points as ideal sources. The limit
is 3% per rail and is the block's share only. The drop of the chip's TopMetal2
grid up to the feed points belongs to the chip's share.

.. list-table:: Static IR drop and power (workload activity, typical corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - VDD
     - VSS
     - Power
   * - Sign-off of run M4's base, commit 1d0dbec
     - 0.07% (0.85 mV)
     - 0.14% (1.68 mV)
     - 256.0 mW
   * - Sign-off, commit ee8242f
     - 0.05% (0.57 mV)
     - 0.08% (0.94 mV)
     - 253.1 mW
   * - Sign-off, first full pass, commit 1beb2c9
     - 0.35% (4.1 mV)
     - 0.22% (2.6 mV)
     - 258.5 mW
   * - Sign-off of the final revision, first full pass, commit 1beb2c9
     - 0.62%
     - 0.28%
     - 302.9 mW

The base's rows use the same feed points (870 a net). The cause of the
difference between the base's rows of commits ee8242f and 1beb2c9 was not looked into (run record "Closure of the
base", section Sign-off of the base).

The power figure is sign-off's, from the top-level bench run ``workload``
(1,000 singles per kcycle, 98.5 us) in function mode with ``clk_core`` at
8 ns. Its activity comes from a simulation without cell delays, so glitch
power is left out.

.. list-table:: Power by kind (sign-off run of commit ee8242f, typical corner)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - mW
   * - Internal
     - 205.0
   * - Switching
     - 48.0
   * - Leakage
     - 0.04
   * - Total
     - 253.1
   * - Of which the clock network
     - 47.6
   * - Of which the SRAMs
     - 80.7

Keep-outs and layers
====================

.. list-table:: Keep-outs and layers (flow settings, sign-off run of commit ee8242f)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Die
     - 2196.0 x 3069.36 um, origin at the lower left corner
   * - Core margin
     - 10.08 um west and east, 11.34 um north and south. Pins reach 0.72 um in
       from the die edge.
   * - SRAM halos
     - 10.0 um beyond the ends of each macro and 5.04 um above and below it.
       No standard cell is placed there. The Metal5 straps over the rows stop
       at the halos.
   * - Signal layers
     - Metal1 to Metal5. Sign-off found no signal net above Metal5.
   * - Clock layers
     - Metal4 and Metal5
   * - Supply layers
     - Metal1, Metal4 (SRAM pins), Metal5 (over the SRAM rows) and TopMetal1.
       Sign-off found no supply net above TopMetal1.
   * - Over the block
     - The chip may route TopMetal2 over the whole block, where its own
       supply straps also run. Metal1 to Metal5 and TopMetal1 are the
       block's.

The abstract of ``make handoff`` draws the block's shapes on Metal1 to Metal5
and TopMetal1 as obstructions, shape by shape, rather than one obstruction per
layer over the whole block, so the abstract alone leaves gaps on those layers.
Over the block the chip routes on TopMetal2 only. The GDS contains filler
cells but no metal fill, and sign-off did not check density.

Hand-off views
==============

``make handoff`` writes the views of the current revision's routed database
into ``build/handoff``. It never starts the flow, and it stops if the routed
database, DEF or GDS is missing or if the GDS is older than the DEF.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``budgie_cp.gds``
     - The routed GDS, streamed with the kit's cell and SRAM layouts
   * - ``budgie_cp.v``, ``budgie_cp_pg.v``
     - Routed netlist, and the same with VDD and VSS on every cell
   * - ``budgie_cp.lef``
     - Abstract (class BLOCK) with the signal pins, the TopMetal1 supply
       pins and the obstructions
   * - ``budgie_cp_pins.csv``
     - Every pin shape with its layer and box in um
   * - ``budgie_cp_nominal.spef``, ``_max.spef``, ``_min.spef``
     - One extraction. The max and min files scale its capacitance by 1.12
       and 0.88.
   * - ``budgie_cp_func.sdc``, ``budgie_cp_shift.sdc``
     - Each mode's constraints with the reference pins and figures resolved,
       clocks propagated and the ports' driving cells left out
   * - ``budgie_cp_MODE_CORNER.lib``
     - Timing models for func and shift at slow, typical and fast, written
       from the routed block with the corner's SPEF

``make handoff-check`` reads every view back with the open tools (OpenROAD,
OpenSTA and KLayout) and fails on a warning or error in their logs. It
compares the pin map with the DEF, the GDS's top cell with the die, and each
model's voltage and each SPEF's capacitance unit with its corner. It then times the
flat block and the func models at the slow and fast corners against the same
constraints and compares them port by port. A figure that differs by more
than 20 ps is a miss. The margin is a fifth of the 0.1 ns hold margin that
the layout keeps, so a model within it leaves the chip most of that margin.

.. list-table:: Hand-off check (make handoff handoff-check on the base of run M4, rebuilt at commit a6ce890)
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Pin map against the DEF
     - 1,259 ports and 1,315 shapes, equal
   * - GDS
     - One top cell, ``budgie_cp``, 2196.000 x 3069.360 um
   * - Abstract
     - 1,259 pins, 58 supply shapes on TopMetal1
   * - Netlist with supplies
     - 319,901 instances, every supply pin connected
   * - Models, minimum period
     - 8.074 ns at slow, 5.210 ns at typical, 3.608 ns at fast, the same in
       both modes
   * - Models against the flat block, slow
     - Passes. No port differs by more than 20 ps, the largest 11.4 ps (``s_axi_rdata[5]``).
   * - Models against the flat block, fast
     - Passes. The largest difference is 4.1 ps (``s_axi_rdata[9]``).

The models are written with every input of a gate timed on its own, as OpenSTA times the
chip. With the layout tool's default, which takes gate inputs that carry one signal as switching
together, the models of the same layout were up to 113.4 ps more pessimistic than the flat
block on the ``sl_valid`` and ``sl_data`` ports (252 misses at slow, 10 at fast). The
comparison runs on the func models; the shift models are written the same way and are not
compared.

``make handoff-check-fail`` plants a 30 ps error in two clock-to-out tables of ``ev_valid`` in
the fast model and a missing abstract, and both fail as planned (run on the layout of commit
ee8242f).

Late changes
============

The base RTL is frozen as of commit e82287b. An RTL change after that needs a
reason from a report, a review or a failing test. The final revision shows
how a late change is made without touching the base:

#. The change is a patch on the frozen base RTL and its unit benches
   (``eco/final/final.patch``) with new modules beside it
   (``eco/final/rtl``, the delay line and the delayed window).
#. ``make REVISION=final ...`` copies the RTL and tests into
   ``build/final_revision/source``, applies the patch, adds the modules and
   runs the whole flow under ``build/final_revision``. The base's RTL,
   scripts and build stay as they are.
#. The floorplan builds the same die and core. The pin script places every
   pin by port name in bit order, and the north and south rows are packed
   against the core's east end, so the pins do not move. The final
   revision's delayed window gets a placement region of its own (Budgie-CP
   specification, section Floorplan).
#. ``make REVISION=final pin-map`` compares the revision's pins with the
   base's placed DEF. In release 1.2 it fails on 21 VSS straps (below).
#. ``signoff run signoff/budgie_cp_final.toml`` signs the revision off with
   the base's limits and feed points. Its ``[frozen]`` table starts from the
   base's routed DEF and keeps ``outline`` and ``pins``, so sign-off fails
   the revision if the outline, a pin's place or the pin order differs from
   the base database. This check passed in the first full pass (sign-off of
   the final revision, commit 1beb2c9).
#. ``make REVISION=final equivalence`` and ``make REVISION=final handoff
   handoff-check`` follow, as for the base.

The outline was sized for the final revision's first synthesis at 64.0% of
the free core. The final revision fills 62.9% (``make REVISION=final
utilization`` in the release 1.1 and 1.2 runs, with the redesigned delayed window).

What is open
============

Neither revision is signed off on the current RTL. The final revision's
layout of run M9 misses setup by 0.086 ns on 5 endpoints at sign-off, bank
reads into the next level's address, which only clocks moved together along a
chain of banks could close. The base's layout of run M10 misses setup by
0.277 ns on 48 endpoints at sign-off, bank reads into the next level's
address and the heap's and window's logic, whose wires go round the banks and
through the crowded window. Run M4's base, signed off on the RTL before the
entry reach, had 0.0003 ns of setup margin at the slow corner. The items below
are in the sign-off list of open items unless marked otherwise.

* 21 of the final revision's 29 VSS straps on TopMetal1, which are also its
  supply pins, end 0.41 um short of the base's at both die edges (y 11.12 and
  3058.24 um against 10.71 and 3058.65 um), over the banks (x 178 to
  1,923 um). The straps' x positions, widths and VDD are the same. The chip's
  TopMetal2 straps that cross them are not affected, but an abstract that
  compares the two revisions' LEFs will see the difference.
* The final revision's global route ends with 2,375 gcell edges over their
  adjusted capacity in run M6 (4,233 in run M3), which detailed routing
  closes with no violation. The base's global route of run M6 has none.
* The ECO stage does not repeat from one run to the next, since its repair
  rounds take time-bounded turns. On run M6's routed base it ended at -0.520,
  -0.500 and -0.331 ns in runs M8, M9 and M10, and a rebuild of run M4's base
  read -0.072 ns against -0.074 ns. CI therefore gates the flow only up to
  detailed routing, which repeats exactly. Not in the list of open items.
* Some of the final revision's level 10 read registers stand up to 1,600 um
  from their macro pins and meet setup through later clocks (run record
  "Closure of the base"). Not in the list of open items.
* Release 1.0's final revision has the earlier delayed window and fails the
  bench run ``delayed_latency`` (delayed events 7, 8 and 9 cycles after the
  tick that closed their prompt member, against the 6-cycle bound). The
  revision of commit fa4e250 passes it in its sign-off bench check, whose
  event_queue run holds the delayed_latency case.
* The base fills 49.4% of the free core in run M6 (49.2% in release 1.2), not about
  59%, because the final revision adds 25.7% of cells rather than 8%.

Not run or not checked (from the release run and the records named):

* The IR difference between the first full pass and commit ee8242f.
* Metal density and the kit's extra DRC rules, which the sign-off
  configuration leaves out above 10,000 cells. The SRAMs are checked as black
  boxes.
* Crossings in shift mode. Equivalence holds only with ``scan_en`` at 0 and
  does not compare ``scan_out``.
* Scan capture, and the clock gates' function-mode enables, in simulation
  (Scan shift simulation, section Limits).
* Glitch power.
* Forwarded-clock skew and scan shift of the final revision. Its hand-off
  views of release 1.2 were written and checked (func models within 11.2 ps
  at slow and 3.5 ps at fast).
* On run M4's base, the tables of clocks, the forwarded clock, boundary
  budgets, scan, power by kind and keep-outs, which are of the layout of
  commit ee8242f, and the mutants 11, 105 and 107 that survive the mended
  RTL's draw (run record "Mutation check").
* The chip-side assumptions: TopMetal2 straps every 100 um, receivers within
  300 um of each output, and equal routes for ``clk_cfg_out`` and the AXI
  signals. The chip must confirm them.
