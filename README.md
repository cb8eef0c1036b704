# ACL classifier

A cross-producting ACL packet classifier for the gateway chip, in ASAP7 at
1.19 GHz (840 ps at the slow corner). It classifies one IPv4 5-tuple every two
cycles, 595 M lookups per second, and returns the first matching rule and its
action 15 cycles after the header arrives. Four field searches map addresses
and ports to equivalence classes, an 11-way cross-product cache maps the
classes to a rule, and a fallback engine scans the 256-rule table on a miss.
The droop and temperature sensor is integrated as a black box.

![Top level, routed](runs/images/acl_classifier_routed.png)

**Status: release 1.4 signed off.** Release 1.4 is commit 7e8bf26: `make
signoff THREADS=4 SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF
PASS at `field_search_eco3`, `xp_cache_eco3` and `acl_classifier_eco4` under
the release bars in one run of 1 h 26 min, with the flat timing of the
three levels and the own checks, after rebuilding the chain of layouts under
it (1.0 to 1.3) and finding each earlier layout equal to its release's
hashes (30 of 30 files); `make handoff` then built and read back its
hand-off of 155 files (run record *Release 1.4: metal-only change of the
register map*, section Release run). Release 1.4 changes the top's register
map in metal alone with the 1.3 spare cells (*Metal-only change of release
1.4*): `ID` reads 0xAC1C0002 and `STATUS` gains `droop_alarm`, `temp_alarm`
and the read-clear `alarm_seen`. It uses 16 spares and 38 nets, changes the
masks V1 to V3 and M2 to M4, and changes no cell; every slack is within 1
ps of 1.3 and the power 2.2 uW above it. `make signoff` signs off the
newest release alone; `make signoff RELEASE=1.3` (or 1.2, 1.1, 1.0) signs
off an earlier set.

Release 1.3 is commit 92ad10b: `make
signoff SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS at
`field_search_eco3`, `xp_cache_eco3` and `acl_classifier_eco3` under the
release bars in one run of 1 h 45 min, with the flat timing of the top and
the own checks, after rebuilding the chain of layouts under it (1.0, 1.1,
1.2) and finding each earlier layout equal to its release's hashes (21 of
21 files); `make handoff` then built and read back its hand-off (run record
*Release 1.3: spare cells by ECO*, section Release run). Release 1.3 adds
clusters of spare cells for metal-only changes to all three levels, by ECO
on the routed 1.2 layouts (*Spare cells*): 9 clusters in `field_search`, 22
in `xp_cache` and 36 in the top, 17 RVT cells each, with every register and
row site within 38 um of one. Every slack stays within 1 ps of 1.2.

Release 1.2 is commit 2796ee3: `make
signoff SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS at all
seven configurations (`field_search`, `xp_cache`, `acl_classifier`,
`acl_classifier_eco1`, `field_search_eco2`, `xp_cache_eco2` and
`acl_classifier_eco2`) under the release bars in one run of 3 h 11 min, with
flat timing of the three tops and the own checks, and `make handoff` built
and read back its hand-off (run record *Release 1.2: power recovery by ECO*,
section Release run). Release 1.2 recovers power by ECO on the routed 1.1
layouts of all three levels (*Power recovery ECO*): LVT cells with slack to
spare became RVT twins of the same footprint, and the top lost 1,562 of its
2,739 hold buffers. Own-cell leakage at SS fell by 65.2% (`field_search`),
73.5% (`xp_cache`) and 75.0% (top), and the sign-off power of the top from
200.06 to 199.39 mW. Flat timing of the three levels stays within 2 ps of
1.1.

Release 1.1 is commit 79770ca: `make signoff SIGNOFF_FLAGS=--release` from a
clean clone gave SIGNOFF PASS at `field_search`, `xp_cache`,
`acl_classifier` and `acl_classifier_eco1` under the release bars in one
run, with flat timing of both tops and the own checks, and `make handoff`
built and read back its hand-off (run record *Release 1.1: the alarm
hysteresis ECO*, and *Releases*). It adds a hysteresis of 8 codes to both
alarm bits, made as a functional ECO on the routed top of release 1.0
(*Functional ECO of release 1.1*). Release 1.0 is commit eed43c5 (RTL frozen
at commit 4373275). `make` still rebuilds 1.0 and 1.1 exactly, and `make
handoff HANDOFF_RELEASE=1.3`, `1.2`, `1.1` and `1.0` give their hand-offs.
`make handoff` hands off 1.4. The pending list is empty.

See [Targets and results](#targets-and-results).

## Targets and results

The rows marked release 1.4 come from the release 1.4 run (commit 7e8bf26),
whose figures equal those of the recorded run of `acl_classifier_eco4`.
The rows marked release 1.3 come from the release 1.3 run (commit 92ad10b),
whose figures equal those of the recorded runs of the 1.3 levels. The rows marked release 1.2 come from the release 1.2 run (commit 2796ee3),
the others from the release 1.1 run (commit 79770ca), whose figures the 1.2
run repeated. There the top's are those of the patched top,
`acl_classifier_eco1`, and the 1.0 top's stand beside them where they
differ. The partitions' figures and the 1.0 top's are
also those of the release 1.0 run (commit eed43c5), since the same layouts
were rebuilt. All stand in `runs/signoff.csv` and `runs/runs.csv`.

| Target (specification) | Measured | Level, run |
|---|---|---|
| 840 ps at SS, setup uncertainty 25 ps | setup slack +26.8 ps (top 1.1; 1.0: +30.1 ps), +22.9 ps (field_search), +72.3 ps (xp_cache) | each level's whole sign-off |
| Hold at FF, 8 ps uncertainty | +10.0 ps (top 1.1 and 1.0), +7.8 ps (field_search), +10.5 ps (xp_cache) | the same |
| Flat timing across the levels, both modes | 1.2: setup +30.8 ps at SS, hold +11.7 ps at FF; 1.1: +31.0 ps and +7.8 ps; 1.0: +32.9 ps and +7.8 ps; budgets as planned | `make flat-timing-eco2`, `make flat-timing-eco1` and `make flat-timing` in the release 1.2 run (1.0 and 1.1 also in theirs) |
| Release 1.2: own-cell leakage at SS at least 40% below 1.1 | 51.6 to 17.9 uW (field_search), 290.8 to 77.0 uW (xp_cache), 300.2 to 75.1 uW (top) | `make check-leakage-eco2` on the routed layouts, release 1.2 run |
| Release 1.2: power at or below 1.1, slack within 2 ps, IR drop no higher | 24.29, 76.44 and 199.39 mW; setup +23.3, +72.4 and +39.2 ps; hold +9.1, +10.2 and +11.8 ps; flat +30.8/+11.7 ps | `*_eco2` goals and `make check-flat-eco2`, release 1.2 run |
| Release 1.2: ECO bounds fixed before routing | 3,027, 22,106 and 20,073 swaps; 1,562 hold buffers removed (1,177 left); 2,364 nets rerouted (at most 2,445); 0 cells moved or added; partitions' wiring unchanged | `*_eco2` goals and `[frozen]`, release 1.2 run |
| Release 1.3: every register and row site within R = 38 um of a spare cluster, no spare input floating | worst 35.2, 36.4 and 35.6 um (row sites; registers 34.5, 35.6 and 34.9 um); 333, 814 and 1,332 inputs tied; fails with one cluster deleted | `make check-spares-LEVEL_eco3`, `make test-spare-coverage-eco3`, release 1.3 run |
| Release 1.3: ECO bounds fixed before routing | cells added 153, 374 and 612 (bounds 153, 374, 612); nets rerouted 18, 44 and 72 (bounds 18, 44, 72); none removed, resized or moved; partitions' M4 to M6 unchanged | `*_eco3` goals and `[frozen]`, release 1.3 run |
| Release 1.3: power within 1.2 plus the spares' leakage, IR drop within 0.01 points, every slack within 1 ps | 24.29, 76.44 and 199.39 mW (up 0.02, 0.15 and 0.39 uW); IR drop 0.62%, 0.78% and 1.44%, unchanged; setup at SS +23.3, +72.4 and +39.1 ps; hold at FF +9.1, +10.2 and +11.8 ps; largest slack loss 0.09 ps; flat +30.8/+11.7 ps, 6 of 6 sessions within 1 ps of 1.2 | `*_eco3` goals and `make check-flat-eco3`, release 1.3 run |
| Release 1.4: metal-only change, bounds fixed before routing | 0 cells added, removed, resized or moved (bounds 0); 38 nets rerouted (bound 38, the patch's nets); 16 spares used (4 of cluster 09, 12 of cluster 20); masks V1, M2, V2, M3, V3 and M4 change, V4 and up held | `acl_classifier_eco4` goals and `[frozen]`, `make check-masks-eco4`, release 1.4 run |
| Release 1.4: power within 1.3 plus 0.01 mW, IR drop within 0.01 points, every slack goal within 2 ps of 1.3, flat timing within 2 ps | 199.39003 mW (up 2.2 uW); IR drop 1.44%, unchanged; setup at SS +39.1 ps (func) and 1913.3 ps (shift, 1.3: 1914.0); hold +11.8 ps at FF and +30.9 ps at SS, unchanged; flat 6 of 6 sessions within 2 ps of 1.3 | `acl_classifier_eco4` goals and `make check-flat-eco4`, release 1.4 run |
| Release 1.4: every ECO wire within the reach R of its driver | every wire within R; one stage (`eco4_identity_read`, 98.2 ps at SS) over the 84 ps budget from which R is drawn, listed as a weakness | `make eco4-report` on the recorded 1.4 run (run record *Release 1.4: metal-only change of the register map*, section ECO wires) |
| ECO: the alarm hysteresis on the released top | 98 cells added (at most 98), 24 removed (at most 24), 202 nets rerouted (at most 206), 0 cells moved; placement, clock tree, pins, pin order and outline unchanged | `acl_classifier_eco1` goals and `[frozen]` |
| 595 M lookups per second | 595.2 Mlps | bench `test=workload` |
| At most 18 cycles header to result | 15 cycles | bench, every result checked |
| IR drop VDD and VSS within 3%, sensor rail within 2% | 1.45% VDD at the top, 0.62% and 0.78% in the partitions | whole sign-offs, bumps as sources at the top |
| SLVT at most 25% of cells | 0% | own target check |
| About 110,000 placed cells | 63,200 placed over all levels in 1.1 (top 23,064, cache 24,656, four field instances of 3,870; 1.0 top 22,990) | whole sign-offs; see the plan, section Size |
| Outline about 2:1, long side west to east | 412.128 x 235.44 um (1.75:1), within the locked 97,040 um2 | top floorplan; `die_area_um2` goal |
| Starting utilization 54% field, 52% cache | 53.9% and 51.9% at the floorplan | own target check |
| DRC and LVS | 0 violations, LVS pass at every level | whole sign-off runs |
| Mutants (release bars, the top's bench) | top 90.0%, field_search 90.0%, xp_cache 96.7% | sign-off mutants step; the field partition's own bench catches 30 of 30 outside the release bars |
| Review findings R1, R2, R6, R7, R8, cases 1 and 4 | each planted fault fails its named bench run | sign-off faults step |
| Field command in the second cycle after reset | never sent, in every bench run on the 1.0 RTL and the 1.1 copy; a fault that sends one fails `test=resets` | `make check-field-commands`, sign-off faults step |
| Alarm hysteresis of 8 codes (1.1) | every bench run passes on the patched RTL and netlists; the 1.0 compare fails `test=sensor` | `acl_classifier_eco1` bench, gatesim and faults steps |

The limiting paths are input ports at every level: `rst_n` into
`u_result.held_mres_valid` at the top, `lookup_key[9]` into `in_key[9]` in the
cache and `cfg_valid` into `u_command.op[1]` in the field partition, each
captured by a register clocked 27 to 50 ps before the level's mean arrival.
The hold limits are a shift step between two proto table leaves at the top,
`lookup_bank` into the cache, and a staging word into a field SRAM against its
50 ps hold. `runs/closure.rst` gives each path and what would widen it.
The top carries 2,739 hold buffers, half of its earlier count since the scan
chains follow the clock leaves (`runs/hold_buffers.rst`).

The block is smaller than the specification's estimate. It places 63,126
cells over all levels against about 110,000, because the field partition keeps
its search state in its memories and nothing was added to reach a size. It
holds 30 SRAM macros against 27, since the cache has 11 ways where the
estimate assumed 8. Eleven ways brought the cache nearest its planned 22,000
cells at trial synthesis. Both are explained in *ACL classifier: design
plan*, section Size.

The outline's aspect ratio of 1.75 deviates from the specification's about
2:1. The outline is derived from its contents. The cache and the channel
below it set the height, and the field columns, east column, cache and east
strip set the width. Reaching 2:1 would add about 60 um of empty width, so
the outline stays as derived (*ACL classifier: design plan*, section
Floorplan).

Layout pictures of the routed levels from the release 1.0 run:
`runs/images/acl_classifier_routed.png`, `runs/images/field_search_routed.png`,
`runs/images/xp_cache_routed.png`; of the patched top and its ECO region from
the release 1.1 run: `runs/images/acl_classifier_eco1_routed.png`,
`runs/images/acl_classifier_eco1_region.png`; of the 1.2 levels' threshold
flavours and removed hold buffers: `runs/images/acl_classifier_eco2_vt.png`,
`runs/images/field_search_eco2_vt.png`, `runs/images/xp_cache_eco2_vt.png`,
and the routed 1.2 top, `runs/images/acl_classifier_eco2_routed.png`; of
the 1.3 levels' spare clusters with their reach (the top with the sensor's
halo): `runs/images/acl_classifier_eco3_spares.png`,
`runs/images/field_search_eco3_spares.png` and
`runs/images/xp_cache_eco3_spares.png`.

Mutants that survive at the release bars, each with a test elsewhere or a
reason that no port shows it (the verification plan, section Mutants):

- `field_search`: the four `field_search_command` mutants (staging word 7
  gate, command fields captured every cycle, `command_valid` inverted or
  stuck at 1 in the write request) are caught by the partition's own bench, which counts outside the
  release bars; `valid[2]` inverted at the root needs a root write during a
  lookup of its bank, which the interface forbids.
- `xp_cache`: a lost reset of one set's valid bits (the first commit clears
  them before any hit) and a pending entry freed early (no resolution stays
  two cycles).
- `acl_classifier`: set-hash bit 5 (every set moves alike for lookups and
  fills), bit 26 of a rule's protocol word (unused by the format), two field
  command mutants seen from the top (a write a cycle late, or the same data
  written again) and the protocol command bank register (it already holds
  the shadow bank).

Still open: the limiting setup paths lose 27 to 50 ps to early-clocked input
registers. The field command check runs beside the sign-off's bench, which
may not reach inside the design, and the 1.1 ECO's frozen table lists the
removed filler in comments, since the sign-off's placement comparison leaves
filler out. These and the other known weaknesses are listed in
`doc/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking), the interface specification, the design review, per-unit notes, the verification plan, the protocol models, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | The self-checking top-level testbench and the project's SRAM and sensor simulation models |
| `model/` | The Python reference model and its tests; `model/protocol/` holds the Murphi models |
| `sdc/` | Constraints of each level, the flow's and one per sign-off mode |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, clock tree and repair hooks, per level |
| `views/` | The sensor's abstract, timing views and port stub |
| `signoff/` | Sign-off configurations, the locked limits, and the pending list |
| `scripts/` | The project's own checks: scan flush, four-state reset check, floorplan and layout targets, flat timing, hold classes, the hand-off's collection and read-backs |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `tests/cases/` | Test inputs written by the project, with bad inputs for each own check |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the own
checks and the flat timing step on their bad inputs, the four-state reset
check and the field command check, the sign-off
command's specification, bench and mutant checks at every level, the main
partition through global placement with its equivalence proof, and the
sign-off command's early constraint checks at every level. The 1.2 and 1.3
configurations have the RTL and testbench of `field_search`, `xp_cache` and
`acl_classifier_eco1`, whose runs above cover them, so CI runs only their
lock and design checks. It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make place-LEVEL` | Synthesis through detailed placement of `field_search`, `xp_cache` or `acl_classifier` |
| `make cts-LEVEL`, `make route-LEVEL` | Clock tree, routing and GDS |
| `make views-LEVEL` | A partition's LEF and Liberty views for the top |
| `make route-acl_classifier_eco1` | The release 1.1 ECO on the routed 1.0 top: patched sources, synthesis, plan, edit, routing of the touched nets, extraction and GDS |
| `make signoff-acl_classifier_eco1`, `make flat-timing-eco1` | The sign-off of the patched top, and flat timing of it with the 1.0 partitions |
| `make model` | The cache's protocol models (outside CI) |
| `make route-LEVEL_eco2`, `make signoff-LEVEL_eco2`, `make flat-timing-eco2` | The release 1.2 power recovery ECO of `field_search`, `xp_cache` or `acl_classifier` on its routed 1.1 layout, its sign-off, and flat timing of the three ECO'd levels |
| `make check-leakage-eco2`, `make power-breakdown` | Own-cell leakage of the 1.1 and 1.2 levels at SS and TT, and the sign-off's power by group, unit and class |
| `make signoff` | Every level of 1.0 from a clean checkout to GDS, then the ECOs of 1.1, 1.2, 1.3 and 1.4; the earlier releases' layouts checked against `runs/layouts/*.sha256`; then the sign-off command for the three 1.4 configurations (`field_search_eco3`, `xp_cache_eco3`, `acl_classifier_eco4`), their flat timing and the own checks of 1.4 (`RELEASE=1.3`, `1.2`, `1.1` or `1.0` for an earlier release's set, `SIGNOFF_FLAGS=--release` for the release bars) |
| `make route-LEVEL_eco3`, `make signoff-LEVEL_eco3`, `make flat-timing-eco3` | The release 1.3 spare-cell ECO of a level on its routed 1.2 layout, its sign-off, and flat timing of the three levels with their spares |
| `make route-acl_classifier_eco4`, `make signoff-acl_classifier_eco4`, `make flat-timing-eco4` | The release 1.4 metal-only change on the routed 1.3 top (plan, spare reconnection, routing of the patch's nets, extraction and GDS), its sign-off with the 1.3 partitions, and flat timing of the three levels |
| `make eco4-compare`, `make eco4-config`, `make eco4-report`, `make check-masks-eco4`, `make picture-eco4` | The registers that the 1.4 RTL changes, its `[frozen]` table and bounds from the plan, the patch's timing and wire lengths against the plan, the masks that differ from 1.3, and the picture of the change |
| `make check-own` | The own checks of `RELEASE` (1.4 by default: spare coverage with the used spares marked, scan flush with the new register, layout targets, flat timing against 1.3, the four-state and field command checks on the release's RTL, and the mask comparison); `check-own-1.3` and earlier are those that each release ran |
| `make flat-timing` | Flat timing of the top with the partitions' signed-off netlists and parasitics |
| `make handoff` | The hand-off folder `build/handoff/1.4/` after `make signoff`, with its read-backs, the spare-cell maps with the used spares marked and the top's register map; `HANDOFF_RELEASE=1.3`, `1.2`, `1.1` and `1.0` give theirs |
| `make hold-classes-LEVEL` | Hold buffers of a routed level by the class of path they delay |

`build/` holds every output and is never committed.

## Tools needed

- The sign-off command `signoff` (version 1.6d), which is the project's
  sign-off. Only its SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the steps they run.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD for
  pictures, Verilator 5, KLayout.
- Python 3.11 with pytest (CI installs it), and the Debian package `rumur` for
  `make model` (the target installs it).
