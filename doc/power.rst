Power recovery ECO
==================

Release 1.2 lowers the power of all three levels by ECO on their routed 1.1
databases. Function, clock trees, pins, outlines and the partitions' port
budgets stay as they are. The 1.0 and 1.1 sources, scripts and layouts are
unchanged, and ``make`` still rebuilds both releases first. Each level has
its own work folder under ``build/eco2`` and its own sign-off configuration
(``signoff/LEVEL_eco2.toml``), which includes that level's limits.

Every level was built from LVT cells only. The ECO swaps an LVT cell to the
RVT cell of the same footprint wherever its paths have slack to spare, and at
the top it also removes hold buffers whose paths keep enough hold slack
without them. A swap changes no wire, so the partitions keep every routing
layer. The guard bands, the expected figures and the bounds of each level are
derived in the run record of release 1.2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Levels
     - Input
     - Output
   * - Start
     - all
     - the level's routed 1.1 database, SDC, SPEF and netlist
     - ``6_0_released.*``
   * - Hold buffers (``hold.tcl``)
     - top
     - ``6_0_released``
     - ``6_1_hold.odb``, the removed buffers and the nets to route
   * - Swaps at SS, then at FF (``swap.tcl``)
     - all
     - ``6_0_released`` (partitions) or ``6_1_hold`` (top)
     - the swapped database and ``eco/swaps.tsv``
   * - Take-backs (``take_back.tcl``)
     - top
     - the database swapped at SS
     - swaps undone on shift-mode paths under the shift guard band, then on
       paths through partition pins and the top's ports under the
       crossing guard band
   * - Routing (``route.tcl``)
     - top
     - the swapped database
     - the removed buffers' input nets routed, every other net held
   * - Final
     - all
     - the swapped (and, at the top, spliced) layout
     - extraction, final report, GDS and DEF; at a partition its abstract
       and its SS, TT and FF timing views, each corner in a session of its
       own (``views.tcl``)

The partitions' ECO'd views replace the 1.0 views at the top, which reads
them from ``build/eco2``. All four field instances use the one ECO'd
partition.

Swaps
-----

The swap session loads one corner, reads the level's own constraints and the
flow's extraction, and times both modes' paths at once, since the flow's
constraints leave ``scan_en`` free. A cell may swap unless it is in the clock
network (traced from each clock port to the register and macro clock pins,
SRAM branches included), a clock gate, a fill or tap cell, or has no RVT
twin. At a partition, the cells on port paths are kept too, so that the
views barely move, and so are the buffer trees of ``scan_en`` and
``test_mode``, whose fan-out reaches every register.

Candidates are taken in order of slack, most first. Each is swapped and then
timed: it stays only while every path through it keeps the setup guard band
and its hold slack does not fall, or stays above the hold guard band. Cells
on paths under the setup guard band, which include the level's limiting
paths, are never tried. A second session at FF undoes each swap for a moment
to read the hold slack it had, and takes back any swap that lowered it under
the hold guard band. Each corner has a session of its own because the FF
views of the RVT XOR and XNOR cells carry arcs that the SS views lack.

The functional period bounds both modes' paths, except where a mode's port
budgets differ. The top's shift-mode budget leaves 2.5 ns outside each port
against 0.42 to 0.76 ns in functional mode, so its AXI port paths have less
slack in shift mode than the functional timing suggests. At the top a
session with the shift-mode constraints at SS therefore takes back, lowest
slack first, every swap whose cell lies on a shift path under the shift
guard band (``flow/power_eco/top_config.mk``).

Flat timing of the three levels reads paths through the partition pins and
the top's ports up to 15 ps below the top's own timing, since it counts port
delays from a register at the mean arrival of all levels' registers and
reads the partitions' cells instead of their views. A second session, at the
functional period, takes back every swap on such a path under the crossing
guard band. The partitions keep their port paths, so they need neither step.

Hold buffers
------------

At the top, each hold buffer's worst hold path is found at FF and SS
together. Buffers on AXI-to-core crossings come first, then the others, each
group in order of hold slack, most first. A buffer is removed by moving its
loads onto its input net. The loads must then keep the hold guard band, and
the input net's other loads may not fall under it or under what they had. A
buffer that fails is put back, with its output net and that net's wires
intact. Until it is routed again, the merged net's parasitics are estimated.
A buffer whose output drives a port is left.

The removed buffers' sites are filled again with LVT filler, and the new
filler is joined to the supplies. The merged nets are then routed as in
release 1.1 (see *Functional ECO of release 1.1*, *Stages*). Every other net
is held as a special net, three rounds at most, and the step fails on any
violation left. Only the routed nets' wiring is spliced into the swapped DEF.

Sign-off configuration
----------------------

``scripts/eco2_config.py`` writes ``signoff/LEVEL_eco2.frozen.toml`` from the
ECO's lists (``make eco2-config``), and each level's layout step fails while
the committed copy differs from the one just made. The ``[frozen]`` table
starts from the level's routed 1.1 layout and keeps logic, placement, clock
tree, pins, pin order and outline. At the partitions it also keeps every
layer from M1 to M6 and their vias. At the top the removed buffers are listed
under ``except``. The goals fixed there are ``cells_resized`` at most the
swaps, ``cells_removed`` at most the removed buffers, ``cells_added`` and
``cells_moved`` equal to 0, and ``nets_rerouted`` equal to 0 at a partition.
At the top it is at most the merged and removed nets plus one held net for
every ten routed.

Each ``signoff/LEVEL_eco2.toml`` also holds the level's 1.1 power and IR
drop as upper bounds, and its 1.1 worst setup slack at SS and hold slack at
FF and SS, in both modes, less 2 ps, as lower bounds. The top's
configuration reads the ECO'd partitions' views, GDS and sign-off reports.

Own checks
----------

* ``make check-leakage-eco2``: the own cells of each level leak at least 40%
  less at SS than in 1.1, as read by ``flow/common/leakage.tcl`` on both
  routed databases. ``make test-power-compare`` shows that the comparison
  fails a layout against itself.
* ``make check-hold-buffers-eco2``: the routed top holds no more hold
  buffers than the plan keeps. ``make test-hold-buffers-eco2`` shows that the
  1.1 top fails it.
* The scan flush and the layout targets of each ECO'd level
  (``check-scan-LEVEL_eco2``, ``check-targets-LEVEL_eco2``), and flat timing
  across the three ECO'd levels (``make flat-timing-eco2``).

In continuous integration the 1.2 configurations, whose RTL and testbench
equal those of ``field_search``, ``xp_cache`` and ``acl_classifier_eco1``,
run only their lock and design checks.

Known limits
------------

The flow's constraints time ``scan_en`` at the functional period, which the
sign-off never does. Swapping the partitions' registers moved the setup arc
of ``scan_en`` in the field partition's SS view from 368 to 384 ps, well
inside the shift-mode budget of 1.5 ns.

The port budgets of a partition are timed from a register at the mean clock
arrival. The swapped registers load the clock tree a little differently, so
the mean moves and another register is chosen, though no cell of a port path
changed. At ``xp_cache`` the input paths lost up to 1.8 ps of hold slack at
FF, and output paths, whose reference register now sits on another clock
branch, up to 9 ps, from 45 ps.
