=================================
Budgie-CP interface specification
=================================

Budgie-CP takes singles on 16 sector links (``sl_``) on the west edge, sends
events on the east edge (``ev_``) and is set up and read through an AXI4-Lite
slave on the north edge (``s_axi_``). Scan, ``test_mode`` and the resets enter
on the south edge. The top module is ``budgie_cp`` with the parameter
``LANES`` (2, or 1). Everything below holds for both values unless a row says
otherwise.

Ports
=====

Budgets are external delays in func mode against the clock named, with minimum
(hold) delays of 0.0 ns. The ``sl_``, ``ev_`` and scan budgets count from
clk_core's mean arrival at the registers, and the ``s_axi_`` budgets from
``clk_cfg_out`` at its pin (see Forwarded clock). The time left inside the
block is the period less the budget and the 0.24 ns setup uncertainty, which
gives 4.56 ns for the ``sl_`` ports, 3.76 ns for the ``ev_`` ports and 8.56 ns
for the ``s_axi_`` ports. For the ``s_axi_`` ports this time starts at the
forwarded edge on the pin, so the inputs lose the skew of that edge and the
outputs gain it.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 8 10 15 28

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget (ns)
     - Driver or load
     - Function
   * - ``clk_core``
     - in
     - 1
     - root
     - west
     -
     - ``sg13g2_buf_8``
     - 125 MHz core clock (clk_shift in shift mode)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     -
     - ``sg13g2_buf_4``
     - Core-domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     -
     - ``sg13g2_buf_4``
     - Cfg-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
     - ``sg13g2_buf_4``
     - 1 in shift mode, bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - south
     - shift only
     - ``sg13g2_buf_4``
     - Shift enable and test enable of the clock gates
   * - ``scan_in``
     - in
     - 16
     - clk_core
     - south
     - shift only
     - ``sg13g2_buf_4``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core
     - south
     - shift only
     - 65 fF
     - Scan chain outputs (tied 0 in the RTL)
   * - ``sl_valid``
     - in
     - 16
     - clk_core
     - west
     - 3.2
     - ``sg13g2_buf_4``
     - Link k offers a single
   * - ``sl_data``
     - in
     - 960
     - clk_core
     - west
     - 3.2
     - ``sg13g2_buf_4``
     - Single of link k on bits [60k+59:60k]
   * - ``sl_ready``
     - out
     - 16
     - clk_core
     - west
     - 3.2
     - 65 fF
     - Link k can transfer (register output)
   * - ``ev_valid``
     - out
     - 1
     - clk_core
     - east
     - 4.0
     - 65 fF
     - An event is on ``ev_data`` (register output)
   * - ``ev_data``
     - out
     - 128
     - clk_core
     - east
     - 4.0
     - 65 fF
     - Event (register output)
   * - ``clk_cfg_out``
     - out
     - 1
     - clk_cfg
     - north
     -
     - 80 fF
     - Forwarded clk_cfg, 62.5 MHz, 4 ns high pulse
   * - ``s_axi_awaddr``
     - in
     - 8
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     - Write byte address
   * - ``s_axi_awvalid``
     - in
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     -
   * - ``s_axi_awready``
     - out
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     -
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     - Must be ``4'hF``
   * - ``s_axi_wvalid``
     - in
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     -
   * - ``s_axi_wready``
     - out
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     -
   * - ``s_axi_bresp``
     - out
     - 2
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     - ``2'b00`` OKAY, ``2'b10`` SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     -
   * - ``s_axi_bready``
     - in
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     -
   * - ``s_axi_araddr``
     - in
     - 8
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     - Read byte address
   * - ``s_axi_arvalid``
     - in
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     -
   * - ``s_axi_arready``
     - out
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     -
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     -
   * - ``s_axi_rresp``
     - out
     - 2
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     - ``2'b00`` OKAY, ``2'b10`` SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - 65 fF
     -
   * - ``s_axi_rready``
     - in
     - 1
     - clk_cfg_out
     - north
     - 7.2
     - ``sg13g2_buf_4``
     -

The sector link pins are placed in sector order along the west edge, sectors 0
to 7 in the north half and 8 to 15 in the south half, with ``clk_core`` at
mid-height. The event pins sit at the east end of the middle band.

The AXI port is sampled and driven on the rising edges of clk_cfg, which the
master sees as ``clk_cfg_out``. The reset ports are asynchronous. They are
released inside the block through synchronisers, so they carry no cycle budget.

Forwarded clock
---------------

The block forwards clk_cfg from the output of the cfg clock gate to the north
edge through the port's buffer and a chain of repeaters. The clock tree does
not balance this branch against the cfg registers, so the forwarded edge
reaches the pin later than clk_cfg reaches the registers that drive and sample
the AXI port. The constraints create ``clk_cfg_out`` as a clock generated on
the port from clk_cfg, and every AXI budget counts from its rising edge at the
pin. The chip must carry ``clk_cfg_out`` and the AXI signals to the master
over routes of equal delay, so that the budgets also hold at the master's pins.

The skew is the rising edge at the pin less the mean arrival of clk_cfg at the
162 cfg registers. Each arrival is taken midway between early and late, with
the derates of 0.95 and 1.05 and the output loads below.

.. list-table:: Forwarded clock (ns)
   :header-rows: 1
   :widths: 16 16 18 32 18

   * - Corner
     - RC
     - ``clk_cfg_out`` at the pin
     - cfg registers, mean (range)
     - Skew
   * - slow
     - max (x1.12)
     - 3.062
     - 1.763 (1.742 to 1.778)
     - 1.299
   * - typical
     - nominal
     - 1.903
     - 1.126 (1.113 to 1.135)
     - 0.778
   * - fast
     - min (x0.88)
     - 1.246
     - 0.764 (0.756 to 0.771)
     - 0.482

The figures come from ``flow/forwarded_clock.tcl``, run once for each corner
(``CORNER=slow``, ``typical`` and ``fast``) on the routed base of commit
ee8242f, whose routed stages give the vias their resistance, with the script's
own extraction. On the routed base of commit c5697a4, with the SPEF files that
``signoff run signoff/budgie_cp.toml --only slack,clocks`` extracted, the skew
was 1.272, 0.753 and 0.458 ns, and with the script's own extraction 1.237, 0.725
and 0.436 ns. On that of commit c88ea57 it was 1.236, 0.732 and 0.448 ns.

Because the budgets count from the pin, the skew is part of every AXI path
that the layout repairs and sign-off times. A later edge lets the AXI outputs
change at the pin before the edge that should still sample their old value,
so the outputs need hold delay of about the skew, and an earlier one would
take the same from input hold. Setup keeps more than 4 ns in either direction.
The bound that the design keeps is therefore the port budgets themselves,
counted from the pin at each corner: 7.2 ns for setup and 0 ns for hold on
inputs and outputs. The routed base of commit c5697a4, laid out while the
budgets counted from the registers' mean, missed output hold on six AXI outputs
at each corner, by up to 0.524 ns at the slow corner (``s_axi_arready``). The
layout of commit ee8242f was repaired against the budgets from the pin, and
sign-off finds output hold met at every corner (worst hold of the block +0.077
ns at the fast corner).

Output loads
------------

Every output drives a receiver in a neighbouring block of the chip. We take
that receiver as an ``sg13g2_buf_4`` (3.5 fF at the slow corner) at most 300 um
of Metal3 and Metal4 from our pin, across the channel between the blocks.
At 0.2 fF/um with maximum RC, this gives 60 fF of wire and 65 fF in all.
``clk_cfg_out`` drives the clock root of the master, taken as an
``sg13g2_buf_16`` (16 fF), over the same distance. Setup is timed with the far
receiver. Hold is timed with a receiver beside the pin, because a short route
makes the output faster, and its 10 fF are the load that sign-off's port
limits give every output.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Interface
     - Receiver
     - Setup load (fF)
     - Hold load (fF)
   * - ``sl_ready``
     - Sector link logic, west of the block
     - 65
     - 10
   * - ``ev_valid``, ``ev_data``
     - Event builder, east of the block
     - 65
     - 10
   * - AXI outputs
     - AXI master, north of the block
     - 65
     - 10
   * - ``clk_cfg_out``
     - Clock root of the AXI master
     - 80
     - 20
   * - ``scan_out``
     - Scan ports of the chip, south of the block
     - 65
     - 10

The loads are the same in shift mode.

Shift mode
----------

In shift mode ``test_mode`` and ``scan_en`` are held at 1 and clk_shift (40.0
ns) runs on the ``clk_core`` port. The scan ports are timed against clk_shift,
with 29.76 ns left inside the block. The tester does not use ``clk_cfg_out``,
so the AXI ports count from the cfg registers' mean clock in this mode.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Budget (ns)
     - Note
   * - ``scan_in[15:0]``
     - 10.0 in
     -
   * - ``scan_en``
     - 10.0 in
     - Held at 1 while shifting
   * - ``scan_out[15:0]``
     - 10.0 out
     -
   * - ``test_mode``
     - static
     - Held at 1
   * - ``rst_core_n``, ``rst_cfg_n``
     - static
     - Held high, because the synchronisers are bypassed
   * - Other inputs
     - none
     - Ignored, since all flops take their scan input
   * - Other outputs
     - none
     - Toggle while shifting and must be ignored

Pin map
=======

Each interface is placed in one row of pins in bit order, on one layer and
pitch per edge. Rows run from north to south on the west and east edges and
from west to east on the north and south edges, with the lowest bit first.
Every pin is 0.2 um wide and reaches 0.72 um in from the die edge, centred on
a routing track. The Metal3 tracks lie every 0.42 um in y and the Metal4
tracks every 0.48 um in x, both from the die origin. Coordinates are pin
centres in um from the lower left corner of the 2196.0 x 3069.36 um die. The
final revision has the same pins as the base.

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 8 7 17 17

   * - Interface
     - Ports in order
     - Edge
     - Layer
     - Pitch (um)
     - First pin
     - Last pin
   * - Sector links
     - For each sector s from 0 to 15: ``sl_valid[s]``, ``sl_ready[s]``,
       ``sl_data[60s]`` to ``sl_data[60s+59]``
     - west
     - Metal3
     - 2.52
     - ``sl_valid[0]`` (0.36, 3040.80)
     - ``sl_data[959]`` (0.36, 28.56)
   * - Core clock
     - ``clk_core``
     - west
     - Metal3
     -
     - ``clk_core`` (0.36, 1534.68)
     -
   * - Event port
     - ``ev_valid``, ``ev_data[0]`` to ``ev_data[127]``
     - east
     - Metal3
     - 2.52
     - ``ev_valid`` (2195.64, 1695.96)
     - ``ev_data[127]`` (2195.64, 1373.40)
   * - AXI4-Lite
     - ``clk_cfg_out``, then the AW, W, B, AR and R channels
     - north
     - Metal4
     - 1.92
     - ``clk_cfg_out`` (1977.60, 3069.00)
     - ``s_axi_rready`` (2165.76, 3069.00)
   * - Scan, test and resets
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
       ``scan_out[15]``, then ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``rst_cfg_n``
     - south
     - Metal4
     - 1.92
     - ``scan_in[0]`` (2098.56, 0.36)
     - ``rst_cfg_n`` (2165.76, 0.36)

Each sector's row is centred in the span of its skid buffer's fence, so a
sector's pins lie beside the cells that take them. ``clk_core`` sits on the
centre line of the core, in the 40 um gap between sectors 7 and 8. The event
row is centred on the middle band (y 1124.72 to 1944.64 um) and keeps at
least 20 um from its ends. The north and south rows lie over the east column
and end 20 um short of the core's east edge, which keeps them clear of the
corner and at the same place in both revisions.

.. list-table:: Sector rows (y in um)
   :header-rows: 1
   :widths: 16 36 24 24

   * - Sector
     - Fence span
     - ``sl_valid[s]``
     - ``sl_data[60s+59]``
   * - 0
     - 2870.10 to 3058.02
     - 3040.80
     - 2887.08
   * - 1
     - 2682.18 to 2870.10
     - 2853.06
     - 2699.34
   * - 2
     - 2494.27 to 2682.18
     - 2664.90
     - 2511.18
   * - 3
     - 2306.35 to 2494.27
     - 2477.16
     - 2323.44
   * - 4
     - 2118.43 to 2306.35
     - 2289.42
     - 2135.70
   * - 5
     - 1930.52 to 2118.43
     - 2101.26
     - 1947.54
   * - 6
     - 1742.60 to 1930.52
     - 1913.52
     - 1759.80
   * - 7
     - 1554.68 to 1742.60
     - 1725.36
     - 1571.64
   * - 8
     - 1326.76 to 1514.68
     - 1497.72
     - 1344.00
   * - 9
     - 1138.85 to 1326.76
     - 1309.56
     - 1155.84
   * - 10
     - 950.93 to 1138.85
     - 1121.82
     - 968.10
   * - 11
     - 763.01 to 950.93
     - 933.66
     - 779.94
   * - 12
     - 575.09 to 763.01
     - 745.92
     - 592.20
   * - 13
     - 387.18 to 575.09
     - 558.18
     - 404.46
   * - 14
     - 199.26 to 387.18
     - 370.02
     - 216.30
   * - 15
     - 11.34 to 199.26
     - 182.28
     - 28.56

.. list-table:: North row by channel (x in um)
   :header-rows: 1
   :widths: 12 52 18 18

   * - Channel
     - Ports in order
     - First
     - Last
   * - AW
     - ``s_axi_awaddr[0]`` to ``[7]``, ``s_axi_awvalid``, ``s_axi_awready``
     - 1979.52
     - 1996.80
   * - W
     - ``s_axi_wdata[0]`` to ``[31]``, ``s_axi_wstrb[0]`` to ``[3]``,
       ``s_axi_wvalid``, ``s_axi_wready``
     - 1998.72
     - 2069.76
   * - B
     - ``s_axi_bresp[0]`` to ``[1]``, ``s_axi_bvalid``, ``s_axi_bready``
     - 2071.68
     - 2077.44
   * - AR
     - ``s_axi_araddr[0]`` to ``[7]``, ``s_axi_arvalid``, ``s_axi_arready``
     - 2079.36
     - 2096.64
   * - R
     - ``s_axi_rdata[0]`` to ``[31]``, ``s_axi_rresp[0]`` to ``[1]``,
       ``s_axi_rvalid``, ``s_axi_rready``
     - 2098.56
     - 2165.76

The figures come from the base floorplan of commit b30199a with the pin
script as it stands here, built by the floorplan stage (``make floorplan``)
and read back by ``make pin-map`` with ``LAYOUT_DEF`` set to the floorplan's
DEF. The final revision's floorplan, built the same way, has the same pins.

Data formats
============

A single has 60 bits. Its key is the 34-bit timestamp in 15.625 ps bins, which
wraps after 268.4 ms. Keys are compared modulo 2^34, and key a is before key b
when (b - a) mod 2^34 lies in [1, 2^33).

.. list-table:: Single
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [59:35]
     - coarse time
     - clk_core cycles (8 ns), 25 bits
   * - [34:26]
     - fine time
     - 15.625 ps bins, 9 bits
   * - [25:16]
     - energy
     - 10 bits, compared with the ENERGY bounds
   * - [15:5]
     - crystal
     - 11 bits, passed through
   * - [4:0]
     - module
     - 0 to 31, position on the detector ring

.. list-table:: Event
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [59:0]
     - first single
     - The member with the lower module number. With equal modules, the one
       with the earlier key, and with equal keys the one that entered the
       window first.
   * - [119:60]
     - second single
     - The other member
   * - [126:120]
     - TOF
     - Signed, see below
   * - [127]
     - delayed
     - 0 in the base revision. In the final revision 1 for an event of the
       delayed window.

TOF is the key of the second single less the key of the first, taken as a
signed fine-bin difference, shifted right arithmetically by TOF_SHIFT and
saturated to [-64, +63].

A delayed event carries both singles with their raw 60 bits. For the TOF and
for the order of equal modules, the key of the delayed member is taken as its
key plus the DELAY_OFFSET that applied when the prompt single entered the
window. With equal modules and equal keys the prompt single is first.

Sector links
============

A single moves on a clk_core edge where both ``sl_valid[k]`` and
``sl_ready[k]`` are high. ``sl_data`` is ignored in other cycles, and the block
makes no assumption about ``sl_valid`` between transfers. Each transfer is
counted in SINGLES_IN.

``sl_ready[k]`` is a register output. It is high only while the block is in the
RUNNING state and the skid buffer of link k has room for another single after
the current cycle. It is low in all other states and during a core reset.

Singles of a link need not arrive in time order. A single is sorted correctly
when at most 2,047 tokens with later keys entered its lane ahead of it since
the lanes last initialised. Each lane takes one token each 16 ns, so a single
that arrives up to 32.75 us after the time in its key is always sorted.
Singles with equal keys in one lane leave it in any order. A single that
arrives too late is dropped and counted in LATE_LANE0 (links 0 to 7) or
LATE_LANE1 (links 8 to 15). With ``LANES = 1`` all links feed lane 0 and
LATE_LANE0. A single is late too when its coarse key, at the time it reaches
its lane, lies more than 256 cycles ahead of the time base or more than
2^23 + 16,384 cycles (67.2 ms) behind it, modulo the 2^25-cycle wrap. A single
that the rule above sorts is dropped by these bounds in two cases only: in a
lane that has been taking singles nearly 2^23 cycles old, such as those of a
link that repeats one old single, and in the other lane, whose links wait at
the merge behind such a lane for as long. A single that its link holds while
the block is stopped is dropped too if it is more than 2^23 + 16,384 cycles
old when run is set, whatever the rule says. The guarantee of 32.75 us
holds while no single is keyed ahead of the time base. Singles keyed up to 256
cycles ahead (a TIME_BASE load up to 2 us behind the scanner's time) are
sorted, and shorten it by as much.

The block accepts up to one single per cycle in total (125 Mcps). With
``LANES = 1`` it accepts one single every second cycle.

When one half's singles reach the block later after their key time than the
other half's, the earlier half's links wait about the difference.

Event port
==========

An event is valid in each cycle where ``ev_valid`` is high, one event per
cycle, with no handshake. ``ev_data`` has no meaning while ``ev_valid`` is low.

An event is on the port at most 6 cycles after the cycle in which the single or
time tick that closed its later member was at the window input. A prompt
event that cannot make this is dropped and counted in EVENT_DROPS. At most
three prompt events wait for the port. The others are dropped at their close
and their entries freed, so a new single always finds an entry that is free or
holds no decided event. When several prompt events wait, they leave in the
order of their close, and events of one close leave in the key order of their
later member, with equal keys in the order in which they entered the window.

In the final revision the later member of a delayed event is its prompt
single. Prompt events keep the port cycles and order that they have in the
base revision. A delayed event leaves only in a cycle that no prompt event
takes, 4 to 6 cycles after its close. Delayed events leave oldest close first
and then in the same key order of their prompt member, so a delayed event can
leave after a prompt event of a later close. A delayed event is dropped and counted
in DELAYED_DROPS at its close when three delayed events are already ahead of
it, and otherwise when its last port cycle has been taken by other events. A
delayed event counts as ahead until the cycle in which it leaves or is dropped,
and it is dropped in its last port cycle.

The events leave in time order, about 2,047 lane slots (32.75 us) plus the
marker lag after their singles arrived. This figure is informative. Only the
6-cycle bound from the close is kept exactly.

AXI4-Lite slave
===============

* One transaction of each kind is handled at a time.
* A write is accepted when ``awvalid`` and ``wvalid`` are both high and no
  write response is pending. ``awready`` and ``wready`` are then high together
  for one clk_cfg cycle. ``bvalid`` follows within 3 clk_cfg cycles and stays
  high until ``bready``.
* A read is accepted when ``arvalid`` is high and no read response is pending.
  ``arready`` is then high for one clk_cfg cycle. ``rvalid`` follows within 3
  clk_cfg cycles and stays high until ``rready``. A read accepted in the same
  cycle as a write waits for that write, because it must return the written
  value, and ``rvalid`` then follows within 4 clk_cfg cycles.
* Accesses are performed in the order in which they are accepted, a write
  before a read accepted with it.
* A write with ``wstrb`` other than ``4'hF`` completes with SLVERR and has no
  effect.
* An access to an unmapped address completes with SLVERR and has no effect,
  and a read returns 0.
* Address bits [1:0] are ignored.
* ``rdata`` is 0 whenever ``rresp`` is SLVERR.

Registers
=========

All registers are 32 bits wide. Bits not listed read 0, and writes to them are
ignored. Writes to read-only registers and fields complete with OKAY and have
no effect, except for the counters, where a write clears.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 12 44

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - cfg
     - RO
     - see text
     - [31:16] ``16'hBC01``, [15:8] revision (0 base, 1 final), [7:0] LANES
   * - 0x04
     - CTRL
     - core
     - RW
     - 0
     - See the CTRL table
   * - 0x08
     - TIME_BASE
     - core
     - RW
     - 0
     - [24:0] time base in clk_core cycles. A write loads it and sets
       time_valid. A read returns the current value.
   * - 0x0C
     - LAG
     - core
     - RW
     - 32
     - [6:0] marker lag in clk_core cycles
   * - 0x10
     - WINDOW
     - cfg
     - RW
     - 256
     - [11:0] coincidence window W in fine bins (256 is 4 ns)
   * - 0x14
     - ENERGY
     - cfg
     - RW
     - 0x03FF0000
     - [9:0] low bound, [25:16] high bound. A single is accepted when
       low <= energy <= high.
   * - 0x18
     - SEPARATION
     - cfg
     - RW
     - 8
     - [4:0] minimum ring separation S of the two modules. Values above 16
       allow no pair.
   * - 0x1C
     - TOF_SHIFT
     - cfg
     - RW
     - 4
     - [3:0] arithmetic right shift of the TOF difference
   * - 0x20
     - DELAY_OFFSET
     - cfg
     - RW
     - 3200
     - In the final revision, [12:0] is the delayed-window offset in fine
       bins, at most 6400 (100 ns). A read returns the value written, and
       larger values act as 6400. In the base revision the register reads 0,
       and a write completes with OKAY and is ignored.
   * - 0x40 to 0x68
     - counters
     - core
     - RO, write clears
     - 0
     - See the counter table

The ID register reads ``0xBC010002`` in the base revision with ``LANES = 2``,
``0xBC010001`` with ``LANES = 1`` and ``0xBC010102`` in the final revision.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - run
     - RW
     - Set to run the lanes, clear to pause them
   * - 1
     - time_valid
     - RO
     - The time base has been loaded since the last core reset
   * - 2
     - lanes_ready
     - RO
     - The lanes are initialised and running
   * - 3
     - initialising
     - RO
     - The block is flushing or initialising the lanes

Counters
--------

Each counter is 32 bits wide and saturates at all ones. A write of any data to
the offset of a counter clears it. A read returns the value the counter held in one
clk_core cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Offset
     - Counter
     - Counts
   * - 0x40
     - SINGLES_IN
     - Singles accepted at the ``sl_`` ports, all 16 links, up to 16 per cycle
   * - 0x44
     - LATE_LANE0
     - Singles of lane 0 dropped as late, at entry or at the heap output
   * - 0x48
     - LATE_LANE1
     - The same for lane 1. Reads 0 with ``LANES = 1``.
   * - 0x4C
     - ENERGY_REJECT
     - Singles outside the energy bounds
   * - 0x50
     - WINDOW_OVERFLOW
     - Prompt window entries evicted before their decision (and, in the final
       revision, singles pushed out of the full delay buffer)
   * - 0x54
     - MULTIPLES
     - Singles that had two or more partners, each counted once
   * - 0x58
     - EVENTS
     - Prompt events sent
   * - 0x5C
     - EVENT_DROPS
     - Prompt events dropped because they could not leave within 6 cycles of
       their close
   * - 0x60
     - FLUSHED
     - Singles dropped by a flush (a TIME_BASE write), wherever they were
       held
   * - 0x64
     - DELAYED_EVENTS
     - Delayed events sent (final revision). Reads 0 in the base revision.
   * - 0x68
     - DELAYED_DROPS
     - Delayed events dropped (final revision). Reads 0 in the base revision.

After the links have stopped and markers have drained the lanes and closed the
window, each single counted in SINGLES_IN has either reached the window or
been counted once in LATE_LANE0, LATE_LANE1 or FLUSHED.

Run control
===========

After a core reset the block is stopped, ``sl_ready`` is low and the lanes need
initialising. Software starts it as follows:

#. Write TIME_BASE with the scanner's coarse time. time_valid becomes 1.
#. Write CTRL with run set. The lanes initialise for 512 cycles after the
   TIME_BASE write (initialising is 1), and the block runs once they are
   initialised and run is set (lanes_ready is 1).
#. ``sl_ready`` rises. With run set and no INIT in progress, it rises 531
   cycles after the clk_core edge on which the core performs the TIME_BASE
   write. The lanes emit nothing for their first 2,047 slots
   (4,094 cycles), after which events appear.

Clearing run pauses the block. ``sl_ready`` falls, the lanes take the singles
still held in the skid buffers and then stop, and the heaps, FIFOs and window
keep their contents. Tokens already in the merge FIFOs go on as far as the
merge rules allow. Setting run again resumes at once without a new
initialisation, after a pause of any length. Once a lane's floor lies 2^23
cycles (67.1 ms) behind the time base while the block is paused, the lanes
refresh. The floor is the lane's last emitted key or, until the lane has
emitted a key since its last initialisation, the older of the time base at the
end of that initialisation and the oldest key, of a single or a marker, that
has entered the lane since. A single more than 2^23 cycles old that a lane
takes before its first emitted key therefore starts a refresh as soon as the
block stops. A refresh runs slots that carry markers keyed from the time base, with
``sl_ready`` low, until every lane's floor is less than 2^23 cycles behind. It
lasts up to 2,048 slots (33 us) with one lane and up to about 4,096 slots
(66 us) with two. What the lanes hold leaves in key order, each token by about
2^23 cycles after its key time, so events of singles held at a pause reach the
port while the block is stopped. Singles that the links hold through a pause
begun before the lanes' first emitted key, or while run is clear after a
TIME_BASE write, are sorted if run is set before the first refresh and they
are then no more than 2^23 + 16,384 cycles old.

A TIME_BASE write in any state flushes the block. Skid buffers, heaps, merge
FIFOs and window are emptied, the singles they held are added to FLUSHED, and
the last emitted keys and the window time become invalid. In the final
revision the flush also empties the delay buffer and the delayed window,
including delayed events that have not reached the port register, and makes
the delayed window's time invalid, so no pair joins singles from before and
after the flush. None of these are counted in FLUSHED or DELAYED_DROPS,
because their singles are already accounted for on the prompt path. The lanes
then initialise again, and the block runs if run is set.

Resets
======

Each reset port acts on its own domain. The core domain contains CTRL,
TIME_BASE, LAG, the counters and the whole data path. The cfg domain contains
the AXI slave and the settings WINDOW, ENERGY, SEPARATION, TOF_SHIFT and
DELAY_OFFSET. No port accepts a transfer while the logic behind it is in
reset.

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_core_n`` low alone
     - ``rst_cfg_n`` low alone
     - Both low
   * - ``sl_ready``
     - Low. Stays low after the reset until the block runs again.
     - Unchanged, traffic goes on
     - Low, as for a core reset
   * - ``sl_valid``, ``sl_data``
     - Ignored
     - Used as usual
     - Ignored
   * - ``ev_valid``
     - Low. Events in flight are lost.
     - Unchanged, events go on
     - Low
   * - ``clk_cfg_out``
     - Runs
     - Runs
     - Stops low while both ports are low
   * - AXI ready and valid outputs
     - Work. Core registers answer SLVERR and are not changed, cfg registers
       work as usual.
     - All low. A transaction in progress is abandoned without a response.
     - All low

When both ports are low together and ``rst_core_n`` rises first, the core
stays in reset until the cfg domain has left reset, so ``sl_ready`` and
``ev_valid`` stay low while ``rst_cfg_n`` is low.

.. list-table:: Registers after a reset
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - Core reset
     - Cfg reset
   * - ID
     - Constant
     - Constant
   * - CTRL, TIME_BASE, LAG
     - Reset values. The time base counts on from 0 but is not valid.
     - Unchanged
   * - Counters
     - 0
     - Unchanged
   * - WINDOW, ENERGY, SEPARATION, TOF_SHIFT, DELAY_OFFSET
     - Unchanged
     - Reset values
   * - Data path (skid buffers, lanes, merge, window, event port)
     - Emptied without counts, lanes need initialising
     - Unchanged. Singles from then on are judged with the reset settings,
       except that delayed decisions within the interval of a write while
       running may mix the old and reset settings (see Requests that meet).

A reset of one domain alone reaches its logic on the first edge of the
domain's clock after the port falls, and the ports of that domain are low from
the moment the port falls. The core logic leaves reset on the third clk_core
edge after ``rst_core_n`` rises, and the cfg logic on the third clk_cfg edge
after ``rst_cfg_n`` rises (two synchroniser stages and a release flop). After a reset in
which both ports were low together, the first clk_cfg edge comes on the fourth
clk_core edge after either port rises, and the core stays in reset until the
cfg domain has left reset. An AXI request that was in flight when both resets
fell therefore never acts on the core.

Requests that meet
==================

The first cycle after a reset is the one that starts on the first clock edge at
which the reset port is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write of one register accepted in the same clk_cfg cycle
     - The write takes effect first and the read returns the new value. For a
       counter that is 0 plus any increments after the clear. For TIME_BASE it
       is the written value advanced by the cycles between load and read, at
       most 8.
   * - AXI read and write of different registers in the same clk_cfg cycle
     - Both are performed, the write first.
   * - Counter increment and software clear in the same clk_core cycle
     - The clear wins and that increment is lost.
   * - Several increments of one counter in one cycle (SINGLES_IN, LATE_LANE
       from entry and output, MULTIPLES, EVENT_DROPS, FLUSHED, and in the final
       revision WINDOW_OVERFLOW from the prompt window and the delay buffer,
       and DELAYED_DROPS)
     - All are added, saturating at all ones.
   * - TIME_BASE write while running
     - FLUSH starts on the clk_core edge on which the core performs the write.
       ``sl_ready`` is a register output, so it falls one cycle after that
       edge. A single transferred on that edge or in that cycle is flushed and
       counted. Prompt events whose members are still in the window are not
       sent and their singles count in FLUSHED. Queued delayed events are
       discarded without a count (see Run control). An event already in the
       port register is sent.
   * - TIME_BASE write during FLUSH or INIT
     - During FLUSH the flush starts again and is followed by a full
       initialisation. A write during INIT lets that INIT finish, then the
       flush and a full INIT follow, so ``sl_ready`` rises up to 512 cycles
       later than after a single load.
   * - run cleared during INIT
     - INIT completes and the block stops with the lanes initialised.
   * - WINDOW, ENERGY, SEPARATION, TOF_SHIFT or DELAY_OFFSET written while
       running
     - The new value applies to every comparison from the next clk_core cycle
       on. Prompt pairs whose members straddle the change may be decided with
       either value (order free). A single held for the delayed window leaves
       the delay buffer once the newest key passes it by more than the
       DELAY_OFFSET plus WINDOW in force then. The interval of the change is
       the larger of the old and new hold times (DELAY_OFFSET plus WINDOW)
       plus the larger WINDOW, counted from the first key seen under the new
       value. Delayed decisions about prompt singles whose keys lie within
       this interval may mix the two values (order free), and later ones
       follow the new value.
   * - LAG written while running
     - Markers use the new lag at once. Markers that fall before the last
       emitted key of their lane are dropped without a count. Singles within
       the disorder capacity are not affected.
   * - AXI access during a core reset
     - Core registers answer SLVERR with no effect. Cfg registers work.
   * - AXI access during a cfg reset
     - Not accepted. The ready outputs stay low.
   * - Core reset asserted while a core-register access is in progress
     - The access completes with OKAY or SLVERR (order free), and any effect
       is undone by the reset.
   * - Cfg reset asserted after a write was accepted
     - A write to a core register takes effect. A write to a cfg register is
       overridden by the reset values. The response is lost.
   * - AXI access presented in the first clk_cfg cycle after a core reset
     - Performed normally. The core leaves reset on the clk_cfg edge that
       accepts the access, before the request reaches it.
   * - AXI access presented in the first clk_cfg cycle after a cfg reset
     - The ready outputs stay low until the cfg domain has left reset, then
       the access is accepted and performed normally.
   * - AXI access presented in the first clk_cfg cycle after a common reset
     - Accepted once the cfg domain has left reset. The core leaves reset two
       clk_core cycles later, before the request reaches it, so the access is
       performed normally.
   * - Link transfer offered in the first cycle after a core or common reset
     - Not accepted. ``sl_ready`` stays low until TIME_BASE is loaded, run is
       set and the lanes have initialised.
   * - Link transfer offered in the first cycle after a cfg reset
     - Accepted as usual. Links are not affected.
   * - Singles with equal keys at both merge heads
     - Lane 0 goes first.
   * - Several events close in one cycle
     - They leave oldest close first, then in key order of the later member,
       one per cycle. Those that cannot leave within 6 cycles are dropped.
   * - Prompt and delayed event ready in the same cycle (final revision)
     - The prompt event takes the cycle, and the delayed event waits or is
       dropped as Event port states.
