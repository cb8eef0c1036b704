Droop and temperature sensor
============================

The droop and temperature sensor ``droop_temp_sensor`` is an analog macro
placed in the top as ``u_sensor``. It converts one of four channels at a time
into a 10-bit code: channel 0 measures core supply droop, channel 1
temperature, and channels 2 and 3 are spare. The sensor controller
``sensor_ctrl`` clocks it, selects the channels in turn and copies the codes
into core registers. The abstract, the timing model, the netlist stub and the
simulation model in this project are written from the figures in this chapter,
which are those of the requirements.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``views/droop_temp_sensor.lef``
   * - Timing model, one file per corner
     - ``views/droop_temp_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Stub for synthesis and lint (ports only)
     - ``views/droop_temp_sensor_stub.v``
   * - Simulation model
     - ``tb/models/droop_temp_sensor.sv``, with ``tb/sensor_stimulus_pkg.sv``

Pins
----

The macro is 18 x 14 um. Every signal pin is on M5 on the north edge (the long
edge at y = 14 um before any rotation), in the order of the table from west to
east. A pin is one M5 track wide (0.024 um) and 0.24 um long, and the pins
are 24 tracks (1.152 um) apart, centred on the 0.048 um M5 track grid. The
width of the macro is a whole number of M5 tracks, so the pins stay on the
grid when the macro is mirrored. The supply pins are vertical M5 stripes,
0.408 um wide, from y = 0.48 um to y = 13.04 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Centre x (um)
     - Description
   * - ``clk``
     - in
     - 1
     - 0.960
     - Sensor clock, driven by ``sensor_clk``
   * - ``en``
     - in
     - 1
     - 2.112
     - Conversion enable
   * - ``ch_sel``
     - in
     - 2
     - 3.264, 4.416
     - Channel select, bit 0 first
   * - ``valid``
     - out
     - 1
     - 5.568
     - High for one cycle with each code
   * - ``code``
     - out
     - 10
     - 6.720 + 1.152 i
     - Code of the converted channel, bit i
   * - ``VDD_SNS``
     - inout
     -
     - 4.032, 13.968
     - Sensor supply
   * - ``VSS``
     - inout
     -
     - 2.016, 15.984
     - Ground, shared with the core

M1 to M4 are obstructed over the whole body. The 4 um placement halo and the
routing blockage on M1 to M4 over the halo belong to the floorplan, not to
the abstract.

Timing
------

Every signal pin is timed against the rising edge of ``clk``, which runs at
74.4 MHz (13,440 ps). The corners are those of the standard cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (0.63 V, 100 C)
     - tt (0.70 V, 25 C)
     - ff (0.77 V, 0 C)
   * - Setup of ``en`` and ``ch_sel``
     - 60 ps
     - 60 ps
     - 60 ps
   * - Hold of ``en`` and ``ch_sel``
     - 25 ps
     - 25 ps
     - 25 ps
   * - Clock to ``code`` and ``valid``, 0.5 to 10 fF
     - 245 to 260 ps
     - 147 to 160 ps
     - 80 to 90 ps
   * - Output transition, 0.5 to 10 fF
     - 18 to 62 ps
     - 14 to 48 ps
     - 11 to 39 ps

The clock-to-out delay depends on the output load only. It reaches the
stated maximum of 260 ps at the slow corner with the largest load, and the
stated minimum of 80 ps at the fast corner with the smallest, so every delay
of the model lies within the stated range. The output transitions are not
stated in the requirements and are assumed. Each input is 1.0 fF (``clk``
1.2 fF), each output drives at most 10 fF, and no pin takes a transition
above 320 ps. The Liberty files use ns and pF.

Supply
------

``VDD_SNS`` is the sensor's own supply. It comes from a dedicated bump on
straps of its own, apart from the core grid, at the core voltage of each
corner, so the pins need no level shifter. ``VSS`` is shared with the core.
The macro draws 0.4 mA from ``VDD_SNS``, which the Liberty files give as
leakage power on that pin: 252 uW at ss, 280 uW at tt and 308 uW at ff.

Operation
---------

``sensor_clk`` is ``clk`` gated to one cycle in 16. After the stretched
sensor reset, the sequencer raises ``en`` and keeps it high, and the sensor
starts a conversion every fifth ``sensor_clk`` edge. ``ch_sel`` steps through
channels 0 to 3 and changes only on the edge that ends a conversion, so it is
stable from the edge that samples it to the edge that drives ``valid``. Each
code is stored in the sensor domain and copied into the core registers read as
``SENSOR_CODE0`` to ``SENSOR_CODE3``. A channel is refreshed every 320 cycles
of ``clk``.

The divider that enables the clock gate is held at zero while the core is in
reset, so ``sensor_clk`` has no edge then, and it runs during the stretched
sensor reset. If cycle n is the first with ``rst_n`` high, the first code of
channel k is visible in the core copies in cycle n + 147 + 80k, whatever the
length of the reset.

Simulation model
----------------

The model is zero-delay and powers up idle, with ``valid`` low and ``code``
0. On a rising edge of ``clk`` with ``en`` high while it is idle, it samples
``ch_sel`` and starts a conversion. On the fourth rising edge after that, it
drives ``valid`` high for one cycle with the code that
``sensor_stimulus_pkg::code`` holds for the sampled channel, and it is idle
again from that edge. With ``en`` high throughout, the next conversion
therefore starts on the edge after ``valid``. An edge with ``en`` low ends any
conversion and keeps the model idle with ``valid`` low. ``code`` holds its
last value between conversions.

A testbench sets the codes by writing ``sensor_stimulus_pkg::code[0]`` to
``code[3]`` (``logic [9:0]``, 0 at start). A code that changes during a
conversion is taken at the edge that drives ``valid``.
