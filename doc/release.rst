Releases
========

A chip takes release 1.5, the 1.25 GHz grade, or release 1.4.1, the 1.19 GHz
grade, which carry the rule write mend of 1.4.1, and ``make handoff`` hands
off only these two. Releases 1.0 to 1.4 lose a rule write that was answered
OKAY when the core is reset before the write is made (*Interface of the ACL
classifier*, section Resets). They are kept to rebuild the chain of layouts
that 1.4.1 is made on, and are not for integration.

Release 1.5
-----------

Release 1.5 is the 1.25 GHz grade of the block: the 1.4.1 RTL, function,
register map and 15-cycle latency at 800 ps at SS, 625 M lookups per
second, implemented again from RTL at every level into the 1.4 outline,
pins and sensor place (*ACL classifier: design plan*, section The 1.25 GHz
grade). It builds with ``make GRADE=1g25`` under ``build/1g25`` and signs
off as ``field_search_1g25``, ``xp_cache_1g25`` and
``acl_classifier_1g25``. Release 1.4.1 remains the 1.19 GHz grade, and
``make signoff`` rebuilds the layouts of 1.0 to 1.4 unchanged before the
grade's.

Release 1.5 carries the rule write mend of 1.4.1: its partitions kept
their layouts, and its top was laid out again from the 1.4.1 RTL. ``make
signoff`` and ``make handoff`` default to it.

Release 1.5 is commit 41421ec. ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` from a clean clone of it, with an empty ``HOME``,
rebuilt the chain of 1.0 to 1.4 equal to its hashes (33 of 33 files), laid
out the grade's three levels to the same routed DEFs as the recorded runs,
and gave SIGNOFF PASS at ``field_search_1g25``, ``xp_cache_1g25`` and
``acl_classifier_1g25`` under the release bars (record 16 of 16 at each),
with flat timing at 800 ps and the own checks of 1.5, in one run of 1 h 53
min. ``make handoff`` in the same clone then gave HANDOFF PASS with 156
files (run record *Release 1.5: the 1.25 GHz grade*, section Release run
with the mend). The 1.5 layouts' hashes stand in ``runs/layouts/1.5.sha256``.

The grade's cells are LVT, with SLVT where timing repair asked for it (0.5%,
0.3% and 4.4% of the cells of the field partition, the cache and the top)
and RVT in the spare clusters. The partitions keep the 1.19 GHz shares of
the period across their ports and assume a least input delay of 15 ps, which
removed the hold buffers on their port paths. Spare clusters are placed
with the cells, for a reach of 30 um at two loads (10, 31 and 63 clusters),
each spare register on the clock tree. The power is 25.00, 79.25 and 206.53
mW, 2.9% to 3.7% above 1.4 and within the goals of the plan.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The figures come from the release 1.5 run, and equal those of the recorded
sign-off runs of the grade on the 1.4.1 RTL (run record *Release 1.5: the
1.25 GHz grade*, sections The rule write mend and Release run with the
mend).

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - 800 ps at SS, setup and hold at SS and FF in both modes
     - setup +43.3, +56.1 and +54.7 ps at SS; hold +7.3, +9.7 and +8.6 ps
       at FF (field, cache, top)
   * - Flat timing at 800 ps, both modes, budgets unchanged
     - setup +48.0 ps at SS, hold +7.0 ps at FF; 182 and 328 port delays
       against 560 ps
   * - 625 M lookups per second, at most 18 cycles
     - 625.0 M lookups/s, 15 cycles
   * - Same outline, pins and sensor place as 1.4
     - die, 321 pins and six fixed instances equal (``make
       check-outline-1g25``)
   * - SLVT within 25% of each level's cells
     - 0.5%, 0.3% and 4.4%
   * - Power goals of the plan
     - 25.00 mW (at most 25.5), 79.25 mW (80.5), 206.53 mW (209.0)
   * - IR drop within each level's share
     - 0.64%, 0.91% and 1.50%
   * - Spares designed in at placement
     - every register and row site within 30 um of a cluster at every level

Known weaknesses of 1.5:

* The power recovery after routing that the plan names was not run; the
  power goals are met without it.
* The grade's partition constraints give ``scan_en`` and ``test_mode`` a
  least input delay of 15 ps above their greatest of 0, which the timer
  swaps (STA-3438). Both are held constant in both modes, and the swap only
  adds 15 ps of setup pessimism on them.
* The sensor runs at 78.125 MHz, 5% above its specification; its owners
  must confirm it (*Integration notes*, section Speed grades).
* Hold at FF is 7.3 ps in the field partition and 8.6 ps at the top,
  against the flow's repair margin of 10 ps.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with a rule write that a core reset can no
longer lose: a ``RULE_CMD`` answered OKAY whose write still waits when
``rst_n`` falls is made in the reset's first cycle (*Interface of the ACL
classifier*, section Resets). The change is a functional ECO on the routed
1.4 top (*Functional ECO of release 1.4.1*): nine registers take new cones
of 37 cells, fed through 29 buffers at the drivers of the signals they read,
and 12 cells of the old cones go. The partitions are those of 1.3. ``make
signoff RELEASE=1.4.1`` signs it off as ``field_search_eco3``,
``xp_cache_eco3`` and ``acl_classifier_eco5``, and ``make handoff
HANDOFF_RELEASE=1.4.1`` hands it off.

Release 1.4.1 is commit 617380e. ``make signoff RELEASE=1.4.1 THREADS=4
SIGNOFF_FLAGS=--release`` from a clean clone of it rebuilt the chain of
layouts, found each earlier layout equal to its release's hashes (33 of 33
files), made the ECO to the same routed DEF as the work tree, and gave
SIGNOFF PASS at ``field_search_eco3``, ``xp_cache_eco3`` and
``acl_classifier_eco5`` under the release bars, with the flat timing of the
three levels and the own checks of 1.4.1, in one run of 1 h 39 min (run record
*Release 1.4.1: the rule write through a core reset*, section Release run).
Against 1.4, setup in function mode at SS is 39.146 ps (1.4: 39.126), hold
at FF 11.7 ps (11.8), the power 199.39 mW and the IR drop 1.4437%, both
unchanged within 0.01 mW and 0.0001 points; flat timing gives setup 30.8 ps
at SS and hold 11.7 ps at FF, as for 1.4. The ECO adds 66 cells, removes 12
and moves or resizes none. The 1.4.1 layouts' hashes stand in
``runs/layouts/1.4.1.sha256``. ``make handoff HANDOFF_RELEASE=1.4.1``, in the
same clone at commit dadee98, which changes only where the hand-off reads
the spare reach, gave HANDOFF PASS with 155 files.

Release 1.4
-----------

Release 1.4 is release 1.3 with a changed register map, made in metal alone
at the top with the spare cells of 1.3 (*Metal-only change of release
1.4*). ``ID`` reads 0xAC1C0002, and ``STATUS`` gains ``droop_alarm``,
``temp_alarm`` and the read-clear ``alarm_seen`` (bits 5 to 7). The
partitions are those of 1.3, with their layouts, views and sign-off runs.

Release 1.4 is commit 7e8bf26. ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` from a clean clone of it rebuilt the chain of
layouts (1.0, 1.1, 1.2, 1.3), found each earlier layout equal to its
release's hashes (30 of 30 files), and gave SIGNOFF PASS at
``field_search_eco3``, ``xp_cache_eco3`` and ``acl_classifier_eco4`` under
the release bars, with the flat timing of the three levels and the own
checks of 1.4, in one run of 1 h 26 min. ``make handoff`` then gave
HANDOFF PASS with 155 files (run record *Release 1.4: metal-only change of
the register map*, sections Release run and Hand-off). The change uses 16
spare cells (4 of cluster 09, 12 of cluster 20) and 38 nets, with no cell
added, removed, resized or moved, and changes the masks V1, M2, V2, M3, V3
and M4. Against 1.3, setup in shift mode at SS is 0.7 ps lower (1913.3 ps),
every other slack goal and the IR drop are unchanged, and the power is 2.2
uW higher. The 1.4 layouts' hashes stand in ``runs/layouts/1.4.sha256``.

A weakness of 1.4, kept in 1.4.1, stands: the stage of the ECO net
``eco4_identity_read`` (a spare NAND2 driving 39.9 um and two loads) is 98.2
ps at SS, over the 84 ps budget from which the reach rule is drawn, because
the plan's estimate counts one load. Its wire is within the reach of a NAND2
with one load (43.2 um) but over R at two loads (33 um), by the reach table
by fanout that came later (*Spare cells*, section Reach by fanout), and its
paths have 980 ps of setup slack. No other 1.4 ECO wire is over R at its own
fanout.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The figures come from the release 1.4 run and equal those of the recorded
run of ``acl_classifier_eco4``. The ECO wires were measured on the recorded
run (run record *Release 1.4: metal-only change of the register map*,
section ECO wires).

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Run
   * - Metal-only change, bounds fixed before routing
     - 0 cells added, removed, resized or moved (bounds 0). 38 nets rerouted
       (bound 38, the patch's nets). 16 spares used, 4 of cluster 09 and 12
       of cluster 20. Masks V1, M2, V2, M3, V3 and M4 change, and V4 and up
       are held.
     - ``acl_classifier_eco4`` goals and ``[frozen]``,
       ``make check-masks-eco4``, release 1.4 run
   * - Power within 1.3 plus 0.01 mW, IR drop within 0.01 points, every
       slack goal within 2 ps of 1.3, flat timing within 2 ps
     - 199.39003 mW (up 2.2 uW). IR drop 1.44%, unchanged. Setup at SS
       +39.1 ps in func mode and 1913.3 ps in shift mode (1.3: 1914.0 ps).
       Hold +11.8 ps at FF and +30.9 ps at SS, unchanged. Flat timing 6 of 6
       sessions within 2 ps of 1.3.
     - ``acl_classifier_eco4`` goals and ``make check-flat-eco4``, release
       1.4 run
   * - Every ECO wire within the reach R of its driver
     - Every wire within R. One stage (``eco4_identity_read``, 98.2 ps at
       SS) is over the 84 ps budget from which R is drawn, as described
       above.
     - ``make eco4-report`` on the recorded 1.4 run

The picture of the change, ``runs/images/acl_classifier_eco4_change.png``,
shows the used spares, the other spares, the new wiring by layer and the
sensor's halo.

Contents
~~~~~~~~

The 1.4 set, made by ``make handoff`` after its release run, held the kinds
of files of the 1.3 set, with the patched top in place of the 1.3 top, the
flat timing of the patched top with the 1.3 partitions, and the top's
spare-cell map with its 16 spares in use. It added the top's register map
(``acl_classifier/acl_classifier_registers.tsv``), written from the register
tables of the interface specification, which the 1.4.1 and 1.5 sets carry
too. The hand-off fails when those tables disagree with the offsets, access,
identity or ``STATUS`` bits of the patched RTL that the top was signed off
with, or when the specification has changed since the map was written. The
integration notes (*Metal-only changes*) list the files of the set that
differ from 1.3's.

Release 1.3
-----------

Release 1.3 is release 1.2 with clusters of spare cells at all three levels,
so that a functional fix can later be made in metal alone (*Spare cells*).
They were added by ECO on the routed 1.2 databases: 9 clusters in the field
partition, 22 in the cache and 36 at the top, each of 17 RVT cells with its
own tie cells, so that every register and row site lies within 38 um of a
cluster. No cell, wire, pin, clock tree or port budget of 1.2 changed, and
``make`` still rebuilds 1.0, 1.1 and 1.2 exactly before the 1.3 ECOs, which
``make signoff`` checks against each release's layout hashes. Its hand-off
set added a spare-cell map of each level.

Release 1.3 is commit 92ad10b. ``make signoff SIGNOFF_FLAGS=--release`` from
a clean clone of it rebuilt the chain of layouts (1.0, 1.1, 1.2), found each
earlier layout equal to its release's hashes (21 of 21 files), and gave
SIGNOFF PASS at ``field_search_eco3``, ``xp_cache_eco3`` and
``acl_classifier_eco3`` under the release bars, with the flat timing of the
three levels and the own checks of 1.3, in one run of 1 h 45 min. ``make
handoff`` then gave HANDOFF PASS with 153 files (run record *Release 1.3:
spare cells by ECO*, section Release run). Every slack is within 1 ps of
1.2, the power is within the 1.2 figure plus the spares' leakage, and the IR
drop is unchanged. The 1.3 layouts' hashes stand in
``runs/layouts/1.3.sha256``; ``make check-layout-hashes`` checks a rebuild
against them.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The figures come from the release 1.3 run and equal those of the recorded
runs of the 1.3 levels. Each row gives ``field_search``, ``xp_cache`` and
the top in that order.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Run
   * - Every register and row site within R = 38 um of a spare cluster, no
       spare input floating
     - Worst 35.2, 36.4 and 35.6 um from a row site (34.5, 35.6 and 34.9 um
       from a register). 333, 814 and 1,332 inputs tied. The check fails
       with one cluster deleted.
     - ``make check-spares-LEVEL_eco3``, ``make test-spare-coverage-eco3``,
       release 1.3 run
   * - ECO bounds fixed before routing
     - Cells added 153, 374 and 612 (bounds 153, 374 and 612). Nets rerouted
       18, 44 and 72 (bounds 18, 44 and 72). None removed, resized or moved.
       The partitions' M4 to M6 are unchanged.
     - ``*_eco3`` goals and ``[frozen]``, release 1.3 run
   * - Power within 1.2 plus the spares' leakage, IR drop within 0.01
       points, every slack within 1 ps
     - 24.29, 76.44 and 199.39 mW (up 0.02, 0.15 and 0.39 uW). IR drop
       0.62%, 0.78% and 1.44%, unchanged. Setup at SS +23.3, +72.4 and +39.1
       ps. Hold at FF +9.1, +10.2 and +11.8 ps. The largest slack loss is
       0.09 ps. Flat timing +30.8 ps (setup) and +11.7 ps (hold), 6 of 6
       sessions within 1 ps of 1.2.
     - ``*_eco3`` goals and ``make check-flat-eco3``, release 1.3 run

Pictures of the 1.3 levels' spare clusters with their reach (the top with
the sensor's halo): ``runs/images/acl_classifier_eco3_spares.png``,
``runs/images/field_search_eco3_spares.png`` and
``runs/images/xp_cache_eco3_spares.png``.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.2 stand. These are new in 1.3:

* The spare register's clock is tied low. A change that uses it must route
  CLK to a clock-tree leaf, which adds a sink and a little skew to that leaf,
  and must stitch it into a chain to keep full scan.
* Three clusters sit in the 10.8 um channel under the cache, which carries
  the east strip's clock, reset and scan nets, because its middle rows lie
  beyond R of any other row.
* The reach rests on the Elmore delay of an ideal wire and a 40 ps input
  slew. A change on a path with less slack than the spare's delay must
  still be timed, and the two-stage spares (XOR2x1 and AO22x1) reach only
  36 and 30 um within the same budget.
* The spares carry no dont-touch mark in the DEF. A later flow step that
  removes cells without loads would take them out, so a later ECO script
  must keep them.

Release 1.2
-----------

Release 1.2 is release 1.1 with less power: every level's layout was
changed by ECO on its routed 1.1 database (*Power recovery ECO*), without
changing function, clock trees, pins, outlines or the partitions' port
budgets. LVT cells with slack to spare became RVT cells of the same
footprint at all three levels, and the top lost the hold buffers whose paths
keep the hold guard band without them. ``make`` still rebuilds 1.0 and 1.1
exactly before the 1.2 ECOs.

Release 1.2 is commit 2796ee3. ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone of it, with an empty ``build/``, rebuilt 1.0, the 1.1 ECO and
the 1.2 ECOs and gave SIGNOFF PASS at all seven configurations
(``field_search``, ``xp_cache``, ``acl_classifier``,
``acl_classifier_eco1``, ``field_search_eco2``, ``xp_cache_eco2`` and
``acl_classifier_eco2``) under the release bars, with the three flat steps
and the own checks, in 3 h 11 min; ``make handoff`` then built and read back
the 1.2 hand-off (run record *Release 1.2: power recovery by ECO*, section
Release run). The figures below come from that run, and equal those of each
level's recorded sign-off. The run gave the figures of 1.0 and 1.1 again,
flat timing included.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - IR drop
     - Power
     - Own leakage at SS
   * - ``field_search_eco2``
     - PASS
     - +23.3 ps
     - +9.1 ps
     - 0.62%
     - 24.29 mW each
     - 17.93 uW (-65.2%)
   * - ``xp_cache_eco2``
     - PASS
     - +72.4 ps
     - +10.2 ps
     - 0.78%
     - 76.44 mW
     - 76.96 uW (-73.5%)
   * - ``acl_classifier_eco2``
     - PASS
     - +39.2 ps
     - +11.8 ps
     - 1.44% (VDD)
     - 199.39 mW
     - 75.13 uW (-75.0%)

The top removed 1,562 of its 2,739 hold buffers, 968 of them on AXI-to-core
crossings, and rerouted 2,364 nets; no cell moved. The partitions changed no
wire. The sign-off power of the top fell from 200.06 to 199.39 mW. Flat
timing across the three levels gave setup +30.8 ps at SS and hold +11.7 ps
at FF, within 2 ps of 1.1 in every session.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The figures come from the release 1.2 run. Each row gives ``field_search``,
``xp_cache`` and the top in that order.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Run
   * - Own-cell leakage at SS at least 40% below 1.1
     - 51.6 to 17.9 uW, 290.8 to 77.0 uW and 300.2 to 75.1 uW
     - ``make check-leakage-eco2`` on the routed layouts, release 1.2 run
   * - Power at or below 1.1, slack within 2 ps, IR drop no higher
     - 24.29, 76.44 and 199.39 mW. Setup +23.3, +72.4 and +39.2 ps. Hold
       +9.1, +10.2 and +11.8 ps. Flat timing +30.8 ps (setup) and +11.7 ps
       (hold).
     - ``*_eco2`` goals and ``make check-flat-eco2``, release 1.2 run
   * - ECO bounds fixed before routing
     - 3,027, 22,106 and 20,073 swaps. 1,562 hold buffers removed, 1,177
       left. 2,364 nets rerouted (at most 2,445). No cell moved or added.
       The partitions' wiring is unchanged.
     - ``*_eco2`` goals and ``[frozen]``, release 1.2 run

Pictures of the 1.2 levels' threshold flavours and removed hold buffers:
``runs/images/acl_classifier_eco2_vt.png``,
``runs/images/field_search_eco2_vt.png`` and
``runs/images/xp_cache_eco2_vt.png``. The routed 1.2 top is
``runs/images/acl_classifier_eco2_routed.png``.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.1 stand. These are new in 1.2:

* The swaps and the buffer removal were judged with the flow's extraction.
  The guard bands cover the gap to the sign-off seen on the 1.1 layouts, and
  at the top two take-back steps cover shift-mode budgets and the gap to
  flat timing, both of which the first top run showed.
* A partition's port budgets are timed from the register at the mean clock
  arrival, which the swaps moved. The cache's input hold at FF lost up to
  1.8 ps though no cell of those paths changed.
* The sign-off power fell by 0.68 mW at the top (0.3%), since macros take
  96% of it: the SRAMs at the limits' figures and the partitions at their
  own runs'. Leakage at SS, which the
  sign-off does not measure, fell by 65 to 75%.
* The hold slack that each removed buffer's paths keep without it was read
  at FF and SS in one session, with the flow's constraints, which time both
  modes' paths at once; it was not read in each mode and corner apart. The
  finished top was then timed in each mode and corner apart, and its
  sign-off and flat timing passed in both modes.
* The partitions keep their hold buffers, and no cell was downsized, for
  the reasons in the plan (run record *Release 1.2: power recovery by ECO*,
  section The plan).

Release 1.1
-----------

Release 1.1 of the ACL classifier is release 1.0 with a hysteresis of 8
codes on both alarm bits (interface specification, *Sensor and alarm*). It is
the state of commit 79770ca. The change was made as a functional ECO
on the routed top of 1.0 (*Functional ECO of release 1.1*), so the partitions
are those of 1.0, with their layouts, views and sign-off runs, and ``make``
still rebuilds 1.0 exactly before the ECO. It was built and signed off in one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty
``build/``, which gave SIGNOFF PASS at ``field_search``, ``xp_cache``,
``acl_classifier`` and ``acl_classifier_eco1`` under the release bars, with
the flat timing of both tops and the own checks. ``make handoff`` followed
(see the run record *Release 1.1: the alarm hysteresis ECO*).

Contents
~~~~~~~~

The 1.1 set, made by ``make handoff`` after its release run, held the same
kinds of files as the 1.0 set below, with the patched top in
place of the 1.0 top and the 1.0 partitions unchanged, the flat timing
reports of the patched top with the 1.0 partitions, and a manifest that names
commit and runs.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (release bars)
     - Setup, SS
     - Hold, FF
     - IR drop
     - Placed cells
     - Power
   * - ``field_search`` (1.0)
     - PASS
     - +22.9 ps
     - +7.8 ps
     - 0.62%
     - 3,870 (four instances)
     - 24.3 mW each
   * - ``xp_cache`` (1.0)
     - PASS
     - +72.3 ps
     - +10.5 ps
     - 0.78%
     - 24,656
     - 76.8 mW
   * - ``acl_classifier_eco1``
     - PASS
     - +26.8 ps
     - +10.0 ps
     - 1.45% (VDD)
     - 23,064 own, 63,200 over all levels
     - 200.1 mW

The ECO added 98 cells and removed 24 (bounds 98 and 24), rerouted 202 nets
(bound 206) and moved no cell, and the released placement, clock tree, pins,
pin order and outline are unchanged (``acl_classifier_eco1`` goals and
``[frozen]``). Every bench run passes on the patched RTL and netlists, and
the bench fails ``test=sensor`` with the compare of 1.0 (bench, gate
simulation and faults steps of ``acl_classifier_eco1``). Flat timing of
the patched top with the 1.0 partitions passed in both modes, with setup
+31.0 ps at SS and hold +7.8 ps at FF. The workload still runs at 595.2 M
lookups per second with at most 15 cycles from header to result. The 1.0 top
was signed off again in the same run with its 1.0 figures, and the own checks
passed on both tops. The figures come from the release 1.1 sign-off at
commit 79770ca, and the release 1.2 run gave them again.

Pictures of the patched top and its ECO region from the release 1.1 run:
``runs/images/acl_classifier_eco1_routed.png`` and
``runs/images/acl_classifier_eco1_region.png``.

Known weaknesses
~~~~~~~~~~~~~~~~

The weaknesses of 1.0 below stand, except the field command claim, which is
now checked. These are new or changed in 1.1:

* The field command check binds a checker into each field partition. The
  sign-off's bench may not reach inside the design, so the check runs as an
  own check beside it (``make check-field-commands``), over every run of the
  bench on the RTL of 1.0 and on the patched copy. It does not run on the
  netlists.
* The frozen table lists the 24 swept cells of the 1.0 alarm compare under
  ``except``. The 104 filler cells that the ECO removed stand in comments
  beside it, because the sign-off's placement comparison leaves filler out
  and fails an ``except`` entry that matches no change (seen as "104
  frozen.except names that match no change").
* The bound on ``nets_rerouted`` counts the held nets that routing had to
  open, which the routing step finds and the plan does not.
* The alarm paths' slack before and after the ECO comes from the flow's own
  extraction. The sign-off reports give only each corner's worst paths.

Release 1.0
-----------


Release 1.0 of the ACL classifier is the state of commit eed43c5, with the
RTL frozen at commit 4373275. It was built and signed off in one
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty
``build/``, followed by ``make handoff`` (see the run record *Release
sign-off from a clean checkout*).

Contents
~~~~~~~~

The 1.0 set, made by ``make handoff`` after its release run, held, for each
of ``field_search``, ``xp_cache`` and ``acl_classifier``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Files
   * - Layout
     - GDS and DEF
   * - Abstract
     - LEF. The top's has its pins on their edges and layers, M1 to M7
       blocked, and the VDD, VSS and VDD_SNS pins on the M9 straps under the
       bump pads.
   * - Timing views
     - Liberty at SS, TT and FF, each written in a session of its own corner
   * - Netlist and parasitics
     - the signed-off netlist, SPEF at SS, TT and FF
   * - Constraints
     - one stand-alone file per mode (func, shift) and corner, with port
       delays as numbers counted from the routed tree's mean clock arrival
   * - Reports
     - setup at SS and hold at SS and FF in both modes, IR drop of each supply
       (worst drop and where), the power report

and once for the block: the partition budgets file, the flat timing reports,
a drop map of the top, the sensor's views (abstract, Liberty at three
corners, port stub), the read-back logs and a manifest with each file's
digest, the commit and the run that made it. The integration notes give what
the chip needs to place, supply, clock and connect the block.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (release bars)
     - Setup, SS
     - Hold, FF
     - IR drop
     - Placed cells
     - Power
   * - ``field_search``
     - PASS
     - +22.9 ps
     - +7.8 ps
     - 0.62%
     - 3,870 (four instances)
     - 24.3 mW each
   * - ``xp_cache``
     - PASS
     - +72.3 ps
     - +10.5 ps
     - 0.78%
     - 24,656
     - 76.8 mW
   * - ``acl_classifier``
     - PASS
     - +30.1 ps
     - +10.0 ps
     - 1.45% (VDD)
     - 22,990 own, 63,126 over all levels
     - 200.1 mW

Flat timing across the levels passed in both modes: setup +32.9 ps at SS and
hold +7.8 ps at FF, with the partitions' port delays equal to the budget
table. The workload runs at 595.2 M lookups per second with at most 15 cycles
from header to result. The own checks passed: scan flush of all 14 chains,
the four-state reset check on the RTL and the netlist, and the layout targets.
Each design review fault patch failed its bench run. The figures come from
the release sign-off at commit eed43c5. The release 1.1 and 1.2 runs
rebuilt the same layouts and gave the same figures for the partitions and
the 1.0 top.

Pictures of the routed levels from the release 1.0 run:
``runs/images/acl_classifier_routed.png``,
``runs/images/field_search_routed.png`` and
``runs/images/xp_cache_routed.png``.

Known weaknesses
~~~~~~~~~~~~~~~~

* Mutants: at the release bars only the top's testbench counts, so
  ``field_search`` shows 27 of 30 there. The partition's own bench, an extra
  bench, catches all 30 in the recorded run and in CI. Survivors that no
  port shows are listed with their reasons in the verification plan, section
  Mutants. Those reasons are reading of the RTL; the sign-off's proofs did
  not decide them in time. The survivors at the release bars are these:

  * ``field_search``: the four ``field_search_command`` mutants (the
    staging word 7 gate, the command fields captured every cycle, and
    ``command_valid`` inverted or stuck at 1 in the write request), which
    the partition's own bench catches, and ``valid[2]`` inverted at the
    root, which only a root write during a lookup of its bank would show.
    The interface forbids such a write.
  * ``xp_cache``: a lost reset of one set's valid bits (the first commit
    clears them before any hit) and a pending entry freed early (no
    resolution stays two cycles).
  * ``acl_classifier``: set-hash bit 5 (every set moves alike for lookups
    and fills), bit 26 of a rule's protocol word (unused by the format), two
    field command mutants seen from the top (a write a cycle late, or the
    same data written again) and the protocol command bank register (it
    already holds the shadow bank).
* Hold buffers: the top still carries 2,739, half of its earlier count,
  since the scan chains follow the clock leaves. About 1,100 sit on AXI to
  core crossings that keep over 50 ps of hold slack at FF, a surplus of the
  global-route repair (see the run record *Hold buffers by class*).
* The worst setup path of every level is an input port whose capturing
  register is clocked 27 to 50 ps before the level's mean arrival:
  ``rst_n`` into ``u_result.held_mres_valid`` at the top, ``lookup_key[9]``
  into ``in_key[9]`` in the cache and ``cfg_valid`` into
  ``u_command.op[1]`` in the field partition. The hold limits are a shift
  step between two protocol table leaves at the top, ``lookup_bank`` into
  the cache, and a staging word into a field SRAM against its 50 ps hold.
  The run record *Closure: the limiting paths* gives each path and what
  would widen it.
* SRAM timing rests on typical-only views with a 10% derate and is an
  estimate.
* The block places 63,126 cells against about 110,000, because the field
  partition keeps its search state in its memories and nothing was added to
  reach a size. It holds 30 SRAM macros against 27, since the cache has 11
  ways where the estimate assumed 8. Eleven ways brought the cache nearest
  its planned 22,000 cells at trial synthesis. The outline is 1.75:1
  against about 2:1, because it is derived from its contents. The cache and
  the channel below it set the height, and the field columns, east column,
  cache and east strip set the width. Reaching 2:1 would add about 60 um of
  empty width (see the plan, sections Size and Floorplan).
* The field partition drops a command sent in the second cycle after reset;
  that the top never sends one then rests on reading the control's reset.
* The top's Liberty view has no derates in it. The chip must apply its own
  on-chip variation to the block's arcs, 10% on the rule SRAMs included.
* The hand-off's check of the top's Liberty against its routed timing uses
  the same constraints and libraries as the model writer, at one table
  point per arc.

Open
~~~~

Nothing is on the pending list. Not part of 1.0: a scan test pattern set
(the project flushes every chain, but writes no ATPG patterns), metal fill,
and the hold repair change above.

Make targets
------------

Each release's ECO has targets of its own, besides ``make signoff``,
``make handoff`` and ``make check-own``, which take the release from
``RELEASE`` and ``HANDOFF_RELEASE``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make flat-timing``
     - Flat timing of the 1.0 top with the partitions' signed-off netlists
       and parasitics
   * - ``make route-acl_classifier_eco1``
     - The release 1.1 ECO on the routed 1.0 top: patched sources,
       synthesis, plan, edit, routing of the touched nets, extraction and GDS
   * - ``make signoff-acl_classifier_eco1``, ``make flat-timing-eco1``
     - The sign-off of the patched top, and flat timing of it with the 1.0
       partitions
   * - ``make route-LEVEL_eco2``, ``make signoff-LEVEL_eco2``,
       ``make flat-timing-eco2``
     - The release 1.2 power recovery ECO of ``field_search``, ``xp_cache``
       or ``acl_classifier`` on its routed 1.1 layout, its sign-off, and flat
       timing of the three ECO'd levels
   * - ``make check-leakage-eco2``, ``make power-breakdown``
     - Own-cell leakage of the 1.1 and 1.2 levels at SS and TT, and the
       sign-off's power by group, unit and class
   * - ``make route-LEVEL_eco3``, ``make signoff-LEVEL_eco3``,
       ``make flat-timing-eco3``
     - The release 1.3 spare-cell ECO of a level on its routed 1.2 layout,
       its sign-off, and flat timing of the three levels with their spares
   * - ``make route-acl_classifier_eco4``,
       ``make signoff-acl_classifier_eco4``, ``make flat-timing-eco4``
     - The release 1.4 metal-only change on the routed 1.3 top (plan, spare
       reconnection, routing of the patch's nets, extraction and GDS), its
       sign-off with the 1.3 partitions, and flat timing of the three levels
   * - ``make eco4-compare``, ``make eco4-config``, ``make eco4-report``,
       ``make check-masks-eco4``, ``make picture-eco4``
     - The registers that the 1.4 RTL changes, its ``[frozen]`` table and
       bounds from the plan, the patch's timing and wire lengths against the
       plan, the masks that differ from 1.3, and the picture of the change
   * - ``make check-own``
     - The own checks of ``RELEASE``. Those of 1.4 are spare coverage with
       the used spares marked, scan flush with the new register, layout
       targets, flat timing against 1.3, the four-state and field command
       checks on the release's RTL, and the mask comparison.
       ``check-own-1.3`` and earlier are those that each release ran.
   * - ``make handoff HANDOFF_RELEASE=1.4.1``
     - The hand-off folder ``build/handoff/1.4.1/`` after ``make signoff
       RELEASE=1.4.1``, with its read-backs, the spare-cell maps with the
       used spares marked and the top's register map. ``make handoff``
       gives that of 1.5 in ``build/handoff/1.5/``, and stops on releases
       1.0 to 1.4.
