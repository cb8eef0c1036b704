Top-level timing on the partitions' final views
===============================================

The partitions were rebuilt on the current RTL (the cache's round-robin
pointers cleared at a commit, field commands finished through a reset) and
their routed views written again. The top, run unchanged on those views,
missed setup by 47.7 ps in the flow's final report:

.. code-block:: text

   slow: setup wns -47.7 ps, tns -938.1 ps, hold wns 18.7 ps, tns 0.0 ps
       -47.7    9  rst_n -> u_field_src_port/rst_n
       -42.8   16  u_control.u_axi.request_channel[0]$_DFFE_PP_/QN -> u_control.u_core.core_response_data[16]$_DFFE_PP_/D
       -33.2   22  u_control.u_axi.request$_SDFFE_PP0P_/QN -> u_control.u_core.rule_wr_data[145]$_DFFE_PP_/D

Two causes stood behind these paths.

AXI clock tree
--------------

The tree builder gave the 417 AXI registers a tree of four levels and the
5,342 core registers one of ten:

.. code-block:: text

   [INFO CTS-0901]  Latency 356.9 - 374.4 ps, skew 17.5 ps, largest slew at a register 39.1 ps, wire 15627 um
   [INFO CTS-0901]  Latency 154.5 - 157.3 ps, skew 2.8 ps, largest slew at a register 29.8 ps, wire 859 um

Every path from the AXI registers into the core then needed about 200 ps
of hold delay at the fast corner. The delay cells that supply it are two to
three times slower at the slow corner, so the request paths carried four
``HB4xp67`` cells at each end (about 650 ps) and missed setup. In an earlier
run the tree builder had delayed the AXI tree by itself, which is why the
previous top closed.

The clock tree step now measures both trees and puts buffers on the AXI
clock at its port until the AXI registers' mean arrival is within 10 ps of
the core registers' (``post_cts.tcl``, ``AXI_CLOCK_DELAY_CELL``,
``AXI_CLOCK_TOLERANCE``). Nine ``BUFx4`` cells did it when the tree builder
left the AXI tree short, and three when it had already delayed it:

.. code-block:: text

   [INFO FLW-0993] AXI clock delayed by 9 buffers, -1.5 ps behind the core registers' mean.

Once routed, the core tree comes out about 30 ps faster than its estimate and
the buffer chain about 10 ps faster, so the AXI registers end about 10 ps
behind the core ones. Sign-off reads the two clocks within 7 ps of each other
at every corner.

Core reset
----------

``rst_n`` enters at the foot of the east column (x = 255.3 um) and runs in
one cycle to the west fields and to the output valid registers in the east
strip, about 330 um each way, with 420 ps of its period taken by the port
budget. With the trees balanced, sign-off still read a miss on the strip:

.. code-block:: text

   fail setup/func/SS: -0.00361 ns (at least 0), rst_n to u_result.mres_valid$_SDFF_PP0_/D

The strip's path went through the inverter of ``rst_n`` that also serves the
east column. That inverter stood among its east-column loads at y = 135 um,
and its branch to the strip ran up to the north margin and across the top
of the cache, 446 um from the pin in all. Two changes followed:

* ``east_strip.tcl`` gives the strip a copy of any inverter of ``rst_n``
  that serves both the strip and other logic. The copy is placed between
  the pin and the strip, whose branch then runs along the channel below the
  cache.
* ``rst_n`` is held to M6 and M7 (``tools/top_nets.tcl``), and the buffers
  that repair adds to it keep those layers.

A setup margin of 15 ps for the repair was tried first and dropped. The
repair did not reach it and left the AXI requests at 2.7 ps.

Results
-------

Flow's final report at the slow (setup) and fast (hold) corners, with the
grid at its 5.4 um pitch throughout:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Hold buffers
   * - Previous partition views
     - 5.1
     - 0.0
     - 7.6
     - 26,830
     - 6,688
   * - Final partition views, trees as built
     - -47.7
     - -938.1
     - 8.8
     - 27,560
     -
   * - AXI clock balanced
     - 7.7
     - 0.0
     - 6.9
     - 25,641
     - 5,416
   * - Same, repair with a 15 ps setup margin
     - 2.7
     - 0.0
     - 6.8
     - 25,813
     - 5,649
   * - Reset inverter copied for the strip
     - -1.2
     - -1.2
     - 6.2
     - 25,870
     - 5,738
   * - Reset held to M6 and M7 (kept)
     - 21.4
     - 0.0
     - 8.4
     - 26,018
     - 5,798

On the kept layout, sign-off's timing group passes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 296 s
   figures: period_ns=0.84 setup_slack_ns=0.016471 hold_slack_ns=0.008868

.. list-table::
   :header-rows: 1

   * - Sign-off, functional mode
     - SS
     - TT
     - FF
   * - Setup slack (ps)
     - 16.5
     - 123.0
     - 179.1
   * - Hold slack (ps)
     - 21.2
     - 14.1
     - 8.9
   * - Mean arrival of ``clk`` (ps)
     - 339.2
     - 255.2
     - 207.9
   * - Mean arrival of ``s_axi_aclk`` (ps)
     - 346.4
     - 255.6
     - 202.7

Clock skew is 23.3 ps and the port registers lie within 9.8 ps of their
clocks' mean arrival. The worst setup path is still the core reset into the
strip (``u_result.held_valid``). Flat timing across both levels, with each
partition's routed netlist and SPEF, gives 21.2 ps of setup slack at the
slow corner and 8.4 ps of hold slack at the fast one in the functional mode,
and 1,887.2 ps and 8.4 ps in the shift mode.

Not checked
-----------

A change early in the flow moves the placement and every repair after it,
so the rows above show the direction of each change, not its exact size.
The flow is repeatable: the same inputs gave the same DEF twice. Paths through the rule
SRAMs rest on their typical-only views with a 10% derate.
