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
   * - Each signal through a buffer at its branch driver (kept)
     - 37 and 29 buffers
     - 26.4, 0
     - 11.8
     - the worst path is that of 1.4 less 0.9 ps

The plan that took nets of the layout by function was dropped, since a
net with the right function is often a weak cell on a limiting path. The
kept plan and placement are those of commit 460fbf4, and a second build on
a rebuilt chain gave the same DEF. Its first sign-off stopped at the IR
step (`Sign-off`_), and the layout signed off is that of commit 7c45718,
whose routed DEF has the MD5 sum ``b521695d6461a3887353f250ff673c8e``.

.. image:: images/acl_classifier_eco5_region.png
   :width: 30%

The picture shows the ECO region (x 252.0 to 269.1 um, y 90.3 to 155.7 um):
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
are those of the 1.3 hashes. Both stand in ``signoff/pending``. Not done
yet: the partitions' runs on the current streams, and a cone that takes the
reset from a register of its own, or through a smaller buffer, so that the
reset copy's path keeps its 1.4 slack.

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
