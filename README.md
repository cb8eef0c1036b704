# ACL classifier

A cross-producting ACL packet classifier for the gateway chip, in ASAP7 at
1.19 GHz (840 ps at the slow corner). It classifies one IPv4 5-tuple every two
cycles, 595 M lookups per second, and returns the first matching rule and its
action 15 cycles after the header arrives. Four field searches map addresses
and ports to equivalence classes, an 11-way cross-product cache maps the
classes to a rule, and a fallback engine scans the 256-rule table on a miss.
The droop and temperature sensor is integrated as a black box.

![Top level after detailed placement](runs/images/acl_classifier_placed.png)

**Status: signed off.** `make signoff` from a clean checkout of commit 483e738
gave SIGNOFF PASS at `field_search`, `xp_cache` and `acl_classifier` in one
run (`runs/release_signoff.rst`). The RTL is frozen at commit 4373275. The
pending list is empty. See [Targets and results](#targets-and-results).

## Targets and results

The figures come from the whole sign-off runs of one `make signoff` from a
clean checkout of commit 483e738 (RTL of commit 4373275), recorded in
`runs/signoff.csv`, `runs/runs.csv` and `runs/release_signoff.rst`.

| Target (specification) | Measured | Level, run |
|---|---|---|
| 840 ps at SS, setup uncertainty 25 ps | setup slack +16.5 ps (top), +24.7 ps (field_search), +75.2 ps (xp_cache) | each level's whole sign-off |
| Hold at FF, 8 ps uncertainty | +8.9 ps (top), +7.9 ps (field_search), +6.1 ps (xp_cache) | the same |
| 595 M lookups per second | 595.2 Mlps | bench `test=workload` |
| At most 18 cycles header to result | 15 cycles | bench, every result checked |
| IR drop VDD and VSS within 3%, sensor rail within 2% | 1.45% VDD, 0.08% VDD_SNS at the top | top whole sign-off, bumps as sources |
| SLVT at most 25% of cells | 0% | own target check |
| About 110,000 placed cells | 49,668 cells synthesized over all levels (top 15,718, cache 22,032, the rest in the four field instances) | top whole sign-off; see the plan, section Size |
| Outline about 2:1, long side west to east | 412.128 x 235.44 um (1.75:1) | top floorplan |
| Starting utilization 54% field, 52% cache | 53.9% and 51.9% at the floorplan | own target check |
| DRC and LVS | 0 violations, LVS pass at every level | whole sign-off runs |
| Mutants | top 86.7%, field_search 90.0%, xp_cache 93.3% | sign-off mutants step |

The block is smaller than the specification's estimate. It places 66,976
cells over all levels against about 110,000 (the top's own 26,018, the
cache's 25,010 and four field instances of 3,987 each, in the release
sign-off from a clean checkout), because the field partition keeps its
search state in its memories and nothing was added to reach a size. It holds
30 SRAM macros against 27, since the cache has 11 ways where the estimate
assumed 8. Eleven ways brought the cache nearest its planned 22,000 cells at
trial synthesis. Both are explained in *ACL classifier: design plan*,
section Size.

The outline's aspect ratio of 1.75 deviates from the specification's about
2:1. The outline is derived from its contents. The cache and the channel
below it set the height, and the field columns, east column, cache and east
strip set the width. Reaching 2:1 would add about 60 um of empty width, so
the outline stays as derived (*ACL classifier: design plan*, section
Floorplan).

Layout pictures of the routed levels: `runs/images/acl_classifier_routed.png`,
`runs/images/field_search_routed.png`, `runs/images/xp_cache_routed.png`.

All three levels gave SIGNOFF PASS in that run, and the own checks (scan
flush of every chain, four-state reset check, layout targets) passed in it.
Three field_search mutants survive (see the verification plan, section
Mutants).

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
| `scripts/` | The project's own checks: scan flush, four-state reset check, floorplan and layout targets, flat timing |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `tests/cases/` | Test inputs written by the project, with bad inputs for each own check |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the own
checks on their bad inputs and the four-state reset check, the sign-off
command's specification, bench and mutant checks at every level, the main
partition through global placement with its equivalence proof, and the
sign-off command's early constraint checks at every level. It ends with a
line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make place-LEVEL` | Synthesis through detailed placement of `field_search`, `xp_cache` or `acl_classifier` |
| `make cts-LEVEL`, `make route-LEVEL` | Clock tree, routing and GDS |
| `make views-LEVEL` | A partition's LEF and Liberty views for the top |
| `make check-own` | Scan flush, four-state reset check and layout targets on the current builds |
| `make model` | The cache's protocol models (outside CI) |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own checks |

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
