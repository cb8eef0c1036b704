Release 1.4: metal-only change of the register map
===================================================

The change of *Metal-only change of release 1.4* was made on the routed 1.3
top with 16 spare cells of clusters 09 and 20 (``flow/status_eco/patch.tsv``)
and routed on the lowest layers with every other net held. All figures below
are from the layout of commit 4cbd99c with the bench of commit bad9b39, whose
routed DEF has the SHA-256 prefix ``aa69e65307c56419``, and from its whole
sign-off run in the work tree with the record written
(``make signoff-acl_classifier_eco4 THREADS=4 SIGNOFF_FLAGS=--record``).
The release run of commit 7e8bf26 (`Release run`_) rebuilt the same layout
from a clean clone and gave the same figures. The 1.3 figures are those of
the 1.3 release run.

.. code-block:: text

   SIGNOFF PASS acl_classifier_eco4: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        16 of 16 items passed
   PASS  faults       5 of 5 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The record check is not applicable in a run that writes the record; the
rows of ``acl_classifier_eco4`` in ``runs/signoff.csv`` are this run's, and
the release run was compared with them (record 16 of 16).

Earlier runs
------------

The first whole sign-off of 1.4 (layout of commit 1e6ce3b, 15 spares) failed
on two items, and both were fixed before this run:

* Gate simulation failed the ``status`` test from the random starts seed2
  and seed3, on the resynthesized netlist and on the routed one. The patched
  RTL failed in the same way in the gate-level simulator from the same
  random starts, so the fault was in the bench: where an AXI reset may have
  cut a ``STATUS`` read before the core served it, the bench marked its own
  ``alarm_seen`` as x, and the two-state simulator turned that x into a
  random 0 or 1, so a later read was judged against a clear that may not
  have happened. The bench now keeps that state in a flag of its own
  (commit bad9b39), and the test passes from random starts 1 to 5 on the
  patched RTL.
* The shift-mode setup goal (at least 1.911957 ns, 1.3 less 2 ps) was
  missed at 1.860497 ns. The path from the ``s_axi_aresetn`` port, whose
  input delay in shift mode is 2.5 ns, through the read data of
  ``s_axi_rdata[0]`` was the worst path of that mode in 1.3, and the first
  patch put an inverter and a NOR2 after the read data's OR5. The patch of
  commit 4cbd99c removes the identity term at the OR5 instead and gates the
  terms of bit 0 that an identity read must not pass with no identity read,
  at inputs that carry no reset, so the OR5 is again the last gate
  (1.913274 ns). Bit 1 first took the identity term ``_13542_`` through an
  AOI21 and an inverter (1.902126 ns); it now takes the identity read from
  the access register's own output (1.964736 ns).

Two intermediate patches were judged by the equivalence, frozen and timing
checks alone and dropped: one that tapped the OR4 ``_23412_`` for the
identity mask loaded it so that func setup fell to 31.3 ps at
``s_axi_rdata[9]``, and one that tapped ``_06765_`` for the served
``STATUS`` read, as the first patch did, left func setup at 37.055 ps, 0.07
ps under the goal, on the path from ``request_field`` to
``rule_wr_data[279]``; the served read now taps ``net1332``, the same
signal after the first buffer of its tree.

Routing
-------

The first routing runs showed that the router cannot add a branch to a net
while the rest of that net is held. Held nets are special nets, and a pin
under special shapes of its own net has no access point (DRT-0073), so the
patch's nets that only gain a pin must stay regular with their wires loaded.
Those wires are then re-routed wherever the router's top layer lies below
them: with the top at M3, eight nets lost vias on V3 and V4 and the frozen
check failed on V3, M4, V4 and M5. With the top at M7, the new wiring
climbed to M7. The stage now keeps the top at M4, guides global routing on
M2 and M3, and routes the patch's nets first without timing, so they keep to
their guides. The nets that gain a pin were then also chosen from buffered
copies that run no higher than M4 (``net1332``, ``net4633`` and ``net4323``
in place of ``net1333``, ``_05726_`` and ``net4763``, which reach M5), and
the identity bits take no pin from ``_13541_`` or ``_13522_``, which reach
M7 and M5.
Round one left no routing violation.

Masks
-----

``make check-masks-eco4`` (flattened through the hierarchy round the change):

.. code-block:: text

   top instances that differ: VIA_VIA12 78, VIA_VIA23 309, VIA_VIA34 38
   window 247.929 67.755 262.455 127.540 um
   M2 (20/0): 204 polygons differ, 1.180 um2
   V1 (21/0): 78 polygons differ, 0.025 um2
   V2 (25/0): 309 polygons differ, 0.100 um2
   M3 (30/0): 164 polygons differ, 3.880 um2
   V3 (35/0): 38 polygons differ, 0.016 um2
   M4 (40/0): 17 polygons differ, 0.595 um2
   MASK DIFF PASS: 6 masks change, M2 V1 V2 M3 V3 M4

The sign-off's frozen check holds V4 to V9, M5 to M9 and Pad (16 of 16
items), with ``base_layers``, pins, pin order and outline. M1 shows no
difference once the cells are flattened, because every new V1 via lies
inside its cell's M1 pin, but the frozen check counts the vias' M1
enclosures, so M1 is not in its held list.

Bounds and deltas
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound or goal
     - 1.3 release run
     - 1.4 (this run)
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 612, 0, 0, 0 (against 1.2)
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 38
     - 72 (against 1.2)
     - 38
   * - ``power_mw``
     - at most 199.3978
     - 199.38784
     - 199.39003 (+2.2 uW)
   * - ``ir_drop_pct``
     - at most 1.4537
     - 1.4437
     - 1.4437
   * - Setup, func, SS (ns)
     - at least 0.037126
     - 0.039126
     - 0.039126
   * - Setup, shift, SS (ns)
     - at least 1.911957
     - 1.913957
     - 1.913274 (-0.7 ps)
   * - Hold, func and shift, FF (ns)
     - at least 0.009775
     - 0.011775
     - 0.011775
   * - Hold, func and shift, SS (ns)
     - at least 0.028923
     - 0.030923
     - 0.030923

In func mode the read-data bits keep their slack above the goal:
``s_axi_rdata[1]`` 58.7 to 43.1 ps and ``s_axi_rdata[0]`` 163.5 to 163.3
ps. ``make flat-timing-eco4`` times the three levels flat with the 1.3
partitions, and ``make check-flat-eco4`` holds each of its six sessions
within 2 ps of the 1.3 release run's: func setup at SS 30.8 to 30.8 ps,
shift setup at SS 1911.7 to 1911.0 ps, and every hold unchanged (6 of 6).

ECO wires
---------

``make eco4-report`` gives each ECO wire's routed length, and its stage
delay at SS on the worst path through the driver and a new load, from the
sign-off parasitics with the flow's constraints:

.. code-block:: text

   net                      driver                  plan um   routed     R um   plan ps   gate ps   wire ps  R held
   _13562_                  AO222x2_ASAP7_75t_R        14.1      9.3     14.9      83.9      64.8       1.6  yes
   eco1_net_97              INVx1_ASAP7_75t_R          16.7     16.8     46.9      56.8      68.5       3.8  yes
   eco4_identity_1          INVx2_ASAP7_75t_R          17.1     17.4     78.7      29.2      30.0       1.8  yes
   eco4_identity_read       NAND2x1_ASAP7_75t_R        37.6     39.9     43.2      83.3      88.1      10.1  yes
   eco4_status_5            INVx2_ASAP7_75t_R          14.3     14.5     78.7      27.3      29.4       1.3  yes
   net4633                  BUFx2_ASAP7_75t_R           5.1      4.9     62.6      58.9      72.6       0.5  yes
   net5448                  BUFx2_ASAP7_75t_R           3.9      2.7     62.6      54.7      67.3       2.3  yes
   R held on every ECO wire: yes (budget 84 ps a stage)

These are seven of 32 wires: the longest and the slowest stages. The routed
length of an existing net is its added wire, which is shorter than the
estimate where the router reached the net's nearest wire rather than its
nearest pin. Every routed wire lies within its driver's R. One stage is over
the 84 ps budget that R is drawn from: ``eco4_identity_read``, the NAND2 of
cluster 20 that inverts the identity register's output for cluster 09, is
88.1 ps at the gate and 10.1 ps on its 39.9 um wire, because it drives two
loads, not the one x1 load of the reach rule, from the register's slow QN.
Its paths start at that register, so they have 980.0 ps of setup slack at
SS and 30.7 ps of hold at FF, but the stage is beyond the rule and is
listed here as such; a spare buffer of cluster 09 or a spare nearer the
register would bring it within.

Reach at fanout
---------------

The reach rule of 1.3 counted one x1 load, and six of the 32 ECO wires drive
two to four. *Spare cells*, section *Reach by fanout*, now gives R for each
fanout (38, 33, 28 and 23 um for one to four loads at 84 ps), and every ECO
wire of this run was held to R at its own fanout by ``scripts/spare_reach.py``
with the reach cells and slew of the spare plan, reading the ECO report
(``build/acl_classifier_eco4/eco/wires.txt``) and the list of each wire's
driver and new loads beside it (``stages.tsv``). Where a net gains pins, only
the loads that the change adds are counted, because its other loads keep the
wiring of 1.3. The sign-off stage delay includes them. The run ended with
exit status 1:

.. code-block:: text

   net                      driver                 loads routed um   R um  verdict  stage ps
   eco1_net_97              INVx1_ASAP7_75t_R          2      16.8     33  within       72.3
   eco4_alarm_seen_n        SDFHx1_ASAP7_75t_R         3       4.4     28  within          -
   eco4_identity_read       NAND2x1_ASAP7_75t_R        2      39.9     33  over         98.2
   eco4_status_read         NOR2x1_ASAP7_75t_R         4      10.4     23  within       54.7
   stages over 84 ps at SS: eco4_identity_read 98.2 ps
   RECHECK FAIL: 1 of 32 ECO wires over R at their fanout: eco4_identity_read

The wires with more than one load, against the reach that the plan held them
to:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed (um)
     - R of the plan, one load (um)
     - R at its fanout (um)
     - Verdict
     - Stage at SS (ps)
   * - ``eco1_net_28``
     - INVx1
     - 2
     - 5.4
     - 46.9
     - 33
     - within
     - 65.1
   * - ``eco1_net_97``
     - INVx1
     - 2
     - 16.8
     - 46.9
     - 33
     - within
     - 72.3
   * - ``eco4_alarm_seen_n``
     - SDFHx1
     - 3
     - 4.4
     - 38.0
     - 28
     - within
     - not reported
   * - ``eco4_identity_read``
     - NAND2x1
     - 2
     - 39.9
     - 43.2
     - 33
     - over
     - 98.2
   * - ``eco4_rule_read``
     - NOR2x1
     - 3
     - 5.0
     - 46.5
     - 28
     - within
     - 30.8
   * - ``eco4_status_read``
     - NOR2x1
     - 4
     - 10.4
     - 46.5
     - 23
     - within
     - 54.7

The other 26 wires drive one load each and lie within 38 um, the longest
being ``eco4_identity_1`` at 17.4 um. ``eco4_identity_read`` is the only
wire over R at its fanout, by 6.9 um, and its stage is the only one over the
budget. It is also over the NAND2x1's own reach at two loads (38 um), the
kind of reach that the plan held each wire to at one load. The report gives
no stage delay for the three wires driven by a register or for the clock
leaf, so those four were held to R by length alone.

Spare register and its leaf
---------------------------

.. list-table::
   :header-rows: 1

   * - Leaf ``clknet_leaf_166_clk``
     - Sinks
     - SS arrival (ps)
     - SS skew (ps)
     - FF arrival (ps)
     - FF skew (ps)
   * - 1.3
     - 13
     - 353.9 to 354.3
     - 0.4
     - 212.5 to 212.9
     - 0.4
   * - 1.4
     - 14
     - 354.7 to 355.1
     - 0.4
     - 212.9 to 213.3
     - 0.5

The register's worst setup at SS into D is 286.6 ps and its worst hold at FF
49.7 ps; out of QN they are 569.1 and 30.3 ps, the latter the new chain link
to ``rule_wr_valid``. Every patch net's worst setup at SS is 39.1 ps or more
(``_13562_`` and the identity bit 1 nets, with the flow's constraints; 43.1
ps in the sign-off), and its worst hold at FF 26.5 ps or more (the chain link
from ``commit_guard[4]``).


Checks
------

The five faults of the run include the reversed RTL patch, on which the
bench's ``status`` test fails, and the three planted faults of the status
logic. Own checks run on this layout (``make check-own-1.4``, which ended
with exit status 0):

.. code-block:: text

   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   SPARE COVERAGE PASS acl_classifier: 36 clusters hold every register and row site within 38.000 um, 1332 spare inputs tied
   spare cells of the top: 540, 524 available, 16 in use
   targets acl_classifier: 5 pass, 0 fail
   scan flush field_search: 2 of 2 chains pass; xp_cache: 4 of 4 chains pass (1.3 layouts)
   SPARE COVERAGE PASS field_search (9 clusters) and xp_cache (22 clusters)
   targets field_search: 2 pass, 0 fail; xp_cache: 2 pass, 0 fail
   flat compare: 6 of 6 within 2 ps
   four-state files: 2 of 2 scenarios pass
   field commands acl_classifier_eco4: 12 of 12 runs pass
   spare coverage: build/acl_classifier_eco4/final/acl_classifier.def without cluster 00 fails as expected
   MASK DIFF PASS: 6 masks change, M2 V1 V2 M3 V3 M4
   mask comparison: M4, left out of the plan, is reported

Release run
-----------

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 7e8bf26, with an empty ``build/`` and an empty ``HOME``, from
18:12:44 to 19:38:31 on 2026-12-24 (1 h 25 min 47 s), followed by ``make
layout-hashes``, ``make handoff THREADS=2`` and ``make picture-eco4`` in the
same clone. ``make signoff`` defaults to release 1.4 from commit 6f9a2bb on.
It ended with every verdict PASS and exit status 0:

* 18:13 to 18:20: the chain of layouts (1.0 from the RTL, the 1.1 ECO, the
  three 1.2 ECOs, the three 1.3 ECOs and the 1.4 change), and
  ``check-layout-chain``: 9 of 9, 3 of 3, 9 of 9 and 9 of 9 files of 1.0,
  1.1, 1.2 and 1.3 matched their committed hashes.
* 18:20 to 18:42: ``field_search_eco3`` and ``xp_cache_eco3`` side by side
  (12 and 21 min).
* 18:42 to 19:37: the patched sources and their synthesis, then
  ``acl_classifier_eco4`` (DRC ended last, 47 min into its run).
* 19:37 to 19:38: ``flat-timing-eco4`` and ``check-own-1.4``.

The verdict lines, from the run's log::

   SIGNOFF PASS field_search_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acl_classifier_eco4: 32 passed; not applicable: antenna, rebuilt
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned
   flat compare: 6 of 6 within 2 ps
   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   SPARE COVERAGE PASS acl_classifier: 36 clusters hold every register and row site within 38.000 um, 1332 spare inputs tied
   four-state files: 2 of 2 scenarios pass
   field commands acl_classifier_eco4: 12 of 12 runs pass
   MASK DIFF PASS: 6 masks change, M2 V1 V2 M3 V3 M4

The record step, which the release bars add, compared each configuration's
figures with its recorded rows and passed (16 of 16 items at each), so the
top's check count is one more than above. Every figure of the top's report
equals that of the recorded 1.4 run above, except the time that the RTL
simulation took, and the partitions' slacks, power and IR drop equal those
of the 1.3 release run. Under the release bars the top bench caught 27 of 30 mutants
(``all``) and 18 of 20 (``control``), the same survivors (4, 11 and 25, and
106) as the verification plan explains (section *Cache and top mutants*).
The routed DEF of the release run has the same SHA-256 as that of the work
tree (prefix ``aa69e65307c56419``), and so does the resynthesised netlist.

``runs/layouts/1.4.sha256`` was written from this run's three 1.4 layouts
(DEF, GDS with write dates zeroed, final netlist of the top); the
partitions' layouts of 1.4 are those of 1.3, which the chain check above
matched against ``runs/layouts/1.3.sha256``.

Two earlier attempts at this run were stopped. The first ran in a clone
where the locked limits could not be compared (the lock check reported not
applicable), and was stopped once it had passed the chain and the field
partition. The second, of commit 6f9a2bb, stopped at the top's sign-off on
missing files: its configuration reads the patched sources and bench and
their resynthesis, which the layout stage does not make, and the work tree
had them from earlier steps. Commit 7e8bf26 makes the top's sign-off target
ask for them, and a partial run of the equivalence, RTL, design and size
checks in the second clone then passed before this run began.

``make picture-eco4`` in the release clone drew the picture of the change
with 51 pixels different from the one committed then, where two used spares'
frames overlap: the picture script drew the used spares in set order, which
follows Python's hash seed. Commit 7ad6acb draws them in name order; the
picture then came out the same under three hash seeds, on the release
clone's DEF and on the work tree's, and is the one committed below.

Later the legend band was found to cover the top of the layout, where cells
that cross the window's edge ran into it. The picture script now cuts cells
at the window's edge and draws the legend in a band of its own below the
layout (1200 x 1142 pixels). Drawn again from the same DEFs, the layout area
equals the earlier picture pixel for pixel and the picture is the same under
three hash seeds.

Hand-off
--------

``make handoff THREADS=2`` in the release clone, to 19:42:14 (1 min 46 s),
read the release run's sign-off folders and gave::

   HANDOFF PASS: release 1.4, 155 files in build/handoff/1.4, listed in MANIFEST.txt

The 155 files are the 153 of 1.3's set, the top's register map
(``acl_classifier/acl_classifier_registers.tsv``) and its check log. The
hand-off's collection cases passed (11 of 11). The top's Liberty of 1.4,
read at the index points of 1.3's tables, differs from 1.3's by up to 2.1
ps at SS on the clock-to-output of ``s_axi_rdata[14]`` (1.2 ps at TT, 0.8
ps at FF) and by up to 1.1 ps on ``s_axi_rdata[4]``; every other arc moves
by less than 1 ps. That comparison is a one-off reading of the two files,
not a check of the project. The clone's tree was clean afterwards but for
the new hash file.

Open
----

* The stage of ``eco4_identity_read`` is 98.2 ps at SS, over the 84 ps
  budget of the reach rule. The plan's estimate of it (83.3 ps, one x1 load)
  was within the budget, so the plan did not flag it; the plan counts one
  load where this wire has two. Its wire (39.9 um) is within R (43.2 um),
  and its paths have 980 ps of setup slack. At its fanout of two it is over
  R (33 um), as `Reach at fanout`_ shows.
* No pending row and no ``tool:`` row.

.. image:: images/acl_classifier_eco4_change.png
