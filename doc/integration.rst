Integration notes
=================

The classifier is delivered as one hard block, ``acl_classifier``, with the
four ``field_search`` instances, the ``xp_cache`` partition and the sensor
already placed inside it. The chip places it twice, once per direction of
the port. This chapter gives what the chip needs to place, supply, clock and
connect the block. What the ports carry is specified in *Interface of the
ACL classifier*.

Outline and placement
---------------------

The outline is a rectangle of 412.128 x 235.44 um, long side west to east,
with its origin at the lower left corner. It is meant to be placed as drawn
(R0) or mirrored about the y axis, so that the west edge faces the parser
and the east edge faces the action block. The core lies 2.16 um inside the
outline on every side.

The outline follows from its contents on the 0.432 x 2.16 um macro grid:

.. list-table::
   :header-rows: 1

   * - Direction
     - Contents
     - Size (um)
   * - West to east
     - Margin, two field columns of 111.888 with 2.16 between them, row halo,
       east column, channel, cache of 101.952, east strip, margin
     - 2.16 + 111.888 + 2.16 + 111.888 + 2.16 + 50.112 + 4.32 + 101.952 +
       23.33 + 2.16 = 412.128
   * - South to north, west part
     - Margin, south field row, header band, north field row, margin
     - 2.16 + 99.36 + 32.40 + 99.36 + 2.16 = 235.44
   * - South to north, east part
     - Margin, channel below the cache, cache, margin
     - 2.16 + 10.80 + 220.32 + 2.16 = 235.44

The band height is what remains between the field rows once the cache and
its channel fix the core height, and it is above the 30 um that the band's
wiring around the sensor needs. The aspect ratio is 1.75.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Lower left (um)
     - Orientation
   * - ``u_field_src_addr``
     - ``field_search``
     - 2.160, 133.920
     - R0
   * - ``u_field_dst_addr``
     - ``field_search``
     - 116.208, 133.920
     - R0
   * - ``u_field_src_port``
     - ``field_search``
     - 2.160, 2.160
     - MX
   * - ``u_field_dst_port``
     - ``field_search``
     - 116.208, 2.160
     - MX
   * - ``u_xp_cache``
     - ``xp_cache``
     - 284.688, 12.960
     - R0
   * - ``u_engine.u_rule_addr.u_ram``
     - ``fakeram_256x128``
     - 230.256, 12.960
     - MY
   * - ``u_engine.u_rule_port.u_ram``
     - ``fakeram_256x128``
     - 263.520, 12.960
     - R0
   * - ``u_engine.u_rule_proto.u_ram``
     - ``fakeram7_256x32``
     - 230.256, 136.080
     - MY
   * - ``u_sensor``
     - ``droop_temp_sensor``
     - 196.992, 110.160
     - R0

The sensor's centre is 0.56 um from the centre of the outline. Its 4 um halo
is free of cells, and M1 to M4 are blocked over the sensor and the halo. The
chip must not route M1 to M4 over that box either (192.992, 106.160 to
218.992, 128.160), and must leave the block's M8 and M9 to its own grid.

Edges and pins
--------------

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The top routes signals on M2 to M7 and its grid takes M8 and M9,
the kit's top layers, so the chip does not route over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch (um along the edge)
     - Pitch (um)
   * - West
     - ``scan_in``, ``scan_out``, ``clk``, ``scan_en``, ``test_mode``,
       ``hdr_data[0]`` to ``hdr_data[119]`` and ``hdr_valid``, in that order
       from south to north
     - 102.52 to 132.92 (the header band)
     - 0.217
   * - North
     - ``alarm``, then the AXI4-Lite ports, from west to east
     - 229.10 to 283.69 (over the east column)
     - 0.463
   * - East
     - ``res_data``, ``res_valid``, ``mres_data``, ``mres_valid``, from
       south to north
     - 103.15 to 185.04 (level with the cache's result pins)
     - 1.388
   * - South
     - ``rst_n``
     - 255.31 (the foot of the east column)
     -

``rst_n`` enters on the south edge below the east column, not on the west
edge with the other test and clock ports. The header register at the west
end of the band and the output valid registers in the east strip both take
``rst_n`` directly, so that no header is taken and no result leaves in the
cycle after ``rst_n`` is first low. From the west edge the path to the east
strip runs round the cache through its channel, about 600 um, which does not
fit the 420 ps that the port budget leaves. From the foot of the east
column the west fields and the east strip are both about 330 um away, by
the band and by the channel below the cache. The net and its repeaters are
held to M6 and M7, and the strip takes ``rst_n`` through an inverter of its
own, so that its branch runs along the channel rather than round the north
of the cache.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement at the port
   * - ``clk``
     - 840 ps
     - The chip's core clock. The block's registers see it 339 ps after the
       port on average at the slow corner (255 ps typical, 208 ps fast), and
       the budgets of the other ports count from that mean arrival.
   * - ``s_axi_aclk``
     - 1,680 ps
     - Divided from ``clk`` outside the block, with its rising edges on every
       other rising edge of ``clk`` at the ports. Both clocks are timed
       together, so the chip must keep their edges aligned at the block's
       pins within the 25 ps of setup uncertainty. Inside the block the AXI
       clock is delayed by buffers at its port, so that its registers see
       it at the core registers' mean arrival (346 ps at the slow corner,
       203 ps fast).
   * - ``rst_n``
     -
     - Synchronous to ``clk``, active low, valid 420 ps after the clock edge
   * - ``s_axi_aresetn``
     -
     - Synchronous to ``s_axi_aclk``, active low, valid 760 ps after the edge

Input delays and output delays are those of the sign-off constraints
(``sdc/acl_classifier.func.sdc`` and ``sdc/acl_classifier.shift.sdc``), each
counted from the mean clock arrival at the block's registers. The inputs
are driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. In
shift mode every clock runs at 5 ns with 2.5 ns on either side of each port.

Power
-----

The block has three supplies. ``VDD`` and ``VSS`` are the core supply,
``VDD_SNS`` is the sensor's own supply from a bump of its own, and the
sensor shares ``VSS``, which is joined in metal inside the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width, pitch (um)
   * - M1, M2
     - horizontal
     - Rails of the top's rows
     - 0.018, 0.54
   * - M5, M6
     - vertical, horizontal
     - Straps over the top's rows, as in the partitions
     - 0.12 and 0.288, 5.4
   * - M7
     - vertical
     - Straps over the whole block, joined to the partitions' M6 supply
       pins and to the top's M6 straps
     - 0.544, 5.4
   * - M8, M9
     - horizontal, vertical
     - Straps from the bumps; the M9 straps are the block's supply pins
     - 1.6, 5.4
   * - M6 to M9
     -
     - ``VDD_SNS`` and ``VSS`` straps of the sensor's own grid over the
       sensor and its halo
     - 0.288 to 1.6

The block assumes micro-bumps on a 40 um square pitch, each with a 16 um
octagonal pad on the M9 straps. The array is aligned so that one site lies
on the sensor, at (206.06, 117.72), and that site carries ``VDD_SNS``. The
other sites carry ``VDD`` and ``VSS`` in a checkerboard, so bumps of one rail
are 56.6 um apart and each ``VDD`` bump has ``VSS`` bumps 40 um away.

.. list-table::
   :header-rows: 1

   * - Supply
     - Sites (um)
     - Count
   * - ``VDD_SNS``
     - (206.06, 117.72)
     - 1
   * - ``VDD``
     - (206.06 + 40 i, 117.72 + 40 j) for i = -4 to 4 and j = -2 to 2, with
       i + j even, except the ``VDD_SNS`` site
     - 22
   * - ``VSS``
     - The same grid with i + j odd
     - 22

The static drop allowed inside the block is 2% of the supply on ``VDD`` and
``VSS`` and 2% on ``VDD_SNS``. The partitions hold their own share of 1%
below their M6 pins.

The figures below are sign-off's, from the testbench's sustained workload
on the routed top at the typical corner (0.7 V, 25 C). Each partition counts
with the power of its own sign-off run, each SRAM with 2.5 mW over its
Liberty figure, as the requirements set, and the sensor at its stated
0.4 mA. The SRAM views are typical only, so all of them are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Registers, logic and clock network of the top
     - 8.0
   * - Three rule SRAMs
     - 17.5
   * - Four ``field_search`` partitions, 24.3 each
     - 97.2
   * - ``xp_cache`` partition
     - 76.8
   * - Total on ``VDD``
     - 200.1 (about 286 mA)
   * - Sensor on ``VDD_SNS``
     - 0.28

Fed at the bump sites above, this gives a static drop of 1.45% on ``VDD``,
1.36% on ``VSS`` and 0.08% on ``VDD_SNS``, the worst over the cache.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/acl_classifier/final/acl_classifier.gds``, with the
       partitions' GDS merged in; the sensor's cell is empty and comes from
       the analog team, and the fakeram cells have no layout in the PDK
   * - Routed database as DEF
     - ``build/acl_classifier/final/acl_classifier.def``
   * - Abstract and timing models for the chip
     - ``build/acl_classifier/views/acl_classifier.lef`` and
       ``acl_classifier_ss.lib``, ``_tt.lib``, ``_ff.lib`` beside it
   * - Netlist and parasitics
     - ``6_final.v`` and ``6_final.spef`` of the top and of each partition
   * - Constraints
     - ``sdc/acl_classifier.func.sdc``, ``sdc/acl_classifier.shift.sdc``
   * - Sensor views
     - ``views/droop_temp_sensor.lef`` and its Liberty files
