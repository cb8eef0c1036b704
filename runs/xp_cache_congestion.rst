xp_cache congestion at global route
===================================

On the shortened floorplan the first global route of the cache ended with
105 gcell edges over their adjusted capacity. The router stopped after 21
rounds because every such edge still had free tracks, but 4.2% of the die
was above what detailed routing can fill:

.. code-block:: text

   Total          2160671        454130           21.02%             3 /  2 / 105
   [INFO GRT-9011] Tightest area (36.5, 80.9) (38.8, 83.2) um: 114% of what detailed routing can fill; 4.2% of the die is above 100%.

Every overflowing edge lay in spine A between x = 20 and 50 um and y = 60
and 110 um, where the placer had packed the tag compares, the way buses of
the west and middle columns and the lookup inputs around the gap. Raising
the router's round limit to 100 changed nothing, since it stops on its own.
The placement density sets how tightly that region is packed, and the
stock 0.60 was tried against lower values:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Overflow (edges)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Cell area (um2)
   * - 0.60
     - 105
     - 60.6
     - 10.3
     - 3853.6
   * - 0.45
     - 53
     - 62.6
     - 10.0
     - 3933.8
   * - 0.50
     - 25
     - 47.9
     - 10.1
     - 3922.4
   * - 0.50, one site of padding
     - 28
     - 30.0
     - 10.5
     - 3879.9
   * - 0.55
     - 0
     - 42.9
     - 10.6
     - 3907.3

Density 0.55 routed with no overflow and the tightest area at 102%. The
trend is not monotonic, so each value is one draw of the placer. Detailed
routing of the 0.55 placement finished with no violation.

After the RTL change
--------------------

The next netlist (round-robin pointers cleared at a commit) left 4 edges
over capacity at 0.55, now on M3 in front of the middle column's upper ways:

.. code-block:: text

   Total          2160590        417466           19.32%             0 /  1 /  4
   [INFO GRT-9011] Tightest area (46.7, 152.8) (49.0, 155.0) um: 110% of what detailed routing can fill; 0.3% of the die is above 100%.

This time density 0.50 was placed from three seeds of the placer
(``-random_seed``), to find a setting that does not hang on a single draw.
The routing target was tried with seeds 1 and 2, the others with seed 1:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow (edges) by seed
     - Setup WNS, SS (ps)
     - Tightest area
   * - Density 0.50
     - 0, 0, 0
     - 67.5, 45.0, 54.5
     - 106%, 103%, 99%
   * - Density 0.55
     - 4
     - 31.6
     - 110%
   * - Density 0.55, row halo 4.32 um in x
     - 0
     - 40.3
     - 114%
   * - Density 0.60, row halo 4.32 um in x
     - 3
     - 52.6
     - 113%
   * - Routing target 0.9 (density 0.55 or 0.60)
     - 0, 7
     - 47.0, 60.1
     - 108%, 111%

The cache now places at density 0.50. Its routed database has no overflow at
global route and no router violation, with 74.4 ps of setup at SS and 6.3 ps
of hold at FF in the flow's final report. The wider row halo needed the SRAM
grid's halo to follow the row halo in x and y separately, which
``flow/common/pdn.tcl`` now does.

Not checked
-----------

Only the placer's seed was varied. A larger change of the netlist can move
the congestion again, so the overflow at global route is the figure to watch
on every rebuild.
