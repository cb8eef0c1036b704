Partitions routed
=================

Both partitions are taken from their clock trees through global route (with
repair at both corners), detailed route, filler cells and the final report,
and streamed to GDS. They were routed first on the netlists of the original
RTL and again after the RTL change that clears the round-robin pointers at a
commit and lets field commands finish through a reset. The figures below are
those of the second routing. Global route left no overflow in either, and
detailed routing ended with no violation and no antenna fault:

.. code-block:: text

   field_search: Total           979388        117159           11.96%             0 /  0 /  0
   xp_cache:     Total          2160384        425899           19.71%             0 /  0 /  0
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

Pictures: ``build/field_search/final/field_search.png`` and
``build/xp_cache/final/xp_cache.png``.

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - field_search
     - xp_cache
   * - Die (um)
     - 111.888 x 99.36
     - 101.952 x 220.32
   * - Placed cells (with hold buffers)
     - 3,987
     - 25,010
   * - Hold buffers (tree + global route)
     - 495 + 166
     - 363 + 227
   * - Cell area (um2)
     - 641.3
     - 3893.0
   * - Setup WNS at global route, SS (ps)
     - 20.1
     - 67.5
   * - Setup WNS, SS (ps)
     - 21.4
     - 74.4
   * - Hold WNS, FF (ps)
     - 8.5
     - 6.3
   * - Router violations
     - 0
     - 0
   * - Time on 7 threads, clock tree to GDS
     - 27 s
     - 60 s

The routed figures are from the flow's final report, in which each corner
reads the extracted parasitics. No ECO was needed on either routed database.
On the first netlists the routed figures were 30.7 and 9.4 ps (field) and
51.5 and 9.6 ps (cache, at density 0.55).

Views for the top
-----------------

``make views-<level>`` writes ``build/<level>/views/<level>.lef`` and the
Liberty views ``<level>_ss.lib``, ``<level>_tt.lib`` and ``<level>_ff.lib``,
each from a session with only its corner's libraries loaded, and from the
constraints without ``set_driving_cell``. They were first written from the
clock tree databases, so that the top could start, and then again from each
routed database (about 20 s for both levels). The first row of the
clock-to-output rise table of ``class_data[0]`` (ps) shows that each view
has its own corner's delays:

.. code-block:: text

   ss 206.21,214.28,237.22,326.98,446.45
   tt 149.71,155.01,170.13,228.92,307.13
   ff 117.31,121.24,132.06,173.67,229.07

A build of both levels from a clean copy of the sources reproduced the same
DEF and the same final report in 2 min 21 s on 4 threads.

Not checked
-----------

The SRAM views are typical only, so every path through an SRAM is an
estimate. The views' arcs were not compared with flat timing of the top.
