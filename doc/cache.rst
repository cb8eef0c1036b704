Cross-product cache
===================

The cache partition ``xp_cache`` maps the 35-bit key of a lookup to a rule and
an action. It holds ``WAYS`` ways (11 by default, 6 to 12 supported), each a
256 x 64 SRAM indexed by the set of the key, with the valid bits and a
round-robin pointer for every set in flops. A 16-entry pending table tracks
the misses that the fallback engine is scanning. Lookups arrive at most every
other cycle, and each one leaves its result on ``result_*`` five cycles after
it is at the port. The ports and the outcome rules are specified in *Interface
of the ACL classifier*. This chapter describes how the partition implements
them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_way[0]`` to ``u_way[WAYS-1]``
     - ``sram_256x64``
     - One way each, macro ``u_ram`` inside. Way word ``{13'b0, key, rule, action}``
   * - ``u_valid``
     - ``xp_cache_valid``
     - Valid bits (256 x ``WAYS``), round-robin pointers, victim register
   * - ``u_pending``
     - ``xp_cache_pending``
     - Pending entries, their compare and merge logic, fill write register

Pipeline
--------

Cycles are numbered as for the header, so a lookup is at the port in cycle 8
and its result in cycle 13. Every stage is a single-cycle register-to-register
path.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at the end of the cycle
   * - 8
     - Lookup at the port
     - Input registers, including ``lookup_commit`` and the engine's ``fill_*``
   * - 9
     - Set of the key, way address. Every way is read. In a cycle without a
       lookup, a fill may write one way instead
     - Key, set, flags, handle and slot
   * - 10
     - Way data arrive. Valid bits of the set are read, the tag is compared in
       every way, and the hit way's rule and action are selected. The key and
       bank are compared against all 16 pending entries
     - Hit flag, rule and action, 16-bit pending match
   * - 11
     - Hit, merge or allocate against the pending entry as it is in this cycle.
       In a cycle without a lookup, a resolution from the engine is applied
     - Result or resolution, allocation, pending table update
   * - 12
     - Output registers
     - ``result_*``, ``result_mres_*``, ``miss_*``

The way outputs are used only in cycle 10, the cycle after their read, so a
fill in cycle 10 cannot change a result. The valid bits are read in cycle 10
rather than cycle 9, which keeps the 256-row valid multiplexer out of the
cycle that drives the SRAM address. They hold the same values as in cycle 9,
because no fill writes in a cycle with a lookup read, and a commit that
arrives with the lookup has cleared them at the end of cycle 9.

A pending entry allocated at the end of cycle 11 is visible to the compare of
the next lookup, which is in cycle 10 of its own header. Two lookups of the
same new key two cycles apart therefore allocate once and merge once.

Pending entries
---------------

Each entry holds a key, its set, the bank of the lookup that allocated it (its
generation), a rule, an action and a state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - A lookup that merges onto it reports
   * - ``FREE``
     - Not in use, never matches
     -
   * - ``WAITING``
     - Allocated, queued for the engine
     - A miss with the entry's ID
   * - ``RESOLVED``
     - Rule and action received, fill not yet started
     - A hit with the entry's rule and action
   * - ``QUEUED``
     - In the fill write register
     - A hit with the entry's rule and action
   * - ``RETIRING``
     - Fill written or dropped in the previous cycle
     - A hit with the entry's rule and action

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Condition, at the end of the cycle
   * - ``FREE``
     - ``WAITING``
     - A lookup in cycle 11 allocates it (lowest-numbered free entry)
   * - ``WAITING``
     - ``RESOLVED``
     - A resolution with its ID is applied in cycle 11
   * - ``RESOLVED``
     - ``QUEUED``
     - It is the lowest-numbered resolved entry, and the write register is empty or being written
   * - ``QUEUED``
     - ``RETIRING``
     - Its fill is written or dropped
   * - ``RETIRING``
     - ``FREE``
     - Always, one cycle later

A lookup matches an entry when the entry is not free and its key and
generation equal the lookup's key and bank. The match is registered in cycle
10 and qualified in cycle 11 with the state at that time, so an entry that
resolved at the end of cycle 10 already reports a hit. The reset returns every
entry to ``FREE``. ``cfg_pending_count`` gives the number of entries that are
not free, one cycle late.

Resolutions
-----------

``fill_ready`` is registered and is high in cycle t when the input register
held no lookup in cycle t-1, which is the case when no lookup was at the port
in cycle t-2. A resolution taken in cycle t is applied in cycle t+1 from the
input registers, when the gap has reached cycle 11. The entry then turns
``RESOLVED``, and the resolution enters the cycle-11 registers in place of a
result and leaves on ``result_mres_*`` in cycle t+3.

A result and a resolution therefore never leave in the same cycle. A lookup
that reached cycle 11 before the resolution carries the entry's ID and leaves
earlier, and every later lookup of the key reports a hit until the entry is
free again.

A resolution whose ID names an entry that is not ``WAITING`` is taken and
ignored, and no resolution leaves for it. This can only happen around a reset.

Fills
-----

The fill write register is loaded with the lowest-numbered ``RESOLVED`` entry.
In the cycle after the load the victim way is chosen from the valid bits and
pointer of the entry's set and registered. The lowest-numbered invalid way is
taken, and when every way is valid the way named by the pointer is taken and
the pointer advances. Only the pending fill itself or a commit can change the
set in that cycle, and a commit drops the fill.

The fill is written in the first cycle after the victim is registered in which
the input register holds no lookup, so no way is read in that cycle. Because
lookups are at least two cycles apart, that is the first or the second cycle
after the victim is registered. The word is written into the victim way and
its valid bit is set at the end of the cycle.

The fill is dropped when the entry's generation differs from the current
generation, counting a commit that is in the input register in the same cycle.
A dropped fill writes nothing but uses its cycle as a written one, so the
entry retires in the same way. Its resolution has already left.

Free rule
---------

An entry whose fill is written or dropped in cycle w is ``RETIRING`` in cycle
w+1 and free from cycle w+2. The last lookup that read the set before the
write read it in cycle w-1 and is in cycle 11 of its header in cycle w+1, so
it still finds the entry and reports a hit. A lookup that reads the set in
cycle w+1 or later finds the key in the way. So between a resolution and the
reuse of its ID, no result carries the ID, and no set ever holds a key
twice.

Commits and generation
----------------------

A commit takes effect when ``lookup_commit`` is in the input register, in the
cycle after it is at the port. At the end of that cycle every valid bit is
cleared and the current generation takes ``lookup_bank``. A commit wins over a
fill write in the same cycle, and it returns every round-robin pointer to way 0.
A lookup that arrives with the commit reads the cleared valid bits and carries
the new bank.

The pending compare uses the lookup's own bank, so lookups that arrived before
the commit still merge onto entries of their generation and may allocate new
ones until the end of the cycle after the commit takes effect. The fills of
such entries are dropped.

``cfg_old_pending`` is registered. It is high while an entry of an older
generation is in use, while a commit is in the input register, and while a
lookup that arrived before the last commit can still allocate. It therefore
covers a commit from the second cycle after ``lookup_commit`` was at the port.
A commit that changes the bank must not reach the cache while
``cfg_old_pending`` is high, so that the one-bit generation stays unambiguous.

Reset
-----

``rst_n`` is registered once inside the partition, and that copy resets every
state register: the pipeline valid flags, the output valid flags,
``fill_ready``, the status outputs, the generation (to 0), the pending states,
the valid bits and the pointers. Way contents and data registers are not
reset.

With ``rst_n`` low in cycle F, the partition is in reset from cycle F+1, and
its valid outputs and ``fill_ready`` are low from cycle F+2. Lookups in flight
and pending misses are lost. When ``rst_n`` is high again from cycle R, a
lookup is accepted from cycle R+1 and ``fill_ready`` can be high from cycle
R+2. The first header after a reset reaches the cache in cycle R+8 at the
earliest.

Test ports
----------

``scan_out`` is tied low until the chains are stitched. ``scan_en``,
``test_mode`` and ``scan_in`` are not used by the logic.
