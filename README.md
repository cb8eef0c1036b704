# ACL classifier

A cross-producting ACL packet classifier for the gateway chip, in ASAP7 at
1.19 GHz (840 ps at the slow corner) and, as a second speed grade, 1.25 GHz
(800 ps). It classifies one IPv4 5-tuple every two cycles, 595 or 625 M
lookups per second, and returns the first matching rule and its action 15
cycles after the header arrives. Four field searches map addresses
and ports to equivalence classes, an 11-way cross-product cache maps the
classes to a rule, and a fallback engine scans the 256-rule table on a miss.
The droop and temperature sensor is integrated as a black box.

![Top level, routed](runs/images/acl_classifier_routed.png)

## Status

**Releases 1.4.1 and 1.5 are signed off.** These two carry the rule write
mend and are the releases for a chip, at 1.19 and 1.25 GHz. Releases 1.0 to 1.4 lose a rule write that was answered OKAY when the
core is reset before the write is made. They are kept to rebuild the chain
of layouts that 1.4.1 is made on, and are not for integration. Release 1.4.1
is release 1.4 with that fault mended, as a functional ECO on the routed 1.4
top (*Functional ECO of release 1.4.1*), and its release run from a clean
clone of commit 617380e gave SIGNOFF PASS at its three levels under the
release bars (run record *Release 1.4.1: the rule write through a core
reset*). Release 1.5 is the 1.25 GHz grade (800 ps at SS, 625 M lookups per
second) of the 1.4.1 RTL, register map and latency, implemented again from
RTL at every level into the 1.4 outline, pins and sensor place, and its
release run from a clean clone of commit 41421ec gave SIGNOFF PASS at its
three levels under the release bars (run record *Release 1.5: the 1.25 GHz
grade*). `signoff/pending` holds no row.

Release 1.5, the 1.25 GHz grade, is commit 41421ec, release 1.4.1, the
1.19 GHz grade, commit 617380e, and either grade fits
the same place in the chip (*Integration notes*, section Speed grades).
`make signoff` builds every level of 1.0 from the RTL to GDS, makes the ECOs
of 1.1 to 1.4 on it and checks those layouts against their hashes in
`runs/layouts/`, then builds the 1.25 GHz grade (`make GRADE=1g25 ...`,
under `build/1g25`) and runs the sign-off command on its three
configurations, with flat timing at 800 ps and the own checks of 1.5. `make
signoff RELEASE=1.4.1` (or 1.4, 1.3, 1.2, 1.1, 1.0) signs off another set
instead, and `SIGNOFF_FLAGS=--release` applies the release bars. After `make
signoff`, `make handoff` collects the signed-off views and reports of 1.5 in
`build/handoff/1.5/` and reads each back, and `make handoff
HANDOFF_RELEASE=1.4.1` hands off the 1.19 GHz grade. The hand-off stops on
releases 1.0 to 1.4. Releases 1.0 to 1.5, their runs, figures and known
weaknesses are described in *Releases*.

## Targets and results

Each figure of the 1.19 GHz grade comes from the run named beside it. The
release 1.4.1 run is that of commit 617380e, whose figures equal those of
the recorded run of `acl_classifier_eco5`, and its partitions are the
layouts of 1.3, signed off again in that run. The release 1.4 run is that of
commit 7e8bf26. The release 1.1 run is that of commit
79770ca, and the release 1.0 run that of commit eed43c5. The 1.25 GHz
figures come from the release 1.5 run, that of commit 41421ec, with its
sign-offs and own checks, and equal those of the recorded runs of the grade
on the 1.4.1 RTL (run record *Release 1.5: the 1.25 GHz grade*). The
sign-off figures stand in `runs/signoff.csv` and
`runs/runs.csv`.

| Target (specification) | 1.19 GHz (840 ps) | 1.25 GHz (800 ps) | Run of the 1.19 GHz figure |
|---|---|---|---|
| Setup at SS, 25 ps uncertainty | +39.1 ps (top, func), +23.3 ps (field_search), +72.4 ps (xp_cache) | +54.7 ps (top, func), +43.3 ps (field_search), +56.1 ps (xp_cache) | each level's sign-off, release 1.4.1 run |
| Hold at FF, 8 ps uncertainty | +11.7 ps (top), +9.1 ps (field_search), +10.2 ps (xp_cache) | +8.6 ps (top), +7.3 ps (field_search), +9.7 ps (xp_cache) | each level's sign-off, release 1.4.1 run |
| Flat timing across the levels, both modes, partition budgets unchanged | setup +30.8 ps at SS, hold +11.7 ps at FF, budgets as planned | setup +48.0 ps at SS, hold +7.0 ps at FF, budgets as planned (`make flat-timing-1g25`) | `make flat-timing-eco5`, release 1.4.1 run |
| One lookup every two cycles (595 M/s at 1.19 GHz, 625 M/s at 1.25 GHz) | 595.2 M lookups/s | 625.0 M lookups/s | bench `test=workload`, release 1.4.1 run |
| At most 18 cycles from header to result | 15 cycles | 15 cycles | bench, every result checked, release 1.4.1 run |
| IR drop within 3% on VDD and VSS, 2% on the sensor rail | 1.44% on VDD at the top (bumps as sources), 0.62% and 0.78% in the partitions | 1.50% on VDD at the top, 0.64% and 0.91% in the partitions | each level's sign-off, release 1.4.1 run |
| SLVT at most 25% of cells | 0% at every level | 0.5% (field_search), 0.3% (xp_cache), 4.4% (top) | own target check, release 1.0 run |
| About 110,000 placed cells | 63,200 over all levels (top 23,064, cache 24,656, four field instances of 3,870) | top 24,168, cache 24,718, four field instances of 4,162, spares included | each level's sign-off, release 1.1 run |
| Outline about 2:1, long side west to east | 412.128 x 235.44 um (1.75:1), within the locked 97,040 um2 | the same outline, pins and sensor place as 1.4 (`make check-outline-1g25`) | top floorplan, `die_area_um2` goal, release 1.4.1 run |
| Starting utilization 54% field, 52% cache | 53.9% and 51.9% at the floorplan | 53.9% and 51.8% at the floorplan, in the 1.19 GHz outlines | own target check, release 1.0 run |
| DRC and LVS | 0 violations, LVS pass at every level | 0 violations, LVS pass at every level | each level's sign-off, release 1.4.1 run |
| Mutants, release bars (the top's bench) | top 90.0% (27 of 30 and 18 of 20), field_search 90.0%, xp_cache 96.7%, and 30 of 30 by the field partition's own bench outside the release bars | top 90.0%, field_search 90.0%, xp_cache 96.7%, and 100% by the field partition's own bench in its recorded run, outside the release bars | sign-off mutant step, release 1.4.1 run (top) and release 1.0 run (partitions) |
| Review findings R1, R2, R6, R7, R8, cases S1 and S4 | each planted fault fails its named bench run | each planted fault fails its named bench run (top, 15 of 15 faults, the mend's three among them) | sign-off faults step, release 1.0 run |
| No field command in the second cycle after reset | never sent in 12 of 12 bench runs on the 1.4.1 RTL, and a fault that sends one fails `test=resets` | never sent in 12 of 12 bench runs at 0.80 ns | `make check-field-commands-eco5`, release 1.4.1 run |

The block places fewer cells than the specification's estimate, because the
field partition keeps its search state in its memories, and it holds 30 SRAM
macros against 27, because the cache has 11 ways where the estimate assumed
8. The outline is 1.75:1 rather than about 2:1, as derived from its contents.
Both are explained in *ACL classifier: design plan*, sections Size and
Floorplan. The limiting paths are described in the run record *Closure: the
limiting paths*, and the known weaknesses of each release in *Releases*.

## Building and testing

The test command is `make ci`, which CI runs on every landing. It runs the
reference model's tests, the own checks and the flat timing step on their
bad inputs, the four-state reset check and the field command check, the
releases that the hand-off takes, the sign-off command's lock, design,
bench, coverage and mutant checks at every level, the benches of releases
1.4 and 1.4.1 and of the 1.25 GHz grade (at 0.80 ns) with the lock and
design checks of the grade's three configurations, the main partition
through global placement with its equivalence proof, and the sign-off
command's early constraint checks at every level. The 1.2 and 1.3
configurations have the RTL and testbench of levels that these runs cover,
so CI runs only their lock and design checks. It ends with a line `N passed,
N failed`.

| Target | Does |
|---|---|
| `make place-LEVEL` | Synthesis through detailed placement of `field_search`, `xp_cache` or `acl_classifier`; with `GRADE=1g25`, of the 1.25 GHz grade |
| `make cts-LEVEL`, `make route-LEVEL` | Clock tree, routing and GDS |
| `make views-LEVEL` | A partition's LEF and Liberty views for the top |
| `make flat-timing-1g25`, `make flat-timing-eco5`, `make flat-timing-eco4` | Flat timing of the three levels of 1.5 (or 1.4.1, 1.4) from their signed-off netlists and parasitics |
| `make signoff`, `make handoff` | Sign-off and hand-off of the newest release, as described above |
| `make check-own` | The own checks of `RELEASE` (1.5 by default) |
| `make hold-classes-LEVEL` | Hold buffers of a routed level by the class of path they delay |
| `make model` | The cache's protocol models (outside CI) |

The targets of each release's ECO are listed in *Releases*. `build/` holds
every output and is never committed.

## Tools needed

- The sign-off command `signoff` (version 1.6d), which is the project's
  sign-off. Only its SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the steps they run.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD for
  pictures, Verilator 5, KLayout.
- Python 3.11 with pytest (CI installs it), and the Debian package `rumur` for
  `make model` (the target installs it).

## Documents

The documents in `doc/` are written in reStructuredText, and the run records
in `runs/` give each run that decided something.

| Title | Contents |
|---|---|
| *ACL classifier: design plan* | The specification, with sizes, floorplan, clocking and partition budgets |
| *Interface of the ACL classifier* | Ports and registers, as verified |
| *Design review* | The review's failing cases and their fixes |
| *Field search partition*, *Cross-product cache*, *Top level*, *Droop and temperature sensor* | The units |
| *Cache protocol models* | The model-checked cache protocol |
| *Verification* | The testbench, mutants and fault patches |
| *Design checks outside sign-off* | The project's own checks |
| *Integration notes* | What the chip needs to place, supply, clock and connect the block |
| *Releases* | Each release, its run, figures and known weaknesses |
| *Functional ECO of release 1.1*, *Power recovery ECO*, *Spare cells*, *Metal-only change of release 1.4*, *Functional ECO of release 1.4.1* | The ECOs of releases 1.1 to 1.4.1 |
