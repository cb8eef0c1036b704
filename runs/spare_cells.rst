Release 1.3: spare cells by ECO
===============================

Release 1.3 adds clusters of spare cells to all three levels by ECO on the
routed 1.2 databases, so that a later functional fix can be made in metal
alone (method in *Spare cells*). This record gives the plan's figures, the
runs that shaped the ECO, and the sign-off of the three levels.

The plan
--------

The plan was written by ``scripts/spare_plan.py`` from the routed 1.2 DEFs
before any edit. The reach is R = 38 um, set by NAND3x1 (85.5 ps at 40 um
against the budget of 84 ps). The clusters stand on a 34 um lattice, and
the plan adds a cluster where a row site or register is still more than
34 um from every lattice cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Lattice clusters
     - Added
     - Cells
     - Spare area
     - Planned leakage, SS / TT
     - Bounds: added, rerouted
   * - ``field_search``
     - 8
     - 1
     - 153
     - 18.0 um2 (2.8%)
     - 190.9 / 12.3 nW
     - 153, 18
   * - ``xp_cache``
     - 21
     - 1
     - 374
     - 43.9 um2 (1.1%)
     - 466.7 / 30.1 nW
     - 374, 44
   * - ``acl_classifier``
     - 33
     - 3
     - 612
     - 71.9 um2 (2.0%)
     - 763.7 / 49.2 nW
     - 612, 72

The bounds on ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0.
The planned leakage adds under 0.0001 mW to any level, so each power goal is
the 1.2 figure rounded up to the next 0.01 mW.

Runs that shaped the ECO
------------------------

The first routing of the field partition's tie nets stopped in detailed
routing::

   [ERROR DRT-0073] No access point for spare_06_nor3_0/A (NOR3x1_ASAP7_75t_R).
   5 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Cluster 6 had gone into filler in the field spine under existing M2
wiring, which the ECO holds as special nets, so five inputs had no free
track. The free runs now leave out every stretch of a row under signal
wiring on M1 or M2 or their vias, and all three levels then routed with no
violation in the first round.

A first sign-off of ``field_search_eco3`` (``--out
build/signoff_try/field_search_eco3``) failed two checks and passed every
other, with each slack equal to 1.2's::

   FAIL  grid         6 of 7 items passed
         fail pins: 310 supply pins are on no net of their kind ...: FILLER_0_257/VDD, ...
   FAIL  frozen       12 of 13 items passed
         fail listed: 144 frozen.except names that match no change: spare_00_tie_high, ...
         note: logic: frozen.except allows 9 changes

The refill ran in a session read from the spliced DEF, which keeps no global
connection rules, so the new filler was left off the rails. The refill moved
into the edit session, before the tie nets are routed, so that the router
also sees the filler. The frozen comparison sees only the 9 spare registers
as changes (logic and clock tree), since the spare gates and tie cells drive
nothing that it follows. The exception list now names the spare registers
alone.

A first sign-off of the top then failed the grid check in the same way,
with 2,478 pins of the spares and new filler unconnected. The 1.2 top's
database was itself read back from a DEF, so it has no global connection
rules either. The edit now joins every unconnected supply pin of a new cell
to ``VDD`` or ``VSS`` directly. The partitions' layouts came out byte for
byte as before, and the three levels were signed off again from the start.

Coverage
--------

``make check-spares-LEVEL_eco3`` on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares, tie cells
     - Registers
     - Row sites
     - Worst register
     - Worst row site
   * - ``field_search``
     - 9
     - 135, 18
     - 846
     - 318,592
     - 34.5 um
     - 35.2 um
   * - ``xp_cache``
     - 22
     - 352, 44
     - 5,319
     - 810,416
     - 35.6 um
     - 36.4 um
   * - ``acl_classifier``
     - 36
     - 540, 72
     - 5,758
     - 1,349,910
     - 34.9 um
     - 35.6 um

Every spare input is tied (333, 814 and 1,332 inputs). With one cluster
deleted (``make test-spare-coverage-eco3``) the check fails at every level,
with 4,482, 6,088 and 540 row sites beyond R.

Sign-off
--------

After the fixes above, the three levels were signed off in order, the
partitions side by side and then the top, each with ``--record``: SIGNOFF
PASS with 29, 30 and 31 checks passed. The top's run read the partitions'
new views and reports. Excerpt of the top's run::

   PASS  frozen       7 of 7 items passed, 43 s
   PASS  grid         9 of 9 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  slack        36 of 36 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  bench        16 of 16 items passed, 872 s
   PASS  gatesim      24 of 24 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 2888 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS acl_classifier_eco3: 31 passed; not applicable: antenna, rebuilt, record

The bench and the gate-level runs passed on the ECO'd netlists, and DRC,
LVS and density are clean at every level. The bounds beside their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``field_search``
     - ``xp_cache``
     - ``acl_classifier``
   * - ``cells_added`` (bound)
     - 153 (153)
     - 374 (374)
     - 612 (612)
   * - ``nets_rerouted`` (bound)
     - 18 (18)
     - 44 (44)
     - 72 (72)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - filler taken out, not counted
     - 111
     - 288
     - 481

Against 1.2 (the 1.2 figures are those of its release run):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``field_search``
     - ``xp_cache``
     - ``acl_classifier``
   * - Power at TT (mW)
     - 24.29112 to 24.29114
     - 76.44359 to 76.44374
     - 199.38744 to 199.38784
   * - IR drop
     - 0.62%, unchanged
     - 0.78%, unchanged
     - 1.44% (VDD), unchanged
   * - Setup, func SS (ps)
     - +23.28 to +23.28
     - +72.40 to +72.36
     - +39.22 to +39.13
   * - Setup, shift SS (ps)
     - +1,271.28 to +1,271.28
     - +1,320.40 to +1,320.36
     - +1,913.96 to +1,913.96
   * - Hold, FF, both modes (ps)
     - +9.12, unchanged
     - +10.24, unchanged
     - +11.78, unchanged
   * - Hold, SS, both modes (ps)
     - +27.69, unchanged
     - +24.25 to +24.21
     - +30.92, unchanged

The largest loss is 0.09 ps, at the top's functional setup. The partitions
held every wire on M4 to M6 (the ``frozen`` layers), and their slack moved
by at most 0.04 ps. Power rose by 0.02, 0.15 and 0.39 uW. The spares' own
leakage at TT accounts for 12, 30 and 49 nW of it, and the top also counts
the partitions' rise, four field instances and the cache. The rest was not
traced.

Flat timing across the three levels (``make flat-timing-eco3``) passed in
all four sessions, and ``make check-flat-eco3`` held each session's worst
slack within 1 ps of the 1.2 release run's::

   PASS func.FF hold: 11.7 to 11.7 ps (+0.0)
   PASS func.SS hold: 30.9 to 30.9 ps (+0.0)
   PASS func.SS setup: 30.8 to 30.8 ps (+0.0)
   PASS shift.FF hold: 11.7 to 11.7 ps (+0.0)
   PASS shift.SS hold: 30.9 to 30.9 ps (+0.0)
   PASS shift.SS setup: 1911.3 to 1911.7 ps (+0.4)
   flat compare: 6 of 6 within 1 ps

Leakage of the spares
---------------------

``make spare-leakage`` reads the project's leakage tables of the 1.3 and 1.2
layouts (``flow/common/leakage.tcl``). The measured figures lie within 3% of
the plan's, and below it, since the timer also reads the tied inputs'
states:

.. list-table::
   :header-rows: 1

   * - Level
     - SS (nW)
     - Share of 1.2 own-cell leakage, SS
     - TT (nW)
     - Share, TT
   * - ``field_search``
     - 186.5
     - 1.04%
     - 12.2
     - 0.74%
   * - ``xp_cache``
     - 455.9
     - 0.59%
     - 29.8
     - 0.43%
   * - ``acl_classifier``
     - 746.0
     - 0.99%
     - 48.7
     - 0.75%

Own checks
----------

``make check-own-1.3`` passed: the coverage of every level, its failure
with one cluster deleted, the scan flush (2, 4 and 8 chains, with 9, 22 and
36 spare registers off the chains and tied low), the layout targets (no
instance in the sensor's halo, no signal net on M1 to M4 over it), the
spares' leakage, the flat comparison, and the four-state and field command
checks on the 1.1 RTL.

Pictures
--------

``runs/images/field_search_eco3_spares.png``,
``runs/images/xp_cache_eco3_spares.png`` and
``runs/images/acl_classifier_eco3_spares.png`` (``make picture-eco3``) show
each level's clusters in red with their reach as blue diamonds, and at the
top the sensor's halo in green.

.. image:: images/acl_classifier_eco3_spares.png

Rebuild from a clean clone
--------------------------

A fresh clone of commit 0c9faeb with an empty ``build/`` rebuilt the whole
chain (1.0, the 1.1 ECO, the 1.2 ECOs and the 1.3 ECOs) in 10 min with
``THREADS=4``, without a sign-off. ``make check-layout-chain`` passed
(9 of 9, 3 of 3 and 9 of 9 files of 1.0, 1.1 and 1.2), and the three 1.3
DEFs and final netlists came out byte for byte equal to those signed off
above.

Release run
-----------

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 92ad10b, with an empty ``build/``, from 03:47:56 to 05:33:22 on
2026-12-24 (1 h 45 min), followed by ``make layout-hashes RELEASE=1.3`` and
``make handoff THREADS=2`` in the same clone. It ended with every verdict
PASS and exit status 0:

* 03:48 to 04:03: the chain of layouts (1.0 from the RTL, the 1.1 ECO, the
  three 1.2 ECOs and the three 1.3 ECOs), and ``check-layout-chain``: 9 of 9,
  3 of 3 and 9 of 9 files of 1.0, 1.1 and 1.2 matched their committed hashes.
* 04:03 to 04:24: ``field_search_eco3`` and ``xp_cache_eco3`` side by side
  (8 and 21 min).
* 04:24 to 05:31: ``acl_classifier_eco3`` (67 min; its checks run side by side,
  and DRC ended last, 61 min in).
* 05:31 to 05:33: ``flat-timing-eco3`` and ``check-own-1.3``.

The release run of 1.2 signed off seven configurations in 3 h 11 min; this
one signs off the three of 1.3 and checks the rest by hash.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Setup, func SS
     - Hold, FF
     - IR drop
     - Power
   * - ``field_search_eco3``
     - PASS
     - 30 (n/a: antenna, rebuilt, levels, faults)
     - +23.28 ps
     - +9.12 ps
     - 0.62%
     - 24.29114 mW
   * - ``xp_cache_eco3``
     - PASS
     - 31 (n/a: antenna, rebuilt, levels)
     - +72.36 ps
     - +10.24 ps
     - 0.78%
     - 76.44374 mW
   * - ``acl_classifier_eco3``
     - PASS
     - 32 (n/a: antenna, rebuilt)
     - +39.13 ps
     - +11.78 ps
     - 1.44%
     - 199.38784 mW

Each check count is one more than in the recorded runs above: the record
step, which the release bars add, compared each configuration's figures
with those recorded and passed. Every figure in the three sign-off reports
equals that of the recorded runs, except the field partition's mutant
scores: under the release bars only the top bench counts, and it caught 27
of 30 (``all``) and 18 of 20 (``control``), the same draw and the same
survivors as in the release 1.2 run (verification plan, section
*Mutants*). The verdict lines, from the run's log::

   SIGNOFF PASS field_search_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acl_classifier_eco3: 32 passed; not applicable: antenna, rebuilt
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned
   SPARE COVERAGE PASS field_search: 9 clusters hold every register and row site within 38.000 um, 333 spare inputs tied
   SPARE COVERAGE PASS xp_cache: 22 clusters hold every register and row site within 38.000 um, 814 spare inputs tied
   SPARE COVERAGE PASS acl_classifier: 36 clusters hold every register and row site within 38.000 um, 1332 spare inputs tied
   scan flush field_search: 2 of 2 chains pass, 0 faults in the chain report
   scan flush xp_cache: 4 of 4 chains pass, 0 faults in the chain report
   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   flat compare: 6 of 6 within 1 ps
   four-state files: 2 of 2 scenarios pass

``runs/layouts/1.3.sha256`` was written from this run's nine 1.3 layouts
(DEF, GDS with write dates zeroed, final netlist of each level). The
layouts of the recorded runs above, in this checkout's build, match it
(9 of 9), so the two sets of layouts are the same.

The partitions' eco3 timing views, which the top reads, are written as
before, each in a session with only its corner's libraries loaded and from
the constraints without ``set_driving_cell``. In the release run's views of
the field partition, the first row of the clock-to-output rise table of
``class_data[0]`` (ps) keeps each corner's own delays:

.. code-block:: text

   ss 204.79,212.87,235.81,325.57,445.03
   tt 148.55,153.85,168.97,227.77,305.98
   ff 116.29,120.23,131.05,172.66,228.07

``make picture-eco3`` in the release clone drew the three pictures again,
byte for byte equal to those committed under ``runs/images/``.

Hand-off
--------

``make handoff THREADS=2`` in the release clone, from 05:34:06 to 05:36:49,
read the release run's sign-off folders and gave::

   HANDOFF PASS: release 1.3, 153 files in build/handoff/1.3, listed in MANIFEST.txt

The 153 files are the 147 of 1.2's set and the three spare-cell maps with
their coverage logs. The clone's tree was clean afterwards but for the new
hash file. The stand-alone constraint read-backs first failed on the spare
registers' tied clock pins in this checkout; they now accept such a pin only
where the map lists an available spare register. The hand-offs of 1.2, 1.1
and 1.0 were run with the same scripts on the sign-off folders of the
release 1.2 run, and gave HANDOFF PASS with 147 files each, as before.

Open
----

Nothing of release 1.3 is open. The pending lists are empty, and no check
stands as a ``tool:`` row. The weaknesses of the spares are listed in the
release notes.
