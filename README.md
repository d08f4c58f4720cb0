# Budgie-CP

Budgie-CP is the coincidence sorter of a time-of-flight PET coincidence processor. Sixteen sector
links deliver 60-bit singles (34-bit timestamp at 15.625 ps, energy, crystal, module). Two
pipelined heap lanes of 2,047 entries sort them by time, a merge joins the lanes, and a 16-entry
coincidence window sends every single-partner pair east as a 128-bit event. The block is one flat
level, `budgie_cp`, on IHP SG13G2 at 125 MHz with 24 single-port SRAMs, and has an AXI4-Lite
register port on a forwarded 62.5 MHz clock. The final revision adds a delayed-coincidence window
for randoms estimation in the same outline and pins.

![Routed base layout](runs/layout.png)

**Status: not signed off.** Both revisions have been taken to a routed database and GDS at full
size, and sign-off has run whole on each. The base routes clean (no router, DRC, LVS or antenna
violation, static IR drop within 3%) but misses setup at the slow corner by 1.908 ns (sign-off of
commit 1beb2c9), because
detailed routing detours about 1,500 nets along the channels between the SRAM rows. The final
revision does not fit its floorplan: its detailed routing stopped with shorts and opens, setup
misses by 6.736 ns (same run), and the top-level bench does not yet check its delayed window. Every open item is
listed in `signoff/pending` with its figure; `runs/first-pass.rst` records the pass.

## RTL freeze

The base RTL is frozen as of this README's commit, with the outline that the trial synthesis of
both revisions gave (`runs/outline.rst`, trial synthesis of the final revision at 64.0%):

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 2196.0 | 3069.36 | 6,740,315 (`die_area_um2`) |
| core | 2175.84 | 3046.68 | 6,629,088 |

The core's aspect is 1.40, and the pins are those of `flow/pins.tcl`. From now on an RTL change
needs a reason from a report, a review or a failing test, and the final revision changes the RTL
only through `eco/final/`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% derates and 240 ps setup uncertainty,
from the runs named; `runs/` has the records.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup | 125 MHz (8.0 ns), WNS >= 0 | base -1.908 ns at slow with maximum RC (370 endpoints), met at typical and fast; the flow reads -1.625 ns; final revision -6.736 ns | `make finish`, commit 53af247; `signoff run`, commit 1beb2c9 |
| hold | >= 0 at slow and fast, 50 ps uncertainty | base met in both modes at every corner (worst +0.036 ns at fast); final revision -0.805 ns | as above |
| clk_cfg, scan shift | 62.5 MHz generated, 25 MHz shift | both modes timed by sign-off at slow, typical and fast | `signoff run`, commit 1beb2c9 |
| port budgets | sl_ 3.2 ns, ev_ 4.0 ns, s_axi_ 7.2 ns | constrained from the mean clock arrival; sign-off's sdc and constrained checks pass | `signoff run`, commit 1beb2c9 |
| throughput | 1,000 singles per kcycle | 1,000 | bench `workload`, `signoff run`, commit 1beb2c9 |
| window close to event | <= 6 cycles | at most 6 in every run, 5 in the workload run (bench bound, RTL assertion) | `make bench`, commit ccefec3 |
| outline | <= 7 mm2, aspect about 1.4 | die 2196.0 x 3069.36 um (6.74 mm2), core aspect 1.40 | trial synthesis, `runs/outline.rst` (commit 0157009); `signoff run` (die_area_um2), commit 1beb2c9 |
| utilization | final 64%, base about 59% | final 64.0%, base 49.6% (the final revision adds 28.9%, not 8%) | `make utilization`, commit 4a0f1c3 |
| size | about 100,000 placed cells, 24 SRAMs | 117,159 synthesised cells, 150,942 placed and routed, 24 SRAMs | `make synth` and `make finish`, commit 53af247; `signoff run` (size), commit 1beb2c9 |
| routing | no overflow, no DRC | base: 21 gcell edges short of free tracks after the SRAM clock reroute, 0 router, DRC, LVS and antenna violations; final revision: 1 open, 270 shorts and 55 spacing violations left | `make finish`, commit 53af247; `signoff run`, commit 1beb2c9 |
| static IR drop | <= 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.35% (4.1 mV), VSS 0.22% (2.6 mV) | `signoff run`, commit 1beb2c9 |
| mutants | 26 of 30, 14 of 20 in control | base 29 of 30, 16 of 20; final revision 25 of 30, 11 of 20 | `signoff run`, commit 1beb2c9 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | `signoff run`, commit 1beb2c9 |
| sign-off | SIGNOFF PASS | base: 26 checks pass, open on slack, electrical and clocks; final revision: 21 pass (frozen outline and pins among them), 9 fail and are listed | `signoff run` of both configurations, commit 1beb2c9 |

The sizing parameter `LANES` is 2. The block is then above the planned 100,000 placed cells
(117,159 synthesised, 150,942 placed and routed with scan, port buffers, the clock tree and repair,
by `make finish` at commit 53af247).
One lane would come nearer in count, but it halves the throughput to 500 singles per kcycle,
below the 1,000 that the specification asks for, and leaves 12 of the 24 SRAMs, so the design
keeps two lanes.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model tests, the unit benches, the top-level testbench and the four-state reset check in the simulator |
| `make synth` ... `make finish` | the flow at full size, stage by stage, under `build/` |
| `make gds` | streams the routed DEF to GDS with the kit's layouts |
| `make REVISION=final finish gds` | the same for the final revision, under `build/final_revision/` |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make scan-shift`, `make scan-shift-broken` | shifts through all 16 chains of the routed netlist; the second must catch two crossed chains |
| `make utilization`, `make pin-map`, `make layout-checks-fail` | the utilization and pin map checks, and their runs on planted bad inputs |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make feed-points` | writes the IR analysis's feed points from the routed grid |
| `make picture` | draws the routed layout |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `signoff run signoff/budgie_cp.toml` | sign-off of the base, the project's required tool |
| `signoff run signoff/budgie_cp_final.toml` | sign-off of the final revision (after `make REVISION=final finish gds`) |

`make test` is the test command that CI runs. `build/` should be a link to a folder under
`/var/cache`, so that results outlive the work tree. The flow runs with 8 threads
(`THREADS`), and a stage repeats exactly at the same count.

The tools that the flow runs, their versions and which step each one takes are described in
`tools/README.rst`. Sign-off is the installed `signoff` command, configured in
`signoff/budgie_cp.toml` and `signoff/budgie_cp_final.toml` with the locked limits in
`signoff/budgie_cp.limits.toml`; only a `SIGNOFF PASS` from it counts as signed off. The scan
shift simulation, the four-state reset check, the utilization and pin map checks and the
window-to-port latency bound are the project's own checks of targets that sign-off does not
measure.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches, model tests, the reset check, the scan shift simulation and the layout checks |
| `model/` | the Python reference model, the merge sizing study and the Murphi models |
| `constraints/` | SDC for the function and scan-shift modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, finish and GDS |
| `tools/` | tool commands, the synthesis script and notes on the tools |
| `eco/final/` | the final revision as a patch on the base RTL |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | records of the runs that decided something |
