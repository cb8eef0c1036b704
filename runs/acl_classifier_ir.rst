Top-level IR drop at the bumps
==============================

The top's supplies were first judged with feed points at the bump sites of
the integration notes: 22 ``VDD`` and 22 ``VSS`` sites on the 40 um
checkerboard and the ``VDD_SNS`` site over the sensor, each as three points
along every strap of its own net under the 16 um pad. With M8 and M9 at a
10.8 um pitch (one 1.6 um strap of each net in every pitch), both core
rails missed the top's 2% share:

.. code-block:: text

   fail drop/VDD: 2.1244 % (at most 2), 14.9 mV at u_field_src_addr_clock_tap (200.07, 106.11)
   fail drop/VSS: 2.1964 % (at most 2), 15.4 mV at u_sensor (205.992, 116.92)
   figures: power_mw=123.07

The worst points lie in the band beside the sensor, where the core grid of
M6 to M9 is cut back around the sensor's own grid, and where the nearest
bumps of each rail stand 40 um (``VSS``) and 56.6 um (``VDD``) away. The four
field partitions, each drawing 24 mW through its M6 pins, read 13.0 to
13.9 mV. The map showed the drop spread evenly over each 40 um cell of the
bump grid, so the loss is in spreading along M8 and M9 between bumps rather
than in the vias down to the partitions. That run also counted the cache
with no power of its own (its sign-off run had not finished), so it
understates the drop.

Fix
---

M8 and M9 were given half the pitch (5.4 um, straps 1.6 um wide and 1.1 um
apart), which doubles the metal of each rail on both layers and puts two or
three straps of each net under every pad. The width stays below the deck's
2 um limit on these layers and the spacing above its 1 um rule for long
edges. Nothing else in the grid changed. With the cache's own 76.77 mW now
counted, on the same layout:

.. code-block:: text

   drop/VDD pass 1.4499 % (at most 2), 10.1 mV at u_xp_cache (335.664, 121.317)
   drop/VDD_SNS pass 0.078286 % (at most 2), 0.548 mV at u_sensor (205.992, 116.92)
   drop/VSS pass 1.356 % (at most 2), 9.49 mV at u_xp_cache (335.664, 120.933)
   figures: power_mw=199.81

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - Power counted (mW)
     - VDD drop
     - VSS drop
     - VDD_SNS drop
     - Worst place
   * - 10.8 um
     - 123.1 (cache not counted)
     - 2.12%
     - 2.20%
     - not reported
     - band beside the sensor
   * - 5.4 um
     - 199.8
     - 1.45%
     - 1.36%
     - 0.08%
     - over the cache

The worst point moved to the cache, the largest single load (77 mW of the
200 mW). The routed top reached 5.1 ps of setup slack and 7.6 ps of hold slack
in the flow's final report with the denser grid, against 13.3 ps and 2.0 ps
before, with no router violation.

Not checked
-----------

Both runs count each partition with the power of its own sign-off run,
taken on the partitions' earlier RTL. After the partitions were rebuilt on
the current RTL, the top's runs fell back to Liberty's figures for them
(26 mW in all), which says nothing about the drop, so the figures above are
the ones that stand until the partitions' runs are repeated. The SRAMs count
at 2.5 mW each on top of their typical-only Liberty, so every figure here is
an estimate. Current density is not judged, since ASAP7's LEF gives no
limits.
