Release 1.1: the alarm hysteresis ECO
=====================================

Release 1.1 gives both alarm bits a hysteresis of 8 codes (interface
specification, *Sensor and alarm*). It is made as an ECO on the routed top of
release 1.0, by the method of *Functional ECO on the released top*. The
partitions keep their 1.0 layouts, views and sign-off runs.

Plan
----

Synthesis of the patched RTL gave 15,693 cells against 15,655 for 1.0. The
plan simulated both synthesized netlists on 65,536 random patterns and found
exactly two registers whose next state differs, ``u_sensor_ctrl.alarm[0]``
and ``alarm[1]``. No output port and no macro pin changes. Their new cones
come to 98 cells of 15 types (38 inverters, 14 OR2, 8 AO21, 7 AO32, 6
OA332, 5 OA21, 5 AO332, 4 MAJ, and 11 others) and 98 new nets. The cones
reuse 46 nets of the routed database: the outputs of the 20 threshold
register bits, the 20 code copy bits, the two arrival bits, the two alarm
registers and ``u_sensor_ctrl.reset_n``, and the ``rst_n`` port. After the alarm registers take their new cones, 24 cells of the 1.0
compare drive nothing and are swept.

The ECO's goals follow from these lists (``scripts/eco_config.py``):

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
   * - ``cells_added``
     - at most 98
     - the plan's new cells
   * - ``cells_removed``
     - at most 24
     - the swept cells of the 1.0 compare
   * - ``nets_rerouted``
     - at most 206
     - 167 nets whose pins change, 24 nets removed with the old compare, and
       15 held nets that the router had to open beside the new wiring
   * - ``cells_moved``
     - 0
     - no released cell moves

Edit and routing
----------------

The 98 cells were legalized into free sites next to ``u_sensor_ctrl``. The
104 filler cells under them were removed, and the remaining gaps were filled
again. No released cell moved. The first routing round routed the 167
touched nets with every other net held, and left one violation. The 15 held
nets within 0.3 um of it were opened for the second round, which routed all
182 nets with no violation::

   ECO plan: 2 registers changed, 98 new cells, 98 new nets, 46 nets of the database reused
   [INFO FLW-0970] 98 new cells placed, 104 filler cells cleared.
   [INFO FLW-0972] 23522 nets held as special nets, 167 nets to route.
   [INFO FLW-0973] 1 routing violations left, 15 held nets beside them.
   [INFO FLW-0972] 23507 nets held as special nets, 182 nets to route.
   [INFO FLW-0973] 0 routing violations left, 0 held nets beside them.
   182 nets spliced into build/acl_classifier_eco1/results/asap7/acl_classifier/base/6_1_eco.def

The ECO region (``images/acl_classifier_eco1_region.png``) shows the added
cells in red, the swept cells in blue and the rerouted wiring in green. The
whole top is in ``images/acl_classifier_eco1_routed.png``.

Alarm paths
-----------

The worst paths into and out of the two alarm registers, from the flow's own
extraction of the released and the patched layout (``make
eco1-alarm-paths``), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - 1.0
     - 1.1
   * - ``rst_n`` into ``alarm[1]``
     - setup, SS
     - +52.7
     - +82.2
   * - ``rst_n`` into ``alarm[0]``
     - setup, SS
     - +137.5
     - +110.5
   * - into the alarm registers
     - hold, FF
     - +25.2 (from ``sensor_seen[1]``)
     - +26.2 (from ``u_sensor_ctrl.reset_n``)
   * - ``alarm[0]`` to the port
     - setup, SS
     - +91.3
     - +70.1
   * - ``alarm[1]`` to the port
     - setup, SS
     - +141.6
     - +117.3
   * - ``alarm[1]`` back into ``alarm[1]``
     - setup, SS
     - none
     - +549.3
   * - out of the alarm registers
     - hold, FF
     - +18.1 (scan step to ``alarm[0]``)
     - +26.3 (the same step)

The alarm outputs lost 21 to 24 ps because the registers now drive their
own cones as well as the output buffers. The new feedback path through the
band compare has over half a cycle to spare.

Sign-off
--------

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 79770ca, with an empty ``build/``, from 06:37 to 09:32 on 2026-12-23,
followed by ``make handoff`` in the same clone. It rebuilt release 1.0 from
the RTL, then the ECO, and gave SIGNOFF PASS at all four configurations under
the release bars. The 1.0 levels' figures equal those of the release 1.0 run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS
     - Hold FF
     - IR drop
     - Placed cells
     - Power
   * - ``field_search``
     - PASS
     - +22.9 ps
     - +7.8 ps
     - 0.62%
     - 3,870
     - 24.3 mW
   * - ``xp_cache``
     - PASS
     - +72.3 ps
     - +10.5 ps
     - 0.78%
     - 24,656
     - 76.8 mW
   * - ``acl_classifier`` (1.0)
     - PASS
     - +30.1 ps
     - +10.0 ps
     - 1.45% (VDD)
     - 22,990
     - 200.1 mW
   * - ``acl_classifier_eco1`` (1.1)
     - PASS
     - +26.8 ps
     - +10.0 ps
     - 1.45% (VDD)
     - 23,064
     - 200.1 mW

The patched top's setup path is the one of 1.0, ``rst_n`` into
``u_result.held_mres_valid``. It lost 3.4 ps. The new cones read ``rst_n``
from the buffer tree that this path runs through, which is the likely cause,
though the path was not compared buffer by buffer. Excerpt of the patched
top's run::

   PASS  frozen       6 of 6 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  bench        16 of 16 items passed, 1174 s
   PASS  gatesim      24 of 24 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 2616 s
   PASS  drc          3 of 3 items passed, 3109 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 154 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acl_classifier_eco1: 32 passed; not applicable: antenna, rebuilt

   frozen placement 0 changes (clock_tree, pins, pin_order, outline: 0 changes)
   goals cells_added 98 (at most 98), cells_removed 24 (at most 24)
   goals nets_rerouted 202 (at most 206), cells_moved 0 (at most 0)
   faults alarm_without_hysteresis caught by bench:run/test=sensor:
     ERROR: cycle 787: alarm[0] 0, expected 1
   mutants all 90 % (27 of 30), control 90 % (18 of 20)
   coverage lines 99.5 %, branches 98.8 %

The sign-off counts 202 rerouted nets where the router routed 182. Its
comparison with the released wiring was not traced net by net here, and the
count stays within the bound, which also allows for the 24 nets removed with
the old compare.

Flat timing of the patched top with the 1.0 partitions (``make
flat-timing-eco1``) passed in both modes::

   func.SS: setup worst 31.0 ps, total 0.0 ps
   func.FF: hold worst 7.8 ps, total 0.0 ps
   shift.SS: setup worst 1910.8 ps, total 0.0 ps
   shift.FF: hold worst 7.8 ps, total 0.0 ps
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned

The own checks passed on both tops: the scan flush of all 8 top chains
through the partitions, the four-state reset check on the patched RTL, the
field command check in all 12 runs on 1.0 and on the patched copy, and the
layout targets (5 of 5 on the patched top).

``make handoff`` then collected release 1.1 from the same clone, with every
read-back passing (each stand-alone constraint file read on its final
netlist, the views read by the router) and the collector failing each of its
bad cases as expected::

   acl_classifier: PASS, 68 of 68 inputs of the run unchanged
   HANDOFF PASS: release 1.1, 147 files in build/handoff/1.1, listed in MANIFEST.txt
   hand-off collection: 5 of 5 cases as expected

Not checked
-----------

* The frozen table can hold no filler, so the 104 removed filler cells are
  listed only in comments. That list is written from the edit step's own
  record of what it removed, and the committed copy must equal it.
* The alarm paths' before-and-after figures are the flow's, not the
  sign-off's.
