Interface of the ACL classifier
===============================

The classifier accepts one IPv4 5-tuple header every two cycles of ``clk`` and
returns, for every accepted header, one result on the east edge exactly 15
cycles later. A result names the first rule that matches the header and its
action (a hit), or reports a miss. A miss that received a miss ID is followed
by a resolution on the miss-resolution stream once the fallback engine has
scanned the rule table.

This document gives everything that is observable at the ports and registers
of the top (``acl_classifier``) and of its two partitions (``field_search`` and
``xp_cache``). Cycle numbers count from the cycle in which ``hdr_valid`` is high
at the port (cycle 0). A signal "in cycle n" is the value that is stable during
cycle n and sampled at the rising edge that ends it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 840 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1,680 ps, rising edges aligned with every other rising edge of ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - Synchronous AXI reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chains (see `Scan chains`_)
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - Header valid
   * - ``hdr_data``
     - in
     - 120
     - ``clk``
     - Header, see `Header format`_
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result valid
   * - ``res_data``
     - out
     - 37
     - ``clk``
     - Result, see `Result format`_
   * - ``mres_valid``
     - out
     - 1
     - ``clk``
     - Miss resolution valid
   * - ``mres_data``
     - out
     - 20
     - ``clk``
     - Miss resolution, see `Resolution format`_
   * - ``alarm``
     - out
     - 2
     - ``clk``
     - Bit 0 supply droop, bit 1 over-temperature
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in/out
     -
     - ``s_axi_aclk``
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``*prot``

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Header format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``hdr_data``
     - Field
   * - 119:88
     - Source address
   * - 87:56
     - Destination address
   * - 55:40
     - Source port
   * - 39:24
     - Destination port
   * - 23:16
     - Protocol
   * - 15:0
     - Handle, returned unchanged with the result

Result format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
     - Hit
     - Miss with ID
     - Miss without ID
   * - 36:21
     - Handle
     - handle
     - handle
     - handle
   * - 20
     - Hit
     - 1
     - 0
     - 0
   * - 19:12
     - Rule
     - matching rule
     - 0
     - 0
   * - 11:4
     - Action
     - rule's action
     - 1
     - 0
   * - 3:0
     - Miss ID
     - 0
     - miss ID
     - 0

Resolution format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``mres_data``
     - Field
   * - 19:16
     - Miss ID
   * - 15:8
     - Rule (first match for the header that allocated the ID)
   * - 7:0
     - Action of that rule

Header stream
-------------

A header is accepted in cycle n when ``hdr_valid`` is high in cycle n, the core
is out of reset (``rst_n`` high in cycle n), and no header was accepted in
cycle n-1. A header with ``hdr_valid`` high in the cycle right after an
accepted one breaks the stream contract: it is dropped, counted in
``OVERRUN``, and gets no result. So a valid in every cycle gives an accepted
header in every other cycle.

Every accepted header gets exactly one result, with ``res_valid`` high in
cycle n+15. Results leave in the order of their headers. There is no
back-pressure on either output stream.

Each accepted header carries the table bank that was active in the cycle of
its acceptance, and the two flags below. Every table that the lookup reads
(field trees, class words, protocol classes) is read from that bank.

.. list-table::
   :header-rows: 1

   * - Flag
     - Value at acceptance
     - Effect in the cache
   * - live
     - 1 once a commit has executed since the last core reset
     - 0: the result is a miss without ID, with no hit, merge or allocation
   * - alloc
     - live, and ``rules_dirty`` is 0
     - 0: the lookup may hit or merge but never allocates a pending entry

Lookup outcome
--------------

The cache key of a header is {source address class, destination address
class, source port class, destination port class, protocol class} (8, 8, 8, 8
and 3 bits). A lookup is resolved in this order:

1. If live is 0, the result is a miss without ID.
2. If a valid way of the key's set holds the key, the result is a hit with the
   way's rule and action.
3. If a pending entry holds the key and was allocated with the lookup's own
   bank, the lookup merges onto it. If the entry has been resolved, the result is a hit with the
   entry's rule and action. Otherwise the result is a miss with the entry's ID.
4. If alloc is 1 and a pending entry is free, the lowest-numbered free entry is
   allocated, and the result is a miss with its ID. The miss is queued for the
   fallback engine.
5. Otherwise the result is a miss without ID.

The rule and action reported on a hit are always the first match of some
header with the same key and bank, scanned against the rule table of the same
commit period. Software must keep the class tables consistent with the rule
table, as described in `Table update`_.

Miss IDs and resolutions
~~~~~~~~~~~~~~~~~~~~~~~~~

The fallback engine takes allocated misses in the order of allocation. For each
it scans rules 0 to 255, one per cycle, with the 5-tuple of the header that
allocated the entry, and stops at the first match. Rule 255 matches every
header. The entry is then resolved, and ``mres_valid`` is high for one cycle
with the ID, rule and action.

The following hold for every miss ID e, and the bench checks each of them:

* Every result that carries ID e leaves before ``mres`` of e.
* After ``mres`` of e, no result carries ID e until e is allocated again. A
  header with the same key is then reported as a hit.
* Each allocation of e is followed by exactly one ``mres`` of e, unless the core
  is reset first.
* Between an allocation and its resolution, e is never allocated again.

After the resolution the entry's rule and action are written into a way of
the set (the fill). Each entry keeps the bank of the lookup that allocated it.
When that bank differs from the bank of the latest commit to reach the cache,
the fill is dropped and only the resolution is reported. A commit that clears
the valid bits in the cycle of a fill wins, and the fill is lost with the rest
of the cache. A commit also returns every round-robin pointer to way 0. The entry is freed once the fill has been written and every lookup
that read the set before the write has completed.

Each set has 11 ways (0 to 10), and a set never holds the same key twice. When
the set has an invalid way, the fill takes the lowest-numbered invalid way;
otherwise it replaces the way named by the set's round-robin pointer, which
then advances from way 10 back to way 0.

Table update
------------

Software writes the shadow bank of every table, then commits. Writes never
touch the active bank, whatever bank bit the command holds.

1. Field trees and class words are written with ``FIELD_DATA`` and
   ``FIELD_CMD`` (see `Field table commands`_).
2. Protocol classes are written with ``PROTO_CMD``.
3. Rules are written with ``RULE_DATA0`` to ``RULE_DATA8`` and ``RULE_CMD``.
   The rule table has one bank. The write takes ``RULE_DATA0`` to
   ``RULE_DATA8`` as they are when ``RULE_CMD`` is performed, and later
   writes to them do not change it. A rule write request sets
   ``rules_dirty``, and only a commit that executes while no rule write waits
   clears it. A header accepted in the cycle of the request, or later, does
   not allocate. When the request sets ``rules_dirty``, the rule write itself
   waits at least 20 cycles after the request, so that every header accepted
   before it has passed the cache, and then until every pending entry has
   been freed and the engine is idle. An entry allocated before the request
   is therefore scanned against the old rules. A later request, made while
   ``rules_dirty`` is still set, waits only until every pending entry is free
   and the engine is idle, because no header accepted after the first request
   allocates. ``STATUS.rule_busy`` is high while a write waits.
4. ``COMMIT`` flips the active bank for every header accepted from the cycle in
   which the commit executes. The commit passes down the pipeline between the
   lookups around it. When it reaches the cache, the cache clears every valid
   bit and advances its generation, so older pending entries no longer merge
   and their fills are dropped.

A commit executes no earlier than 17 cycles after the cycle in which the
previous commit executed (so that the previous one has passed the cache's
cycle 11), and only when no pending entry of an older generation remains.
``STATUS.commit_busy`` is high until both hold, and a ``COMMIT`` performed
while it is high completes with SLVERR and has no effect. A ``COMMIT`` whose
handshake comes 16 cycles after that of the previous one is therefore refused.
Software retries after ``STATUS.commit_busy`` falls. This keeps the one-bit
generation unambiguous.

A field or protocol command that reaches the core within 16 cycles after a
commit is held until those 16 cycles have passed, because lookups accepted
before the commit still read the bank that has just become the shadow bank.
The command is delayed, not refused. A commit that executes while a rule write
waits leaves ``rules_dirty`` set, so allocation stays stopped until a commit
after the write.

Until the first commit after a core reset, every header is reported as a miss
without ID, and the cache makes no fill.

AXI4-Lite register map
----------------------

Registers are 32 bits wide and word-aligned. Bits that a register does not
name are ignored when written and read 0 (bits 31:8 of ``RULE_CMD``, for
example). The exception is bits 31:25 of ``RULE_DATA8``, which are kept and
read back as written but take no part in a match. A write with
``s_axi_wstrb`` other than ``4'hf`` completes with SLVERR and has no effect.
An access to an address that is not listed completes with SLVERR, and a read
returns 0. A read of a write-only register returns 0 with OKAY, also while the
core reset flag is set, because the AXI side answers it without a core
request. A write to a read-only register completes with SLVERR.

Registers marked "core" are held in the ``clk`` domain, and an access to them
goes through the core request handshake (see `Crossings between clk and
s_axi_aclk`_). Registers marked "AXI" are held in the ``s_axi_aclk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - AXI
     - 0xAC1C0002
     - Block identifier, with the revision in bits 15:0. 0xAC1C0001 before
       release 1.4
   * - 0x0004
     - ``STATUS``
     - RO
     - core
     - 0
     - See `STATUS fields`_
   * - 0x0008
     - ``COMMIT``
     - WO
     - core
     -
     - Any write requests a commit
   * - 0x000C
     - ``OVERRUN``
     - RO
     - core
     - 0
     - Headers dropped for breaking the stream contract, wrapping at 2^32
   * - 0x0020
     - ``FIELD_DATA``
     - RW
     - AXI
     - 0
     - Data for the next field table command
   * - 0x0024
     - ``FIELD_CMD``
     - WO
     - core
     -
     - Field table command, see `Field table commands`_
   * - 0x0030
     - ``PROTO_CMD``
     - WO
     - core
     -
     - Bits 7:0 protocol, bits 10:8 its class, written into the shadow bank
   * - 0x0040 to 0x0060
     - ``RULE_DATA0`` to ``RULE_DATA8``
     - RW
     - AXI
     - 0
     - Rule staging words, see `Rule format`_
   * - 0x0064
     - ``RULE_CMD``
     - WO
     - core
     -
     - Bits 7:0 rule index. SLVERR, with no effect, while ``STATUS.rule_busy`` is high
   * - 0x0070 to 0x007C
     - ``SENSOR_CODE0`` to ``SENSOR_CODE3``
     - RO
     - core
     - 0
     - Bit 16 a code has arrived since reset, bits 9:0 the last code of channel 0 to 3
   * - 0x0080
     - ``DROOP_THRESHOLD``
     - RW
     - core
     - 0
     - Bits 9:0. Threshold of ``alarm[0]``, see `Alarm`_
   * - 0x0084
     - ``TEMP_THRESHOLD``
     - RW
     - core
     - 0x3FF
     - Bits 9:0. Threshold of ``alarm[1]``, see `Alarm`_

STATUS fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``active_bank``
     - RO
     - 0
     - Bank used by headers accepted now
   * - 1
     - ``live``
     - RO
     - 0
     - A commit has executed since the last core reset
   * - 2
     - ``commit_busy``
     - RO
     - 0
     - A commit would complete with SLVERR now
   * - 3
     - ``rule_busy``
     - RO
     - 0
     - A rule write is waiting
   * - 4
     - ``rules_dirty``
     - RO
     - 0
     - A rule write has been requested since the last commit
   * - 5
     - ``droop_alarm``
     - RO
     - 0
     - ``alarm[0]``, from release 1.4
   * - 6
     - ``temp_alarm``
     - RO
     - 0
     - ``alarm[1]``, from release 1.4
   * - 7
     - ``alarm_seen``
     - RC
     - 0
     - An alarm bit has been high since the last STATUS read or core reset,
       from release 1.4
   * - 12:8
     - ``pending``
     - RO
     - 0
     - Pending-miss entries in use

The core serves a STATUS read in cycle n+3, where n is the cycle of the read
address handshake (``s_axi_arvalid`` and ``s_axi_arready`` high). The AXI side
raises its request at the next ``s_axi_aclk`` edge, and the core performs a
STATUS read in the first cycle of the request, because nothing holds it
there. Every bit of STATUS is taken in that cycle.

In releases 1.0 to 1.3 bits 7:5 read 0. Release 1.4 adds the alarm bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Release
     - Value in a read
   * - 7:5
     - 1.0 to 1.3
     - 0
   * - 6:5
     - 1.4
     - ``alarm`` as driven on the port in the cycle that serves the read
   * - 7
     - 1.4
     - ``alarm_seen`` in the cycle that serves the read

``alarm_seen`` is read-clear (RC). It is set at the end of every cycle in which
``alarm[0]`` or ``alarm[1]`` is high. A STATUS read clears it at the end of the
cycle that serves the read, unless an alarm bit is high in that cycle, where
the set wins. A read served in the cycle in which an alarm rises therefore
shows the alarm in bit 5 or 6 with ``alarm_seen`` still 0, and the next read
shows ``alarm_seen`` 1. A read served while an alarm is high, in its last cycle
included, leaves ``alarm_seen`` set. Reads and writes of other registers leave
it, and a STATUS write completes with SLVERR and has no effect.

A core reset clears ``alarm_seen``. Because ``alarm`` is low from the cycle
after ``rst_n`` is first low until its channel has a code again, the first
STATUS read that completes with OKAY after a core reset shows ``alarm_seen`` 0
unless an alarm bit has been high since. An AXI reset alone leaves
``alarm_seen``. A STATUS read that an AXI reset cuts before its response is
either served, and clears ``alarm_seen`` as any read does, or not started.

Field table commands
~~~~~~~~~~~~~~~~~~~~

A write to ``FIELD_CMD`` sends one table command, with ``FIELD_DATA`` as its
data, to the field instance that bits 13:12 select (0 source address, 1
destination address, 2 source port, 3 destination port). Bits 9:0 are the
command's address ``{op[2:0], bank, index[5:0]}``. The top replaces the bank
bit with the shadow bank.

.. list-table::
   :header-rows: 1

   * - op
     - Effect
   * - 0
     - Staging word ``index[2:0]`` (bits ``32*index+31 : 32*index`` of the 256-bit staging register) takes the data
   * - 1
     - Root boundary ``index[2:0]`` (0 to 6) of the bank takes the data
   * - 2
     - Level-1 node ``index[2:0]`` of the bank takes the staging register
   * - 3
     - Level-2 node ``index[5:0]`` of the bank takes the staging register
   * - 4
     - Class word ``index[5:0]`` of the bank takes staging bits 63:0
   * - 5 to 7
     - No effect

Field search
~~~~~~~~~~~~

Each field instance maps a 32-bit key (ports are zero-extended) to an 8-bit
class through a fan-out-8 tree. A node holds seven 32-bit boundaries b0 to b6
(boundary i in bits ``32*i+31 : 32*i`` of a 256-bit word, bits 255:224 unused).
The branch taken at a node is the number of its boundaries that are less than
or equal to the key, 0 to 7. The boundaries need not be sorted.

* The root gives branch i0. Level-1 node i0 gives branch i1. Level-2 node
  ``{i0, i1}`` gives branch i2.
* The class is byte i2 (bits ``8*i2+7 : 8*i2``) of class word ``{i0, i1}``.

Protocol classes
~~~~~~~~~~~~~~~~

The protocol table holds a 3-bit class for each of the 256 protocol values in
each bank. The cache key uses the class of the header's protocol.

Rule format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - ``RULE_DATA0``, ``RULE_DATA1``
     - Source address low and high bound
   * - ``RULE_DATA2``, ``RULE_DATA3``
     - Destination address low and high bound
   * - ``RULE_DATA4``, ``RULE_DATA5``
     - Source port low and high bound (32 bits)
   * - ``RULE_DATA6``, ``RULE_DATA7``
     - Destination port low and high bound (32 bits)
   * - ``RULE_DATA8``
     - Bit 24 valid, bits 23:16 action, bits 15:8 protocol mask, bits 7:0 protocol value

A rule matches a header when it is valid, each of the four fields lies within
its bounds (low <= value <= high, ports zero-extended), and the header's
protocol ANDed with the mask equals the value ANDed with the mask. Rule 255
matches every header whatever it holds, and its action is the default action.
Rule contents after a core reset are whatever the memories powered up with.

Crossings between clk and s_axi_aclk
------------------------------------

The two clocks are synchronous, so no synchronizer is used, and every path
between them is timed. An access to a core register crosses as a held level
request with a held acknowledge (a four-phase handshake):

* The AXI side raises its request, with the address and data held, only while
  the core acknowledge is low. It keeps the request until the acknowledge
  rises, takes the response, drops the request, and waits for the acknowledge
  to fall before the next request.
* The core side acts on a request only after it has seen the request low since
  its own reset. It then performs the access once, raises the acknowledge with
  the response, and drops the acknowledge when the request falls.
* While the core reset flag is set, the AXI side completes a waiting or new
  core access with SLVERR and drops its request. So a request that began
  before a core reset is never performed after it.

No one-cycle strobe crosses in either direction.

Resets
------

Both resets are synchronous. Each domain can be reset alone.

Core reset (``rst_n`` low)
    Headers are not accepted, and ``res_valid``, ``mres_valid`` and ``alarm``
    are low from the cycle after ``rst_n`` is first low, until results of new
    headers arrive. Lookups in flight are lost without a result, and pending
    misses are lost without a resolution. The active bank returns to 0, live
    and rules_dirty to 0, ``DROOP_THRESHOLD`` to 0 and ``TEMP_THRESHOLD`` to
    0x3FF, the pending-miss table and the cache valid bits are cleared, and
    ``OVERRUN`` is cleared. Table contents are kept. A core access from AXI
    completes with SLVERR while the core reset flag is set. The flag rises at
    the first ``clk`` edge that samples ``rst_n`` low and falls at the second
    edge after ``rst_n`` is sampled high, so it spans at least one
    ``s_axi_aclk`` edge however short the reset. An access performed at the
    edge where ``rst_n`` is first sampled low still returns SLVERR, since its
    effect may be lost.

    A protocol command is written at the ``clk`` edge after it is performed,
    and a field table command that has already reached a field partition
    completes its memory write during the first two cycles of the reset. A
    rule write that is still waiting when ``rst_n`` is first sampled low is
    written to the rule table during the reset. ``rule_busy`` and
    ``rules_dirty`` are cleared at the first ``clk`` edge after ``rst_n`` is
    first sampled low, so ``STATUS.rule_busy`` is 0 from that edge, and the
    rule memories are written at the next edge, when the fallback engine has
    already stopped. A ``RULE_CMD`` performed at the edge where ``rst_n`` is
    first sampled low, while no rule write waits, is written in the same way,
    although it is answered with SLVERR like every core access at that edge.
    A field, protocol or rule command acknowledged with OKAY therefore always
    takes effect. A header in the first cycle with ``rst_n`` high is accepted,
    and gets its result.
AXI reset (``s_axi_aresetn`` low)
    The AXI slave drops any access in progress without a response, and its
    AXI registers return to their reset values. The core keeps classifying,
    and a core access that was in progress is either completed or not
    started, never repeated. An AXI access in the first cycle with
    ``s_axi_aresetn`` high is accepted.

Sensor and alarm
----------------

The droop and temperature sensor ``u_sensor`` has four channels (0 core
supply droop, 1 temperature, 2 and 3 spare). A sequencer in the
``sensor_clk`` domain selects each channel in turn, holds ``en`` high, and
stores the code that the sensor returns with ``valid``. The sensor returns one
code for each conversion four ``sensor_clk`` cycles after the channel is
selected. The channel select moves on at the edge that ends a conversion, so a
conversion takes five ``sensor_clk`` cycles and each channel is refreshed
every 320 ``clk`` cycles. After a core reset, the first code of channel k
arrives in cycle n+147+80k, where n is the first cycle with ``rst_n`` high.

The codes are copied into core registers, readable as ``SENSOR_CODE0`` to
``SENSOR_CODE3``. The ``sensor_clk`` gate is enabled when the
divider has reached 15, and the divider is held at zero while the core is in
reset, so ``sensor_clk`` has no edge during a core reset. The sensor domain is
held in reset until two ``sensor_clk`` edges have passed after that, and the
core copies of the codes, their arrival bits and the alarm compares are held
cleared while it is. No path runs directly between the
``sensor_clk`` and ``s_axi_aclk`` domains.

Alarm
~~~~~

Each bit of ``alarm`` is a register that is updated in every ``clk`` cycle
from a compare of its channel's code (channel 0 for ``alarm[0]``, channel 1
for ``alarm[1]``) with its threshold register. A threshold write takes effect
at the next compare. A bit stays low until its channel has produced a code
since the last core reset, and a core reset clears it.

In release 1.0 each bit follows its compare alone. Release 1.1 adds a
hysteresis of 8 codes. Once a bit is set, it holds while its code stays
within 8 codes of the threshold and clears on the first code beyond them.

.. list-table::
   :header-rows: 1

   * - Bit
     - Release
     - Set on a code
     - Cleared on a code
   * - ``alarm[0]``
     - 1.0
     - below ``DROOP_THRESHOLD``
     - at or above ``DROOP_THRESHOLD``
   * - ``alarm[0]``
     - 1.1
     - below ``DROOP_THRESHOLD``
     - at or above ``DROOP_THRESHOLD`` + 8
   * - ``alarm[1]``
     - 1.0
     - above ``TEMP_THRESHOLD``
     - at or below ``TEMP_THRESHOLD``
   * - ``alarm[1]``
     - 1.1
     - above ``TEMP_THRESHOLD``
     - at or below ``TEMP_THRESHOLD`` - 8

The band edges of release 1.1 are not reduced to 10 bits. With
``DROOP_THRESHOLD`` at 1016 or more no code clears a set ``alarm[0]``, and
only a lower threshold or a core reset does. In the same way, with
``TEMP_THRESHOLD`` below 8 only a higher threshold or a core reset clears
``alarm[1]``. A threshold written while its bit is set moves the band, so the
bit clears at the next compare when its code lies beyond the new band edge.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
   * - 0
     - Top core and sensor domain registers
   * - 1
     - Top ``s_axi_aclk`` domain registers
   * - 2 to 5
     - Fields (source address, destination address, source port, destination port), both chains of each in series
   * - 6
     - Cache chains 0 and 1 in series
   * - 7
     - Cache chains 2 and 3 in series

In shift mode ``scan_en`` and ``test_mode`` are high and every clock gate
passes its clock.

Partition ports
---------------

Every partition input is registered inside the partition, and every output
comes from a register. Both partitions have ``clk``, ``rst_n`` (the top's
``rst_n``, registered once inside), ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``. Cycle numbers below are those of the header.

``field_search``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains
   * - ``key_valid``
     - in
     - 1
     - A lookup, in cycle 1, at most every other cycle
   * - ``key_bank``
     - in
     - 1
     - The lookup's bank
   * - ``key_data``
     - in
     - 32
     - The key
   * - ``class_data``
     - out
     - 8
     - The class, in cycle 8 (seven cycles after the key)
   * - ``cfg_valid``
     - in
     - 1
     - A table command, at least four cycles after the previous one
   * - ``cfg_addr``
     - in
     - 10
     - ``{op[2:0], bank, index[5:0]}``, as in `Field table commands`_
   * - ``cfg_data``
     - in
     - 32
     - The command's data

A command that writes an SRAM is performed in the first cycle in which that
SRAM has no lookup read, which is at most one cycle after it arrives. A command
to the bank that a lookup in flight reads is the top's error, and the top never
issues one.

``xp_cache``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
   * - ``lookup_valid``
     - in
     - 1
     - A lookup, in cycle 8, at most every other cycle
   * - ``lookup_commit``
     - in
     - 1
     - A commit, which applies before a lookup in the same cycle
   * - ``lookup_bank``
     - in
     - 1
     - The lookup's bank; with ``lookup_commit``, the new active bank
   * - ``lookup_live``, ``lookup_alloc``
     - in
     - 1, 1
     - The lookup's flags
   * - ``lookup_key``
     - in
     - 35
     - ``{class of source address, destination address, source port, destination port, protocol class}``
   * - ``lookup_handle``
     - in
     - 16
     - The header's handle
   * - ``lookup_slot``
     - in
     - 3
     - The top's slot number of the lookup
   * - ``result_valid``, ``result_data``
     - out
     - 1, 37
     - The result in cycle 13, in the format of ``res_data``
   * - ``result_mres_valid``, ``result_mres_data``
     - out
     - 1, 20
     - A resolution, in the format of ``mres_data``, never in the same cycle as a result
   * - ``miss_valid``, ``miss_id``, ``miss_slot``
     - out
     - 1, 4, 3
     - An allocation, in the cycle of its result
   * - ``fill_valid``, ``fill_id``, ``fill_rule``, ``fill_action``
     - in
     - 1, 4, 8, 8
     - A resolution from the engine, held until taken
   * - ``fill_ready``
     - out
     - 1
     - The cache takes the resolution in a cycle with ``fill_valid`` and ``fill_ready`` high
   * - ``cfg_pending_count``
     - out
     - 5
     - Pending entries in use
   * - ``cfg_old_pending``
     - out
     - 1
     - A pending entry of an older generation is in use

The set of a key k is ``c0 ^ rotl(c1, 3) ^ rotl(c2, 5) ^ rotl(c3, 7) ^ {p, p, p[2:1]}``,
where c0 to c3 are the four 8-bit classes in the order of the key, p is the
protocol class, and rotl rotates an 8-bit value left. A way word holds
``{13'b0, key[34:0], rule[7:0], action[7:0]}``.
