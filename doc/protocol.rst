Cache protocol models
=====================

The cross-product cache (``xp_cache``) reads its protocol state in one stage
and writes it two stages later, while the fallback engine resolves misses and
fills ways in the free slots between lookups. The miss, merge, resolution,
fill, free and commit rules in the sections "Lookup outcome", "Miss IDs and
resolutions" and "Table update" of *Interface of the ACL classifier* are
checked with two Murphi models in ``model/protocol``. Both run with rumur (Debian package
``rumur``, version 2025.02.02) through ``model/protocol/run_models.sh``, which
``make model`` calls. The check is not part of CI.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Model
     - One rule firing
     - Contents
   * - ``cache_pipeline.m``
     - One ``clk`` cycle of the cache, stages 9 to 12
     - Lookup registers of stages 9, 10 and 11, commit markers in the same
       stages, valid bits, tags and rules of the ways, round-robin pointer,
       generation register, pending-miss table, fill register, the
       ``miss_valid`` path to the engine queue, the engine, the registered
       ``cfg_pending_count`` and ``cfg_old_pending``, and the top's commit
       and rule-write gates
   * - ``cache_messages.m``
     - One unit taking one message
     - Lookup stream (top), cache ways, pending-miss table and fallback
       engine, joined by FIFO channels

In the pipeline model a header arrives at the cache input in any cycle that
does not follow another arrival, so lookups are at least two cycles apart and
every spacing above two occurs. The engine may finish a scan in any cycle, and
a commit, a rule write request and the rule write itself may occur in any
cycle that their gates allow. Stalls and bypasses are only those of the
specification: the resolution waits for a stage-11 slot without a lookup, the
fill waits for a cycle without a stage-9 read, and a lookup that arrives with
a commit sees every way invalid.

In the message model a lookup or commit passes from the stream to the ways
(which read or clear the set) and on to the table (which decides or advances
the generation). The table sends each allocation to the engine and, on a
resolution, sends the fill to the ways. The ways report each fill, written or
dropped, back to the table on the same channel as the lookups, and the table
frees the entry when it takes that report. Every lookup that read the set
before the write is therefore ahead of the report. A unit that receives a
message its state does not expect stops the check with an error:

.. list-table::
   :header-rows: 1

   * - Receiver
     - Unexpected message
   * - Table
     - A resolution for an entry that is not pending
   * - Table
     - A fill report for an entry that is not resolved
   * - Table
     - A commit while an entry of an older generation is pending
   * - Ways
     - A fill of a key that the set already holds
   * - Engine
     - A rule write while a miss is queued or a resolution waits

Sizes
-----

Every key maps to one set. The sizes are the smallest at which lookups
collide on a key, the table runs full, an entry is reused and a fill must
replace a valid way:

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Keys, all in one set
     - 3
     - 2^35, 256 sets
   * - Ways
     - 2
     - 11
   * - Pending entries
     - 2
     - 16
   * - Lookups in flight in the cache
     - 3 (stages 9 to 11)
     - 3
   * - Channel depth (message model)
     - 2
     -
   * - Commits in flight (message model)
     - at most 3
     - 1

Two keys would be enough for every collision, but with two ways they never
fill the set, so replacement and the stage-10 rule register go unchecked (the
covers for a fill that replaces a valid way and for a rewritten hit way stay
unhit with two keys). One way would hide a key held twice. Periods are
tracked as ages (commits since the period began, 3 meaning 3 or more), so no
counter grows without bound.

Properties
----------

In the models a rule and action are represented by the key and the period
for which they were scanned. A hit is correct when both equal the lookup's own
key and period.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Kind
     - Property
     - Checked as
   * - Order
     - Every result that carries ID e leaves before ``mres`` of e, and none
       carries e after it until e is allocated again
     - Error when a miss with ID e enters stage 12 after ``mres`` of e
   * - Ownership
     - The engine never resolves an entry twice
     - Resolution of an entry that is not pending
   * - Ownership
     - An entry is never allocated while the engine, the fill register or the
       ``miss_valid`` path still refers to it
     - Assertion at allocation
   * - Ownership
     - A key has at most one pending entry in each period
     - Assertion at allocation
   * - Ownership
     - A miss ID belongs to an entry of the lookup's key and period
     - Assertion at every miss with ID
   * - Data
     - A hit, from a way or a resolved entry, returns the rule of the
       lookup's key and period
     - Assertion at every hit
   * - Data
     - Valid ways hold rules of the current period, and no set holds one key
       twice or receives a fill of a key it holds
     - Invariants, assertion at every fill
   * - Data
     - A miss is scanned against the rule table of its own period, with no
       rule write since that period began
     - Assertion at every scan
   * - Deadlock
     - Every entry can always be freed again
     - Liveness (from every state a state with the entry free is reachable),
       and rumur's deadlock check
   * - Deadlock
     - A resolution waits at most two cycles and a fill at most one, at any
       lookup rate
     - Invariants (pipeline model)

Covers stop the check when a case never occurs, so a pass cannot rest on a
case that the model never reaches. The covered cases are a hit from a way, a
merge reported as a miss with ID and as a hit, a full table, a fill that
replaces a valid way, a hit whose way is rewritten after its read, a
resolution with a lookup of its key behind it, a commit with a pending entry,
a merge and an allocation by a lookup of the previous period, a dropped fill,
a rule write and a commit while a rule write waits.

Results
-------

The run of ``make model`` on 2026-12-25, on 4 threads, with the verifier
compiled at ``-O2 -mcx16``, gave:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``cache_pipeline.m``
     - 906,957
     - 4,057,946
     - 48 s
     - pass
   * - ``cache_messages.m``
     - 5,885,004
     - 18,450,531
     - 55 s
     - pass

The whole script, with the 20 variants below, took 4 min 1 s and at most
341 MiB. Each variant switches off one rule of the design and must fail with
the property given. All 20 fail as expected, each within 22 s, so the
properties that they name are known to catch those faults.

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - Switch
     - Pipeline model fails on
     - Message model fails on
     - Case
   * - ``PENDING_COMPARE_IN_STAGE10``
     - two pending entries for one key and period
     -
     - `C1`_ (R1)
   * - ``HIT_RULE_REGISTERED_IN_STAGE10``
     - hit returns a rule of another key or period
     -
     - `C2`_ (R5)
   * - ``RESOLUTION_IN_FREE_SLOT``, ``MRES_FROM_TABLE``
     - result carries an ID after its resolution
     - result carries an ID after its resolution
     - `C3`_ (R2)
   * - ``FREE_AFTER_DRAIN``, ``FREE_BEHIND_READS``
     - fill of a key that the set already holds
     - fill of a key that the set already holds
     - `C4`_ (R2)
   * - ``MATCH_ON_LOOKUP_BANK``
     - merge onto an entry of another key or period
     -
     - `C5`_
   * - ``COMMIT_WAITS_STAGE11``, ``COMMIT_WAITS_TABLE``
     - merge onto an entry of another key or period
     - commit reaches the table while an entry of an older generation is
       pending
     - `C6`_
   * - ``COMMIT_WAITS_OLD_PENDING``
     - valid ways hold rules of the current period
     - commit reaches the table while an entry of an older generation is
       pending
     - `C7`_ (S4)
   * - ``DROP_OLD_FILL``
     - valid ways hold rules of the current period
     - hit returns a rule of another key or period
     - `C8`_
   * - ``COMMIT_CLEAR_OVER_FILL``
     - valid ways hold rules of the current period
     -
     - `C9`_
   * - ``COMMIT_KEEPS_RULES_DIRTY``
     - scan against rules written after the entry's period began
     - rule write while a miss is outstanding
     - `C10`_
   * - ``RULE_WRITE_WAITS_LOOKUPS``
     - scan against rules written after the entry's period began
     - rule write while a miss is outstanding
     - `C11`_
   * - ``ALLOC_FLAG``
     - scan against rules written after the entry's period began
     - rule write while a miss is outstanding
     - `C12`_ (S1)

Rules of the design
-------------------

The models hold the rules below. Those marked new are not stated in
*Interface of the ACL classifier* or settle a point it leaves open, and belong
in it.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - No.
     - Rule
     - Origin
   * - P1
     - The pending-miss compare is in stage 10, against the table as updated
       at the end of the previous cycle.
     - R1, `C1`_
   * - P2
     - The hit way's rule and action are registered in stage 10.
     - R5, `C2`_
   * - P3
     - A resolution is taken only in a cycle with no lookup in stage 11, and
       only while the fill register is empty. ``mres`` enters stage 12 in that
       cycle and leaves with the latency of a result.
     - R2, `C3`_
   * - P4
     - The resolution loads a one-entry fill register (``fill_ready`` is low
       while it is full). The fill is written in the first cycle after that
       with no lookup in stage 9, so it waits at most one cycle, and a
       resolution waits at most two.
     - new
   * - P5
     - An entry is freed at the end of the cycle after its fill was written or
       dropped. The only lookup that read the set before the write and has not
       yet passed stage 11 is then in stage 11. A lookup merges onto the entry
       that matched in stage 10 without comparing the key again in stage 11.
     - R2, new, `C4`_
   * - P6
     - Every lookup carries its bank as its generation. The stage-10 compare
       matches entries of the lookup's bank, and an allocation takes the
       lookup's bank, not the cache's generation register. "Current
       generation" in "Lookup outcome" means the lookup's own bank.
     - new, `C5`_
   * - P7
     - A commit applies in the cycle in which ``lookup_commit`` is in stage 9.
       The lookup in the same cycle sees every way invalid, and the valid bits
       are cleared and the generation register flips at the end of the cycle.
       A fill written in that cycle loses its valid bit.
     - new, `C9`_
   * - P8
     - A fill is dropped when its entry's generation differs from the
       generation register in the fill cycle. The resolution is still
       reported.
     - interface, `C8`_
   * - P9
     - A commit counts as travelling to the cache until it has passed stage 11
       of the cache, so the next commit executes no earlier than 12 cycles
       after the previous one. It then also waits while ``cfg_old_pending`` is
       high. ``cfg_old_pending`` is used as it leaves the cache's output
       register, and any further register on it adds a cycle to the 12.
     - new, S4, `C6`_, `C7`_
   * - P10
     - A commit is not refused while ``STATUS.rule_busy`` is high. It executes
       and leaves ``rules_dirty`` set, so no header allocates until a commit
       that follows the rule write.
     - interface, `C10`_
   * - P11
     - A rule write request blocks allocation for headers accepted from the
       next cycle on. The write itself waits until every header accepted up
       to the request that set ``rules_dirty`` has passed stage 12 of the
       cache, which the design counts as 20 cycles after that request, and
       then until ``cfg_pending_count`` is 0 and the engine is idle. A later
       request, made while ``rules_dirty`` is still set, waits only for the
       pending count and the engine, since no header accepted after the
       first request allocates.
       ``rule_busy`` stays high until the write has been performed.
     - new, S1, `C11`_
   * - P12
     - A header with alloc 0 may hit or merge but never allocates.
     - S1, `C12`_
   * - P13
     - A commit returns every round-robin pointer to way 0. No property depends
       on it.
     - interface

Counterexamples
---------------

Each case is written from the model's trace, in cycles of the header that
starts it. A header accepted in cycle n is in cache stage s in cycle n+s, and
a commit executed in cycle n applies to headers accepted from cycle n on and
reaches stage 9 in cycle n+9. Keys K0 to K2 are class keys of one set. A live
bank (a commit after reset) is assumed throughout. The bench cases control
when a scan ends through the index of the first matching rule, since the
engine scans one rule per cycle.

C1
~~

Two headers A and B of one new flow (key K0) are accepted in cycles 0 and 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 11
     - A in stage 11 allocates entry 0 at the end of the cycle. B in stage 9.
   * - 12
     - B in stage 10 matches entry 0.
   * - 13
     - B is a miss with ID 0.

With the compare in stage 9, B compares in cycle 11, before the allocation,
and allocates entry 1 in cycle 13. Both are scanned and filled, and the set
holds K0 twice. Rule P1. Bench: A and B as above, then a third header of the
flow after the fill. Both results carry the same ID, one ``mres`` follows, and
the third header hits.

C2
~~

The set of K0 is full (K0 in way 0, the round-robin pointer at way 0), and a
miss of K2 in the same set resolves in cycle 9, when no lookup is in stage 11.
Header A with key K0 is accepted in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 9
     - A reads the set. The resolution of K2 loads the fill register.
   * - 10
     - A hits in way 0, and its rule and action are registered. The fill
       writes K2 into way 0.
   * - 11
     - A is a hit with the rule of K0.

When stage 11 takes the rule from the SRAM output instead, it sees K2's rule
and reports it for A. Rule P2. Bench: fill the set, point its round-robin
pointer at the way of K0, and time the K2 scan so that its fill is written in
cycle 10 of a K0 header. The K0 result must carry K0's rule, with SRAM models
whose output follows a write.

C3
~~

Header A (key K0, new) is accepted in cycle 0 and allocates entry 0 in cycle
11. Header C of the same flow is accepted in cycle 4, and the engine offers
the resolution of entry 0 in cycle 15.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 14
     - C in stage 10 matches entry 0, still pending.
   * - 15
     - C is a miss with ID 0. The resolution waits, because C holds the
       stage-11 slot.
   * - 16
     - The resolution is taken, and ``mres`` of 0 enters stage 12 behind C's
       result.

A resolution taken in cycle 15 with ``mres`` sent at once would leave before
C's result, which carries ID 0. Rule P3. Bench: the flow at one header every
two cycles while its miss resolves, with the resolution offered in a cycle in
which a header of the flow is in stage 11. Every result with ID 0 must leave
before ``mres`` of 0, and the next header of the flow is a hit.

C4
~~

Entry 0 holds key K0 and resolves in cycle 9 of header B of the same flow,
when no lookup is in stage 11.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 9
     - B reads the set, which lacks K0. The resolution loads the fill
       register.
   * - 10
     - B in stage 10 matches entry 0. The fill writes K0.
   * - 11
     - B merges onto entry 0 and is a hit with its rule. Entry 0 is freed at
       the end of the cycle.

When the entry is freed at the end of cycle 10, B finds it free in cycle 11
and allocates again for K0, which the set already holds. The second fill then
puts K0 into the set twice. Rule P5. Bench: a flow at one header every two
cycles, with its scan timed so that the fill is written in cycle 10 of one of
its headers. That header must be a hit, and the flow gets one miss ID and one
``mres``.

C5
~~

Header L (key K0, new) is accepted in cycle 0 and a commit executes in cycle
1. Header N, accepted in cycle 2, maps to K0 under the new tables but has
another first match.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 10
     - L in stage 10. The commit in stage 9 clears the valid bits and flips the
       generation at the end of the cycle.
   * - 11
     - L allocates entry 0 with its own, older, bank.
   * - 12
     - N in stage 10 does not match entry 0, which is of the older generation.
   * - 13
     - N allocates entry 1.

When the allocation takes the generation register instead, entry 0 gets the
new generation in cycle 11, N merges onto it, and N is later reported with
the rule found for L's tuple. Rule P6. Bench: as above. N gets its own ID and
a resolution with its own first match, L's resolution is reported, and L's
fill is dropped.

C6
~~

Header L (key K0, new) is accepted in cycle 0 and commit C1 executes in cycle
1. L allocates entry 0 at the end of cycle 11 with the older generation, and
``cfg_old_pending`` rises in cycle 13. C1 reaches stage 9 in cycle 10, so
under the interface as written commit C2 may execute in cycles 10 to 12,
while ``cfg_old_pending`` is still low. C2 flips the generation back while
entry 0 is still being scanned, entry 0 looks current again, and a header of
C2's period with key K0 merges onto it and is reported with L's rule. Entry
0's fill is also written instead of dropped. Rule P9. Bench: two commits as
close as the handshake allows, with a new flow accepted in the cycle before
the first and a long scan. The second ``COMMIT`` must complete with SLVERR
until entry 0 is freed.

C7
~~

This is review case S4. Entry 0 is allocated, C1 makes it older, and C2
executes while it is still pending. The generation returns to entry 0's
value, so its fill is written and the way holds a rule from two periods ago.
Rule P9 (``cfg_old_pending``). Bench: ``test=commit`` as in the review table.

C8
~~

Entry 0 is allocated, a commit reaches stage 9, and the resolution follows.
Written, the fill would leave a rule of the previous period valid in the new
one. Rule P8. Bench: resolve a miss after a commit. ``mres`` is reported, and
the next header with that key in the new period is a miss.

C9
~~

Entry 0 resolves in cycle t, and a commit executed without a header in its
cycle reaches stage 9 in cycle t+1. The fill is written in cycle t+1, since
stage 9 has no lookup, and the entry's generation is still current in that
cycle. Unless the clear wins, the way stays valid with the previous period's
rule. Rule P7. Bench: time a scan so that its fill falls in the cycle in which
a commit is in stage 9 (9 cycles after it executes). The next header with that
key is a miss.

C10
~~~

``RULE_CMD`` is written (the write waits), then ``COMMIT`` executes. When the
commit clears ``rules_dirty``, headers after it allocate again, and the write
is performed as soon as the table is empty. A miss of the new period allocated
after the write is then scanned against rules written after its period began,
while hits in the same period return rules from before the write. Rule P10.
Bench: ``RULE_CMD`` followed at once by ``COMMIT``. The commit completes with
OKAY and leaves ``rules_dirty`` set, and no header allocates until a commit
after the write.

C11
~~~

Header L (key K0, new, alloc 1) is accepted in cycle 0 and a rule write is
requested in the same cycle. The table is empty and the engine idle, so under
the interface as written the write is performed in cycle 1 or 2. L allocates
at the end of cycle 11, and its miss is scanned against the new rules,
although its class key comes from tables that match the old ones. Rule P11.
Bench: ``RULE_CMD`` in the cycle after a header of a new flow. The flow's
resolution names its first match under the old rules, and ``rule_busy`` stays
high for at least 20 cycles.

C12
~~~

This is review case S1. Without the alloc flag, a header accepted after the
rule write request allocates, and its miss is scanned against rules that the
active class tables do not describe. Rule P12. Bench: ``test=rules``.

Left out
--------

* The top's header pipeline (cycles 0 to 8) is reduced to the cache input.
  The gates are evaluated in the cycle in which a header or commit enters the
  cache, and the cycle counts in P9 and P11 are translated back to the cycle
  of the header. The longer travel in the design adds no new order of events
  at the cache, because it has a fixed length and every header that arrives
  during it belongs to the period that is current at the cache.
* The hash, the way count of 11, the 16 entries and the other 255 sets are not
  modelled. Handles, slot numbers, the slot buffer and the miss store are left
  out (an entry's key stands for the tuple in the miss store).
* The engine's first-match scan and the 288-bit rules are abstracted to the
  (key, period) pair. The scan may take any number of cycles from one up, and
  the bench checks each resolution against the reference model.
* Stage 12 and the top's result path are taken as a fixed-latency FIFO, so
  the order at stage 12 is the order at the port.
* Core reset, AXI reset and the crossing between the clocks are not modelled.
  Lookups before the first commit are, through the live flag.
* Liveness is checked as reachability of a free entry from every state, which
  lets the engine and the header stream choose their timing. Progress at the
  full lookup rate rests on the bounded waits of P4.

Running
-------

``model/protocol/run_models.sh`` builds each model and each variant with
``rumur``, compiles the verifier with ``cc -std=c11 -O2 -mcx16``, runs it, and
prints one line per run. It exits with 1 on any error, counterexample, unhit
cover or time-out, and with 2 when rumur or the compiler is missing. The
models run on 4 threads and the variants on one, so that their traces repeat.
The output and the traces are kept in ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``MODEL_BUILD_DIR``
     - ``build/murphi``
     - Folder for the verifiers and their logs
   * - ``MODEL_THREADS``
     - 4
     - Threads of each model run
   * - ``MODEL_TIME_LIMIT``
     - 300
     - Seconds allowed for each run

A model that takes longer than five minutes is cut down in size, and this
document then says what it leaves out.
