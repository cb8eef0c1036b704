Spare cells
===========

Release 1.3 adds clusters of spare cells to all three levels, so that a
functional fix found after the masks are made can be made in metal alone.
They are added by ECO on the routed 1.2 databases, and every cell, wire and
view of 1.2 stays as it is. The 1.0 to 1.2 sources, scripts and layouts are
unchanged, and ``make`` rebuilds those releases first. Each level has its own
work folder under ``build/eco3`` and its own sign-off configuration
(``signoff/LEVEL_eco3.toml``), which includes that level's limits. The
clusters serve changes in general, not one planned edit.

Cluster contents
----------------

The contents follow from the kinds of change that a metal-only fix needs in
this block. A condition that is inverted or gated needs an inverter or a
two-input gate. A changed decode term needs a two- or three-input gate, or an
AND-OR term added to an existing one. A constant bit (a register's reset
value, the ID word, a read-data bit) is moved to the other tie cell, or
inverted. A mux of two existing signals is an AND-OR gate with one inverter
on the select. A new state bit needs a register and a gate for its enable or
reset, since the design's registers reset synchronously through logic ahead
of D.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Held inputs
     - Serves
   * - ``flop_0``
     - SDFHx1_ASAP7_75t_R
     - 1
     - CLK, D, SE, SI low
     - a new state bit, which can join a scan chain
   * - ``inv_0``, ``inv_1``
     - INVx2_ASAP7_75t_R
     - 2
     - A high
     - an inverted condition or constant, a mux select
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1_ASAP7_75t_R
     - 2
     - A, B low
     - a gated condition, a two-input term
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1_ASAP7_75t_R
     - 2
     - A, B high
     - a gated condition, a two-input term
   * - ``nand3_0``
     - NAND3x1_ASAP7_75t_R
     - 1
     - A, B, C low
     - a three-input decode term
   * - ``nor3_0``
     - NOR3x1_ASAP7_75t_R
     - 1
     - A, B, C high
     - a three-input decode term
   * - ``aoi21_0``
     - AOI21x1_ASAP7_75t_R
     - 1
     - A1, A2, B high
     - a term added to a decode, an enable, a reset value
   * - ``oai21_0``
     - OAI21x1_ASAP7_75t_R
     - 1
     - A1, A2, B low
     - a term added to a decode, an enable, a reset value
   * - ``aoi22_0``
     - AOI22x1_ASAP7_75t_R
     - 1
     - all high
     - an inverting mux of two signals
   * - ``ao22_0``
     - AO22x1_ASAP7_75t_R
     - 1
     - all high
     - a mux of two signals
   * - ``xor2_0``
     - XOR2x1_ASAP7_75t_R
     - 1
     - A, B high
     - a bit inverted under a condition, a compare
   * - ``buf_0``
     - BUFx2_ASAP7_75t_R
     - 1
     - A low
     - a repeater for a wire longer than the reach below
   * - ``tie_high``, ``tie_low``
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 2
     -
     - hold the cluster's inputs, and give a changed constant its value

A cluster holds 17 cells, 7.40 um of row and 2.00 um2. Every cell is RVT,
the default after release 1.2. A metal-only change cannot change a cell's
threshold flavour, because the implant layers are base layers, so the
flavour is fixed now. RVT keeps the spares' leakage low, and the reach below
is derived at RVT delays, so no LVT spare is carried. The gates are the
smallest x1 sizes, since the reach is set by them and a larger drive would
only add area.

Ties and open outputs
~~~~~~~~~~~~~~~~~~~~~

Each cluster has its own TIEHIx1 and TIELOx1, which drive the nets
``spare_NN_high`` and ``spare_NN_low``, and every spare input is on one of
them, so no input floats. A gate's inputs are held at the state of least
leakage in the TT Liberty (NAND inputs low, NOR inputs high), which
``scripts/spare_plan.py`` reads from the state-dependent leakage tables.
Outputs are left open. A later change takes an input off its tie net and onto
the signal that it needs.

The spare register's CLK, D, SE and SI are tied low. Its clock is not hung on
a clock-tree leaf now, because that would add a sink to a frozen tree and
reroute a clock net, and the leaf would carry the load for a register that
may never be used. A change that uses it moves CLK to the nearest leaf net
of its clock, which lies within the reach below, and SE and SI to
``scan_en`` and a link of the nearest chain, all in metal. The register has
no reset pin, like every scan register of the design.

Reach
-----

A spare is useful where the wire to it is short enough that the change still
meets timing. The reach R is the longest ECO wire that a single-stage spare
gate can drive, with one x1 load at its end, within 10% of the 840 ps
period (84 ps) at SS. The delay is the gate's Liberty delay at a 40 ps input
slew into the wire's capacitance and the load pin (0.925 fF), plus the
wire's Elmore delay, with the platform's signal wire of 32.3 ohm and
0.173 fF per um. ``scripts/spare_plan.py`` computes it for each cell.

.. list-table:: Reach of each spare at SS (plan of the 1.3 run)
   :header-rows: 1

   * - Cell
     - Delay at 0 um (ps)
     - at 20 um
     - at 40 um
     - Reach (um)
   * - INVx2
     - 16.6
     - 33.1
     - 48.5
     - 78
   * - NOR2x1
     - 25.0
     - 49.0
     - 75.0
     - 46
   * - OAI21x1
     - 26.5
     - 51.0
     - 77.0
     - 45
   * - AOI21x1
     - 26.2
     - 51.2
     - 77.3
     - 44
   * - NOR3x1
     - 29.7
     - 51.6
     - 77.8
     - 44
   * - NAND2x1
     - 28.6
     - 53.4
     - 79.5
     - 43
   * - AOI22x1
     - 29.1
     - 53.3
     - 79.2
     - 43
   * - NAND3x1
     - 34.5
     - 59.1
     - 85.5
     - 38
   * - XOR2x1
     - 45.0
     - 62.2
     - 88.4
     - 36
   * - AO22x1
     - 49.3
     - 70.9
     - 96.2
     - 30
   * - BUFx2
     - 38.3
     - 50.5
     - 64.1
     - 62

The slowest single-stage gate, NAND3x1, sets R = 38 um. The two-stage cells
(XOR2x1 and AO22x1) reach less, and a change that needs one of them farther
away adds the cluster's BUFx2, which reaches 62 um.

Reach by fanout
~~~~~~~~~~~~~~~

The rule counts every load that the spare gate drives. A gate with n loads
is timed as above with n x1 load pins at the wire's far end, which gives the
longest Elmore delay for a given wire length however the wire branches. R at
fanout n is the least reach of the single-stage cells with n loads.
``scripts/spare_reach.py`` computes it with the Liberty lookup and wire
model of the spare plan, at the same 40 ps slew, and ``make spare-reach``
writes it to ``build/checks/spare_reach.json``, from which a spare placement
reads R for a fanout. BUFx2 is listed for the repeater case but does not set R.

.. list-table:: Reach in um at SS by the number of x1 loads (``make spare-reach``)
   :header-rows: 1

   * - Cell
     - 84 ps, 1 load
     - 2 loads
     - 3 loads
     - 4 loads
     - 80 ps, 1 load
     - 2 loads
     - 3 loads
     - 4 loads
   * - INVx2
     - 78
     - 73
     - 68
     - 63
     - 74
     - 69
     - 64
     - 59
   * - NAND2x1
     - 43
     - 38
     - 33
     - 28
     - 40
     - 35
     - 30
     - 25
   * - NOR2x1
     - 46
     - 41
     - 36
     - 31
     - 43
     - 38
     - 33
     - 28
   * - NAND3x1
     - 38
     - 33
     - 28
     - 23
     - 35
     - 30
     - 25
     - 20
   * - NOR3x1
     - 44
     - 39
     - 34
     - 29
     - 41
     - 36
     - 31
     - 26
   * - AOI21x1
     - 44
     - 39
     - 34
     - 29
     - 41
     - 36
     - 31
     - 26
   * - OAI21x1
     - 45
     - 39
     - 34
     - 29
     - 42
     - 37
     - 31
     - 27
   * - AOI22x1
     - 43
     - 38
     - 33
     - 28
     - 40
     - 35
     - 30
     - 25
   * - BUFx2
     - 62
     - 57
     - 52
     - 47
     - 58
     - 53
     - 48
     - 43
   * - R
     - 38
     - 33
     - 28
     - 23
     - 35
     - 30
     - 25
     - 20

R at one load is 38 um, as before. Each further load takes about 5 um off
every cell's reach, so R is 33 um at two loads, 28 um at three and 23 um at
four. At 80 ps, 10% of the 800 ps core period of the 1.25 GHz grade, R is
35, 30, 25 and 20 um. NAND3x1 sets R at every fanout and at both budgets.
The clusters of 1.3 are placed for one load, so a wire with more loads must
lie within R at its own fanout, or a spare BUFx2 (47 um at four loads and
84 ps) is added to it.

Placement
---------

Every register and every row site of a level must lie within R of a
cluster, measured as the Manhattan distance to the cluster's farthest cell.
Clusters stand on a square lattice of 34 um, which is R less 4 um for a
cluster's own extent. Each lattice point moves to the nearest row point
within half a pitch, and a point with no row within that distance is
dropped. Where a row site or register is still farther than 34 um from
every cluster, a cluster is added at the row point that brings most of them
within reach. The plan is written before the edit and fixes each cluster's
position, contents and ties.

Each cell then goes to the run of free sites nearest its cluster's position,
the widest cells first, with a row counted double because a wire between
rows also climbs. A free site is one under filler with no signal wiring on
M1, M2 or their vias over it, because every existing wire stays and a spare
under one would have no pin access. Only the filler under a spare is taken
out, and the gaps beside it are filled again.

The keep-outs hold no cluster. The macros and partitions have 2.16 um row
halos, which also cover the plain channels between partitions (2.16 um
between the field columns, 4.32 um beside the cache), so those hold no rows
at all. The sensor's 4 um halo has no rows and a placement blockage. The
tie nets are routed on M2 and M3, and M1 to M4 are blocked over the sensor
and its halo, so no tie wire runs there. The 10.8 um channel under the cache
has rows for the buffers of the east strip's nets, and its middle sites lie
about 50 um from any other row, beyond R, so the plan places three clusters
in it.

The field partition carries one set of clusters, so the four instances stay
identical.

.. list-table:: Spare clusters by level (plan of the 1.3 run)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Spare area (um2)
     - Share of standard-cell area
   * - ``field_search``
     - 9
     - 153
     - 18.0
     - 2.8% of 632.9 um2
   * - ``xp_cache``
     - 22
     - 374
     - 43.9
     - 1.1% of 3,851.9 um2
   * - ``acl_classifier``
     - 36
     - 612
     - 71.9
     - 2.0% of 3,557.2 um2

The share follows from R and the cluster's contents rather than from a chosen
percentage. The field partition's logic is sparse over a tall spine, so R
needs more clusters for its area, and the cache's logic is dense, so fewer.
All three lie in the usual range of 1 to 3%. The spares' leakage is given in
the run record, from the project's leakage script.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Output
   * - Plan (``scripts/spare_plan.py``)
     - the routed 1.2 DEF and the kit's Liberty
     - ``eco/plan.tcl`` and ``eco/plan.json``: R, the tie states, each
       cluster's position, the bounds
   * - Start
     - the level's routed 1.2 database, SDC, SPEF and netlist
     - ``6_0_released.*``
   * - Spares (``spares.tcl``)
     - ``6_0_released.odb`` and the plan
     - filler out under each cell, the cells placed and tied, the gaps
       filled again: ``6_1_spares.odb`` and ``.def``, ``eco/spares.tsv``,
       ``eco/removed.txt`` and the tie nets in ``eco/nets.txt``
   * - Routing (``route.tcl`` of release 1.2)
     - ``6_1_spares.odb``
     - the tie nets routed on M2 and M3 with every other net held as a
       special net, three rounds at most
   * - Splice and final
     - the routed tie nets and ``6_1_spares.def``
     - only the tie nets' wiring taken into the edited DEF, then extraction,
       final report, GDS and DEF; at a partition its abstract and its SS, TT
       and FF timing views, each corner in a session of its own

The partitions' new views replace the 1.2 views at the top, which reads them
from ``build/eco3``.

Sign-off configuration
----------------------

``scripts/eco3_config.py`` writes ``signoff/LEVEL_eco3.frozen.toml`` from the
plan and the edit's lists (``make eco3-config``), and the layout step fails
while the committed copy differs. ``[frozen]`` starts from the routed 1.2
DEF and keeps logic, placement, clock tree, pins, pin order and outline. At
a partition it also keeps every routing layer that the tie nets do not use
(M4 to M6 and V3 to V5). The spare registers are listed as exceptions by
name, since the logic and clock-tree comparisons see them as new registers.
The spare gates and tie cells drive nothing that those comparisons follow,
so they need no entry, and an entry that matches no change would fail.

The bounds are fixed by the plan before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - ``cells_added``
     - clusters times 17
   * - ``cells_removed``
     - 0, since the placement comparison does not count filler
   * - ``cells_resized``, ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - clusters times 2, the new tie nets

The goals hold ``power_mw`` to the 1.2 figure plus the spares' planned
leakage at TT, rounded up to 0.01 mW, the IR drop to the 1.2 figure plus
0.01 points, and every slack goal (setup at SS, hold at FF and SS, both
modes) to within 1 ps of 1.2.

Own checks
----------

``scripts/spare_coverage.py`` reads each routed level and fails if any
register or row site lies farther than R from a cluster, if a spare input is
on no net or on a net that its own cluster's tie cell does not drive, or if
a cluster has no tie cell. ``make test-spare-coverage`` shows it failing on
a layout with one cluster deleted and on one with a floating input. It also
writes each level's spare-cell map for the hand-off.

The other own checks of 1.3 are the scan flush and the layout targets on the
ECO'd layouts, the spares' leakage against the plan, the flat timing of 1.3
within 1 ps of 1.2 in every session, and the four-state and field command
checks on the release's RTL, which is 1.1's.

Metal-only changes
------------------

A change that uses the spares follows as a release of its own, with a patch
in ``eco/`` that ``make`` applies to a copy of the RTL. Its ``[frozen]``
table keeps ``base_layers`` against the routed 1.3 layout, and its
equivalence check runs against the patched RTL. The integration notes list
the layers that such a change may alter.
