# Budgie-CP

Budgie-CP is the coincidence sorter of a time-of-flight PET coincidence processor. Sixteen sector
links deliver 60-bit singles (34-bit timestamp at 15.625 ps, energy, crystal, module). Two
pipelined heap lanes of 2,047 entries sort them by time, a merge joins the lanes, and a 16-entry
coincidence window sends every single-partner pair east as a 128-bit event. The block is one flat
level, `budgie_cp`, on IHP SG13G2 at 125 MHz with 24 single-port SRAMs, and has an AXI4-Lite
register port on a forwarded 62.5 MHz clock. The final revision adds a delayed-coincidence window
for randoms estimation in the same outline and pins.

![Routed final revision of run M6, on the current RTL](runs/layout-final-m6.png)

**Status: neither revision is signed off on the current RTL.** The lane entry's reach (a single
is late when its key is before its lane's last emitted key, or its coarse key lies more than 256
cycles ahead of the time base or more than 2^23 + 16,384 cycles behind it, 2^22 before the lane's
first emitted key, judged on the staged single in its slot) changes the arbiter of both
revisions, so both were laid out again in run M6 (`runs/entry-reach.rst`, commit 76ca204). The
final revision comes within 0.192 ns of setup at sign-off on 28 endpoints, the level 10 banks'
reads into their capture registers, and every other check passes but two that read the project's
lists (`signoff run signoff/budgie_cp_final.toml -j 8` on M6, `runs/entry-reach.rst`). The base
meets global route's timing with no edge over
capacity, but its ECO stage ends at -1.394 ns, since the routing of its largest repair round
left two shorts and the round was undone; the trials on it (run M7 among them) did not close it
either. Each miss is listed in `signoff/pending` with its figure and cause. The base's last
signed-off layout is run M4 (`runs/key-mends.rst`, sign-off at commit 434f226), on the RTL before
the entry reach, and the final revision's is release 1.2 (`runs/release.rst`, commit c135904), on
the RTL before the key mends. `runs/closure.rst` records the closure of both revisions up to
release 1.2, and `doc/integration.rst` is the hand-off note for chip integration, written for the
base of run M4.

## RTL freeze

The base RTL is frozen as of commit e82287b, with the outline that the trial synthesis of both
revisions gave (`runs/outline.rst`, trial synthesis of the final revision at 64.0%):

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 2196.0 | 3069.36 | 6,740,315 (`die_area_um2`) |
| core | 2175.84 | 3046.68 | 6,629,088 |

The core's aspect is 1.40, and the pins are those of `flow/pins.tcl`, which since commit 614384e
places every bus in bit order, the same for both revisions (pin map in the interface
specification). From now on an RTL change
needs a reason from a report, a review or a failing test, and the final revision changes the RTL
only through `eco/final/`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with maximum RC, 5% derates and 240 ps setup
uncertainty unless a row says otherwise. The first table gives the current RTL's layouts of run M6
(`runs/entry-reach.rst`, commit 76ca204, flow at 7 threads): the final revision with its whole
sign-off (`signoff run signoff/budgie_cp_final.toml -j 8`), and the base from the flow alone,
since it was not signed off.

| target | requirement | measured on the current RTL | run |
|---|---|---|---|
| clk_core setup | 125 MHz (8.0 ns), WNS >= 0 | final revision -0.192 ns at slow on 28 endpoints (listed; the flow reads -0.205 ns); base -1.394 ns in the flow (listed) | M6, final sign-off |
| hold | >= 0 at slow and fast | final revision met at every corner (the flow reads -0.008 ns at minimum RC, listed); base -0.033 ns in the flow at minimum RC (listed) | M6, final sign-off |
| electrical limits | slew, capacitance, fanout | final revision 20 of 20; base not judged | M6, final sign-off |
| recovery and removal | >= 0 | final revision met; base -0.10 ns in the flow (listed) | M6 |
| routing | no overflow, no DRC | final revision: 2,375 gcell edges over adjusted capacity at global route (listed), detailed routing clean in about 35 minutes, DRC, LVS and antennas clean; base: no edge over capacity, 0 router violations, DRC and LVS not run | M6 |
| static IR drop | <= 3% per rail | final revision 0.07% on VDD, 0.10% on VSS | M6, final sign-off |
| mutants, coverage | 26 of 30, 14 of 20; 90% | final revision passes both (four survivors, 12, 15, 93 and 94, not analysed) | M6, final sign-off |
| utilization, size | final 64%, base about 59%; about 100,000 cells | base 49.4% (listed), 117,211 synthesised standard cells; final revision 63.5%, within its band of 63 to 65%, 153,761 cells | M6, `make utilization` |
| pins | final revision's pins equal the base's | 21 of the final revision's 29 VSS straps still end 0.41 um short of the base's at the die edges (listed); signal pins equal | M6, `make pin-map` |
| hand-off views | models within 20 ps of the flat block | not written on the current RTL | |
| sign-off | SIGNOFF PASS | final revision: `SIGNOFF FAIL`, 28 checks pass (power 290.6 mW), slack open (listed), electrical failed only on its pending row, since removed, and record on the figures of run M3, which the run did not record anew (listed); base: not run | M6 |

The base of run M4 (`runs/key-mends.rst`), on the RTL before the entry reach, gave `SIGNOFF PASS`
with 29 checks (setup +0.0003 ns, hold +0.045 ns, IR 0.140% at 256.0 mW; `signoff run
signoff/budgie_cp.toml -j 6 --record` at commit 434f226), and 30 with the record check when
rebuilt at commit a6ce890; its hand-off views were within 11.4 ps at slow and 4.1 ps at fast.

The second table is release 1.2 (`runs/release.rst`, commit c135904), on the RTL before the mends,
the base's and the final revision's figures from `signoff run --release`.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup | 125 MHz (8.0 ns), WNS >= 0 | base +0.003 ns at slow, +2.165 ns at typical, +3.022 ns at fast (the flow reads -0.045 ns); final revision +0.019 ns at slow, +2.086 ns at typical, +2.773 ns at fast (the flow reads -0.044 ns) | release run |
| hold | >= 0 at slow and fast, 50 ps uncertainty | base met in both modes at every corner (worst +0.077 ns at fast); final revision met (worst +0.072 ns at fast) | release run |
| recovery | >= 0 | met in both revisions (final revision worst +2.086 ns at slow) | release run |
| clk_cfg, scan shift | 62.5 MHz generated, 25 MHz shift | both modes timed by sign-off at slow, typical and fast; base shift setup +25.9 ns at slow | release run |
| port budgets | sl_ 3.2 ns, ev_ 4.0 ns, s_axi_ 7.2 ns | sl_ and ev_ from the mean clock arrival, s_axi_ from clk_cfg_out at its pin; outputs loaded with 65 fF for setup and 10 fF for hold; sign-off's sdc, constrained and slack checks pass on the ports of both revisions | release run |
| forwarded clock | counted in the AXI budgets | clk_cfg_out leaves 1.299, 0.778 and 0.482 ns after clk_cfg reaches the cfg registers (slow, typical, fast) | `flow/forwarded_clock.tcl` on the base layout of commit ee8242f |
| throughput | 1,000 singles per kcycle | 1,000 in both revisions | bench `workload`, release run |
| window close to event | <= 6 cycles | at most 6 in every run, 5 in the workload run, in both revisions; release 1.0's final revision misses it for delayed events (delayed_latency) | `make bench`, final run; release run |
| outline | <= 7 mm2, aspect about 1.4 | die 2196.0 x 3069.36 um (6,740,315 um2, the locked goal), core aspect 1.40; the final revision's outline and signal pins equal the base's (frozen check passes), and 21 of its 29 VSS supply straps end 0.41 um short of the base's at the die edges (project pin map check, listed) | release run |
| utilization | final 64%, base about 59% | base 49.2%; final revision 62.9% (it adds 25.7%, not 8%) | `make utilization` and `make REVISION=final utilization` in the release run |
| size | about 100,000 placed cells, 24 SRAMs | base 116,485 synthesised standard cells, 24 SRAMs; final revision 152,111 | release run |
| routing | no overflow, no DRC | base: no gcell edge over capacity, 0 router, DRC, LVS and antenna violations; final revision: 0 router, DRC, LVS and antenna violations, 525 gcell edges short of free tracks at global route | release run |
| static IR drop | <= 3% per rail, fed at the chip's TopMetal2 crossings | base VDD 0.047%, VSS 0.078% at 253.1 mW; final revision VDD 0.16%, VSS 0.07% at 293.6 mW | release run |
| mutants | 26 of 30, 14 of 20 in control | base and final revision pass (final revision 29 of 30, 18 of 20; the survivor is the core synchroniser's test-mode bypass, which the ports do not show while `test_mode` is static, `runs/mutants.rst`) | release run |
| coverage | 90% of lines and branches | pass on both revisions | release run |
| hand-off views | models within 20 ps of the flat block | base within 5.6 ps at slow and 3.3 ps at fast; final revision within 11.2 ps and 3.5 ps | `make -k project-checks` in the release run |
| sign-off | SIGNOFF PASS | base: SIGNOFF PASS, 30 checks under the release bars; final revision: SIGNOFF PASS, 31 checks under the release bars | release run |

The sizing parameter `LANES` is 2. The block is then above the planned 100,000 placed cells
(116,509 synthesised, 151,428 placed and routed with scan, port buffers, the clock tree and
repair, by `make finish` at commit ee8242f).
One lane would come nearer in count, but it halves the throughput to 500 singles per kcycle,
below the 1,000 that the specification asks for, and leaves 12 of the 24 SRAMs, so the design
keeps two lanes.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the model tests, the unit benches, the top-level testbench (its lane entry runs also with one lane, and its key and reset runs on the final revision's sources, with one lane too) and the four-state reset check in the simulator |
| `make synth` ... `make finish` | the flow at full size, stage by stage, under `build/` |
| `make gds` | streams the routed DEF to GDS with the kit's layouts |
| `make REVISION=final finish gds` | the same for the final revision, under `build/final_revision/` |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make scan-shift`, `make scan-shift-broken` | shifts through all 16 chains of the routed netlist; the second must catch two crossed chains |
| `make utilization`, `make pin-map`, `make layout-checks-fail` | the utilization and pin map checks, and their runs on planted bad inputs |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make feed-points` | writes the IR analysis's feed points from the routed grid |
| `make picture` | draws the routed layout |
| `make path-classes`, `make detours`, `make tree-report` | the routed design's failing setup endpoints by heap stage and path type, the nets routed far round, and the buffer trees of wide nets such as resets |
| `make placement-picture` | draws the placed design with the cells coloured by unit and the congestion marked |
| `make handoff`, `make handoff-check` | the hand-off views of the current revision, read back and compared with the flat block |
| `make signoff` | both revisions from the sources to GDS, sign-off of each with the figures recorded, then the project's own checks |
| `make release` | the same under the release bars, from a clean checkout of the release commit |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `signoff run signoff/budgie_cp.toml` | sign-off of the base, the project's required tool |
| `signoff run signoff/budgie_cp_final.toml` | sign-off of the final revision (after `make REVISION=final finish gds`) |

`make test` is the test command that CI runs. CI (`.ci/run`) also runs sign-off's checks that need
no layout (lock, design, bench, coverage and mutants) on the base and on the final revision's
patched sources, where they took 13 minutes at 4 cores for commit 69e8033. A dry run of `.ci/run`
on a clean clone of commit 9004b37 with an empty HOME took 40 minutes (2,385 s) up to the scan
shift's planted failure, which then stopped on a fault of its own swap (mended in commit b2d8534),
and the last two steps took 1.5 minutes more, so CI now runs past its 30-minute aim: the final
revision's checks add about 10 minutes and the new bench runs about 5. The last dry run, on a
clean clone of commit 3b249c8 with an empty HOME, passed in 95 minutes beside the final
revision's detailed routing; its ECO stage read -0.072 ns and -0.031 ns, within the gate. The
runs slot_wait, pause_backlog, marker_lag and stuck_link were added after it, in four builds
each: stuck_link took 2 to 3 minutes a build and the others a few seconds when run one at a
time, so CI should take about 10 minutes more; no dry run was made since. Beside the installed
tools it needs GNU make, patch and Python 3 with pytest, which runs the model tests
(`apt-get install make patch python3-pip`, then `python3 -m pip install pytest`, as `.ci/run`
does). `build/` should be a link to a folder under
`/var/cache`, so that results outlive the work tree. The flow runs with 7 threads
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
| `doc/` | specification, interface specification, design review and chip integration notes |
| `runs/` | records of the runs that decided something |
