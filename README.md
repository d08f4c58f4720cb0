# Budgie-CP

Budgie-CP is the coincidence sorter of a time-of-flight PET coincidence processor. Sixteen sector
links deliver 60-bit singles (34-bit timestamp at 15.625 ps, energy, crystal, module). Two
pipelined heap lanes of 2,047 entries sort them by time, a merge joins the lanes, and a 16-entry
coincidence window sends every single-partner pair east as a 128-bit event. The block is one flat
level, `budgie_cp`, on IHP SG13G2 at 125 MHz with 24 single-port SRAMs, and has an AXI4-Lite
register port on a forwarded 62.5 MHz clock. The final revision adds a delayed-coincidence window
for randoms estimation in the same outline and pins.

![Routed base of run M12, on the current RTL](runs/layout-base-m12.png)

**Status: neither revision is signed off on the current RTL.** The lane entry judges a single
late when its key is before its lane's last emitted key, or its coarse key lies more than 256
cycles ahead of the time base or more than 2^23 + 16,384 cycles behind it, before and after the
lane's first emitted key; until that key the lane's refresh floor is the older of the end of INIT
and the oldest key that has entered it. That changes the arbiter and the time base of both
revisions, so both were laid out again from synthesis (`runs/first-key.rst`): the final revision
in run M11 (flow of commit 5e6f9f6, the same floorplan as the committed flow) and the base in run
M12 (commit 0ce3c08, which gives the lanes' arbiters regions in the spine). The final revision of
M11 misses setup at sign-off by 0.047 ns on 4 of 53,967 endpoints, bank reads into the next
level's address, and the electrical limits on 48 pins of slew and 14 of load, which the ECO
stage's last repair rounds could not route (`signoff run signoff/budgie_cp_final.toml -j 8
--record` at commit 0ce3c08). The base of M12 misses setup at sign-off by 0.414 ns on 108 of
43,820 endpoints, on heap paths whose wires run 2 to 31 times the distance of their ends, and the
clock slew limit on 13 pins, where the ECO stage's bank clock balance hung a bank's clock buffer on
a leaf of seven registers; every other check passes (`signoff run signoff/budgie_cp.toml -j 8
--record` at commit 0ce3c08). Each miss is listed in `signoff/pending` with its figure and cause.
The base's last signed-off layout is run M4 (`runs/key-mends.rst`, sign-off at commit 434f226), on
the RTL before the entry reach, and the final revision's is release 1.2 (`runs/release.rst`,
commit c135904), on the RTL before the key mends. `runs/closure.rst` records the closure of both
revisions up to release 1.2, and `doc/integration.rst` is the hand-off note for chip integration,
written for the base of run M4. No ECO script or metal patch outside the flow is needed or kept:
every layout above comes from `make` on the committed files, though the ECO stage does not
repeat exactly from run to run.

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
uncertainty unless a row says otherwise. The first table gives the current RTL's layouts
(`runs/first-key.rst`, flow at 7 threads): the final revision of run M11 and the base of run M12,
each with its whole sign-off (`signoff run ... -j 8 --record` at commit 0ce3c08).

| target | requirement | measured on the current RTL | run |
|---|---|---|---|
| clk_core setup | 125 MHz (8.0 ns), WNS >= 0 | final revision -0.047 ns at slow on 4 endpoints (listed; the flow reads -0.054 ns); base -0.414 ns on 108 endpoints (listed; the flow reads -0.523 ns) | M11, M12, sign-off |
| hold | >= 0 at slow and fast | final revision met at every corner (+0.001 ns at fast); base met at every corner (+0.002 ns at fast) | M11, M12, sign-off |
| electrical limits | slew, capacitance, fanout | final revision 7 of 19 items: slew over on 48 pins at slow (3.78 ns against 2.51), load on 14 (522 fF against 300) (listed); base 19 of 19 | M11, M12, sign-off |
| clock slew | 150 ps at typical | final revision passes (61.5 ps); base 181.16 ps on 13 pins (listed) | M11, M12, sign-off |
| routing | no overflow, no DRC | final revision: 3,062 gcell edges over adjusted capacity at global route (listed), detailed routing clean, DRC, LVS, routing and antennas clean; base: no edge short of free tracks, 2 router violations after detailed routing (listed), none after the ECO stage, DRC, LVS, routing and antennas clean | M11, M12 |
| static IR drop | <= 3% per rail | final revision 0.077% on VDD, 0.135% on VSS at 293.4 mW; base 0.102% on VDD, 0.095% on VSS at 261.1 mW | M11, M12, sign-off |
| mutants, coverage | 26 of 30, 14 of 20; 90% | final revision 29 of 30 and 18 of 20 (survivors 12, 93 and 94, argued in `runs/mutants.rst`), lines 99.7%, branches 99.2%; base 29 of 30 and 16 of 20 (survivors 26, 93 and 94, argued in `runs/mutants.rst`, and 105 and 107, not analysed), lines 99.6%, branches 98.9% | M11, M12, sign-off |
| utilization, size | final 64%, base about 59%; about 100,000 cells | base 49.8% (listed), 117,923 synthesised standard cells; final revision 63.2%, within its band of 63 to 65%, 153,421 synthesised cells | M11, M12, `make utilization` |
| pins | final revision's pins equal the base's | 21 of the final revision's 29 VSS straps still end 0.41 um short of the base's at the die edges (listed); signal pins equal, and sign-off's frozen check passes against M12's base | M11, M12, `make pin-map` |
| hand-off views | models within 20 ps of the flat block | not written on the current RTL | |
| sign-off | SIGNOFF PASS | final revision: `SIGNOFF FAIL`, 27 checks pass, slack open (listed), electrical failed (listed), frozen failed only because the run's worktree held no base layout and passes when run alone against M12's base (`--only frozen`); base: `SIGNOFF OPEN`, 27 checks pass, slack and clocks open (listed), record not applicable (its figures recorded in `runs/signoff.csv`) | M11, M12 |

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
patched sources, then the base flow at full size through detailed routing (`make route`), gated
by `tools/check_stage.py` on global route's and route's slack, overflow and router violations
against `signoff/pending`, with the gate's planted failures, the floorplan check, the early
sign-off of the placed design, the layout checks, the scan shift and the equivalence of the route
stage's netlist. The ECO stage and finish are left to `make signoff`: the ECO stage's repair
rounds take time-bounded turns and do not repeat from run to run (`runs/eco-rounds.rst`), while
detailed routing does (a byte-identical DEF at commit 76f929d). CI at commit e945c10 passed in 66
minutes; the three bench runs added since (`stopped_start`, `first_key_pause`,
`first_key_refresh`, in four builds each) bring `make test` to 53 minutes (commit 31232f3). Beside the installed
tools it needs GNU make, patch and Python 3 with pytest, which runs the model tests
(`apt-get install make patch python3-pip`, then `python3 -m pip install pytest`, as `.ci/run`
does). `build/` should be a link to a folder under
`/var/cache`, so that results outlive the work tree. The flow runs with 7 threads
(`THREADS`), and every stage but the ECO stage repeats exactly at the same count.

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
