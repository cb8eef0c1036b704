Functional ECO of release 1.1
=============================

Release 1.1 adds hysteresis to both alarm bits (see the interface
specification, *Sensor and alarm*). It is made as a functional ECO on the
routed top of release 1.0: the partitions keep their 1.0 layouts, views and
sign-off runs, the 1.0 RTL and scripts are unchanged, and ``make`` still
rebuilds release 1.0 first. The ECO has its own work folder,
``build/acl_classifier_eco1``, and its own sign-off configuration,
``signoff/acl_classifier_eco1.toml``, which includes the top's limits.

Sources
-------

``eco/`` holds the RTL patch and the testbench patch. ``make eco1-sources``
copies ``rtl/`` and ``tb/`` to ``build/acl_classifier_eco1/src`` and applies
every patch in ``eco/`` in name order, so the patched design and its
testbench never touch the released files. The ECO's design description,
``designs/acl_classifier_eco1.json``, names that copy.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Output
   * - Synthesis
     - the patched RTL, with the top's synthesis script and constraints
     - ``synth/acl_classifier.v``, the netlist that the equivalence check
       compares with
   * - Plan (``scripts/eco_plan.py``)
     - the released and the patched synthesized netlists, the netlist of the
       released routed top
     - ``eco/plan.tcl`` and ``eco/plan.json``: the registers whose function
       changed, the cells and nets of their new cones, and the released pins
       and ports that the cones read
   * - Edit (``edit.tcl``)
     - the released ``6_final.odb`` and the plan
     - new cells and nets, the changed registers moved onto the new cones, the
       old cones swept, the new cells placed, touched nets unrouted
   * - Routing (``route.tcl``)
     - the edited database
     - the touched nets routed, every other net held
   * - Final (``final.tcl``)
     - the released DEF with the touched nets' wiring spliced in
     - ``6_final.odb``, SPEF, the final report, GDS and DEF

The plan compares the two synthesized netlists by simulation rather than by
structure, because synthesis of the patched RTL restructures logic far from
the change. Registers, macros and ports are the leaves. Each leaf gets the
same 65,536 random values in both netlists, and a register whose input
differs in any pattern is changed. For this ECO exactly the two alarm
registers differ. The new cone of each is copied from the patched netlist
back to its leaves, with buffers taken as wires. A cone input from a port is
joined to the net of the port's buffer tree nearest to the alarm registers,
so the reset port and its trunk take no new load. The plan stops on a changed
output port, a changed macro pin, a register missing from the routed
database, or no change at all.

The edit step sweeps the old cone. Once the registers leave it, a
combinational cell whose outputs drive nothing is removed, back to registers,
macros and ports. New cells start at the mean position of the pins they
connect to and are legalized, largest first, into the nearest run of sites
under filler or freed by the sweep. Only the filler under a new cell is
removed. No released cell moves, and the remaining gaps are filled again.

The router then sees the touched nets alone. Every other net is turned into
a special net whose wires become special shapes, so the router can neither
move nor reroute it. Where a routing violation is left, the held nets within
0.3 um of it join the touched nets and the routing runs again, three rounds
at most; the step fails with any violation left. Only the touched nets'
wiring is taken from this session and spliced into the edited DEF, so every
other net keeps its released wiring exactly.

Testbench
---------

The testbench patch keeps every run of 1.0 and changes the alarm model. The
expected alarm is computed from the present alarm, the codes last seen in
``SENSOR_CODE0`` and ``SENSOR_CODE1`` and the thresholds last written, and
``alarm`` is compared with it in every cycle. While a change is on its way
through the sensor copies or a register write, each bit may move once, to
its new value, and must have moved four cycles after the change has settled.
The sensor run adds these steps after its 1.0 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Thresholds
     - What it does
   * - Walk through the bands
     - 0x180 and 0x280
     - moves both codes one code at a time from outside the band to past the
       set point and back, the droop code falling first and the temperature
       code rising first
   * - Ends of the code range
     - 0, 7, 8, 1015, 1016 and 1023, each for both bits
     - sets each alarm at the threshold and steps the codes to 1, 7 and 8
       codes back across it, clamped to the code range, so a band edge
       outside the range keeps the alarm set
   * - Threshold writes while set
     - 0x200 and 0x100, then moved by one and more
     - writes new thresholds while both alarms are set with their codes
       inside the band, so the next compare uses the new band
   * - Core reset while set
     - 0x200 and 0x100
     - resets the core while both alarms are set inside their bands, at both
       phases of the AXI clock, and writes ``DROOP_THRESHOLD`` in the first
       cycle after the reset. The write either takes effect or is refused, as
       a read-back shows, and neither alarm comes back on the same codes.

A fault patch, ``tests/faults/eco1_alarm_without_hysteresis.patch``, restores
the 1.0 compare in the patched copy, and the sign-off's fault step shows that
``test=sensor`` fails with it.

Sign-off configuration
----------------------

``scripts/eco_config.py`` writes ``signoff/acl_classifier_eco1.frozen.toml``
from the plan and the edit and routing lists (``make eco1-config``), and the
layout step fails while the committed copy differs from the one just made.
It holds:

* the ``[frozen]`` table, which starts from the released routed top and keeps
  its placement, clock tree, pins, pin order and outline, with each swept
  cell under ``except``. Sign-off's placement comparison leaves filler out
  and fails an ``except`` entry that matches no change, so the filler that
  the ECO removes is listed in comments beside the table.
* the ECO's own goals: ``cells_added`` at most the plan's new cells,
  ``cells_removed`` at most the swept cells, ``nets_rerouted`` at most the
  nets whose pins change plus the nets removed with the old cone plus the
  held nets that routing had to open, and ``cells_moved`` equal to 0.

The ECO is signed off with every check of the top, its own fault, and the
flat timing across the patched top and the 1.0 partitions
(``make flat-timing-eco1``). Its own checks are the scan flush of its routed
netlist, the four-state reset check on its patched RTL, the field command
check on the patched copy of the bench, and the layout targets of the top on
its DEF.
