Design review
=============

The plan was reviewed against the requirements before design work started,
and a second time later, by reviewers who had no part in it. Each finding was
worked through as a concrete case. The tables give the failing case, its
severity, the fix that the plan or the specification now holds, and the test
or run that covers it. Bench runs are named by their plusargs (see the
verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two headers with one new key, two cycles apart. The second compares the
       pending-miss table before the first has allocated, and allocates a
       second entry, so the key ends up in two ways of one set.
     - high
     - The pending compare sits in cycle 10 and the table update at the end of
       cycle 11, so the lookup two behind compares after the update.
     - Pipeline model (protocol models); bench run ``test=races``
   * - R2
     - An entry resolves while its key still arrives every two cycles. A
       result that merged before the resolution leaves after ``mres``, and
       the ID can be reallocated before that result leaves.
     - high
     - The resolution is applied in a free cycle-11 slot and leaves through
       the result path. The entry is freed only after the fill is written and
       every lookup that read the set before it has completed.
     - Both protocol models; bench run ``test=races`` and the ordering checks
       of every run
   * - R3
     - A header that matches only rule 255 and one that matches nothing both
       report rule 255 with different actions.
     - medium
     - Rule 255 matches every header, and its action is the default action.
     - Bench run ``test=directed``
   * - R4
     - The engine needs the header's 104-bit tuple, but only the class key
       reaches it, and the lookup's slot is reused long before a queued miss
       is scanned.
     - medium
     - A slot buffer keeps each tuple until the cache reports its outcome, and
       an allocation copies it into a 16-entry miss store indexed by miss ID.
     - Every resolution is checked against the reference first match of the
       allocating header, in every run
   * - R5
     - Cycle 11 takes rule and action from the SRAM output a cycle late, after
       a fill in the free slot has changed it.
     - medium
     - The hit way's rule and action are registered in cycle 10. No SRAM
       output is used after the cycle that follows its read.
     - Bench run ``test=races``, with SRAM models whose output follows a write
   * - R6
     - With a two-stage reset tree, the first header or AXI write after a
       reset is captured while a later stage is still in reset, and lost.
     - high
     - Resets are released in pipeline order. A core access during a core
       reset completes with SLVERR.
     - Bench run ``test=resets``
   * - R7
     - The sensor sequencer's synchronous reset needs a ``sensor_clk`` edge.
       A 10-cycle core reset passes none, and ``alarm`` stays unknown.
     - high
     - The sensor-domain reset is stretched until two ``sensor_clk`` edges
       have passed, the enable is held low until the sequencer is out of
       reset, and each alarm bit is masked until its channel has a code.
     - Bench run ``test=sensor``; four-state simulation after a short reset
   * - R8
     - A one-cycle AXI commit strobe spans two core edges and commits twice.
       A one-cycle core event is missed by the AXI flops.
     - medium
     - Every request and completion crosses as a held level (four-phase
       handshake).
     - Bench run ``test=commit``, with accesses at both phases of the AXI
       clock
   * - R9
     - The east-edge pins can only be reached across the full-height cache,
       and the top has no horizontal layer over a partition.
     - high
     - An east strip of top area holds the output registers and the east
       pins, and results leave the cache's east edge.
     - Trial floorplan and global route of the top (not yet run)
   * - R10
     - With a 22 um band, the east column is too narrow for the two rule
       SRAMs and their logic.
     - high
     - The outline is derived from its contents, with a band of at least
       30 um and an east column of about 50 um.
     - Floorplan check script and the placed top (not yet run)
   * - R11
     - Hold buffers on SRAM inputs (about five for each input) fall outside
       the cell estimate.
     - medium
     - SRAM clock pins come from an early branch, and the remaining hold
       buffers are counted in each level's cells.
     - Hold buffer count after clock tree synthesis (not yet run)
   * - R12
     - Twelve ways in two facing columns need 252 um, more than the die
       height.
     - medium
     - Three columns above 10 ways, and the way count is fixed before RTL
       freeze.
     - Trial floorplan of the cache at the chosen way count
   * - R13
     - After power-up, a lookup before the first table load is resolved and
       cached with a random rule.
     - medium
     - Until the first commit after a core reset, every header is reported as
       a miss without ID, and the cache makes no fill.
     - Bench run ``test=resets`` (headers before the first commit)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - During a rule update, header B merges onto the miss of header A, which
       shares its class key. The engine resolves A's tuple against the
       half-written rules, so B gets a rule that matches only A.
     - high
     - A rule write request stops every new allocation until the next commit.
       The write waits until every pending entry has been freed, so entries
       allocated before it are scanned against the old rules.
     - Bench run ``test=rules``; pipeline model
   * - S2
     - With toggles, a reset of one domain alone leaves the two sides of a
       crossing unequal, and the receiver replays or invents a request.
     - high
     - The crossing is a four-phase handshake. The core acts only after it
       has seen the request low since its reset, and the AXI side drops a
       waiting request with SLVERR while the core is in reset.
     - Bench run ``test=resets`` after odd and even numbers of requests
   * - S3
     - A sensor code read straight into an AXI register is timed at 1,680 ps
       but can have only 840 ps, depending on the divider's phase.
     - medium
     - Sensor codes reach the AXI side only through core registers, and no
       path runs between the ``sensor_clk`` and ``s_axi_aclk`` domains.
     - Sign-off timing (crossing paths), bench run ``test=sensor``
   * - S4
     - Two commits while a miss waits make its old generation look current,
       and a later header merges onto a miss of another rule set.
     - high
     - A commit completes with SLVERR while an entry of an older generation
       is pending or an earlier commit is still on its way to the cache.
     - Bench run ``test=commit``; pipeline model
   * - S5
     - The full-height cache cuts the east strip off from the clock, reset
       and scan nets, whose pins are on the west edge.
     - high
     - The cache is shortened to leave a top channel along its south edge for
       clock, reset and scan, with buffer sites, and the outline includes it.
     - Trial floorplan of the top (not yet run)
