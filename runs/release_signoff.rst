Release sign-off from a clean checkout
======================================

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit eed43c5, with an empty ``build/``, from 22:58 to 00:23 on 2026-12-22
and 23. It built every level from the RTL to GDS and views, ran the whole
sign-off of each level under the release bars, flat timing across the levels
and the own checks, and ended with all three verdicts PASS. ``make handoff``
followed in the same clone (see below). The clone stood beside the locked
limits, so the lock step compared them at every level.

The layouts equal those of the recorded run at commit 1cd0d07 (``--record``,
which wrote ``runs/signoff.csv``): every slack, cell count and drop below is
the same in both, and the record step passed at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - IR drop
     - Mutants (all, control)
     - Lines, branches
     - Placed cells
     - Power
   * - ``field_search``
     - PASS
     - +22.9 ps
     - +7.8 ps
     - 0.62%
     - 90.0%, 90.0%
     - 100%, 100%
     - 3,870
     - 24.3 mW
   * - ``xp_cache``
     - PASS
     - +72.3 ps
     - +10.5 ps
     - 0.78%
     - 96.7%, 95.0%
     - 99.1%, 96.2%
     - 24,656
     - 76.8 mW
   * - ``acl_classifier``
     - PASS
     - +30.1 ps
     - +10.0 ps
     - 1.45% (VDD)
     - 90.0%, 90.0%
     - 99.5%, 98.8%
     - 22,990
     - 200.1 mW

At the release bars the mutant step counts the level's own bench alone, so
the field partition's figure is the top testbench's. Its own bench, an extra
bench, caught 30 of 30 and 19 of 20 in the recorded run.

Flat timing (``make flat-timing``, four sessions, each partition instance as
its signed-off netlist and SPEF): setup +32.9 ps at SS in func mode
(``rst_n`` into ``u_result.held_mres_valid``, as in the top's own sign-off),
hold +7.8 ps at FF in both modes (``wd_in[78]`` of a level 2 SRAM in each
field instance, as in the partition's own sign-off), no endpoint
unconstrained, no loaded driver without parasitics (23,608 nets of the top,
4,690 of each field instance and 25,315 of the cache read at SS), and the
partitions' port delays equal to the plan's budget table. Excerpt::

   func.SS: setup worst 32.9 ps, total 0.0 ps; watched pins 13203.2 ps at u_sensor/ch_sel[0]
   func.SS: hold worst 25.6 ps, total 0.0 ps; watched pins 76.0 ps at u_sensor/en
   func.FF: hold worst 7.8 ps, total 0.0 ps; watched pins 24.9 ps at u_sensor/en
   shift.SS: setup worst 1910.8 ps, total 0.0 ps; watched pins 4763.2 ps at u_sensor/ch_sel[0]
   shift.FF: hold worst 7.8 ps, total 0.0 ps; watched pins 24.9 ps at u_sensor/en
   u_field_src_addr into setup 71.27 ... (each instance's edge, into and out)
   field_search func: period 840 ps, 180 port delays against 588 ps in and 588 ps out
   xp_cache func: period 840 ps, 326 port delays against 588 ps in and 588 ps out
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned

Pictures: ``images/acl_classifier_routed.png``, ``images/field_search_routed.png``,
``images/xp_cache_routed.png``.

Excerpt of the log (verdicts, flat timing and own checks)::

   SIGNOFF PASS field_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acl_classifier: 31 passed; not applicable: frozen, antenna, rebuilt
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned
   chain 0: 423 flops, inverting, 1317 cycles shifted, pass
   chain 1: 423 flops, inverting, 1317 cycles shifted, pass
   scan flush field_search: 2 of 2 chains pass, 0 faults in the chain report
   chain 0: 1329 flops, inverting, 4038 cycles shifted, pass
   chain 1: 1330 flops, not inverting, 4038 cycles shifted, pass
   chain 2: 1330 flops, not inverting, 4038 cycles shifted, pass
   chain 3: 1330 flops, not inverting, 4038 cycles shifted, pass
   scan flush xp_cache: 4 of 4 chains pass, 0 faults in the chain report
   chain 0: 5341 flops, inverting, 16071 cycles shifted, pass
   chain 1: 417 flops, inverting, 16071 cycles shifted, pass
   chain 2: 846 flops, not inverting, 16071 cycles shifted, pass
   chain 3: 846 flops, not inverting, 16071 cycles shifted, pass
   chain 4: 846 flops, not inverting, 16071 cycles shifted, pass
   chain 5: 846 flops, not inverting, 16071 cycles shifted, pass
   chain 6: 2659 flops, inverting, 16071 cycles shifted, pass
   chain 7: 2660 flops, not inverting, 16071 cycles shifted, pass
   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   FOUR-STATE PASS long
   FOUR-STATE PASS short
   four-state rtl: 2 of 2 scenarios pass
   FOUR-STATE PASS long
   FOUR-STATE PASS short
   four-state netlist: 2 of 2 scenarios pass
   PASS slvt_share: 0.0% of 3870 cells are SLVT (L 3870), at most 25%
   PASS utilization: 53.9% at the floorplan (482.5 um2 of cells, 5029.5 um2 of macros, core 107.57 x 95.04 um), target 54% within 1
   targets field_search: 2 pass, 0 fail
   PASS slvt_share: 0.0% of 24656 cells are SLVT (L 24656), at most 25%
   PASS utilization: 51.9% at the floorplan (3211.8 um2 of cells, 7724.6 um2 of macros, core 97.63 x 216.00 um), target 52% within 1
   targets xp_cache: 2 pass, 0 fail
   PASS slvt_share: 0.0% of 22990 cells are SLVT (L 22990), at most 25%
   PASS channels: 2 plain channels, the widest 2.16 um (u_field_src_addr | u_field_dst_addr), at most 12 um
   PASS sensor_position: u_sensor centre (205.99, 117.16) is 0.56 um from the die centre (206.06, 117.72), at most 20 um
   PASS sensor_halo: 0 instances within 4 um of u_sensor
   PASS sensor_routing: 0 signal nets on M1 M2 M3 M4 V1 V2 V3 V4 over u_sensor and its halo
   targets acl_classifier: 5 pass, 0 fail

Excerpt of the top's steps::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  grid         9 of 9 items passed, 125 s
   PASS  crossings    2 of 2 items passed, 468 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  parasitics   3 of 3 items passed, 495 s
   PASS  electrical   13 of 13 items passed, 495 s
   PASS  slack        36 of 36 items passed, 495 s
   PASS  corners      11 of 11 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  power        4 of 4 items passed, 791 s
   PASS  exceptions   3 of 3 items passed, 846 s
   PASS  constrained  19 of 19 items passed, 846 s
   PASS  clocks       16 of 16 items passed, 846 s
   PASS  sdc          21 of 21 items passed, 847 s
   PASS  bench        16 of 16 items passed, 958 s
   PASS  routing      6 of 6 items passed, 982 s
   PASS  coverage     3 of 3 items passed, 983 s
   PASS  ir           3 of 3 items passed, 1028 s
   PASS  macros       23 of 23 items passed, 1182 s
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 2593 s
   PASS  drc          3 of 3 items passed, 2962 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 365 s
   PASS  record       16 of 16 items passed, 0 s

Hand-off
--------

``make handoff THREADS=4`` in the same clone wrote 147 files to
``build/handoff/`` and listed them in its manifest (commit eed43c5, clean
tree, with each sign-off run's start, end and verdict). Every read-back
passed, and every bad case of ``tests/cases/`` was reported::

   acl_classifier: PASS, 67 of 67 inputs of the run unchanged
   acl_classifier VDD: worst drop 10.15 mV (1.45%) at (335.7, 121.3) um
   acl_classifier VSS: worst drop 9.49 mV (1.36%) at (335.7, 120.9) um
   acl_classifier VDD_SNS: worst drop 0.55 mV (0.08%) at (206.0, 116.9) um
   acl_classifier: power 200.06 mW
   HANDOFF PASS: 147 files in build/handoff, listed in MANIFEST.txt
   views read by the router: 16 files, 0 faults: pass
   build/handoff_views/acl_classifier/acl_classifier.func.ss.sdc: 977 lines read on the final netlist, 0 faults: pass
   liberty against routed timing: 1256 arcs compared, worst 1.02 ps, 0 faults, limit 2.0 ps: pass
   liberty against routed timing: 1256 arcs compared, worst 0.70 ps, 0 faults, limit 2.0 ps: pass
   liberty against routed timing: 1256 arcs compared, worst 0.57 ps, 0 faults, limit 2.0 ps: pass
   handoff_liberty_arc: reported, 1 FAULT lines
   hand-off collection: 5 of 5 cases as expected

The eighteen stand-alone constraint files all read back the same way; the
partitions' worst drops were 0.62% (``field_search``, VSS) and 0.78%
(``xp_cache``, VSS). The top's VDD drop map is
``images/acl_classifier_vdd_drop.png``; the partitions appear in it as one
point each, where the top feeds them.

Per level the folder holds the GDS, DEF, LEF, Liberty at SS, TT and FF, the
netlist with and without supply pins, SPEF at SS, TT and FF, stand-alone
constraints for each mode and corner, timing reports (setup at SS, hold at SS
and FF, both modes), IR reports and voltage maps of each supply, the power
report and the sign-off report; the top's timing folder also holds the flat
run. Once for the block: ``partition_budgets.tcl``, the sensor's LEF, Liberty
at three corners and stub, the read-back logs and ``MANIFEST.txt``.
