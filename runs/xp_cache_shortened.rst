xp_cache shortened to 220.32 um
===============================

The full-height cache cut the east strip of the top off from the clock,
reset and scan nets, so the cache now leaves the top a 10.8 um channel along
its south edge. The die is 220.32 um high (core 216.00 um within 2.16 um
margins) and keeps 52% starting utilization, so it grew wider, from 98.0 um
to 101.952 um. The floorplan now gives die and core as boxes, since the
utilization and aspect ratio had rounded the old die to 228.959 um, 1 nm off
the 2.16 um grid. The field partition is rebuilt with the same script and is
now 111.888 x 99.36 um.

Picture: ``build/xp_cache/placed.png``.

First try
---------

The eleven ways stand in three columns of four, four and three. The third
column filled its two lower slots and the lower of its upper slots, which left
its free slot at the top. The pin script puts the east pins on the longest
stretch of the edge that no nearby macro covers, and at the new height the
40.4 um above the upper stack beat the 40.1 um gap at mid height:

.. code-block:: text

   [INFO FLW-0910] u_way\[10\].u_ram at (69.984 131.760) MY
   [INFO FLW-0922] 59 pins on edge E, every 0.68 um.

The results would then have left at the north-east corner, away from the
result logic at mid height.

Fix
---

A column with fewer ways now leaves its free slot next to the gap. Way 10
stands at the top of the third column, and the east pins spread over the gap
and the free slot:

.. code-block:: text

   [INFO FLW-0910] u_way\[10\].u_ram at (69.984 174.960) MY
   [INFO FLW-0922] 59 pins on edge E, every 1.41 um.
   utilization: 51.9% at the floorplan (target 52%), 54.6% placed
   0 faults

Every way faces a spine with its pin edge: the west column (pins east) and
the middle column (pins west) face spine A, about 30 um wide, and the third
column (pins east) faces spine B along the east edge, 13.1 um wide. The
middle and third columns stand back to back, 0.128 um apart, so no pin edge
meets another macro.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Die (um)
     - East pins
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Before the change
     - 98.008 x 228.959
     - mid height
     - 70.1
     - 6.0
   * - First try
     - 101.952 x 220.32
     - north-east corner
     - 68.5
     - 7.5
   * - Fix
     - 101.952 x 220.32
     - mid height
     - 62.0
     - 6.5

These figures are from the clock tree stage at the slow corner for setup and
the fast corner for hold, before the hold margin of 10 ps was set.
