Release 1.5: the 1.25 GHz grade
===============================

Every level is built again from RTL at an 800 ps core period with
``make GRADE=1g25``, under ``build/1g25``, and signed off against the
``_1g25`` configurations (*ACL classifier: design plan*, section The 1.25 GHz
grade). The figures below come from the flow's own reports unless a sign-off
run is named.

Trial runs without spares
-------------------------

The first runs of the grade, at commit 4737e48 and after, carried no spare
clusters. They were made to judge the plan's remedies at placement and
global route before the spares went in. Both partitions ran from synthesis
to GDS on 4 and 6 threads in about 10 minutes each.

.. list-table::
   :header-rows: 1

   * - Stage, SS setup / FF hold (ps)
     - ``field_search``
     - ``xp_cache``
   * - Placed, before the tree
     - +37.0 / -9.2
     - +24.6 / +9.7
   * - Global route
     - +39.8 / +10.4
     - +36.2 / +10.7
   * - Routed (flow's final report)
     - +42.0 / +9.6
     - +67.0 / +9.9
   * - SLVT cells, routed
     - 28 of 3,772 (0.7%)
     - 128 of 23,960 (0.5%)
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

The 1.4 layouts timed at 800 ps had given -13.5 ps (field, an SRAM read and
compare path) and +41.4 ps (cache). On LVT cells with SLVT where the repair
asked for it, the SRAM compare paths of the field partition moved to +53 ps
and its limit became ``cfg_valid`` into the command registers:

.. code-block:: text

   worst setup paths: slack, cells between registers, start -> end
        42.0    3  cfg_valid -> u_command.table_data[3]$_DFFE_PP_/D
        53.8   18  key[1]$_DFFE_PP_/QN -> u_level1.u_ram/addr_in[1]

Both partitions keep their 1.3 outlines and all 95 and 168 pins exactly
(``scripts/grade_compare.py`` against the 1.3 DEFs). A partial sign-off of
the trial field partition (``--only sdc,constrained,slack,clocks``) passed
4 of 4, with the least input delay of 15 ps accepted against the
configuration's port budget.

The trial top, on the trial partitions' views, first ran with RVT free to
the flow. Timing-driven global placement then changed 16,097 of its cells to
RVT and left 0.4 ps of slack at placement. RVT is barred from the flow since
(``flow/grades/1g25.mk``) and stays for the spares and the recovery after
routing. With it barred:

.. list-table::
   :header-rows: 1

   * - Top, SS setup / FF hold (ps)
     - Worst
     - Next
   * - Placed
     - -1.3 / -13.0
     - +7.4, ``rst_n`` to ``u_result.mres_valid``
   * - Global route
     - -54.9 / +10.4
     - +5.1, ``rst_n`` to ``u_miss_store.event_valid``

The one miss at global route is ``scan_en`` into the cache's ``scan_en``
pin. It exists only under the flow's constraints, which leave ``scan_en``
free at the core period so that shift paths get hold repair. Sign-off holds
``scan_en`` at 0 in functional mode and times it at 5 ns in shift mode. The
top's limiting class is the ``rst_n`` fan-out, as the plan expected. Global
route left 5 gcell edges on M6 over their adjusted capacity, all with free
tracks (the 1.0 top had 22).

The trial top then routed at -31.8 ps: besides the flow-only ``scan_en``
path, eight AXI request paths into the core's rule write registers
(``u_control.u_axi.request_proto`` to ``u_control.u_core.rule_wr_data[16]``,
18 cells, from ``s_axi_aclk`` to ``clk``) lost 21 ps between global route and
detailed route and ended at -7.8 ps. This class was not in the plan's table.
The grade's top now repairs to 25 ps past zero at the tree and at global
route (``SETUP_SLACK_MARGIN``).

Layouts with spares
-------------------

The layouts of the grade, at commit c119943, place the spare clusters with
the cells (``flow/grades/spares.tcl``): after global placement and the
level's scan stitching, each cluster's 17 cells go FIRM around a centre of
the lattice, and detailed placement legalizes the other cells around them.

.. list-table::
   :header-rows: 1

   * - Routed (flow's final report)
     - ``field_search``
     - ``xp_cache``
     - ``acl_classifier``
   * - Setup at SS (ps)
     - +42.7
     - +44.6
     - +57.0
   * - Hold at FF (ps)
     - +8.3
     - +9.8
     - +9.2
   * - Cells (of them spares)
     - 4,162 (170)
     - 24,718 (527)
     - 23,903 (1,071)
   * - SLVT cells
     - 20 (0.5%)
     - 81 (0.3%)
     - 1,053 (4.4%)
   * - Spare clusters, worst register or row site to a cluster
     - 10, 26.9 um
     - 31, 26.8 um
     - 63, within 30 um
   * - Global route overflow
     - 0
     - 0
     - 0

Every level keeps its 1.4 footprint (``make check-outline-1g25``): the
partitions' dies and pins, and the top's die, 321 pins and six fixed
instances. Spare coverage passes at R = 30 um at every level with the spare
registers' clocks allowed, and fails with one cluster removed or with the
clocks not allowed (``make test-spare-coverage-1g25``).

Sign-off of the partitions
--------------------------

``make GRADE=1g25 THREADS=4 SIGNOFF_FLAGS=--record signoff-field_search``
at commit 3a17a8a and ``signoff-xp_cache`` at 2031557, partly side by side,
with the layouts above:

.. code-block:: text

   SIGNOFF PASS field_search_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xp_cache_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A run of each without ``--record`` before them failed the record check
alone, which had no figures of the grade. The power goals went into the
configurations at 2031557, after the field partition's run had started, so
its goal step judged the outline alone; its power is within its goal.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``field_search_1g25``
     - ``xp_cache_1g25``
   * - Setup, func, SS (ps)
     - +43.3, ``cfg_valid`` to ``u_command.table_data[31]``
     - +56.1, ``s9_set[3]`` to ``s10_rule[3]``
   * - Hold, func, FF (ps)
     - +7.3, ``u_command.staging_word[3].word_data[15]`` into
       ``u_level2_bank1.u_ram``
     - +9.7, ``u_valid.pointer[111]`` to ``u_valid.pointer[98]``
   * - Setup, shift, SS (ps)
     - +1,303.3
     - +1,322.5
   * - Power (mW), goal
     - 25.00, at most 25.5
     - 79.25, at most 80.5
   * - IR drop
     - 0.64%
     - 0.91%
   * - Mutants
     - 100.0%
     - 96.7%

Sign-off of the top and flat timing
-----------------------------------

``make GRADE=1g25 THREADS=4 SIGNOFF_FLAGS=--record signoff-acl_classifier``
at commit 2031557, after the partitions' runs, took 59 min:

.. code-block:: text

   SIGNOFF PASS acl_classifier_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make flat-timing-1g25`` then timed the three levels flat from their
sign-off netlists and parasitics:

.. code-block:: text

   func.SS: setup worst 39.7 ps, total 0.0 ps; watched pins 12496.1 ps at u_sensor/ch_sel[0]
   func.FF: hold worst 2.8 ps, total 0.0 ps; watched pins 30.9 ps at u_sensor/ch_sel[1]
   field_search func: period 800 ps, 182 port delays against 560 ps in and 560 ps out
   xp_cache func: period 800 ps, 328 port delays against 560 ps in and 560 ps out
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Figure
   * - Setup, func, SS
     - +56.8 ps, ``rst_n`` to ``u_result.held_valid``
   * - Hold, func, FF
     - +9.2 ps, ``u_proto_table.classes[369][1]`` to ``classes[369][2]``
   * - Setup, shift, SS
     - +1,962.4 ps
   * - Power, goal
     - 206.63 mW, at most 209.0 mW (estimate 205.9 mW)
   * - IR drop
     - 1.50% (bumps as sources)
   * - Mutants
     - 90.0%

The flat hold figure (+2.8 ps at ``u_header.tuple[0]``, from the header
port) is below the top's own +9.2 ps because flat timing counts the port
budgets from the mean clock arrival over the partitions' registers as well
as the top's. The own checks of release 1.5 (``make check-own-1.5``) passed
on these layouts: scan shift through 8 of 8 chains with 63 clocked spare
registers off the chains, the layout targets of each level (SLVT 0.5%, 0.3%
and 4.4%), spare coverage and its failing cases, the footprint against 1.4,
four-state after both resets, and 12 of 12 field command runs at 0.80 ns.

Limiting paths before and after
-------------------------------

Before is the 1.19 GHz release (1.4, whose partitions are those of 1.3),
after is the 1.25 GHz grade, both from their sign-off timing reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``).

.. list-table::
   :header-rows: 1

   * - Level, check
     - 1.19 GHz
     - 1.25 GHz
   * - ``field_search`` setup
     - +23.3 ps, ``cfg_valid`` to ``u_command.op[1]``
     - +43.3 ps, ``cfg_valid`` to ``u_command.table_data[31]``
   * - ``field_search`` hold
     - +9.1 ps, a staging word into a level 2 SRAM
     - +7.3 ps, ``u_command.staging_word[3].word_data[15]`` into
       ``u_level2_bank1.u_ram``
   * - ``xp_cache`` setup
     - +72.4 ps, ``lookup_key[9]`` to ``in_key[9]``
     - +56.1 ps, ``s9_set[3]`` to ``s10_rule[3]``
   * - ``xp_cache`` hold
     - +10.2 ps, ``lookup_bank`` to ``in_bank``
     - +9.7 ps, ``u_valid.pointer[111]`` to ``u_valid.pointer[98]``
   * - ``acl_classifier`` setup
     - +39.1 ps, ``rst_n`` to the result registers
     - +56.8 ps, ``rst_n`` to ``u_result.held_valid``
   * - ``acl_classifier`` hold
     - +11.8 ps, a shift step between two proto table leaves
     - +9.2 ps, ``u_proto_table.classes[369][1]`` to ``classes[369][2]``

The port paths of the partitions are no longer the cache's limit: with
the least input delay of 15 ps their hold buffers are gone, and
``lookup_key[9]`` has more slack at 800 ps than the cache's own stage 9 to
stage 10 compare. The field partition is still limited by ``cfg_valid`` into
the command registers, now with 20 ps more than at 840 ps. The top is still
limited by its ``rst_n`` fan-out, with 17.7 ps more.

1.19 against 1.25 GHz
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``field_search`` 1.19 / 1.25
     - ``xp_cache`` 1.19 / 1.25
     - ``acl_classifier`` 1.19 / 1.25
   * - Period
     - 840 / 800 ps
     - 840 / 800 ps
     - 840 / 800 ps
   * - Setup, func, SS (ps)
     - +23.3 / +43.3
     - +72.4 / +56.1
     - +39.1 / +56.8
   * - Setup, shift, SS (ps)
     - +1,270.9 / +1,303.3
     - +1,320.3 / +1,322.5
     - +1,913.3 / +1,962.4
   * - Hold, both modes, FF (ps)
     - +9.1 / +7.3
     - +10.2 / +9.7
     - +11.8 / +9.2
   * - Hold, both modes, SS (ps)
     - +27.7 / +17.7
     - +24.2 / +18.0
     - +30.9 / +21.7
   * - Power (mW)
     - 24.29 / 25.00
     - 76.44 / 79.25
     - 199.39 / 206.63
   * - Leakage (mW)
     - 0.517 / 0.522
     - 1.426 / 1.451
     - 0.674 / 0.716
   * - IR drop
     - 0.62% / 0.64%
     - 0.78% / 0.91%
     - 1.44% / 1.50%
   * - SLVT share
     - 0% / 0.5%
     - 0% / 0.3%
     - 0% / 4.4%
   * - Placed cells
     - 4,023 / 4,162
     - 25,026 / 24,718
     - 22,110 / 23,903
   * - Spare clusters (R)
     - 9 (38 um) / 10 (30 um)
     - 22 (38 um) / 31 (30 um)
     - 36 (38 um) / 63 (30 um)
   * - Mutants
     - 100% / 100%
     - 96.7% / 96.7%
     - 90.0% / 90.0%

The 1.19 GHz figures come from the release 1.4 run (the partitions' from
their 1.3 layouts, signed off again in it). Power rises by 2.9%, 3.7% and
3.6%, within 0.4% of the plan's estimates (25.0, 79.2 and 205.9 mW). The
leakage is nearly the same, since the SRAMs hold most of it and the 1.2
recovery's RVT cells and the grade's SLVT cells are few beside them.

Release runs
------------

Two runs of ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` were made on
the 1.4 RTL, each in a fresh clone under ``/work`` with an empty
``build/``. Neither passed. The release run of the grade with the mend,
which passed, is given in section Release run with the mend.

The first, of commit 3350c1e from 23:56:47, rebuilt the chain of 1.0 to 1.4
and found every layout equal to its release's hashes, then laid out the
grade. Its two partition sign-off makes, run side by side, judged the stamp
of the shared source copy at once; one moved the other's half-written
digest, both made the copy again, and the field partition's sign-off stopped:

.. code-block:: text

   mv: cannot stat 'build/acl_classifier_eco4/stamps/sources.sum.new': No such file or directory
   cp: cannot create directory 'build/acl_classifier_eco4/src/rtl': File exists
   make[1]: *** [flow/grades/release_1g25.mk:14: signoff-field_search_1g25] Error 2

It was stopped during the top's sign-off. Commit 9b7fbdc has each make
write its own digest and rename it over the stamp.

The second, of commit 9b7fbdc from 00:40:35 to 01:19:10, made the source
copy once. It found the layouts of 1.0 to 1.4 equal to their hashes (33 of
33 files), and its 1.5 layouts equal to those of the recorded runs (the
three DEFs have the same digests). Both partitions gave SIGNOFF PASS under
the release bars, with the recorded figures:

.. code-block:: text

   SIGNOFF PASS field_search_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF ERROR: /var/cache/release15_build/signoff/acl_classifier_1g25 holds files that signoff did not write; give another --out

The top's sign-off did not start. The stopped first run had left its top
sign-off process running, and that process wrote its tracebacks into the
second run's output folder, which lay at the same path. Flat timing then
failed for want of the top's sign-off netlist, and the own checks of 1.5
passed in the same run (scan 8 of 8 chains, targets, spare coverage and its
failing cases, footprint, four-state, field commands 12 of 12). The release
run must be made again, in a clone at a path of its own.

The rule write mend
-------------------

The grade takes the rule write mend of release 1.4.1 (run record *Release
1.4.1: the rule write through a core reset*) and builds from the 1.4.1 copy
of the sources since commit 4affdaa. The partitions synthesize to the same
netlists, and their layouts are unchanged. Their sign-offs were made again
on these layouts, with the record written, and gave the figures above:
``field_search_1g25`` setup +43.3 ps, hold +7.3 ps, 25.00 mW, and
``xp_cache_1g25`` +56.1 ps, +9.7 ps, 79.25 mW, both SIGNOFF PASS.

The top was laid out again from its new netlist. Its first global placement
left three registers over macros, farther than the reach of 30 um from
every row, and the spare plan stopped on them (``attempt to get argmax of
an empty sequence``). Such a register is now counted at its nearest row
point, where legalization puts it, and the plan gives 63 clusters (62 of
the lattice, one added), the worst register or row site 26.0 um from a
cluster. The partitions have no such register, so their plans are
unchanged.

.. list-table::
   :header-rows: 1

   * - Top
     - 1.4 RTL (commit c119943)
     - 1.4.1 RTL
   * - Setup at SS, flow's final report (ps)
     - +57.0
     - +41.0
   * - Hold at FF, flow's final report (ps)
     - +9.2
     - +8.9
   * - Cells (of them spares), SLVT
     - 23,903 (1,071), 1,053 (4.4%)
     - 24,168 (1,071), 1,075 (4.4%)
   * - Setup at SS, sign-off (ps)
     - +56.8
     - +54.7
   * - Hold at FF, sign-off (ps)
     - +9.2
     - +8.6
   * - Power, sign-off (mW)
     - 206.63
     - 206.53
   * - IR drop on VDD, sign-off
     - 1.50%
     - 1.50%
   * - Flat timing at 800 ps, setup at SS and hold at FF (ps)
     - +39.7, +2.8
     - +48.0, +7.0

The top's sign-off with the record written (``make
signoff-acl_classifier_1g25 THREADS=4 SIGNOFF_FLAGS=--record``) gave
``SIGNOFF PASS acl_classifier_1g25: 30 passed``, with the faults of the
mend among its 15 faults (``faults 15 of 15 items passed``), mutants at
90.0% and the SLVT share at 4.4% (1,075 of 24,168 cells). Its worst setup
path is now the AXI to core rule write class, from
``u_control.u_axi.request_field`` to ``u_control.u_core.rule_wr_data[125]``
(+54.7 ps, against +56.8 ps from ``rst_n`` before), and its worst hold at FF
runs from ``rule_wr_data[237]`` into the rule memory ``u_rule_port`` (+8.6
ps). Flat timing at 800 ps (``make flat-timing-1g25``) passed with the
budgets unchanged, and ``make check-own-1.5`` passed (scan 8 of 8 chains of
the top, targets, spare coverage and its failing cases, footprint,
four-state, field commands 12 of 12). The release run of commit 9b7fbdc
above was of the 1.4 RTL, so release 1.5 needed a release run of its own.

Release run with the mend
-------------------------

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 41421ec at a path of its own, with an empty ``build/`` and an empty
``HOME``, from 19:29:41 to 21:22:18 on 2026-12-25 (1 h 52 min 37 s),
followed by ``make layout-hashes`` and ``make handoff THREADS=2`` in the
same clone. No process of an earlier run was left on the machine. It ended
with every verdict PASS and exit status 0:

* the chain of layouts (1.0 from the RTL and the ECOs of 1.1 to 1.4), with
  9 of 9, 3 of 3, 9 of 9, 9 of 9 and 3 of 3 files equal to their committed
  hashes;
* the grade's three levels from the 1.4.1 RTL, whose routed DEFs have the
  MD5 sums of the recorded runs' (``8596503c…``, ``673851be…`` and
  ``225e3432…`` for the field partition, the cache and the top);
* ``field_search_1g25`` and ``xp_cache_1g25`` side by side, then
  ``acl_classifier_1g25``;
* ``flat-timing-1g25`` and ``check-own-1.5``.

.. code-block:: text

   LAYOUT HASHES PASS runs/layouts/1.0.sha256: 9 of 9 files match
   LAYOUT HASHES PASS runs/layouts/1.4.sha256: 3 of 3 files match
   SIGNOFF PASS field_search_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xp_cache_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acl_classifier_1g25: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       16 of 16 items passed, 0 s
   PASS  faults       15 of 15 items passed, 1231 s
   FLAT TIMING PASS: 4 sessions, every slack positive, budgets as planned
   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   SPARE COVERAGE PASS acl_classifier: 63 clusters hold every register and row site within 30.000 um, 2331 spare inputs tied
   GRADE PASS: acl_classifier keeps the reference outline, 321 DEF pins, 6 instances
   four-state files: 2 of 2 scenarios pass
   field commands acl_classifier_1g25: 12 of 12 runs pass

The record step passed 16 of 16 at each level, so every recorded figure was
measured again within its bar. The figures are those of the recorded runs
above:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, FF
     - Power
     - IR drop
     - SLVT share
     - Mutants (release bars)
   * - ``field_search_1g25``
     - +43.3 ps
     - +7.3 ps
     - 25.00 mW
     - 0.64%
     - 0.5% (20 of 4,162)
     - 90.0% (27 of 30)
   * - ``xp_cache_1g25``
     - +56.1 ps
     - +9.7 ps
     - 79.25 mW
     - 0.91%
     - 0.3% (81 of 24,718)
     - 96.7%
   * - ``acl_classifier_1g25``
     - +54.7 ps
     - +8.6 ps
     - 206.53 mW
     - 1.50%
     - 4.4% (1,075 of 24,168)
     - 90.0% (27 of 30)

At the release bars only the top's bench counts for the field partition's
mutants, so its survivors are the four ``field_search_command`` mutants,
which its own bench catches (100% in its recorded run), and ``valid[2]``
inverted at the root, as at 1.19 GHz (*Releases*, section Release 1.0,
Known weaknesses). Flat timing gave setup
+48.0 ps at SS and hold +7.0 ps at FF, and the crossing paths between
``clk`` and ``s_axi_aclk`` kept 162.2 and 54.7 ps of setup and 18.3 and
40.3 ps of hold; its summary equals the work tree's line for line.

``make layout-hashes`` wrote ``runs/layouts/1.5.sha256`` from this run's
layouts (9 files), and the work tree's layouts match it. ``make handoff``
from 21:24:29 to 21:26:42 gave ``HANDOFF PASS: release 1.5, 156 files in
build/handoff/1.5``, and its collector met 12 of 12 planted cases.

Not done
--------

* The power recovery after routing that the plan names (SLVT back to LVT
  and LVT to RVT where slack allows) was not run on the grade. Every power
  goal is met without it.
* Hold at FF is 7.3 ps in the field partition, under the 10 ps that the
  flow's hold repair keeps, since the router and extraction took 2.7 ps from
  it. Flat timing holds every partition path with it. The top with the mend
  has 8.6 ps, into the rule memory.

Pictures: ``runs/images/acl_classifier_1g25_routed.png`` (the routed top,
``make GRADE=1g25 route-acl_classifier``) and the threshold maps
``runs/images/acl_classifier_1g25_vt.png``,
``runs/images/field_search_1g25_vt.png`` and
``runs/images/xp_cache_1g25_vt.png`` (``make picture-1g25``).

.. image:: images/acl_classifier_1g25_vt.png
