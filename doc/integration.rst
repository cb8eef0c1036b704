Integration notes
=================

The classifier is delivered as one hard block, ``acl_classifier``, with the
four ``field_search`` instances, the ``xp_cache`` partition and the sensor
already placed inside it. The chip places it twice, once per direction of
the port. This chapter gives what the chip needs to place, supply, clock and
connect the block. What the ports carry is specified in *Interface of the
ACL classifier*.

Figures are taken from the run records named with them. The release sign-off
is the run record *Release sign-off from a clean checkout*, in which every
level gave SIGNOFF PASS. Positions of instances and pins are read from the
top's routed DEF, rebuilt from the sources of the release sign-off. Power, IR
drop and the timing of paths through the SRAMs rest on the SRAMs'
typical-only views, so they are estimates.

Releases 1.1 and 1.2 changed no pin, outline, clock tree or port budget of
release 1.0. In the release 1.2 run the top's clock arrivals, skew (30.1 ps)
and port skew (14.2 ps) lay within 0.5 ps of release 1.0's, so the rest of
this chapter holds for 1.2. Its power, supply current, IR drop and slack
differ, and are given below from its release run (run record *Release 1.2:
power recovery by ECO*, section Release run). Release 1.3 adds spare cells
(*Metal-only changes*) and changes no pin, outline, clock tree or port
budget either. In its release run (commit 92ad10b) its power rose by 0.4 uW
at the top, its slack moved by at most 0.09 ps, and its clock arrivals, skew
(30.1 ps) and port skew (14.2 ps) lay within 0.05 ps of 1.2's, so the 1.2
figures below stand for it. Release 1.4 changes the register map in metal
alone at the top (`Metal-only changes`_). It changes no pin, outline or port
budget, and the mean clock arrivals from which its constraints count the port
delays lie within 0.03 ps of 1.3's. Release 1.4.1 changes the top's function
by a functional ECO (*Functional ECO of release 1.4.1*), with the
constraints of 1.4, and keeps the placement, clock tree, pins and outline of
1.4, which its sign-off holds against the 1.4 layout.

A chip integrates release 1.4.1 (1.19 GHz) or release 1.5 (1.25 GHz,
`Speed grades`_), which carry the rule write mend of 1.4.1. Releases 1.0 to
1.4 lose a rule write answered OKAY when the core is reset before the write
is made, and are not for integration (*Releases*). Their figures stand in
this chapter where 1.4.1 keeps what they measure.

Outline and placement
---------------------

The outline is a rectangle of 412.128 x 235.44 um, long side west to east,
with its origin at the lower left corner. The core lies 2.16 um inside the
outline on every side. The aspect ratio is 1.75 against the specification's
about 2:1, because the outline is derived from its contents on the
0.432 x 2.16 um macro grid, and 2:1 would take about 60 um of empty width:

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
wiring around the sensor needs.

The block may be placed in any orientation that keeps its rows horizontal:

.. list-table::
   :header-rows: 1

   * - Orientation
     - DEF
     - Header pins face
     - AXI4-Lite pins face
   * - R0
     - N
     - west
     - north
   * - MY (mirrored about the y axis)
     - FN
     - east
     - north
   * - MX (mirrored about the x axis)
     - FS
     - west
     - south
   * - R180
     - S
     - east
     - south

The rotations by 90 degrees are not allowed, because they would turn the
block's horizontal layers vertical. The abstract carries no ``SYMMETRY``
statement, so the chip's placer must be told that the four orientations
above are legal. The bump array is centred on the outline, so every one of
them maps the bump sites onto themselves with the same supply on each (see
`Supplies`_). The sensor stays within 0.56 um of the centre in each. The
header pins should face the parser and the
result pins the action block of the copy's own direction.

Inside the block the partitions, the rule SRAMs and the sensor stand as
below:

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

The block routes signals on M2 to M7 and carries its supply on M8 and M9,
the kit's top layers, so the chip routes no signal over the block. Inside
the block, no signal is routed on M1 to M4 over the sensor and its 4 um
halo, the box from (192.992, 106.160) to (218.992, 128.160).

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each pin is 0.024 um wide and reaches 0.084 um in from the edge,
centred on a track of its layer (0.048 um apart). Each edge's pins stand in
one stretch, in the order of the table and each bus by ascending bit, spread
as evenly as the tracks allow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Centres (um along the edge)
     - Pitch (um)
   * - West
     - M4
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``clk``,
       ``scan_en``, ``test_mode``, ``hdr_data[0]`` to ``[119]``,
       ``hdr_valid``, from south to north (140 pins)
     - 102.636 to 132.828, in the header band
     - 0.192 and 0.240, 0.217 on average
   * - North
     - M5
     - ``alarm[0]``, ``alarm[1]``, then the AXI4-Lite ports in alphabetical
       order from ``s_axi_aclk`` to ``s_axi_wvalid``, from west to east
       (118 pins)
     - 229.308 to 283.452, over the east column
     - 0.432 and 0.480, 0.463 on average
   * - East
     - M4
     - ``res_data[0]`` to ``[36]``, ``res_valid``, ``mres_data[0]`` to
       ``[19]``, ``mres_valid``, from south to north (59 pins)
     - 103.836 to 184.332, level with the cache's result pins
     - 1.344 and 1.392, 1.388 on average
   * - South
     - M5
     - ``rst_n``
     - 255.324, at the foot of the east column
     -

The supply pins are straps on M9:

.. list-table::
   :header-rows: 1

   * - Net
     - Shapes (um)
   * - ``VDD``
     - Straps 1.6 wide with their west edges at x = 3.36 + 5.4 k, from
       y = 2.151 to 233.289, cut back between y = 105.16 and 129.16 where
       they cross the sensor's grid
   * - ``VSS``
     - The same with their west edges at x = 6.06 + 5.4 k
   * - ``VDD_SNS``
     - Three straps 1.6 wide with their west edges at x = 197.192, 203.592
       and 209.992, from y = 110.36 to 124.76

``rst_n`` enters on the south edge below the east column, not on the west
edge with the other test and clock ports. The header register at the west
end of the band and the output valid registers in the east strip both take
``rst_n`` directly, and from the foot of the east column both are about
330 um away, where a west pin would leave about 600 um round the cache to the
strip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement at the block's pin
   * - ``clk``
     - 840 ps
     - The chip's core clock
   * - ``s_axi_aclk``
     - 1,680 ps
     - ``clk`` divided by two outside the block, high for 840 ps, with every
       rising edge on a rising edge of ``clk``

Either phase of the divider may be used. The AXI clock is declared with its
rising edges at the rising edges of ``clk``, so every path between the two
clocks is timed at the tightest pair of edges (840 ps), whichever phase the
chip chooses. ``sensor_clk`` is made inside the block from ``clk`` and has no
pin.

The constraints declare ``clk`` and ``s_axi_aclk`` on their ports with
aligned waveforms, no source latency and no uncertainty between the two
beyond the 25 ps of setup and 8 ps of hold that apply to every path. The
sign-off therefore assumed that the two clocks rise at the same time at the
block's pins, with no skew between them. The paths that cross between the
two clocks are inside the block and do not appear in its timing model, so
the chip cannot check them. Skew that the chip leaves between the two pins
comes out of those paths' slack. Skew that makes ``s_axi_aclk`` late takes
from the hold of the paths from ``clk`` to ``s_axi_aclk`` and from the setup
of the paths back, and skew the other way takes from the setup of the first
and the hold of the second. The allowance of each release is therefore the
least of those four slacks, over both modes at SS and FF, which flat timing
across the three levels reports for the crossing paths (``make
flat-timing-eco5`` and ``make flat-timing-1g25``):

.. list-table::
   :header-rows: 1

   * - Least slack of the crossing paths (ps)
     - 1.19 GHz, release 1.4.1
     - 1.25 GHz, release 1.5
   * - Setup, ``clk`` to ``s_axi_aclk``
     - 38.8 (SS)
     - 162.2 (SS)
   * - Hold, ``clk`` to ``s_axi_aclk``
     - 38.4 (FF)
     - 18.3 (SS)
   * - Setup, ``s_axi_aclk`` to ``clk``
     - 39.8 (SS)
     - 54.7 (SS)
   * - Hold, ``s_axi_aclk`` to ``clk``
     - 25.5 (FF)
     - 40.3 (FF)
   * - Skew allowed between the two pins, either way, at every corner
     - 25 ps
     - 18 ps

Shift mode has the same hold slacks and over 2 ns of setup on these paths.
The 1.4.1 figures come from ``make flat-timing-eco5`` in its release run,
and the 1.5 figures from ``make flat-timing-1g25`` in its own (*Releases*,
sections Release 1.4.1 and Release 1.5).

Inside the block the AXI clock is delayed at its port by buffers, so that
both clocks reach their registers at nearly the same time (top sign-off in the
release sign-off):

.. list-table::
   :header-rows: 1

   * - Mean arrival at the registers (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 325.7
     - 245.8
     - 200.6
   * - ``s_axi_aclk``
     - 339.7
     - 255.9
     - 206.5

The clock skew inside the block is 30.2 ps, and the port registers lie within
14.2 ps of their clock's mean arrival (same run). The block's Liberty views
give each clock pin's insertion delay, from its earliest to its latest
register, and the port budgets below count from the mean arrival.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Active
     - Edge
   * - ``rst_n``
     - ``clk``
     - low
     - south
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - low
     - north

Both resets are synchronous and are timed as inputs on their own clocks
(see `Port timing`_). The clock must run while its reset is low, because no
register of the block is reset without a clock edge. One edge that samples
the reset low is enough.

No order is required between the two resets. Either may be asserted and
released alone while the other domain runs, as *Interface of the ACL
classifier* (section Resets) specifies. Inside the block each reset is
released in pipeline order, so a header or an AXI access in the first cycle
after its reset ends is accepted. After a core reset the tables hold
whatever the memories powered up with, so every header is reported as a miss
without an ID until software has loaded the tables over AXI4-Lite and
committed them. An AXI access to a core register completes with SLVERR
until the second ``clk`` edge after ``rst_n`` is sampled high, except a read
of a write-only register, which the AXI side answers with 0 and OKAY. For start-up
the chip therefore starts both clocks, holds both resets low for at least
one edge of each clock, and releases them in either order.

Scan
----

The block has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
The lengths are those of the release sign-off's scan shift check. Every scan
flop drives only its inverted output, so a chain of odd length inverts the
shifted data.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Flops
     - Inverts
   * - 0
     - Top core and sensor domain registers
     - 5,341
     - yes
   * - 1
     - Top ``s_axi_aclk`` domain registers
     - 417
     - yes
   * - 2 to 5
     - One field instance each (source address, destination address, source
       port, destination port), its two chains in series
     - 846
     - no
   * - 6
     - Cache chains 0 and 1 in series
     - 2,659
     - yes
   * - 7
     - Cache chains 2 and 3 in series
     - 2,660
     - no

From release 1.4 the spare register that the change put to use joins chain 0
(see `Metal-only changes`_). The chain then holds 5,342 flops, does not
invert, and takes 5,342 cycles to load.

The chains shift at 200 MHz (5 ns) on every clock. A full load of the
longest chain takes 5,341 cycles, 26.7 us. The shift mode holds ``scan_en``
and ``test_mode`` at 1 and the functional mode holds both at 0, each by
case analysis. Neither mode times a change of the two, so the chip's test
controller must change them only while the clocks are stopped. Every clock
gate of the block passes the clock while ``scan_en`` is high. No logic of the
block reads ``test_mode``. The port is kept so that the top and both
partitions share one test interface.

In shift mode every clock, ``s_axi_aclk`` included, runs at 5 ns with its
edges aligned to those of ``clk``, as the shift constraints declare. Every
input and output then takes 2.5 ns outside the block, half of the period,
with a minimum of 0.

Port timing
-----------

The block is timed against these budgets outside its ports. Each is counted
from the mean clock arrival at the block's registers (see `Clocks`_), so the
chip's register at the other end of a port must be clocked at that same
arrival. Every minimum delay is 0. The sign-off assumed that a
``BUFx4_ASAP7_75t_L`` drives each input and that each output drives 10 fF,
so the chip's drivers must be at least that strong and its loads at most
that large.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Functional mode (ps)
     - Shift mode (ns)
   * - ``hdr_valid``, ``hdr_data``
     - west
     - ``clk``
     - input 340
     - 2.5
   * - ``res_valid``, ``res_data``, ``mres_valid``, ``mres_data``
     - east
     - ``clk``
     - output 420
     - 2.5
   * - ``s_axi_*`` but ``s_axi_aclk``, ``s_axi_aresetn`` included
     - north
     - ``s_axi_aclk``
     - input and output 760 of 1,680
     - 2.5
   * - ``alarm``
     - north
     - ``clk``
     - output 460
     - 2.5
   * - ``rst_n``
     - south
     - ``clk``
     - input 420
     - 2.5
   * - ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - input and output 420
     - 2.5
   * - ``scan_en``, ``test_mode``
     - west
     -
     - constant 0
     - constant 1

The release 1.2 sign-off met these budgets. Its worst slack over both modes
was 39.2 ps of setup at the slow corner and 11.8 ps of hold at the fast
corner (release 1.0: 30.1 and 10.0 ps).

Paths between levels inside the block are shared out by the partition
budgets, which are frozen with the outline:

.. list-table::
   :header-rows: 1

   * - Share of a path across a partition port
     - Fraction
     - At 840 ps
   * - Inside the driving partition (clock to output pin)
     - 30%
     - 252 ps
   * - Top wire and repeaters
     - 40%
     - 336 ps
   * - Inside the receiving partition (input pin to setup)
     - 30%
     - 252 ps

Each partition's constraints therefore give every input and output 588 ps
outside the partition, counted from the mean clock arrival at the
partition's registers, with a minimum of 0. In shift mode the same shares of
5 ns give 3.5 ns outside. These budgets concern only the inside of the
block. The real paths across the boundaries are timed flat. In the release 1.2 run,
flat timing across the three ECO'd levels gave 30.8 ps of setup slack at the
slow corner and 11.7 ps of hold slack at the fast corner, in both modes
(release 1.0: 32.9 and 7.8 ps).

Supplies
--------

The block has three supplies. ``VDD`` and ``VSS`` are the core supply.
``VDD_SNS`` is the sensor's own supply from a bump of its own. The sensor
shares ``VSS``, which is joined in metal inside the block.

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
     - Straps from the bumps. The M9 straps are the block's supply pins.
     - 1.6, 5.4
   * - M6 to M9
     -
     - ``VDD_SNS`` and ``VSS`` straps of the sensor's own grid over the
       sensor and its halo
     - 0.288 to 1.6

The block assumes micro-bumps on a 40 um square pitch, each with a 16 um
octagonal pad on the M9 straps. The array is centred on the outline, so
that one site lies on the sensor, at (206.06, 117.72), and that site
carries ``VDD_SNS``. The other sites carry ``VDD`` and ``VSS`` in a
checkerboard, so bumps of one rail are 56.6 um apart and each ``VDD`` bump has
``VSS`` bumps 40 um away.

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

The sign-off fed each supply at these sites, held at the nominal voltage,
so the figures below count from the bumps. Drop in the chip's package and
bumps is not in them.

The release 1.2 sign-off measured 199.4 mW over the testbench's sustained
workload at the typical corner (0.7 V, 25 C), with each SRAM counted at
2.5 mW above its Liberty figure, as the requirements set, and the sensor at
its stated 0.4 mA. Of this, 199.1 mW is drawn from ``VDD``, about 284 mA or
12.9 mA for each ``VDD`` bump on average. ``VSS`` returns that current and
the sensor's. Releases 1.0 and 1.1 measured 200.1 mW, 199.8 mW of it from
``VDD`` (285 mA). Leakage is under 1% of the figure at this corner. At the
slow corner (0.63 V, 100 C), each level's own standard cells leak 75 uW in
the top, 77 uW in the cache and 18 uW in each field partition in 1.2,
against 300, 291 and 52 uW in 1.1 (the own leakage check of the release 1.2
run; SRAMs and sensor not counted).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - Four ``field_search`` partitions, 24.29 each
     - 97.16
     - ``field_search_eco2`` sign-off in the release 1.2 run
   * - ``xp_cache`` partition
     - 76.44
     - ``xp_cache_eco2`` sign-off in the release 1.2 run
   * - Top's own cells and its three rule SRAMs
     - about 25.5
     - The remainder of the top's figure
   * - Sensor, on ``VDD_SNS``
     - 0.28
     - The stated 0.4 mA at 0.7 V
   * - Total
     - 199.39
     - ``acl_classifier_eco2`` sign-off in the release 1.2 run

The requirements allow a static drop of 3% on ``VDD`` and ``VSS`` and 2% on
``VDD_SNS``. Because the drops of the two levels add, the 3% is shared out as
1% inside each partition, below its M6 supply pins, and 2% in the top. The
sensor rail has no partition, so the top holds all of its 2%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Top, share and drop
     - Partition, share and drop
     - Used at the worst point
   * - ``VDD``
     - 3%
     - 2%, 1.44%
     - 1%, 0.78% (cache), 0.62% (field)
     - 2.22% (over the cache)
   * - ``VSS``
     - 3%
     - 2%, 1.35%
     - 1%, 0.78% (cache), 0.62% (field)
     - 2.13% (over the cache)
   * - ``VDD_SNS``
     - 2%
     - 2%, 0.08%
     -
     - 0.08%

The drops are those of the release 1.2 run, read from each rail's analysis
in each level's sign-off. The partition column gives the worse of the two
rails at each partition: the cache read 0.71% on ``VDD`` and 0.78% on
``VSS``, and the field partition 0.61% and 0.62%. Releases 1.0 and 1.1 read
1.45%, 1.36% and 0.08% at the top, with the same partition figures. The
column on the right adds the top's drop and the worse partition's, which is
an upper bound.

Sensor
------

The droop and temperature sensor ``u_sensor`` is an 18 x 14 um black box. Its
centre is at (205.99, 117.16), 0.56 um from the centre of the outline, within
the 20 um that the requirements allow around the point where the chip's
thermal model puts the hotspot (release sign-off, sensor position check).
Every allowed orientation keeps the sensor there. The position is fixed with the
outline, so it holds only while the chip's thermal model keeps the hotspot
within 20 um of the block's centre.

The sensor takes ``VDD_SNS`` from the bump over it, on straps of its own, and
draws 0.4 mA. It shares ``VSS`` with the core. Its pins connect only to the
block's own sensor controller on ``sensor_clk``, so the chip sees no sensor
timing. The codes are read over AXI4-Lite, and ``alarm`` leaves on the north
edge from core-clock registers. The layout of the sensor comes from the
analog team and is merged at chip level, since the block's GDS holds an
empty cell for it. The halo and the M1 to M4 blockage over it are described
under `Outline and placement`_.

Hand-off
--------

``make handoff`` collects the hand-off of each level (``field_search``,
``xp_cache`` and ``acl_classifier``) in
``build/handoff/<release>/<level>/``, from that level's build and its
sign-off run. The default is release 1.5, the 1.25 GHz grade (156 files),
signed off in its release run. ``HANDOFF_RELEASE=1.4.1`` builds the 1.19 GHz
set of the 1.4.1 top on the 1.3 partitions (155 files). These are the two
sets for a chip. The hand-off stops on releases 1.0 to 1.4, which lose a
rule write answered OKAY at a core reset. The 1.5 set also holds
``partition_budgets_1g25.tcl``, the grade's least input delay of 15 ps at
the partitions, and in it no register of any level, spare registers
included, may lack a clock. The chip needs the top's set and the sensor
views. The partitions' sets are needed to rebuild the top or to time it
flat.

.. list-table::
   :header-rows: 1

   * - Kind
     - Contents
   * - Layout
     - GDS. The top's holds the partitions' layout. The sensor's cell is
       empty, and the fakeram cells have no layout in the PDK.
   * - Abstract
     - LEF with the outline and the signal pins. The top's blocks M1 to M8
       over the whole block and M9 along its straps, and gives the VDD, VSS
       and VDD_SNS pins on the M9 straps under the bump pads.
   * - Timing models
     - Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), written from the routed block with its parasitics, one corner
       to a session. The top's model holds no derates, so the chip must
       apply its own on-chip variation to the block's arcs, with 10% on the
       typical-only rule SRAMs.
   * - Netlist
     - The routed netlist, with and without supply connections
   * - Parasitics
     - SPEF, one for each extraction corner (SS, TT, FF)
   * - Constraints
     - One SDC for each mode (functional and shift) and corner, which reads
       no other file and gives the port budgets above as numbers, counted
       from the routed tree's mean clock arrival at that corner
   * - Budgets
     - The partition budgets, the shares of the period on a path across a
       partition port and the least delay outside a port
   * - Reports
     - Setup at the slow corner and hold at the slow and fast corners, in
       both modes, static IR drop of every supply with its voltage map, and
       power at the workload by instance
   * - Sensor views
     - The sensor's LEF, its Liberty at the three corners and its port stub
   * - Spare-cell map
     - From release 1.3, each spare and tie cell with its master, location,
       orientation, cluster, tied pins and state (``LEVEL_spares.tsv``),
       with the coverage check's log on the signed-off DEF
   * - Register map
     - From release 1.4, the top's registers (``acl_classifier_registers.tsv``),
       one row for each register and each ``STATUS`` field, with offset, bits,
       access, clock domain, reset and description. It is written from the
       register tables of *Interface of the ACL classifier*, and the hand-off
       fails when they disagree with the offsets, access, identity or
       ``STATUS`` bits of the release's RTL.
   * - Manifest
     - The release and commit, from release 1.4 the register map's ``ID``,
       and every file of the set with its digest and the run that made it

Metal-only changes
------------------

From release 1.3 every level carries clusters of spare cells (*Spare cells*),
so that a functional fix can be made after the base layers. There are 9
clusters in ``field_search``, and so 36 across its four instances, 22 in
``xp_cache`` and 36 in the top. Every register and row site of a level lies
within 38 um (Manhattan) of a cluster, and a spare gate with an ECO wire of
that length adds at most 84 ps at SS.

A metal-only change may alter the signal routing on M2 to M6 inside a
partition and M2 to M7 at the top, with the vias from V1 up, whose V1
enclosures land on the cells' M1 pins. Every cell stays as drawn and where
it is, as do the fill and tap cells, every layer up to M1, the M8 and M9
supply straps, the pins and the outline.
A spare joins the design when its inputs are moved from their tie nets to
the signals that they need and its output is connected. The spare register's
CLK moves to the nearest clock-tree leaf net of its clock, and its SE and SI
to ``scan_en`` and a link of the nearest chain. Until then a timer reports
the spare registers' CLK pins as unclocked. The hand-off's constraint
read-backs accept exactly the CLK pins that the map lists as tied low on an
available register, and fail a register in use that has no clock.

The spares are found in each level's spare-cell map. Their instances are
named ``spare_NN_ROLE`` (``spare_07_nand2_1``), the tie cells
``spare_NN_tie_high`` and ``spare_NN_tie_low``, and the tie nets
``spare_NN_high`` and ``spare_NN_low``. At the top, the partition's spares
lie inside each field instance (``u_field_src_addr/spare_03_nor2_0``) and the
cache instance.

Such a change is made as an ECO of its own, with its RTL change as a patch
that the build applies to a copy of the sources. Its sign-off configuration
keeps ``base_layers`` in ``[frozen]`` against the routed 1.3 layout, so any
moved, added or removed cell or fill fails, and its equivalence check runs
against the patched RTL. A change inside ``field_search`` changes all four
instances and the partition's views, so the top is timed flat again with
them.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the first metal-only change, made at the top alone
(*Metal-only change of release 1.4*). It is not for integration, since it
loses a rule write, but release 1.4.1 is made on it and keeps its register
map, its use of the spares and its scan chains. ``ID`` reads 0xAC1C0002, and
``STATUS`` gains ``droop_alarm`` (bit 5), ``temp_alarm`` (bit 6) and the
read-clear ``alarm_seen`` (bit 7), as *Interface of the ACL classifier*
(sections AXI4-Lite register map and STATUS fields) specifies. The change
uses 16 spare cells of the top, 4 of cluster 09 and 12 of cluster 20, which
the top's spare-cell map of 1.4 lists as in use. The other 524 spare cells
of the top are still available, and every register and row site still lies
within 38 um of one.

The spare register ``spare_20_flop_0`` holds ``alarm_seen``. Its CLK is on
the clock-tree leaf net ``clknet_leaf_166_clk``, and the register is linked
into chain 0 between ``u_control.u_core.commit_guard[4]`` and
``u_control.u_core.rule_wr_valid``, so chain 0 is one register longer (5,342
flops). The top's other 35 spare registers keep their tied clocks, and they
are the 35 unclocked pins that the top's constraint read-backs accept.

The masks below differ between the 1.3 and 1.4 streams of the top, as
``make check-masks-eco4`` compares them in the release 1.4 run. Every difference lies in one window
from (247.929, 67.755) to (262.455, 127.540) um.

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Polygons that differ
     - Area (um2)
   * - V1
     - 21/0
     - 78
     - 0.025
   * - M2
     - 20/0
     - 204
     - 1.180
   * - V2
     - 25/0
     - 309
     - 0.100
   * - M3
     - 30/0
     - 164
     - 3.880
   * - V3
     - 35/0
     - 38
     - 0.016
   * - M4
     - 40/0
     - 17
     - 0.595

M1 and every layer from V4 up are unchanged. The new V1 vias land inside the
cells' M1 pins, so M1 keeps its drawn shapes. The sign-off configuration of
1.4 freezes V4 to V9, M5 to M9 and Pad against the 1.3 layout, together with
the base layers, pins, pin order and outline. The partitions' streams, which
the top's stream holds, are the 1.3 files.

These files of the 1.4 set differ from 1.3's:

.. list-table::
   :header-rows: 1

   * - Files
     - Change against 1.3
   * - Top GDS and DEF
     - The new wiring and vias above
   * - Top netlists, with and without supply connections
     - The 16 spares connected and the nets that the patch moved
   * - Top SPEF
     - Extracted from the 1.4 routing
   * - Top Liberty (SS, TT, FF)
     - The same pins and arcs. Read at the 1.3 tables' index points, the
       clock-to-output of ``s_axi_rdata[14]`` grows by up to 2.1 ps at SS
       (1.2 ps at TT, 0.8 ps at FF) and that of ``s_axi_rdata[4]`` by up to
       1.1 ps at SS; every other arc, the setup and hold of
       ``s_axi_aresetn`` included, moves by less than 1 ps at every
       corner.
   * - Top constraints (each mode and corner)
     - The same port budgets. Each port delay moves by at most 0.03 ps with
       the mean clock arrival that it is counted from.
   * - Top reports
     - From the sign-off run of 1.4
   * - Top spare-cell map
     - The 16 spares in use
   * - Register map
     - New in 1.4

The top's LEF is the same file as in 1.3, so its pins, outline, blockages
and supply pins are unchanged. The partitions' GDS, DEF, LEF, Liberty,
netlists, SPEF, constraints and spare-cell maps are the 1.3 files, and so
are the sensor views and the partition budgets.

Speed grades
------------

Release 1.5 is a second speed grade of the block: 1.25 GHz (800 ps at SS)
where release 1.4.1 runs at 1.19 GHz (840 ps). Either grade fits the
same place in the chip. The chip chooses a grade by the hand-off set it
takes (``make handoff HANDOFF_RELEASE=1.5`` or ``1.4.1``) and clocks the
block to match.

What is the same in both grades:

.. list-table::
   :header-rows: 1

   * - Item
     - Both grades
   * - Outline
     - Die 412.128 x 235.44 um, core 407.808 x 231.12 um
   * - Pins
     - The same 321 pins, with the same names, layers, shapes and places
       (``make check-outline-1g25`` compares the DEFs of 1.4 and 1.5)
   * - LEF footprint
     - The same size and pin shapes, with M1 to M8 blocked over the block
       and the supplies on the M9 straps under the bump pads
   * - Sensor
     - ``u_sensor`` at (205.99, 117.16), its halo and its M1 to M4 blockage
   * - Function, registers, latency
     - The 1.4.1 RTL and the register map of 1.4, 15 cycles from header to
       result, one lookup every two cycles

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.19 GHz (1.4.1)
     - 1.25 GHz (1.5)
   * - ``clk``, ``s_axi_aclk``, ``sensor_clk``
     - 840 ps, 1,680 ps, 13.44 ns
     - 800 ps, 1,600 ps, 12.8 ns
   * - Lookup rate
     - 595 M lookups/s
     - 625 M lookups/s
   * - Port budgets outside the block (``hdr_*``, ``res_*`` and
       ``mres_*``, ``s_axi_*``, ``alarm``, other)
     - 340, 420, 760, 460, 420 ps
     - 324, 400, 724, 439, 400 ps
   * - Constraints
     - ``acl_classifier.{func,shift}.*.sdc`` of the 1.4.1 hand-off
     - those of the 1.5 hand-off, at 800 ps with the budgets above
   * - Liberty
     - the 1.4.1 top's arcs at 840 ps
     - the 1.5 top's arcs, written from its own routed layout; every arc
       can differ, so the chip times the grade it takes with that grade's
       Liberty
   * - Partition budgets inside the block
     - 588 ps outside a partition port, least delay 0
     - 560 ps outside, least input delay 15 ps
   * - Threshold voltages
     - LVT with RVT where the power recovery found slack, no SLVT
     - LVT, with SLVT where a path needed it (0.5%, 0.3% and 4.4% of the
       cells of the field partition, the cache and the top) and RVT in the
       spare clusters
   * - Spare clusters
     - 9, 22 and 36 clusters, every register and row site within 38 um
     - 10, 31 and 63 clusters, within 30 um, each spare register on the
       clock tree
   * - Power at the block's sign-off (SRAMs at 2.5 mW each)
     - 199.39 mW
     - 206.53 mW
   * - IR drop on VDD at the top, bumps as sources
     - 1.44%
     - 1.50%
   * - Skew allowed between the ``clk`` and ``s_axi_aclk`` pins (section
       Clocks)
     - 25 ps
     - 18 ps

The sensor clock is ``clk`` divided by 16 inside the block in both grades,
so at 1.25 GHz the sensor runs at 78.125 MHz, 5% above the 74.4 MHz of its
specification. Its views give a setup of 60 ps, a hold of 25 ps and a clock
to output of 245 to 260 ps, with no minimum period, so timing holds at 12.8
ns with over 12 ns to spare, and the block's sign-off cannot tell whether
the sensor converts at that rate. The sensor's owners must confirm that it
converts, and draws its 0.4 mA, at 78.125 MHz, and that its codes keep their
meaning for the alarm thresholds and the hysteresis of 8 codes when they
come 5% faster. Until then the 1.25 GHz grade rests on that assumption.
