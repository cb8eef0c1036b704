xp_cache sign-off
=================

The routed cache was run through the whole sign-off four times: on the first
netlist (density 0.55), again on the same layout to record its figures, and
twice on the new RTL, placed at density 0.50. GDS ``build/xp_cache/final/
xp_cache.gds``, picture ``build/xp_cache/final/xp_cache.png``.

First run
---------

Every timing, layout, deck and logic check passed. Mutants missed the bar,
and the record had no row yet:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 628 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL xp_cache (not signed off): 26 passed; failed: mutants, record

Seven of the eight survivors were in the valid bits and round-robin pointers
of ``xp_cache_valid``.

Second run
----------

While it ran the testbench was changed, and its ``races`` run failed on the
RTL of that moment (a lookup that expected a hit in set 253, way 2, got a
miss), so bench, coverage, mutants and gatesim failed. The RTL was then
changed to clear the round-robin pointers at a commit.

Third run
---------

On the new RTL every check passed, the mutants too, with four survivors of
30 and two of the 20 in control logic. The only failure was the pending row
for mutants, under which nothing failed any more, so the row was removed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1364 s
           fail pending/all: nothing fails under the pending row xp_cache:mutants:all: remove the row
   SIGNOFF FAIL xp_cache (not signed off): 26 passed; failed: mutants

Fourth run
----------

``make signoff-xp_cache`` (nothing to rebuild, then the whole sign-off on 4
cores) passed every check, the record included:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xp_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
     - Limit
   * - Setup slack, func, SS (ns)
     - 0.0529
     - 0.0752
     - 0
   * - Hold slack, func, FF (ns)
     - 0.0095
     - 0.0061
     - 0
   * - Setup slack, shift, SS (ns)
     - 1.301
     - 1.323
     - 0
   * - Static IR drop (%)
     - 0.77
     - 0.78
     - 1.0
   * - Power, workload (mW)
     - 76.8
     - 76.8
     -
   * - DRC markers judged
     - 0
     - 0
     - 0
   * - Whole run
     - 12 min (all cores)
     - 23 min (4 cores), 22 min in the fourth run
     -

Not checked
-----------

The DRC deck ran on 51 of the die's 253 windows. The SRAMs are black boxes in
DRC and LVS, and their power and timing are estimates. Hold at FF is 6.1 ps,
which leaves about the 4 to 6 ps by which hold inside a block reads worse in
flat timing at the top; the flat timing of the top is where that is judged.
