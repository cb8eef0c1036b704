Metal-only change of release 1.4
================================

Release 1.4 changes the top's register map (see the interface specification,
*AXI4-Lite register map* and *STATUS fields*). ``ID`` reads 0xAC1C0002, and ``STATUS``
gains ``droop_alarm`` (bit 5), ``temp_alarm`` (bit 6) and the read-clear
``alarm_seen`` (bit 7). The change is made on the routed top of release 1.3
with that release's spare cells and new wiring alone. Every cell of 1.3 keeps
its master, place and orientation, and the partitions are those of 1.3. The
work folder is ``build/acl_classifier_eco4`` and the sign-off configuration
``signoff/acl_classifier_eco4.toml``, which includes the top's limits.

Sources
-------

``eco/status_alarm_rtl.patch`` and ``eco/status_alarm_tb.patch`` apply on top
of the two patches of release 1.1, which releases 1.2 and 1.3 keep.
``make eco4-sources`` copies ``rtl/`` and ``tb/`` to
``build/acl_classifier_eco4/src`` and applies the four patches in that order,
so the sources of 1.0 to 1.3 stay as they are and ``make`` still rebuilds
those releases exactly. Release 1.1 applies its own two patches by name.
``designs/acl_classifier_eco4.json`` names the patched copy, and its bench
adds the test ``status``.

The patched RTL is synthesized alone (``make synth-acl_classifier_eco4``) and
is the equivalence check's reference netlist. The netlist that the check
compares with it is the routed 1.4 top, which keeps the cell names of 1.3.

Registers that change
---------------------

``make eco4-compare`` drives the synthesized netlists of 1.1 and 1.4 with the
same 65,536 random values at every register, macro pin and port, the method
of release 1.1 (see *Functional ECO of release 1.1*, *Stages*), and lists
the registers whose next state differs:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_control.u_axi.s_axi_rdata[0]``
     - identity bit 0 is now 0
   * - ``u_control.u_axi.s_axi_rdata[1]``
     - identity bit 1 is now 1
   * - ``u_control.u_core.core_response_data[5]`` to ``[7]``
     - the new ``STATUS`` bits on a served read
   * - ``u_control.u_core.alarm_seen`` (new)
     - set by either alarm, cleared by a served ``STATUS`` read and by core
       reset

The routed 1.3 top has the five changed registers, so only their inputs
change, and the new register is a spare register.

Gate-level patch
----------------

``flow/status_eco/patch.tsv`` is the patch. Each row names a pin and the net
that it moves to. A net named ``eco4_*`` is new, and only spare outputs may
drive one. The patch uses 16 spares, 12 of cluster 20 beside the core's
request logic and 4 of cluster 09 beside the AXI read data:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare (cluster, role)
     - Inputs
     - Output
   * - Served ``STATUS`` read, perform and request_status
     - 20 ``nor2_0``
     - ``net1332`` (not perform, after the first buffer of its tree),
       ``net4633`` (not request_status)
     - ``eco4_status_read``
   * - ``alarm_seen`` held unless the read is served
     - 20 ``nor2_1``
     - ``eco4_alarm_seen_n``, ``eco4_status_read``
     - ``eco4_alarm_keep``
   * - Neither alarm nor a held ``alarm_seen``
     - 20 ``nor3_0``
     - ``eco1_net_28`` (alarm[0]), ``eco1_net_97`` (alarm[1]),
       ``eco4_alarm_keep``
     - ``eco4_alarm_idle``
   * - Next ``alarm_seen``, cleared by core reset
     - 20 ``oai21_0``, B moved to the tie high so that the cell is a NOR2
     - ``net4323`` (core reset), ``eco4_alarm_idle``
     - ``eco4_alarm_seen_next``
   * - ``alarm_seen`` register
     - 20 ``flop_0``
     - D ``eco4_alarm_seen_next``, CLK, SE and SI below
     - QN ``eco4_alarm_seen_n``
   * - ``alarm_seen`` for the read data
     - 20 ``inv_0``
     - ``eco4_alarm_seen_n``
     - ``eco4_alarm_seen``
   * - Bit 7: old read data or ``alarm_seen`` on a served read
     - 20 ``ao22_0``, B2 on the tie high
     - ``eco4_alarm_seen``, ``eco4_status_read``, ``_13833_``
     - ``eco4_status_7`` to ``core_response_data[7]``/D
   * - Bit 5: the same with alarm[0]
     - 20 ``aoi22_0``, B2 on the tie high, then ``inv_1``
     - ``eco1_net_28``, ``eco4_status_read``, ``_13825_``
     - ``eco4_status_5`` to ``core_response_data[5]``/D
   * - Bit 6: the same with alarm[1]
     - 20 ``aoi21_0``, then ``xor2_0`` with B on the tie high as an inverter
     - ``eco1_net_97``, ``eco4_status_read``, ``_13829_``
     - ``eco4_status_6`` to ``core_response_data[6]``/D
   * - Identity read
     - 20 ``nand2_0``, B moved to the tie high so that the cell is an
       inverter
     - ``_05725_`` (QN of ``u_axi.access_identity``)
     - ``eco4_identity_read``
   * - Rule word read with no identity read
     - 09 ``inv_1``, then ``nor2_0``
     - ``net5448`` (the rule word read term of the selects),
       ``eco4_identity_read``
     - ``eco4_rule_read`` to ``_23390_``/B, ``_23393_``/E and ``_23397_``/C
   * - Identity bit 0 cleared
     - none: two pins of the bit move
     - ``spare_09_low``, ``net5672`` (the field data select with no identity
       read)
     - ``_23410_``/E, ``_23399_``/B1
   * - Identity bit 1 set
     - 09 ``aoi21_0``, then ``inv_0``
     - ``net2565`` (the local read term), ``eco4_identity_read``,
       ``_13562_`` (one term of the read data)
     - ``eco4_identity_1`` to ``_23436_``/C

The read data of each ``core_response_data`` bit enters its register through
an enable multiplexer that holds the register outside a served read, and the
old data is 0 whenever ``request_status`` is high. The patch therefore ORs
each new term, gated by the served read, into the register's old input net,
which it cuts from D. Synthesis folded the identity into one net,
``_13542_`` (the identity read and the local read term ``net2565``), which
sets every identity bit that is 1 through the last gate of each read-data
bit, the OR5 ``_23410_`` for bit 0. The bits that are 1 in the identity take
their rule word and field data terms from selects that are not gated by the
identity read, and bit 0 shares them, so moving ``_23410_``/E to the tie low
alone would leave those terms on an identity read. The patch gates them
instead: the rule word read term ``net5448`` of the three gates that start
those selects (``_23390_``, ``_23393_`` and ``_23397_``) is replaced by the
same term with no identity read, and bit 0's field data term takes the field
select of the bits that are 0 in the identity, ``net5672``, which already
excludes the identity read. The bits that are 1 in the identity keep their
value, since their identity term is still in place. No gate is added after
the OR5, whose input from ``s_axi_aresetn`` is 1.3's worst setup path in
shift mode, 1913.96 ps at SS, with 2 ps to spare under the goal. An earlier
version of the patch that cut the OR5 output with an inverter and a NOR2
lost 53.5 ps on that path.

Bit 1 gains the identity read at the OR4 input ``C`` of its read data, ahead
of the reset gate, since an OR after that gate would add two stages to the
bit's setup path from the core reset, which had 58.7 ps at SS in 1.3, and
the term at ``C`` had 113.6 ps. Its identity term is the local read term
``net2565`` with the identity register's own output, not ``_13542_``: the
AND2 that makes ``_13542_`` drives ten pins, and the first version of the
patch, which took it, left the shift path from ``s_axi_aresetn`` 9.9 ps short
of the goal. ``_13541_``, the buffered
identity register output beside the read data, runs on M5 to M7, so the
identity read comes from the register's QN through a spare of cluster 20,
37.6 um away and within the NAND2's reach. The equivalence check proves each
register's new input against the patched RTL.

The registers keep their synchronous reset. ``alarm_seen`` is cleared through
the NOR of its next state with the core reset (``net4323``, a buffer of
``u_core.reset_n``), like every register of the core.

Spare register
--------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Reason
   * - CLK
     - ``clknet_leaf_166_clk``
     - the nearest leaf, 1.4 um away, which also clocks both chain neighbours
   * - SE
     - ``net3815``
     - the scan enable buffer of both chain neighbours
   * - SI
     - ``_03082_``, the QN of ``u_core.commit_guard[4]``
     - chain 0, between ``commit_guard[4]`` and ``rule_wr_valid``
   * - QN
     - ``eco4_alarm_seen_n``, also to ``u_core.rule_wr_valid``/SI
     - the rest of chain 0

Chain 0 grows from 5,341 to 5,342 registers, so its output inverts once
more. The plan writes the chain report with the register in its place
(``eco/scan_chains.txt``), which the scan flush reads. The leaf gains 0.68 fF
at SS, the register's CLK pin and the estimated wire. With the sign-off
parasitics of 1.3, its 13 sinks lie within 0.4 ps of each other at SS
(353.9 to 354.3 ps) and at FF (212.5 to 212.9 ps). The run record gives the
figures after routing.

ECO wires
---------

The plan (``scripts/status_eco_plan.py``) estimates each ECO wire as a
rectilinear spanning tree over the centres of the cells that it joins, or,
for a net that gains a pin, from the nearest pin that it keeps. Its SS delay
is the driver's delay from a 40 ps slew at the wire's load plus the Elmore
delay of the wire, from the platform's wire RC. The reach R of a combinational
driver is the longest wire that it drives with one x1 load within 84 ps, the
rule of release 1.3 (see *Spare cells*, *Reach*), in 0.1 um steps. A
register's clock-to-output delay alone can fill that budget, so its wires are
held to the level's R of 38 um. A wire beyond its R would need a spare buffer
within reach of the driver, and the plan fails on one.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Estimate (um)
     - R (um)
     - SS delay (ps)
   * - ``net1332``
     - BUFx2 (L)
     - 4.9
     - 80.7
     - 43.3
   * - ``net4633``
     - BUFx2
     - 5.1
     - 62.6
     - 58.9
   * - ``net4323``
     - BUFx2
     - 2.6
     - 62.6
     - 45.3
   * - ``eco1_net_28``
     - INVx1
     - 6.5
     - 46.9
     - 44.2
   * - ``eco1_net_97``
     - INVx1
     - 16.7
     - 46.9
     - 56.8
   * - ``_13825_``, ``_13829_``, ``_13833_``
     - OAI22x1
     - 9.1, 11.0, 10.3
     - 43.2
     - 40.3, 43.7, 38.2
   * - ``_05725_``
     - SDFHx1 (QN)
     - 4.0
     - 38.0
     - 108.5
   * - ``net2565``, ``net5448``
     - BUFx2
     - 4.6, 3.9
     - 62.6
     - 55.6, 54.7
   * - ``net5672``
     - BUFx3
     - 9.8
     - 79.6
     - 57.5
   * - ``_13562_``
     - AO222x2
     - 14.1
     - 14.9
     - 83.9
   * - ``_03082_``
     - SDFHx1 (QN)
     - 3.0
     - 38.0
     - 97.3
   * - ``clknet_leaf_166_clk``
     - BUFx5 (L)
     - 1.4
     - 102.7
     - 40.5
   * - ``net3815``
     - BUFx6f
     - 1.9
     - 103.0
     - 51.1
   * - ``eco4_status_read``
     - NOR2x1
     - 11.3
     - 46.5
     - 54.7
   * - ``eco4_alarm_keep``, ``eco4_alarm_idle``, ``eco4_alarm_seen_next``
     - NOR2x1, NOR3x1, OAI21x1
     - 3.3, 4.3, 3.4
     - 46.5, 44.5, 45.0
     - 30.0, 33.7, 27.9
   * - ``eco4_alarm_seen_n``
     - SDFHx1 (QN)
     - 5.1
     - 38.0
     - 110.1
   * - ``eco4_alarm_seen``
     - INVx2
     - 3.0
     - 78.7
     - 16.4
   * - ``eco4_status_5_n``, ``eco4_status_5``
     - AOI22x1, INVx2
     - 5.7, 14.3
     - 43.5, 78.7
     - 37.4, 27.3
   * - ``eco4_status_6_n``, ``eco4_status_6``
     - AOI21x1, XOR2x1
     - 3.6, 11.6
     - 44.9, 36.7
     - 34.4, 51.4
   * - ``eco4_status_7``
     - AO22x1
     - 10.9
     - 30.9
     - 59.1
   * - ``eco4_identity_read``
     - NAND2x1
     - 37.6
     - 43.2
     - 83.3
   * - ``eco4_rule_read_n``, ``eco4_rule_read``
     - INVx2, NOR2x1
     - 2.3, 4.5
     - 78.7, 46.5
     - 18.7, 33.5
   * - ``eco4_identity_1_n``, ``eco4_identity_1``
     - AOI21x1, INVx2
     - 1.5, 17.1
     - 44.9, 78.7
     - 29.8, 29.2

Every wire lies within its driver's reach, so no spare buffer is needed.
``_13562_`` is the closest, 0.8 um short of its R, and ``eco4_identity_read``
is 5.6 um short of its R with 83.3 ps of the 84 ps budget.

Masks
-----

The new wiring is guided onto M2 and M3, and the patch's nets keep their
existing wires, which for twelve of them (the clock leaf, both alarm nets,
``_13542_``, ``net1332``, ``net2565``, ``net3815``, ``net4323``, ``net4633``,
``net5299``, ``net5448`` and ``net5672``) include M4. The router keeps its
top layer at M4 for that reason, and it lays some of the new wiring on M4 as
well, for nine nets in the routed change. M4 and V3 are therefore in the plan,
and no wire above M4 changes. The planned masks
are V1, M2, V2, M3, V3 and M4. The new V1 vias land inside the cells' M1
pins, so M1 keeps its drawn shapes. The sign-off's ``[frozen]`` table holds
V4 to V9, M5 to M9 and Pad, and ``make check-masks-eco4`` compares the 1.3
and 1.4 streams of the top layer by layer, through the whole hierarchy round
the change, against the planned list.

Bounds
------

The bounds are fixed here, before routing. No cell is added, removed, resized
or moved. ``nets_rerouted`` is at most 38: every net whose pins the patch
table changes, that is the 16 new nets, the 18 nets that gain a pin or lose
one (``_13542_`` and ``net5299`` only lose one), and the four tie nets of the
two clusters, two that lose pins (``spare_09_high``, ``spare_20_low``) and
two that gain one (``spare_09_low``, ``spare_20_high``). The plan counts
them from the table
and ``make eco4-config`` writes the bound with the ``[frozen]`` table.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Output
   * - Plan (``scripts/status_eco_plan.py``)
     - the patch table, the routed 1.3 netlist, DEF and chain report
     - ``eco/plan.json``, the nets to route, the nets routed anew, the
       patched netlist, the chain report with the new register
   * - Edit (``edit.tcl``)
     - the routed 1.3 ``6_final.odb``
     - the pins moved by the table; new nets and nets that lost a pin
       unrouted
   * - Routing (``route.tcl``)
     - the edited database
     - the patch's nets routed with every other net held
   * - Final (``layout_db.tcl``, then the flow's report and stream)
     - the edited DEF with the patch's wiring spliced in
     - ``6_final.odb``, SPEF, the final report, GDS and DEF

Every other net is held as a special net whose wires become special shapes,
as in release 1.3. The patch's nets that only gain pins keep their wires,
which the router loads and extends. Its top layer stays at M4, because a
net with wires above the router's top layer is routed anew, and global
routing is held to M2 and M3. The nets are routed first and without timing,
so they keep to the layers of their guides where they can. Where a routing
violation is left, held nets beside it join the next round, three rounds at
most.

Sign-off configuration
----------------------

``[files] synth`` is the patched RTL resynthesized, so ``equiv`` compares the
routed 1.4 top with it and ``rtl`` compares it with the patched RTL.
``[frozen]`` starts from the routed 1.3 DEF and keeps ``base_layers``,
``pins``, ``pin_order``, ``outline`` and the held layers, with no ``except``
entry. The partitions are read from their 1.3 views and sign-off reports.
The goals hold the power of 1.3 plus 0.01 mW, its IR drop plus 0.01 points,
and every slack of both modes to within 2 ps of 1.3. A fault entry reverses
the RTL patch and requires the bench's ``status`` test to fail, so the bench
is seen to fail on the 1.3 RTL.
