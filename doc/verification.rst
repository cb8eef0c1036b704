Verification
============

The classifier is verified at its top level by a self-checking SystemVerilog
testbench, ``acl_classifier_tb``, written from *Interface of the ACL
classifier*, the plan and the design review. The design stands once, as
``dut``, and the bench reaches it only through its ports. Because the
partitions are instantiated in the top, the same runs exercise
``field_search`` and ``xp_cache`` where they stand. A Python reference model,
written independently from the same documents, checks the lookup semantics
with worked examples and generates the directed vectors that one run replays.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/acl_classifier_tb.sv``
     - Clocks, the design, the per-cycle checks of every output, the software
       tasks that load tables over AXI4-Lite, and the runs
   * - ``tb/acl_axi_master.sv``
     - AXI4-Lite master with its own protocol checks
   * - ``tb/acl_ref_pkg.sv``
     - Header, result and rule formats, the field tree walk, the cache hash, the
       first match, and a copy of the tables as the register writes have set them
   * - ``tb/acl_gen_pkg.sv``
     - Random table sets whose classes agree with their rules, and the register
       writes that load them
   * - ``tb/acl_model_pkg.sv``
     - Model of the cache, the pending-miss table and the control state, and the
       scoreboard that holds it to every result and resolution
   * - ``model/acl_model.py``
     - Python reference model
   * - ``model/test_acl_model.py``
     - Unit tests of the Python model
   * - ``model/gen_directed.py``
     - Generator of ``tests/cases/acl_directed.hex``

The sensor model and the SRAM models in ``tb/models`` belong to the views of
the macros. The bench sets the code that the sensor returns for each channel
through ``sensor_stimulus_pkg::code``.

Clocks and stimulus
-------------------

The bench takes the ``clk`` period from ``+period_ns`` (0.84 ns when it is
absent) and toggles ``s_axi_aclk`` at every rising edge of ``clk``, so the AXI
clock has twice the period and rises with every other core edge. Every input,
the headers, both resets and the AXI master's signals included, changes on the
falling edge of ``clk``. Every check samples on the rising edge. Verilator runs
non-blocking assignments in an initial block as blocking ones, and driving on
the falling edge keeps the bench free of races with the design's registers.

Each run starts with both resets low for 12 cycles (10 in the sensor run),
releases them together at a rising edge of the AXI clock, and sends a header in
the first cycle with ``rst_n`` high, before any table has been written.

Checks in every run
-------------------

Outputs are judged from the cycle after ``rst_n`` is first low. A run prints
``BENCH PASS`` as its last line only when no check has failed. It stops with
``BENCH FAIL`` after 12 failed checks or at its watchdog.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Result timing
     - Every accepted header gets one result, in cycle n+15, and no result leaves
       without an accepted header. A result later than 18 cycles fails on its
       own as well. A header is accepted when ``hdr_valid`` and ``rst_n`` are
       high and no header was accepted in the cycle before.
   * - Order and handle
     - Results leave in header order and carry their header's handle.
   * - Hit
     - Rule and action equal the first match of that very header against the
       rule table of the commit period in which it was accepted.
   * - Miss with ID
     - Rule 0 and action 1. The ID is that of a pending entry of the current
       generation with the same key (a merge), or else the lowest-numbered free
       entry (an allocation).
   * - Miss without ID
     - Rule 0, action 0 and ID 0, and only when the rules allow it: before the
       first commit after a core reset, with every entry in use, or after a
       rule write request in the same commit period.
   * - Resolution
     - Exactly one per allocation, in the order of allocation, unless a core
       reset intervenes. Rule and action equal the first match of the header
       that allocated the entry, and also that of every header merged onto it.
   * - Miss IDs
     - No result carries an ID after its resolution until the ID is allocated
       again, and a later header with the key is reported as a hit. An ID is
       never allocated while it is pending.
   * - Core reset
     - No result and no resolution from the cycle after ``rst_n`` is first low
       until the results of new headers, and ``alarm`` is low.
   * - Output streams
     - ``res_valid`` and ``mres_valid`` are never high in the same cycle.
   * - AXI4-Lite
     - Each response is OKAY or SLVERR as the register map gives it. A write or
       read response appears only for an outstanding request and holds its
       value until it is taken. No response is valid during an AXI reset.
   * - ``STATUS``
     - ``active_bank``, ``live`` and ``rules_dirty`` equal the bench's state on
       every read. ``rule_busy`` is high on every read that completes within 20
       cycles of a rule write request that set ``rules_dirty``. With no header
       in flight, ``pending``, ``commit_busy`` and ``rule_busy`` lie within what
       must and what may have been true when the core sampled them. Reserved
       bits read 0.
   * - ``alarm``
     - Low in every cycle of a run that leaves the thresholds at their reset
       values. Each bit is low after a core reset until its channel's first
       code, in cycle n+147+80k.
   * - Unknown values
     - No valid, handshake or ``alarm`` output is unknown, and no data output is
       unknown while its valid is high. These checks matter in four-state
       simulation; Verilator has two states.

The workload run also prints ``FIGURE lookup_mlps``, the results per
microsecond over a stretch of 8,000 headers sent at one every two cycles,
measured from the first to the last result of the stretch, and ``FIGURE
max_latency_cycles``, the largest header-to-result latency of the run.

Reference semantics
-------------------

The bench implements the lookup semantics of the interface itself. The field
walk counts the boundaries of a node that are less than or equal to the key,
the class is byte i2 of class word {i0, i1}, the cache set is the stated XOR
of rotated classes, and the first match scans rules 0 to 254 before the
catch-all rule 255. The bench keeps a copy of the tables that follows its own
register writes (staging registers, the shadow bank, the rule staging words),
and computes each header's cache key in both banks when the header is
accepted. A header that would walk a table entry that was never written, or
reach a rule that was never written, is a bench error.

Random tables are drawn so that the classes agree with the rules. Only values
that every rule treats alike may share a class, and each value's class is
placed on a leaf of a tree built over the values that traffic uses. Node
boundaries are written in a random slot order, sometimes as 0 for the
smallest member of a node, and command bank bits are random, since the top
replaces them. About half of the rules of a random table match exactly one
flow, so that most flows have a first match of their own and a wrong class
shows up as a wrong rule.

Cache model
-----------

The model holds the 11 ways of every set with their valid bits and round-robin
pointers, the 16 pending entries with their key, generation and state, and the
active bank, ``live`` and ``rules_dirty``. It processes results and
resolutions in the order in which they leave the design.

The interface fixes most outcomes exactly, but gives no cycle for three
events, and the model treats each as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Known bounds
     - Treatment
   * - A commit executes
     - After its AXI handshake, before its response
     - Every header boundary in between is an explanation of its own, and each
       result removes the explanations that it contradicts. Explanations that
       reach the same state are merged.
   * - A rule write request takes effect
     - The same
     - The same. A commit that completes within 20 cycles of a request that set
       ``rules_dirty`` has met the waiting write and leaves ``rules_dirty`` set.
       Any other commit while a write may be waiting is a bench error, so the
       runs never leave this open.
   * - A fill is written and its entry freed
     - After the resolution leaves
     - For 48 cycles after the resolution leaves, a lookup may find the entry
       still in use or already free, and may still hit the key that the fill
       replaces. The first result that tells the two apart fixes the state.
       After 48 cycles only the new state is accepted.

A commit may be refused with SLVERR only while an entry of an older generation
may still be pending, or while the previous commit may still be on its way to
the cache (the bench allows 40 cycles after its response). Otherwise the bench
requires OKAY. Where the commit run retries a commit, an attempt must be refused
when a miss of an older bank was allocated in the cache by the attempt's
handshake (its header 11 cycles earlier) and its resolution has not left four
cycles after the response, since the miss was then pending throughout.

Runs
----

Runs are selected with ``+test=NAME``, and random runs take ``+seed=N``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - Random tables (48 rules), 96 flows with repeats and 2% new keys, 8,400
       headers at one every two cycles. Prints the two figures and gives the
       activity for power.
     - Lookup rate and latency bound
   * - ``test=random +seed=N``
     - Random table shapes and traffic with random gaps (some headers in
       consecutive cycles), five phases with new rules and classes, class-only
       reloads and back-to-back reloads committed in mid-traffic, STATUS and
       OVERRUN checked whenever the run drains
     - Interface rules in random combinations
   * - ``test=merge``
     - A full rule table in which most headers reach rule 255, so every miss is
       scanned for about 256 cycles. Twenty new keys back to back (16
       allocations, then a full table), merges from the same tuple and from
       another tuple with the same key, ``STATUS.pending`` of 16, then the key
       that the engine is scanning at the full rate across all 16 resolutions,
       fills and releases, and the twenty keys again after the drain. Last,
       classes chosen so that 35 headers each have a key one bit away from a
       base header's key, one for every key bit, each looked up while the base
       header's miss is pending
     - Lookup outcome rules 3 to 5, engine order, R2, R3, every key bit in the
       pending and tag compares
   * - ``test=races``
     - Flows whose keys all fall into one set. One new key twice at 2, 4 and 6
       cycles apart, and once more after its fill. The set is filled to 11 ways
       and read back, then four rounds each replace the way that the pointer
       names while its old key is read at the full rate and the new key arrives
       at the full rate across its resolution. One more replacement with only
       the old key at the full rate. An ID is freed and reused under traffic on
       its old key. A commit to the same tables, the set filled again, and one
       more key, which must replace way 0. After a commit to new tables, twelve
       keys go into every one of the 256 sets, so each set fills all its ways
       and replaces one, and the keys are read back. A last commit to the same
       tables, after which the keys of ways 0 and 1 must miss in every set.
     - R1, R2, R5, way selection and round-robin replacement in every set,
       pointers and valid bits cleared by a commit
   * - ``test=commit``
     - Four commits in mid-traffic with new tables, the headers on either phase
       of the AXI clock. Two commits back to back. A table whose misses take
       about 256 cycles: one commit with misses pending, then a second one that
       must be refused, the same tuples allocating new entries, and the retry
       after ``commit_busy`` falls. Four class table reloads under traffic with
       random spacing, with coarse rules so that most values share a class with
       values under other tree nodes. Pairs of flows around a commit, where the
       new bank gives each second flow the old key of the first, on both
       parities. New flows around a commit with the same tables in both banks.
       Nine commits whose arrival at the cache steps across a fill. A second
       commit retried from right behind the first until it is taken.
     - R8, S4, bank per header, generation, table commands that meet lookups
   * - ``test=resets``
     - Core reset alone in mid-traffic, with a commit or a read waiting on the
       core when ``rst_n`` falls (SLVERR, never performed later), core accesses
       during the reset (SLVERR), AXI registers during it (OKAY), and a header
       plus a core access in the first cycle with ``rst_n`` high. The first
       access is a threshold write, a commit, or a staging word that the next
       table load relies on. A commit met by a short core reset at each of six
       points of its crossing. AXI reset alone in mid-traffic, with and without a
       commit in progress, and an access in the first AXI cycle after it.
       Resets follow an odd and an even number of core requests, and release on
       either phase of the AXI clock. Headers before the first commit. A class
       word command met by a core reset 1 to 6 cycles after its handshake,
       under traffic on both parities. One-cycle core resets on both phases,
       with a protocol command held on the core by the commit before it, or
       right after a resolution leaves, with a header in the first cycle after
       each.
     - R6, R13, S2, reset rules of the interface
   * - ``test=axi``
     - Reset values, read-back of every RW register after writes to other
       registers, all three orders of the write channels and delayed ready on
       responses, partial strobes, unmapped, unaligned and aliased addresses,
       writes to read-only registers and reads of write-only ones, all with
       traffic running, then a table load that shows the refused writes left
       no trace
     - AXI4-Lite register map
   * - ``test=sensor``
     - A 10-cycle reset, thresholds that would raise both alarms on any code,
       ``alarm`` held low until each channel's first code, every code read back
       by its stated cycle, then threshold and code steps with ``alarm``
       checked in every cycle, including codes equal to a threshold, and a
       short core reset in the middle
     - R7, S3, alarm rules
   * - ``test=overrun``
     - Headers in every cycle, two of every three cycles and random gaps,
       ``OVERRUN`` read exactly, cleared by a core reset, and headers during the
       reset not counted
     - Stream contract
   * - ``test=rules``
     - Two headers that share a key under the old rules, the first one scanned
       for at least 150 cycles. A rule that matches only the first is requested
       while the miss is pending: ``rule_busy`` and ``rules_dirty`` high, a second
       request refused, the staging words overwritten while the write waits,
       new keys without allocation, merges onto the pending entry, the
       resolution from the old rules, hits from the cache. New class tables and
       a commit then separate the two keys. A commit right behind a rule write
       request, after which no header allocates until a commit after the write.
       A rule write requested among headers of new flows that it would match.
     - S1, rule write rules of the interface
   * - ``test=directed``
     - Replays ``tests/cases/acl_directed.hex``: table and rule writes, a
       commit, and 144 headers, each with its first match from the Python model
     - R3, first-match details, cross-check of the two models

Every run also sends headers before its first commit, which must all be misses
without ID (R13), and holds ``alarm`` to its expected value.

Review and protocol cases
-------------------------

Each counterexample of the cache protocol models and each finding of the third
design review is covered as follows. Findings that concern timing, the floorplan
or the power grid have no bench case.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Case
     - Run
     - Check
   * - C1
     - ``test=races``
     - One new key twice, 2, 4 and 6 cycles apart: both results carry the same
       ID, one resolution follows, and a third header after the fill hits.
   * - C2
     - ``test=races``
     - The old key alone at the full rate while a fill replaces its way, so the
       fill is written in the cycle after one of its reads. A hit of the old
       key must carry its own rule.
   * - C3
     - ``test=merge``
     - The key under scan at the full rate across 16 resolutions, so that
       resolutions are offered while a header of the flow is in stage 11. Every
       result with ID e leaves before the resolution of e.
   * - C4
     - ``test=merge``
     - The same traffic, so every fill is written in the cycle after a read of
       its own key. The header is a hit, and the flow gets one ID and one
       resolution.
   * - C5
     - ``test=commit``
     - Pairs of flows around a commit. A second flow right behind the commit,
       whose new key is the old key of the first, allocates its own entry and
       is resolved with its own first match.
   * - C6
     - ``test=commit``
     - New flows every two cycles from before a commit, and a second commit
       retried from right behind the first. An attempt that completes while a
       miss of the older bank, allocated before its handshake, is still
       unresolved four cycles later must be refused.
   * - C7
     - ``test=commit``
     - Two commits while a miss of the first period is pending: the second is
       refused, and the same tuples allocate new entries.
   * - C8
     - ``test=commit``
     - After the resolutions of the pairs, each second flow still misses. New
       flows around a commit with the same tables in both banks miss again after
       their resolutions when they were accepted before the commit.
   * - C9
     - ``test=commit``
     - Nine commits whose arrival at the cache steps across the fill of a flow,
       one cycle apart. The next header of the flow misses.
   * - C10
     - ``test=rules``
     - A commit right behind a rule write request. The interface lets it
       execute, and it leaves ``rules_dirty`` set, so no header allocates until
       the write is done and a later commit clears it.
   * - C11
     - ``test=rules``
     - A rule write requested among headers of new flows that it would match.
       Those accepted before it resolve with their old first match, those after
       it get no ID, and ``rule_busy`` reads high within 20 cycles.
   * - C12
     - ``test=rules``
     - Headers after a rule write request never allocate (review case S1).
   * - T1
     - ``test=resets``
     - One-cycle core resets on both phases of the AXI clock, with results and
       resolutions in flight. Nothing from before the reset leaves after it, the
       header in the first cycle after it gets its result 15 cycles later, and
       a command held on the core completes with SLVERR.
   * - T2
     - ``test=commit``
     - The pairs run on both parities, so the last header of the old bank is
       accepted one cycle before the commit on one and two cycles before it on
       the other. Its fill must not become visible to the new bank.
   * - T3
     - ``test=rules``
     - The staging words are overwritten while the write waits. The new rule
       then decides the first matches after the next commit.
   * - T4
     - ``test=rules``
     - As C10.
   * - T5
     - none
     - Top timing sign-off and flat timing.
   * - T6
     - ``test=sensor``
     - Codes and alarms cleared and masked after a short core reset. Also the
       four-state reset check.
   * - T7
     - ``test=resets``
     - A class word command met by a core reset 1 to 6 cycles after its
       handshake, under traffic on both parities, so that the reset falls one
       and two cycles after the core performs a write that a lookup defers.
       With OKAY the word decides two probe headers after the next commit.
   * - T8
     - none
     - Top IR-drop sign-off.
   * - T9, T10, T13
     - none
     - Floorplan check of the top.
   * - T11
     - none
     - Partition hold sign-off and flat timing.
   * - T12
     - every run
     - ``alarm`` is low from the cycle after ``rst_n`` is first low. Also the
       four-state reset check.
   * - T14
     - none
     - A correction of the plan.
   * - T15
     - none
     - Top routing sign-off.

Python model and vectors
------------------------

``model/acl_model.py`` implements the header, rule and result formats, the
field tree walk, the cache key and set, the first match with the catch-all
rule, the register encoding of table writes with a decoder for them, a builder
of class trees from sorted values, and a transaction-level model of the lookup
outcome (ways, round-robin replacement, pending entries, generations). In the
register decoder a rule write request copies the staging words and waits until
``perform_rule_write`` is called, so a commit in between leaves
``rules_dirty`` set. The unit tests work small examples by hand, such as a node
with unsorted and equal boundaries, a cache set computed term by term, and a
full pending table.

The directed vectors are regenerated with ``python3 model/gen_directed.py``.
Each line of the file is one record of six hexadecimal words: a write, a
commit, a header with its expected first match, a wait, or a drain. The rule
table of the file writes all 256 rules, among them an invalid rule that would
match everything, empty ranges, a port bound above 0xFFFF that no
zero-extended port reaches, and a rule 255 that holds no valid bit and ranges
that match nothing. The bench checks each header's first match from the file
against its own, so the two models are compared on every header, and the
results are then checked as in every run.

.. code-block:: sh

   python3 -m pytest model
   python3 model/gen_directed.py

Readings of the interface
-------------------------

Where the interface leaves a question open, the bench takes the following
reading.

* The minimum wait of 20 cycles after a rule write request is owed by the
  request that sets ``rules_dirty``. A later request in the same commit period
  may be written as soon as the table is empty and the engine idle, since no
  header accepted after the first request allocates.
* An AXI access "accepted in the first cycle" after a reset is one that is
  presented in that cycle and then completes normally. The slave may raise
  its ready a cycle after valid.
* A core access presented in the first cycle after a core reset may still meet
  the core reset flag. It may then complete with SLVERR and no effect, and with
  OKAY its effect must be present.
* Bits outside a register's fields read 0, and an unaligned or aliased address
  counts as not listed.
* ``res_data`` and ``mres_data`` are not checked while their valid is low.

Not covered
-----------

``OVERRUN`` is not run to its wrap at 2^32. The scan ports are held at 0 and
``scan_out`` is not checked. The cache is 11 ways wide in the bench, as it is
built, and a change of the way count needs the same change in
``tb/acl_ref_pkg.sv``. A fault that maps every cache set index through the same
permutation changes nothing at the ports and is not seen.

Mutants
-------

The sign-off command's mutant step, run on the field partition with the
current bench (``--only lock,design,bench,mutants``), caught 27 of 30 mutants
of the ``all`` set. Three survive, and stand here as known weaknesses of the
bench; none has a test yet.

* ``field_search_command``: the staging word 7 clock gate enabled by every
  staging command. Word 7 lands only in bits 255:224 of a node, which no
  lookup reads (see the interface specification, section Field table commands), so
  no output of the block can show it; a check of the SRAM contents would.
* ``field_search_command``: the command fields captured on every cycle, not
  only with ``cfg_valid``. The control holds the command bus between
  commands, so the captured values do not change at the top; a bench of the
  partition alone with a changing idle bus would catch it.
* ``field_search_command``: ``command_valid`` inverted in the write request,
  which delays each SRAM write by one cycle and repeats it with the same
  data. Writes go to the shadow bank, which no lookup reads before a commit
  several cycles later, so the top cannot see the delay.
