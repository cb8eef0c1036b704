Release 1.4.1: the rule write through a core reset
===================================================

A ``RULE_CMD`` answered OKAY was lost when the core was reset before the
write was made. The write waits at least 20 cycles after the request and
then until every pending entry is free and the engine is idle, which takes
hundreds of cycles while a miss is scanned, and the core reset cleared
``rule_busy``, so the waiting write was never issued. Releases 1.0 to 1.4
have the fault. Release 1.4.1 mends it as a functional ECO on the routed
1.4 top (*Functional ECO of release 1.1*, *Functional ECO of release
1.4.1*), and the 1.25 GHz grade takes the same mend in a new layout of its
top.

The fault and the test
----------------------

The bench case of ``eco/rule_write_reset_tb.patch`` runs in ``test=resets``
(*Verification*, section Release 1.4.1 cases). A protocol 200 header starts
a scan of about 260 cycles, ``RULE_CMD`` = 3 with action 0x05 is answered
OKAY, STATUS reads 0x0000011B, ``rst_n`` falls for one to three cycles,
STATUS reads 0, and after a ``COMMIT`` a new protocol 3 miss must resolve to
rule 3 with action 0x05. The faults step of the sign-off run below builds
the 1.4 RTL with the bench patch (fault ``release_1_4_rule_write``), and the
two fault patches of the mend, and each fails ``test=resets``, while the
bench step passes all twelve runs on the 1.4.1 RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  faults       8 of 8 items passed
   release_1_4_rule_write: ERROR: cycle 40587: rule write waiting, 1-cycle core reset: resolution of miss id 0 names rule 3 action 2a, expected rule 3 action 05
   rule_busy_kept_by_reset: ERROR: cycle 40548: rule write waiting, 1-cycle core reset: STATUS 00000008 after the reset, expected 00000000
   rule_index_reset: ERROR: cycle 40584: rule write waiting, 1-cycle core reset: resolution of miss id 0 names rule 0 action 05, expected rule 3 action 05

Trials of the ECO
-----------------

Each trial was judged on the final report of the ECO's own flow (setup at
the slow corner, hold at the fast one), against 27.3 and 11.9 ps for the 1.4
top in the same report.

.. list-table::
   :header-rows: 1

   * - Trial
     - New cells
     - Setup WNS, TNS (ps)
     - Hold (ps)
     - Finding
   * - Index under the request decode, cones copied to registers, new
       cells abutting placed ones
     - 49
     - not routed
     - 
     - ``No access point for eco5_cell_36/A2``: the new cells are now placed
       one site clear of placed cells
   * - The same, cones joined to the registers' own nets
     - 49
     - -40.7, -1498.5
     - 11.8
     - ``request_field``'s own net grew from 2.8 to 11.0 fF (slew 146.6 ps)
       on the request decode
   * - Cones joined at the nearest branch of each buffer tree
     - 49
     - 23.4, 0
     - 11.8
     - the branch ``load_slew5174`` of the request decode took the load
   * - Cones that take nets of the layout with the same function
     - 10
     - -28.9, -345.6
     - 11.9
     - the decode's ``INVx1`` (``_17260_``) took eight new loads
   * - Index loaded while no write waits (the RTL of 1.4.1), the same plan
     - 10
     - -39.0, -390.9
     - 11.9
     - ``_16699_`` (an ``INVx1`` of the core's reset copy) took the load on
       the reset's path to ``s_axi_rdata``
   * - The same RTL, cones copied to registers at the nearest branch
     - 37
     - 6.9, 0
     - 11.8
     - the reset copy's own net carried 4.6 fF on the same path, against
       2.4 fF with the buffer of the next trial
   * - Each signal through a buffer at its branch driver
     - 37 and 29 buffers
     - 26.4, 0
     - 11.8
     - the worst path is that of 1.4 less 0.9 ps; at sign-off the core's
       reset copy, whose own net took the buffer, lost its slack to
       ``s_axi_rdata[9]`` (`Sign-off`_)
   * - The same, with branches behind a pair of inverters too, and the
       driver's own net only for a signal with no branch (kept)
     - 37 and 29 buffers
     - 27.4, 0
     - 11.8
     - the reset copy's cone takes the net of ``rebuffer1065``, behind the
       pair ``_16699_`` and ``_16700_``; the other 28 signals keep their
       nets

The plan that took nets of the layout by function was dropped, since a
net with the right function is often a weak cell on a limiting path. The
plan and placement of commit 460fbf4 went to sign-off twice (`Sign-off`_):
the first run stopped at the IR step, and the second, on the layout of
commit 7c45718, missed the ECO's setup goal on the path from the core's
reset copy. Of the 29 signals that the cones read, that layout took 27 at
the driver's own net, with 228 to 575 ps of setup slack at SS (read on its
sign-off parasitics), one behind a buffer, and the reset copy at its own
net, with 35.7 ps. The reset copy alone has a branch behind a pair of
inverters: ``_16699_`` and ``_16700_`` drive the buffers of the reset's
tree. The edit of commit b736122 follows such pairs and leaves the driver's
net to signals with no branch, so only the reset copy's tap moved: its
cone now takes the net of ``rebuffer1065`` (a ``BUFx2`` of the reset's
tree, at 257.1, 113.4 um), whose buffer stands beside it. The layout of
the third sign-off run is that of commit b736122, whose routed DEF has the MD5 sum
``d4e4a0e4c907fd6fa976e75923926668``.

.. image:: images/acl_classifier_eco5_region.png
   :width: 30%

The picture, drawn from that layout, shows the ECO region (x 251.9 to
269.1 um, y 108.1 to 155.7 um):
the 66 new cells in red, the 12 swept ones in blue and the wiring of the
117 touched nets in green.

Sign-off
--------

The first whole sign-off (layout of commit 460fbf4) was stopped after its IR
step gave ``the current of eco5_cell_0, eco5_cell_1, eco5_cell_10 and 63 more
cannot be counted, since their supply pins are on no supply net``: the 1.4
layout was read from DEF, which keeps no connection rules, so the edit's
connection put the new cells and filler on no supply. Commit 7c45718 sets
the rules and stops the edit on a new cell with a supply pin on no net.

The second, with the record written
(``make signoff-acl_classifier_eco5 THREADS=4 SIGNOFF_FLAGS=--record``, layout
of commit 7c45718), failed two checks and passed the others:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  levels       0 of 2 items passed
           fail field_search: no run of its own has judged this GDS
           fail xp_cache: no run of its own has judged this GDS
   FAIL  goals        14 of 15 items passed
           fail setup_slack_func_SS_ns: 0.035748 (at least 0.037126)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (release run)
     - 1.4.1
   * - Setup, function mode, SS, worst of the top (the ECO's goal)
     - 39.126 ps
     - 35.748 ps, ``u_control.u_core.reset_n`` to ``s_axi_rdata[9]``
   * - Setup, function mode, SS, ``u_header.tuple[7]`` to
       ``u_proto_table.row[15][2]``
     - not read
     - 39.1 ps
   * - Hold at FF, both modes
     - 11.8 ps
     - 11.7 ps
   * - Setup, shift mode, SS
     - 1,913.3 ps
     - 1,913.4 ps
   * - Flat timing, function mode (``make flat-timing-eco5``)
     - setup 30.8 ps at SS, hold 11.7 ps at FF
     - setup 30.8 ps at SS, hold 11.7 ps at FF

The run gave 25.78 mW of power and 1.05% of IR drop, against 199.39 mW and
1.44% for 1.4, because it took no power from the partitions, whose own runs
it did not accept (below). Those two figures are not comparable until the
partitions' runs are made again, and the rows that this failed run wrote to
``runs/signoff.csv`` were taken out again.

The goal was missed on the path from the core's copy of the reset through
``s_axi_rdata[9]``: the core's reset copy now drives the buffer of the new
cones besides its two loads of 1.4, 0.52 fF more. The partitions' level
check failed because their own runs (field 30 passed, cache 31 passed,
in this work tree) judged streams that a rebuild of the chain, started to
undo the hazard below, wrote again with new dates; the streams' contents
are those of the 1.3 hashes. Both were put in ``signoff/pending``; the
third run answers them.

The third, with the record written, ran on the layout of commit b736122
(the reset copy's cone behind its inverter pair). The 1.3 partitions were
judged first on the current streams (``make -j 2 signoff-field_search_eco3
signoff-xp_cache_eco3 THREADS=4``, from 14:59 to 15:25 on 2026-12-25), then
the top (``make signoff-acl_classifier_eco5 THREADS=4
SIGNOFF_FLAGS=--record``, to 16:36), ``make flat-timing-eco5`` and ``make
check-own-1.4.1``:

.. code-block:: text

   SIGNOFF PASS field_search_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row acl_classifier_eco5:levels: remove the row
   FAIL  goals        15 of 16 items passed, 0 s
           fail pending/setup_slack_func_SS_ns: nothing fails under the pending row acl_classifier_eco5:goals:setup_slack_func_SS_ns: remove the row
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL acl_classifier_eco5 (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, record
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned
   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   field commands acl_classifier_eco5: 12 of 12 runs pass

Every check of the top passed. The two failures are the pending rows of
the second run, whose items now pass: the sign-off fails a pending row
under which nothing fails, and the rows had not been taken out before the
run. They were taken out after it, and its 14 recorded figures were kept
in ``runs/signoff.csv``; the sign-off of record for 1.4.1 is the release
run. Against 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (release run)
     - 1.4.1 (third run)
   * - Setup, function mode, SS (goal at least 37.126 ps)
     - 39.126 ps
     - 39.146 ps, ``u_header.tuple[7]`` to ``u_proto_table.row[15][2]``
   * - Setup, function mode, SS, reset copy to ``s_axi_rdata[9]``
     - not read
     - 43.0 ps
   * - Setup, shift mode, SS
     - 1,913.3 ps
     - 1,913.4 ps
   * - Hold at FF, both modes
     - 11.8 ps
     - 11.7 ps
   * - Power (goal at most 199.44 mW)
     - 199.39 mW
     - 199.39 mW (199.392)
   * - IR drop (goal at most 1.4537%)
     - 1.4437%
     - 1.4437%
   * - Mutants, ``all`` and ``control``
     - 90.0%
     - 90.0%
   * - Flat timing, function mode
     - setup 30.8 ps at SS, hold 11.7 ps at FF
     - setup 30.8 ps at SS, hold 11.7 ps at FF

The ECO added 66 cells (37 of the cones, 29 buffers), removed 12, moved and
resized none, and routed 129 nets again. In flat timing the least slack of
the crossing paths is 25.5 ps of hold at FF, from ``s_axi_aclk`` to
``clk``, as in the second run's layout, and their least setup slack at SS,
from ``clk`` to ``s_axi_aclk``, rose from 31.6 to 38.8 ps, so the skew
allowance of 1.4.1 stays 25 ps.

Release run
-----------

Run: ``make signoff RELEASE=1.4.1 THREADS=4 SIGNOFF_FLAGS=--release`` in a
fresh clone of commit 617380e, with an empty ``build/`` and an empty
``HOME``, from 16:51:36 to 18:30:10 on 2026-12-25 (1 h 38 min 34 s),
followed by ``make layout-hashes RELEASE=1.4.1`` and the hand-off below. It
ended with every verdict PASS and exit status 0:

* the chain of layouts (1.0 from the RTL, the ECOs of 1.1 to 1.4, and the
  1.4.1 ECO), with 9 of 9, 3 of 3, 9 of 9, 9 of 9 and 3 of 3 files of 1.0 to
  1.4 equal to their committed hashes; the 1.4.1 routed DEF has the MD5 sum
  of the work tree's, ``d4e4a0e4c907fd6fa976e75923926668``;
* ``field_search_eco3`` and ``xp_cache_eco3`` side by side, then
  ``acl_classifier_eco5``;
* ``flat-timing-eco5`` and ``check-own-1.4.1``.

.. code-block:: text

   SIGNOFF PASS field_search_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acl_classifier_eco5: 32 passed; not applicable: antenna, rebuilt
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned
   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   SPARE COVERAGE PASS acl_classifier: 36 clusters hold every register and row site within 38.000 um, 1332 spare inputs tied
   four-state files: 2 of 2 scenarios pass
   field commands acl_classifier_eco5: 12 of 12 runs pass

The record step of each configuration passed (16 of 16 items), so the
top's figures equal those of the third run above: setup 39.146 ps at SS,
hold 11.672 ps at FF, 199.392 mW, IR drop 1.4437%, 66 cells added, 12
removed, 129 nets routed again. The partitions' figures equal those of the
1.3 release run (setup 23.3 and 72.4 ps, hold 9.1 and 10.2 ps, 24.29 and
76.44 mW). The top bench caught 27 of 30 mutants (``all``: survivors 4, 11
and 25) and 18 of 20 (``control``: 106 and 111), each of which
*Verification* (section *Cache and top mutants*) explains.

An earlier attempt, of commit da151b3, stopped in the chain: the ECO's plan
reads the resynthesized 1.4 netlist, which the 1.4 layout step does not
make, and the work tree had it from earlier steps. Commit 617380e makes the
ECO's stamp ask for it, and the layout made again in the work tree had the
same DEF. That attempt was stopped, its clone removed, and the run above
started in a new clone at the same path once no process of the first was
left.

``runs/layouts/1.4.1.sha256`` was written from this run's 1.4.1 layouts (the
top's DEF, GDS with write dates zeroed, and final netlist); the partitions'
layouts of 1.4.1 are those of 1.3.

Hand-off
--------

``make handoff HANDOFF_RELEASE=1.4.1 THREADS=2`` in the release clone first
stopped at the spare coverage of the top: it read the reach from the 1.4.1
ECO's plan, which adds no spare and holds none. Commit dadee98 reads each
level's reach from its 1.3 spare plan and changes nothing that the sign-off
reads; pulled into the same clone, the hand-off read the release run's
sign-off folders and gave::

   HANDOFF PASS: release 1.4.1, 155 files in build/handoff/1.4.1, listed in MANIFEST.txt

The hand-off's collection cases passed (12 of 12).

A hazard of the build
---------------------

A stopped sign-off make, whose command line held a setting with a space
(``SIGNOFF_FLAGS="--release --record"``), wrote new stamps for every stage,
and the next make rebuilt the clock tree of the 1.0 field partition but not
its routing, whose stamp it had not reached. The partition's views take the
routed database only when it is newer than the clock tree, so they were
made from the clock tree, and the 1.0 top built against them differed from
its release hashes. Rebuilding the field partition's routing made the whole
chain equal to its hashes again (33 of 33 files). A clean build never meets
this, since every stage runs in order. Settings with spaces stay off the
make command line, and a recorded sign-off is run with
``SIGNOFF_FLAGS=--record`` alone.

Open
----

* No pending row and no ``tool:`` row.
* The 1.25 GHz grade takes the same mend in a new layout of its top; its
  release run is given in the run record *Release 1.5: the 1.25 GHz grade*.
* The rule of the edit that takes a branch behind a pair of inverters was
  judged on this ECO alone, where it moved one tap; the other 28 signals
  have no such branch.
