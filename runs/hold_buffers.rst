Hold buffers by class
=====================

The routed top carries 5,798 hold buffers among its placed cells, field_search
661 and xp_cache 590. Each buffer was classified by the worst hold path
through it, on the routed database with the flow's own constraints (scan
enable free, so shift paths count), at FF and again at SS
(``make hold-classes``, ``HOLD_CORNER=slow``). Launch and capture are the mean
clock arrivals at the two ends of the classified paths, skew is capture minus
launch, and slack is the least hold slack left on any of them. The figures
before come from the routed databases of a make signoff at 3ea1dbe, in which
both partitions passed their sign-off; those after come from the recorded run
at 1cd0d07, in which all three levels passed.

Top before the change, at FF
----------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Launch (ps)
     - Capture (ps)
     - Skew (ps)
     - Least slack (ps)
   * - Shift path (register to scan input)
     - 3,415
     - 2,443
     - 185.9
     - 216.1
     - 30.2
     - 11.5
   * - AXI register to core register
     - 1,358
     - 348
     - 189.6
     - 218.6
     - 29.0
     - 61.0
   * - Input port to register
     - 386
     - 132
     - 183.8
     - 218.1
     - 34.3
     - 10.6
   * - Partition pin to register
     - 259
     - 71
     - 107.1 (partition clock pin)
     - 218.9
     - 111.8
     - 52.4
   * - Register to SRAM
     - 134
     - 3
     - 190.3
     - 181.9
     - -8.3
     - 18.9
   * - Sensor domain and core domain, both ways, shift and capture
     - 174
     - 69
     - 188 to 192
     - 219 to 222
     - 27 to 32
     - 12.6
   * - Core register to core register
     - 66
     - 58
     - 189.3
     - 217.6
     - 28.3
     - 15.6
   * - Other (input port to scan input, to partition pin)
     - 6
     - 3
     -
     -
     -
     - 18.3

The core registers' clock arrives at 216.1 ps on average at FF (122.4 to
227.2), the AXI registers' at 214.7 ps (211.4 to 216.4), after three delay
buffers at the AXI port.

Partitions before the change, at FF
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Buffers
     - Skew (ps)
     - Least slack (ps)
   * - field_search
     - Register to SRAM
     - 393
     - -2.6
     - 9.6
   * - field_search
     - Shift path
     - 166
     - 14.5
     - 14.6
   * - field_search
     - Input port to register (scan inputs included)
     - 102
     - 15.0
     - 8.6
   * - xp_cache
     - Shift path
     - 339
     - 19.6
     - 18.4
   * - xp_cache
     - Input port to register (scan inputs included)
     - 228
     - 16.7
     - 6.7
   * - xp_cache
     - Register to SRAM
     - 15
     - -5.2
     - 28.6
   * - xp_cache
     - Register to register
     - 8
     - 20.8
     - 23.9

Causes
------

Shift paths were the largest class at every level. Chains are stitched by
location after global placement, before the tree exists, so one shift step in
two at the top runs between flops on different clock leaves. Their clock paths
part early in a tree of about 216 ps at FF, and the 5% early and late derates
on the unshared part, with the 8 ps hold uncertainty, outgrow the clock to
output delay of a direct QN to SI connection. This class comes from the clock
structure and the stitching order.

The AXI to core crossing has no common clock path at all, since the two clocks
enter at their own ports. The trees are aligned to within 2 ps in the mean, but
the derates apply to both whole insertions, about 20 ps at FF and 35 ps at SS.
The routed paths of this class keep at least 61 ps of hold slack at FF and
136 ps at SS, so most of these buffers are surplus. The global-route repair
placed 2,915 hold buffers on 308 endpoints, and its worst endpoint stayed at
+4.2 ps for sixteen rounds while buffers were added elsewhere::

    [INFO RSZ-0046] Found 308 endpoints with hold violations.
          8 |       0 |    1072 | ... |   4.219 |   0.000 | u_miss_store.queue\[4\]\[3\]$_DFFE_PP_/SI
          23 |      1 |    2897 | ... |   4.219 |   0.000 | u_miss_store.queue\[4\]\[3\]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 2915 hold buffers.

Input ports follow from the constraints as they stand. Their least delay is 0
at the registers' mean clock arrival, while the receiving registers lie 15 to
34 ps later than the mean at FF, by their place in the tree and the late
derate, and the hold uncertainty adds 8 ps.

Register to SRAM paths follow from the SRAM views, which ask for 50 ps of hold
on every input at every corner, while the SRAM clock already arrives 3 to 8 ps
ahead of the launching registers.

Partition pins to top registers follow from the views and the taps. The tap
places each partition's clock pin so that its registers sit level with the
top's (107 ps at the pin plus the view's insertion), and the early derate on
the view's clock to output arc and on the top's path to the pin leaves the
late capture about 30 ps ahead.

Chains reordered by clock leaf
------------------------------

After the tree, and ahead of hold repair, each chain is traced from its scan
input port and reordered so that the flops of one leaf follow each other
(``flow/common/scan_reorder.tcl``). Leaves are taken by nearest centre and
flops by nearest neighbour, and the stitched last flop stays last beside the
scan output. A first trial that took leaves in the order the chain first
reached them (09a31b2, backed out in 52249bb) cut the partitions' buffers as
well, but put long shift wires on functional nets (setup at global route
20.1 to 11.8 ps and 67.5 to 28.7 ps) and could not trace the top's chains
through the buffers that repair had left on them.

The kept version, judged at global route and then through the recorded run:

.. list-table::
   :header-rows: 1

   * - Level
     - Shift steps between leaves
     - Hold buffers, routed
     - Shift path buffers
     - Setup WNS, global route
     - Sign-off setup and hold (SS, FF)
   * - field_search, before
     - 642
     - 661
     - 166
     - 20.1 ps
     - +24.7 ps, +7.9 ps
   * - field_search, after
     - 58
     - 527
     - 18
     - 20.5 ps
     - +22.9 ps, +7.8 ps
   * - xp_cache, before
     - 3,292
     - 590
     - 339
     - 67.5 ps
     - +75.2 ps, +6.1 ps
   * - xp_cache, after
     - 327
     - 291
     - 43
     - 68.5 ps
     - +72.3 ps, +10.5 ps
   * - acl_classifier, before
     - 3,980
     - 5,798
     - 3,478
     - 26.1 ps
     - +16.5 ps, +8.9 ps
   * - acl_classifier, after
     - 390
     - 2,739
     - 286
     - 34.2 ps
     - see *Release sign-off*

The top's classes after the change, at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Skew (ps)
     - Least slack (ps)
   * - AXI register to core register
     - 1,143
     - 339
     - 17.0
     - 51.8
   * - Input port to register
     - 430
     - 126
     - 35.0
     - 13.0
   * - Register to SRAM
     - 376
     - 3
     - -0.4
     - 21.9
   * - Shift path
     - 286
     - 209
     - 31.0
     - 14.6
   * - Partition pin to register
     - 261
     - 70
     - 115.0 (to the partition clock pin)
     - 38.4
   * - Core register to core register
     - 129
     - 99
     - 28.7
     - 21.2
   * - Sensor and core domains
     - 113
     - 45
     - 20 to 27
     - 25.1
   * - Other
     - 1
     - 1
     - 36.7
     - 26.8

Register to SRAM rose from 134 to 376 at the top, on the same three SRAMs,
whose 50 ps library hold time sets the class.

Next
----

* Repair hold once, after the routed parasitics, or stop the global-route
  repair when its worst endpoint no longer moves. This would remove most of
  the AXI crossing's surplus buffers, which keep 52 ps of hold slack at FF and
  112 ps at SS.
* The input port, SRAM and partition pin classes need no change in the clock
  structure: they follow from the budgets' least delay of 0, the SRAM views'
  50 ps hold and the derates.
