Release sign-off from a clean checkout
======================================

Run: ``make signoff THREADS=4`` in a fresh clone of commit 483e738, with an
empty ``build/``, from 17:18 to 18:37 on 2026-12-22. It built every level from
the RTL to GDS and views, ran the whole sign-off of each level and the own
checks, and ended with all three verdicts PASS.

The top reproduced the earlier routed result exactly (flow's final report:
setup +21.4 ps, hold +8.4 ps), and ``runs/signoff.csv`` came out identical to
the one of the earlier runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - IR drop
     - Mutants
     - Lines, branches
     - Placed cells
   * - ``field_search``
     - PASS
     - +24.7 ps
     - +7.9 ps
     - 0.62%
     - 90.0%
     - 100%, 100%
     - 3,987
   * - ``xp_cache``
     - PASS
     - +75.2 ps
     - +6.1 ps
     - 0.78%
     - 93.3%
     - 99.1%, 96.2%
     - 25,010
   * - ``acl_classifier``
     - PASS
     - +16.5 ps
     - +8.9 ps
     - 1.45% (VDD)
     - 86.7%
     - 99.5%, 98.4%
     - 26,018

The lock step reads the specification's locked limits from outside the
repository and had nothing to compare in the clone; in the working tree it
passes (0 of 3 locked files missing or changed at the top).

Pictures: ``images/acl_classifier_routed.png``, ``images/field_search_routed.png``,
``images/xp_cache_routed.png``.

Excerpt of the log (verdicts and own checks)::

   SIGNOFF PASS field_search: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS xp_cache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS acl_classifier: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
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
   FOUR-STATE long: 770 core cycles checked; after the last reset 40 results, alarm[0] high in 436 cycles; 2 write and 6 read responses
   FOUR-STATE PASS long
   FOUR-STATE short: 576 core cycles checked; after the last reset 40 results, alarm[0] high in 432 cycles; 1 write and 3 read responses
   FOUR-STATE PASS short
   FOUR-STATE long: 770 core cycles checked; after the last reset 40 results, alarm[0] high in 436 cycles; 2 write and 6 read responses
   FOUR-STATE PASS long
   FOUR-STATE short: 576 core cycles checked; after the last reset 40 results, alarm[0] high in 432 cycles; 1 write and 3 read responses
   FOUR-STATE PASS short
   PASS slvt_share: 0.0% of 3987 cells are SLVT (L 3987), at most 25%
   PASS utilization: 53.9% at the floorplan (482.5 um2 of cells, 5029.5 um2 of macros, core 107.57 x 95.04 um), target 54% within 1
   targets field_search: 2 pass, 0 fail
   PASS slvt_share: 0.0% of 25010 cells are SLVT (L 25010), at most 25%
   PASS utilization: 51.9% at the floorplan (3211.8 um2 of cells, 7724.6 um2 of macros, core 97.63 x 216.00 um), target 52% within 1
   targets xp_cache: 2 pass, 0 fail
   PASS slvt_share: 0.0% of 26018 cells are SLVT (L 26018), at most 25%
   PASS channels: 2 plain channels, the widest 2.16 um (u_field_src_addr | u_field_dst_addr), at most 12 um
   PASS sensor_position: u_sensor centre (205.99, 117.16) is 0.56 um from the die centre (206.06, 117.72), at most 20 um
   PASS sensor_halo: 0 instances within 4 um of u_sensor
   PASS sensor_routing: 0 signal nets on M1 M2 M3 M4 V1 V2 V3 V4 over u_sensor and its halo
   targets acl_classifier: 5 pass, 0 fail

Excerpt of the top's steps::

   PASS  design       14 of 14 items passed, 43 s
   PASS  placement    4 of 4 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  crossings    2 of 2 items passed, 336 s
   PASS  grid         9 of 9 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  rtl          6 of 6 items passed, 660 s
   PASS  parasitics   3 of 3 items passed, 673 s
   PASS  electrical   13 of 13 items passed, 673 s
   PASS  slack        36 of 36 items passed, 673 s
   PASS  corners      11 of 11 items passed, 673 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  bench        16 of 16 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 967 s
   PASS  clocks       16 of 16 items passed, 967 s
   PASS  constrained  19 of 19 items passed, 967 s
   PASS  sdc          21 of 21 items passed, 967 s
   PASS  coverage     3 of 3 items passed, 969 s
   PASS  ir           3 of 3 items passed, 1086 s
   PASS  routing      6 of 6 items passed, 1118 s
   PASS  macros       23 of 23 items passed, 1184 s
   PASS  gatesim      24 of 24 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 2519 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
