Functional ECO of release 1.4.1
===============================

Release 1.4.1 makes a rule write that is still waiting when the core is
reset, so that every ``RULE_CMD`` answered OKAY takes effect (*Interface of
the ACL classifier*, section Resets). It is made as a functional ECO on the
routed top of release 1.4, in the way of *Functional ECO of release 1.1*.
The partitions keep their 1.3 layouts and views, and the RTL, scripts and
layouts of 1.0 to 1.4 are unchanged. The ECO has its own
work folder, ``build/acl_classifier_eco5``, and its own sign-off
configuration, ``signoff/acl_classifier_eco5.toml``, which includes the
top's limits.

The change
----------

In the control core, a core reset used to clear ``rule_busy`` and the
rule index before the waiting write was issued. Now the reset branch sets
``rule_wr_valid`` from ``rule_busy``, so the waiting write reaches the rule
memories in the reset's first cycle. The rule index has no reset and follows
the request data while no write waits, so it holds the index of the waiting
write, and its load enable is ``rule_busy`` alone. Loaded with the rule
data under the request decode, it would have put eight more loads on the
request decode, which is the top's limiting AXI to core path. The fallback
engine takes the same registered copy of ``rst_n`` as the control core, so
it has stopped scanning when the write arrives, and the pending-miss table
is cleared by the same reset, so no entry is scanned against a mix of old
and new rules.

Nine registers change their next state: ``rule_wr_valid`` and the eight bits
of ``rule_wr_index``. No register is added or removed.

Sources
-------

``eco/rule_write_reset_rtl.patch`` and ``eco/rule_write_reset_tb.patch`` go
on top of the release 1.4 patches. ``make eco5-sources`` copies ``rtl/`` and
``tb/`` to ``build/acl_classifier_eco5/src`` and applies the 1.1, 1.4 and
1.4.1 patches in that order. The bench patch adds rule writes across a
core reset to ``test=resets``, described in *Verification*.

Stages
------

The stages are those of release 1.1, started from the routed 1.4 top
(``build/acl_classifier_eco4``) with the 1.3 partitions' views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Output
   * - Synthesis
     - the patched RTL, with the top's synthesis script and constraints
     - ``synth/acl_classifier.v``
   * - Plan (``scripts/eco_plan.py``)
     - the 1.4 and the patched synthesized netlists, the netlist of the
       routed 1.4 top
     - ``eco/plan.tcl`` and ``eco/plan.json``
   * - Edit (``flow/rule_eco/edit.tcl``)
     - the 1.4 ``6_final.odb`` and the plan
     - new cells and buffers, the changed registers moved onto their new
       cones, the old cones swept, the new cells placed, touched nets unrouted
   * - Routing
     - the edited database
     - the touched nets routed, every other net held, three rounds at most
   * - Final
     - the edited DEF with the touched nets' wiring spliced in
     - ``6_final.odb``, SPEF, the final report, GDS and DEF

The plan is that of release 1.1: the changed registers keep their names in
the patched synthesis, and each new cone is copied back to registers, macros
and ports. The edit differs in where a cone meets the layout. Each signal
that a cone reads is taken at a branch of its tree, the output of a buffer
or of a pair of inverters that the signal drives, the branch nearest to the
changed registers, through a new buffer placed at that branch's driver, so
the signal's net takes one pin and almost no wire. The driver's own net is
taken only where the signal has no branch, since it starts every path of the
signal. New cells start at the mean position of the pins they connect to
and are placed as in release 1.1, one site clear of the placed cells at
each side, since a cell that abuts a placed one can be left with a pin that
has no access point. The run record *Release 1.4.1: the rule write through
a core reset* gives the trials that led to these rules.

``make route-acl_classifier_eco5`` runs the stages, and
``make eco5-config`` writes the ``[frozen]`` table and the ECO's bounds
(cells added and removed, nets rerouted, no cell moved) from the plan and
the edit lists. The layout step fails while the committed table differs from
the one just made.

Checks
------

``make signoff RELEASE=1.4.1`` signs off ``field_search_eco3``,
``xp_cache_eco3`` and ``acl_classifier_eco5``, runs ``make flat-timing-eco5``
and the own checks of 1.4.1 (``make check-own-1.4.1``): scan shift through
the 1.4 chains, which the ECO does not change, spare coverage and layout
targets of the patched top, the 1.3 partitions' own checks, and the
four-state and field command checks on the patched RTL. The ECO's own goals
in its sign-off configuration hold the 1.4 figures: power within 0.05 mW,
IR drop within 0.01 points and every slack in both modes within 2 ps.
