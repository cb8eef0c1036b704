Top level
=========

The top level ``acl_classifier`` holds the header pipeline, the protocol
table, the slot buffer and miss store, the fallback engine with the three rule
memories, and the result and resolution output stages. It also instantiates
the register block, the sensor controller, the sensor and the two partitions.
The behaviour at the ports is specified in *Interface of the ACL classifier*.
This chapter describes how the top implements it.

Instances
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_reset``
     - ``acl_reset_tree``
     - Registered copies of ``rst_n`` and the result enable
   * - ``u_header``
     - ``acl_header_stage``
     - Header register at the west edge, slot counter, overrun pulse
   * - ``u_proto_table``
     - ``acl_proto_table``
     - Protocol classes, 2 banks of 256 x 3 bits in flops
   * - ``u_field_src_addr``, ``u_field_dst_addr``, ``u_field_src_port``, ``u_field_dst_port``
     - ``field_search``
     - Field searches
   * - ``u_delay``
     - ``acl_lookup_delay``
     - Lookup fields from the header register to the cache port
   * - ``u_xp_cache``
     - ``xp_cache``
     - Cross-product cache
   * - ``u_slot_buffer``
     - ``acl_slot_buffer``
     - 8 tuples of lookups in flight
   * - ``u_miss_store``
     - ``acl_miss_store``
     - 16 tuples of allocated misses and the miss queue
   * - ``u_engine``
     - ``fallback_engine``
     - Rule scan, with ``u_rule_addr``, ``u_rule_port`` (``sram_256x128``) and ``u_rule_proto`` (``sram_256x32``)
   * - ``u_result``
     - ``acl_result_stage``
     - Result register and output registers
   * - ``u_control``
     - ``acl_control``
     - AXI4-Lite slave and registers
   * - ``u_sensor_ctrl``
     - ``sensor_ctrl``
     - Sensor clock, sequencer and alarm
   * - ``u_sensor``
     - ``droop_temp_sensor``
     - Sensor macro

Pipeline
--------

Cycle numbers count from the cycle in which ``hdr_valid`` is high at the port
(cycle 0). A register that is written at the end of cycle n drives its output
in cycle n+1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top logic
   * - 0
     - Header register takes the header, bank, live, alloc, commit marker and slot
   * - 1
     - Keys at the four field ports; slot buffer write; protocol table row select
   * - 2
     - Protocol table entry select
   * - 3 to 7
     - Delay line
   * - 8
     - Lookup at the cache port (classes straight from the field ports)
   * - 13
     - Result, resolution and miss report at the cache port; result register and miss register
   * - 14
     - Output registers; miss store write and queue push
   * - 15
     - ``res_valid`` or ``mres_valid`` at the port

The header register drives the field key ports directly. Addresses are used as
they are, and ports are zero-extended to 32 bits. ``key_valid`` is the header
register's valid, and ``key_bank`` its bank.

The bank, live and alloc flags and the commit marker are registered in every
cycle, whether or not a header is accepted, so a commit without a header still
carries the new active bank to the cache. Because the register block presents
the new bank in the cycle of ``commit_now``, a header accepted in that cycle
uses the new bank. The header register also emits ``overrun`` one cycle after
a header is dropped for breaking the stream contract.

The delay line carries valid, commit marker, bank, live, alloc, handle and slot
for seven cycles, and the protocol class for five, so that they meet the four
classes at the cache port in cycle 8. The cache key is {source address class,
destination address class, source port class, destination port class,
protocol class}.

The protocol table read takes two cycles. Cycle 1 selects the 16 entries of
{bank, protocol[7:4]} into a row register, and cycle 2 selects the entry with
protocol[3:0], because a single 512-way select does not fit in the cycle
after the west-edge header register. The table has no reset, and the register block
writes only the shadow bank.

The result register and the output registers carry the cache's results and
resolutions without change. No logic lies between them.

Slot buffer and miss store
--------------------------

The slot counter advances on every accepted header, so the 8 slots are used in
turn. The header register's tuple (104 bits, source address to protocol) is
written into its slot at the end of cycle 1. A slot is written again at the
earliest 8 accepted headers later, which is 16 cycles later, while the miss
report that reads it arrives in cycle 13.

When the cache allocates a miss (``miss_valid`` with ``miss_id`` and
``miss_slot``), the miss register takes the report at the end of cycle 13. In
cycle 14 the slot's tuple is written into entry ``miss_id`` of the 16-entry
miss store, and the ID is pushed into the 16-entry miss queue. The queue
cannot overflow, because at most 16 IDs are pending and each at most once.

Each slot, each miss store entry and the engine's tuple register is written
through a separate clock gate instead of a per-bit enable.

Fallback engine
---------------

The engine takes IDs from the queue in order and scans the rules for each. A
scan is timed as follows, where cycle t is the one in which the engine pops
the ID and r is the matching rule.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Engine
   * - t
     - Pop the ID
   * - t+1
     - Read the tuple from the miss store
   * - t+2+i
     - Read rule i (address register to the three memories)
   * - t+3+i
     - Compare rule i with the tuple, result registered
   * - t+4+r
     - Stop decision, fill registers written
   * - t+5+r
     - ``fill_valid`` high, held until the cycle with ``fill_ready``

A match on rule 0 therefore raises ``fill_valid`` 5 cycles after the pop, and
a scan that ends on rule 255 takes 260 cycles. The two rules read after the
matching one are ignored. Rule 255 is taken as a match whatever it holds, and
its stored action is reported. The next ID is popped in the cycle after the
cache takes the fill.

The memory outputs are used only in the compare cycle. The compare result is
registered before the stop decision, because the memory clock-to-output
(about 240 ps on the typical view with the 10% derate) leaves too little of
the 840 ps cycle for the eight range compares, the decision and its fan-out
together. The memory outputs themselves are not registered.

A rule matches when its valid bit is set, the source and destination
addresses and ports lie within their bounds, and the protocol matches under
the mask. The rule words are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits 127:96
     - Bits 95:64
     - Bits 63:32
     - Bits 31:0
   * - ``u_rule_addr``
     - destination high
     - destination low
     - source high
     - source low
   * - ``u_rule_port``
     - destination port high
     - destination port low
     - source port high
     - source port low
   * - ``u_rule_proto``
     -
     -
     -
     - ``RULE_DATA8`` (bit 24 valid, 23:16 action, 15:8 mask, 7:0 value)

``rule_wr_valid`` writes all three memories at ``rule_wr_index`` in one cycle,
with ``RULE_DATA0`` to ``RULE_DATA3`` into ``u_rule_addr``, ``RULE_DATA4`` to
``RULE_DATA7`` into ``u_rule_port`` and ``RULE_DATA8`` into ``u_rule_proto``.
The register block issues a write only while ``engine_idle`` is high.
``engine_idle`` is high when the miss register and the queue are empty, no
scan is in progress and no fill is waiting.

Resets
------

Stage j of the top pipeline takes a reset that is at most j registers deep,
so a header in the first cycle after ``rst_n`` rises meets no register that is
still in reset. The partitions, the register block and the sensor controller
take the raw ``rst_n`` and register it themselves. Data registers and tables
have no reset.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset
   * - Header valid, commit marker, slot counter, overrun
     - ``rst_n``
   * - Delay line valid and commit marker
     - ``rst_n`` registered once (band copy)
   * - Miss register, miss queue, engine state and ``fill_valid``
     - ``rst_n`` registered once (east column copy)
   * - Result register valids
     - Result enable
   * - ``res_valid``, ``mres_valid``
     - ``rst_n``

The register block registers ``rst_n`` once, so in the first cycle after
``rst_n`` falls its outputs still hold their old values. The header register
therefore masks bank, live, alloc and the commit marker with the once-registered
reset. A header accepted in the first cycle after a one-cycle reset is then
reported as a miss without ID, as the specification requires.

The result enable is low while ``rst_n`` is low and for the first 13 cycles
after it rises, which is the earliest that a result of a new header can reach
the cache port. Results, resolutions and miss reports that the cache presents
before then belong to lookups from before the reset and are dropped, whatever
depth the cache resets its own stages at. The output registers take the raw
``rst_n``, so ``res_valid`` and ``mres_valid`` are low from the cycle after
``rst_n`` is first low.

The two copies of the once-registered reset are separate registers for the
band and the east column, and synthesis must keep them apart.

Scan
----

Top chains 0 and 1 are tied low until the chains are stitched. Chain 2+k runs
through field instance k (source address, destination address, source port,
destination port), its chain 0 first and then its chain 1. Chain 6 runs through
cache chains 0 and 1, and chain 7 through cache chains 2 and 3. Every top
clock gate passes the clock when ``scan_en`` is high.

Size
----

The counts below come from a synthesis of the whole design with the slow LVT
libraries and the typical SRAM views, with the hierarchy kept and registers
kept by name, before scan insertion, clock tree and repair. They are
estimates.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``acl_proto_table``
     - 5,408
   * - ``acl_miss_store``
     - 3,041 and 16 clock gates
   * - ``acl_slot_buffer``
     - 1,377 and 8 clock gates
   * - ``fallback_engine`` with ``fallback_engine_match``
     - 758 and 1 clock gate
   * - ``acl_lookup_delay``
     - 369
   * - ``acl_header_stage``
     - 272
   * - ``acl_result_stage``
     - 239
   * - ``acl_reset_tree`` and top glue
     - 36
   * - Total of the modules above
     - 11,525
   * - ``acl_control``
     - 3,197
   * - ``sensor_ctrl``
     - 356

With the register block and the sensor controller the top holds about 15,100
cells and the three rule memories.
