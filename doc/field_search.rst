Field search partition
======================

``field_search`` maps a 32-bit key to an 8-bit equivalence class by walking a
fan-out-8 tree of range boundaries. The top places it four times, once for
each of the source and destination addresses and ports. The root node of each
table bank is held in flip-flops. Level 1, level 2 and the class words are
held in four SRAM macros. Both table banks sit side by side in the partition,
and every lookup names the bank that it reads. Its ports and the meaning of
the table commands are given in the interface specification, sections
"Partition ports" and "Field table commands".

Lookup pipeline
---------------

A lookup takes seven cycles from ``key_valid`` to ``class_data``. Cycle
numbers below are those of the header, so ``key_valid`` is at the port in
cycle 1 and the class is at the port in cycle 8.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at the end of the cycle
   * - 1
     - ``key_valid``, ``key_bank`` and ``key_data`` at the port
     - Key register (``key``, ``bank``)
   * - 2
     - Root compare of both banks, bank selected on the 3-bit branch i0,
       level-1 SRAM address ``{bank, 2'b00, i0}``
     - i0, level-1 SRAM read
   * - 3
     - Level-1 compare on the SRAM output
     - i1, copy of the key and bank for level 2
   * - 4
     - Level-2 SRAM address ``{i0, i1}``, in the SRAM of the lookup's bank
     - Level-2 SRAM read, class word address ``{bank, i0, i1}``
   * - 5
     - Level-2 compare on both SRAM outputs, bank selected on the branch
     - i2
   * - 6
     - Class SRAM address
     - Class SRAM read
   * - 7
     - Byte i2 of the class word selected
     - ``class_data``

A compare counts the boundaries of a node that are less than or equal to the
key (unsigned). Its seven 32-bit comparators feed a 7-to-3 counter of full
adders. The root and level-2 compares are made for both banks and the 3-bit
result is selected, so the bank select never drives a 224-bit node. No SRAM
output is used after the cycle that follows its read.

Each stage register loads only in a cycle in which its stage holds a lookup,
and is read in the two cycles after. The key register, for example, serves
both the root compare in cycle 2 and the level-1 compare in cycle 3. This
holds only because lookups are at least two cycles apart, which the
interface requires. ``class_data`` keeps its value until the next lookup's
class replaces it.

A valid bit for each of cycles 2 to 7 follows the lookup. It enables the stage
registers and the SRAM reads, so an SRAM is read only for a lookup, and its
chip enable is low in every cycle without a lookup read or a command write.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Contents
   * - ``u_level1``
     - ``fakeram7_64x256``
     - ``{bank, 2'b00, i0}``
     - Level-1 nodes of both banks, 16 of 64 words used
   * - ``u_level2_bank0``, ``u_level2_bank1``
     - ``fakeram7_64x256``
     - ``{i0, i1}``
     - Level-2 nodes of one bank each
   * - ``u_class``
     - ``fakeram7_128x64``
     - ``{bank, i0, i1}``
     - Class words of both banks
   * - ``u_root``
     - flip-flops
     - bank, boundary
     - Root boundaries, 2 x 7 x 32 bits

A node word holds boundary i in bits ``32*i+31 : 32*i``. Bits 255:224 are
written from the staging register but never read. Each macro sits behind the
wrapper ``sram_64x256`` or ``sram_128x64``, in which the macro instance is
``u_ram``.

Level 2 has 64 nodes in each bank, which fill a 64-word SRAM, so each bank
has its own. Level 1 (8 nodes a bank) and the class words (64 words a bank)
keep both banks in one SRAM each.

The root boundaries and the 256-bit staging register are written rarely, so
they are clocked through clock gates (``clock_gate``, one ``ICGx1`` cell
each): one gate for each 32-bit root boundary and each staging word, 22 in
all. The test enable of every gate is ``scan_en``, so every gated flip-flop is
clocked in shift mode.

Table commands
--------------

A command is registered at the end of the cycle in which ``cfg_valid`` is at
the port (cycle c). Ops 0 and 1 write the staging word or the root boundary at
the end of cycle c+1. Ops 2 to 4 write their SRAM from the staging register in
cycle c+1, unless a lookup reads that SRAM in cycle c+1, in which case the
write moves to cycle c+2. Lookups are two or more cycles apart, so cycle c+2
is always free.

.. list-table::
   :header-rows: 1

   * - Op
     - SRAM
     - Read by a lookup in its cycle
     - Write address
   * - 2
     - ``u_level1``
     - 2
     - ``{bank, 2'b00, index[2:0]}``
   * - 3
     - ``u_level2_bank0`` or ``u_level2_bank1``, by the command's bank
     - 4, for a lookup of the same bank
     - ``index[5:0]``
   * - 4
     - ``u_class``
     - 6
     - ``{bank, index[5:0]}``, staging bits 63:0

Commands are at least four cycles apart, so a staging word written by op 0 is
in place before any later SRAM write, and the staging register is never
changed while a write waits. A root boundary index of 7 and ops 5 to 7 change
nothing. A write of the bank that a lookup in flight reads is the top's
error, as the interface specification states. The hardware still never reads
and writes one SRAM in the same cycle.

Reset
-----

``rst_n`` is registered once on entry, and that copy resets the lookup valid
bits, the command valid bit and the waiting SRAM write. With ``rst_n`` low from
cycle F and high again from cycle R, the valid bits are clear from cycle F+2.
Lookups in flight are lost, and ``class_data`` keeps its last value. A command
sent in cycle F+1 is still performed. Lookups are accepted from cycle R+1 and
commands from cycle R+2. A command in cycle R+1 is dropped, but the top cannot
send one then, because its command valid is a register reset by the control's
own registered copy of ``rst_n`` and is low in R+1. A check bound to every
field instance asserts in each run of the top testbench that ``cfg_valid`` is
low in cycle R+1 (*Verification*, field command check). The root
boundaries, the staging register and the SRAM contents have no reset and are
kept through a reset.

Timing
------

Every stage is one register-to-register cycle of 840 ps. The longest paths
are the root compare into the level-1 SRAM address (cycle 2) and the SRAM read
followed by a compare (cycles 3 and 5). The SRAM clock pins are driven about
50 ps ahead of the registers. This helps the read-and-compare stages and costs
the root compare the same 50 ps. Synthesis at the SS corner (LVT, 0.63 V,
100 C), with the SRAM clock early and the 10% SRAM derate, gives the root
compare path 12 ps of slack in a build that stops at the clock, and the same
RTL built for speed reaches a 558 ps period. These figures rest on the
typical-only SRAM Liberty view and are estimates.
