Design review
=============

The findings below come from reading the plan against the requirements
before design work started, and again after later changes to the plan. Each
finding was worked through as a concrete case that fails under the plan as it
then stood. The tables give the failing case, its severity, the fix that the
plan or the specification now holds, and the test or run that covers it.
Bench runs are named by their plusargs (see the verification plan).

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
       clock and protocol commands held behind a commit
   * - R9
     - The east-edge pins can only be reached across the full-height cache,
       and the top has no horizontal layer over a partition.
     - high
     - An east strip of top area holds the output registers and the east
       pins, and results leave the cache's east edge.
     - Routing of the top and its whole sign-off (run record Release sign-off
       from a clean checkout)
   * - R10
     - With a 22 um band, the east column is too narrow for the two rule
       SRAMs and their logic.
     - high
     - The outline is derived from its contents, with a band of at least
       30 um and an east column of about 50 um.
     - Floorplan check of the placed top (``check-acl_classifier``) and the
       own target check of channels in the release sign-off
   * - R11
     - Hold buffers on SRAM inputs (about five for each input) fall outside
       the cell estimate.
     - medium
     - SRAM clock pins come from an early branch, and the remaining hold
       buffers are counted in each level's cells.
     - Hold buffer counts after the clock tree (run record SRAM clocking of the partitions)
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
     - Routing of the top and its whole sign-off (run record Release sign-off
       from a clean checkout)

Third review
------------

After the trial floorplan, the plan and the interface specification were
read once more against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A one-cycle ``rst_n`` pulse: the output valid register clears, but the
       result register behind it (one register deep) still holds a result
       from before the reset, which leaves two cycles later.
     - high
     - Already handled: results and resolutions pass the result register
       only from the 13th cycle after ``rst_n`` rises.
     - Four-state reset check (10-cycle reset); one-cycle core resets on both
       AXI phases in bench run ``test=resets``
   * - T2
     - A lookup accepted two cycles before a commit allocates in the cache
       after the commit has advanced the generation, so its fill looks
       current.
     - high
     - Already handled: each entry keeps the bank of its own lookup, and the
       fill is dropped when it differs from the latest commit's bank. The
       interface now says so.
     - Pipeline model (rule P6); bench run ``test=commit``
   * - T3
     - A rule write that waits reads staging words that software has since
       changed, or that an AXI reset has cleared.
     - high
     - Already handled: ``RULE_CMD`` copies the 288 staging bits into the
       core when it is performed.
     - Bench run ``test=rules``
   * - T4
     - The alloc flag and ``rules_dirty`` were defined two ways when a
       commit executes while a rule write waits.
     - medium
     - The interface now defines alloc from ``rules_dirty``, which only a
       commit with no write waiting clears.
     - Bench run ``test=rules``
   * - T5
     - The partitions' ``rst_n`` inputs carry the 588 ps data budget, which
       the top's 420 ps port budget and the route from the south pin may not
       leave.
     - medium
     - No change: the routed top meets these paths with the partitions'
       views, and flat timing meets them across the hierarchy.
     - Top timing sign-off and flat timing
   * - T6
     - With the sensor divider held at zero, the sensor domain keeps its old
       state for about 15 cycles after a core reset, and a stale code could
       unmask an alarm.
     - medium
     - Already handled: the core copies of the codes and the alarm compares
       are held cleared while the sensor-domain reset is asserted. The
       interface now states the gate's enable decode and the masking.
     - Four-state reset check; bench run ``test=sensor``
   * - T7
     - A field command acknowledged OKAY one cycle before a core reset is
       deferred by a lookup read and then cleared by the partition's reset.
     - medium
     - Fixed: the field's command state takes the reset one register later,
       so a command already in the partition finishes its write.
     - Bench run ``test=resets``: a class word command met by a core reset
       1 to 6 cycles after its handshake
   * - T8
     - The sensor shares VSS, so the supply across it can drop by its own 2%
       plus the top's VSS share.
     - medium
     - No change: the requirements hold the sensor rail and VSS each to their
       own limit. The VSS drop at the sensor is reported with the IR results.
     - Top IR sign-off
   * - T9
     - The outline is 1.75:1, and a flatter field shape (125.28 x 88.56 um)
       would give about 2.1:1 at the same area.
     - medium
     - Open: the field shape follows from its memory stacks; reshaping is
       weighed at RTL freeze, when the outline is fixed.
     - Floorplan check of the top
   * - T10
     - The 32.4 um band is wider than the 12 um limit for plain channels.
     - medium
     - No change: the band is a top region holding the header register, the
       key and class repeaters and the sensor, as the plan places it.
     - Floorplan check of the top (channel widths)
   * - T11
     - No minimum port budgets were stated, and shift-mode budgets were
       missing.
     - medium
     - The plan now states them: minimum 0 in both modes, 3.5 ns outside in
       shift mode. Flat timing checks the real paths.
     - Partition hold sign-off; flat timing
   * - T12
     - The alarm register was not listed among the registers on the direct
       reset.
     - low
     - The plan now lists it.
     - Four-state reset check
   * - T13
     - The west-to-east derivation of the outline did not add up.
     - low
     - The plan now lists every margin and gap.
     - Floorplan check of the top
   * - T14
     - The memory table still counted 8 ways and 27 macros.
     - low
     - Updated to 11 ways and 30 macros.
     -
   * - T15
     - The sensor's pins could not be reached under the M1 to M4 blockage
       unless they are on M5 or above.
     - low
     - Already handled: the sensor's abstract has its signal pins on M5.
     - Top routing sign-off
