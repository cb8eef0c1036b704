ACL classifier: design plan
===========================

The ACL classifier classifies one IPv4 5-tuple every two cycles of an
840 ps clock, which is 595 M lookups per second, the minimum-frame rate of a
400GbE port. It is a cross-producting classifier. Four field searches map the
source and destination addresses and ports to 8-bit equivalence classes, and a
cross-product cache maps the four classes and a 3-bit protocol class to the
first matching rule and its action. A miss is answered at once with a miss ID.
A fallback engine then scans the 256-rule table, fills the cache, and reports
the resolution on its own stream.

The block is built in ASAP7 as a top level with two hardened partitions and a
black box. What is observable at the ports and registers is specified in the
interface specification, which this plan does not repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``acl_classifier``
     - 1
     - Header pipeline, protocol table, slot buffer and miss store, fallback
       engine and rule memories, AXI4-Lite registers, sensor interface, result
       and resolution output stages
   * - partition
     - ``field_search``
     - ``u_field_src_addr``, ``u_field_dst_addr``, ``u_field_src_port``,
       ``u_field_dst_port``
     - Range-tree search of one 32-bit key
   * - partition
     - ``xp_cache``
     - ``u_xp_cache``
     - Hash, way memories, valid bits and replacement, pending-miss table
   * - black box
     - ``droop_temp_sensor``
     - ``u_sensor``
     - Droop and temperature sensor, 18 x 14 um, own supply ``VDD_SNS``

Both partitions are hardened once and placed as macros in the top. The four
field instances use the same GDS, LEF and Liberty views. The south-row field
instances are placed mirrored about the x axis.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 840 ps
     - Both partitions, header pipeline, engine, output stages, alarm
   * - ``s_axi_aclk``
     - port ``s_axi_aclk``
     - 1,680 ps
     - AXI4-Lite slave and its registers
   * - ``sensor_clk``
     - clock gate on ``clk``, enabled one cycle in 16
     - 13,440 ps
     - Sensor pins and the sensor sequencer

The AXI clock is divided from the core clock outside the block, with its
rising edges on every other rising edge of ``clk``. The constraints declare
both clocks on their ports with aligned waveforms, so every path between them
is timed as a synchronous path, and the tightest pair of edges (840 ps) binds.
``sensor_clk`` is a generated clock on the output of the clock-gate wrapper,
with edges 1, 2 and 33 of ``clk``, and shares the core clock tree. Nothing
runs between ``sensor_clk`` and ``s_axi_aclk``: sensor codes reach the AXI
side through core registers, because the divider's phase against the AXI
clock is not fixed, and a direct path could have 840 ps where the timing
analysis gives it 1,680.

The design has no asynchronous clock and no synchronizer. Requests between
``clk`` and ``s_axi_aclk`` cross as a four-phase handshake of held levels.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, every clock runs at 5 ns, and every clock gate passes its
clock through its test enable. In ``func`` both are 0 by case analysis.

The SRAM clock pins are taken off the register tree before clock tree
synthesis and driven from an early branch, about 50 ps ahead of the
registers. This removes most of the hold buffers on SRAM inputs (each fakeram
input needs about 50 ps of hold) and gives the read-and-compare stages the
same 50 ps.

Resets
------

Both resets are synchronous and active low, and each domain can be reset
alone. The header register, the output valid registers and the ``alarm``
register take ``rst_n`` directly, so no header is taken and no result leaves while ``rst_n`` is low.
Every other core register takes a registered copy of ``rst_n``, one register
deep. A stage j registers behind the header register therefore gets its reset
at most j registers deep, and the first header after the reset ends meets no
stage that is still in reset. Each partition registers the top's ``rst_n``
once on entry.

The sensor domain takes the core reset, stretched in the core domain until two
``sensor_clk`` edges have passed while it is asserted. The divider that
enables the ``sensor_clk`` gate is held at zero while ``rst_n`` is low, because
a counter without reset never leaves the unknown state in four-state
simulation, and it runs during the stretched sensor-domain reset.

Pipeline and latency
--------------------

The latency bound is 18 cycles from ``hdr_valid`` at the port to ``res_valid``
at the port. The pipeline takes 15, with no stall and no multicycle path. Each
stage is a single-cycle register-to-register path, even though a lookup uses
each SRAM only every other cycle.

.. list-table::
   :header-rows: 1

   * - End of cycle
     - Level
     - Stage
   * - 0
     - top
     - Header register at the west edge
   * - 1
     - field
     - Key register; protocol class register in the top
   * - 2
     - field
     - Root compare, level-1 SRAM address
   * - 3
     - field
     - Level-1 compare, index register
   * - 4
     - field
     - Level-2 SRAM address
   * - 5
     - field
     - Level-2 compare, index register
   * - 6
     - field
     - Class SRAM address
   * - 7
     - field
     - Class select, output register
   * - 8
     - cache
     - Input register (the field-to-cache path runs past the sensor)
   * - 9
     - cache
     - Hash, way SRAM address, valid bits
   * - 10
     - cache
     - Tag compare, hit way's rule and action registered, pending compare
   * - 11
     - cache
     - Hit, merge or allocate against the live entry; table update
   * - 12
     - cache
     - Output register
   * - 13
     - top
     - Result register in the east strip
   * - 14
     - top
     - ``res_*`` and ``mres_*`` output registers

The three spare cycles of the bound are not spent. The field-to-cache path
must close in one cycle around the sensor.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Macro
     - Size (um)
     - Count
   * - ``field_search``
     - Level 1, both banks
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
   * - ``field_search``
     - Level 2, one bank each
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
   * - ``field_search``
     - Class words, both banks
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 1
   * - ``xp_cache``
     - One way each
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 11
   * - ``acl_classifier``
     - Rule address and port ranges
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 2
   * - ``acl_classifier``
     - Rule protocol, action and valid
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1

With the cache at 11 ways (see `Size`_) that is 4 x 4 + 11 + 3 = 30 macros,
with 5,029 um2 of macro area in each field, 7,725 um2 in the cache and
3,160 um2 in the top. The 27 macros of the first estimate assumed 8 ways. Each macro sits behind a
wrapper (``sram_64x256``, ``sram_128x64``, ``sram_256x64``, ``sram_256x128``,
``sram_256x32``). The simulation models are the project's own. The SRAM
Liberty views are typical-only, so every timing figure that rests on them is an
estimate, and they are timed with a 10% derate.

Partition budgets
-----------------

Every partition port is registered inside the partition. A path between two
partitions, or between a partition and a top register, gets 30% of the
period inside the driving partition, 40% for the top's wire and repeaters, and
30% inside the receiving partition:

.. list-table::
   :header-rows: 1

   * - Share
     - Fraction
     - Time at 840 ps
   * - Inside the driving partition (clock to output pin)
     - 30%
     - 252 ps
   * - Top wire and repeaters
     - 40%
     - 336 ps
   * - Inside the receiving partition (input pin to setup)
     - 30%
     - 252 ps

A partition's constraints therefore give each input an input delay of 588 ps
and each output an output delay of 588 ps, both counted from the mean clock
arrival at the partition's registers. The minimum delays are 0, so hold inside
a partition is closed against a neighbour that launches at the mean clock
arrival with no delay at all. In shift mode the same shares apply to 5 ns
(3.5 ns outside, minimum 0). The real paths across the boundaries are timed
flat, at both corners and in both modes. These budgets are frozen with the
outline and kept in each partition's own constraints.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside
   * - west
     - ``hdr_valid``, ``hdr_data``
     - ``clk``
     - input 340 ps
   * - east
     - ``res_*``, ``mres_*``
     - ``clk``
     - output 420 ps
   * - north
     - ``s_axi_*``
     - ``s_axi_aclk``
     - 760 ps in and out
   * - north
     - ``alarm``
     - ``clk``
     - output 460 ps
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - half a period (420 ps); 2.5 ns in shift mode
   * - south
     - ``rst_n``
     - ``clk``
     - half a period (420 ps); 2.5 ns in shift mode

Power
-----

Partitions route signals on M1 to M6 and have their supply pins on M6 straps,
with straps over their SRAMs. The top routes signals up to M7 and carries
power on M8 and M9, joined to the partitions' M6 straps through M7. VDD and
VSS are fed at the chip's bump sites on M9, as stated in the integration notes.
The static IR-drop limit of 3% is shared out as 1% inside each partition and
2% at the top, since the drops add, and each SRAM macro counts 2.5 mW. The
sensor takes ``VDD_SNS`` from its own bump, on straps of its own, and shares
``VSS``, which is joined in metal. Its 0.4 mA (0.28 mW) is held to 2% of drop.

Test
----

Full scan uses scan flops swapped in after the floorplan, and chains stitched
by location after a first global placement. The ``s_axi_aclk`` domain has a
chain of its own. Clock gates are ``ICGx1`` cells behind the ``clock_gate``
wrapper, with their test enable tied to ``scan_en``. Synthesis starts with
LVT cells, and SLVT stays under 25% of cells.

Size
----

The way count is the sizing parameter. At first synthesis (slow corner, LVT,
registers kept, before scan and hold repair) the levels came out as below.
WAYS is 11, which brings the cache nearest its planned 22,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
   * - ``field_search`` (each of 4)
     - 19,000
     - 2,960
     - 845
   * - ``xp_cache``, 8 ways
     - 22,000
     - 18,097
     - 4,291
   * - ``xp_cache``, 11 ways
     - 22,000
     - 22,428
     - 5,319
   * - ``xp_cache``, 12 ways
     - 22,000
     - 22,956
     -
   * - ``acl_classifier`` (own cells)
     - 12,000
     - 15,644
     - 5,758
   * - All levels, 11 ways
     - 110,000
     - 49,912
     -

The field partition is 84% below its estimate. Its search state lives almost
entirely in its four memories, and the logic is the 14 root boundaries, a
256-bit staging register and three seven-way compare stages. The estimate
also counted about five hold buffers on each of the 865 memory input pins,
which the early memory clock mostly removes. The top is 30% above its
estimate, mainly because the banked protocol table (2 x 256 x 3 bits in
flops) takes 5,400 cells. Nothing was added or removed to approach the
estimates, so the whole block is about 55% below the planned 110,000 cells.

Floorplan
---------

The outline is derived from the partitions' sizes at their starting
utilization, on the 0.432 x 2.16 um macro grid, with 2.16 um margins.

.. list-table::
   :header-rows: 1

   * - Block
     - Contents
     - Die (um)
     - Utilization at the floorplan
   * - ``field_search``
     - Level-1 memory under level-2 bank 0 on the west, the class memory under
       level-2 bank 1 on the east, facing one logic spine; every pin on the
       south edge
     - 111.888 x 99.36
     - 54%
   * - ``xp_cache``
     - Eleven way memories in three columns around two logic spines; lookups,
       misses and fills on the west edge, results and resolutions on the east
     - 101.952 x 220.32
     - 52%
   * - ``acl_classifier``
     - See below
     - 412.128 x 235.44
     -

From west to east the top holds a 2.16 um margin, two columns of fields
(111.888 um each, 2.16 um apart), a 2.16 um row halo, the east column
(50.112 um) with the rule memories, engine, protocol table, slot buffer, miss
store and AXI registers under the north pins, a 4.32 um channel, the cache
(101.952 um), the east strip (23.33 um) with the result and resolution output
registers and the east pins, and a 2.16 um margin. That gives 412.128 um. From
south to north the cache stands on a 10.8 um channel, which carries the clock,
reset and scan nets to the east strip and has rows for their buffers, so the
core height is 10.8 + 220.32 = 231.12 um. The field rows take 2 x 99.36 um of
it, and the header band between them is the remaining 32.40 um, above the
30 um that routing beside the sensor and its halo needs. The outline is
412.128 x 235.44 um, an aspect ratio of 1.75. Reaching 2:1 would take about
60 um of empty area, so the outline stays as derived.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4373275, after every level was routed and gave
SIGNOFF PASS in one ``make signoff`` from a clean checkout (commit 483e738,
the run record *Release sign-off from a clean checkout*). The outline is fixed with it:
die 412.128 x 235.44 um and core 407.808 x 231.12 um at the top, dies of
111.888 x 99.36 um (``field_search``) and 101.952 x 220.32 um (``xp_cache``),
derived above from the starting utilizations. An RTL change after the freeze
needs a reason from a report, a review or a failing test, written in its
commit.

The north-row fields stand as drawn and the south-row fields are mirrored
about the x axis, so every copy's pins face the band. The header pins and the
header register sit at the west end of the band. Keys enter the fields'
band-facing edges, and classes leave the same edges and run east along the
band, past the sensor on both sides and over it on M6, to the cache's west
edge. The sensor's centre is 0.56 um from the die centre. Its 4 um halo is
free of cells, and M1 to M4 are blocked over the sensor and its halo, so its
signal pins are on M5. The band is a top region, not a plain channel: it
holds the header register, the key and class repeaters and the sensor.

Top ports sit on the edges that their logic faces: the header stream, clock,
scan and test ports on the west edge at the band, AXI4-Lite and ``alarm`` on
the north edge above the east column, and the result and resolution streams
on the east edge. ``rst_n`` enters on the south edge below the east column.
The output valid registers in the east strip take ``rst_n`` directly, so that
no result leaves in the cycle after ``rst_n`` falls, and from a west pin that
path ran about 600 um round the cache and missed by 130 ps at placement.
From the south pin every ``rst_n`` load lies within about 350 um.

The 1.25 GHz grade
------------------

Release 1.5 adds a faster grade of the same block: the 1.4.1 RTL, function,
register map and 15-cycle latency at 1.25 GHz (800 ps at SS, 625 M lookups
per second). Every level is implemented again from RTL into its 1.19 GHz
outline, and the top keeps the 1.4 pin names, layers and positions and the
sensor's place, so that the chip can take either grade in the same place.
The 1.19 GHz releases stay as they are. The grade is a setting of the same
flow (``GRADE=1g25``): its constraints are ``sdc/LEVEL_1g25.sdc``, which set
the periods and budgets and then read the level's own constraints, its flow
settings are ``flow/grades/1g25.mk``, and it builds under ``build/1g25``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Frequency
   * - ``clk``
     - 800 ps
     - 1.25 GHz
   * - ``s_axi_aclk``
     - 1,600 ps
     - 625 MHz
   * - ``sensor_clk``
     - 12,800 ps (``clk`` / 16, edges 1, 2 and 33 as before)
     - 78.125 MHz

Uncertainty stays at 25 ps for setup and 8 ps for hold, and shift mode at
5 ns on every clock, so the shift constraints of both grades are the same.

Top port budgets keep their share of their clock period, rounded up to the
next picosecond: ``hdr_*`` 324 ps, ``res_*`` and ``mres_*`` 400 ps,
``s_axi_*`` 724 ps, ``alarm`` 439 ps, and ``rst_n``, scan and test ports
400 ps (2.5 ns in shift mode).

The sensor's views give a setup of 60 ps and a hold of 25 ps on ``en`` and
``ch_sel``, and 245 to 260 ps from clock to ``code`` and ``valid``, with no
minimum period or pulse width. At 12.8 ns these arcs leave over 12 ns, so
timing does not limit the sensor. The views say nothing about the sensor's
own conversion at 78.125 MHz, which is 5% above the 74.4 MHz that the
requirements state. The integration notes ask the sensor's owners to confirm
that the sensor converts, and draws its 0.4 mA, at 78.125 MHz, and that the
alarm thresholds and the hysteresis of 8 codes keep their meaning when codes
come 5% faster.

Partition budgets of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shares of the period stay those of the 1.19 GHz grade:

.. list-table::
   :header-rows: 1

   * - Share
     - Fraction
     - Time at 800 ps
   * - Inside the driving partition (clock to output pin)
     - 30%
     - 240 ps
   * - Top wire and repeaters
     - 40%
     - 320 ps
   * - Inside the receiving partition (input pin to setup)
     - 30%
     - 240 ps

So 560 ps lie outside either side of a partition port (3.5 ns in shift
mode). The least delay outside a partition input changes from 0 to 15 ps
(``sdc/partition_budgets_1g25.tcl``), at both corners and in both modes, and
the least delay outside an output stays 0.

The figure comes from the routed 1.4 top timed flat at FF. Measured from the
mean clock arrival at the partition's registers, the earliest signal at a
functional partition input arrives 22.6 ps after it (``u_xp_cache``
``fill_action[0]``), and 33.5 to 62.9 ps at the field instances. A scan
input arrives as early as 5.8 ps. At 15 ps the functional inputs keep 7.6 ps
in hand. Where the top gives less, as on the scan inputs, the hold check in
the partition's timing view asks the top's hold repair for the rest, and
flat timing holds the top to it. These budgets are frozen before the grade's
first layout and flat timing must meet with them unchanged.

Limiting paths
~~~~~~~~~~~~~~

The routed 1.4 layouts, timed at SS in functional mode with the grade's
constraints and their own parasitics, give the starting point. Their cells
are LVT with RVT where the 1.2 power recovery found slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at 800 ps
     - Path
     - Port paths
   * - ``field_search``
     - -13.5 ps
     - level 2 SRAM read to ``index2[1]`` through 18 gates of compare
     - +12.6 ps, ``cfg_valid`` to ``u_command.op[1]``
   * - ``xp_cache``
     - +41.4 ps
     - to ``s10_hit``
     - +60.7 ps, ``lookup_key[9]`` to ``in_key[9]``
   * - ``acl_classifier``
     - -1.2 ps
     - ``clk`` to ``s_axi_aclk`` read data (``s_axi_rdata[9]``), and
       -0.9 ps into ``u_proto_table.row[15][2]``
     - +25.1 ps, ``rst_n`` to ``u_field_dst_addr``

Each class of the 1.19 GHz closure record and what is expected to buy it
back:

.. list-table::
   :header-rows: 1

   * - Class
     - Cost at 840 ps
     - Remedy at 800 ps
     - Expected gain
   * - SRAM read and compare paths (field partition)
     - none then; -13.5 ps at 800 ps
     - SLVT on the compare gates, whose 540 ps of logic is 17 gates of
       about 30 ps
     - 40 to 80 ps
   * - Input capture registers clocked 27 to 50 ps before the mean arrival
     - 27 ps (field), 39 ps (cache), 50 ps (top)
     - none forced: an early capture clock is what lets these inputs meet
       hold with few buffers, so moving it later costs hold buffers on
       the same path. The repair's own small clock changes may use it
       where hold allows.
     - 0 to 15 ps
   * - Hold buffers on partition input paths
     - 44 ps (field), 61 ps (cache)
     - the least input delay of 15 ps, which removes about 15 ps of hold
       delay at FF, or about 30 ps at SS, on each port path
     - 20 to 40 ps
   * - ``cfg_valid`` fan-out of 44 in the field partition
     - 29 ps
     - SLVT and sizing on the inverter tree, which the repair builds
     - 5 to 10 ps
   * - The top's ``rst_n`` fan-out (six buffers, an AND3 and a hold buffer)
     - 203 ps and 56 ps
     - SLVT on the chain, whose budget inside falls by 20 ps with the
       port's; the path had +30 ps
     - 30 to 50 ps

RTL
~~~

The grade is built from the 1.4.1 RTL, the frozen sources with the release
1.1, 1.4 and 1.4.1 patches applied to a copy. An RTL change is made only with the
placed or routed timing report that calls for it, after the remedies above
were tried on that path. It is a further patch in ``eco/`` on that copy,
with the specification and the model first, the latency within 18 cycles
and the locked bench passing unchanged.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base, as in the 1.19 GHz grade, and gives the registers, the
clock trees, ties and fill. Synthesis maps into LVT alone. Timing repair
at placement, after the clock tree and at global route may change a cell to
its SLVT twin of the same footprint where a path needs it. SLVT must stay
within 25% of each level's cells, counted by the own targets check. After
routing, cells with slack to spare go back from SLVT to LVT and from LVT to
RVT, keeping 20 ps of setup slack at SS and the hold margin of 10 ps, as
the 1.2 recovery did.

Power
~~~~~

The sign-off power of 1.4 splits into the cells' and SRAMs' switching and
internal power, which rises with the clock by 840 / 800 = 1.05, and their
leakage and the 2.5 mW counted for each SRAM, which do not. With 3% more
cells from the tighter repair, the estimate at 1.25 GHz is:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.4 at 1.19 GHz
     - Estimate at 1.25 GHz
     - Goal
   * - ``field_search``
     - 24.29 mW
     - 25.0 mW
     - at most 25.5 mW
   * - ``xp_cache``
     - 76.44 mW
     - 79.2 mW
     - at most 80.5 mW
   * - ``acl_classifier`` (whole block)
     - 199.39 mW
     - 205.9 mW
     - at most 209.0 mW

The goals leave about 2% for SLVT leakage and extra buffers. They are
goals of the grade's sign-off configurations and are not locked.

Spares
~~~~~~

Each level gets clusters of spare cells as in 1.3 (*Spare cells*), placed
with the cells rather than by a later ECO. The reach R now counts the
driver's loads, since a changed net often drives two. With the 80 ps budget
of the 800 ps period (10%), the slowest single-stage spare (NAND3x1) reaches
35 um with one x1 load, 30 um with two, 25 um with three and 20 um with
four. The grade's clusters are laid out for two loads, R = 30 um, on a
lattice of 26 um.

The spare register's clock pin is a sink of the clock tree from the start,
with its data and scan inputs tied and its scan enable tied low. A
metal-only change can then use it without touching the tree, and its clock
arrives balanced like any other register's, where a register hung later on
the nearest leaf took whatever arrival that leaf had.

Order of work
~~~~~~~~~~~~~

A revised plan, bound or limit is committed before the run that uses it, and
each run that decides something has a run record.
