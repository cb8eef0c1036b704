Release 1.4: metal-only change of the register map
===================================================

The change of *Metal-only change of release 1.4* was made on the routed 1.3
top with 15 spare cells of clusters 09 and 20 (``flow/status_eco/patch.tsv``)
and routed on the lowest layers with every other net held. All figures below
are from the layout of commit 1e6ce3b, whose routed DEF has the SHA-256
prefix ``1d5368c2854a38b1`` and was rebuilt to the same bytes from a cleared
routing step, and from its whole sign-off run in the work tree
(``signoff run signoff/acl_classifier_eco4.toml -j 4``), which is not a
release run. The 1.3 figures are those of the 1.3 release run.

The sign-off run fails on two items, so release 1.4 is not signed off:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1210 s
           fail synth/test=status: fails from seed2, seed3: BENCH FAIL: 2 errors in run status, after:
             ERROR: cycle 24212: STATUS 00000080 served in cycle 24209: alarm_seen 1, temp_alarm 0,
             droop_alarm 0, expected 0, 0, 0
           fail final/test=status: fails from seed2, seed3: (the same two errors)

and the goal ``setup_slack_shift_SS_ns`` (at least 1.911957 ns, 1.3 less
2 ps) is missed at 1.860497 ns.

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
copies that run no higher than M4 (``_06765_``, ``net4633`` and ``net4323``
in place of ``net1333``, ``_05726_`` and ``net4763``, which reach M5).
Round one left no routing violation.

Masks
-----

``make check-masks-eco4`` (flattened through the hierarchy round the change):

.. code-block:: text

   top instances that differ: VIA_VIA12 79, VIA_VIA23 242, VIA_VIA34 17
   window 247.929 67.755 262.455 127.540 um
   M2 (20/0): 151 polygons differ, 1.014 um2
   V1 (21/0): 79 polygons differ, 0.026 um2
   V2 (25/0): 242 polygons differ, 0.078 um2
   M3 (30/0): 121 polygons differ, 2.746 um2
   V3 (35/0): 17 polygons differ, 0.007 um2
   M4 (40/0): 9 polygons differ, 0.496 um2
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
     - 32
     - 72 (against 1.2)
     - 32
   * - ``power_mw``
     - at most 199.3978
     - 199.38784
     - 199.38985 (+2.0 uW)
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
     - **1.860497, missed by 51.5 ps**
   * - Hold, func and shift, FF (ns)
     - at least 0.009775
     - 0.011775
     - 0.011775
   * - Hold, func and shift, SS (ns)
     - at least 0.028923
     - 0.030923
     - 0.030923

The shift-mode miss is the path from the ``s_axi_aresetn`` port, whose
input delay in shift mode is 2.5 ns, through the read data of
``s_axi_rdata[0]``. It was the worst path of that mode in 1.3, and the patch
puts an inverter and a NOR2 after the read data's OR5 (1.913957 to
1.860497 ns). The same port reaches ``s_axi_rdata[1]`` through the identity
term, which now passes an AOI21 and an inverter (2.058931 to 1.902126 ns).
In func mode both paths keep their slack above the goal (``s_axi_rdata[1]``
58.7 to 41.9 ps, ``s_axi_rdata[0]`` 163.5 to 110.5 ps).

A second patch was tried and withdrawn. It kept bit 0's OR5 as the last
gate, moved the identity term's OR5 input to the tie low, and masked the
rule-word selects and the field term of bit 0 with two NOR2 instead, and it
built bit 1's identity read from its own NAND2. Shift setup then held
(1.913629 ns), but the equivalence check found ``s_axi_rdata[0]`` differing
from the patched RTL, the frozen check failed on V4 to M7 because
``_13541_`` and ``_13522_`` run up to M7, and func setup fell to 19.1 ps at
``s_axi_rdata[1]``. The committed patch is the first one.

ECO wires
---------

``make eco4-report`` gives each ECO wire's routed length, and its stage
delay at SS on the worst path through the driver and a new load, from the
sign-off parasitics with the flow's constraints:

.. code-block:: text

   net                      driver                  plan um   routed     R um   plan ps   gate ps   wire ps  R held
   _13562_                  AO222x2_ASAP7_75t_R        14.1      9.3     14.9      83.9      64.8       1.6  yes
   eco1_net_97              INVx1_ASAP7_75t_R          16.7     16.8     46.9      56.8      68.4       3.8  yes
   eco4_identity_1          INVx2_ASAP7_75t_R          19.5     20.3     78.7      31.0      28.3       2.4  yes
   eco4_status_5            INVx2_ASAP7_75t_R          14.3     14.8     78.7      27.3      28.3       1.2  yes
   eco4_status_7            AO22x1_ASAP7_75t_R         10.9     12.0     30.9      59.1      58.2       1.1  yes
   eco4_status_read         NOR2x1_ASAP7_75t_R         11.3     10.1     46.5      54.7      52.0       1.3  yes
   net4633                  BUFx2_ASAP7_75t_R           5.1      4.9     62.6      58.9      72.6       0.5  yes
   R held on every ECO wire: yes (budget 84 ps a stage)

These are the longest seven of 29 wires. The routed length of an existing net
is its added wire, which is shorter than the estimate where the router
reached the net's nearest wire rather than its nearest pin. R held on every
wire. The worst stage, 72.6 ps at ``net4633`` with its driver, is within the
84 ps budget. Gate delays run above the plan where the driver's own old loads
slow its input slew, which the plan's 40 ps slew leaves out.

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

The register's worst setup at SS into D is 322.8 ps and its worst hold at FF
49.8 ps; out of QN they are 569.3 and 30.3 ps, the latter the new chain link
to ``rule_wr_valid``. Every patch net's worst setup at SS is 37.9 ps or more
(``_13562_`` and the identity bit 1 nets, with the flow's constraints; 41.9
ps in the sign-off), and its worst hold at FF 26.5 ps or more (the chain link
from ``commit_guard[4]``).

Checks
------

The verdict of the whole run:

.. code-block:: text

   SIGNOFF FAIL acl_classifier_eco4 (not signed off): 29 passed; failed: gatesim, goals, record; not applicable: antenna, rebuilt
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  goals        15 of 16 items passed
           fail setup_slack_shift_SS_ns: 1.8605 (at least 1.912)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for acl_classifier_eco4

The record check has no row because the run was not made with ``--record``,
which would have written figures that miss a goal. The five faults include
the reversed RTL patch, on which the bench's ``status`` test fails, and the
three planted faults of the status logic. Own checks run on this layout:

.. code-block:: text

   scan flush acl_classifier: 8 of 8 chains pass, 0 faults in the chain report
   SPARE COVERAGE PASS acl_classifier: 36 clusters hold every register and row site within 38.000 um
   spare cells: 540, 525 available, 15 in use
   targets acl_classifier: 5 pass, 0 fail   (sensor_routing: 0 signal nets on M1 M2 M3 M4 V1 V2 V3 V4 over u_sensor and its halo)
   spare coverage: build/acl_classifier_eco4/final/acl_classifier.def without cluster 00 fails as expected
   mask comparison: M4, left out of the plan, is reported

Not run on this layout: flat timing with the 1.3 partitions
(``make flat-timing-eco4`` and ``check-flat-eco4``), and the four-state and
field command checks of ``check-own-1.4``.

Open
----

* Gate simulation fails the status test from random start states (seeds 2
  and 3) on both the resynthesized netlist and the routed one, with the same
  two errors, so the fault does not lie in the metal patch. The RTL passes
  the same test from a random two-state start (seed 2) in the simulator.
  Its cause is not found. The bench predicts that the core serves a
  ``STATUS`` read exactly three cycles after its address handshake, and a
  start state under which the core serves a read in another cycle would
  give such errors; that has not been checked.
* The shift-mode setup goal is missed by 51.5 ps, as above. A fix must take
  bit 0 and bit 1 off the ``s_axi_aresetn`` path without a stage after the
  read data, for example by masking bit 0's terms at inputs that carry no
  reset, and must pass the equivalence check.
* Release 1.4 has had no release run, so ``runs/layouts/1.4.sha256``, the
  record rows of ``acl_classifier_eco4`` and the 1.4 hand-off do not exist.
  ``make signoff`` and ``make handoff`` still default to release 1.3.

.. image:: images/acl_classifier_eco4_change.png
