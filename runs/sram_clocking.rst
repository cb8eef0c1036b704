SRAM clocking of the partitions
===============================

The plan clocks the SRAMs from an early branch about 50 ps ahead of the
registers, to save hold buffers on their inputs and to give the read paths
the time. Both partitions were run to global route with the branch and with
the SRAMs left on the register tree (``SRAM_CLOCK_LEAD = 0``), at a hold
margin of 10 ps.

field_search
------------

The register tree is only about 125 ps deep, so the branch cannot lead by
much. It reached 10 to 32 ps at the slow corner and -3 to 13 ps at the fast
one, while the tree builder gave the SRAMs 16 to 29 ps by itself:

.. code-block:: text

   branch:  u_level2_bank0.u_ram clock, max: 131.1 ps, 10.3 ps ahead of the registers.
   branch:  u_level2_bank0.u_ram clock, min: 68.9 ps, -3.3 ps ahead of the registers.
   on tree: u_level2_bank0.u_ram clock, max: 130.4 ps, 15.7 ps ahead of the registers.
   on tree: u_level2_bank0.u_ram clock, min: 68.4 ps, 1.6 ps ahead of the registers.

The worst setup paths run into the level-1 SRAM's address, from the root
compare, and an early SRAM clock takes time from them:

.. code-block:: text

   branch:  11.0  19  u_root.bank_words[1].boundary_word[5].boundary[1]$_DFF_P_/QN -> u_level1.u_ram/addr_in[1]
   on tree: 23.7  19  key[0]$_DFFE_PP_/QN -> u_level1.u_ram/addr_in[2]

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Hold buffers (tree + global route)
     - Cell area (um2)
   * - Early branch
     - 11.0
     - 9.2
     - 763 + 217 = 980
     - 660.2
   * - Register tree
     - 23.7
     - 10.0
     - 707 + 190 = 897
     - 651.0

The field partition keeps its SRAMs on the register tree.

xp_cache
--------

The cache's tree is deeper, and the branch led by 31 to 84 ps at the slow
corner (1 to 41 ps at the fast one). Its worst paths run between registers
(the set to the hit flag, the pending table to the victim choice), and with
the branch they came out 7.4 ps better, with 32 fewer hold buffers:

.. list-table::
   :header-rows: 1

   * - Global route (density 0.55)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Hold buffers (tree + global route)
     - Cell area (um2)
   * - Early branch
     - 42.9
     - 10.6
     - 288 + 252 = 540
     - 3907.3
   * - Register tree
     - 35.5
     - 10.2
     - 332 + 240 = 572
     - 3883.2

The cache keeps the early branch.

Not checked
-----------

The SRAM views are typical only, so every path through an SRAM is an
estimate. Each figure comes from one placement, and the placer moves setup by
several ps from one input to the next.
