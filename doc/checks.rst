Design checks outside sign-off
==============================

Sign-off judges timing, layout, equivalence and the testbench, but it does not
shift data through the scan chains, start a simulation from an unknown state,
or measure the floorplan targets of the requirements. Three scripts cover
these, three more judge the power recovery of release 1.2, others the spare
cells of release 1.3 and the rebuilt chain of releases, and ``make`` runs
them on the current build of each level. Each script
prints one line for every item it judges and a closing line, and exits with
status 1 when an item fails. A missing input, a line it cannot parse or a
simulation that ends early is a failure too.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
   * - ``check-scan-<level>``
     - ``scripts/scan_flush.py``
     - Every scan chain of the level shifts known data from ``scan_in`` to ``scan_out``
   * - ``check-four-state-rtl``, ``check-four-state-netlist``
     - ``scripts/four_state.sh``
     - No control output of the top is unknown after reset
   * - ``check-targets-<level>``
     - ``scripts/targets.py``
     - SLVT share, starting utilization, channels and the sensor placement
   * - ``check-leakage-eco2``
     - ``flow/common/leakage.tcl``, ``scripts/power_breakdown.py``
     - Own-cell leakage of each release 1.2 level at SS at least 40% below 1.1's
   * - ``check-hold-buffers-eco2``
     - make rule in ``flow/power_eco/eco2.mk``
     - The routed 1.2 top holds no more hold buffers than the ECO plan keeps
   * - ``check-flat-eco2``
     - ``scripts/flat_compare.py``
     - Each flat timing session of 1.2 within 2 ps of 1.1's worst slack
   * - ``check-spares-<level>_eco3``
     - ``scripts/spare_coverage.py``
     - Every register and row site of a 1.3 level within R of a spare
       cluster, and every spare input on its own cluster's tie net
   * - ``spare-leakage``
     - ``flow/common/leakage.tcl``, ``scripts/spare_leakage.py``
     - The 1.3 spares' leakage at SS and TT against the plan and as a share
       of the 1.2 own-cell leakage (a report, which fails only on missing
       or unreadable tables)
   * - ``check-flat-eco3``
     - ``scripts/flat_compare.py``
     - Each flat timing session of 1.3 within 1 ps of 1.2's worst slack
   * - ``check-layout-chain``
     - ``scripts/layout_hashes.py``
     - Every rebuilt layout of the releases below ``RELEASE`` equal to its
       release's hashes (GDS with its write dates zeroed)
   * - ``check-own``
     -
     - The own checks of ``RELEASE`` (``check-own-1.5`` by default); each of
       ``check-own-1.0`` to ``check-own-1.4.1`` keeps what that release ran
   * - ``test-checks``
     -
     - Each script on an input with known faults, which it must report
   * - ``test-power-compare``, ``test-hold-buffers-eco2``, ``test-flat-compare``
     -
     - The release 1.2 checks on a layout compared with itself, on the 1.1 top
       and on a flat summary that lost slack, each of which must fail
   * - ``test-spare-coverage``, ``test-spare-coverage-eco3``,
       ``test-layout-hashes``
     -
     - The coverage check on a small layout with a cluster deleted and with
       floating inputs, and on each routed 1.3 level without one cluster;
       the hash check on a moved cell, a changed shape, a cut GDS and a
       missing hash file, each of which must fail
   * - ``test-handoff-release``
     - make rule in ``flow/handoff.mk``
     - The hand-off takes releases 1.4.1 and 1.5 and stops, with the reason,
       on each of 1.0 to 1.4, which lose a rule write answered OKAY at a
       core reset

The latency bound of 18 cycles is judged by sign-off from the figure that the
testbench prints, so it has no script here.

Scan shift
----------

The layout of a level is taken from the most advanced stage whose DEF is at
least as new as the level's chain report (``scan_chains.txt``, written when the
chains are stitched after global placement). The router writes it out as a
netlist under ``build/checks/<level>`` (``scripts/stage_netlist.tcl``). The
script simulates that netlist with the platform's cell models and the SRAM
models of ``tb/models`` in shift mode: ``scan_en`` and ``test_mode`` high,
resets released, other inputs low, and every clock at 5 ns.

A run lasts 3 (L + 16) cycles, where L is the longest chain. Each chain first
receives ``0011`` repeated, then a single one at a cycle of its own, then
random bits of its own. The script then finds the shift length and polarity
that explain the whole output of the chain. A chain passes when that length
equals the number of flops in the chain report and the output is inverted
exactly when that number is odd, since every scan flop drives only ``QN``. An
unknown bit after the chain has filled fails the chain. The script also
requires every scan flop of the netlist to stand on exactly one listed chain.
The spare registers of release 1.3 are off the chains by design, so those
named by ``--spare`` are exempt, but only while their CLK, SE and SI are on
nets that a tie-low cell drives.

At the top, chains 2 to 7 run through the partitions as the interface
specification lists, so their expected lengths add the partitions' own chain
reports, and the partitions' netlists are simulated with the top.

The cell models are copied at run time (``scripts/cell_models.py``) with their
timing checks removed and with a 20 ps clock-to-output delay on storage cells,
so that a clock tree of zero-delay buffers cannot let a flop capture its
neighbour's new value.

Reset from an unknown state
---------------------------

``scripts/four_state.sh`` simulates the top in four states with
``tests/cases/four_state_tb.sv``, once on the RTL and once on the synthesized
netlists of the top and both partitions. Every register and memory starts
unknown. Header and AXI data inputs are unknown whenever their valid is low,
and ``scan_in`` is unknown throughout with ``scan_en`` low. Each run has two
scenarios:

* ``long``: both resets low for 40 core cycles, headers and AXI accesses, then
  a 10-cycle core reset in mid-traffic, and traffic again.
* ``short``: both resets low for only 10 core cycles from power-up, then
  traffic, as in design-review finding R7.

From 4 cycles of each clock after the first release, ``res_valid``,
``mres_valid``, ``alarm`` and ``scan_out`` are sampled on every falling edge of
``clk``, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid`` likewise once the AXI reset has been
released. A single unknown sample fails the scenario. After each release the
harness writes ``DROOP_THRESHOLD`` above the channel 0 code, reads three
registers and sends 40 headers, and it fails unless at least one result and a
droop alarm have been seen, so that an output stuck at a known value cannot
pass unnoticed. An AXI access that gets no response within 200 AXI cycles
stops the run.

On the RTL an ``if`` whose condition is unknown takes its ``else`` branch, which
can hide an unknown state. The netlist run has no such optimism, which is why
both are run.

Layout targets
--------------

``scripts/targets.py`` reads the same DEF as the scan shift, the kit's LEF
files and the LEF views of the partitions and the sensor.

.. list-table::
   :header-rows: 1

   * - Item
     - Levels
     - Limit
     - Measured as
   * - ``slvt_share``
     - all
     - at most 25% of cells
     - SLVT cells over all standard cells of the level, without taps, fill and decaps
   * - ``utilization``
     - ``field_search`` 54%, ``xp_cache`` 52%
     - within 1 point
     - cell and macro area of the synthesized netlist over the core that the rows and macros span
   * - ``channels``
     - top
     - at most 12 um
     - gap between two facing partitions with nothing between them
   * - ``sensor_position``
     - top
     - at most 20 um
     - distance from the sensor's centre to the die centre
   * - ``sensor_halo``
     - top
     - no instance
     - any instance within 4 um of the sensor
   * - ``sensor_routing``
     - top
     - no shape
     - signal wires and vias on M1 to M4 and V1 to V4 within 4 um of the sensor

Each level is held to the SLVT limit on its own, so the whole classifier
meets it too. The one-point tolerance on utilization covers the rounding of
the core to the placement grid.

A gap between partitions is a top region, not a plain channel, when the strip
that it cuts across the whole die holds a macro of the top. That holds for the
band, where the sensor sits, and for the east column with the rule SRAMs. The
gaps between the fields of one row are plain channels. Before routing, the
DEF holds no signal wires and ``sensor_routing`` fails as not checked.

Inputs with known faults
------------------------

``make test-checks`` runs each script on an input under ``tests/cases`` and
requires the failure to be reported.

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Reported
   * - ``scan_cut``
     - the third flop of chain 1 takes its scan input from a constant
     - chain 1 fails, chain 0 passes
   * - ``four_state_bad``
     - a stand-in top whose alarm is reset only on one clock edge in sixteen
     - ``alarm`` unknown in the ``short`` scenario, ``long`` passes
   * - ``four_state_r7.patch``
     - the RTL with the sensor-domain reset no longer stretched
     - ``alarm`` unknown in both scenarios
   * - ``targets_bad``
     - a top with a 15 um channel, the sensor 24.9 um from the centre, a cell in the halo, wires on M3 and M4 over it and 30% SLVT, and a partition at 62.5% utilization
     - each fault, listed in ``expected.txt``
