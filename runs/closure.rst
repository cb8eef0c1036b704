Closure: the limiting paths
===========================

The paths below are the worst of each level in the release sign-off (see
*Release sign-off*), read from its timing reports (``timing/MODE/CORNER/``
``setup.rpt`` and ``hold.rpt``). Shift mode runs both clocks at 5 ns and
puts 2.5 ns of every port budget outside the level, so a port path gains the
period's increase less its budget's. On ``clk`` that is 4.16 ns less 2.08 ns
for ``rst_n``. On the top's AXI clock, whose functional period is 1.68 ns, it
is 3.32 ns less 1.74 ns, so an AXI input path is the top's worst in shift
mode. The hold paths equal the functional ones, since the scan input's hold
check is made in both modes.

The top's shift-mode path was read later, from a slack run on the top
rebuilt at commit 995ff2b, whose setup and hold figures in both modes equal
the release run's. The row first gave the functional worst path there, with
+2,110.1 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ps)
     - Path
   * - acl_classifier
     - setup, SS, func
     - +30.1
     - ``rst_n`` to ``u_result.held_mres_valid``
   * - acl_classifier
     - setup, SS, shift
     - +1,913.2
     - ``s_axi_aresetn`` to ``u_control.u_axi.s_axi_rdata[19]``, on
       ``s_axi_aclk`` (``rst_n`` to ``u_result.held_mres_valid``: +2,110.1)
   * - acl_classifier
     - hold, FF, func and shift
     - +10.0
     - ``u_proto_table.classes[335][2]`` QN to ``classes[191][0]`` SI
   * - xp_cache
     - setup, SS, func
     - +72.3
     - ``lookup_key[9]`` to ``in_key[9]``
   * - xp_cache
     - setup, SS, shift
     - +1,320.3
     - the same path
   * - xp_cache
     - hold, FF, func and shift
     - +10.5
     - ``lookup_bank`` to ``in_bank``
   * - field_search
     - setup, SS, func
     - +22.9
     - ``cfg_valid`` to ``u_command.op[1]``
   * - field_search
     - setup, SS, shift
     - +1,270.9
     - the same path
   * - field_search
     - hold, FF, func and shift
     - +7.8
     - ``u_command.staging_word[2].word_data[14]`` to ``u_level2_bank1.u_ram``
       ``wd_in[78]``

What limits each
----------------

Every level's worst setup path starts at an input port. The port budget
counts from the mean clock arrival of the level's registers, through a
reference register near that mean, while the capturing register sits early
in the tree. The path then has less than the budget's share of the period:

* ``field_search``: the reference register is clocked at 148.1 ps, behind
  its clock gate, and ``u_command.op[1]`` at 120.9 ps, so 27 ps of the 252 ps
  inside the partition are lost before the path starts. ``cfg_valid`` then
  drives an inverter with a fanout of 44 (29 ps), and two hold buffers (44 ps)
  stand on the path, since the port's least delay of 0 needs them at FF.
* ``xp_cache``: ``in_key[9]`` is clocked 39 ps before the reference register,
  and the path is an input buffer and two hold buffers (61 ps), for the same
  reason. The path has no logic.
* ``acl_classifier``: ``rst_n`` has a budget of 420 ps outside. It fans out
  to the reset of every result register through a chain of six buffers
  (203 ps), an AND3 and a hold buffer (56 ps), and the capturing register is
  clocked 50 ps before the reference.

The hold paths are each at the margin that the repair keeps (10 ps), or near
it:

* ``acl_classifier``: a shift step between two leaves of the proto table,
  clocked at 179.2 and 209.6 ps. The common path credit is 22.9 ps, and the
  step has no hold buffer.
* ``xp_cache``: ``lookup_bank`` straight into its input register, with two
  hold buffers, against a least delay of 0 at the mean arrival.
* ``field_search``: a staging word into the level 2 SRAM, whose view asks
  for 50 ps of hold.

Next
----

* Setup: place the input registers' clock on leaves at the mean arrival, or
  count each port's budget from its own register's arrival rather than the
  level's mean. Both give back the 27 to 50 ps lost above. In the field
  partition, split the ``cfg_valid`` fanout ahead of the capture.
* Hold: a least delay at the ports that the top's repeaters give (the top
  drives every partition input through a buffer and a wire) would remove the
  hold buffers on the port paths, which cost 44 to 61 ps of setup there.
* The top's reset fanout could start from the reset tree's registered copy,
  as the header band's does, rather than from the port. That is an RTL change
  after the freeze.

Not checked here: the paths inside the partitions as the top sees them are
timed only flat (see *Flat timing*), and the SRAM paths rest on their
typical-only views.
