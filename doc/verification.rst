Verification
============

The classifier is verified at its top level by a self-checking SystemVerilog
testbench, ``acl_classifier_tb``, written from *Interface of the ACL
classifier*, the plan and the design review. The design stands once, as
``dut``, and the bench reaches it only through its ports. Because the
partitions are instantiated in the top, the same runs exercise
``field_search`` and ``xp_cache`` where they stand. The field command check
is the one exception: an own check, ``make check-field-commands``, runs every
run of the bench once more with a checker bound to every ``field_search``
instance, since sign-off's bench may not reach inside the design. A Python
reference model, written independently from the same documents, checks the
lookup semantics with worked examples and generates the directed vectors that
one run replays.
Release 1.1 patches the bench for the alarm hysteresis, as described in
*Functional ECO of release 1.1*, section *Testbench*. Release 1.4 patches it
for the alarm bits of STATUS and the new identity (see `Release 1.4 cases`_).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/acl_classifier_tb.sv``
     - Clocks, the design, the per-cycle checks of every output, the software
       tasks that load tables over AXI4-Lite, and the runs
   * - ``tb/acl_axi_master.sv``
     - AXI4-Lite master with its own protocol checks
   * - ``tb/field_command_check.sv``, ``tb/field_command_bind.sv``
     - Check of ``rst_n`` and ``cfg_valid``, and its binding to every
       ``field_search`` instance, added to the bench by
       ``scripts/field_commands.sh``
   * - ``tb/acl_ref_pkg.sv``
     - Header, result and rule formats, the field tree walk, the cache hash, the
       first match, and a copy of the tables as the register writes have set them
   * - ``tb/acl_gen_pkg.sv``
     - Random table sets whose classes agree with their rules, and the register
       writes that load them
   * - ``tb/acl_model_pkg.sv``
     - Model of the cache, the pending-miss table and the control state, and the
       scoreboard that holds it to every result and resolution
   * - ``tb/field_search_tb.sv``
     - Bench of one ``field_search`` at its own ports (see `Field partition
       bench`_)
   * - ``tb/field_search_pkg.sv``
     - Memory numbers, the probes' pin reports and memory copies, and the
       random generator of that bench
   * - ``tb/field_ram_probe.sv``
     - Probe that the bench binds into each SRAM model of the partition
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
   * - Field commands after a reset
     - At each field partition instance, ``cfg_valid`` is low, and not
       unknown, in cycle R+1, where R is the first cycle in which the
       instance's ``rst_n`` is high after being low. The partition drops a
       command in that cycle (*Field search partition*, section *Reset*), so
       no output would show one. The check is bound to the ``field_search``
       module, so it stands in all four instances, and it runs in every run
       of the field command check, on the RTL of 1.0 and on the patched
       copy of release 1.1. Each run must print the check's start line four
       times.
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

Release 1.4 cases
-----------------

``eco/status_alarm_tb.patch`` applies after the RTL patch of release 1.4.
Every read of ``ID`` now expects 0xAC1C0002. The checks of the other STATUS
fields no longer take bits 7:5 as reserved, because the bench predicts them
in every run from the ports alone. It takes each STATUS read address
handshake from the AXI ports, keeps its own ``alarm_seen`` from ``alarm`` in
every cycle, and compares the bits of the read with ``alarm`` and that
``alarm_seen`` in cycle n+3 of the handshake, as *Interface of the ACL
classifier*, section *STATUS fields*, gives it. The serve cycle is taken from
the handshake, because the bench reaches the design only through its ports
and the interface fixes the cycle. Where an AXI reset is sampled between the
handshake and cycle n+3, the read may not have been served, and the bench
leaves ``alarm_seen`` unjudged until the next read, or until an alarm or a
core reset makes it known again. That state is a flag of the bench's own,
not an x value: the gate-level simulator is two-state and turns an assigned x
into a random 0 or 1, which made the first whole sign-off of release 1.4 fail
on two random starts of the gate simulation. The resets and AXI runs
raise ``alarm[0]`` through their threshold writes, so their STATUS reads are
judged on the alarm bits as well.

``test=status`` adds these cases, with ``alarm`` checked in every cycle
throughout.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - Identity
     - ``ID`` reads 0xAC1C0002 before and after a write, which completes
       with SLVERR
   * - Walks through the bands
     - Thresholds 0x180 and 0x280, the droop code alone, then the
       temperature code, then both, one code at a time from 9 codes outside
       the band past the set point and back, with two STATUS reads after each
       step (the first walk with response ready delayed by up to two AXI
       cycles). Bits 6:5 follow the hysteresis of release 1.1, the first read
       shows ``alarm_seen`` for an alarm since the last read and clears it, the
       second read shows it only while an alarm is held.
   * - Other accesses
     - With ``alarm_seen`` set and both alarms low, reads of ``ID``,
       ``OVERRUN``, the four codes and both thresholds, a threshold write and
       two STATUS writes (SLVERR) leave it set for the next STATUS read.
   * - AXI reset
     - An AXI reset alone while ``alarm_seen`` is set, and a STATUS read in
       the first AXI cycle after it, which still shows the bit. Then a STATUS
       read cut by an AXI reset 0 to 3 cycles after its handshake, served or
       not, and the next reads.
   * - Core reset
     - A core reset while both alarms are held high, released on one phase of
       the AXI clock, and one while both are low with ``alarm_seen`` set,
       released on the other. A STATUS read in the first cycle with ``rst_n``
       high is refused or reads 0 in bits 7:5, a later one before the codes
       return reads 0, and the bits come back with the alarms.
   * - Edge sweeps
     - After each core reset, for each alarm bit, 7 rises and 7 falls, each
       caused by a code change at the channel's refresh and so exactly 320
       cycles after the edge before it. A STATUS read is served from 3 cycles
       before the edge to 4 after it, a cycle further on each rise and fall,
       and a second read follows 10 cycles later. Over the two resets every
       cycle around each edge is reached at the 2:1 clock ratio, among them a
       read in the cycle in which the alarm rises (the alarm shown with
       ``alarm_seen`` 0) and one in its last cycle high (the set wins). The
       run fails if a read was not served at each of the 2 cycles before and
       after an edge and at the edge itself.

Three fault patches in ``tests/faults`` change ``acl_control_core`` in the
patched copy, and ``test=status`` fails with each. The sign-off's bench step
on the patched copy gave these first errors.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - First error of ``test=status``
   * - ``eco4_status_clear_wins.patch``
     - A STATUS read clears ``alarm_seen`` even with an alarm bit high
     - A read in the last cycle of ``alarm[0]`` high leaves ``alarm_seen`` 0
       for the read behind it
   * - ``eco4_status_clear_on_any_read.patch``
     - A read of any core register clears ``alarm_seen``
     - The code polls of the droop walk clear the bit before its STATUS read
   * - ``eco4_status_seen_kept_by_reset.patch``
     - A core reset leaves ``alarm_seen``
     - The STATUS read in the first cycle after a core reset shows
       ``alarm_seen`` 1 (``test=resets`` fails as well)

On the release 1.3 RTL, with the RTL patch taken back, ``test=status`` fails
first on ``ID`` (0xAC1C0001), and then on bits 7:5 in the first walk.
``test=resets`` and ``test=axi`` fail on the alarm bits of their STATUS reads
and on ``ID``, and ``test=random`` on ``ID``. The other runs pass.

The design description of release 1.4 drops ``+test=random +seed=4`` of the
earlier releases, because the bench step takes at most twelve runs and
``test=status`` is the thirteenth. ``test=status`` takes about 50,000 cycles
and under a second.

Release 1.4.1 cases
-------------------

``eco/rule_write_reset_tb.patch`` applies after the RTL patch of release
1.4.1 and adds rule writes across a core reset to ``test=resets``, after its
other cases, since the bench step takes at most twelve runs. The same cases
run alone as ``+test=rule_reset``. Rules 0 to 15 match protocols 0 to 15
with all bounds open, rule 3 holds action 0x2A, and rule 255 is the default,
so a header of protocol 200 is scanned through every rule for about 260
cycles. Each case commits rule 3 with action 0x2A, stages it with action
0x05, sends the protocol 200 header and then:

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected
   * - Write waiting (resets of 1, 2 and 3 cycles)
     - ``RULE_CMD`` = 3 handshake 23 cycles after the header (OKAY), a
       STATUS read served at cycle 36, ``rst_n`` low from cycle 47, STATUS,
       then ``COMMIT``
     - STATUS 0x0000011B before the reset and 0 after it, ``COMMIT`` OKAY,
       and a new protocol 3 miss resolves to rule 3 with action 0x05
   * - No write waiting (1, 2 and 3 cycles)
     - the same without ``RULE_CMD``
     - the miss resolves to rule 3 with action 0x2A
   * - Command at the reset edge (1 cycle)
     - ``rst_n`` first sampled low at the edge where the core performs the
       command
     - SLVERR, and the rule is written
   * - Command cut by the reset (1 cycle)
     - ``rst_n`` first sampled low one cycle earlier
     - SLVERR, and the rule is not written

In every case a protocol 0 miss must still resolve to rule 0. The cut case
catches a reset that writes the rule table whether or not a write waits,
because the core takes the cut command's index and data in that cycle.
The reference model needed no change: it applies a rule write when
``RULE_CMD`` is answered OKAY and keeps the rules across a core reset.

Three faults of the sign-off configuration of release 1.4.1, and of the
1.25 GHz grade, each make ``test=resets`` fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - First error of ``test=resets``
   * - ``release_1_4_rule_write``
     - the RTL patch of release 1.4.1 taken back
     - the write-waiting case with a one-cycle reset resolves to action 0x2A
   * - ``eco5_rule_busy_kept_by_reset.patch``
     - the reset keeps ``rule_busy`` and writes no rule
     - STATUS reads 0x00000008 after the reset
   * - ``eco5_rule_index_reset.patch``
     - the reset clears the rule index, so the write goes to rule 0
     - the miss resolves to rule 0 with action 0x05

The cases assume that the core performs ``RULE_CMD`` three cycles after its
write handshake, which the interface states only for STATUS reads, and run
on one phase of the AXI clock with one seed and one rule.

Field partition bench
---------------------

``field_search_tb`` tests one ``field_search`` at its own ports, from the
partition ports and field table commands of *Interface of the ACL classifier*
and the cycle tables of *Field search partition*. The partition's sign-off
configuration lists it as an extra bench, which counts toward coverage and
mutants. The top bench stays the partition's own bench and gives its power.

Inputs change on the falling edge of ``clk`` and checks sample on the rising
edge, as in the top bench. Lookups are at least two cycles apart and commands
at least four. While ``key_valid`` or ``cfg_valid`` is low, its bus takes a new
random value in every cycle, and ``scan_in`` is random throughout. A command
with op 1 to 4 waits until no lookup of its bank is in flight, and a lookup
waits three cycles after a command to its bank, because the interface makes a
command to the bank of a lookup in flight the top's error. Level-1 and class word
commands are often placed so that a lookup of the other bank reads their memory
in the cycle after the command, which delays the write.

Boundaries are drawn from a pool of 40 random words for each bank, with 0 and
0xFFFFFFFF added, and keys are pool words plus -1, 0 or +1, so that keys equal
to a boundary occur at every level of the tree. Staging words are written in
random order, some are kept from the previous command, and word 7 gets a value
of its own. The bank bit of op 0, unused index bits, the data of ops 2 to 4,
commands with ops 5 to 7 and writes of root boundary 7 are random.

A probe is bound into every instance of the two SRAM models. It finds its
memory by the instance names given in *Field search partition*, section
Memories, reports the macro pins at every rising edge, and copies the memory on
request. The bench reaches the design through its ports and these pins alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``class_data``
     - In every cycle from the first class on, the class of the latest
       completed lookup. It appears seven cycles after the key and is held
       until the next class.
   * - Memory write
     - For a command of op 2, 3 or 4 with ``cfg_valid`` at the port in cycle c,
       exactly one write in cycle c+1, or in c+2 when a lookup reads the same
       memory in c+1. The address is that of the partition's memory table and
       the data the whole staging register, bits 255:224 included (bits 63:0
       for class words).
   * - Memory enable
     - Chip enable is high only in a cycle with a lookup read (level 1 in the
       lookup's cycle 2, level 2 of its bank in cycle 4, class words in cycle 6)
       or a command write, and a read never writes.
   * - Memory contents
     - After every phase, each word that a command wrote holds the bench's copy.
   * - Reset
     - With ``rst_n`` low in cycles F to R-1, lookups sent from cycle F-4 on
       give no class and ``class_data`` holds its value. Lookups from F+1 and
       commands from F+2 up to R leave no trace. Commands sent before F
       complete, also when their write falls into the reset. Staging words,
       root boundaries and memories are kept.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=tables +seed=N`` (1 and 2)
     - Bank 0 is loaded alone and bank 1 under lookups of bank 0. Six phases
       each rewrite 20 random entries of one bank under lookups of the other,
       in 30 to 90% of the cycles, with 0 to 3 extra cycles between commands.
       Last, lookups and commands on both banks.
   * - ``test=rate``
     - The same loads and rewrites under a lookup every other cycle, then
       staging and no-effect commands under full-rate lookups of both banks
   * - ``test=resets +seed=N`` (1 and 2)
     - 36 core resets of 1 to 6 cycles: one to three cycles after a level-1 or
       class word command, whose write may be delayed into the reset, among
       full-rate lookups of both banks with staging words used after the
       reset, and with commands waiting, so that a lookup comes in cycle R+1
       and a command in R+2. Random lookups and commands are sent during each
       reset.

Each run is about 10,000 cycles and takes under a second. A run also fails
when no write was delayed, when fewer than 1,000 classes were checked, or, in
the reset run, when no lookup was lost or no transfer sent during a reset. All
five runs also pass in four-state simulation.

The interface places a write "at most one cycle after it arrives". The bench
counts the arrival from the cycle after ``cfg_valid`` is at the port, as the
table commands of *Field search partition* do. The bench first found that the
design performs a command sent in cycle F+1 and drops one sent in cycle R+1,
where that document then said that commands were accepted from R+1. The top's
command valid is low in R+1 (it is reset by the control's registered copy of
``rst_n``), so the document now gives R+2, and the bench sends no command in
cycles F, F+1 and R+1 and checks one in R+2. No run sends a command in R+1 to
show the drop; the claim that the top never does rests on reading the
control's reset, not on a proof. The scan ports, shift mode and the read addresses at the macro pins are
not checked, and the read addresses are seen only through the class.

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

* An AXI access "accepted in the first cycle" after a reset is one that is
  presented in that cycle and then completes normally. The slave may raise
  its ready a cycle after valid.
* A core access presented in the first cycle after a core reset may still meet
  the core reset flag. It may then complete with SLVERR and no effect, and with
  OKAY its effect must be present.
* An unaligned or aliased address counts as not listed.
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

The sign-off command's mutant step on the field partition, with the top bench
and ``field_search_tb``, caught all 30 mutants of the ``all`` set and 19 of the
20 of the ``control`` set::

   signoff run signoff/field_search.toml --only lock,design,bench,coverage,mutants -j 3

The top bench alone, which is what counts at a release, catches 27 and 18.
``field_search_tb`` catches the other four, all in ``field_search_command``:

* The staging word 7 clock gate enabled by every staging command. The next node
  write carries the last staging word in bits 255:224.
* The command fields captured in every cycle, not only with ``cfg_valid``. A
  delayed write then takes its op and address from the random bus.
* ``command_valid`` inverted, or stuck at 1, in the write request. The write
  then repeats in the cycles after the command, and with the inversion the
  first one comes a cycle late.

One control mutant survives: ``index0`` in ``field_search`` loaded in every
cycle without a level-1 read, instead of with it. It then takes the root branch
a cycle later, from the same key and bank, in time for the level-2 address.
The two differ only when the root of the lookup's bank is written while the
lookup is in flight, which the interface does not allow.

Cache and top mutants
---------------------

The mutant step was run on the cache partition and on the top with the top
bench (``signoff run signoff/xp_cache.toml --only lock,design,bench,mutants
-j 3``, and the same for ``acl_classifier``). The cache partition is tested
through the top, so its mutants are caught at the top's ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught before
     - Caught now
   * - ``xp_cache``
     - all
     - 28 of 30
     - 29 of 30
   * - ``xp_cache``
     - control
     - 18 of 20
     - 19 of 20
   * - ``acl_classifier``
     - all
     - 26 of 30
     - 27 of 30
   * - ``acl_classifier``
     - control
     - 18 of 20
     - 18 of 20

Every run passes with no mutant on. The survivors of the first runs, by the
mutant numbers of the step, were answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 6 41 41

   * - Level
     - No.
     - Mutant
     - Test, or why no port shows it
   * - ``xp_cache``
     - 23
     - ``xp_cache_valid``: the row compare of the valid-bit write stuck at 1
       for set 78, so every fill also sets its victim way there.
     - ``test=races``: after a last commit, the 12 keys of set 255 and then
       the 12 keys of every set in rising order. Each set is read after fills
       into other sets have used every way number, and every first lookup of
       a key must miss.
   * - ``xp_cache``
     - 109
     - The same compare inverted for set 205.
     - As mutant 23.
   * - ``xp_cache``
     - 29
     - ``xp_cache_valid``: the core reset of the valid bits of one set lost.
     - None. After a core reset every header is a miss without ID until a
       commit has executed, and that commit clears every valid bit in the cache
       before the first header that may hit.
   * - ``xp_cache``
     - 106
     - ``xp_cache_pending``: bit 1 of pending entry 5 inverted while it waits
       in the resolved state, which frees it without its fill.
     - None. An entry is resolved for one cycle only. The write register is
       free again at most four cycles after a resolution is taken, and the
       engine delivers resolutions at least six cycles apart, because each one
       needs a queue pop, a tuple load and a rule read.
   * - ``acl_classifier``
     - 15
     - ``acl_proto_table``: bit 2 of the class read for protocols whose low
       four bits are 0xB inverted.
     - ``test=directed``: after the vector file, every protocol value in both
       banks, with rules that match the three low protocol bits, so that the
       eight groups of values have their own rule and class. Each value is
       sent twice and must get its group's rule.
   * - ``acl_classifier``
     - 4
     - ``xp_cache``: bit 5 of one rotated class in the set hash inverted.
     - None. It maps every set index through the same permutation, for lookups
       and fills alike (see `Not covered`_).
   * - ``acl_classifier``
     - 25
     - Bit 26 of the rule staging data stuck at 1 at the protocol rule memory.
     - None. Bits 31:25 of ``RULE_DATA8`` are not part of a rule and the engine
       does not read them.
   * - ``acl_classifier``
     - 11
     - ``field_search_command``: the level-2 case of the busy select never
       taken, so a level-2 write waits for the class memory instead.
     - None at the top. Table commands write the shadow bank, whose level-2
       memory no lookup reads, so the write is at most one cycle late.
   * - ``acl_classifier``
     - 106
     - ``field_search_command``: the level-2 write of bank 1 enabled in every
       free cycle after a level-2 command of bank 1, without a new command.
     - None. The repeated write puts the same staging register into the same
       node. The next command to the instance replaces the command register
       before it can change the staging register.
   * - ``acl_classifier``
     - 111
     - ``acl_control_core``: the protocol command's bank loaded while the
       command is not being performed, instead of when it is.
     - None. The AXI side sets the command's decode an AXI cycle before it
       raises the request, and no commit can execute while the command is
       served, so the register already holds the shadow bank when the command
       is performed.

Fault patches
-------------

Each high-severity finding of the first review that the RTL holds (R1, R2, R6,
R7) and R8, and cases S1 and S4 of the second review, has a patch in
``tests/faults`` that puts the fault back into the RTL. R9 and R10 concern the
floorplan and have no RTL fault. Each patch is listed as a fault in the
sign-off configuration of the level whose RTL it changes, with the bench run
that the review names, and that run must fail with it.

One more patch, ``field_command_in_reset_release.patch``, comes from no review.
It removes the reset of the control's field command valid bits, so a command
that the core performs in the cycle in which ``rst_n`` falls is held through
the reset and is still on its partition's ``cfg_valid`` in the second cycle
with ``rst_n`` high. The partition drops it there and no output changes, so
only the field command check sees it, and its fault entry runs that check
rather than a bench run. In ``test=resets`` this happens to the class word
command that a core reset meets two cycles after its handshake, on both
parities.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 16 32

   * - Finding
     - Patch
     - Level
     - Run
     - First error with the patch
   * - R1
     - ``r1_pending_compare_early.patch``
     - ``xp_cache``
     - ``test=races``
     - A new key two cycles behind itself gets miss ID 1, not a merge onto ID 0
   * - R2
     - ``r2_resolution_bypass.patch``
     - ``acl_classifier``
     - ``test=races``
     - Result and resolution in the same cycle
   * - R6
     - ``r6_reset_two_stage.patch``
     - ``acl_classifier``
     - ``test=resets``
     - No result for the header in the first cycle out of reset
   * - R7
     - ``r7_sensor_reset_short.patch``
     - ``acl_classifier``
     - ``test=sensor``
     - ``alarm[0]`` high before its channel has a code since the core reset
   * - R8
     - ``r8_acknowledge_pulse.patch``
     - ``acl_classifier``
     - ``test=commit``
     - No response to a ``PROTO_CMD`` write held behind a commit
   * - S1
     - ``s1_rule_write_early.patch``
     - ``acl_classifier``
     - ``test=rules``
     - A second rule write request taken while the first should still wait
   * - S4
     - ``s4_commit_ignores_old_pending.patch``
     - ``acl_classifier``
     - ``test=commit``
     - After two commits, headers merge onto pending misses of the period
       before them
   * - none
     - ``field_command_in_reset_release.patch``
     - ``acl_classifier``
     - ``test=resets`` of the field command check
     - ``cfg_valid`` of ``u_field_src_addr`` high in the second cycle with
       ``rst_n`` high

Each patch was applied with ``patch -p1`` to a copy of the RTL and bench, the
bench was built by the simulator, and the named run was started from the copy's
root. Every named run fails with its patch and passes on the clean tree.
The sign-off command's fault step agrees: ``signoff run signoff/xp_cache.toml
--only faults -j 3`` passed its one item and ``signoff run
signoff/acl_classifier.toml --only faults -j 4`` its seven, each fault caught
by its named run with the first error given above, the seventh by the field
command check.

The R8 patch, an acknowledge that is high for one core cycle, first passed
every run. A command that the core performs at once meets the next AXI edge
with its acknowledge, so nothing showed. The commit run now sends protocol
commands right behind a commit, one cycle later in each of eight rounds. The
core holds them until the commit guard has passed and performs them a cycle
off the AXI edge, where the patch loses the acknowledge and the write never
completes. Traffic after each commit reads the classes written behind the one
before.
