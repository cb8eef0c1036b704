field_search sign-off
=====================

The routed field partition was run through the whole sign-off three times:
twice on the first netlist and once after the RTL change that lets field
commands finish through a core reset. GDS ``build/field_search/final/
field_search.gds``, picture ``build/field_search/final/field_search.png``.

First run
---------

Every timing, layout, deck and logic check passed but one:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 20 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  slack        36 of 36 items passed, 26 s
   PASS  drc          3 of 3 items passed, 236 s
   PASS  ir           2 of 2 items passed, 243 s
   ERROR record       0 of 1 items passed, 0 s

``test_mode`` is a port of both partitions, so that they and the top share
one test interface, but the partition's clock gates take their test enable
from ``scan_en`` and nothing reads it. It is now listed under ``[[allow]]``
with that reason in both partitions' configurations. The record had no row
yet.

Second run
----------

The testbench was changed while this run went on, and its ``races`` run
failed on the RTL of that moment (a cache lookup that expected a hit got a
miss), so bench, coverage, mutants and gatesim failed. Structure passed with
the new entry. The run wrote the first figures to ``runs/signoff.csv``.

Third run
---------

On the new RTL and its routed layout, every check passes but mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 711 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 1 (all): rtl/field_search_command.sv:102: u_command.write_request stuck at 0 in
             'write_request && write_busy', in the logic of u_command.write_pending
   SIGNOFF FAIL field_search (not signed off): 26 passed; failed: mutants

The five survivors all sit in the table command path (deferred SRAM writes,
the staging words and the root boundaries). They are for the bench to catch,
and the miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
     - Limit
   * - Setup slack, func, SS (ns)
     - 0.0347
     - 0.0247
     - 0
   * - Hold slack, func, FF (ns)
     - 0.0093
     - 0.0079
     - 0
   * - Setup slack, shift, SS (ns)
     - 1.283
     - 1.273
     - 0
   * - Static IR drop (%)
     - 0.62
     - 0.62
     - 1.0
   * - Power, workload (mW)
     - 24.3
     - 24.3
     -
   * - DRC markers judged
     - 0
     - 0
     - 0
   * - Clock skew (ns)
     - 0.009
     - 0.007
     -
   * - Whole run
     - 4 min (all cores)
     - 12 min (4 cores)
     -

Not checked
-----------

The DRC deck ran on 36 of the die's 120 windows. The SRAMs are black boxes in
DRC and LVS, and their power and timing are estimates.
