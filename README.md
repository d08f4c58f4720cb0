# Budgie-CP

Budgie-CP is the coincidence sorter of a time-of-flight PET coincidence processor. Sixteen sector
links deliver 60-bit singles (34-bit timestamp at 15.625 ps, energy, crystal, module). Two
pipelined heap lanes of 2,047 entries sort them by time, a merge joins the lanes, and a 16-entry
coincidence window sends every single-partner pair east as a 128-bit event. The block is one flat
level, `budgie_cp`, on IHP SG13G2 at 125 MHz with 24 single-port SRAMs, and has an AXI4-Lite
register port on a forwarded 62.5 MHz clock. The final revision adds a delayed-coincidence window
for randoms estimation in the same outline and pins.

![Placed layout](runs/layout.png)

**Status: not signed off.** The design has been synthesised, placed, given a clock tree and
globally routed at full size. Global routing still overflows (1,717 gcell edges) and setup misses
by 0.062 ns on SRAM address paths, so detailed routing, GDS and a whole sign-off run are still to
come. The RTL is not frozen. Open items are listed in `signoff/pending`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% derates and 240 ps setup uncertainty,
from the runs named; `runs/` has the records.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup | 125 MHz (8.0 ns), WNS >= 0 | -0.062 ns, TNS -0.06 ns after clock tree and global route (bank-to-bank SRAM address paths); placed with ideal clocks -0.672 ns on reset recovery, heap stages at -0.039 ns or better | `make global-route`, commit e55ed9b |
| clk_core hold | >= 0 at slow and fast, 50 ps uncertainty | +0.111 ns at slow after global route; fast corner not yet timed | `make global-route`, commit e55ed9b |
| clk_cfg, scan shift | 62.5 MHz generated, 25 MHz shift | both modes constrained; early sign-off of the placed DEF passes sdc, constrained and exceptions | `signoff run --early`, commit e55ed9b |
| port budgets | sl_ 3.2 ns, ev_ 4.0 ns, s_axi_ 7.2 ns | constrained from the mean clock arrival; not reported on their own yet | `make global-route`, commit e55ed9b |
| throughput | 1,000 singles per kcycle | 1,000 | bench `workload`, commit 715194b |
| window close to event | <= 6 cycles | 4 cycles; later events dropped and counted; RTL assertion | bench `window_cases`, `event_queue`, commit 715194b |
| outline | <= 7 mm2, aspect about 1.4 | die 2196.0 x 3069.4 um (6.74 mm2), core aspect 1.40 | trial synthesis, `runs/outline.rst` |
| utilization | final 64%, base about 59% | final 64.0%, base 49.6% (the final revision adds 28.9%, not 8%) | trial synthesis, `runs/outline.rst` |
| size | about 100,000 placed cells, 24 SRAMs | 144,260 placed cells (117,159 synthesised), 24 SRAMs | `make place`, commit e55ed9b |
| routing layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held by the floorplan check | `make check-floorplan`, commit e55ed9b |
| routing | no overflow, no DRC | 1,717 gcell edges over capacity (8,159 before the SRAM clock and channel changes); detailed routing not started | `make global-route`, commit e55ed9b |
| static IR drop | <= 3% per rail | not measured yet | |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | `signoff run --only bench,mutants`, commit 715194b |
| sign-off | SIGNOFF PASS | no whole run yet (no routed database) | |

The sizing parameter `LANES` is 2. The block is then about 44% above the planned 100,000 placed
cells (117,159 synthesised, 144,260 placed). One lane would come nearer in count, but it halves
the throughput to 500 singles per kcycle, below the 1,000 that the specification asks for, and
leaves 12 of the 24 SRAMs, so the design keeps two lanes. `LANES = 1` passes the unit benches but
has not been synthesised.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model tests, the unit benches, the top-level testbench and the four-state reset check in the simulator |
| `make synth` ... `make global-route` | the flow at full size, stage by stage, under `build/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equivalence` | proves the netlist of the last flow stage (global route) equal to the RTL |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `signoff run signoff/budgie_cp.toml` | sign-off, the project's required tool |

`make test` is the test command that CI runs. `build/` should be a link to a folder under
`/var/cache`, so that results outlive the work tree.

The tools that the flow runs, their versions and which step each one takes are described in
`tools/README.rst`. Sign-off is the installed `signoff` command, configured in
`signoff/budgie_cp.toml` with the locked limits in `signoff/budgie_cp.limits.toml`; only a
`SIGNOFF PASS` from it counts as signed off.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches (`tests/unit`) and model tests (`tests/model`) |
| `model/` | the Python reference model, the merge sizing study and the Murphi models |
| `constraints/` | SDC for the function and scan-shift modes |
| `flow/` | floorplan, scan, power grid, placement and later layout stages |
| `tools/` | tool commands, the synthesis script and notes on the tools |
| `eco/final/` | the final revision as a patch on the base RTL |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | records of the runs that decided something |
