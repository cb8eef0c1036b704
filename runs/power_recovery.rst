Release 1.2: power recovery by ECO
==================================

Release 1.2 spends timing slack that no limiting path uses on power, by ECO
on the routed 1.1 databases of all three levels (method in *Power recovery
ECO*). This record gives where the power of 1.1 goes, the plan that follows
from it, and the outcome.

Where the power of release 1.1 goes
-----------------------------------

The figures below were read from the 1.1 layouts as rebuilt in this
checkout. The partitions' sign-off runs are the whole runs of 1.0, which 1.1
did not change. The top's figures come from a run of the power and slack
checks alone on the 1.1 top (``signoff run signoff/acl_classifier_eco1.toml
--only power,slack``), which gave the release run's 200.06 mW and setup and
hold slack. Tables are made by ``make power-breakdown``.

Sign-off power on the sustained workload, at TT (mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Internal
     - Switching
     - Leakage
     - Total
   * - ``field_search``
     - 0.322
     - 0.265
     - 0.323
     - 23.408
     - 13.340
     - 0.457
     - 0.521
     - 24.318
   * - ``xp_cache``
     - 4.018
     - 7.906
     - 0.562
     - 64.284
     - 44.773
     - 3.047
     - 1.450
     - 76.770
   * - ``acl_classifier_eco1``
     - 2.655
     - 4.691
     - 0.603
     - 192.114
     - 15.462
     - 2.077
     - 0.700
     - 200.062

Macros take 96% of the top's power and 84 to 96% of the partitions'. The
top's macro group holds the partitions at their own runs' power (four field
partitions at 24.3 mW and the cache at 76.8 mW), the five SRAMs at the
2.5 mW each of the limits and the sensor at 0.28 mW. Leakage at TT is under
1% of every level, and almost all of it is the SRAM views' own.

The sign-off's ``power/instances.tsv`` by cell class (mW at TT):

.. list-table::
   :header-rows: 1

   * - Class
     - ``field_search``
     - ``xp_cache``
     - ``acl_classifier_eco1``
   * - clock tree
     - 0.311
     - 4.018
     - 2.641
   * - clock gates
     - 0.011
     - 0
     - 0.014
   * - registers
     - 0.265
     - 7.906
     - 4.691
   * - hold buffers
     - 0.009
     - 0.020
     - 0.038
   * - other logic
     - 0.314
     - 0.542
     - 0.565
   * - SRAMs and sensor (instances)
     - 13.408
     - 36.784
     - 10.291

By unit, where a cell with a flat name counts for the first named register,
clock gate or macro that it feeds: in ``field_search`` the four SRAMs take
3.36 to 3.41 mW each and the logic 0.78 mW (0.59 in the top module's own
registers and their cones, 0.18 in ``u_command``). In ``xp_cache`` each of
the eleven ways takes 3.38 to 3.50 mW, ``u_valid`` 7.47 mW, ``u_pending``
1.94 mW and the top module's own registers 2.46 mW. At the top,
``u_engine`` (three rule SRAMs) takes 10.42 mW, ``u_proto_table`` 3.26,
``u_control`` 1.67 and every other unit under 0.6 mW.

Leakage of each level's own cells (fill, tap and decap cells, SRAMs and
partitions left out) was read with the flow's extraction at SS (0.63 V,
100 C) and at TT by ``flow/common/leakage.tcl`` (``make leakage-LEVEL``). All
1.1 cells are LVT.

.. list-table::
   :header-rows: 1

   * - Class (SS, uW)
     - ``field_search``
     - ``xp_cache``
     - ``acl_classifier_eco1``
   * - clock tree
     - 2.78 (51 cells)
     - 7.50 (335)
     - 17.44 (494)
   * - clock gates
     - 0.62 (22)
     - 0 (0)
     - 0.73 (26)
   * - registers
     - 23.85 (846)
     - 131.50 (5,319)
     - 152.44 (5,758)
   * - hold buffers
     - 4.07 (527)
     - 2.36 (291)
     - 9.71 (2,739)
   * - other logic
     - 20.27 (2,424)
     - 149.45 (18,711)
     - 119.93 (14,047)
   * - own cells at SS
     - 51.59
     - 290.81
     - 300.25
   * - own cells at TT
     - 5.28
     - 29.67
     - 30.80

Leakage at SS is 9.8 times that at TT at every level. Registers and other
logic hold 85 to 97% of it, so threshold swaps of those two classes decide
the saving.

The top's 2,739 hold buffers by the class of the path they delay, at FF with
the flow's constraints (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Mean hold slack (ps)
   * - register to register, ``s_axi_aclk`` to ``clk``
     - 1,143
     - 51.8
   * - input port to register
     - 430
     - 13.0
   * - register to SRAM
     - 376
     - 21.9
   * - scan path, register to register
     - 282
     - 14.6
   * - partition pin to register
     - 261
     - 38.4
   * - register to register, ``clk``
     - 129
     - 21.2
   * - register to register, ``sensor_clk`` to ``clk``
     - 109
     - 54.4
   * - other (scan from ports and the sensor, ``clk`` to ``s_axi_aclk``)
     - 9
     - 25.1 to 59.4

Each buffer's hold slack was also read at FF and SS together, with the
flow's constraints, which leave ``scan_en`` free and so time the paths of
both modes (``flow/power_eco/hold.tcl``, ``eco/trials.tsv``). Of the 1,144
buffers on AXI-to-core crossings, 1,143 lie on paths with 50 to 100 ps of
hold slack and one on a path with 25 to 50 ps. Of the other 1,595, 229 lie under the 25 ps guard band, 907 between
25 and 50 ps and 459 between 50 and 100 ps.

The plan
--------

How the guard bands follow from the 1.1 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every endpoint's slack from the flow's extraction
(``flow/power_eco/timing.tcl``, one corner a session, each mode's
constraints) was compared with the sign-off's ``sta.tsv`` of the same mode
and corner (``scripts/slack_compare.py``), over the endpoints within 100 ps of
the worst:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS: sign-off worst
     - Flow above sign-off, at most
     - Hold FF: sign-off worst
     - Flow above sign-off, at most (FF, SS)
   * - ``field_search``
     - +22.9 ps
     - 1.6 ps
     - +7.8 ps
     - 5.5, 8.7 ps
   * - ``xp_cache``
     - +72.3 ps
     - 1.2 ps
     - +10.5 ps
     - 7.6, 7.7 ps
   * - ``acl_classifier_eco1``
     - +26.8 ps
     - -2.0 ps (the flow reads 11 ps less at the median)
     - +10.0 ps
     - 8.7, 13.7 ps

Shift mode gave the same hold figures and setup slack over 1.2 ns at every
level. A trial swap at ``field_search`` moved the worst setup path, whose
cells are not swapped, by +0.2 ps and the worst hold at SS by -0.3 ps: that
is what a swap costs the paths beside it, through the input capacitance that
the driver sees.

A path through a swapped cell must keep the level's 1.1 worst setup slack,
so that the worst slack does not move. The setup guard band is that worst
slack, plus what the flow may read above the sign-off, plus 0.5 ps for the
paths beside a swap, rounded up to 5 ps. The top's flow reads below the
sign-off, which leaves 3 ps of room in its figure. The hold guard band of a
swap is the 1.1 worst hold at FF plus the flow's largest excess at FF or SS,
rounded up. The top's buffer removal is timed at FF and SS in one session,
so its guard band takes the larger excess, at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup guard band
     - Derivation
     - Hold guard band
     - Derivation
   * - ``field_search``
     - 25 ps
     - 22.9 + 1.6 + 0.5
     - 20 ps
     - 7.8 + 8.7
   * - ``xp_cache``
     - 75 ps
     - 72.3 + 1.2 + 0.5
     - 20 ps
     - 10.5 + 7.7
   * - ``acl_classifier``
     - 30 ps
     - 26.8 + 0 + 0.5
     - 25 ps
     - 10.0 + 13.7, also the removal's band

Steps at each level
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Changes
     - Cells kept by rule
   * - ``field_search``, ``xp_cache``
     - LVT to RVT swaps only; every wire, via and fill shape stays
     - clock network, clock gates, cells on port paths, the buffer trees
       of ``scan_en`` and ``test_mode``, cells on paths under the guard band
   * - ``acl_classifier``
     - hold buffers removed and their nets routed again; then LVT to RVT
       swaps, with the removed buffers' nets on estimated wires
     - clock network, clock gates, cells on paths under the guard band

The partitions keep the cells on their port paths so that the views, and
with them the top's timing across the partition pins, barely move. Their
registers may swap, since the clock-to-output and setup of a register on a
port path are part of that path. The test ports reach every register, so
only their buffer trees stay.

The partitions keep their hold buffers. They hold 4.07 and 2.36 uW at SS,
which the swaps cut to about a third, while removing them would open wires in
layouts whose every routing layer is otherwise frozen.

Downsizing is not planned. After the swaps the own cells leak 18 to 77 uW at
SS and 1.6 to 6.9 uW at TT, against 24 to 200 mW of sign-off power, and the
internal and switching power of combinational cells is 0.3 to 0.6 mW per
level. A smaller footprint means new placement and routing beside each
resized cell, which the frozen placement and layers do not allow at the
partitions, for a gain below 0.1 mW.

Expected figures
~~~~~~~~~~~~~~~~

The plan steps (swap and hold sessions, before any routing) give these
figures, and the ECO goals are fixed from them (``scripts/eco2_config.py``):

.. list-table::
   :header-rows: 1

   * - Level
     - Swaps (``cells_resized``)
     - Hold buffers removed
     - Own leakage at SS, 1.1 to 1.2
     - ``nets_rerouted``
   * - ``field_search``
     - 3,027
     - 0
     - 51.6 to 17.9 uW (65.2%)
     - 0
   * - ``xp_cache``
     - 22,106
     - 0
     - 290.8 to 77.0 uW (73.5%)
     - 0
   * - ``acl_classifier``
     - 20,488
     - 1,562, 968 of them on crossings
     - 300.2 to 66.2 uW (78.0%)
     - at most 2,445

The top keeps 1,177 hold buffers. Its ``nets_rerouted`` bound is the 802
input nets that take a removed buffer's loads, plus the 1,562 output nets
that go, plus one held net for every ten nets routed (81), which routing may
open beside the new wiring. At the release 1.1 ECO, routing opened 15 held
nets for 167 routed ones.

The sign-off power should fall by the leakage saved at TT (3.6 uW at
``field_search``, 22.8 uW at ``xp_cache`` and 25.3 uW at the top) and by the switching power of the removed
buffers' nets at the top. Slack in every mode should stay within 2 ps of
1.1, and IR drop no higher.

Outcome
-------

The ECO steps of every level were built in this checkout (``make
route-field_search_eco2 route-xp_cache_eco2 route-acl_classifier_eco2``) and
each level then ran its whole sign-off. The figures in this section come from
those runs.

The partitions' steps gave exactly the plan's figures. The top's first
sign-off and a flat run showed two misses that the plan had not foreseen,
and two take-back steps were added to the top's ECO before its final run:

* Shift-mode setup at SS came to 1.731 ns against 1.913 ns in 1.1 (goal at
  least 1.911). The swaps were judged at the functional period, but the
  shift-mode budget of 2.5 ns outside each port leaves the AXI port paths
  less slack in that mode (``s_axi_aresetn`` into ``s_axi_rdata``, per
  the run record *Closure: the limiting paths*). A session with the shift-mode constraints now takes
  back every swap on a shift path under 1,915 ps: 39 swaps, among them
  ``u_control.u_axi.s_axi_rdata[0]`` and the input buffer of its port.
* Flat timing read the top's ``scan_out[1]`` path from
  ``u_control.u_axi.access_error`` at +27.7 ps, against +31.0 ps for the
  worst flat path of 1.1. Flat timing counts port delays from a register
  inside a partition, at the mean arrival of all registers, and reads the
  partitions' cells rather than their views, so paths through the top's
  ports and the partition pins read up to 15 ps below the top's own timing
  (``scan_out[6]``, ``[7]`` and ``[1]`` read 9.4, 14.8 and 6.6 ps lower). A
  session at the functional period now takes back every swap on such a path
  under 45 ps: 306 swaps.

The FF session then took back 203 swaps for hold, and 20,073 swaps remain
(plan: 20,488). The bound on ``cells_resized`` was fixed again from the
revised lists before the top's final routing, as every bound is.

At the top, routing of the 802
merged nets left no violation in its first round, so no held net was opened
(``[INFO] 21325 nets held as special nets, 802 nets to route``, then ``0
routing violations left``).

The flow's own timing of the 1.1 and 1.2 tops, each corner in a session of
its own (``flow/power_eco/timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.1 to 1.2
     - Hold, 1.1 to 1.2
     - Hold endpoints under 25 ps
   * - func, SS
     - +18.9 to +26.3 ps
     - +26.3 to +31.3 ps
     - 0 to 0
   * - func, FF
     - +182.3 to +183.1 ps
     - +10.3 to +11.9 ps
     - 5,868 to 3,106
   * - shift, SS
     - +1,900.5 to +1,716.3 ps
     - +26.3 to +31.3 ps
     - 0 to 0
   * - shift, FF
     - +2,171.1 to +2,109.1 ps
     - +10.3 to +11.9 ps
     - 5,868 to 3,106

In the hold step, with the flow's constraints at both corners, the removals
raised the worst setup slack from +17.9 to +35.1 ps, and the swaps then took
it to +29.9 ps, the guard band. The swaps put more delay into the hold paths
than the removals took out. Shift-mode setup at SS falls from 1,900.5 to
1,716.3 ps, which leaves over 1.7 ns.

Sign-off of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/field_search_eco2.toml`` and ``xp_cache_eco2.toml``
(with ``--record``, which wrote their rows of ``runs/signoff.csv``) gave
SIGNOFF PASS, 29 and 30 checks passed. The ``[frozen]`` table passed every
item, M1 to M6 and V1 to V5 included, so no wire, via or fill shape changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``field_search`` 1.1
     - ``field_search_eco2``
     - ``xp_cache`` 1.1
     - ``xp_cache_eco2``
   * - ``power_mw`` (TT)
     - 24.318
     - 24.291
     - 76.770
     - 76.444
   * - leakage, TT (mW, SRAMs included)
     - 0.521
     - 0.517
     - 1.450
     - 1.426
   * - setup, func SS
     - +22.9 ps
     - +23.3 ps
     - +72.3 ps
     - +72.4 ps
   * - hold, func FF
     - +7.8 ps
     - +9.1 ps
     - +10.5 ps
     - +10.2 ps
   * - hold, func SS
     - +27.8 ps
     - +27.7 ps
     - +24.2 ps
     - +24.2 ps
   * - setup, shift SS
     - +1,270.9 ps
     - +1,271.3 ps
     - +1,320.3 ps
     - +1,320.4 ps
   * - IR drop
     - 0.62%
     - 0.62%
     - 0.78%
     - 0.78%
   * - ``cells_resized``
     -
     - 3,027 (at most 3,027)
     -
     - 22,106 (at most 22,106)
   * - ``cells_added``, ``removed``, ``moved``, ``nets_rerouted``
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0

Shift-mode hold equals functional hold at every level. The cache's hold at
FF fell by 0.3 ps: the port budget's reference register moved with the mean
clock arrival (*Power recovery ECO*, *Known limits*). Its sign-off power fell
by 0.33 mW, most of it internal power of the swapped registers, and the field
partition's by 0.03 mW.

Own-cell leakage, from ``make check-leakage-eco2``:

.. list-table::
   :header-rows: 1

   * - Level
     - SS, 1.1 to 1.2
     - TT, 1.1 to 1.2
     - Cells LVT / RVT
   * - ``field_search``
     - 51.59 to 17.93 uW (65.2%)
     - 5.28 to 1.64 uW
     - 843 / 3,027
   * - ``xp_cache``
     - 290.81 to 76.96 uW (73.5%)
     - 29.67 to 6.85 uW
     - 2,550 / 22,106
   * - ``acl_classifier``
     - 300.25 to 75.13 uW (75.0%)
     - 30.80 to 6.49 uW
     - 1,429 / 20,073

What is left at SS is mostly the kept cells: the clock network (2.78, 7.50
and 17.44 uW, unchanged) and the cells on port paths of the partitions.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/acl_classifier_eco2.toml --record`` on the final top,
with the ECO'd partitions' views, GDS and sign-off runs, gave SIGNOFF PASS,
31 checks passed, goals 16 of 16. The first run, before the take-backs,
failed only the goal on shift-mode setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acl_classifier_eco1`` (1.1)
     - ``acl_classifier_eco2`` (1.2)
   * - ``power_mw`` (TT, partitions at their own runs)
     - 200.062
     - 199.387
   * - leakage, TT (mW, SRAMs and sensor included)
     - 0.700
     - 0.674
   * - internal, switching (mW)
     - 15.462, 2.077
     - 15.284, 2.042
   * - setup, func SS
     - +26.8 ps
     - +39.2 ps
   * - setup, shift SS
     - +1,913.2 ps
     - +1,914.0 ps
   * - hold, func and shift FF
     - +10.0 ps
     - +11.8 ps
   * - hold, func SS
     - +25.6 ps
     - +30.9 ps
   * - IR drop, VDD
     - 1.45%
     - 1.44%
   * - placed cells (own)
     - 23,064
     - 21,502
   * - hold buffers
     - 2,739
     - 1,177 (``make check-hold-buffers-eco2``)
   * - ``cells_resized``, ``cells_removed``
     -
     - 20,073 (at most 20,073), 1,562 (at most 1,562)
   * - ``cells_added``, ``cells_moved``
     -
     - 0, 0
   * - ``nets_rerouted``
     -
     - 2,364 (at most 2,445)

``nets_rerouted`` counts the 802 merged nets and the 1,562 removed output
nets; routing opened no held net. The frozen table passed on logic,
placement, clock tree, pins, pin order and outline, with the removed buffers
under ``except``.

Flat timing across the three ECO'd levels (``make flat-timing-eco2``) passed,
and ``make check-flat-eco2`` holds every session within 2 ps of 1.1 (the 1.1
flat run was repeated here on a fresh extraction of the 1.1 top and gave the
release figures)::

   PASS func.FF hold: 7.8 to 11.7 ps (+3.9)
   PASS func.SS hold: 25.6 to 30.9 ps (+5.3)
   PASS func.SS setup: 31.0 to 30.8 ps (-0.2)
   PASS shift.FF hold: 7.8 to 11.7 ps (+3.9)
   PASS shift.SS hold: 25.6 to 30.9 ps (+5.3)
   PASS shift.SS setup: 1910.8 to 1911.3 ps (+0.5)

The flat worst setup path is now inside each field partition
(``index1[2]``, +30.8 ps), at the partition's setup guard band plus what
flat timing reads above the partition's own run.

The own checks passed on the 1.2 builds: leakage (65.2%, 73.5% and 75.0%
at SS), hold buffers (1,177 of at most 1,177, and the 1.1 top's 2,739 fail
the same count), the scan flush of every chain at each level (8 of 8 at the
top through the ECO'd partitions), and the layout targets (2, 2 and 5 of 5,
SLVT 0%).

The sign-off power fell by 0.68 mW at the top and by 0.33 and 0.03 mW in the
partitions: most of it is internal power of swapped registers and the
removed buffers' switching, since leakage was under 1% of every level. The
top's figure counts four field partitions and the cache at their own runs'
power.

``make handoff`` then collected release 1.2 from the ECO'd builds and runs,
with every read-back passing (the top's Liberty within 0.99 ps of its routed
timing) and the collector failing each of its bad cases::

   field_search: PASS, 51 of 51 inputs of the run unchanged
   xp_cache: PASS, 49 of 49 inputs of the run unchanged
   acl_classifier: PASS, 70 of 70 inputs of the run unchanged
   HANDOFF PASS: release 1.2, 147 files in build/handoff/1.2, listed in MANIFEST.txt
   hand-off collection: 5 of 5 cases as expected

The work tree held uncommitted records then, so the manifest names the
commit as dirty.

Release run
~~~~~~~~~~~

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 2796ee3, with an empty ``build/``, from 20:19 to 23:31 on 2026-12-23
(3 h 11 min), followed by ``make handoff`` in the same clone (1 min 23 s).
It rebuilt release 1.0 from the RTL, then the 1.1 ECO and the three 1.2
ECOs, ran the whole sign-off of all seven configurations under the release
bars, the three flat steps and the own checks, and ended with every verdict
PASS. Every figure below equals that of the recorded runs above, and the
record step passed at every configuration. The lock step compared the
locked limits at every configuration.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Setup SS
     - Hold FF
     - IR drop
     - Power
   * - ``field_search``
     - PASS
     - 29
     - +22.9 ps
     - +7.8 ps
     - 0.62%
     - 24.318 mW
   * - ``xp_cache``
     - PASS
     - 30
     - +72.3 ps
     - +10.5 ps
     - 0.78%
     - 76.770 mW
   * - ``acl_classifier`` (1.0)
     - PASS
     - 31
     - +30.1 ps
     - +10.0 ps
     - 1.45%
     - 200.061 mW
   * - ``acl_classifier_eco1`` (1.1)
     - PASS
     - 32
     - +26.8 ps
     - +10.0 ps
     - 1.45%
     - 200.062 mW
   * - ``field_search_eco2``
     - PASS
     - 30
     - +23.3 ps
     - +9.1 ps
     - 0.62%
     - 24.291 mW
   * - ``xp_cache_eco2``
     - PASS
     - 31
     - +72.4 ps
     - +10.2 ps
     - 0.78%
     - 76.444 mW
   * - ``acl_classifier_eco2``
     - PASS
     - 32
     - +39.2 ps
     - +11.8 ps
     - 1.44%
     - 199.387 mW

Slack in each mode and corner and power by group, 1.1 against 1.2, from the
figures of each configuration's sign-off report in this run (the partitions'
power is their own; the top's counts the partitions at their own runs'
figures under macro):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``field_search`` 1.1
     - 1.2
     - ``xp_cache`` 1.1
     - 1.2
     - top 1.1
     - top 1.2
   * - setup, func SS (ps)
     - +22.9
     - +23.3
     - +72.3
     - +72.4
     - +26.8
     - +39.2
   * - setup, func TT (ps)
     - +81.9
     - +81.2
     - +121.3
     - +121.1
     - +125.5
     - +141.3
   * - setup, func FF (ps)
     - +108.7
     - +108.4
     - +143.2
     - +143.2
     - +181.0
     - +192.8
   * - setup, shift SS (ps)
     - +1,270.9
     - +1,271.3
     - +1,320.3
     - +1,320.4
     - +1,913.2
     - +1,914.0
   * - setup, shift TT (ps)
     - +1,329.9
     - +1,329.2
     - +1,369.3
     - +1,369.1
     - +2,080.2
     - +2,080.5
   * - setup, shift FF (ps)
     - +1,356.7
     - +1,356.4
     - +1,391.2
     - +1,391.2
     - +2,174.6
     - +2,174.9
   * - hold, func SS (ps)
     - +27.8
     - +27.7
     - +24.2
     - +24.2
     - +25.6
     - +30.9
   * - hold, func TT (ps)
     - +17.0
     - +16.3
     - +14.3
     - +13.8
     - +15.7
     - +18.5
   * - hold, func FF (ps)
     - +7.8
     - +9.1
     - +10.5
     - +10.2
     - +10.0
     - +11.8
   * - hold, shift SS (ps)
     - +27.8
     - +27.7
     - +24.2
     - +24.2
     - +25.6
     - +30.9
   * - hold, shift TT (ps)
     - +17.0
     - +16.3
     - +14.3
     - +13.8
     - +15.7
     - +18.5
   * - hold, shift FF (ps)
     - +7.8
     - +9.1
     - +10.5
     - +10.2
     - +10.0
     - +11.8
   * - clock, TT (mW)
     - 0.322
     - 0.322
     - 4.018
     - 3.975
     - 2.655
     - 2.631
   * - sequential, TT (mW)
     - 0.265
     - 0.258
     - 7.906
     - 7.661
     - 4.691
     - 4.522
   * - combinational, TT (mW)
     - 0.323
     - 0.304
     - 0.562
     - 0.524
     - 0.603
     - 0.555
   * - macro, TT (mW)
     - 23.408
     - 23.407
     - 64.284
     - 64.284
     - 192.114
     - 191.679
   * - internal, TT (mW)
     - 13.340
     - 13.322
     - 44.773
     - 44.519
     - 15.462
     - 15.284
   * - switching, TT (mW)
     - 0.457
     - 0.452
     - 3.047
     - 2.999
     - 2.076
     - 2.042
   * - leakage, TT (mW)
     - 0.521
     - 0.517
     - 1.450
     - 1.426
     - 0.700
     - 0.674
   * - ``power_mw``, TT (mW)
     - 24.318
     - 24.291
     - 76.770
     - 76.444
     - 200.062
     - 199.387

Setup at SS and hold at FF, the goals' corners, are no worse at any level.
At TT, which no goal names, the field partition lost 0.7 ps of setup and
hold and the cache 0.2 and 0.5 ps; every TT slack stays above its SS or FF
figure. The clock group's power fell in the cache and the top although no clock
cell changed. The cause is traced under `Clock group power`_.

The record step compared each configuration's figures with its rows of
``runs/signoff.csv`` and passed. The ECO figures of the run: 3,027 and 22,106 swaps in the
partitions with ``cells_added``, ``removed``, ``moved`` and
``nets_rerouted`` at 0; at the top 20,073 swaps, 1,562 buffers removed,
2,364 nets rerouted and none added or moved. The top's rails read 1.44%
(``VDD``), 1.35% (``VSS``) and 0.08% (``VDD_SNS``). Excerpt of the top's
run::

   PASS  frozen       7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  bench        16 of 16 items passed, 662 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  ir           3 of 3 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acl_classifier_eco2: 32 passed; not applicable: antenna, rebuilt

Flat timing gave the figures of the recorded runs at every release: 1.0
+32.9 ps setup at SS and +7.8 ps hold at FF, 1.1 +31.0 and +7.8 ps, 1.2
+30.8 and +11.7 ps, each ``FLAT TIMING PASS: 4 sessions, every slack
positive, budgets as planned``. ``make check-flat-eco2`` then printed
``flat compare: 6 of 6 within 2 ps``. The own checks passed: leakage at SS
and TT 40% or more below 1.1 at every level, hold buffers 1,177 of at most
1,177 (the 1.1 top's 2,739 fail the same count), the scan flush of every
chain at each level of each release, the four-state reset check, the field
command check (12 of 12 runs) and the layout targets.

``make handoff`` in the same clone collected release 1.2 from a clean tree
(``tree clean`` in its manifest)::

   field_search: PASS, 51 of 51 inputs of the run unchanged
   xp_cache: PASS, 49 of 49 inputs of the run unchanged
   acl_classifier: PASS, 70 of 70 inputs of the run unchanged
   HANDOFF PASS: release 1.2, 147 files in build/handoff/1.2, listed in MANIFEST.txt
   hand-off collection: 5 of 5 cases as expected

``make handoff HANDOFF_RELEASE=1.1`` and ``HANDOFF_RELEASE=1.0`` followed in
the same clone and gave ``HANDOFF PASS: release 1.1, 147 files`` and
``HANDOFF PASS: release 1.0, 147 files``. ``make picture-eco2`` in the same
clone drew the four 1.2 pictures named below, each byte for byte equal to
the committed one.

Still open
~~~~~~~~~~

* The hold slack that each buffer's paths keep without it was read at FF
  and SS together, with the flow's constraints, which time both modes'
  paths at once; it was not read in each mode and corner apart. The
  per-mode, per-corner figures above are those of the finished tops.
* The partitions' hold buffers stay, as planned. Downsizing was not done.

Pictures: ``runs/images/acl_classifier_eco2_vt.png`` (threshold flavours and
removed buffers of the top), ``field_search_eco2_vt.png``,
``xp_cache_eco2_vt.png``, and ``acl_classifier_eco2_routed.png``.

Clock group power
-----------------

The sign-off forms its clock group from the timer's clock network, not from
cell names. Its clock run lists every instance that has an output pin on
which a propagated clock arrives (the ``GROUP clock`` lines of
``power/clocks.log``), and the group's figure is the sum of
``power/instances.tsv`` over that list. The group holds the buffers and
clock gates of the tree and no register, because a register's outputs carry
no clock. The sum gives the report's figure to the last digit (4.018192 and
3.974694 mW in the cache, 2.654551 and 2.631118 mW at the top). The list and
its cells are the same in 1.1 and 1.2 at every level (335 instances in the
cache, 520 at the top and 73 in the field partition). The timer books the
switching power of a net on the instance that drives it, so a leaf buffer
carries the wire and the clock pins of the registers that it clocks.

Instances of the clock group whose power changed from 1.1 to 1.2, joined by
name (uW at TT):

.. list-table::
   :header-rows: 1

   * - Level
     - Kind
     - Changed
     - Internal
     - Switching
     - Leakage
     - Total
   * - ``xp_cache``
     - clock buffers
     - 290 of 335
     - -0.318
     - -43.180
     - 0
     - -43.498
   * - ``acl_classifier``
     - clock buffers
     - 475 of 494
     - +0.082
     - -23.518
     - 0
     - -23.436
   * - ``acl_classifier``
     - clock gates
     - 26 of 26
     - +0.003
     - 0
     - 0
     - +0.003
   * - ``acl_classifier``
     - sum
     - 501 of 520
     - +0.085
     - -23.518
     - 0
     - -23.433

Each sum equals the change of the report's clock group (-43.498 and -23.433
uW). The cache has no clock gate, and registers and other cells are outside
the group. In the field partition 22 buffers and 10 clock gates changed by
-0.446 uW in all, which the report's three decimals do not show.

The switching change is the clock pin capacitance of the swapped registers.
The TT Liberty files give the ``CLK`` pin of SDFHx1 0.491523 fF in LVT and
0.476607 fF in RVT, so every swap takes 0.014916 fF off its clock net
(0.014987, 0.016203 and 0.021856 fF for SDFHx2, SDFHx3 and SDFHx4). The
switching power of a net is 0.5 C V\ :sup:`2` D, with V = 0.7 V from the TT
Liberty and D the transition density that the power run used. D is 2.381e9
per second on an ungated ``clk`` net (two transitions in each 0.84 ns
period), half that on ``s_axi_aclk``, and on a gated net the workload's own,
0 to 6% of the clock's. A swapped SDFHx1 on an ungated net therefore saves
8.70 nW. The loads of each clock net were read from the TT extraction of
each sign-off run. The same formula applied to the whole group gives every
level's clock switching power within 0.02 uW, and the change per clock
follows:

.. list-table::
   :header-rows: 1

   * - Level and clock nets
     - Registers swapped
     - Pin change (fF)
     - Wire change (fF)
     - Predicted (uW)
     - Reported (uW)
   * - ``xp_cache``, ``clk``
     - 4,961
     - -74.008
     - 0
     - -43.171
     - -43.180
   * - ``acl_classifier``, ``clk`` ungated
     - 2,594
     - -38.714
     - +1.592
     - -21.654
     - -21.661
   * - ``acl_classifier``, ``s_axi_aclk``
     - 398
     - -5.954
     - +0.537
     - -1.580
     - -1.580
   * - ``acl_classifier``, gated
     - 2,247
     - -33.545
     - +4.236
     - -0.277
     - -0.277
   * - ``field_search``, ``clk`` ungated
     - 50
     - -0.755
     - 0
     - -0.441
     - -0.442
   * - ``field_search``, gated
     - 694
     - -10.352
     - 0
     - -0.001
     - -0.001

Every swapped register sits on a net of the clock group, 17 on average under
each changed leaf buffer of the cache. The top saves less than the cache for
a similar number of swaps because 2,247 of its swapped registers sit behind
clock gates that the workload seldom enables and 398 are on the half-rate
clock. The same holds for 694 of the field partition's 744. The top's clock
nets kept their routes (every resistor of the 520 nets in the TT extraction
is unchanged), but their extracted capacitance rose by 6.365 fF (+7.422 fF
of coupling, -1.057 fF to ground on 261 nets) where neighbouring nets were
rerouted or their hold buffers removed. That adds 1.143 uW.

The internal change is small and follows the buffers' own load. In the cache
all of it (-0.318 uW) is on the 290 leaf buffers whose load fell, and the
buffers above them, which drive only buffer inputs, kept their power. These
leaf buffers are BUFx6f, whose internal energy rises with load. Most of the
top's changed leaf buffers are BUFx5, whose internal energy at 8 to 10 fF of
load falls as the load rises once the input slew is above about 20 ps (the
worst clock slew at the top's registers is 24.4 ps at TT). Of the 154 BUFx5
whose load changed, 142 rose, by +0.095 uW in all. The clock gates' +0.003
uW follows from the input slew that the changed wire upstream sets. Leakage
did not change, since no cell of the group changed.

The clock group fell because the ECO's registers present less clock pin
capacitance in RVT (0.0149 fF less per SDFHx1 at TT), and the timer books a
clock net's switching power on the buffer that drives it. Over 4,961 swapped
registers on the ungated clock this is 74.0 fF and -43.2 uW in the cache. At
the top 5,239 swaps remove 78.2 fF, which is worth -24.7 uW because half of
them are gated or on the half-rate clock, and the neighbours' rerouting adds
+1.1 uW of coupling. The tree is as frozen, and no figure or limit of 1.2
changes. Read with the sequential group's fall (245.4 uW in the cache, 168.3
uW at the top), the clock group's share is part of what the register swaps
saved.

Three points were left open. The internal change was compared with the slope
of the Liberty tables by sign only and was not recomputed, since that needs
each buffer's input slew from the timer. The top's rise is therefore the
likely reading, not a computed one. The prediction misses the reported
switching by 0.009 uW at most, which was left untraced (probably the timer's
choice between the rise and fall pin capacitance of the RVT cells). Which
rerouted nets moved the coupling of each top clock net was not followed net
by net.
